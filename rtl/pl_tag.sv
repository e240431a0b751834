module pl_tag
  import ohp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               dp_rst_n,
  input  logic               scan_en,

  // deskewed stream
  input  logic               ds_valid,
  input  logic [511:0]       ds_data,
  input  logic [9:0]         ds_word,
  input  logic [7:0]         ds_mfas,
  input  logic               ds_run,
  input  logic               omfi_lock,
  input  logic [4:0]         ts_phase,

  // owner tables
  input  logic [3:0]         commit,
  input  logic [SLOTS*7-1:0] working_owner,
  input  logic               own_wr,
  input  logic [6:0]         own_slot,
  input  logic [6:0]         own_value,
  output logic [SLOTS*7-1:0] active_owner,

  // demapper, east edge
  output logic [511:0]       dmp_data,
  output logic [3:0]         dmp_valid,
  output logic [55:0]        dmp_tag
);

  localparam int PAYLOAD_WORDS = FRAME_WORDS - 4;

  // slot position before the first payload word, by multiframe position
  function automatic logic [4:0] position_before(input logic [4:0] phase);
    logic [4:0] value;
    value = '0;
    for (int p = 0; p < SLICE_SLOTS; p++) begin
      if (phase == 5'(p)) begin
        value = 5'((PAYLOAD_WORDS * p + SLICE_SLOTS - 1) % SLICE_SLOTS);
      end
    end
    return value;
  endfunction

  // frame positions
  logic frame_start;
  logic overhead;
  logic deliver;

  assign frame_start = ds_valid && ds_word == 10'd0;
  assign overhead = ds_word == 10'd0 || ds_word == 10'(ROW_WORDS) || ds_word == 10'(2*ROW_WORDS) || ds_word == 10'(3*ROW_WORDS);

  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      deliver <= 1'b0;
    end else if (frame_start) begin
      deliver <= ds_run && omfi_lock;
    end else if (!ds_run) begin
      deliver <= 1'b0;
    end
  end

  // tag stage
  logic         tag_valid;
  logic [4:0]   position;
  logic [511:0] tag_data;

  // position is the slot of the word in the tag stage, so word 0 loads the one before the first payload word
  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      tag_valid <= 1'b0;
      position <= '0;
    end else begin
      tag_valid <= ds_valid && ds_run && deliver && !overhead;
      if (frame_start) begin
        position <= position_before(ts_phase);
      end else if (ds_valid && !overhead) begin
        position <= position == 5'(SLICE_SLOTS-1) ? '0 : position + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_data <= ds_data;
  end

  // active table, one clock gate per slot beside its slice
  logic [SLOTS-1:0]       host_select;
  logic [6:0]             host_value;
  logic [SLICES-1:0][6:0] slice_owner;

  // the reset writes OWNER_NONE through the host port
  assign host_value = rst_n ? own_value : OWNER_NONE;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      host_select[k] = !rst_n || (own_wr && own_slot == 7'(k));
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_active
    logic       owner_clk;
    logic [6:0] owner;

    cg_icg u_cg_icg (
      .clk     (clk),
      .en      (host_select[k] || commit[k / SLICE_SLOTS]),
      .test_en (scan_en),
      .gclk    (owner_clk)
    );

    always_ff @(posedge owner_clk) begin
      if (host_select[k]) begin
        owner <= host_value;
      end else begin
        owner <= working_owner[7*k +: 7];
      end
    end

    assign active_owner[7*k +: 7] = owner;
  end

  // owner lookup of each slice
  logic [SLICES-1:0][SLICE_SLOTS-1:0][6:0] slice_table;

  assign slice_table = active_owner;

  for (genvar s = 0; s < SLICES; s++) begin : g_lookup
    assign slice_owner[s] = slice_table[s][position];
  end

  // output register
  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      dmp_valid <= '0;
    end else begin
      dmp_valid <= {SLICES{tag_valid}};
    end
  end

  always_ff @(posedge clk) begin
    dmp_data <= tag_data;
    for (int s = 0; s < SLICES; s++) begin
      dmp_tag[14*s +: 14] <= {slice_owner[s], 7'(SLICE_SLOTS*s) + 7'(position)};
    end
  end

  // The bench checks below start once the partition has seen its reset. In a gate-level
  // top the reset arrives through the top's own registers, which hold their power-up state
  // for the first cycles, and until it arrives this logic holds its own (gatesim of run t16).
`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!dp_rst_n) reset_seen <= 1'b1;

  // the commit reaches every slice at once, right after word 0 of the frame with mfas 0
  assert property (@(posedge clk) disable iff (!dp_rst_n || !reset_seen) commit == '0 || (commit == '1 && $past(frame_start && ds_mfas == 8'd0)));
`endif

endmodule
