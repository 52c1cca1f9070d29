// Link-pair partition: scheduling, fragmenting and the read data path of two
// links, from the head cache to the SerDes words. Every port group is
// registered at the boundary, and the pick loop of both links closes in one
// core cycle from registered state.
module link_pair #(
  parameter STAGING_ENTRIES = 14
) (
  input  wire         core_clk,
  input  wire         tx_clk,
  input  wire         core_rst_n,
  input  wire         tx_rst_n,
  input  wire [1:0]   head_valid,
  input  wire [5:0]   head_class,
  input  wire [23:0]  head_handle,
  input  wire [3:0]   head_fragments,
  output wire         pop_valid,
  output wire         pop_link,
  output wire [2:0]   pop_class,
  input  wire [11:0]  pause_mask,
  input  wire         stop,
  output wire         rd_req_valid,
  output wire         rd_req_link,
  output wire [11:0]  rd_req_handle,
  output wire [1:0]   rd_req_fragment,
  input  wire [255:0] rd_data,
  input  wire [1:0]   rd_data_valid,
  output wire         done_valid,
  output wire [11:0]  done_handle,
  output wire         done_multicast,
  input  wire         cfg_valid,
  input  wire [1:0]   cfg_op,
  input  wire         cfg_link,
  input  wire [3:0]   cfg_addr,
  input  wire [42:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,
  output wire [131:0] tx_word0,
  output wire [131:0] tx_word1,
  input  wire         scan_en,
  input  wire [2:0]   scan_in,
  output wire [2:0]   scan_out
);

  wire         core_reset;
  wire         port_reset;
  wire         quiet;
  wire         serdes_reset;
  wire         wr_flush;
  wire         rd_flush;

  reg  [1:0]   head_valid_q;
  reg  [5:0]   head_class_q;
  reg  [23:0]  head_handle_q;
  reg  [3:0]   head_fragments_q;
  reg  [11:0]  pause_mask_q;
  reg          stop_q;
  reg  [1:0]   rd_data_valid_q;
  reg  [255:0] rd_data_q;

  wire [11:0]  queued;
  wire [143:0] queued_handle;
  wire [23:0]  queued_fragments;
  wire [11:0]  pop;

  wire [79:0]  weights;
  wire [11:0]  pause_honor;
  wire [11:0]  pause_force;
  wire [11:0]  cell_closed;
  wire [1:0]   reply_full;
  wire [1:0]   reply_load;
  wire [42:0]  reply_data;

  wire [11:0]  open;
  wire [11:0]  pick_class;
  wire [1:0]   ready;
  wire [1:0]   pick;
  wire [1:0]   grant;

  wire [1:0]   cut_pending;
  wire [1:0]   cut_valid;
  wire [23:0]  cut_handle;
  wire [1:0]   cut_multicast;
  wire [1:0]   cut_taken;
  wire [5:0]   request_class;
  wire [23:0]  request_handle;
  wire [3:0]   request_fragment;
  wire [1:0]   request_last;
  wire [1:0]   request_multicast;
  wire [1:0]   take_head;

  wire [1:0]   stage_write;
  wire [7:0]   stage_code;
  wire [1:0]   stage_credit;
  wire [1:0]   inflight_empty;
  wire [1:0]   inflight_full;
  wire [1:0]   drop_mode;
  wire [1:0]   free_ready;
  wire [1:0]   fifo_write;
  wire [263:0] fifo_word;
  wire [1:0]   fifo_full;
  wire [263:0] tx_words;

  // resets
  tx_reset_sync u_reset_sync (
    .core_clk     (core_clk),
    .tx_clk       (tx_clk),
    .core_rst_n   (core_rst_n),
    .tx_rst_n     (tx_rst_n),
    .core_reset   (core_reset),
    .quiet        (quiet),
    .serdes_reset (serdes_reset),
    .wr_flush     (wr_flush),
    .rd_flush     (rd_flush)
  );

  // The input registers clear from the pin itself, in step with core_reset, so
  // a transfer in the first cycle after the reset is kept. The output valids
  // clear from it too, so nothing leaves in the cycle after the pin falls.
  assign port_reset = ~core_rst_n;

  // input registers
  always @(posedge core_clk) begin
    if (port_reset) begin
      head_valid_q <= 2'd0;
      head_class_q <= 6'd0;
      head_fragments_q <= 4'd0;
      pause_mask_q <= 12'd0;
      stop_q <= 1'b0;
      rd_data_valid_q <= 2'd0;
    end else begin
      head_valid_q <= head_valid;
      head_class_q <= head_class;
      head_fragments_q <= head_fragments;
      pause_mask_q <= pause_mask;
      stop_q <= stop;
      rd_data_valid_q <= rd_data_valid;
    end
  end

  always @(posedge core_clk) begin
    head_handle_q <= head_handle;
    rd_data_q <= rd_data;
  end

  // head cache
  head_cache u_head_cache (
    .clk            (core_clk),
    .reset          (core_reset),
    .push_valid     (head_valid_q),
    .push_class     (head_class_q),
    .push_handle    (head_handle_q),
    .push_fragments (head_fragments_q),
    .pop            (pop),
    .present        (queued),
    .head_handle    (queued_handle),
    .head_fragments (queued_fragments)
  );

  // registers
  pair_registers u_registers (
    .clk          (core_clk),
    .reset        (core_reset),
    .port_reset   (port_reset),
    .cfg_valid    (cfg_valid),
    .cfg_op       (cfg_op),
    .cfg_link     (cfg_link),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .serdes_reset (serdes_reset),
    .reply_full   (reply_full),
    .reply_load   (reply_load),
    .reply_data   (reply_data),
    .cell_closed  (cell_closed),
    .weights      (weights),
    .pause_honor  (pause_honor),
    .pause_force  (pause_force)
  );

  // pick loop
  pair_arbiter u_arbiter (
    .clk   (core_clk),
    .reset (core_reset),
    .pick  (pick),
    .grant (grant)
  );

  genvar l;
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_link
      assign ready[l] = free_ready[l] & ~stop_q & ~quiet & ~serdes_reset & ~drop_mode[l] & ~cut_pending[l] & ~inflight_full[l];
      assign pop[6*l +: 6] = pick_class[6*l +: 6] & {6{grant[l] & take_head[l]}};

      link_scheduler u_scheduler (
        .clk         (core_clk),
        .reset       (core_reset),
        .pause_mask  (pause_mask_q[6*l +: 6]),
        .pause_honor (pause_honor[6*l +: 6]),
        .pause_force (pause_force[6*l +: 6]),
        .weights     (weights[40*l +: 40]),
        .open        (open[6*l +: 6]),
        .queued      (queued[6*l +: 6]),
        .ready       (ready[l]),
        .grant       (grant[l]),
        .pick        (pick[l]),
        .pick_class  (pick_class[6*l +: 6])
      );

      fragmenter u_fragmenter (
        .clk               (core_clk),
        .reset             (core_reset),
        .pick_class        (pick_class[6*l +: 6]),
        .grant             (grant[l]),
        .head_handle       (queued_handle[72*l +: 72]),
        .head_fragments    (queued_fragments[12*l +: 12]),
        .serdes_reset      (serdes_reset),
        .inflight_empty    (inflight_empty[l]),
        .cut_taken         (cut_taken[l]),
        .open              (open[6*l +: 6]),
        .cut_pending       (cut_pending[l]),
        .cut_valid         (cut_valid[l]),
        .cut_handle        (cut_handle[12*l +: 12]),
        .cut_multicast     (cut_multicast[l]),
        .request_class     (request_class[3*l +: 3]),
        .request_handle    (request_handle[12*l +: 12]),
        .request_fragment  (request_fragment[2*l +: 2]),
        .request_last      (request_last[l]),
        .request_multicast (request_multicast[l]),
        .take_head         (take_head[l]),
        .cell_closed       (cell_closed[6*l +: 6])
      );

      staging_buffer #(
        .ENTRIES (STAGING_ENTRIES)
      ) u_staging (
        .clk        (core_clk),
        .reset      (core_reset),
        .flush      (serdes_reset),
        .scan_en    (scan_en),
        .write      (stage_write[l]),
        .write_code (stage_code[4*l +: 4]),
        .write_data (rd_data_q[128*l +: 128]),
        .reserve    (grant[l]),
        .credit     (stage_credit[l]),
        .fifo_full  (fifo_full[l]),
        .reply_load (reply_load[l]),
        .reply_data (reply_data),
        .reply_full (reply_full[l]),
        .free_ready (free_ready[l]),
        .fifo_write (fifo_write[l]),
        .fifo_word  (fifo_word[132*l +: 132])
      );

      tx_fifo u_fifo (
        .core_clk   (core_clk),
        .tx_clk     (tx_clk),
        .wr_flush   (wr_flush),
        .rd_flush   (rd_flush),
        .scan_en    (scan_en),
        .write      (fifo_write[l]),
        .write_word (fifo_word[132*l +: 132]),
        .full       (fifo_full[l]),
        .tx_word    (tx_words[132*l +: 132])
      );
    end
  endgenerate

  // The SerDes must never see scan data, so both words are idle while
  // scan_en is high, from the cycle in which it rises.
  assign tx_word0 = scan_en ? 132'd0 : tx_words[131:0];
  assign tx_word1 = scan_en ? 132'd0 : tx_words[263:132];

  // read requests, read data and done events
  request_port u_request_port (
    .clk               (core_clk),
    .reset             (core_reset),
    .port_reset        (port_reset),
    .serdes_reset      (serdes_reset),
    .grant             (grant),
    .request_class     (request_class),
    .request_handle    (request_handle),
    .request_fragment  (request_fragment),
    .request_last      (request_last),
    .request_multicast (request_multicast),
    .take_head         (take_head),
    .data_valid        (rd_data_valid_q),
    .cut_valid         (cut_valid),
    .cut_handle        (cut_handle),
    .cut_multicast     (cut_multicast),
    .cut_taken         (cut_taken),
    .stage_write       (stage_write),
    .stage_code        (stage_code),
    .stage_credit      (stage_credit),
    .inflight_empty    (inflight_empty),
    .inflight_full     (inflight_full),
    .drop_mode         (drop_mode),
    .rd_req_valid      (rd_req_valid),
    .rd_req_link       (rd_req_link),
    .rd_req_handle     (rd_req_handle),
    .rd_req_fragment   (rd_req_fragment),
    .pop_valid         (pop_valid),
    .pop_link          (pop_link),
    .pop_class         (pop_class),
    .done_valid        (done_valid),
    .done_handle       (done_handle),
    .done_multicast    (done_multicast)
  );

  // Chains are stitched after placement, so the RTL ties them off.
  assign scan_out = 3'b000;

endmodule
