module ohp_top
  import ohp_pkg::*;
(
  input  logic                                          clk_sys,
  input  logic                                          scan_clk,
  input  logic                                          rst_n,

  // port 0
  input  logic [511:0]                                  fec_p0_data,
  input  logic [3:0]                                    fec_p0_valid,
  output logic [511:0]                                  dmp_p0_data,
  output logic [3:0]                                    dmp_p0_valid,
  output logic [55:0]                                   dmp_p0_tag,

  // port 1
  input  logic [511:0]                                  fec_p1_data,
  input  logic [3:0]                                    fec_p1_valid,
  output logic [511:0]                                  dmp_p1_data,
  output logic [3:0]                                    dmp_p1_valid,
  output logic [55:0]                                   dmp_p1_tag,

  // port 2
  input  logic [511:0]                                  fec_p2_data,
  input  logic [3:0]                                    fec_p2_valid,
  output logic [511:0]                                  dmp_p2_data,
  output logic [3:0]                                    dmp_p2_valid,
  output logic [55:0]                                   dmp_p2_tag,

  // port 3
  input  logic [511:0]                                  fec_p3_data,
  input  logic [3:0]                                    fec_p3_valid,
  output logic [511:0]                                  dmp_p3_data,
  output logic [3:0]                                    dmp_p3_valid,
  output logic [55:0]                                   dmp_p3_tag,

  // port 4
  input  logic [511:0]                                  fec_p4_data,
  input  logic [3:0]                                    fec_p4_valid,
  output logic [511:0]                                  dmp_p4_data,
  output logic [3:0]                                    dmp_p4_valid,
  output logic [55:0]                                   dmp_p4_tag,

  // port 5
  input  logic [511:0]                                  fec_p5_data,
  input  logic [3:0]                                    fec_p5_valid,
  output logic [511:0]                                  dmp_p5_data,
  output logic [3:0]                                    dmp_p5_valid,
  output logic [55:0]                                   dmp_p5_tag,

  // port 6
  input  logic [511:0]                                  fec_p6_data,
  input  logic [3:0]                                    fec_p6_valid,
  output logic [511:0]                                  dmp_p6_data,
  output logic [3:0]                                    dmp_p6_valid,
  output logic [55:0]                                   dmp_p6_tag,

  // port 7
  input  logic [511:0]                                  fec_p7_data,
  input  logic [3:0]                                    fec_p7_valid,
  output logic [511:0]                                  dmp_p7_data,
  output logic [3:0]                                    dmp_p7_valid,
  output logic [55:0]                                   dmp_p7_tag,

  // host stream
  input  logic [63:0]                                   host_in_data,
  input  logic                                          host_in_valid,
  input  logic                                          host_in_last,
  output logic                                          host_in_ready,
  output logic [63:0]                                   host_out_data,
  output logic                                          host_out_valid,
  output logic                                          host_out_last,
  input  logic                                          host_out_ready,

  // test
  input  logic                                          test_mode,
  input  logic                                          scan_en,
  input  logic [4:0]                                    scan_dly_sel,
  input  logic [8*PORT_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [8*PORT_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic       clk_central;
  logic       rst_central_n;
  logic [3:0] clk_seg;
  logic [3:0] rst_seg_n;
  logic       ports_live;

  // partition buses
  logic [7:0]                         cfg_valid;
  logic [3:0]                         cfg_write;
  logic [3:0][10:0]                   cfg_addr;
  logic [3:0][31:0]                   cfg_wdata;
  logic [7:0]                         cfg_rvalid;
  logic [7:0][31:0]                   cfg_rdata;
  logic [7:0][EVENTS-1:0]             evt_pulse;
  logic [7:0][8:0]                    gcc_level;
  logic [7:0]                         gcc_pop;
  logic [7:0]                         gcc_hold;
  logic [7:0]                         gcc_valid;
  logic [7:0][63:0]                   gcc_data;
  logic [7:0]                         bist_start;
  logic [7:0]                         bist_busy;
  logic [7:0]                         bist_done;
  logic [7:0]                         bist_refused;
  logic [7:0][9:0]                    bist_fail;
  logic [7:0]                         port_scan_en;
  logic [7:0]                         port_test_mode;
  logic [7:0][PORT_SCAN_CHAINS-1:0]   port_scan_in;
  logic [7:0][PORT_SCAN_CHAINS-1:0]   port_scan_out;

  // counter banks
  logic [7:0]       cnt_req_valid;
  logic [3:0][10:0] cnt_req_addr;
  logic [7:0]       cnt_rsp_valid;
  logic [7:0][31:0] cnt_rsp_data;

  // central units
  logic        req_valid;
  logic        req_write;
  logic [3:0]  req_target;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        bad_opcode;
  logic        root_rvalid;
  logic [31:0] root_rdata;
  logic        root_rtake;
  logic        rsp_valid;
  logic [63:0] rsp_word;
  logic        rsp_take;
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [7:0]  reg_wdata;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;
  logic        pkt_valid;
  logic [2:0]  pkt_port;
  logic [6:0]  pkt_length;
  logic        pkt_take;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        rec_take;

  tst_ctrl u_tst_ctrl (
    .clk_sys        (clk_sys),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_dly_sel   (scan_dly_sel),
    .clk_central    (clk_central),
    .rst_central_n  (rst_central_n),
    .clk_seg        (clk_seg),
    .rst_seg_n      (rst_seg_n),
    .ports_live     (ports_live),
    .port_scan_en   (port_scan_en),
    .port_test_mode (port_test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .port_scan_in   (port_scan_in),
    .port_scan_out  (port_scan_out),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rvalid     (reg_rvalid),
    .reg_rdata      (reg_rdata),
    .bad_opcode     (bad_opcode),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail)
  );

  // host_in_last only marks packet ends and is not read
  host_rx u_host_rx (
    .clk           (clk_central),
    .rst_n         (rst_central_n),
    .scan_en       (scan_en),
    .live          (ports_live),
    .host_in_data  (host_in_data),
    .host_in_valid (host_in_valid),
    .host_in_ready (host_in_ready),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_target    (req_target),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .bad_opcode    (bad_opcode),
    .root_rvalid   (root_rvalid),
    .root_rdata    (root_rdata),
    .root_rtake    (root_rtake),
    .rsp_valid     (rsp_valid),
    .rsp_word      (rsp_word),
    .rsp_take      (rsp_take)
  );

  host_tx u_host_tx (
    .clk            (clk_central),
    .rst_n          (rst_central_n),
    .scan_en        (scan_en),
    .live           (ports_live),
    .rsp_valid      (rsp_valid),
    .rsp_word       (rsp_word),
    .rsp_take       (rsp_take),
    .pkt_valid      (pkt_valid),
    .pkt_port       (pkt_port),
    .pkt_length     (pkt_length),
    .pkt_take       (pkt_take),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_take       (rec_take),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_last  (host_out_last),
    .host_out_ready (host_out_ready)
  );

  cfg_fabric u_cfg_fabric (
    .clk           (clk_central),
    .rst_n         (rst_central_n),
    .scan_en       (scan_en),
    .clk_seg       (clk_seg),
    .rst_seg_n     (rst_seg_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_target    (req_target),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .root_rvalid   (root_rvalid),
    .root_rdata    (root_rdata),
    .root_rtake    (root_rtake),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid),
    .reg_rdata     (reg_rdata),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .cnt_req_valid (cnt_req_valid),
    .cnt_req_addr  (cnt_req_addr),
    .cnt_rsp_valid (cnt_rsp_valid),
    .cnt_rsp_data  (cnt_rsp_data)
  );

  gcc_collect u_gcc_collect (
    .clk        (clk_central),
    .rst_n      (rst_central_n),
    .live       (ports_live),
    .clk_seg    (clk_seg),
    .rst_seg_n  (rst_seg_n),
    .gcc_level  (gcc_level),
    .gcc_pop    (gcc_pop),
    .gcc_hold   (gcc_hold),
    .gcc_valid  (gcc_valid),
    .gcc_data   (gcc_data),
    .pkt_valid  (pkt_valid),
    .pkt_port   (pkt_port),
    .pkt_length (pkt_length),
    .pkt_take   (pkt_take),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .rec_take   (rec_take)
  );

  // counters, in the spine segment of their port
  cnt_bank u_cnt0 (
    .clk       (clk_seg[0]),
    .rst_n     (rst_seg_n[0]),
    .scan_en   (scan_en),
    .evt_pulse (evt_pulse[0]),
    .req_valid (cnt_req_valid[0]),
    .req_addr  (cnt_req_addr[0]),
    .rsp_valid (cnt_rsp_valid[0]),
    .rsp_data  (cnt_rsp_data[0])
  );

  cnt_bank u_cnt1 (
    .clk       (clk_seg[0]),
    .rst_n     (rst_seg_n[0]),
    .scan_en   (scan_en),
    .evt_pulse (evt_pulse[1]),
    .req_valid (cnt_req_valid[1]),
    .req_addr  (cnt_req_addr[0]),
    .rsp_valid (cnt_rsp_valid[1]),
    .rsp_data  (cnt_rsp_data[1])
  );

  cnt_bank u_cnt2 (
    .clk       (clk_seg[1]),
    .rst_n     (rst_seg_n[1]),
    .scan_en   (scan_en),
    .evt_pulse (evt_pulse[2]),
    .req_valid (cnt_req_valid[2]),
    .req_addr  (cnt_req_addr[1]),
    .rsp_valid (cnt_rsp_valid[2]),
    .rsp_data  (cnt_rsp_data[2])
  );

  cnt_bank u_cnt3 (
    .clk       (clk_seg[1]),
    .rst_n     (rst_seg_n[1]),
    .scan_en   (scan_en),
    .evt_pulse (evt_pulse[3]),
    .req_valid (cnt_req_valid[3]),
    .req_addr  (cnt_req_addr[1]),
    .rsp_valid (cnt_rsp_valid[3]),
    .rsp_data  (cnt_rsp_data[3])
  );

  cnt_bank u_cnt4 (
    .clk       (clk_seg[2]),
    .rst_n     (rst_seg_n[2]),
    .scan_en   (scan_en),
    .evt_pulse (evt_pulse[4]),
    .req_valid (cnt_req_valid[4]),
    .req_addr  (cnt_req_addr[2]),
    .rsp_valid (cnt_rsp_valid[4]),
    .rsp_data  (cnt_rsp_data[4])
  );

  cnt_bank u_cnt5 (
    .clk       (clk_seg[2]),
    .rst_n     (rst_seg_n[2]),
    .scan_en   (scan_en),
    .evt_pulse (evt_pulse[5]),
    .req_valid (cnt_req_valid[5]),
    .req_addr  (cnt_req_addr[2]),
    .rsp_valid (cnt_rsp_valid[5]),
    .rsp_data  (cnt_rsp_data[5])
  );

  cnt_bank u_cnt6 (
    .clk       (clk_seg[3]),
    .rst_n     (rst_seg_n[3]),
    .scan_en   (scan_en),
    .evt_pulse (evt_pulse[6]),
    .req_valid (cnt_req_valid[6]),
    .req_addr  (cnt_req_addr[3]),
    .rsp_valid (cnt_rsp_valid[6]),
    .rsp_data  (cnt_rsp_data[6])
  );

  cnt_bank u_cnt7 (
    .clk       (clk_seg[3]),
    .rst_n     (rst_seg_n[3]),
    .scan_en   (scan_en),
    .evt_pulse (evt_pulse[7]),
    .req_valid (cnt_req_valid[7]),
    .req_addr  (cnt_req_addr[3]),
    .rsp_valid (cnt_rsp_valid[7]),
    .rsp_data  (cnt_rsp_data[7])
  );

  // partitions, a pair on each side of its spine segment
  ohp_port u_port0 (
    .clk          (clk_seg[0]),
    .rst_n        (rst_seg_n[0]),
    .fec_data     (fec_p0_data),
    .fec_valid    (fec_p0_valid),
    .dmp_data     (dmp_p0_data),
    .dmp_valid    (dmp_p0_valid),
    .dmp_tag      (dmp_p0_tag),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_rvalid   (cfg_rvalid[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .evt_pulse    (evt_pulse[0]),
    .gcc_level    (gcc_level[0]),
    .gcc_pop      (gcc_pop[0]),
    .gcc_hold     (gcc_hold[0]),
    .gcc_valid    (gcc_valid[0]),
    .gcc_data     (gcc_data[0]),
    .bist_start   (bist_start[0]),
    .bist_busy    (bist_busy[0]),
    .bist_done    (bist_done[0]),
    .bist_refused (bist_refused[0]),
    .bist_fail    (bist_fail[0]),
    .scan_en      (port_scan_en[0]),
    .test_mode    (port_test_mode[0]),
    .scan_in      (port_scan_in[0]),
    .scan_out     (port_scan_out[0])
  );

  ohp_port u_port1 (
    .clk          (clk_seg[0]),
    .rst_n        (rst_seg_n[0]),
    .fec_data     (fec_p1_data),
    .fec_valid    (fec_p1_valid),
    .dmp_data     (dmp_p1_data),
    .dmp_valid    (dmp_p1_valid),
    .dmp_tag      (dmp_p1_tag),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_rvalid   (cfg_rvalid[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .evt_pulse    (evt_pulse[1]),
    .gcc_level    (gcc_level[1]),
    .gcc_pop      (gcc_pop[1]),
    .gcc_hold     (gcc_hold[1]),
    .gcc_valid    (gcc_valid[1]),
    .gcc_data     (gcc_data[1]),
    .bist_start   (bist_start[1]),
    .bist_busy    (bist_busy[1]),
    .bist_done    (bist_done[1]),
    .bist_refused (bist_refused[1]),
    .bist_fail    (bist_fail[1]),
    .scan_en      (port_scan_en[1]),
    .test_mode    (port_test_mode[1]),
    .scan_in      (port_scan_in[1]),
    .scan_out     (port_scan_out[1])
  );

  ohp_port u_port2 (
    .clk          (clk_seg[1]),
    .rst_n        (rst_seg_n[1]),
    .fec_data     (fec_p2_data),
    .fec_valid    (fec_p2_valid),
    .dmp_data     (dmp_p2_data),
    .dmp_valid    (dmp_p2_valid),
    .dmp_tag      (dmp_p2_tag),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_rvalid   (cfg_rvalid[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .evt_pulse    (evt_pulse[2]),
    .gcc_level    (gcc_level[2]),
    .gcc_pop      (gcc_pop[2]),
    .gcc_hold     (gcc_hold[2]),
    .gcc_valid    (gcc_valid[2]),
    .gcc_data     (gcc_data[2]),
    .bist_start   (bist_start[2]),
    .bist_busy    (bist_busy[2]),
    .bist_done    (bist_done[2]),
    .bist_refused (bist_refused[2]),
    .bist_fail    (bist_fail[2]),
    .scan_en      (port_scan_en[2]),
    .test_mode    (port_test_mode[2]),
    .scan_in      (port_scan_in[2]),
    .scan_out     (port_scan_out[2])
  );

  ohp_port u_port3 (
    .clk          (clk_seg[1]),
    .rst_n        (rst_seg_n[1]),
    .fec_data     (fec_p3_data),
    .fec_valid    (fec_p3_valid),
    .dmp_data     (dmp_p3_data),
    .dmp_valid    (dmp_p3_valid),
    .dmp_tag      (dmp_p3_tag),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_rvalid   (cfg_rvalid[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .evt_pulse    (evt_pulse[3]),
    .gcc_level    (gcc_level[3]),
    .gcc_pop      (gcc_pop[3]),
    .gcc_hold     (gcc_hold[3]),
    .gcc_valid    (gcc_valid[3]),
    .gcc_data     (gcc_data[3]),
    .bist_start   (bist_start[3]),
    .bist_busy    (bist_busy[3]),
    .bist_done    (bist_done[3]),
    .bist_refused (bist_refused[3]),
    .bist_fail    (bist_fail[3]),
    .scan_en      (port_scan_en[3]),
    .test_mode    (port_test_mode[3]),
    .scan_in      (port_scan_in[3]),
    .scan_out     (port_scan_out[3])
  );

  ohp_port u_port4 (
    .clk          (clk_seg[2]),
    .rst_n        (rst_seg_n[2]),
    .fec_data     (fec_p4_data),
    .fec_valid    (fec_p4_valid),
    .dmp_data     (dmp_p4_data),
    .dmp_valid    (dmp_p4_valid),
    .dmp_tag      (dmp_p4_tag),
    .cfg_valid    (cfg_valid[4]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_rvalid   (cfg_rvalid[4]),
    .cfg_rdata    (cfg_rdata[4]),
    .evt_pulse    (evt_pulse[4]),
    .gcc_level    (gcc_level[4]),
    .gcc_pop      (gcc_pop[4]),
    .gcc_hold     (gcc_hold[4]),
    .gcc_valid    (gcc_valid[4]),
    .gcc_data     (gcc_data[4]),
    .bist_start   (bist_start[4]),
    .bist_busy    (bist_busy[4]),
    .bist_done    (bist_done[4]),
    .bist_refused (bist_refused[4]),
    .bist_fail    (bist_fail[4]),
    .scan_en      (port_scan_en[4]),
    .test_mode    (port_test_mode[4]),
    .scan_in      (port_scan_in[4]),
    .scan_out     (port_scan_out[4])
  );

  ohp_port u_port5 (
    .clk          (clk_seg[2]),
    .rst_n        (rst_seg_n[2]),
    .fec_data     (fec_p5_data),
    .fec_valid    (fec_p5_valid),
    .dmp_data     (dmp_p5_data),
    .dmp_valid    (dmp_p5_valid),
    .dmp_tag      (dmp_p5_tag),
    .cfg_valid    (cfg_valid[5]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_rvalid   (cfg_rvalid[5]),
    .cfg_rdata    (cfg_rdata[5]),
    .evt_pulse    (evt_pulse[5]),
    .gcc_level    (gcc_level[5]),
    .gcc_pop      (gcc_pop[5]),
    .gcc_hold     (gcc_hold[5]),
    .gcc_valid    (gcc_valid[5]),
    .gcc_data     (gcc_data[5]),
    .bist_start   (bist_start[5]),
    .bist_busy    (bist_busy[5]),
    .bist_done    (bist_done[5]),
    .bist_refused (bist_refused[5]),
    .bist_fail    (bist_fail[5]),
    .scan_en      (port_scan_en[5]),
    .test_mode    (port_test_mode[5]),
    .scan_in      (port_scan_in[5]),
    .scan_out     (port_scan_out[5])
  );

  ohp_port u_port6 (
    .clk          (clk_seg[3]),
    .rst_n        (rst_seg_n[3]),
    .fec_data     (fec_p6_data),
    .fec_valid    (fec_p6_valid),
    .dmp_data     (dmp_p6_data),
    .dmp_valid    (dmp_p6_valid),
    .dmp_tag      (dmp_p6_tag),
    .cfg_valid    (cfg_valid[6]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_rvalid   (cfg_rvalid[6]),
    .cfg_rdata    (cfg_rdata[6]),
    .evt_pulse    (evt_pulse[6]),
    .gcc_level    (gcc_level[6]),
    .gcc_pop      (gcc_pop[6]),
    .gcc_hold     (gcc_hold[6]),
    .gcc_valid    (gcc_valid[6]),
    .gcc_data     (gcc_data[6]),
    .bist_start   (bist_start[6]),
    .bist_busy    (bist_busy[6]),
    .bist_done    (bist_done[6]),
    .bist_refused (bist_refused[6]),
    .bist_fail    (bist_fail[6]),
    .scan_en      (port_scan_en[6]),
    .test_mode    (port_test_mode[6]),
    .scan_in      (port_scan_in[6]),
    .scan_out     (port_scan_out[6])
  );

  ohp_port u_port7 (
    .clk          (clk_seg[3]),
    .rst_n        (rst_seg_n[3]),
    .fec_data     (fec_p7_data),
    .fec_valid    (fec_p7_valid),
    .dmp_data     (dmp_p7_data),
    .dmp_valid    (dmp_p7_valid),
    .dmp_tag      (dmp_p7_tag),
    .cfg_valid    (cfg_valid[7]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_rvalid   (cfg_rvalid[7]),
    .cfg_rdata    (cfg_rdata[7]),
    .evt_pulse    (evt_pulse[7]),
    .gcc_level    (gcc_level[7]),
    .gcc_pop      (gcc_pop[7]),
    .gcc_hold     (gcc_hold[7]),
    .gcc_valid    (gcc_valid[7]),
    .gcc_data     (gcc_data[7]),
    .bist_start   (bist_start[7]),
    .bist_busy    (bist_busy[7]),
    .bist_done    (bist_done[7]),
    .bist_refused (bist_refused[7]),
    .bist_fail    (bist_fail[7]),
    .scan_en      (port_scan_en[7]),
    .test_mode    (port_test_mode[7]),
    .scan_in      (port_scan_in[7]),
    .scan_out     (port_scan_out[7])
  );

endmodule
