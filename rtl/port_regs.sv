module port_regs
  import ohp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [10:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_rvalid,
  output logic [31:0]             cfg_rdata,

  output logic                    soft_rst,
  output logic                    gcc_enable,
  output logic                    psi_check_en,
  output logic [7:0]              exp_pt,

  output logic                    own_wr,
  output logic [6:0]              own_slot,
  output logic [6:0]              own_value,
  input  logic [SLOTS*7-1:0]      active_owner,
  input  logic [SLOTS*7-1:0]      working_owner,

  input  logic [3:0]              in_frame,
  input  logic [3:0]              mf_lock,
  input  logic                    ds_run,
  input  logic                    omfi_lock,
  input  logic                    psi_mismatch,
  input  logic [RSZ_CONTEXTS-1:0] rsz_busy,
  input  logic                    rsz_overflow,

  input  logic [3:0]              evt_oof,
  input  logic [3:0]              evt_lom,
  input  logic                    evt_deskew,
  input  logic [3:0]              evt_sm_bip,
  input  logic [3:0]              evt_pm_bip,
  input  logic                    evt_psi,
  input  logic                    evt_gcc_drop,
  input  logic                    bist_busy,
  input  logic                    dp_rst_n,

  output logic                    psi_rd_req,
  output logic [7:0]              psi_rd_addr,
  input  logic                    psi_rd_valid,
  input  logic [31:0]             psi_rd_data
);

  localparam logic [31:0] PORT_ID = 32'h4F48_5001;
  localparam logic [10:0] ADDR_PORT_ID = 11'h000;
  localparam logic [10:0] ADDR_CTRL = 11'h001;
  localparam logic [10:0] ADDR_STATUS = 11'h002;
  localparam logic [10:0] ADDR_ALARM = 11'h003;
  localparam logic [10:0] ADDR_EXP_PT = 11'h004;
  localparam logic [3:0] PAGE_OWNER = 4'h2;
  localparam logic [3:0] PAGE_WORKING = 4'h3;
  localparam logic [2:0] PAGE_PSI = 3'h2;
  localparam logic [2:0] CTRL_RESET = 3'b110;
  localparam logic [7:0] EXP_PT_RESET = 8'h22;

  // request stage at the north pins
  logic        request_valid;
  logic        request_write;
  logic [10:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // The owner tables lie across the partition from these registers, so their slot is
  // decoded ahead of the request stage and the read multiplexer takes a one-hot select.
  logic [SLOTS-1:0] request_slot;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      request_slot[k] <= cfg_addr[6:0] == 7'(k);
    end
  end

  // address decode
  logic read_request;
  logic write_request;
  logic slot_hit;
  logic owner_hit;
  logic working_hit;
  logic psi_hit;

  assign read_request = request_valid & ~request_write;
  assign write_request = request_valid & request_write;
  assign slot_hit = request_addr[6:0] < 7'(SLOTS);
  assign owner_hit = (request_addr[10:7] == PAGE_OWNER) & slot_hit;
  assign working_hit = (request_addr[10:7] == PAGE_WORKING) & slot_hit;
  assign psi_hit = request_addr[10:8] == PAGE_PSI;

  // control
  logic [2:0] ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
    end else if (write_request && request_addr == ADDR_CTRL) begin
      ctrl <= request_wdata[2:0];
    end
  end

  assign gcc_enable = ctrl[1];
  assign psi_check_en = ctrl[2];

  // bist keeps the port in soft reset until it ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_rst <= 1'b0;
    end else begin
      soft_rst <= ctrl[0] | bist_busy;
    end
  end

  // expected payload type
  // The gate also opens in reset, so that the synchronous reset can load the bank.
  logic exp_pt_load;
  logic exp_pt_clk;

  assign exp_pt_load = (write_request && request_addr == ADDR_EXP_PT) || !rst_n;

  cg_icg u_exp_pt_gate (
    .clk     (clk),
    .en      (exp_pt_load),
    .test_en (scan_en),
    .gclk    (exp_pt_clk)
  );

  always_ff @(posedge exp_pt_clk) begin
    if (!rst_n) begin
      exp_pt <= EXP_PT_RESET;
    end else begin
      exp_pt <= request_wdata[7:0];
    end
  end

  // sticky alarms, an event wins over a clear in the same cycle
  logic [19:0] alarm;
  logic [19:0] alarm_event;
  logic [19:0] alarm_clear;

  assign alarm_event = {evt_pm_bip, evt_sm_bip, rsz_overflow, evt_gcc_drop, evt_psi, evt_deskew, evt_lom, evt_oof};
  assign alarm_clear = (write_request && request_addr == ADDR_ALARM) ? request_wdata[19:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm <= '0;
    end else begin
      alarm <= (alarm & ~alarm_clear) | alarm_event;
    end
  end

  // Owner table writes leave the request stage directly, so that the tables change at the
  // same edge as the other registers and a read in the next cycle sees the new owner.
  assign own_wr = write_request & owner_hit;
  assign own_slot = request_addr[6:0];
  assign own_value = request_wdata[6:0];

  // status
  logic [31:0] status;

  assign status = {16'(rsz_busy), 3'd0, bist_busy, soft_rst, psi_mismatch, omfi_lock, ds_run, mf_lock, in_frame};

  // owner table reads
  logic [6:0] active_read;
  logic [6:0] working_read;

  always_comb begin
    active_read = '0;
    working_read = '0;
    for (int k = 0; k < SLOTS; k++) begin
      active_read = active_read | ({7{request_slot[k]}} & active_owner[7*k +: 7]);
      working_read = working_read | ({7{request_slot[k]}} & working_owner[7*k +: 7]);
    end
  end

  // register read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (owner_hit) begin
      read_data[6:0] = active_read;
    end else if (working_hit) begin
      read_data[6:0] = working_read;
    end else begin
      case (request_addr)
        ADDR_PORT_ID: read_data = PORT_ID;
        ADDR_CTRL:    read_data[2:0] = ctrl;
        ADDR_STATUS:  read_data = status;
        ADDR_ALARM:   read_data[19:0] = alarm;
        ADDR_EXP_PT:  read_data[7:0] = exp_pt;
        default:      read_data = '0;
      endcase
    end
  end

  // psi table reads go through the overhead checker
  logic psi_wait;
  logic psi_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psi_rd_req <= 1'b0;
    end else begin
      psi_rd_req <= read_request & psi_hit;
    end
  end

  always_ff @(posedge clk) begin
    psi_rd_addr <= request_addr[7:0];
  end

  // The checker's reset (dp_rst_n) follows soft_rst by one cycle and clears a pending read, so a
  // read is answered with 0 while either is in effect.
  assign psi_done = psi_wait & (psi_rd_valid | soft_rst | ~dp_rst_n);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psi_wait <= 1'b0;
    end else if (read_request && psi_hit) begin
      psi_wait <= 1'b1;
    end else if (psi_done) begin
      psi_wait <= 1'b0;
    end
  end

  // read response
  logic        response;
  logic [31:0] response_data;
  logic        rdata_clk;

  assign response = (read_request & ~psi_hit) | psi_done;
  assign response_data = psi_wait ? (psi_rd_valid ? psi_rd_data : '0) : read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= response;
    end
  end

  cg_icg u_rdata_gate (
    .clk     (clk),
    .en      (response),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= response_data;
  end

endmodule
