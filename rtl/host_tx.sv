module host_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        live,

  // read response from host_rx
  input  logic        rsp_valid,
  input  logic [63:0] rsp_word,
  output logic        rsp_take,

  // gcc packet from gcc_collect
  input  logic        pkt_valid,
  input  logic [2:0]  pkt_port,
  input  logic [6:0]  pkt_length,
  output logic        pkt_take,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        rec_last,
  output logic        rec_take,

  // host stream
  output logic [63:0] host_out_data,
  output logic        host_out_valid,
  output logic        host_out_last,
  input  logic        host_out_ready
);

  localparam logic [3:0] OP_GCC = 4'd3;

  logic        in_packet;
  logic        space;
  logic        load;
  logic [63:0] header;
  logic [63:0] next_data;
  logic        next_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  // sources see only the skid entry's state, never host_out_ready
  assign space = ~skid_valid;

  // a read response goes first at a packet boundary
  assign rsp_take = space & live & ~in_packet & rsp_valid;
  assign pkt_take = space & live & ~in_packet & ~rsp_valid & pkt_valid;
  assign rec_take = space & in_packet & rec_valid;
  assign load = rsp_take | pkt_take | rec_take;

  assign header = {OP_GCC, 1'b0, pkt_port, 5'd0, pkt_length, 44'd0};
  assign next_data = in_packet ? rec_data : (rsp_valid ? rsp_word : header);
  assign next_last = in_packet ? rec_last : rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else begin
      in_packet <= pkt_take | (in_packet & ~(rec_take & rec_last));
    end
  end

  // skid entry, a copy of every word loaded that counts only when the output stage could not take it
  logic skid_gclk;

  cg_icg u_skid_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= next_data;
    skid_last <= next_last;
  end

  // output stage at the pins
  logic valid_q;
  logic out_load;

  assign out_load = (~valid_q | host_out_ready) & (skid_valid | load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      valid_q <= (valid_q & ~host_out_ready) | skid_valid | load;
      skid_valid <= (skid_valid | load) & valid_q & ~host_out_ready;
    end
  end

  // rst_n asserts without a clock, so valid falls at once rather than at the next edge
  assign host_out_valid = valid_q & rst_n;

  // A plain enable, since host_out_ready arrives late in the cycle: a clock gate's enable is
  // timed against the gate's own clock, which runs ahead of its registers', and missed setup
  // by 54.2 ps at SS (run t24). The load also runs in reset, so data and last are known from
  // the first cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_out_last <= 1'b0;
    end else if (out_load) begin
      host_out_last <= skid_valid ? skid_last : next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load | ~rst_n) begin
      host_out_data <= skid_valid ? skid_data : next_data;
    end
  end

endmodule
