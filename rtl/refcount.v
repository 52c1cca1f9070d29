// Multicast reference counts, done queues and handle release
//
// Counts are 4-bit nibbles in two single-port banks, interleaved on handle
// bit 0. One event issues a cycle, and intake and done events take turns
// whenever both have one ready. An initial count or decrement reads its word
// in one cycle and writes it back in the next, and its bank takes nothing
// else in between. Released handles queue in front of the release port.
module refcount (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire [3:0]  event_valid,
  input  wire [71:0] event_data,
  output wire [3:0]  event_pop,

  input  wire [3:0]  pop_valid,
  input  wire [3:0]  done_valid,
  input  wire [47:0] done_handle,
  input  wire [3:0]  done_multicast,
  output reg  [3:0]  stop,

  output wire        release_valid,
  output wire [11:0] release_handle,
  input  wire        release_pop
);

  localparam [1:0] EVENT_INIT = 2'd0;
  localparam [1:0] EVENT_DEC = 2'd1;
  localparam [1:0] EVENT_REL = 2'd2;

  // Done queues, one per partition, and the stop each one raises
  wire [7:0]   done_waiting;
  wire [103:0] done_entry;
  wire [7:0]   done_pick;

  genvar pair;
  genvar side;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : gen_done
      wire [5:0]  queue_fill;
      wire        queue_waiting;
      wire [12:0] queue_entry;
      reg  [6:0]  owed;
      wire [1:0]  head_room;
      wire [3:0]  head_fill;

      // 47 entries and two head registers per bank. The queue refills the
      // heads of its own entry's bank, so a pair whose oldest events wait
      // for a busy bank can still offer one for the other bank.
      wire [1:0] head_pop = done_pick[2*pair +: 2];
      wire       entry_bank = queue_entry[0];
      wire       refill = queue_waiting & head_room[entry_bank];

      sync_fifo #(
        .WIDTH         (13),
        .DEPTH         (47),
        .POINTER_WIDTH (6),
        .COUNT_WIDTH   (6)
      ) u_done_queue (
        .clk         (clk),
        .reset       (reset),
        .test_enable (scan_en),
        .push        (done_valid[pair]),
        .push_data   ({done_multicast[pair], done_handle[12*pair +: 12]}),
        .pop         (refill),
        .pop_data    (queue_entry),
        .not_empty   (queue_waiting),
        .count       (queue_fill)
      );

      for (side = 0; side < 2; side = side + 1) begin : gen_head
        reg        first_valid;
        reg [12:0] first_entry;
        reg        second_valid;
        reg [12:0] second_entry;

        // Pop moves the second entry up, then a load takes the first free one
        wire pop = head_pop[side];
        wire load = refill & (entry_bank == side);
        wire first_kept = pop ? second_valid : first_valid;

        always @(posedge clk) begin
          if (reset) begin
            first_valid <= 1'b0;
            second_valid <= 1'b0;
          end else begin
            first_valid <= first_kept | load;
            second_valid <= (second_valid & !pop) | (load & first_kept);
          end
        end

        always @(posedge clk) begin
          if (load & !first_kept) begin
            first_entry <= queue_entry;
          end else if (pop) begin
            first_entry <= second_entry;
          end
          if (load & first_kept) begin
            second_entry <= queue_entry;
          end
        end

        assign head_room[side] = !second_valid | pop;
        assign head_fill[2*side +: 2] = {first_valid & second_valid, first_valid ^ second_valid};
        assign done_waiting[2*pair + side] = first_valid;
        assign done_entry[13*(2*pair + side) +: 13] = first_entry;
      end

      always @(posedge clk) begin
        if (reset) begin
          owed <= 7'd0;
        end else if (pop_valid[pair] & !done_valid[pair]) begin
          owed <= owed + 7'd1;
        end else if (done_valid[pair] & !pop_valid[pair]) begin
          owed <= owed - 7'd1;
        end
      end

      // Free entries fewer than owed + 6, on next cycle's owed and fill. The
      // pop of the queue is left out, which only raises stop earlier.
      wire [7:0] committed = {2'b00, queue_fill} + {6'd0, head_fill[1:0]} + {6'd0, head_fill[3:2]}
                           + {1'b0, owed} + {7'd0, pop_valid[pair]};

      always @(posedge clk) begin
        if (reset) begin
          stop[pair] <= 1'b0;
        end else begin
          stop[pair] <= committed > 8'd42;
        end
      end
    end
  endgenerate

  // Read-modify-write pipeline: read command, then data and write back
  reg        read_valid;
  reg [1:0]  read_type;
  reg [3:0]  read_count;
  reg [11:0] read_handle;
  reg        write_valid;
  reg [1:0]  write_type;
  reg [3:0]  write_count;
  reg [11:0] write_handle;

  wire read_uses_bank = read_valid & (read_type != EVENT_REL);
  wire write_uses_bank = write_valid & (write_type != EVENT_REL);

  // Room in the release queue for one more event and every one in flight
  wire [4:0] release_fill;
  wire [5:0] release_committed = {1'b0, release_fill}
                               + {5'd0, read_valid & (read_type != EVENT_INIT)}
                               + {5'd0, write_valid & (write_type != EVENT_INIT)};
  wire       release_room = release_committed < 6'd16;

  // Event selection. Each head that could issue now takes part, so a head
  // whose bank is busy does not hold up one for the other bank.
  wire [3:0] event_ready;
  wire [7:0] done_ready;
  wire [3:0] event_grant;
  wire [7:0] done_grant;
  wire [3:0] event_pick;

  genvar head;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : gen_ready
      wire [1:0] event_type = event_data[18*pair+16 +: 2];
      wire       event_busy = read_uses_bank & (event_type != EVENT_REL) & (read_handle[0] == event_data[18*pair]);

      assign event_ready[pair] = event_valid[pair] & !event_busy & ((event_type == EVENT_INIT) | release_room);
    end

    for (head = 0; head < 8; head = head + 1) begin : gen_done_ready
      wire done_busy = read_uses_bank & done_entry[13*head+12] & (read_handle[0] == done_entry[13*head]);

      assign done_ready[head] = done_waiting[head] & !done_busy & release_room;
    end
  endgenerate

  // Intake and done events take turns, and the pairs take turns among done
  // events. A pair whose heads are both ready offers bank 0.
  reg        done_turn;
  wire [3:0] pair_ready;
  wire [3:0] pair_grant;
  wire       intake_ready = event_ready != 4'd0;
  wire       take_done = (pair_ready != 4'd0) & (done_turn | !intake_ready);

  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : gen_pair_pick
      wire [1:0] ready = done_ready[2*pair +: 2];

      assign pair_ready[pair] = ready != 2'b00;
      assign done_grant[2*pair] = pair_grant[pair] & ready[0];
      assign done_grant[2*pair+1] = pair_grant[pair] & !ready[0];
    end
  endgenerate

  round_robin_arbiter #(
    .WIDTH (4)
  ) u_event_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (event_ready),
    .advance (!take_done),
    .grant   (event_grant)
  );

  round_robin_arbiter #(
    .WIDTH (4)
  ) u_done_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (pair_ready),
    .advance (take_done),
    .grant   (pair_grant)
  );

  assign event_pick = event_grant & {4{!take_done}};
  assign done_pick = done_grant & {8{take_done}};

  wire [17:0] picked_event = ({18{event_grant[0]}} & event_data[17:0])
                           | ({18{event_grant[1]}} & event_data[35:18])
                           | ({18{event_grant[2]}} & event_data[53:36])
                           | ({18{event_grant[3]}} & event_data[71:54]);
  wire [12:0] picked_done = ({13{done_grant[0]}} & done_entry[12:0])
                          | ({13{done_grant[1]}} & done_entry[25:13])
                          | ({13{done_grant[2]}} & done_entry[38:26])
                          | ({13{done_grant[3]}} & done_entry[51:39])
                          | ({13{done_grant[4]}} & done_entry[64:52])
                          | ({13{done_grant[5]}} & done_entry[77:65])
                          | ({13{done_grant[6]}} & done_entry[90:78])
                          | ({13{done_grant[7]}} & done_entry[103:91]);

  wire        issue = intake_ready | take_done;
  wire [1:0]  candidate_type = take_done ? (picked_done[12] ? EVENT_DEC : EVENT_REL) : picked_event[17:16];
  wire [3:0]  candidate_count = picked_event[15:12];
  wire [11:0] candidate_handle = take_done ? picked_done[11:0] : picked_event[11:0];

  always @(posedge clk) begin
    if (reset) begin
      done_turn <= 1'b0;
    end else if (issue) begin
      done_turn <= !take_done;
    end
  end

  assign event_pop = event_pick;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      write_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    read_type <= candidate_type;
    read_count <= candidate_count;
    read_handle <= candidate_handle;
    write_type <= read_type;
    write_count <= read_count;
    write_handle <= read_handle;
  end

  // Count banks
  wire [63:0] bank_read_data;
  wire [31:0] old_word = write_handle[0] ? bank_read_data[63:32] : bank_read_data[31:0];
  wire [3:0]  old_count = old_word[4*write_handle[3:1] +: 4];
  wire [3:0]  new_count = (write_type == EVENT_INIT) ? write_count : old_count - 4'd1;
  wire [31:0] nibble_mask = 32'hF << {write_handle[3:1], 2'b00};
  wire [31:0] new_word = (old_word & ~nibble_mask) | ({28'd0, new_count} << {write_handle[3:1], 2'b00});

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank
      wire write_here = write_uses_bank & (write_handle[0] == bank);
      wire read_here = read_uses_bank & (read_handle[0] == bank);

      sram_256x32 u_counts (
        .clk        (clk),
        .enable     (write_here | read_here),
        .write      (write_here),
        .address    (write_here ? write_handle[11:4] : read_handle[11:4]),
        .write_data (new_word),
        .read_data  (bank_read_data[32*bank +: 32])
      );
    end
  endgenerate

  // Release queue
  wire release_push = write_valid & ((write_type == EVENT_REL) | ((write_type == EVENT_DEC) & (new_count == 4'd0)));

  sync_fifo #(
    .WIDTH         (12),
    .DEPTH         (16),
    .POINTER_WIDTH (4),
    .COUNT_WIDTH   (5)
  ) u_release_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .push        (release_push),
    .push_data   (write_handle),
    .pop         (release_pop),
    .pop_data    (release_handle),
    .not_empty   (release_valid),
    .count       (release_fill)
  );

endmodule
