// North-edge port registers
//
// Every north-edge pin has its register here. Descriptor ports use a
// registered desc_ready, so each port has a three-entry skid FIFO that takes
// the transfers already committed by the ready value on the pins. The read
// request and read data registers are the top's only registers on those
// groups. The release port is a plain valid/ready port whose own registers
// are steered by release_ready.
module north_edge (
  input  wire          clk,
  input  wire          reset,
  input  wire          port_reset,
  input  wire          scan_en,

  input  wire [3:0]    desc_valid,
  input  wire [191:0]  desc_data,
  output reg  [3:0]    desc_ready,
  input  wire [47:0]   pause_mask,
  output reg  [3:0]    rd_req_valid,
  output reg  [3:0]    rd_req_link,
  output reg  [47:0]   rd_req_handle,
  output reg  [7:0]    rd_req_fragment,
  input  wire [1023:0] rd_data,
  input  wire [7:0]    rd_data_valid,
  output reg           release_valid,
  output reg  [11:0]   release_handle,
  input  wire          release_ready,

  output wire [3:0]    descriptor_valid,
  output wire [191:0]  descriptor_data,
  input  wire [3:0]    descriptor_pop,

  output reg  [47:0]   pair_pause_mask,
  input  wire [3:0]    pair_rd_req_valid,
  input  wire [3:0]    pair_rd_req_link,
  input  wire [47:0]   pair_rd_req_handle,
  input  wire [7:0]    pair_rd_req_fragment,
  output wire [1023:0] pair_rd_data,
  output reg  [7:0]    pair_rd_data_valid,

  input  wire          release_queue_valid,
  input  wire [11:0]   release_queue_handle,
  output wire          release_queue_pop
);

  // Descriptor port registers
  reg [3:0]   port_valid;
  reg [191:0] port_data;
  reg [3:0]   ready_driven;

  always @(posedge clk) begin
    port_data <= desc_data;
    if (port_reset) begin
      port_valid <= 4'b0000;
      ready_driven <= 4'b0000;
    end else begin
      port_valid <= desc_valid;
      ready_driven <= desc_ready;
    end
  end

  // Skid FIFOs
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : gen_port
      wire       push = port_valid[port] & ready_driven[port];
      wire [1:0] fill;

      sync_fifo #(
        .WIDTH         (48),
        .DEPTH         (3),
        .POINTER_WIDTH (2),
        .COUNT_WIDTH   (2)
      ) u_skid (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .push        (push),
        .push_data   (port_data[48*port +: 48]),
        .pop         (descriptor_pop[port]),
        .pop_data    (descriptor_data[48*port +: 48]),
        .not_empty   (descriptor_valid[port]),
        .count       (fill)
      );

      // Each cycle of ready on the pins commits an entry that is written two
      // cycles later, so the ready now on the pins counts as filled.
      wire [2:0] committed = {1'b0, fill} + {2'b00, push} + {2'b00, desc_ready[port]} - {2'b00, descriptor_pop[port]};

      always @(posedge clk) begin
        if (port_reset) begin
          desc_ready[port] <= 1'b0;
        end else begin
          desc_ready[port] <= committed < 3'd3;
        end
      end
    end
  endgenerate

  // Pause masks: port register, then one towards the partitions
  reg [47:0] pause_port;

  always @(posedge clk) begin
    if (port_reset) begin
      pause_port <= 48'd0;
      pair_pause_mask <= 48'd0;
    end else begin
      pause_port <= pause_mask;
      pair_pause_mask <= pause_port;
    end
  end

  // Read requests straight from the partitions' output registers
  always @(posedge clk) begin
    rd_req_link <= pair_rd_req_link;
    rd_req_handle <= pair_rd_req_handle;
    rd_req_fragment <= pair_rd_req_fragment;
    if (port_reset) begin
      rd_req_valid <= 4'b0000;
    end else begin
      rd_req_valid <= pair_rd_req_valid;
    end
  end

  // Read data, one clock gate per link
  always @(posedge clk) begin
    if (port_reset) begin
      pair_rd_data_valid <= 8'd0;
    end else begin
      pair_rd_data_valid <= rd_data_valid;
    end
  end

  genvar link;
  generate
    for (link = 0; link < 8; link = link + 1) begin : gen_read_data
      wire       gated_clk;
      reg [127:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rd_data_valid[link]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        word <= rd_data[128*link +: 128];
      end

      assign pair_rd_data[128*link +: 128] = word;
    end
  endgenerate

  // Handle release
  // The queue is popped on registered state alone, to keep release_ready
  // out of the refcount unit's issue logic. release_ready only steers the
  // port registers, and a spare register takes the handle popped in a cycle
  // in which the port holds.
  reg        spare_valid;
  reg [11:0] spare_handle;

  wire port_free = !release_valid | release_ready;

  assign release_queue_pop = release_queue_valid & !spare_valid & !port_reset;

  always @(posedge clk) begin
    if (port_reset) begin
      release_valid <= 1'b0;
      release_handle <= 12'd0;
      spare_valid <= 1'b0;
    end else if (port_free) begin
      release_valid <= spare_valid | release_queue_pop;
      if (spare_valid | release_queue_pop) begin
        release_handle <= spare_valid ? spare_handle : release_queue_handle;
      end
      spare_valid <= 1'b0;
    end else if (release_queue_pop) begin
      spare_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (release_queue_pop) begin
      spare_handle <= release_queue_handle;
    end
  end

endmodule
