module cfg_fabric (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       clk_seg,
  input  logic [3:0]       rst_seg_n,

  // requests from host_rx
  input  logic             req_valid,
  input  logic             req_write,
  input  logic [3:0]       req_target,
  input  logic [11:0]      req_addr,
  input  logic [31:0]      req_wdata,

  // read data to host_rx, held until taken
  output logic             root_rvalid,
  output logic [31:0]      root_rdata,
  input  logic             root_rtake,

  // top registers
  output logic             reg_valid,
  output logic             reg_write,
  output logic [11:0]      reg_addr,
  output logic [7:0]       reg_wdata,
  input  logic             reg_rvalid,
  input  logic [31:0]      reg_rdata,

  // partitions, one bus per segment
  output logic [7:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][10:0] cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [7:0]       cfg_rvalid,
  input  logic [7:0][31:0] cfg_rdata,

  // counter banks, which register their request
  output logic [7:0]       cnt_req_valid,
  output logic [3:0][10:0] cnt_req_addr,
  input  logic [7:0]       cnt_rsp_valid,
  input  logic [7:0][31:0] cnt_rsp_data
);

  // root, in the central channel
  logic        south_valid;
  logic        north_valid;
  logic        root_write;
  logic [3:0]  root_target;
  logic [11:0] root_addr;
  logic [31:0] root_wdata;
  logic        request_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      north_valid <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      south_valid <= req_valid & (req_target[3:2] == 2'b00);
      north_valid <= req_valid & (req_target[3:2] == 2'b01);
      reg_valid <= req_valid & req_target[3];
    end
  end

  cg_icg u_request_gate (
    .clk     (clk),
    .en      (req_valid),
    .test_en (scan_en),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    root_write <= req_write;
    root_target <= req_target;
    root_addr <= req_addr;
    root_wdata <= req_wdata;
  end

  assign reg_write = root_write;
  assign reg_addr = root_addr;
  assign reg_wdata = root_wdata[7:0];

  // spine segments: S1 and S2 take the root's requests, S0 and S3 what S1 and S2 hand on
  logic [3:0]       seg_rvalid;
  logic [3:0][31:0] seg_rdata;

  // index 0 is the south half (S1 to S0), 1 the north half (S2 to S3)
  logic [1:0]       outer_valid;
  logic [1:0]       outer_port;
  logic [1:0]       outer_counter;

  for (genvar k = 0; k < 4; k++) begin : g_seg
    localparam bit INNER = (k == 1) || (k == 2);
    localparam int HALF = (k < 2) ? 0 : 1;

    logic        in_valid;
    logic        in_write;
    logic [3:0]  in_target;
    logic [11:0] in_addr;
    logic [31:0] in_wdata;
    logic        outer_rvalid;
    logic [31:0] outer_rdata;

    if (INNER) begin : g_inner
      logic forward_valid;
      logic forward_port;
      logic forward_counter;

      assign in_valid = (HALF == 0) ? south_valid : north_valid;
      assign in_write = root_write;
      assign in_target = root_target;
      assign in_addr = root_addr;
      assign in_wdata = root_wdata;

      // requests for the outer pair, which differs from this pair in target bit 1
      always_ff @(posedge clk_seg[k]) begin
        if (!rst_seg_n[k]) begin
          forward_valid <= 1'b0;
        end else begin
          forward_valid <= in_valid & (root_target[1] == (HALF == 1));
        end
      end

      always_ff @(posedge clk_seg[k]) begin
        forward_port <= root_target[0];
        forward_counter <= root_addr[11];
      end

      assign outer_valid[HALF] = forward_valid;
      assign outer_port[HALF] = forward_port;
      assign outer_counter[HALF] = forward_counter;

      assign outer_rvalid = seg_rvalid[(HALF == 0) ? 0 : 3];
      assign outer_rdata = seg_rdata[(HALF == 0) ? 0 : 3];
    end else begin : g_outer
      localparam int INNER_SEG = (HALF == 0) ? 1 : 2;

      assign in_valid = outer_valid[HALF];
      assign in_write = cfg_write[INNER_SEG];
      assign in_target = {1'b0, HALF == 1, HALF == 1, outer_port[HALF]};
      assign in_addr = {outer_counter[HALF], cfg_addr[INNER_SEG]};
      assign in_wdata = cfg_wdata[INNER_SEG];

      assign outer_rvalid = 1'b0;
      assign outer_rdata = 32'd0;
    end

    cfg_stage #(
      .FIRST_PORT (2 * k)
    ) u_stage (
      .clk           (clk_seg[k]),
      .rst_n         (rst_seg_n[k]),
      .in_valid      (in_valid),
      .in_write      (in_write),
      .in_target     (in_target),
      .in_addr       (in_addr),
      .in_wdata      (in_wdata),
      .cfg_valid     (cfg_valid[2*k +: 2]),
      .cfg_write     (cfg_write[k]),
      .cfg_addr      (cfg_addr[k]),
      .cfg_wdata     (cfg_wdata[k]),
      .cfg_rvalid    (cfg_rvalid[2*k +: 2]),
      .cfg_rdata     (cfg_rdata[2*k +: 2]),
      .cnt_req_valid (cnt_req_valid[2*k +: 2]),
      .cnt_req_addr  (cnt_req_addr[k]),
      .cnt_rsp_valid (cnt_rsp_valid[2*k +: 2]),
      .cnt_rsp_data  (cnt_rsp_data[2*k +: 2]),
      .outer_rvalid  (outer_rvalid),
      .outer_rdata   (outer_rdata),
      .rvalid        (seg_rvalid[k]),
      .rdata         (seg_rdata[k])
    );
  end

  // read data at the root, held until host_rx queues it
  logic        incoming;
  logic [31:0] incoming_data;

  assign incoming = seg_rvalid[1] | seg_rvalid[2] | reg_rvalid;

  assign incoming_data = ({32{seg_rvalid[1]}} & seg_rdata[1])
                       | ({32{seg_rvalid[2]}} & seg_rdata[2])
                       | ({32{reg_rvalid}} & reg_rdata);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_rvalid <= 1'b0;
    end else begin
      root_rvalid <= (root_rvalid & ~root_rtake) | incoming;
    end
  end

  // a plain enable, since the load comes from another shift phase and may not reach a gate enable
  always_ff @(posedge clk) begin
    if (incoming) begin
      root_rdata <= incoming_data;
    end
  end

endmodule
