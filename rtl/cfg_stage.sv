module cfg_stage #(
  parameter int FIRST_PORT = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  // request from the inner side
  input  logic            in_valid,
  input  logic            in_write,
  input  logic [3:0]      in_target,
  input  logic [11:0]     in_addr,
  input  logic [31:0]     in_wdata,

  // the pair's partitions
  output logic [1:0]      cfg_valid,
  output logic            cfg_write,
  output logic [10:0]     cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [1:0]      cfg_rvalid,
  input  logic [1:0][31:0] cfg_rdata,

  // the pair's counter banks, which register the request themselves
  output logic [1:0]      cnt_req_valid,
  output logic [10:0]     cnt_req_addr,
  input  logic [1:0]      cnt_rsp_valid,
  input  logic [1:0][31:0] cnt_rsp_data,

  // read data from the outer segment
  input  logic            outer_rvalid,
  input  logic [31:0]     outer_rdata,

  // read data to the inner side
  output logic            rvalid,
  output logic [31:0]     rdata
);

  // request decode
  logic [1:0] hit;

  for (genvar p = 0; p < 2; p++) begin : g_hit
    assign hit[p] = in_valid & (in_target == 4'(FIRST_PORT + p));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= hit & {2{~in_addr[11]}};
    end
  end

  // A counter read is registered in its bank, in the same cycle as cfg_valid here, so that
  // the bank's address decode starts at a register beside it rather than at cfg_addr, whose
  // wires run to both partitions (top setup -109.5 ps at SS into the counters, run t24).
  assign cnt_req_valid = hit & {2{in_addr[11] & ~in_write}};
  assign cnt_req_addr = in_addr[10:0];

  // request fields, common to both partitions and the outer segment
  // a plain enable, since the load comes from another shift phase and may not reach a gate enable
  always_ff @(posedge clk) begin
    if (in_valid) begin
      cfg_write <= in_write;
      cfg_addr <= in_addr[10:0];
      cfg_wdata <= in_wdata;
    end
  end

  // read data merge; one read is outstanding, so at most one source is valid
  logic        response;
  logic [31:0] merged;

  assign response = (|cfg_rvalid) | (|cnt_rsp_valid) | outer_rvalid;

  assign merged = ({32{cfg_rvalid[0]}} & cfg_rdata[0])
                | ({32{cfg_rvalid[1]}} & cfg_rdata[1])
                | ({32{cnt_rsp_valid[0]}} & cnt_rsp_data[0])
                | ({32{cnt_rsp_valid[1]}} & cnt_rsp_data[1])
                | ({32{outer_rvalid}} & outer_rdata);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else begin
      rvalid <= response;
    end
  end

  // a plain enable, since the load comes from another shift phase and may not reach a gate enable
  always_ff @(posedge clk) begin
    if (response) begin
      rdata <= merged;
    end
  end

endmodule
