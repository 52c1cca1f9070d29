// Occupancy rule of the dual-clock tx FIFO, bound into every tx_fifo. Built
// only by scripts/fifo_occupancy.sh, beside the unchanged testbench.
module fifo_occupancy (
  input logic       core_clk,
  input logic       tx_clk,
  input logic       wr_flush,
  input logic       rd_flush,
  input logic       write,
  input logic [3:0] write_binary,
  input logic [3:0] read_gray_core,
  input logic [3:0] read_binary,
  input logic [3:0] write_gray_tx,
  input logic       abort_pending,
  input logic       empty
);

  localparam int DEPTH = 8;

  // Each side's latest run of flush edges. A flush resets the pointer and
  // synchronizer of its own side only, so from the first flush edge of either
  // side until the other side's flush run overlaps it, one pointer is new and
  // the other old, and neither count means anything. Both checks are off there,
  // and a side is not checked at its own flush edges, where its pointers are 0.
  realtime write_start, write_end;
  realtime read_start, read_end;
  bit      write_seen, read_seen;
  bit      write_in_run, read_in_run;

  int      writes, reads;
  int      write_count, read_count;
  longint  core_edges, tx_edges;
  longint  core_checked, tx_checked;

  function automatic logic [3:0] binary(logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // A flush still high extends its run to the present
  function automatic bit comparable(realtime write_last, realtime read_last);
    return write_seen && read_seen && write_start <= read_last && read_start <= write_last;
  endfunction

  // write side
  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (wr_flush) begin
      if (!write_in_run)
        write_start <= $realtime;
      write_end <= $realtime;
      write_seen <= 1'b1;
      write_in_run <= 1'b1;
      writes <= 0;
    end else begin
      write_in_run <= 1'b0;
      if (comparable(write_end, rd_flush && read_in_run ? $realtime : read_end)) begin
        write_count = int'(4'(write_binary - binary(read_gray_core)));
        if (write_count < writes - reads || write_count > DEPTH)
          $error("FIFO-OCCUPANCY FAIL %m at %0.3f ns: write side counts %0d words (pointer %0d, read pointer %0d), %0d are in the FIFO",
                 $realtime, write_count, write_binary, binary(read_gray_core), writes - reads);
        core_checked <= core_checked + 1;
      end
      if (write)
        writes <= writes + 1;
    end
  end

  // read side
  always @(posedge tx_clk) begin
    tx_edges <= tx_edges + 1;
    if (rd_flush) begin
      if (!read_in_run)
        read_start <= $realtime;
      read_end <= $realtime;
      read_seen <= 1'b1;
      read_in_run <= 1'b1;
      reads <= 0;
    end else begin
      read_in_run <= 1'b0;
      if (comparable(wr_flush && write_in_run ? $realtime : write_end, read_end)) begin
        read_count = int'(4'(binary(write_gray_tx) - read_binary));
        if (read_count > writes - reads)
          $error("FIFO-OCCUPANCY FAIL %m at %0.3f ns: read side counts %0d words (write pointer %0d, pointer %0d), %0d are in the FIFO",
                 $realtime, read_count, binary(write_gray_tx), read_binary, writes - reads);
        tx_checked <= tx_checked + 1;
      end
      if (!abort_pending && !empty)
        reads <= reads + 1;
    end
  end

  initial begin
    write_seen = 1'b0;
    read_seen = 1'b0;
    write_in_run = 1'b0;
    read_in_run = 1'b0;
    writes = 0;
    reads = 0;
    core_edges = 0;
    tx_edges = 0;
    core_checked = 0;
    tx_checked = 0;
  end

  final
    $display("CHECKER fifo_occupancy %m: %0d of %0d core_clk and %0d of %0d tx_clk edges checked", core_checked, core_edges,
             tx_checked, tx_edges);

endmodule

bind tx_fifo fifo_occupancy u_occupancy (
  .core_clk       (core_clk),
  .tx_clk         (tx_clk),
  .wr_flush       (wr_flush),
  .rd_flush       (rd_flush),
  .write          (write),
  .write_binary   (write_binary),
  .read_gray_core (read_gray_core),
  .read_binary    (read_binary),
  .write_gray_tx  (write_gray_tx),
  .abort_pending  (abort_pending),
  .empty          (empty)
);
