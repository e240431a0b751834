module rsz_track
  import ohp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    dp_rst_n,
  input  logic                    scan_en,

  // deskewed stream
  input  logic                    ds_valid,
  // only byte 14 of each slice is read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]            ds_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]              ds_word,
  input  logic [7:0]              ds_mfas,
  input  logic                    ds_run,
  input  logic                    ds_restart,
  input  logic                    omfi_lock,
  input  logic [4:0]              ts_phase,

  // owner tables
  input  logic [SLOTS*7-1:0]      active_owner,
  input  logic                    own_wr,
  input  logic [6:0]              own_slot,
  input  logic [6:0]              own_value,
  output logic [SLOTS*7-1:0]      working_owner,
  output logic [3:0]              commit,

  // events and status
  output logic                    evt_commit,
  output logic                    rsz_overflow,
  output logic [RSZ_CONTEXTS-1:0] rsz_busy
);

  localparam logic [1:0] CTRL_ADD = 2'd1;
  localparam logic [1:0] CTRL_REMOVE = 2'd2;
  localparam logic [1:0] CTRL_NORM = 2'd3;
  localparam int ROW_BITS = 3 * RSZ_CONTEXTS;

  // frame positions
  logic frame_start;
  logic second_row;
  logic stream_ok;

  assign frame_start = ds_valid && ds_word == 10'd0;
  assign second_row = ds_valid && ds_word == 10'(ROW_WORDS);
  assign stream_ok = dp_rst_n && ds_run && !ds_restart;

  // resize overhead of the four slices
  logic                   frame_taken;
  logic [4:0]             frame_phase;
  logic [SLICES-1:0][1:0] frame_ctrl;
  logic [SLICES-1:0]      frame_tsgs;
  logic [SLICES-1:0][6:0] frame_tpid;
  logic                   take_records;

  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      frame_taken <= 1'b0;
    end else if (frame_start) begin
      frame_taken <= ds_run && omfi_lock;
    end else if (!ds_run) begin
      frame_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_phase <= ts_phase;
      for (int s = 0; s < SLICES; s++) begin
        frame_ctrl[s] <= ds_data[WORD_BITS*s+14 +: 2];
        frame_tsgs[s] <= ds_data[WORD_BITS*s+13];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_row) begin
      for (int s = 0; s < SLICES; s++) begin
        frame_tpid[s] <= ds_data[WORD_BITS*s+8 +: 7];
      end
    end
  end

  assign take_records = second_row && frame_taken && ds_run;

  // record sequence, two cycles a record: look up, then apply
  logic       record_run;
  logic       record_apply;
  logic [1:0] record_slice;
  logic [1:0] record_ctrl;
  logic       record_tsgs;
  logic [6:0] record_tpid;
  logic       record_change;
  logic       record_add;

  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      record_run <= 1'b0;
      record_apply <= 1'b0;
      record_slice <= '0;
    end else if (take_records) begin
      record_run <= 1'b1;
      record_apply <= 1'b0;
      record_slice <= '0;
    end else if (record_run) begin
      record_apply <= !record_apply;
      if (record_apply) begin
        record_slice <= record_slice + 2'd1;
        record_run <= record_slice != 2'(SLICES-1);
      end
    end
  end

  assign record_ctrl = frame_ctrl[record_slice];
  assign record_tsgs = frame_tsgs[record_slice];
  assign record_tpid = frame_tpid[record_slice];
  assign record_change = record_ctrl == CTRL_ADD || record_ctrl == CTRL_REMOVE;
  assign record_add = record_ctrl == CTRL_ADD;

  // commit control
  logic                    dirty;
  logic                    restore;
  logic                    cancel;
  logic                    start_writing;
  logic                    commit_now;
  logic [RSZ_CONTEXTS-1:0] busy;
  logic [RSZ_CONTEXTS-1:0] armed;
  logic [RSZ_CONTEXTS-1:0] write_set;

  assign start_writing = frame_start && ds_mfas == 8'hff && stream_ok && armed != '0;
  assign commit_now = dirty && frame_start && stream_ok;
  assign cancel = dirty && !stream_ok;

  // the working copy differs from the active copy while dirty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b0;
      restore <= 1'b0;
    end else begin
      restore <= cancel;
      if (start_writing) begin
        dirty <= 1'b1;
      end else if (commit_now || cancel) begin
        dirty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      commit <= '0;
      evt_commit <= 1'b0;
    end else begin
      commit <= {SLICES{commit_now}};
      evt_commit <= commit_now;
    end
  end

  // slot rows: the membership of every context in one slot
  typedef struct packed {
    logic [RSZ_CONTEXTS-1:0] ack;
    logic [RSZ_CONTEXTS-1:0] remove;
    logic [RSZ_CONTEXTS-1:0] add;
  } row_t;

  row_t [SLOTS-1:0] rows;
  logic [SLOTS-1:0] row_enable;

  // passes over the rows: the write sweep in the frame with mfas 255, the release after a commit
  logic       pass_run;
  logic       pass_release;
  logic [6:0] probe_slot;
  logic       sweep_read;
  logic       release_read;
  logic [6:0] read_slot;
  row_t       probe_row;

  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      pass_run <= 1'b0;
      pass_release <= 1'b0;
    end else if (start_writing || commit_now) begin
      pass_run <= 1'b1;
      pass_release <= commit_now;
    end else if (cancel || probe_slot == 7'(SLOTS-1)) begin
      pass_run <= 1'b0;
    end
  end

  // the probe slot serves the passes and the record lookup, which never overlap
  logic [6:0]       probe_next;
  logic [SLOTS-1:0] probe_select;

  always_comb begin
    probe_next = probe_slot;
    if (start_writing || commit_now) begin
      probe_next = '0;
    end else if (pass_run) begin
      probe_next = probe_slot + 7'd1;
    end else if (take_records) begin
      probe_next = 7'(frame_phase);
    end else if (record_apply) begin
      probe_next = probe_slot + 7'(SLICE_SLOTS);
    end
  end

  // a decoded copy of the probe slot selects the row, so that no select bit drives the whole row array
  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      probe_slot <= '0;
      probe_select <= '0;
    end else begin
      probe_slot <= probe_next;
      for (int k = 0; k < SLOTS; k++) begin
        probe_select[k] <= probe_next == 7'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!dp_rst_n || cancel) begin
      sweep_read <= 1'b0;
    end else begin
      sweep_read <= pass_run && !pass_release;
    end
  end

  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      release_read <= 1'b0;
    end else begin
      release_read <= pass_run && pass_release;
    end
  end

  row_t probe_row_now;

  always_comb begin
    probe_row_now = '0;
    for (int k = 0; k < SLOTS; k++) begin
      probe_row_now = probe_row_now | ({ROW_BITS{probe_select[k]}} & rows[k]);
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= probe_slot;
    probe_row <= probe_row_now;
  end

  // committing contexts, held until the release has passed every row
  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      write_set <= '0;
    end else if (start_writing) begin
      write_set <= armed;
    end else if (cancel || (release_read && read_slot == 7'(SLOTS-1))) begin
      write_set <= '0;
    end
  end

  // contexts
  logic [RSZ_CONTEXTS-1:0][6:0] context_tpid;
  logic [RSZ_CONTEXTS-1:0][6:0] unacked;
  logic [RSZ_CONTEXTS-1:0]      tpid_hit;
  logic [RSZ_CONTEXTS-1:0]      free_pick;
  logic [RSZ_CONTEXTS-1:0]      collecting_hit;

  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int i = 0; i < RSZ_CONTEXTS; i++) begin
      tpid_hit[i] = context_tpid[i] == record_tpid;
      free_pick[i] = !busy[i] && !lower_free;
      lower_free = lower_free || !busy[i];
    end
  end

  assign collecting_hit = busy & ~armed & tpid_hit;

  // lookup register: the collecting context of the tpid, else the lowest free one
  logic                    has_match;
  logic [RSZ_CONTEXTS-1:0] focus;

  always_ff @(posedge clk) begin
    has_match <= collecting_hit != '0;
    focus <= (collecting_hit != '0) ? collecting_hit : free_pick;
  end

  // apply
  logic [RSZ_CONTEXTS-1:0] target;
  logic [RSZ_CONTEXTS-1:0] allocate;
  logic [RSZ_CONTEXTS-1:0] arm;
  logic [RSZ_CONTEXTS-1:0] finished;
  logic [RSZ_CONTEXTS-1:0] member;
  logic [6:0]              focus_count;
  logic                    focus_member;
  logic                    focus_unacked;
  logic [6:0]              count_next;

  assign target = (record_apply && record_change) ? focus : '0;
  assign allocate = has_match ? '0 : target;
  assign member = probe_row.add | probe_row.remove;
  assign focus_member = (focus & member) != '0;
  assign focus_unacked = (focus & member & ~probe_row.ack) != '0;
  assign count_next = focus_count + 7'(!record_tsgs) - 7'(focus_unacked);
  assign arm = (record_apply && record_ctrl == CTRL_NORM && has_match && focus_member && focus_count == '0) ? focus : '0;
  assign finished = commit_now ? write_set : '0;

  always_comb begin
    focus_count = '0;
    for (int i = 0; i < RSZ_CONTEXTS; i++) begin
      focus_count = focus_count | ({7{focus[i]}} & unacked[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      busy <= '0;
      armed <= '0;
      rsz_overflow <= 1'b0;
    end else begin
      busy <= (busy | allocate) & ~finished;
      armed <= (armed | arm) & ~finished;
      rsz_overflow <= record_apply && record_change && focus == '0;
    end
  end

  // an armed context has no unacknowledged slot, so a count returns to zero before its context is freed
  always_ff @(posedge clk) begin
    for (int i = 0; i < RSZ_CONTEXTS; i++) begin
      if (!dp_rst_n) begin
        unacked[i] <= '0;
      end else if (target[i]) begin
        unacked[i] <= count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RSZ_CONTEXTS; i++) begin
      if (allocate[i]) begin
        context_tpid[i] <= record_tpid;
      end
    end
  end

  assign rsz_busy = busy;

  // row write: a record replaces its context's bits, the release clears the committed contexts
  logic [RSZ_CONTEXTS-1:0] clear;
  logic [RSZ_CONTEXTS-1:0] add_next;
  logic [RSZ_CONTEXTS-1:0] remove_next;
  logic [RSZ_CONTEXTS-1:0] ack_next;
  logic                    store_valid;
  logic [6:0]              store_slot;
  row_t                    store_row;

  assign clear = release_read ? write_set : target;
  assign add_next = (probe_row.add & ~clear) | (target & {RSZ_CONTEXTS{record_add}});
  assign remove_next = (probe_row.remove & ~clear) | (target & {RSZ_CONTEXTS{!record_add}});
  assign ack_next = (probe_row.ack & ~target) | (target & {RSZ_CONTEXTS{record_tsgs}});

  // the write lands a cycle later, when the probe has moved to another row
  always_ff @(posedge clk) begin
    if (!dp_rst_n) begin
      store_valid <= 1'b0;
      store_row <= '0;
    end else begin
      store_valid <= target != '0 || release_read;
      store_row <= {ack_next, remove_next, add_next};
    end
  end

  always_ff @(posedge clk) begin
    store_slot <= read_slot;
  end

  // every row loads the store during the datapath reset, which clears the store in its first cycle, so the rows need no reset of their own
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      row_enable[k] = !dp_rst_n || (store_valid && store_slot == 7'(k));
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_row
    logic row_clk;
    row_t row;

    cg_icg u_cg_icg (
      .clk     (clk),
      .en      (row_enable[k]),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= store_row;
    end

    assign rows[k] = row;
  end

  // write sweep: the lowest armed context holding a slot gives its owner
  logic                    sweep_write;
  logic [RSZ_CONTEXTS-1:0] hit;
  logic [RSZ_CONTEXTS-1:0] probe_add;
  logic [RSZ_CONTEXTS-1:0] winner;
  logic                    winner_add;
  logic [6:0]              winner_tpid;
  logic [6:0]              write_slot;
  logic [6:0]              write_owner;

  assign hit = member & write_set;
  assign probe_add = probe_row.add;

  always_comb begin
    logic lower_hit;
    lower_hit = 1'b0;
    winner_add = 1'b0;
    winner_tpid = '0;
    for (int i = 0; i < RSZ_CONTEXTS; i++) begin
      winner[i] = hit[i] && !lower_hit;
      lower_hit = lower_hit || hit[i];
      winner_add = winner_add || (winner[i] && probe_add[i]);
      winner_tpid = winner_tpid | ({7{winner[i]}} & context_tpid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!dp_rst_n || cancel) begin
      sweep_write <= 1'b0;
    end else begin
      sweep_write <= sweep_read && hit != '0;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= read_slot;
    write_owner <= winner_add ? winner_tpid : OWNER_NONE;
  end

  // working copy, one clock gate per slot
  logic [SLOTS-1:0] host_select;
  logic [SLOTS-1:0] sweep_select;
  logic [6:0]       host_value;

  // the reset writes OWNER_NONE through the host port
  assign host_value = rst_n ? own_value : OWNER_NONE;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      host_select[k] = !rst_n || (own_wr && own_slot == 7'(k));
      sweep_select[k] = sweep_write && write_slot == 7'(k);
    end
  end

  // host writes win over the restore and the sweep, as they load both copies
  for (genvar k = 0; k < SLOTS; k++) begin : g_working
    logic       owner_clk;
    logic [6:0] owner;

    cg_icg u_cg_icg (
      .clk     (clk),
      .en      (host_select[k] || restore || sweep_select[k]),
      .test_en (scan_en),
      .gclk    (owner_clk)
    );

    always_ff @(posedge owner_clk) begin
      if (host_select[k]) begin
        owner <= host_value;
      end else if (restore) begin
        owner <= active_owner[7*k +: 7];
      end else begin
        owner <= write_owner;
      end
    end

    assign working_owner[7*k +: 7] = owner;
  end

  // The bench checks below start once the partition has seen its reset. In a gate-level
  // top the reset arrives through the top's own registers, which hold their power-up state
  // for the first cycles, and until it arrives this logic holds its own (gatesim of run t16).
`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!dp_rst_n) reset_seen <= 1'b1;

  // the probe slot has one user at a time
  assert property (@(posedge clk) disable iff (!dp_rst_n || !reset_seen) !((pass_run || sweep_read || release_read) && record_run));

  // commit at word 0 of the frame with mfas 0, after the sweep has drained
  assert property (@(posedge clk) disable iff (!dp_rst_n || !reset_seen) !commit_now || (ds_mfas == 8'd0 && !(pass_run || sweep_read || sweep_write)));
`endif

endmodule
