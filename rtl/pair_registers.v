// Registers of the pair's two links and their access over the cfg_ bus. An
// access is held in the input register until it is done: reads and writes
// finish at once, and a reply when its link's reply slot takes it. While the
// pair's SerDes domain is in reset a reply is always taken at once, into its
// slot, into the spare reply register or, with both full, nowhere.
module pair_registers (
  input  wire        clk,
  input  wire        reset,
  input  wire        port_reset,
  input  wire        cfg_valid,
  input  wire [1:0]  cfg_op,
  input  wire        cfg_link,
  input  wire [3:0]  cfg_addr,
  input  wire [42:0] cfg_wdata,
  output reg         cfg_ack,
  output reg  [31:0] cfg_rdata,
  input  wire        serdes_reset,
  input  wire [1:0]  reply_full,
  output wire [1:0]  reply_load,
  output wire [42:0] reply_data,
  input  wire [11:0] cell_closed,
  output wire [79:0] weights,
  output wire [11:0] pause_honor,
  output wire [11:0] pause_force
);

  localparam OP_READ = 2'd0;
  localparam OP_WRITE = 2'd1;
  localparam OP_REPLY = 2'd2;

  reg         pending;
  reg  [1:0]  op;
  reg         link;
  reg  [3:0]  address;
  reg  [42:0] data;
  wire        reply_pending;
  wire        slot_take;
  wire        spare_take;
  wire        reply_lost;
  wire        spare_move;
  reg         spare_full;
  reg         spare_link;
  reg  [42:0] spare_data;
  wire        finish;
  wire        write_access;
  wire [63:0] link_value;
  wire [31:0] read_value;

  // input register, held until the access is done
  always @(posedge clk) begin
    if (port_reset)
      pending <= 1'b0;
    else if (cfg_valid)
      pending <= 1'b1;
    else if (finish)
      pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (port_reset) begin
      op <= OP_READ;
      link <= 1'b0;
      address <= 4'd0;
    end else if (cfg_valid) begin
      op <= cfg_op;
      link <= cfg_link;
      address <= cfg_addr;
    end
  end

  always @(posedge clk) begin
    if (cfg_valid)
      data <= cfg_wdata;
  end

  // access
  assign reply_pending = pending & (op == OP_REPLY);
  assign finish = (pending & (op != OP_REPLY)) | slot_take | spare_take | reply_lost;
  assign write_access = pending & (op == OP_WRITE);
  assign read_value = link ? link_value[63:32] : link_value[31:0];

  // The spare reply goes to its slot ahead of any new reply, which keeps the
  // replies of a link in order. The two share reply_data, so a new reply
  // for the other link waits for a cycle too.
  assign spare_move = spare_full & ~reply_full[spare_link];
  assign slot_take = reply_pending & ~reply_full[link] & ~spare_move;
  assign spare_take = reply_pending & serdes_reset & reply_full[link] & ~spare_full;
  assign reply_lost = reply_pending & serdes_reset & reply_full[link] & spare_full;

  assign reply_load[0] = (slot_take & ~link) | (spare_move & ~spare_link);
  assign reply_load[1] = (slot_take & link) | (spare_move & spare_link);
  assign reply_data = spare_move ? spare_data : data;

  // spare reply
  always @(posedge clk) begin
    if (reset)
      spare_full <= 1'b0;
    else if (spare_take)
      spare_full <= 1'b1;
    else if (spare_move)
      spare_full <= 1'b0;
  end

  always @(posedge clk) begin
    if (spare_take) begin
      spare_link <= link;
      spare_data <= data;
    end
  end

  always @(posedge clk) begin
    if (reset | port_reset) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= finish;
      if (finish)
        cfg_rdata <= (op == OP_READ) ? read_value : 32'd0;
    end
  end

  // registers of each link
  genvar l;
  genvar c;
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_link
      wire        write_link;
      reg  [31:0] weights0;
      reg  [7:0]  weights1;
      reg  [5:0]  honor;
      reg  [5:0]  force_mask;
      wire [191:0] cells_sent;
      reg  [31:0] value;

      assign write_link = write_access & (link == l);

      always @(posedge clk) begin
        if (reset) begin
          weights0 <= 32'h08080808;
          weights1 <= 8'h08;
          honor <= 6'h3F;
          force_mask <= 6'h00;
        end else if (write_link) begin
          if (address == 4'h0)
            weights0 <= data[31:0];
          if (address == 4'h1)
            weights1 <= data[7:0];
          if (address == 4'h2) begin
            honor <= data[5:0];
            force_mask <= data[13:8];
          end
        end
      end

      for (c = 0; c < 6; c = c + 1) begin : g_counter
        localparam [3:0] ADDRESS = 8 + c;
        reg [31:0] count;

        always @(posedge clk) begin
          if (reset)
            count <= 32'd0;
          else if (write_link & (address == ADDRESS))
            count <= data[31:0];
          else if (cell_closed[6*l + c])
            count <= count + 32'd1;
        end

        assign cells_sent[32*c +: 32] = count;
      end

      always @(*) begin
        case (address)
          4'h0: value = weights0;
          4'h1: value = {24'd0, weights1};
          4'h2: value = {18'd0, force_mask, 2'd0, honor};
          4'h8: value = cells_sent[31:0];
          4'h9: value = cells_sent[63:32];
          4'hA: value = cells_sent[95:64];
          4'hB: value = cells_sent[127:96];
          4'hC: value = cells_sent[159:128];
          4'hD: value = cells_sent[191:160];
          default: value = 32'd0;
        endcase
      end

      assign link_value[32*l +: 32] = value;
      assign weights[40*l +: 40] = {weights1, weights0};
      assign pause_honor[6*l +: 6] = honor;
      assign pause_force[6*l +: 6] = force_mask;
    end
  endgenerate

endmodule
