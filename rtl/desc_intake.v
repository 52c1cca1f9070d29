// Descriptor intake
//
// Each port holds one descriptor at a time, decodes it and works through its
// destination links, one copy a cycle, lowest link first. A multicast cell
// first sets its reference count, and its copies wait until the reference
// counts have taken that event. Invalid descriptors and dropped copies
// release or decrement through the port's own event FIFO, and configuration
// cells go to the configuration unit. Each link takes one copy a cycle, in
// round-robin order over the ports, in the cycles its node memory offers.
module desc_intake (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire [3:0]   descriptor_valid,
  input  wire [191:0] descriptor_data,
  output wire [3:0]   descriptor_pop,

  input  wire [7:0]   enqueue_open,
  input  wire [47:0]  accept,
  output wire [7:0]   enqueue_wanted,
  output wire [7:0]   enqueue_valid,
  output wire [23:0]  enqueue_class,
  output wire [95:0]  enqueue_handle,
  output wire [15:0]  enqueue_fragments,

  output wire [3:0]   event_valid,
  output wire [71:0]  event_data,
  input  wire [3:0]   event_pop,

  input  wire         config_ready,
  output wire         config_valid,
  output wire [44:0]  config_cell,

  input  wire         counter_write,
  input  wire [3:0]   counter_index,
  input  wire [31:0]  counter_data,
  output wire [287:0] counters
);

  localparam [1:0] EVENT_INIT = 2'd0;
  localparam [1:0] EVENT_DEC = 2'd1;
  localparam [1:0] EVENT_REL = 2'd2;

  // Indexed [4*link + port]
  wire [31:0] request;
  wire [31:0] grant;

  // Indexed by port
  wire [3:0]   accepted;
  wire [3:0]   event_space;
  wire [11:0]  port_class;
  wire [47:0]  port_handle;
  wire [7:0]   port_fragments;
  wire [179:0] port_cell;
  wire [3:0]   config_request;
  wire [3:0]   config_grant;
  wire [3:0]   error_step;

  genvar port;
  genvar link;
  generate
    for (port = 0; port < 4; port = port + 1) begin : gen_port
      reg        holding;
      reg        init_pending;
      reg        copying;
      reg        init_waiting;
      reg [7:0]  pending;
      reg [7:0]  target;
      reg        last_copy;
      reg [2:0]  class_code;
      reg [36:0] descriptor;
      reg        is_config;
      reg        is_error;
      reg        is_multicast;
      reg [3:0]  fanout;

      // Decode at the skid FIFO head
      wire [47:0] head = descriptor_data[48*port +: 48];
      wire [2:0]  head_class = head[47:45];
      wire [7:0]  head_mask = head[44:37];
      wire [3:0]  head_fanout = {3'b000, head_mask[0]} + {3'b000, head_mask[1]} + {3'b000, head_mask[2]} + {3'b000, head_mask[3]}
                              + {3'b000, head_mask[4]} + {3'b000, head_mask[5]} + {3'b000, head_mask[6]} + {3'b000, head_mask[7]};
      wire        head_config = head_class == 3'd7;
      wire        head_unicast = !head_class[2];
      wire        head_multicast = (head_class == 3'd4) | (head_class == 3'd5);
      wire        head_error = (head_class == 3'd6) | (head_unicast & (head_fanout != 4'd1)) | (head_multicast & (head_mask == 8'd0));
      wire [7:0]  head_target = head_mask & (~head_mask + 8'd1);

      // Copy request to the lowest pending link
      wire [7:0] rest = pending & ~target;
      wire [7:0] rest_target = rest & (~rest + 8'd1);
      wire [5:0] target_accept = ({6{target[0]}} & accept[5:0]) | ({6{target[1]}} & accept[11:6])
                               | ({6{target[2]}} & accept[17:12]) | ({6{target[3]}} & accept[23:18])
                               | ({6{target[4]}} & accept[29:24]) | ({6{target[5]}} & accept[35:30])
                               | ({6{target[6]}} & accept[41:36]) | ({6{target[7]}} & accept[47:42]);
      wire [7:0] accept_by_class = {2'b00, target_accept};
      wire [7:0] port_grants;

      for (link = 0; link < 8; link = link + 1) begin : gen_link
        assign request[4*link + port] = copying & !init_waiting & target[link];
        assign port_grants[link] = grant[4*link + port];
      end

      assign accepted[port] = accept_by_class[class_code];

      // A granted copy is queued if the queue accepts it, else dropped, and a
      // drop needs room for its event. Without that room the grant is lost
      // and the copy asks again.
      wire copy_granted = port_grants != 8'd0;
      wire copy_queued = copy_granted & accepted[port];
      wire copy_dropped = copy_granted & !accepted[port] & event_space[port];
      wire copy_taken = copy_queued | copy_dropped;
      wire init_step = holding & init_pending & event_space[port];
      wire finish = holding & (config_grant[port] | error_step[port] | (copy_taken & last_copy));
      wire load = (!holding | finish) & descriptor_valid[port];

      assign error_step[port] = holding & is_error & event_space[port];
      assign descriptor_pop[port] = load;
      assign port_class[3*port +: 3] = class_code;
      assign port_handle[12*port +: 12] = descriptor[36:25];
      assign port_fragments[2*port +: 2] = descriptor[24:23];
      assign port_cell[45*port +: 45] = {pending, descriptor};
      assign config_request[port] = holding & is_config;

      // Descriptor register
      always @(posedge clk) begin
        if (reset) begin
          holding <= 1'b0;
          init_pending <= 1'b0;
          copying <= 1'b0;
        end else if (load) begin
          holding <= 1'b1;
          init_pending <= head_multicast & !head_error;
          copying <= head_unicast & !head_error;
        end else if (finish) begin
          holding <= 1'b0;
          copying <= 1'b0;
        end else if (init_step) begin
          init_pending <= 1'b0;
          copying <= 1'b1;
        end
      end

      // The pending mask keeps bits 44:37 of the descriptor, so it also
      // carries the opcode, reply link and address top of a configuration
      // cell, which is never worked through link by link.
      always @(posedge clk) begin
        if (load) begin
          pending <= head_mask;
          target <= head_target;
          last_copy <= head_fanout[3:1] == 3'd0;
        end else if (copy_taken) begin
          pending <= rest;
          target <= rest_target;
          last_copy <= (rest & ~rest_target) == 8'd0;
        end
      end

      wire descriptor_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clk)
      );

      always @(posedge descriptor_clk) begin
        class_code <= head_class;
        descriptor <= head[36:0];
        is_config <= head_config;
        is_error <= head_error;
        is_multicast <= head_multicast & !head_error;
        fanout <= head_fanout;
      end

      // Done events do not wait for intake events, so a copy's done
      // decrement could overtake the cell's initial count. Copies therefore
      // start once the initial count has issued, and the FIFO never holds
      // more than one initial count of this port.
      wire init_issued = event_pop[port] & (event_data[18*port+16 +: 2] == EVENT_INIT);

      always @(posedge clk) begin
        if (reset) begin
          init_waiting <= 1'b0;
        end else if (init_step) begin
          init_waiting <= 1'b1;
        end else if (init_issued) begin
          init_waiting <= 1'b0;
        end
      end

      // Event FIFO towards the reference counts
      wire        event_push = init_step | error_step[port] | copy_dropped;
      wire [1:0]  event_type = init_step ? EVENT_INIT : (is_multicast ? EVENT_DEC : EVENT_REL);
      wire [3:0]  event_count = init_step ? fanout : 4'd0;
      wire [2:0]  event_fill;

      sync_fifo #(
        .WIDTH         (18),
        .DEPTH         (4),
        .POINTER_WIDTH (2),
        .COUNT_WIDTH   (3)
      ) u_events (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .push        (event_push),
        .push_data   ({event_type, event_count, descriptor[36:25]}),
        .pop         (event_pop[port]),
        .pop_data    (event_data[18*port +: 18]),
        .not_empty   (event_valid[port]),
        .count       (event_fill)
      );

      assign event_space[port] = event_fill < 3'd4;
    end
  endgenerate

  // Link arbitration and enqueue
  wire [7:0] drop;

  generate
    for (link = 0; link < 8; link = link + 1) begin : gen_arbiter
      wire [3:0] link_request = request[4*link +: 4];
      wire [3:0] link_grant = grant[4*link +: 4];

      round_robin_arbiter #(
        .WIDTH (4)
      ) u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (link_request & {4{enqueue_open[link]}}),
        .advance (1'b1),
        .grant   (grant[4*link +: 4])
      );

      assign enqueue_wanted[link] = link_request != 4'd0;
      assign enqueue_valid[link] = (link_grant & accepted) != 4'd0;
      assign drop[link] = (link_grant & ~accepted & event_space) != 4'd0;
      assign enqueue_class[3*link +: 3] = ({3{link_grant[0]}} & port_class[2:0])
                                        | ({3{link_grant[1]}} & port_class[5:3])
                                        | ({3{link_grant[2]}} & port_class[8:6])
                                        | ({3{link_grant[3]}} & port_class[11:9]);
      assign enqueue_handle[12*link +: 12] = ({12{link_grant[0]}} & port_handle[11:0])
                                           | ({12{link_grant[1]}} & port_handle[23:12])
                                           | ({12{link_grant[2]}} & port_handle[35:24])
                                           | ({12{link_grant[3]}} & port_handle[47:36]);
      assign enqueue_fragments[2*link +: 2] = ({2{link_grant[0]}} & port_fragments[1:0])
                                            | ({2{link_grant[1]}} & port_fragments[3:2])
                                            | ({2{link_grant[2]}} & port_fragments[5:4])
                                            | ({2{link_grant[3]}} & port_fragments[7:6]);
    end
  endgenerate

  // Configuration cells, one port at a time
  wire [3:0] config_pick;

  round_robin_arbiter #(
    .WIDTH (4)
  ) u_config_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (config_request),
    .advance (config_ready),
    .grant   (config_pick)
  );

  assign config_grant = config_pick & {4{config_ready}};
  assign config_valid = config_grant != 4'd0;
  assign config_cell = ({45{config_grant[0]}} & port_cell[44:0])
                     | ({45{config_grant[1]}} & port_cell[89:45])
                     | ({45{config_grant[2]}} & port_cell[134:90])
                     | ({45{config_grant[3]}} & port_cell[179:135]);

  // DROPS and DESC_ERRORS count a cycle late, from registered increments. A
  // write clears the pending increment, so the counter takes the written
  // value.
  reg [31:0] errors;
  reg [2:0]  error_count;

  wire errors_written = counter_write & (counter_index == 4'd8);

  always @(posedge clk) begin
    if (reset | errors_written) begin
      error_count <= 3'd0;
    end else begin
      error_count <= {2'b00, error_step[0]} + {2'b00, error_step[1]} + {2'b00, error_step[2]} + {2'b00, error_step[3]};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      errors <= 32'd0;
    end else if (errors_written) begin
      errors <= counter_data;
    end else begin
      errors <= errors + {29'd0, error_count};
    end
  end

  assign counters[287:256] = errors;

  generate
    for (link = 0; link < 8; link = link + 1) begin : gen_drops
      reg [31:0] drops;
      reg        dropped;

      wire written = counter_write & (counter_index == link);

      always @(posedge clk) begin
        if (reset | written) begin
          dropped <= 1'b0;
        end else begin
          dropped <= drop[link];
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          drops <= 32'd0;
        end else if (written) begin
          drops <= counter_data;
        end else if (dropped) begin
          drops <= drops + 32'd1;
        end
      end

      assign counters[32*link +: 32] = drops;
    end
  endgenerate

endmodule
