// Read requests of the pair and the framing of their read data. Each granted
// pick loads the request register and leaves a record in its link's in-flight
// FIFO, which is also the link's count of reads in flight. Returning words are
// coded from the oldest record, and after the fourth word the record is popped
// and, at the end of a cell, a done event is sent.
module request_port (
  input  wire        clk,
  input  wire        reset,
  input  wire        port_reset,
  input  wire        serdes_reset,
  input  wire [1:0]  grant,
  input  wire [5:0]  request_class,
  input  wire [23:0] request_handle,
  input  wire [3:0]  request_fragment,
  input  wire [1:0]  request_last,
  input  wire [1:0]  request_multicast,
  input  wire [1:0]  take_head,
  input  wire [1:0]  data_valid,
  input  wire [1:0]  cut_valid,
  input  wire [23:0] cut_handle,
  input  wire [1:0]  cut_multicast,
  output wire [1:0]  cut_taken,
  output wire [1:0]  stage_write,
  output wire [7:0]  stage_code,
  output wire [1:0]  stage_credit,
  output wire [1:0]  inflight_empty,
  output wire [1:0]  inflight_full,
  output wire [1:0]  drop_mode,
  output reg         rd_req_valid,
  output reg         rd_req_link,
  output reg  [11:0] rd_req_handle,
  output reg  [1:0]  rd_req_fragment,
  output reg         pop_valid,
  output reg         pop_link,
  output reg  [2:0]  pop_class,
  output reg         done_valid,
  output reg  [11:0] done_handle,
  output reg         done_multicast
);

  wire [1:0]  finish;
  wire [23:0] finish_handle;
  wire [1:0]  finish_multicast;

  // in-flight records and word framing, per link
  genvar l;
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_link
      reg  [16:0] record0;
      reg  [16:0] record1;
      reg  [16:0] record2;
      reg  [16:0] record3;
      reg  [1:0]  write_slot;
      reg  [1:0]  read_slot;
      reg  [2:0]  count;
      reg  [2:0]  recent;
      reg  [1:0]  word;
      reg         dropping;
      wire [16:0] entry;
      reg  [16:0] head;
      wire [2:0]  head_class;
      wire        head_last;
      wire        arriving;
      wire        word_last;
      wire        drop;

      assign entry = {request_class[3*l +: 3], request_last[l], request_multicast[l], request_handle[12*l +: 12]};

      always @(posedge clk) begin
        if (grant[l] & (write_slot == 2'd0))
          record0 <= entry;
        if (grant[l] & (write_slot == 2'd1))
          record1 <= entry;
        if (grant[l] & (write_slot == 2'd2))
          record2 <= entry;
        if (grant[l] & (write_slot == 2'd3))
          record3 <= entry;
      end

      always @(*) begin
        case (read_slot)
          2'd0: head = record0;
          2'd1: head = record1;
          2'd2: head = record2;
          default: head = record3;
        endcase
      end

      assign head_class = head[16:14];
      assign head_last = head[13];
      // A read waits for its answer only from the fourth cycle after its
      // grant, when its request has reached the pins. Its first word comes
      // in the eighth, and a stray word from before the request is dropped.
      // Grants of one link are at least four cycles apart, so recent holds
      // at most one of them.
      assign arriving = data_valid[l] & (count > {2'b00, |recent});
      assign word_last = arriving & (word == 2'd3);
      assign drop = dropping | serdes_reset;

      always @(posedge clk) begin
        if (reset) begin
          write_slot <= 2'd0;
          read_slot <= 2'd0;
          count <= 3'd0;
          recent <= 3'd0;
          word <= 2'd0;
        end else begin
          recent <= {recent[1:0], grant[l]};
          if (grant[l])
            write_slot <= write_slot + 2'd1;
          if (word_last)
            read_slot <= read_slot + 2'd1;
          if (grant[l] & ~word_last)
            count <= count + 3'd1;
          else if (word_last & ~grant[l])
            count <= count - 3'd1;
          if (arriving)
            word <= word + 2'd1;
        end
      end

      // Drop mode starts with a SerDes reset and lasts until every read made
      // before it has returned, so old words never land in the new staging.
      always @(posedge clk) begin
        if (reset)
          dropping <= 1'b0;
        else
          dropping <= serdes_reset | (dropping & (count != 3'd0));
      end

      assign stage_write[l] = arriving & ~drop;
      assign stage_credit[l] = arriving & drop;
      assign stage_code[4*l +: 4] = (word != 2'd0) ? 4'h1 : head_last ? (4'h8 + {1'b0, head_class}) : (4'h2 + {1'b0, head_class});
      assign inflight_empty[l] = count == 3'd0;
      assign inflight_full[l] = count[2];
      assign drop_mode[l] = dropping;
      assign finish[l] = word_last & head_last;
      assign finish_handle[12*l +: 12] = head[11:0];
      assign finish_multicast[l] = head[12];
    end
  endgenerate

  // request and pop registers
  always @(posedge clk) begin
    if (reset | port_reset) begin
      rd_req_valid <= 1'b0;
      rd_req_link <= 1'b0;
      rd_req_handle <= 12'd0;
      rd_req_fragment <= 2'd0;
      pop_valid <= 1'b0;
      pop_link <= 1'b0;
      pop_class <= 3'd0;
    end else begin
      rd_req_valid <= |grant;
      pop_valid <= |(grant & take_head);
      if (|grant) begin
        rd_req_link <= grant[1];
        rd_req_handle <= grant[1] ? request_handle[23:12] : request_handle[11:0];
        rd_req_fragment <= grant[1] ? request_fragment[3:2] : request_fragment[1:0];
        pop_link <= grant[1];
        pop_class <= grant[1] ? request_class[5:3] : request_class[2:0];
      end
    end
  end

  // done events
  // A read's last word and a cut report never share a cycle: the read wins,
  // and the cut waits. Two reads cannot end together, because the pair makes
  // one request a cycle and each read returns four consecutive words.
  assign cut_taken[0] = cut_valid[0] & ~|finish;
  assign cut_taken[1] = cut_valid[1] & ~|finish & ~cut_valid[0];

  always @(posedge clk) begin
    if (reset | port_reset) begin
      done_valid <= 1'b0;
      done_handle <= 12'd0;
      done_multicast <= 1'b0;
    end else begin
      done_valid <= (|finish) | (|cut_valid);
      if (finish[0]) begin
        done_handle <= finish_handle[11:0];
        done_multicast <= finish_multicast[0];
      end else if (finish[1]) begin
        done_handle <= finish_handle[23:12];
        done_multicast <= finish_multicast[1];
      end else if (cut_valid[0]) begin
        done_handle <= cut_handle[11:0];
        done_multicast <= cut_multicast[0];
      end else if (cut_valid[1]) begin
        done_handle <= cut_handle[23:12];
        done_multicast <= cut_multicast[1];
      end
    end
  end

endmodule
