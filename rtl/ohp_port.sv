module ohp_port
  import ohp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // fec slices, west edge
  input  logic [511:0]                fec_data,
  input  logic [3:0]                  fec_valid,

  // demapper, east edge
  output logic [511:0]                dmp_data,
  output logic [3:0]                  dmp_valid,
  output logic [55:0]                 dmp_tag,

  // configuration
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [10:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_rvalid,
  output logic [31:0]                 cfg_rdata,

  // events to the counters
  output logic [EVENTS-1:0]           evt_pulse,

  // gcc queue read side
  output logic [8:0]                  gcc_level,
  input  logic                        gcc_pop,
  input  logic                        gcc_hold,
  output logic                        gcc_valid,
  output logic [63:0]                 gcc_data,

  // memory bist
  input  logic                        bist_start,
  output logic                        bist_busy,
  output logic                        bist_done,
  output logic                        bist_refused,
  output logic [9:0]                  bist_fail,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  // resets
  // Both resets are registered here, so that their trees start at a flop rather than at the north-edge pin.
  logic rst_pin_n;
  logic soft_rst;
  logic dp_rst_n;

  always_ff @(posedge clk) begin
    rst_pin_n <= rst_n;
    dp_rst_n <= rst_n & ~soft_rst;
  end

  // aligner outputs
  logic [3:0]   al_valid;
  logic [511:0] al_data;
  logic [3:0]   al_sof;
  logic [31:0]  al_mfas;
  logic [3:0]   al_in_frame;
  logic [3:0]   al_mf_lock;
  logic [3:0]   evt_oof;
  logic [3:0]   evt_lom;

  // deskewed stream
  logic         ds_valid;
  logic [511:0] ds_data;
  logic [9:0]   ds_word;
  logic [7:0]   ds_mfas;
  logic         ds_run;
  logic         ds_restart;
  logic         evt_deskew;

  // overhead
  logic         omfi_lock;
  logic [4:0]   ts_phase;
  logic [3:0]   evt_sm_bip;
  logic [3:0]   evt_pm_bip;
  logic         evt_psi;
  logic         psi_mismatch;
  logic [7:0]   exp_pt;
  logic         psi_check_en;
  logic         psi_rd_req;
  logic [7:0]   psi_rd_addr;
  logic         psi_rd_valid;
  logic [31:0]  psi_rd_data;

  // owner tables
  logic [SLOTS*7-1:0] active_owner;
  logic [SLOTS*7-1:0] working_owner;
  logic [3:0]         commit;
  logic               own_wr;
  logic [6:0]         own_slot;
  logic [6:0]         own_value;
  logic               evt_commit;
  logic               rsz_overflow;
  logic [RSZ_CONTEXTS-1:0] rsz_busy;

  // gcc
  logic         gcc_enable;
  logic         gcc_idle;
  logic         evt_gcc_drop;

  // bist buses
  logic         rf_bist_en;
  logic         rf_bist_wen;
  logic [5:0]   rf_bist_waddr;
  logic [63:0]  rf_bist_wdata;
  logic         rf_bist_ren;
  logic [5:0]   rf_bist_raddr;
  logic [511:0] rf_rdata;
  logic         sp32_bist_en;
  logic         sp32_bist_ce;
  logic         sp32_bist_we;
  logic [7:0]   sp32_bist_addr;
  logic [31:0]  sp32_bist_wdata;
  logic [31:0]  sp32_rdata;
  logic         sp64_bist_en;
  logic         sp64_bist_ce;
  logic         sp64_bist_we;
  logic [7:0]   sp64_bist_addr;
  logic [63:0]  sp64_bist_wdata;
  logic [63:0]  sp64_rdata;

  // frame aligners, slice 0 northmost
  for (genvar s = 0; s < SLICES; s++) begin : g_align
    fa_align u_fa_align (
      .clk      (clk),
      .rst_n    (dp_rst_n),
      .in_data  (fec_data[128*s +: 128]),
      .in_valid (fec_valid[s]),
      .al_valid (al_valid[s]),
      .al_data  (al_data[128*s +: 128]),
      .al_sof   (al_sof[s]),
      .al_mfas  (al_mfas[8*s +: 8]),
      .in_frame (al_in_frame[s]),
      .mf_lock  (al_mf_lock[s]),
      .evt_oof  (evt_oof[s]),
      .evt_lom  (evt_lom[s])
    );
  end

  dsk_buffer u_dsk_buffer (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .al_valid      (al_valid),
    .al_data       (al_data),
    .al_sof        (al_sof),
    .al_mfas       (al_mfas),
    .al_ready      (al_in_frame & al_mf_lock),
    .ds_valid      (ds_valid),
    .ds_data       (ds_data),
    .ds_word       (ds_word),
    .ds_mfas       (ds_mfas),
    .ds_run        (ds_run),
    .ds_restart    (ds_restart),
    .evt_deskew    (evt_deskew),
    .rf_bist_en    (rf_bist_en),
    .rf_bist_wen   (rf_bist_wen),
    .rf_bist_waddr (rf_bist_waddr),
    .rf_bist_wdata (rf_bist_wdata),
    .rf_bist_ren   (rf_bist_ren),
    .rf_bist_raddr (rf_bist_raddr),
    .rf_rdata      (rf_rdata)
  );

  oh_check u_oh_check (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .ds_valid        (ds_valid),
    .ds_data         (ds_data),
    .ds_word         (ds_word),
    .ds_mfas         (ds_mfas),
    .ds_run          (ds_run),
    .active_owner    (active_owner),
    .exp_pt          (exp_pt),
    .psi_check_en    (psi_check_en),
    .omfi_lock       (omfi_lock),
    .ts_phase        (ts_phase),
    .evt_sm_bip      (evt_sm_bip),
    .evt_pm_bip      (evt_pm_bip),
    .evt_psi         (evt_psi),
    .psi_mismatch    (psi_mismatch),
    .psi_rd_req      (psi_rd_req),
    .psi_rd_addr     (psi_rd_addr),
    .psi_rd_valid    (psi_rd_valid),
    .psi_rd_data     (psi_rd_data),
    .sp32_bist_en    (sp32_bist_en),
    .sp32_bist_ce    (sp32_bist_ce),
    .sp32_bist_we    (sp32_bist_we),
    .sp32_bist_addr  (sp32_bist_addr),
    .sp32_bist_wdata (sp32_bist_wdata),
    .sp32_rdata      (sp32_rdata)
  );

  rsz_track u_rsz_track (
    .clk           (clk),
    .rst_n         (rst_pin_n),
    .dp_rst_n      (dp_rst_n),
    .scan_en       (scan_en),
    .ds_valid      (ds_valid),
    .ds_data       (ds_data),
    .ds_word       (ds_word),
    .ds_mfas       (ds_mfas),
    .ds_run        (ds_run),
    .ds_restart    (ds_restart),
    .omfi_lock     (omfi_lock),
    .ts_phase      (ts_phase),
    .active_owner  (active_owner),
    .own_wr        (own_wr),
    .own_slot      (own_slot),
    .own_value     (own_value),
    .working_owner (working_owner),
    .commit        (commit),
    .evt_commit    (evt_commit),
    .rsz_overflow  (rsz_overflow),
    .rsz_busy      (rsz_busy)
  );

  gcc_extract u_gcc_extract (
    .clk             (clk),
    .rst_n           (rst_pin_n),
    .soft_rst        (soft_rst),
    .ds_valid        (ds_valid),
    .ds_data         (ds_data),
    .ds_word         (ds_word),
    .ds_mfas         (ds_mfas),
    .ds_run          (ds_run),
    .gcc_enable      (gcc_enable),
    .gcc_level       (gcc_level),
    .gcc_pop         (gcc_pop),
    .gcc_hold        (gcc_hold),
    .gcc_valid       (gcc_valid),
    .gcc_data        (gcc_data),
    .gcc_idle        (gcc_idle),
    .evt_gcc_drop    (evt_gcc_drop),
    .sp64_bist_en    (sp64_bist_en),
    .sp64_bist_ce    (sp64_bist_ce),
    .sp64_bist_we    (sp64_bist_we),
    .sp64_bist_addr  (sp64_bist_addr),
    .sp64_bist_wdata (sp64_bist_wdata),
    .sp64_rdata      (sp64_rdata)
  );

  pl_tag u_pl_tag (
    .clk           (clk),
    .rst_n         (rst_pin_n),
    .dp_rst_n      (dp_rst_n),
    .scan_en       (scan_en),
    .ds_valid      (ds_valid),
    .ds_data       (ds_data),
    .ds_word       (ds_word),
    .ds_mfas       (ds_mfas),
    .ds_run        (ds_run),
    .omfi_lock     (omfi_lock),
    .ts_phase      (ts_phase),
    .commit        (commit),
    .working_owner (working_owner),
    .own_wr        (own_wr),
    .own_slot      (own_slot),
    .own_value     (own_value),
    .active_owner  (active_owner),
    .dmp_data      (dmp_data),
    .dmp_valid     (dmp_valid),
    .dmp_tag       (dmp_tag)
  );

  port_regs u_port_regs (
    .clk           (clk),
    .rst_n         (rst_pin_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .soft_rst      (soft_rst),
    .gcc_enable    (gcc_enable),
    .psi_check_en  (psi_check_en),
    .exp_pt        (exp_pt),
    .own_wr        (own_wr),
    .own_slot      (own_slot),
    .own_value     (own_value),
    .active_owner  (active_owner),
    .working_owner (working_owner),
    .in_frame      (al_in_frame),
    .mf_lock       (al_mf_lock),
    .ds_run        (ds_run),
    .omfi_lock     (omfi_lock),
    .psi_mismatch  (psi_mismatch),
    .rsz_busy      (rsz_busy),
    .rsz_overflow  (rsz_overflow),
    .evt_oof       (evt_oof),
    .evt_lom       (evt_lom),
    .evt_deskew    (evt_deskew),
    .evt_sm_bip    (evt_sm_bip),
    .evt_pm_bip    (evt_pm_bip),
    .evt_psi       (evt_psi),
    .evt_gcc_drop  (evt_gcc_drop),
    .bist_busy     (bist_busy),
    .dp_rst_n      (dp_rst_n),
    .psi_rd_req    (psi_rd_req),
    .psi_rd_addr   (psi_rd_addr),
    .psi_rd_valid  (psi_rd_valid),
    .psi_rd_data   (psi_rd_data)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (rst_pin_n),
    .bist_start      (bist_start),
    .soft_rst        (soft_rst),
    .gcc_idle        (gcc_idle),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail),
    .rf_bist_en      (rf_bist_en),
    .rf_bist_wen     (rf_bist_wen),
    .rf_bist_waddr   (rf_bist_waddr),
    .rf_bist_wdata   (rf_bist_wdata),
    .rf_bist_ren     (rf_bist_ren),
    .rf_bist_raddr   (rf_bist_raddr),
    .rf_rdata        (rf_rdata),
    .sp32_bist_en    (sp32_bist_en),
    .sp32_bist_ce    (sp32_bist_ce),
    .sp32_bist_we    (sp32_bist_we),
    .sp32_bist_addr  (sp32_bist_addr),
    .sp32_bist_wdata (sp32_bist_wdata),
    .sp32_rdata      (sp32_rdata),
    .sp64_bist_en    (sp64_bist_en),
    .sp64_bist_ce    (sp64_bist_ce),
    .sp64_bist_we    (sp64_bist_we),
    .sp64_bist_addr  (sp64_bist_addr),
    .sp64_bist_wdata (sp64_bist_wdata),
    .sp64_rdata      (sp64_rdata)
  );

  // event outputs, registered at the north edge
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      evt_pulse <= '0;
    end else begin
      evt_pulse[EVT_SM_BIP +: 4] <= evt_sm_bip;
      evt_pulse[EVT_PM_BIP +: 4] <= evt_pm_bip;
      evt_pulse[EVT_OOF +: 4] <= evt_oof;
      evt_pulse[EVT_DESKEW] <= evt_deskew;
      evt_pulse[EVT_PSI] <= evt_psi;
      evt_pulse[EVT_GCC_DROP] <= evt_gcc_drop;
      evt_pulse[EVT_COMMIT] <= evt_commit;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
