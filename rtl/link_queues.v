// Per-link queues in the node memory
//
// Six linked lists share the link's node memory. Each queue keeps an empty
// tail node, so an enqueue is one write of the cell and the next pointer into
// the tail node. The head feed reads head nodes while the partition's head
// cache has room, and the memory takes one access a cycle. The head read that
// replaces a popped entry goes first in the cycle after the pop, and
// otherwise enqueues and head reads alternate when both are waiting.
module link_queues (
  input  wire        clk,
  input  wire        reset,

  input  wire        enqueue_wanted,
  input  wire        enqueue_valid,
  input  wire [2:0]  enqueue_class,
  input  wire [11:0] enqueue_handle,
  input  wire [1:0]  enqueue_fragments,
  output wire        enqueue_open,
  output reg  [5:0]  accept,

  output reg         head_valid,
  output reg  [2:0]  head_class,
  output reg  [11:0] head_handle,
  output reg  [1:0]  head_fragments,
  input  wire        pop_valid,
  input  wire [2:0]  pop_class,

  input  wire        limit_write,
  input  wire [2:0]  limit_class,
  input  wire [8:0]  limit_data,
  output reg  [8:0]  limit_read
);

  localparam [7:0] MARGIN_RESET = 8'd226;

  // Lowest set bit of 4, 16 and 256 bits; the wider ones return {found, index}
  function [1:0] first_of_4;
    input [3:0] bits;
    begin
      first_of_4 = bits[0] ? 2'd0 : (bits[1] ? 2'd1 : (bits[2] ? 2'd2 : 2'd3));
    end
  endfunction

  function [4:0] lowest_of_16;
    input [15:0] bits;
    reg [3:0] group_found;
    reg [1:0] group;
    reg [1:0] position;
    begin
      group_found = {bits[15:12] != 4'd0, bits[11:8] != 4'd0, bits[7:4] != 4'd0, bits[3:0] != 4'd0};
      group = first_of_4(group_found);
      position = first_of_4(bits[4*group +: 4]);
      lowest_of_16 = {group_found != 4'd0, group, position};
    end
  endfunction

  function [8:0] lowest_of_256;
    input [255:0] bits;
    reg [15:0] group_found;
    reg [63:0] group_index;
    reg [4:0]  group;
    reg [4:0]  position;
    integer    index;
    begin
      for (index = 0; index < 16; index = index + 1) begin
        position = lowest_of_16(bits[16*index +: 16]);
        group_found[index] = position[4];
        group_index[4*index +: 4] = position[3:0];
      end
      group = lowest_of_16(group_found);
      lowest_of_256 = {group[4], group[3:0], group_index[4*group[3:0] +: 4]};
    end
  endfunction

  // Node memory, one access a cycle from registered commands
  reg         memory_enable;
  reg         memory_write;
  reg  [7:0]  memory_address;
  reg  [31:0] memory_write_data;
  wire [31:0] memory_read_data;

  sram_256x32 u_nodes (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Head read pipeline: issued, in the memory, returned
  reg       command_read;
  reg [2:0] command_queue;
  reg [7:0] command_node;
  reg       return_valid;
  reg [2:0] return_queue;
  reg [7:0] return_node;

  // Free nodes and the next one to allocate
  reg [255:0] free_map;
  reg [7:0]   candidate;
  reg         candidate_valid;
  reg [7:0]   margin;
  reg         slot;
  reg  [5:0]  refill;

  wire [5:0]  ready;
  wire [5:0]  ready_next;
  wire [5:0]  refill_next;
  wire [5:0]  round_robin_grant;
  wire [5:0]  read_grant;
  wire [5:0]  costs;
  wire [5:0]  refunds;
  wire [5:0]  acceptable;
  wire [53:0] limits;
  wire [47:0] head_nodes;
  wire [47:0] tail_nodes;
  wire        read_issue = read_grant != 6'd0;
  wire        margin_left = (margin > 8'd1) | ((margin == 8'd1) & (costs == 6'd0));

  // An enqueue reaches the queue state a cycle after its grant, from the
  // registered memory command, to keep the intake's arbitration away from
  // the counters. The rule counts the cell waiting there.
  wire       enqueued = memory_write;
  wire [2:0] enqueued_class = memory_write_data[16:14];
  wire [7:0] enqueued_node = memory_write_data[24:17];

  genvar queue;
  generate
    for (queue = 0; queue < 6; queue = queue + 1) begin : gen_queue
      reg [7:0] head_node;
      reg [7:0] tail_node;
      reg [7:0] count;
      reg [1:0] credit;
      reg [8:0] limit;
      reg       busy;

      wire enqueued_here = enqueued & (enqueued_class == queue);
      wire issue_here = read_grant[queue];
      wire return_here = return_valid & (return_queue == queue);
      wire pop_here = pop_valid & (pop_class == queue);
      wire in_memory = command_read & (command_queue == queue);
      wire has_cells = count != 8'd0;
      wire below_limit = {1'b0, count} < limit;
      wire under_limit = ({1'b0, count} + 9'd1) != limit;

      // Cell count with the waiting enqueue, compared without an adder
      wire within_reserve = (count < 8'd4) & !(enqueued_here & (count == 8'd3));
      wire over_reserve = (count > 8'd4) | (enqueued_here & (count == 8'd4));
      wire within_limit = below_limit & !(enqueued_here & !under_limit);

      assign ready[queue] = has_cells & (credit != 2'd0) & !busy;
      assign ready_next[queue] = has_cells & ((credit != 2'd0) | pop_here) & !issue_here & !in_memory;
      assign refill_next[queue] = pop_here & (has_cells | enqueued_here) & !issue_here & !in_memory;
      assign costs[queue] = enqueued_here & (count >= 8'd4);
      assign refunds[queue] = issue_here & over_reserve;
      assign acceptable[queue] = within_limit & (within_reserve | margin_left);
      assign head_nodes[8*queue +: 8] = head_node;
      assign tail_nodes[8*queue +: 8] = tail_node;
      assign limits[9*queue +: 9] = limit;

      always @(posedge clk) begin
        if (reset) begin
          head_node <= queue;
          tail_node <= queue;
          count <= 8'd0;
          credit <= 2'd2;
          limit <= 9'd96;
          busy <= 1'b0;
        end else begin
          busy <= issue_here | in_memory;  // head node in the memory or returning
          if (return_here) begin
            head_node <= memory_read_data[24:17];
          end
          if (enqueued_here) begin
            tail_node <= enqueued_node;
          end
          if (enqueued_here & !issue_here) begin
            count <= count + 8'd1;
          end else if (issue_here & !enqueued_here) begin
            count <= count - 8'd1;
          end
          if (pop_here & !issue_here) begin
            credit <= credit + 2'd1;
          end else if (issue_here & !pop_here) begin
            credit <= credit - 2'd1;
          end
          if (limit_write & (limit_class == queue)) begin
            limit <= limit_data;
          end
        end
      end
    end
  endgenerate

  // NODE_LIMIT read for the configuration unit
  wire [71:0] padded_limits = {18'd0, limits};

  always @(posedge clk) begin
    limit_read <= padded_limits[9*limit_class +: 9];
  end

  // Refill of a popped entry. Its queue is ready in the next cycle, since the
  // pop returns the credit and the queue has a cell and no read in flight. The
  // read is granted there ahead of enqueues and other head reads, because
  // any later grant misses the pick eight cycles after the one that popped.
  always @(posedge clk) begin
    if (reset) begin
      refill <= 6'd0;
    end else begin
      refill <= refill_next;
    end
  end

  // Head read arbitration, in the cycles that belong to head reads
  round_robin_arbiter #(
    .WIDTH (6)
  ) u_read_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (ready & {6{!slot & (refill == 6'd0)}}),
    .advance (1'b1),
    .grant   (round_robin_grant)
  );

  assign read_grant = round_robin_grant | refill;

  wire [2:0] read_queue = {read_grant[4] | read_grant[5], read_grant[2] | read_grant[3], read_grant[1] | read_grant[3] | read_grant[5]};

  // The slot register gives each cycle to an enqueue or a head read one
  // cycle ahead, alternating while both wait, so the intake sees a registered
  // offer. A refill takes the cycle whatever waits. No enqueue follows
  // another directly, which gives the accept flags and the candidate a cycle
  // to catch up.
  wire read_wanted_next = ready_next != 6'd0;

  always @(posedge clk) begin
    if (reset) begin
      slot <= 1'b1;
    end else if (enqueue_valid | (refill_next != 6'd0)) begin
      slot <= 1'b0;
    end else begin
      slot <= read_wanted_next ? (enqueue_wanted & !slot) : 1'b1;
    end
  end

  // With no free node left every accept flag is low, and the slot is still
  // offered so that the intake can drop the copy instead of waiting on it.
  assign enqueue_open = slot & (candidate_valid | (accept == 6'd0));

  // Accept flags. A head read of the cycle before is not in them yet, which
  // can only drop a copy that the rule would just have queued.
  always @(posedge clk) begin
    if (reset) begin
      accept <= 6'b111111;
    end else begin
      accept <= acceptable;
    end
  end

  // Selected pointers
  wire [7:0] enqueue_tail = ({8{enqueue_class == 3'd0}} & tail_nodes[7:0])
                          | ({8{enqueue_class == 3'd1}} & tail_nodes[15:8])
                          | ({8{enqueue_class == 3'd2}} & tail_nodes[23:16])
                          | ({8{enqueue_class == 3'd3}} & tail_nodes[31:24])
                          | ({8{enqueue_class == 3'd4}} & tail_nodes[39:32])
                          | ({8{enqueue_class == 3'd5}} & tail_nodes[47:40]);
  wire [7:0] read_head = ({8{read_grant[0]}} & head_nodes[7:0])
                       | ({8{read_grant[1]}} & head_nodes[15:8])
                       | ({8{read_grant[2]}} & head_nodes[23:16])
                       | ({8{read_grant[3]}} & head_nodes[31:24])
                       | ({8{read_grant[4]}} & head_nodes[39:32])
                       | ({8{read_grant[5]}} & head_nodes[47:40]);

  // Memory commands
  always @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= enqueue_valid | read_issue;
      memory_write <= enqueue_valid;
    end
  end

  always @(posedge clk) begin
    memory_address <= enqueue_valid ? enqueue_tail : read_head;
    memory_write_data <= {7'd0, candidate, enqueue_class, enqueue_fragments, enqueue_handle};
  end

  // Read pipeline and head entries
  always @(posedge clk) begin
    if (reset) begin
      command_read <= 1'b0;
      return_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      command_read <= read_issue;
      return_valid <= command_read;
      head_valid <= return_valid;
    end
  end

  always @(posedge clk) begin
    command_queue <= read_queue;
    command_node <= read_head;
    return_queue <= command_queue;
    return_node <= command_node;
    if (return_valid) begin
      head_class <= memory_read_data[16:14];
      head_fragments <= memory_read_data[13:12];
      head_handle <= memory_read_data[11:0];
    end
  end

  // Free map and allocation. The map changes by one bit a cycle at most,
  // since a node that returns while a candidate is needed becomes the
  // candidate directly. The registered choice may be one cycle stale, which
  // is safe because candidates are never taken in adjacent cycles.
  reg  [8:0]  choice;
  wire        map_take = !candidate_valid & !return_valid & choice[8];
  wire        map_give = return_valid & candidate_valid;
  wire [7:0]  map_node = return_valid ? return_node : choice[7:0];
  wire [15:0] map_row = {15'd0, map_take | map_give} << map_node[7:4];
  wire [15:0] map_column = 16'd1 << map_node[3:0];
  wire [255:0] map_hit;

  genvar node;
  generate
    for (node = 0; node < 256; node = node + 1) begin : gen_node
      assign map_hit[node] = map_row[node / 16] & map_column[node % 16];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      free_map <= {{249{1'b1}}, 7'd0};
      choice <= 9'd0;
      candidate <= 8'd6;
      candidate_valid <= 1'b1;
    end else begin
      free_map <= (free_map & ~map_hit) | (map_hit & {256{map_give}});
      choice <= lowest_of_256(free_map);
      if (enqueue_valid) begin
        candidate_valid <= 1'b0;
      end else if (!candidate_valid) begin
        candidate <= map_node;
        candidate_valid <= return_valid | choice[8];
      end
    end
  end

  // Free nodes beyond the four reserved for every queue below four cells.
  // A node counts as free from the cycle its head read is issued.
  always @(posedge clk) begin
    if (reset) begin
      margin <= MARGIN_RESET;
    end else if ((costs != 6'd0) & (refunds == 6'd0)) begin
      margin <= margin - 8'd1;
    end else if ((refunds != 6'd0) & (costs == 6'd0)) begin
      margin <= margin + 8'd1;
    end
  end

endmodule
