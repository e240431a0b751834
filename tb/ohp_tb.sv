`timescale 1ns/1ps

module ohp_tb;
  import ohp_pkg::*;

  localparam int PORTS = 8;
  localparam int LANES = 32;
  localparam int CHAINS = 8 * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int CASE_LINES = 16384;
  localparam int FRAMES = 96;
  localparam int GCC_LIST = 512;
  localparam int TAGS = 4096;
  localparam int RING = 4096;
  localparam int TABLES = 16;
  localparam int LIST = 256;
  localparam int STALLS = 64;
  localparam int ERROR_LIMIT = 24;
  localparam int READ_WINDOW = 200;
  localparam int OWNER_WINDOW = 64;
  localparam int RESET_ACTS = 3;
  localparam int PAYLOAD_WORDS = 952;
  localparam int DECOY_PERIOD = 119;
  localparam int BIST_CYCLES = 2562;
  localparam int BIST_STAGGER = 60;
  localparam logic [4:0] DELAY_SELECT_TYPICAL = 5'd10;

  // plusargs
  real   period_ns;
  string test_name;
  int    seed;

  // clocks
  logic clk_sys;
  logic scan_clk;
  bit   clock_on;
  bit   scan_on;

  initial begin
    clk_sys = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clock_on) begin
        clk_sys = ~clk_sys;
      end
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #2.5;
      if (scan_on) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // dut
  logic              rst_n;
  logic [511:0]      fec_data [PORTS];
  logic [3:0]        fec_valid [PORTS];
  logic [511:0]      dmp_data [PORTS];
  logic [3:0]        dmp_valid [PORTS];
  logic [55:0]       dmp_tag [PORTS];
  logic [63:0]       host_in_data;
  logic              host_in_valid;
  logic              host_in_last;
  logic              host_in_ready;
  logic [63:0]       host_out_data;
  logic              host_out_valid;
  logic              host_out_last;
  logic              host_out_ready;
  logic              test_mode;
  logic              scan_en;
  logic [4:0]        scan_dly_sel;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  ohp_top dut (
    .clk_sys        (clk_sys),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .fec_p0_data    (fec_data[0]),
    .fec_p0_valid   (fec_valid[0]),
    .dmp_p0_data    (dmp_data[0]),
    .dmp_p0_valid   (dmp_valid[0]),
    .dmp_p0_tag     (dmp_tag[0]),
    .fec_p1_data    (fec_data[1]),
    .fec_p1_valid   (fec_valid[1]),
    .dmp_p1_data    (dmp_data[1]),
    .dmp_p1_valid   (dmp_valid[1]),
    .dmp_p1_tag     (dmp_tag[1]),
    .fec_p2_data    (fec_data[2]),
    .fec_p2_valid   (fec_valid[2]),
    .dmp_p2_data    (dmp_data[2]),
    .dmp_p2_valid   (dmp_valid[2]),
    .dmp_p2_tag     (dmp_tag[2]),
    .fec_p3_data    (fec_data[3]),
    .fec_p3_valid   (fec_valid[3]),
    .dmp_p3_data    (dmp_data[3]),
    .dmp_p3_valid   (dmp_valid[3]),
    .dmp_p3_tag     (dmp_tag[3]),
    .fec_p4_data    (fec_data[4]),
    .fec_p4_valid   (fec_valid[4]),
    .dmp_p4_data    (dmp_data[4]),
    .dmp_p4_valid   (dmp_valid[4]),
    .dmp_p4_tag     (dmp_tag[4]),
    .fec_p5_data    (fec_data[5]),
    .fec_p5_valid   (fec_valid[5]),
    .dmp_p5_data    (dmp_data[5]),
    .dmp_p5_valid   (dmp_valid[5]),
    .dmp_p5_tag     (dmp_tag[5]),
    .fec_p6_data    (fec_data[6]),
    .fec_p6_valid   (fec_valid[6]),
    .dmp_p6_data    (dmp_data[6]),
    .dmp_p6_valid   (dmp_valid[6]),
    .dmp_p6_tag     (dmp_tag[6]),
    .fec_p7_data    (fec_data[7]),
    .fec_p7_valid   (fec_valid[7]),
    .dmp_p7_data    (dmp_data[7]),
    .dmp_p7_valid   (dmp_valid[7]),
    .dmp_p7_tag     (dmp_tag[7]),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_last   (host_in_last),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_last  (host_out_last),
    .host_out_ready (host_out_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_dly_sel   (scan_dly_sel),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The bench may not reach inside the design, so a second partition stands beside it, and
  // its configuration port is checked at the pins for the read latency that the top absorbs.
  localparam int CFG_READ_CYCLES = 2;
  localparam int PSI_READ_FIRST = 4;
  localparam int PSI_READ_LAST = 5;
  localparam int PSI_SOFT_READ_FIRST = 3;
  localparam int SOFT_RESET_SETTLE = 10;
  localparam int PARTITION_ACCESSES = 160;

  bit                          partition_on;
  logic                        partition_clk;
  logic                        partition_rst_n;
  logic                        partition_valid;
  logic                        partition_write;
  logic [10:0]                 partition_addr;
  logic [31:0]                 partition_wdata;
  logic                        partition_rvalid;
  logic [31:0]                 partition_rdata;
  logic [511:0]                partition_dmp_data;
  logic [3:0]                  partition_dmp_valid;
  logic [55:0]                 partition_dmp_tag;
  logic [EVENTS-1:0]           partition_events;
  logic [8:0]                  partition_gcc_level;
  logic                        partition_gcc_valid;
  logic [63:0]                 partition_gcc_data;
  logic                        partition_bist_busy;
  logic                        partition_bist_done;
  logic                        partition_bist_refused;
  logic [9:0]                  partition_bist_fail;
  logic [PORT_SCAN_CHAINS-1:0] partition_scan_out;

  assign partition_clk = clk_sys & partition_on;

  ohp_port partition (
    .clk          (partition_clk),
    .rst_n        (partition_rst_n),
    .fec_data     (512'b0),
    .fec_valid    (4'b0),
    .dmp_data     (partition_dmp_data),
    .dmp_valid    (partition_dmp_valid),
    .dmp_tag      (partition_dmp_tag),
    .cfg_valid    (partition_valid),
    .cfg_write    (partition_write),
    .cfg_addr     (partition_addr),
    .cfg_wdata    (partition_wdata),
    .cfg_rvalid   (partition_rvalid),
    .cfg_rdata    (partition_rdata),
    .evt_pulse    (partition_events),
    .gcc_level    (partition_gcc_level),
    .gcc_pop      (1'b0),
    .gcc_hold     (1'b0),
    .gcc_valid    (partition_gcc_valid),
    .gcc_data     (partition_gcc_data),
    .bist_start   (1'b0),
    .bist_busy    (partition_bist_busy),
    .bist_done    (partition_bist_done),
    .bist_refused (partition_bist_refused),
    .bist_fail    (partition_bist_fail),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (partition_scan_out)
  );

  // run state
  int  now;
  bit  running;
  bit  finished;
  bit  directed;
  bit  measuring;
  event tick;

  // errors
  int errors;
  int tasks_open;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at cycle %0d: %s", now, message);
    end
  endfunction

  // stimulus description
  int          port_seed [PORTS];
  int          mfas_base [PORTS];
  int          omfi_base [PORTS];
  int          port_base [PORTS];
  int          lane_skew [LANES];
  int          lane_offset [LANES];
  int          lane_type [LANES];
  int          lane_phase [LANES];
  logic [6:0]  owners_init [PORTS][SLOTS];
  logic [7:0]  msi_table [PORTS][TABLES][SLOTS];
  logic [3:0]  fas_bad [PORTS][FRAMES];
  logic [3:0]  mfas_bad [PORTS][FRAMES];
  logic [3:0]  omfi_bad [PORTS][FRAMES];
  logic [7:0]  mfas_of [PORTS][FRAMES];
  int          omfi_of [PORTS][FRAMES];
  logic [7:0]  sm_error [PORTS][4][FRAMES];
  logic [7:0]  pm_error [PORTS][4][FRAMES];
  logic [15:0] resize_bytes [PORTS][4][FRAMES];
  logic [23:0] msi_select [PORTS][FRAMES];

  // cycle events
  int         offset_count;
  int         offset_cycle [LIST];
  int         offset_lane [LIST];
  int         offset_value [LIST];
  int         stall_count [LANES];
  int         stall_next [LANES];
  int         stall_from [LANES][STALLS];
  int         stall_until [LANES][STALLS];
  int         pattern_count;
  int         pattern_cycle [LIST];
  int         pattern_lane [LIST];
  int         pattern_type [LIST];
  int         pattern_phase [LIST];
  int         rst_count;
  int         rst_cycle [LIST];
  int         rst_length [LIST];
  int         ready_count;
  int         ready_cycle [LIST];
  int         ready_length [LIST];
  int         table_count;
  int         table_cycle [LIST];
  int         table_port [LIST];
  int         file_count;
  int         file_next;
  int         file_cycle [CASE_LINES];
  logic [63:0] file_word [CASE_LINES];

  // expectations
  int          expect_kind [TAGS];
  logic [31:0] expect_value [TAGS];
  logic [31:0] expect_mask [TAGS];
  logic [31:0] expect_high [TAGS];
  int          expect_cycle [TAGS];
  bit          expect_any [TAGS];
  bit          expect_seen [TAGS];
  logic [1:0]  frame_status [PORTS][FRAMES];
  int          frame_phase [PORTS][FRAMES];
  int          frame_commit [PORTS][FRAMES];
  logic [6:0]  commit_table [TABLES][SLOTS];
  logic [63:0] gcc_expect [PORTS][GCC_LIST];
  bit          gcc_required [PORTS][GCC_LIST];
  int          gcc_frame [PORTS][GCC_LIST];
  int          gcc_count [PORTS];
  longint      param [64];
  logic [63:0] sample_word [16];
  int          sample_at [16];
  int          sample_count;
  int          end_cycle;

  // hash shared with the reference model
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] hash_key(int domain, int key_seed, int port, int slice, int frame, int index);
    return {domain[3:0], key_seed[15:0], port[3:0], slice[3:0], 4'b0, frame[15:0], index[15:0]};
  endfunction

  function automatic logic [127:0] payload(int port, int slice, int frame, int n);
    return decoy({mix64(hash_key(1, port_seed[port], port, slice, frame, 2 * n)),
                  mix64(hash_key(1, port_seed[port], port, slice, frame, 2 * n + 1))}, frame, n);
  endfunction

  // fas byte k, or with one bit wrong
  function automatic logic [7:0] fas_byte(int k, int flip);
    logic [7:0] value;
    value = k < 3 ? 8'hF6 : 8'h28;
    return k == flip ? value ^ 8'h01 : value;
  endfunction

  // Some payload words look like part of a FAS: runs of 28 and of F6, and near misses with
  // one wrong byte. An aligner that compares fewer than all six bytes locks on them.
  function automatic logic [127:0] decoy(logic [127:0] word, int frame, int n);
    int start;
    case (n % DECOY_PERIOD)
      40: return {8'h00, {15{8'h28}}};
      41: return {16{8'h28}};
      80: return {16{8'hF6}};
      81: return {{15{8'hF6}}, 8'h00};
      100: begin
        start = (frame / 6) % 3;
        for (int k = 0; k < 6; k++) begin
          word = put_byte(word, start + k, fas_byte(k, frame % 6));
          word = put_byte(word, start + 8 + k, fas_byte(k, (frame + 3) % 6));
        end
      end
      default: ;
    endcase
    return word;
  endfunction

  // idle cycles carry whole FAS patterns at several offsets, which must be ignored
  function automatic logic [127:0] idle_word(int t);
    logic [127:0] word;
    for (int i = 0; i < 16; i++) begin
      word = put_byte(word, i, fas_byte((i + t) % 6, -1));
    end
    return word;
  endfunction

  function automatic int payload_word(int n);
    return n + n / 238 + 1;
  endfunction

  function automatic logic [127:0] put_byte(logic [127:0] word, int index, logic [7:0] value);
    word[120 - 8 * index +: 8] = value;
    return word;
  endfunction

  function automatic logic [7:0] get_byte(logic [127:0] word, int index);
    return word[120 - 8 * index +: 8];
  endfunction

  function automatic logic [7:0] word_bip(logic [127:0] word, bit overhead);
    logic [7:0] value;
    if (overhead) begin
      return get_byte(word, 14) ^ get_byte(word, 15);
    end
    value = 8'h00;
    for (int i = 0; i < 16; i++) begin
      value ^= get_byte(word, i);
    end
    return value;
  endfunction

  function automatic bit pattern_valid(int valid_type, int phase, int t);
    int x;
    x = t + phase;
    case (valid_type)
      0: return ((x * 239) % 300) < 239;
      1: return (x % 300) < 239;
      2: return (x % 1200) < 956;
      default: return 1'b1;
    endcase
  endfunction

  function automatic int frame_index(int frame);
    return frame < FRAMES ? frame : FRAMES - 1;
  endfunction

  function automatic logic [63:0] gcc_bytes(int port, int slice, int frame);
    return mix64(hash_key(3, port_seed[port], port, slice, frame, 0)) >> 16;
  endfunction

  function automatic logic [7:0] psi_byte(int port, int slice, int frame);
    logic [23:0] state;
    int mfas;
    state = msi_select[port][frame_index(frame)];
    mfas = mfas_of[port][frame_index(frame)];
    if (mfas == 0) begin
      return state[15:8];
    end
    if (mfas >= 2 && mfas <= 21) begin
      return msi_table[port][state[7:0]][20 * slice + mfas - 2];
    end
    return mix64(hash_key(4, port_seed[port], port, slice, state[23:16], mfas)) & 64'hFF;
  endfunction

  // one aligned word of a slice's stream, with the bip of the frame two back
  function automatic logic [127:0] build_word(int port, int slice, int frame, int w, logic [7:0] bip_before);
    logic [127:0] word;
    logic [63:0]  gcc;
    logic [15:0]  resize;
    int           row;
    int           f;
    logic [7:0]   mfas;
    int           omfi;
    if (w % ROW_WORDS != 0) begin
      return payload(port, slice, frame, w - w / ROW_WORDS - 1);
    end
    f = frame_index(frame);
    row = w / ROW_WORDS;
    word = {mix64(hash_key(2, port_seed[port], port, slice, frame, 2 * row)),
            mix64(hash_key(2, port_seed[port], port, slice, frame, 2 * row + 1))};
    gcc = gcc_bytes(port, slice, frame);
    resize = resize_bytes[port][slice][f];
    case (row)
      0: begin
        word = put_byte(word, 0, 8'hF6);
        word = put_byte(word, 1, 8'hF6);
        word = put_byte(word, 2, fas_bad[port][f][slice] ? 8'hF7 : 8'hF6);
        word = put_byte(word, 3, 8'h28);
        word = put_byte(word, 4, 8'h28);
        word = put_byte(word, 5, 8'h28);
        mfas = mfas_of[port][f];
        if (mfas_bad[port][f][slice]) begin
          mfas ^= 8'h80;
        end
        word = put_byte(word, 6, mfas);
        word = put_byte(word, 8, bip_before ^ sm_error[port][slice][f]);
        word = put_byte(word, 10, gcc[47:40]);
        word = put_byte(word, 11, gcc[39:32]);
        word = put_byte(word, 14, resize[15:8]);
      end
      1: begin
        word = put_byte(word, 14, resize[7:0]);
      end
      2: begin
        word = put_byte(word, 10, bip_before ^ pm_error[port][slice][f]);
      end
      default: begin
        word = put_byte(word, 0, gcc[31:24]);
        word = put_byte(word, 1, gcc[23:16]);
        word = put_byte(word, 2, gcc[15:8]);
        word = put_byte(word, 3, gcc[7:0]);
        word = put_byte(word, 14, psi_byte(port, slice, frame));
        omfi = omfi_of[port][f];
        if (omfi_bad[port][f][slice]) begin
          omfi = (omfi + 120) % 240;
        end
        word = put_byte(word, 15, omfi[7:0]);
      end
    endcase
    return word;
  endfunction

  function automatic logic [63:0] gcc_record(int port, int slice, int frame);
    logic [63:0] gcc;
    gcc = gcc_bytes(port, slice, frame);
    return {gcc[47:0], mfas_of[port][frame_index(frame)], 6'b0, slice[1:0]};
  endfunction

  // fec lanes
  int           lane_q [LANES];
  int           lane_raw [LANES];
  logic [127:0] lane_previous [LANES];
  logic [7:0]   lane_bip [LANES][4];
  int           lane_ring [LANES][RING];

  function automatic logic [127:0] next_word(int lane, int q);
    int frame;
    int w;
    logic [127:0] word;
    frame = q / FRAME_WORDS;
    w = q % FRAME_WORDS;
    if (w == 0) begin
      lane_bip[lane][frame & 3] = 8'h00;
    end
    word = build_word(lane / 4, lane % 4, frame, w, frame >= 2 ? lane_bip[lane][(frame - 2) & 3] : 8'h00);
    lane_bip[lane][frame & 3] ^= word_bip(word, w % ROW_WORDS == 0);
    return word;
  endfunction

  // idle runs of a lane, in time order, checked once per cycle
  function automatic bit stalled(int lane, int t);
    while (stall_next[lane] < stall_count[lane] && stall_until[lane][stall_next[lane]] <= t) begin
      stall_next[lane]++;
    end
    return stall_next[lane] < stall_count[lane] && stall_from[lane][stall_next[lane]] <= t;
  endfunction

  task automatic drive_lanes();
    logic [255:0] pair;
    logic [127:0] word;
    bit           valid;
    for (int i = 0; i < offset_count; i++) begin
      if (offset_cycle[i] == now) begin
        lane_offset[offset_lane[i]] = offset_value[i];
      end
    end
    for (int i = 0; i < pattern_count; i++) begin
      if (pattern_cycle[i] == now) begin
        lane_type[pattern_lane[i]] = pattern_type[i];
        lane_phase[pattern_lane[i]] = pattern_phase[i];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      valid = pattern_valid(lane_type[lane], lane_phase[lane], now) && !stalled(lane, now);
      if (valid) begin
        word = next_word(lane, lane_q[lane]);
        pair = {lane_previous[lane], word};
        fec_data[lane / 4][128 * (lane % 4) +: 128] <= pair[8 * lane_offset[lane] +: 128];
        lane_previous[lane] = word;
        lane_q[lane]++;
        lane_ring[lane][lane_raw[lane] % RING] = now;
        lane_raw[lane]++;
      end else begin
        fec_data[lane / 4][128 * (lane % 4) +: 128] <= idle_word(now + lane);
      end
      fec_valid[lane / 4][lane % 4] <= valid;
    end
  endtask

  // cycle in which the last byte of aligned word q of a lane was on fec_data, -1 if not yet
  // sent, 0 if sent too long ago to be remembered
  function automatic int word_arrival(int lane, int q);
    int raw;
    raw = q + (lane_offset[lane] > 0 ? 1 : 0) - (port_base[lane / 4] - lane_skew[lane]);
    if (raw < lane_raw[lane] - RING) begin
      return 0;
    end
    if (raw < 0 || raw >= lane_raw[lane]) begin
      return -1;
    end
    return lane_ring[lane][raw % RING];
  endfunction

  // host commands
  typedef struct {
    logic [63:0] word;
    int          cycle;
    int          id;
  } command_t;

  command_t    commands [$];
  command_t    current;
  int          command_ids;
  int          taken_at [int];
  logic [63:0] request_word [TAGS];
  bit          read_open [TAGS];
  logic [31:0] response_data [TAGS];
  bit          response_seen [TAGS];
  int          response_cycle [TAGS];
  int          reactive_tag;
  int          gap_left;
  bit          stress_on;
  bit          ready_random;
  int          ready_low_quarters;
  bit          valid_random;
  bit          current_pending;
  bit          ready_hold;
  bit          soft_on [PORTS];
  int          soft_since [PORTS];

  function automatic int push_command(logic [63:0] word, int cycle);
    command_t command;
    command.word = word;
    command.cycle = cycle;
    command.id = ++command_ids;
    commands.push_back(command);
    return command.id;
  endfunction

  function automatic logic [63:0] command_word(int opcode, int target, int address, int tag, logic [31:0] data);
    return {opcode[3:0], target[3:0], address[11:0], tag[11:0], data};
  endfunction

  // owner tables as the bench expects them at dmp
  logic [6:0] live_owner [PORTS][SLOTS];
  logic [6:0] alt_owner [PORTS][SLOTS];
  int         alt_until [PORTS][SLOTS];

  function automatic void owner_written(int port, int slot, logic [6:0] value, int cycle);
    alt_owner[port][slot] = live_owner[port][slot];
    live_owner[port][slot] = value;
    alt_until[port][slot] = cycle + OWNER_WINDOW;
  endfunction

  function automatic void apply_commit(int port, int table_id, int cycle);
    for (int k = 0; k < SLOTS; k++) begin
      if (cycle <= alt_until[port][k] + OWNER_WINDOW) begin
        alt_owner[port][k] = commit_table[table_id][k];
        alt_until[port][k] = cycle + OWNER_WINDOW;
      end else begin
        live_owner[port][k] = commit_table[table_id][k];
      end
    end
  endfunction

  function automatic void queue_table(int port, int cycle);
    for (int k = 0; k < SLOTS; k++) begin
      void'(push_command(command_word(1, port, 12'h100 + k, 0, {25'b0, owners_init[port][k]}), cycle));
    end
  endfunction

  // payload scoreboard of each port
  int  board_frame [PORTS];
  int  board_n [PORTS];
  bit  board_any [PORTS];
  longint words_seen;
  longint words_window;
  int  latency_worst;
  int  latency_from;
  int  latency_to;

  function automatic bit words_match(int port, int frame, int n);
    for (int s = 0; s < 4; s++) begin
      if (dmp_data[port][128 * s +: 128] !== payload(port, s, frame, n)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_tags(int port, int frame, int n);
    int         slot;
    logic [6:0] owner;
    logic [6:0] slot_seen;
    int         f;
    f = frame_index(frame);
    for (int s = 0; s < 4; s++) begin
      slot = 20 * s + (12 * frame_phase[port][f] + n) % 20;
      slot_seen = dmp_tag[port][14 * s +: 7];
      owner = dmp_tag[port][14 * s + 7 +: 7];
      if (slot_seen != slot[6:0]) begin
        fail($sformatf("port %0d frame %0d word %0d slice %0d: slot %0d, expected %0d", port, frame, n, s,
                       slot_seen, slot));
      end else if (owner != live_owner[port][slot] &&
                   !(now - 1 <= alt_until[port][slot] && owner == alt_owner[port][slot])) begin
        fail($sformatf("port %0d frame %0d word %0d slot %0d: owner %0d, expected %0d", port, frame, n, slot,
                       owner, live_owner[port][slot]));
      end
    end
  endfunction

  function automatic void measure_word(int port, int frame, int n);
    int q;
    int last;
    int arrival;
    if (!measuring || now - 1 < latency_from || now - 1 >= latency_to) begin
      return;
    end
    words_window += 4;
    q = FRAME_WORDS * frame + payload_word(n);
    last = -1;
    for (int s = 0; s < 4; s++) begin
      arrival = word_arrival(4 * port + s, q);
      if (arrival > last) begin
        last = arrival;
      end
    end
    if (last > 0 && now - 1 - last > latency_worst) begin
      latency_worst = now - 1 - last;
    end
  endfunction

  function automatic void board_word(int port);
    int  start;
    bit  found;
    int  g;
    int  f;
    words_seen += 4;
    f = frame_index(board_frame[port]);
    if (board_n[port] > 0 && board_n[port] < PAYLOAD_WORDS && words_match(port, board_frame[port], board_n[port])) begin
      check_tags(port, board_frame[port], board_n[port]);
      measure_word(port, board_frame[port], board_n[port]);
      board_n[port]++;
      return;
    end
    if (board_n[port] > 0 && board_n[port] < PAYLOAD_WORDS && frame_status[port][f] != 2'd3) begin
      fail($sformatf("port %0d frame %0d stopped after %0d words", port, board_frame[port], board_n[port]));
    end
    start = board_n[port] == 0 ? board_frame[port] : board_frame[port] + 1;
    found = 1'b0;
    g = start;
    while (g < start + 40 && g < FRAMES && !found) begin
      if (words_match(port, g, 0)) begin
        found = 1'b1;
      end else begin
        if (frame_status[port][g] == 2'd1) begin
          fail($sformatf("port %0d frame %0d missing", port, g));
        end
        g++;
      end
    end
    if (!found) begin
      fail($sformatf("port %0d delivered a word that belongs to no expected frame (after frame %0d word %0d)",
                     port, board_frame[port], board_n[port]));
      return;
    end
    if (frame_status[port][g] == 2'd0) begin
      fail($sformatf("port %0d delivered frame %0d, which it must not", port, g));
    end
    board_frame[port] = g;
    board_n[port] = 1;
    board_any[port] = 1'b1;
    if (frame_commit[port][g] != 0) begin
      apply_commit(port, frame_commit[port][g], now - 1);
    end
    check_tags(port, g, 0);
    measure_word(port, g, 0);
  endfunction

  // a frame must have been delivered if its last word was sent long enough ago
  function automatic bit frame_sent(int port, int frame);
    int arrival;
    for (int s = 0; s < 4; s++) begin
      arrival = word_arrival(4 * port + s, FRAME_WORDS * frame + FRAME_WORDS - 1);
      if (arrival < 0 || arrival > now - 200) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void board_final(int port);
    int start;
    int f;
    f = frame_index(board_frame[port]);
    if (board_n[port] > 0 && board_n[port] < PAYLOAD_WORDS && frame_status[port][f] != 2'd3 &&
        frame_sent(port, board_frame[port])) begin
      fail($sformatf("port %0d frame %0d ended after %0d words", port, board_frame[port], board_n[port]));
    end
    start = board_n[port] == 0 ? board_frame[port] : board_frame[port] + 1;
    for (int g = start; g < FRAMES; g++) begin
      if (frame_status[port][g] == 2'd1 && frame_sent(port, g)) begin
        fail($sformatf("port %0d frame %0d never delivered", port, g));
      end
    end
  endfunction

  // gcc records
  bit gcc_strict;
  int gcc_next [PORTS];
  int gcc_seen [PORTS];
  bit gcc_blocked [PORTS];
  int gcc_min_frame [PORTS];

  function automatic void gcc_check(int port, logic [63:0] record);
    int found;
    gcc_seen[port]++;
    if (gcc_blocked[port]) begin
      fail($sformatf("port %0d returned GCC record %h after its queue was emptied", port, record));
    end
    found = -1;
    for (int i = gcc_next[port]; i < gcc_count[port] && found < 0; i++) begin
      if (gcc_expect[port][i] == record) begin
        found = i;
      end
    end
    if (found < 0) begin
      // records of frames past the model's horizon are not judged
      if (now < end_cycle - 2500 || gcc_next[port] < gcc_count[port] - 8) begin
        fail($sformatf("port %0d returned unexpected GCC record %h", port, record));
      end
      return;
    end
    if (gcc_strict && gcc_seen[port] > 1 && found != gcc_next[port]) begin
      fail($sformatf("port %0d GCC record %h follows record %0d of the port, expected %h", port, record, found,
                     gcc_expect[port][gcc_next[port]]));
    end
    for (int i = gcc_next[port]; i < found; i++) begin
      if (gcc_required[port][i]) begin
        fail($sformatf("port %0d GCC record %h (frame %0d) missing, got %h", port, gcc_expect[port][i],
                       gcc_frame[port][i], record));
      end
    end
    if (gcc_frame[port][found] < gcc_min_frame[port]) begin
      fail($sformatf("port %0d returned GCC record %h of frame %0d from before its soft reset", port, record,
                     gcc_frame[port][found]));
    end
    gcc_next[port] = found + 1;
  endfunction

  // host output packets
  int   read_order [$];
  bit   packet_open;
  int   packet_port;
  int   packet_length;
  int   packet_left;
  bit   read_next;
  event packet_end;

  function automatic void check_response(logic [63:0] word);
    int          tag;
    logic [31:0] data;
    tag = word[43:32];
    data = word[31:0];
    if (!read_open[tag]) begin
      fail($sformatf("read response %h with no open read", word));
      return;
    end
    if (read_order.size() == 0 || read_order[0] != tag) begin
      fail($sformatf("read response %h out of order, the oldest open read has tag %0d", word,
                     read_order.size() > 0 ? read_order[0] : -1));
    end
    for (int i = 0; i < read_order.size(); i++) begin
      if (read_order[i] == tag) begin
        read_order.delete(i);
        break;
      end
    end
    if (word[59:44] != request_word[tag][59:44]) begin
      fail($sformatf("read response %h does not match its request %h", word, request_word[tag]));
    end
    read_open[tag] = 1'b0;
    response_data[tag] = data;
    response_seen[tag] = 1'b1;
    response_cycle[tag] = now - 1;
    if (expect_kind[tag] == 1 && (data & expect_mask[tag]) != expect_value[tag]) begin
      fail($sformatf("read of target %0d address %03h: %h, expected %h under mask %h", word[59:56], word[55:44],
                     data, expect_value[tag], expect_mask[tag]));
    end
    if (expect_kind[tag] == 2 && (data < expect_value[tag] || data > expect_high[tag])) begin
      fail($sformatf("read of target %0d address %03h: %0d, expected %0d to %0d", word[59:56], word[55:44],
                     data, expect_value[tag], expect_high[tag]));
    end
    if (expect_kind[tag] != 0) begin
      expect_seen[tag] = 1'b1;
    end
  endfunction

  function automatic void host_out_word(logic [63:0] word, logic last);
    if (!packet_open) begin
      case (word[63:60])
        4'd2: begin
          if (!last) begin
            fail("read response without host_out_last");
          end
          read_next = 1'b0;
          check_response(word);
        end
        4'd3: begin
          if (word[59:56] >= PORTS || word[55:44] < 1 || word[55:44] > GCC_PACKET_MAX || word[43:0] != 0 || last) begin
            fail($sformatf("bad GCC header %h", word));
          end
          if (read_next) begin
            fail("GCC packet sent ahead of a waiting read response");
            read_next = 1'b0;
          end
          packet_open = 1'b1;
          record_waiting = 1'b1;
          header_shown = out_shown;
          header_taken = now - 1;
          packet_port = word[59:56];
          packet_length = word[55:44];
          packet_left = word[55:44];
        end
        default: begin
          fail($sformatf("host output word %h is neither a response nor a header", word));
        end
      endcase
    end else begin
      if (word[7:2] != 0) begin
        fail($sformatf("GCC record %h has reserved bits set", word));
      end
      if (last != (packet_left == 1)) begin
        fail($sformatf("host_out_last %0d on GCC record %0d of %0d", last, packet_length - packet_left + 1,
                       packet_length));
      end
      gcc_check(packet_port, word);
      packet_left--;
      if (packet_left == 0) begin
        packet_open = 1'b0;
        -> packet_end;
      end
    end
  endfunction

  // host stream timing
  // A read at the head of the input buffer and one word behind it fill the buffer. host_in_ready
  // may fall only then, and it rises in the cycle after the read's response is queued, one cycle
  // before the response can first be presented.
  typedef struct {
    bit read;
    int tag;
    int cycle;
  } entry_t;

  entry_t input_buffer [$];
  bit     ready_live;
  bit     ready_before;
  int     taken_before;
  bit     buffer_full;
  int     answer_tag;
  int     answer_first;
  int     answer_last;
  bit     out_valid_before;
  bit     out_ready_before;
  int     out_shown;
  int     header_shown;
  int     header_taken;
  bit     record_waiting;
  longint stream_words_in;
  longint stream_words_out;
  int     stream_full;
  int     stream_timed;

  function automatic bit valid_read(logic [63:0] word);
    return word[63:60] == 4'd2 && word[59:56] <= 4'd8;
  endfunction

  function automatic void buffer_clear();
    input_buffer.delete();
    ready_live = 1'b0;
    buffer_full = 1'b0;
    taken_before = -1;
    answer_tag = -1;
    record_waiting = 1'b0;
  endfunction

  // a word other than a read leaves in the cycle after it reaches the head
  function automatic void buffer_settle();
    while (input_buffer.size() > 0 && !input_buffer[0].read) begin
      void'(input_buffer.pop_front());
    end
  endfunction

  // the head read has been queued, and its response may be presented from first to last
  function automatic void head_left(int first, int last);
    entry_t head;
    head = input_buffer.pop_front();
    answer_tag = head.tag;
    answer_first = first;
    answer_last = last;
    buffer_settle();
  endfunction

  function automatic void buffer_take(logic [63:0] word, int cycle);
    entry_t entry;
    entry.read = valid_read(word);
    entry.tag = word[43:32];
    entry.cycle = cycle;
    input_buffer.push_back(entry);
    if (input_buffer.size() > 2) begin
      head_left(-1, -1);
    end
    buffer_settle();
  endfunction

  function automatic void check_stream(int c);
    bit fell;
    bit rose;
    bit shown;
    bit free;
    bit follower;

    // a word first presented on host_out in this cycle
    shown = host_out_valid && !(out_valid_before && !out_ready_before);
    if (shown) begin
      out_shown = c;
    end
    if (shown && packet_open && record_waiting) begin
      record_waiting = 1'b0;
      if (c > header_shown + 11 && c > header_taken + 1) begin
        fail($sformatf("first GCC record presented %0d cycles after its header", c - header_shown));
      end
    end
    if (shown && !packet_open && host_out_data[63:60] == 4'd2) begin
      if (input_buffer.size() > 0 && input_buffer[0].tag == host_out_data[43:32]) begin
        if (buffer_full) begin
          fail($sformatf("read response %h presented while host_in_ready is still low for it", host_out_data));
        end
        head_left(-1, -1);
        buffer_full = 1'b0;
      end
      if (answer_tag == host_out_data[43:32]) begin
        stream_timed += answer_last >= 0;
        if (answer_first >= 0 && c < answer_first) begin
          fail($sformatf("read response %h presented at cycle %0d, before cycle %0d", host_out_data, c,
                         answer_first));
        end
        if (answer_last >= 0 && c > answer_last) begin
          fail($sformatf("read response %h presented at cycle %0d, after cycle %0d", host_out_data, c,
                         answer_last));
        end
        answer_tag = -1;
      end
    end
    if (answer_tag >= 0 && answer_last >= 0 && c > answer_last) begin
      fail($sformatf("read response with tag %0d not presented by cycle %0d", answer_tag, answer_last));
      answer_tag = -1;
    end

    // host_in_ready against the buffer
    if (!rst_n) begin
      buffer_clear();
    end else if (!ready_live) begin
      ready_live = host_in_ready;
    end else begin
      free = !host_out_valid && !packet_open;
      fell = ready_before && !host_in_ready;
      rose = !ready_before && host_in_ready;
      follower = taken_before == c - 1 && input_buffer.size() == 2 && input_buffer[1].cycle == c - 1;
      if (fell && !follower) begin
        fail("host_in_ready fell while its buffer had room");
      end else if (fell) begin
        buffer_full = 1'b1;
        stream_full++;
      end else if (follower && !buffer_full) begin
        head_left(-1, free ? c + 1 : -1);
      end
      if (rose && buffer_full) begin
        buffer_full = 1'b0;
        head_left(c + 1, free ? c + 1 : -1);
      end
    end
    ready_before = host_in_ready && rst_n;
    out_valid_before = host_out_valid;
    out_ready_before = host_out_ready;
  endfunction

  // resets
  int rst_low_since;

  function automatic bit rst_planned(int t);
    for (int i = 0; i < rst_count; i++) begin
      if (t >= rst_cycle[i] && t < rst_cycle[i] + rst_length[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void reset_bench_state();
    packet_open = 1'b0;
    read_next = 1'b0;
    read_order.delete();
    buffer_clear();
    for (int tag = 0; tag < TAGS; tag++) begin
      read_open[tag] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      soft_on[p] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        live_owner[p][k] = OWNER_NONE;
        alt_until[p][k] = -1000;
      end
    end
  endfunction

  // one clock cycle of the bench
  function automatic void observe();
    logic [3:0] valid;
    int         tag;
    int         port;
    bit         quiet;

    // ports in reset keep their outputs quiet
    quiet = !rst_n && now - 1 - rst_low_since >= RESET_ACTS;
    if (quiet && (host_in_ready || host_out_valid)) begin
      fail("host port active while rst_n is low");
    end

    check_stream(now - 1);

    // demapper outputs
    for (int p = 0; p < PORTS; p++) begin
      valid = dmp_valid[p];
      if (valid != 4'h0 && quiet) begin
        fail($sformatf("port %0d dmp_valid high in reset", p));
      end
      if (valid != 4'h0 && soft_on[p] && now - 1 - soft_since[p] > 40) begin
        fail($sformatf("port %0d dmp_valid high in soft reset", p));
      end
      if (valid != 4'h0 && valid != 4'hF) begin
        fail($sformatf("port %0d dmp_valid %b, slices differ", p, valid));
      end
      if (valid != 4'h0 && rst_n) begin
        board_word(p);
      end
    end

    // host input taken in the last cycle
    if (host_in_valid && host_in_ready) begin
      taken_at[current.id] = now - 1;
      current_pending = 1'b0;
      stream_words_in++;
      buffer_take(current.word, now - 1);
      taken_before = now - 1;
      tag = current.word[43:32];
      port = current.word[59:56];
      if (current.word[63:60] == 4'd2) begin
        if (read_open[tag]) begin
          fail($sformatf("read tag %0d reused while open", tag));
        end
        read_open[tag] = expect_kind[tag] != 3;
        if (valid_read(current.word)) begin
          read_order.push_back(tag);
        end
        request_word[tag] = current.word;
        if (expect_kind[tag] != 0 && !expect_any[tag] && now - 1 - expect_cycle[tag] > READ_WINDOW) begin
          fail($sformatf("read %h taken %0d cycles after its slot, its expectation no longer holds",
                         current.word, now - 1 - expect_cycle[tag]));
        end
      end
      if (current.word[63:60] == 4'd1 && port < PORTS && current.word[55:44] == 12'h001) begin
        if (current.word[0] && !soft_on[port]) begin
          soft_since[port] = now - 1;
        end
        soft_on[port] = current.word[0];
      end
      if (current.word[63:60] == 4'd1 && port < PORTS && current.word[55:44] >= 12'h100 &&
          current.word[55:44] < 12'h100 + SLOTS) begin
        owner_written(port, current.word[55:44] - 12'h100, current.word[6:0], now - 1);
      end
      if (stress_on) begin
        gap_left = $urandom_range(0, 3);
      end
    end else if (host_in_valid && !host_in_ready && rst_n && current.word[63:60] == 4'd2 &&
                 expect_kind[current.word[43:32]] != 0 && !expect_any[current.word[43:32]] &&
                 now - 1 - expect_cycle[current.word[43:32]] > READ_WINDOW + 2000) begin
      fail($sformatf("read %h waits for host_in_ready", current.word));
    end

    // host output
    if (host_out_valid && host_out_ready) begin
      stream_words_out++;
      host_out_word(host_out_data, host_out_last);
    end
  endfunction

  task automatic drive();
    bit low;
    bit offer;

    // rst_n
    low = rst_planned(now);
    if (!low && !rst_n) begin
      rst_n <= 1'b1;
    end
    if (low && rst_n) begin
      rst_n <= 1'b0;
      rst_low_since = now;
      reset_bench_state();
    end

    drive_lanes();

    // commands due now
    for (int i = 0; i < table_count; i++) begin
      if (table_cycle[i] == now) begin
        queue_table(table_port[i], now);
      end
    end
    while (file_next < file_count && file_cycle[file_next] <= now) begin
      void'(push_command(file_word[file_next], file_cycle[file_next]));
      file_next++;
    end

    // host input
    if (!current_pending) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (commands.size() > 0) begin
        current = commands.pop_front();
        current_pending = 1'b1;
        host_in_last <= stress_on ? 1'($urandom_range(0, 1)) : 1'b1;
      end
    end
    offer = current_pending && !(valid_random && $urandom_range(0, 2) == 0);
    host_in_valid <= offer;
    if (offer || !valid_random) begin
      host_in_data <= current.word;
    end else begin
      host_in_data <= {$urandom(), $urandom()};
    end

    // host output ready
    low = ready_hold;
    for (int i = 0; i < ready_count; i++) begin
      if (now >= ready_cycle[i] && now < ready_cycle[i] + ready_length[i]) begin
        low = 1'b1;
      end
    end
    if (ready_random && $urandom_range(0, 3) < ready_low_quarters) begin
      low = 1'b1;
    end
    host_out_ready <= !low;
  endtask

  always @(posedge clk_sys) begin
    if (running) begin
      observe();
      drive();
      now++;
      if (now > end_cycle + 30000) begin
        fail("watchdog: the run did not finish");
        finish_run();
      end
      -> tick;
    end
  end

  // reactive helpers

  task automatic wait_until(int cycle);
    while (now < cycle) begin
      @(tick);
    end
  endtask

  function automatic int next_tag();
    int tag;
    tag = 12'hC00 + reactive_tag;
    reactive_tag = (reactive_tag + 1) % 1024;
    expect_kind[tag] = 0;
    response_seen[tag] = 1'b0;
    return tag;
  endfunction

  task automatic host_read(int target, int address, int cycle, output logic [31:0] data, output int taken);
    int tag;
    int id;
    tag = next_tag();
    wait_until(cycle);
    id = push_command(command_word(2, target, address, tag, 0), now);
    while (!response_seen[tag]) begin
      @(tick);
      if (now > end_cycle + 20000) begin
        fail($sformatf("no response to read of %0d:%03h", target, address));
        data = 0;
        taken = now;
        return;
      end
    end
    data = response_data[tag];
    taken = taken_at.exists(id) ? taken_at[id] : now;
  endtask

  task automatic host_write(int target, int address, logic [31:0] data, int cycle, output int taken);
    int id;
    wait_until(cycle);
    id = push_command(command_word(1, target, address, 0, data), now);
    while (!taken_at.exists(id)) begin
      @(tick);
    end
    taken = taken_at[id];
  endtask

  // run 6: soft reset in mid-packet, a read behind it, bist refused until the queue is empty
  task automatic gcc_scenario();
    int          window_low;
    int          window_high;
    int          release_cycle;
    logic [31:0] data;
    int          taken;
    int          tag;
    window_low = param[2] >> 32;
    window_high = param[2] & 64'hFFFF_FFFF;
    release_cycle = param[3];
    wait_until(window_low);
    while (!(packet_open && packet_port == 3 && packet_length - packet_left >= 2 && packet_left >= 2)) begin
      @(tick);
      if (now > window_high) begin
        fail("no GCC packet of port 3 with at least four records opened after the stall");
        return;
      end
    end
    ready_hold = 1'b1;
    $display("note: port 3 packet of %0d records open at cycle %0d, soft reset and bist start issued", packet_length,
             now);
    void'(push_command(command_word(1, 3, 12'h001, 0, 32'h7), now));
    void'(push_command(command_word(1, 8, 12'h001, 0, 32'h8), now));
    tag = 12'hBFF;
    expect_kind[tag] = 1;
    expect_value[tag] = 32'h7;
    expect_mask[tag] = 32'hFFFF_FFFF;
    expect_cycle[tag] = now;
    response_seen[tag] = 1'b0;
    void'(push_command(command_word(2, 3, 12'h001, tag, 0), now));
    repeat (300) @(tick);
    if (!packet_open || response_seen[tag]) begin
      fail("the open packet ended or the read was answered while host_out_ready was low");
    end
    read_next = 1'b1;
    ready_hold = 1'b0;
    @(packet_end);
    gcc_blocked[3] = 1'b1;
    while (!response_seen[tag]) begin
      @(tick);
    end
    host_read(8, 12'h013, now, data, taken);
    if (data[2:0] != 3'b100) begin
      fail($sformatf("BIST_STATUS[3] is %h after a start during the open packet, expected refused", data));
    end
    host_write(8, 12'h013, 32'h4, now, taken);
    host_read(8, 12'h013, now + 4, data, taken);
    if (data[2] != 1'b0) begin
      fail("BIST_STATUS[3] refused bit not cleared by a write of 1");
    end
    wait_until(release_cycle);
    gcc_blocked[3] = 1'b0;
    gcc_min_frame[3] = lane_q[12] / FRAME_WORDS + 1;
  endtask

  // run 7: bisection of the cycle in which a counter read meets its increment
  task automatic bisect_counter();
    int          port;
    int          base;
    int          period;
    int          low;
    int          high;
    int          middle;
    int          total;
    int          taken;
    logic [31:0] data;
    port = param[9] >> 8;
    base = param[4] >> 32;
    period = param[8];
    low = -100;
    high = 300;
    total = 0;
    for (int k = 0; k < 10; k++) begin
      host_read(port, 12'h800, base + period * k - 400, data, taken);
      total += data;
      middle = k == 9 ? low : (low + high) / 2;
      host_read(port, 12'h800, base + period * k + middle, data, taken);
      total += data;
      if (data > 1) begin
        fail($sformatf("counter read returned %0d within one frame", data));
      end
      if (k < 9) begin
        if (data == 1) begin
          high = taken - base - period * k;
        end else begin
          low = taken - base - period * k;
        end
      end else if (data != 0) begin
        fail("counter read at the last cycle before its increment returned the increment");
      end
    end
    host_read(port, 12'h800, base + period * 10 - 400, data, taken);
    if (data != 1) begin
      fail($sformatf("counter after the read that met its increment is %0d, expected 1", data));
    end
    total += data;
    $display("note: counter read meets its increment at offset %0d (interval %0d)", low, high - low);
    if (high - low > 2) begin
      fail("counter bisection did not converge");
    end
    if (total != param[5]) begin
      fail($sformatf("counter reads add up to %0d, expected %0d events", total, param[5]));
    end
  endtask

  // run 7: bisection of the cycle in which an alarm clear meets its event
  task automatic bisect_alarm();
    int          port;
    int          base;
    int          period;
    int          low;
    int          high;
    int          middle;
    int          taken;
    logic [31:0] data;
    port = param[9] & 8'hFF;
    base = param[4] & 64'hFFFF_FFFF;
    period = param[8];
    low = -150;
    high = 250;
    host_write(port, 12'h003, 32'h1_0000, base - 500, taken);
    for (int k = 0; k < 10; k++) begin
      middle = (low + high) / 2;
      host_write(port, 12'h003, 32'h1_0000, base + period * k + middle, taken);
      middle = taken - base - period * k;
      host_read(port, 12'h003, taken + 300, data, taken);
      if (data[16]) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    $display("note: alarm clear meets its event at offset %0d (interval %0d)", low, high - low);
    if (high - low > 2) begin
      fail("alarm bisection did not converge");
    end
  endtask

  // run 6: bist started on one port after another, each start bracketed by an idle and a
  // busy read of its BIST_STATUS, so that the reads one run length later must see busy and done
  task automatic bist_scenario();
    int          start;
    int          deadline;
    int          taken;
    int          idle_read [PORTS];
    int          busy_read [PORTS];
    logic [31:0] data;
    tasks_open++;
    start = param[6] >> 32;
    deadline = param[6] & 64'hFFFF_FFFF;
    for (int p = 0; p < PORTS; p++) begin
      host_read(8, 12'h010 + p, start + BIST_STAGGER * p, data, idle_read[p]);
      if (data != 0) begin
        fail($sformatf("BIST_STATUS[%0d] is %h before its start", p, data));
      end
      host_write(8, 12'h001, 32'(1) << p, now, taken);
      busy_read[p] = -1;
      for (int i = 0; i < 6 && busy_read[p] < 0; i++) begin
        host_read(8, 12'h010 + p, now, data, taken);
        if (data[0]) begin
          busy_read[p] = taken;
        end else begin
          idle_read[p] = taken;
        end
      end
      if (busy_read[p] < 0) begin
        fail($sformatf("BIST_STATUS[%0d] never busy after its start", p));
        busy_read[p] = idle_read[p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      host_read(8, 12'h010 + p, idle_read[p] + BIST_CYCLES - 4, data, taken);
      if (taken > idle_read[p] + BIST_CYCLES) begin
        fail($sformatf("BIST_STATUS[%0d] read %0d cycles late for the length check", p,
                       taken - idle_read[p] - BIST_CYCLES));
      end else if (data != 32'h1) begin
        fail($sformatf("BIST_STATUS[%0d] is %h %0d cycles after its last idle read, expected still busy", p,
                       data, taken - idle_read[p]));
      end
      host_read(8, 12'h010 + p, busy_read[p] + BIST_CYCLES, data, taken);
      if (data != 32'h2) begin
        fail($sformatf("BIST_STATUS[%0d] is %h %0d cycles after its first busy read, expected done with no failing memory",
                       p, data, taken - busy_read[p]));
      end
      if (taken > deadline) begin
        fail("BIST still running when the ports leave soft reset");
      end
    end
    $display("note: bist length checked to within %0d cycles on every port", max_bracket(idle_read, busy_read));
    tasks_open--;
  endtask

  function automatic int max_bracket(int low [PORTS], int high [PORTS]);
    int widest;
    widest = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (high[p] - low[p] > widest) begin
        widest = high[p] - low[p];
      end
    end
    return widest;
  endfunction

  // run 1: both copies of every owner entry of every port, then every counter and the other
  // registers that the workload leaves at their reset values
  task automatic workload_reads();
    logic [31:0] data;
    int          taken;
    tasks_open++;
    wait_until(8 * SLOTS + 40);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        for (int copy = 0; copy < 2; copy++) begin
          host_read(p, 12'h100 + 12'h080 * copy + k, now, data, taken);
          if (data != {25'b0, owners_init[p][k]}) begin
            fail($sformatf("port %0d %s[%0d] is %h, expected %h", p, copy ? "WORKING" : "OWNER", k, data,
                           owners_init[p][k]));
          end
        end
      end
    end
    wait_until(latency_to + 100 + 90 * PORTS);
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < EVENTS; e++) begin
        host_read(p, 12'h800 + e, now, data, taken);
        if (data != 0) begin
          fail($sformatf("port %0d counter %03h is %0d, expected 0", p, 12'h800 + e, data));
        end
      end
      read_expect(p, 12'h000, 32'h4F48_5001);
      read_expect(p, 12'h001, 32'h0000_0006);
      read_expect(p, 12'h004, 32'h0000_0022);
      read_expect(8, 12'h010 + p, 32'h0);
    end
    read_expect(8, 12'h000, 32'h4F48_5401);
    read_expect(8, 12'h002, 32'h0);
    tasks_open--;
  endtask

  task automatic read_expect(int target, int address, logic [31:0] value);
    logic [31:0] data;
    int          taken;
    host_read(target, address, now, data, taken);
    if (data != value) begin
      fail($sformatf("read of target %0d address %03h: %h, expected %h", target, address, data, value));
    end
  endtask

  // generator check against the model's sample words
  task automatic check_sample();
    logic [7:0]   bip;
    logic [127:0] word;
    int           w;
    bip = 8'h00;
    for (int i = 0; i < FRAME_WORDS; i++) begin
      bip ^= word_bip(build_word(0, 0, 1, i, 8'h00), i % ROW_WORDS == 0);
    end
    for (int i = 0; i + 1 < sample_count; i += 2) begin
      w = sample_at[i] & 16'hFFFF;
      word = build_word(0, 0, sample_at[i] >> 16, w, bip);
      if (word !== {sample_word[i], sample_word[i + 1]}) begin
        fail($sformatf("generator word %0d differs from the model: %h, model %h", w, word,
                       {sample_word[i], sample_word[i + 1]}));
      end
    end
  endtask

  // case file

  function automatic bit has_room(int count, int size, string what);
    if (count < size) begin
      return 1'b1;
    end
    fail($sformatf("the case holds more %s than the testbench keeps (%0d)", what, size));
    return 1'b0;
  endfunction

  logic [127:0] case_lines [CASE_LINES];

  task automatic load_case(string name);
    logic [127:0] line;
    int           kind;
    int           port;
    int           mask;
    int           a;
    int           b;
    logic [63:0]  value;
    int           slice;
    int           lane;
    int           jump_count [PORTS];
    int           jump_frame [PORTS][8];
    int           jump_value [PORTS][8];
    int           omfi_count [PORTS];
    int           omfi_frame [PORTS][8];
    int           omfi_value [PORTS][8];
    int           select_count [PORTS];
    int           select_frame [PORTS][8];
    logic [23:0]  select_value [PORTS][8];
    for (int i = 0; i < CASE_LINES; i++) begin
      case_lines[i] = '0;
    end
    for (int p = 0; p < PORTS; p++) begin
      jump_count[p] = 0;
      omfi_count[p] = 0;
      select_count[p] = 0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_lines);
    for (int i = 0; i < CASE_LINES; i++) begin
      line = case_lines[i];
      kind = line[127:120];
      port = line[119:116];
      mask = line[115:112];
      a = line[111:96];
      b = line[95:64];
      value = line[63:0];
      slice = 0;
      for (int s = 0; s < 4; s++) begin
        if (mask[s]) begin
          slice = s;
        end
      end
      if (kind == 8'hFF || kind == 0) begin
        end_cycle = b;
        break;
      end
      case (kind)
        8'h01: begin
          port_seed[port] = value[63:48];
          mfas_base[port] = value[47:40];
          omfi_base[port] = value[39:32];
          port_base[port] = value[31:16];
        end
        8'h02: begin
          lane_offset[4 * port + a] = value[7:0];
          lane_skew[4 * port + a] = value[23:8];
          lane_type[4 * port + a] = value[31:24];
          lane_phase[4 * port + a] = value[47:32];
        end
        8'h03: begin
          for (int k = 0; k < 8; k++) begin
            owners_init[port][8 * a + k] = value[62 - 8 * k -: 7];
          end
        end
        8'h04: begin
          for (int k = 0; k < 8; k++) begin
            msi_table[port][a >> 4][8 * (a & 15) + k] = value[63 - 8 * k -: 8];
          end
        end
        8'h10: fas_bad[port][a] = mask;
        8'h11: mfas_bad[port][a] = mask;
        8'h12: begin
          jump_frame[port][jump_count[port]] = a;
          jump_value[port][jump_count[port]] = value;
          jump_count[port]++;
        end
        8'h13: omfi_bad[port][a] = mask;
        8'h14: begin
          omfi_frame[port][omfi_count[port]] = a;
          omfi_value[port][omfi_count[port]] = value;
          omfi_count[port]++;
        end
        8'h15: sm_error[port][slice][a] = value[7:0];
        8'h16: pm_error[port][slice][a] = value[7:0];
        8'h17: resize_bytes[port][slice][a] = value[15:0];
        8'h18: begin
          select_frame[port][select_count[port]] = a;
          select_value[port][select_count[port]] = value[23:0];
          select_count[port]++;
        end
        8'h20: begin
          for (int s = 0; s < 4; s++) begin
            if (mask[s] && has_room(offset_count, LIST, "offset changes")) begin
              offset_cycle[offset_count] = b;
              offset_lane[offset_count] = 4 * port + s;
              offset_value[offset_count] = value;
              offset_count++;
            end
          end
        end
        8'h21: begin
          for (int s = 0; s < 4; s++) begin
            lane = 4 * port + s;
            if (mask[s] && has_room(stall_count[lane], STALLS, "idle runs of a lane")) begin
              if (stall_count[lane] > 0 && stall_until[lane][stall_count[lane] - 1] > b) begin
                fail($sformatf("idle runs of lane %0d overlap or are out of order at cycle %0d", lane, b));
              end
              stall_from[lane][stall_count[lane]] = b;
              stall_until[lane][stall_count[lane]] = b + (value == 0 ? 1 : int'(value));
              stall_count[lane]++;
            end
          end
        end
        8'h22: begin
          if (has_room(rst_count, LIST, "resets")) begin
            rst_cycle[rst_count] = b;
            rst_length[rst_count] = value;
            rst_count++;
          end
        end
        8'h23: begin
          if (has_room(ready_count, LIST, "host_out_ready stalls")) begin
            ready_cycle[ready_count] = b;
            ready_length[ready_count] = value;
            ready_count++;
          end
        end
        8'h24: begin
          if (has_room(table_count, LIST, "table loads")) begin
            table_cycle[table_count] = b;
            table_port[table_count] = port;
            table_count++;
          end
        end
        8'h25: begin
          for (int s = 0; s < 4; s++) begin
            if (mask[s] && has_room(pattern_count, LIST, "valid pattern changes")) begin
              pattern_cycle[pattern_count] = b;
              pattern_lane[pattern_count] = 4 * port + s;
              pattern_type[pattern_count] = value[7:0];
              pattern_phase[pattern_count] = value[23:8];
              pattern_count++;
            end
          end
        end
        8'h30: begin
          file_cycle[file_count] = b;
          file_word[file_count] = value;
          if (a != 0) begin
            expect_cycle[a] = b;
          end
          file_count++;
        end
        8'h31: begin
          expect_kind[a] = 1;
          expect_value[a] = value[31:0];
          expect_mask[a] = b;
          expect_any[a] = value[32];
        end
        8'h32: begin
          expect_kind[a] = 2;
          expect_value[a] = value[31:0];
          expect_high[a] = value[63:32];
        end
        8'h33: begin
          expect_kind[a] = 3;
        end
        8'h40: begin
          if (a < FRAMES) begin
            frame_status[port][a] = value[1:0];
            frame_phase[port][a] = value[12:8];
            frame_commit[port][a] = value[23:16];
          end
        end
        8'h41: begin
          for (int k = 0; k < 8; k++) begin
            commit_table[a >> 4][8 * (a & 15) + k] = value[62 - 8 * k -: 7];
          end
        end
        8'h42: begin
          gcc_expect[port][a] = value;
          gcc_required[port][a] = b[0];
          gcc_frame[port][a] = b >> 16;
          if (a + 1 > gcc_count[port]) begin
            gcc_count[port] = a + 1;
          end
        end
        8'h50: param[a] = value;
        8'h51: begin
          sample_word[a] = value;
          sample_at[a] = b;
          if (a + 1 > sample_count) begin
            sample_count = a + 1;
          end
        end
        default: fail($sformatf("unknown case record %h", line));
      endcase
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < FRAMES; f++) begin
        mfas_of[p][f] = 8'(mfas_base[p] + f);
        omfi_of[p][f] = (omfi_base[p] + f) % 240;
        msi_select[p][f] = 24'h00_22_00;
        for (int j = 0; j < jump_count[p]; j++) begin
          if (f >= jump_frame[p][j]) begin
            mfas_of[p][f] = 8'(jump_value[p][j] + f - jump_frame[p][j]);
          end
        end
        for (int j = 0; j < omfi_count[p]; j++) begin
          if (f >= omfi_frame[p][j]) begin
            omfi_of[p][f] = (omfi_value[p][j] + f - omfi_frame[p][j]) % 240;
          end
        end
        for (int j = 0; j < select_count[p]; j++) begin
          if (f >= select_frame[p][j]) begin
            msi_select[p][f] = select_value[p][j];
          end
        end
      end
    end
  endtask

  function automatic void clear_description();
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < FRAMES; f++) begin
        fas_bad[p][f] = 4'h0;
        mfas_bad[p][f] = 4'h0;
        omfi_bad[p][f] = 4'h0;
        frame_status[p][f] = 2'd3;
        frame_phase[p][f] = 0;
        frame_commit[p][f] = 0;
        msi_select[p][f] = 24'h00_22_00;
        for (int s = 0; s < 4; s++) begin
          sm_error[p][s][f] = 8'h00;
          pm_error[p][s][f] = 8'h00;
          resize_bytes[p][s][f] = 16'h0000;
        end
      end
      gcc_count[p] = 0;
      gcc_next[p] = 0;
      gcc_seen[p] = 0;
      gcc_blocked[p] = 1'b0;
      gcc_min_frame[p] = 0;
      board_frame[p] = 0;
      board_n[p] = 0;
      board_any[p] = 1'b0;
      soft_on[p] = 1'b0;
      soft_since[p] = 0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      expect_kind[tag] = 0;
      expect_any[tag] = 1'b0;
      expect_seen[tag] = 1'b0;
      expect_cycle[tag] = 0;
      read_open[tag] = 1'b0;
      response_seen[tag] = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      param[i] = 0;
    end
    offset_count = 0;
    pattern_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      stall_count[lane] = 0;
      stall_next[lane] = 0;
    end
    rst_count = 0;
    ready_count = 0;
    table_count = 0;
    file_count = 0;
    file_next = 0;
    sample_count = 0;
  endfunction

  // all ports with random payload, owners, offsets and skews, described by the bench itself;
  // GCC records of frames 4 to last_record - 1 are required
  task automatic setup_ports(int last_record);
    int clients [8];
    for (int p = 0; p < PORTS; p++) begin
      port_seed[p] = $urandom_range(0, 65535);
      mfas_base[p] = $urandom_range(0, 255);
      omfi_base[p] = $urandom_range(0, 239);
      port_base[p] = 860 + $urandom_range(0, 59);
      for (int i = 0; i < 8; i++) begin
        clients[i] = $urandom_range(0, 79);
      end
      for (int k = 0; k < SLOTS; k++) begin
        owners_init[p][k] = $urandom_range(0, 4) == 0 ? OWNER_NONE : 7'(clients[$urandom_range(0, 7)]);
        msi_table[p][0][k] = {1'b0, owners_init[p][k]};
      end
      lane_phase[4 * p] = $urandom_range(0, 299);
      for (int s = 0; s < 4; s++) begin
        lane_offset[4 * p + s] = $urandom_range(0, 15);
        lane_skew[4 * p + s] = $urandom_range(0, 40);
        lane_type[4 * p + s] = 0;
        lane_phase[4 * p + s] = lane_phase[4 * p];
      end
      for (int f = 0; f < FRAMES; f++) begin
        mfas_of[p][f] = 8'(mfas_base[p] + f);
        omfi_of[p][f] = (omfi_base[p] + f) % 240;
        frame_phase[p][f] = omfi_of[p][f] % 20;
        frame_status[p][f] = f < 4 ? 2'd0 : (f < 6 ? 2'd2 : 2'd1);
      end
      for (int f = 2; f < FRAMES; f++) begin
        for (int s = 0; s < 4; s++) begin
          gcc_expect[p][gcc_count[p]] = gcc_record(p, s, f);
          gcc_required[p][gcc_count[p]] = f >= 4 && f < last_record;
          gcc_frame[p][gcc_count[p]] = f;
          gcc_count[p]++;
        end
      end
      table_cycle[table_count] = 0;
      table_port[table_count] = p;
      table_count++;
    end
  endtask

  // run 1: all ports at full load
  task automatic setup_workload();
    int tag;
    setup_ports(9);
    end_cycle = 13200;
    latency_from = 7200;
    latency_to = 7200 + 4 * 1200;

    // alarms, status and deskew counter of every port after the measurement
    tag = 1;
    for (int p = 0; p < PORTS; p++) begin
      file_cycle[file_count] = latency_to + 100 + 90 * p;
      file_word[file_count] = command_word(2, p, 12'h003, tag, 0);
      expect_kind[tag] = 1;
      expect_value[tag] = 0;
      expect_mask[tag] = 32'hFFFF_FFFF;
      expect_cycle[tag] = file_cycle[file_count];
      file_count++;
      tag++;
      file_cycle[file_count] = latency_to + 130 + 90 * p;
      file_word[file_count] = command_word(2, p, 12'h002, tag, 0);
      expect_kind[tag] = 1;
      expect_value[tag] = 32'h0000_03FF;
      expect_mask[tag] = 32'hFFFF_1FFF;
      expect_cycle[tag] = file_cycle[file_count];
      file_count++;
      tag++;
      file_cycle[file_count] = latency_to + 160 + 90 * p;
      file_word[file_count] = command_word(2, p, 12'h80C, tag, 0);
      expect_kind[tag] = 2;
      expect_value[tag] = 0;
      expect_high[tag] = 0;
      expect_cycle[tag] = file_cycle[file_count];
      file_count++;
      tag++;
    end
  endtask

  // run 9: host_in_valid and host_out_ready random in every cycle, with reads that each count
  // once and writes that are read back
  logic [6:0] owner_written_value [PORTS][SLOTS];
  int         stream_tag;

  task automatic setup_host_stream();
    setup_ports(6);
    end_cycle = 7000;
    valid_random = 1'b1;
    ready_random = 1'b1;
    ready_low_quarters = 2;
    gcc_strict = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        owner_written_value[p][k] = owners_init[p][k];
      end
    end
    stream_tag = 1;
  endtask

  task automatic stream_read(int target, int address, logic [31:0] value);
    while (read_open[stream_tag] || expect_kind[stream_tag] != 0 && !expect_seen[stream_tag]) begin
      stream_tag = stream_tag % 12'hAFF + 1;
    end
    expect_kind[stream_tag] = 1;
    expect_value[stream_tag] = value;
    expect_mask[stream_tag] = 32'hFFFF_FFFF;
    expect_any[stream_tag] = 1'b1;
    expect_seen[stream_tag] = 1'b0;
    void'(push_command(command_word(2, target, address, stream_tag, 0), now));
    stream_tag = stream_tag % 12'hAFF + 1;
  endtask

  task automatic host_stream_traffic();
    int          port;
    int          slot;
    logic [31:0] value;
    tasks_open++;

    // the PSI check stays off, since the expected payload type and owners change
    for (int p = 0; p < PORTS; p++) begin
      void'(push_command(command_word(1, p, 12'h001, 0, 32'h2), now));
    end
    while (now < end_cycle - 600) begin
      if (commands.size() < 3) begin
        port = $urandom_range(0, PORTS - 1);
        slot = $urandom_range(0, SLOTS - 1);
        value = $urandom();
        case ($urandom_range(0, 7))
          0, 1: begin
            stream_read(port, 12'h100 + 12'h080 * $urandom_range(0, 1) + slot,
                        {25'b0, owner_written_value[port][slot]});
          end
          2: begin
            // the first write repeats the entry, so that the tag check never sees three owners in
            // one window, and a lost or late second write is still read back as wrong
            void'(push_command(command_word(1, port, 12'h100 + slot, 0, {value[31:7], owner_written_value[port][slot]}),
                               now));
            void'(push_command(command_word(1, port, 12'h100 + slot, 0, value), now));
            owner_written_value[port][slot] = value[6:0];
            stream_read(port, 12'h100 + 12'h080 * $urandom_range(0, 1) + slot, {25'b0, value[6:0]});
          end
          3: begin
            void'(push_command(command_word(1, port, 12'h004, 0, value), now));
            stream_read(port, 12'h004, {24'b0, value[7:0]});
          end
          4: begin
            stream_read(port, 12'h800 + $urandom_range(0, EVENTS - 1), 32'h0);
          end
          5: begin
            stream_read(port, 12'h810 + $urandom_range(0, 12'h7EF), 32'h0);
          end
          6: begin
            stream_read(8, 12'h010 + port, 32'h0);
          end
          default: begin
            stream_read(8, 12'h000, 32'h4F48_5401);
          end
        endcase
      end
      @(tick);
    end
    tasks_open--;
  endtask

  // PSI reads where a soft reset ends. No FEC traffic is sent, so nothing is captured and the
  // PSI table holds the same bytes for the whole run.
  localparam int ANSWER_CYCLES = 250;
  localparam int SOFT_RESET_HOLD = 40;
  localparam logic [31:0] TOP_ID_VALUE = 32'h4F48_5401;

  function automatic void setup_quiet(int cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      stall_from[lane][0] = 0;
      stall_until[lane][0] = cycles + 40000;
      stall_count[lane] = 1;
    end
    end_cycle = cycles;
  endfunction

  function automatic logic [63:0] read_word(int target, int address);
    return command_word(2, target, address, next_tag(), 0);
  endfunction

  // A read that is never answered holds every later command, so the run ends at the first one.
  task automatic await_answer(logic [63:0] word, string what, output logic [31:0] data);
    int deadline;
    deadline = now + ANSWER_CYCLES;
    while (!response_seen[word[43:32]] && now < deadline) begin
      @(tick);
    end
    if (!response_seen[word[43:32]]) begin
      fail($sformatf("%s: read of %0d:%03h not answered within %0d cycles, host_in_ready %0d", what, word[59:56],
                     word[55:44], ANSWER_CYCLES, host_in_ready));
      finish_run();
      // no tick follows the end of a run
      @(tick);
    end
    data = response_data[word[43:32]];
  endtask

  // Words queued together while the host port is idle are taken on consecutive cycles, and the
  // first few of them (consecutive) must be. Every read among them is answered in turn.
  task automatic send_group(logic [63:0] words [$], int consecutive, string what, output logic [31:0] data [$]);
    int          ids [$];
    logic [31:0] value;
    foreach (words[i]) begin
      ids.push_back(push_command(words[i], now));
    end
    data.delete();
    foreach (words[i]) begin
      if (words[i][63:60] == 4'd2) begin
        await_answer(words[i], what, value);
        data.push_back(value);
      end
    end
    for (int i = 1; i < consecutive; i++) begin
      if (taken_at[ids[i]] != taken_at[ids[0]] + i) begin
        fail($sformatf("%s: word %0d of the sequence taken %0d cycles after the first", what, i,
                       taken_at[ids[i]] - taken_at[ids[0]]));
      end
    end
  endtask

  // One case on each of ports 0 to 4: a PSI read in the cycle after SOFT_RST is set, one
  // command ahead of its release, in the cycle after the release and two commands after it,
  // and a CTRL read in the cycle after the release. A TOP_ID read follows each.
  localparam int RELEASE_CASES = 5;

  task automatic psi_soft_reset_reads();
    int          address;
    int          taken;
    logic [31:0] captured;
    logic [31:0] data [$];
    logic [63:0] words [$];
    logic [63:0] set_word;
    logic [63:0] release_word;
    string       what;
    tasks_open++;
    for (int port = 0; port < RELEASE_CASES; port++) begin
      address = 12'h200 + 85 * port;
      set_word = command_word(1, port, 12'h001, 0, 32'h7);
      release_word = command_word(1, port, 12'h001, 0, 32'h6);

      // captured bytes, read outside soft reset
      captured = 32'h0;
      if (port < 4) begin
        host_read(port, address, now, captured, taken);
      end

      if (port > 0) begin
        host_write(port, 12'h001, 32'h7, now, taken);
        wait_until(taken + SOFT_RESET_HOLD);
      end
      case (port)
        0: begin
          what = "PSI read in the cycle after SOFT_RST is set";
          words = {set_word, read_word(port, address), read_word(8, 12'h000)};
        end
        1: begin
          what = "PSI read one command ahead of the release of SOFT_RST";
          words = {read_word(port, address), release_word, read_word(8, 12'h000)};
        end
        2: begin
          what = "PSI read in the cycle after the release of SOFT_RST";
          words = {release_word, read_word(port, address), read_word(8, 12'h000)};
        end
        3: begin
          what = "PSI read two commands after the release of SOFT_RST";
          words = {release_word, command_word(1, port, 12'h004, 0, 32'h22), read_word(port, address),
                   read_word(8, 12'h000)};
        end
        default: begin
          what = "CTRL read in the cycle after the release of SOFT_RST";
          words = {release_word, read_word(port, 12'h001), read_word(8, 12'h000)};
        end
      endcase
      what = $sformatf("port %0d %s", port, what);
      send_group(words, port == 3 ? 3 : 2, what, data);

      if (port == 1 && data[0] != 32'h0) begin
        fail($sformatf("%s: %h, expected 0 in soft reset", what, data[0]));
      end else if (port == 4 && data[0] != 32'h6) begin
        fail($sformatf("%s: %h, expected 6", what, data[0]));
      end else if (port != 1 && port != 4 && data[0] != 32'h0 && data[0] != captured) begin
        fail($sformatf("%s: %h, expected 0 or the captured %h", what, data[0], captured));
      end
      if (data[1] != TOP_ID_VALUE) begin
        fail($sformatf("%s: TOP_ID read behind it returned %h", what, data[1]));
      end

      if (port == 0) begin
        wait_until(now + SOFT_RESET_HOLD);
        host_write(port, 12'h001, 32'h6, now, taken);
      end
      wait_until(now + SOFT_RESET_HOLD);
    end
    tasks_open--;
  endtask

  // BIST on every port, with SOFT_RST released while it runs, so that the soft reset ends
  // with BIST, and back-to-back PSI reads of the port across that end. The reads of each port
  // start one cycle later after its BIST start than those of the port before, and 12 cycles
  // later again in the second round, so that on ports of equal latency the end meets the read
  // round trip (8 to 10 cycles through the top) at a different cycle in every crossing.
  localparam int BIST_ROUNDS = 2;
  localparam int ROUND_SHIFT = 12;
  localparam int BIST_SPACING = 180;
  localparam int STREAM_LEAD = 20;
  localparam int STREAM_TRAIL = 60;

  task automatic psi_bist_end_reads();
    int          started [PORTS];
    int          base;
    int          taken;
    int          shift;
    int          stop;
    bit          busy;
    logic [31:0] data;
    logic [63:0] words [$];
    string       what;
    tasks_open++;
    for (int round = 0; round < BIST_ROUNDS; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        host_write(p, 12'h001, 32'h7, now, taken);
      end
      wait_until(taken + SOFT_RESET_HOLD);

      // start, then release SOFT_RST once BIST is seen busy
      base = now;
      for (int p = 0; p < PORTS; p++) begin
        host_write(8, 12'h001, 32'(1) << p, base + BIST_SPACING * p, started[p]);
        busy = 1'b0;
        for (int i = 0; i < 8 && !busy; i++) begin
          host_read(8, 12'h010 + p, now, data, taken);
          busy = data[0];
        end
        if (!busy) begin
          fail($sformatf("BIST_STATUS[%0d] never busy after its start", p));
        end
        host_write(p, 12'h001, 32'h6, now, taken);
        host_read(p, 12'h002, now, data, taken);
        if (data[12:11] != 2'b11) begin
          fail($sformatf("port %0d STATUS %h after SOFT_RST is released during BIST, expected soft reset and BIST busy",
                         p, data));
        end
      end

      // reads across each end of BIST
      for (int p = 0; p < PORTS; p++) begin
        shift = ROUND_SHIFT * round + p;
        if (now > started[p] + BIST_CYCLES - STREAM_LEAD + shift) begin
          fail($sformatf("the reads of port %0d start %0d cycles late", p,
                         now - started[p] - BIST_CYCLES + STREAM_LEAD - shift));
        end
        wait_until(started[p] + BIST_CYCLES - STREAM_LEAD + shift);
        stop = started[p] + BIST_CYCLES + STREAM_TRAIL + shift;
        words.delete();
        while (now < stop) begin
          if (commands.size() == 0) begin
            words.push_back(read_word(p, 12'h200 + words.size()));
            void'(push_command(words[words.size() - 1], now));
          end
          @(tick);
        end
        for (int i = 0; i < words.size(); i++) begin
          what = $sformatf("port %0d PSI read %0d of %0d across the end of BIST", p, i + 1, words.size());
          await_answer(words[i], what, data);
          if (data != 32'h0) begin
            fail($sformatf("%s: %h, expected 0", what, data));
          end
        end
        words = {read_word(8, 12'h000)};
        void'(push_command(words[0], now));
        await_answer(words[0], $sformatf("TOP_ID read after the reads of port %0d", p), data);
        if (data != TOP_ID_VALUE) begin
          fail($sformatf("TOP_ID read after the reads of port %0d returned %h", p, data));
        end
        host_read(p, 12'h002, now, data, taken);
        if (data[12:11] != 2'b00) begin
          fail($sformatf("port %0d STATUS %h after BIST, expected neither soft reset nor BIST busy", p, data));
        end
        host_read(8, 12'h010 + p, now, data, taken);
        if (data != 32'h2) begin
          fail($sformatf("BIST_STATUS[%0d] is %h after BIST, expected done with no failing memory", p, data));
        end
        host_write(8, 12'h010 + p, 32'h2, now, taken);
      end
    end
    tasks_open--;
  endtask

  // run 10: shift with random scan data and clock gates open, then every chain judged at its pins
  localparam int SHIFT_CYCLES = 2000;
  localparam int CHAIN_LIMIT = 450;
  localparam int SHIFT_FLUSH = CHAIN_LIMIT + 10;
  localparam int PORT_CHAIN_BITS = 8 * PORT_SCAN_CHAINS;
  localparam int TOP_CHAINS_LATE = 4;

  logic [CHAINS-1:0] shift_in [SHIFT_CYCLES];
  logic [CHAINS-1:0] shift_out [SHIFT_CYCLES];

  // phases as in the shift phase plan: a port pair per phase, and the top chains that are not
  // on phase 0 come last, four to each later phase
  function automatic int chain_phase(int i);
    int late;
    if (i < PORT_CHAIN_BITS) begin
      return i / (2 * PORT_SCAN_CHAINS);
    end
    late = i - (CHAINS - 3 * TOP_CHAINS_LATE);
    return late < 0 ? 0 : 1 + late / TOP_CHAINS_LATE;
  endfunction

  // Delay in shift cycles after which scan_out follows scan_in, with flip set where it follows
  // inverted. 0 where scan_out holds the constant flip, -1 where it does neither.
  function automatic int chain_delay(int i, output bit flip);
    bit same;
    flip = shift_out[SHIFT_FLUSH][i];
    same = 1'b1;
    for (int t = SHIFT_FLUSH; t < SHIFT_CYCLES && same; t++) begin
      same = shift_out[t][i] == flip;
    end
    if (same) begin
      return 0;
    end
    for (int d = 1; d <= CHAIN_LIMIT; d++) begin
      flip = shift_out[SHIFT_FLUSH][i] ^ shift_in[SHIFT_FLUSH - d][i];
      same = 1'b1;
      for (int t = SHIFT_FLUSH; t < SHIFT_CYCLES && same; t++) begin
        same = shift_out[t][i] == (shift_in[t - d][i] ^ flip);
      end
      if (same) begin
        return d;
      end
    end
    return -1;
  endfunction

  // A chain passes its retiming stages, 2k + 1 flops on phase k, and its own flops, at most 450
  // in all. Its own flops may invert, the stages never do. A partition chain holds at least one
  // flop, or it is a stub with a constant output, and the two partitions of a phase have the
  // same chains behind the same stages, so their pins must behave alike.
  function automatic void judge_chains();
    int delay [CHAINS];
    bit flip [CHAINS];
    int stages;
    int following;
    int longest;
    for (int i = 0; i < CHAINS; i++) begin
      delay[i] = chain_delay(i, flip[i]);
    end
    following = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      stages = 2 * chain_phase(i) + 1;
      if (delay[i] > 0) begin
        following++;
        longest = delay[i] > longest ? delay[i] : longest;
      end
      if (delay[i] < 0) begin
        fail($sformatf("scan_out[%0d] neither follows scan_in[%0d] within %0d shift cycles nor holds a constant", i,
                       i, CHAIN_LIMIT));
      end else if (i >= PORT_CHAIN_BITS && delay[i] == 0) begin
        fail($sformatf("top chain scan_out[%0d] holds %0d and does not follow scan_in[%0d]", i, flip[i], i));
      end else if (delay[i] > 0 && delay[i] < stages + (i < PORT_CHAIN_BITS ? 1 : 0)) begin
        fail($sformatf("scan_out[%0d] follows scan_in[%0d] after %0d shift cycles, fewer than its %0d retiming stages",
                       i, i, delay[i], stages));
      end else if (delay[i] == stages && flip[i]) begin
        fail($sformatf("scan_out[%0d] returns scan_in[%0d] inverted through its retiming stages alone", i, i));
      end
      if (i < PORT_CHAIN_BITS && (i / PORT_SCAN_CHAINS) % 2 == 1 &&
          (delay[i] != delay[i - PORT_SCAN_CHAINS] || flip[i] != flip[i - PORT_SCAN_CHAINS])) begin
        fail($sformatf("scan_out[%0d] (delay %0d, %0d) differs from scan_out[%0d] of the other partition on its phase (delay %0d, %0d)",
                       i, delay[i], flip[i], i - PORT_SCAN_CHAINS, delay[i - PORT_SCAN_CHAINS],
                       flip[i - PORT_SCAN_CHAINS]));
      end
    end
    $display("note: shift: %0d chains follow scan_in, the longest after %0d cycles, and %0d hold a constant", following,
             longest, CHAINS - following);
  endfunction

  task automatic run_shift();
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    clock_on = 1'b1;
    repeat (20) @(posedge clk_sys);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_sys);
    clock_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #20;
    scan_on = 1'b1;
    $display("FIGURE power_from_ns %0d", $rtoi($realtime) + 50);
    for (int i = 0; i < SHIFT_CYCLES; i++) begin
      @(negedge scan_clk);
      now = i;
      shift_out[i] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = 1'($urandom_range(0, 1));
      end
      shift_in[i] = scan_in;
      for (int p = 0; p < PORTS; p++) begin
        fec_data[p] = {16{$urandom()}};
      end
    end
    $display("FIGURE power_to_ns %0d", $rtoi($realtime));
    $display("FIGURE shift_cycles %0d", SHIFT_CYCLES);
    scan_on = 1'b0;
    judge_chains();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // stand-alone partition: one access per cycle at most, and nothing after a read until its
  // data is due, as the top sends them
  int          script_count;
  int          script_cycle [PARTITION_ACCESSES];
  bit          script_write [PARTITION_ACCESSES];
  logic [10:0] script_addr [PARTITION_ACCESSES];
  logic [31:0] script_data [PARTITION_ACCESSES];
  logic [31:0] script_mask [PARTITION_ACCESSES];
  int          script_first [PARTITION_ACCESSES];
  int          script_last [PARTITION_ACCESSES];
  bit          script_soft [PARTITION_ACCESSES];
  int          script_next;
  int          partition_cycle;
  int          partition_read;
  int          partition_due_first;
  int          partition_due_last;
  int          partition_answers;
  int          partition_psi_answers;
  int          partition_soft_answers;
  logic [31:0] partition_held;

  function automatic void partition_script(int accesses);
    logic [2:0]  ctrl;
    logic [7:0]  payload_type;
    logic [6:0]  owner [SLOTS];
    int          soft_changed;
    bit          soft_settled;
    int          t;
    int          choice;
    bit          readback;
    int          read_kind;
    int          slot;
    logic [10:0] address;
    logic [31:0] value;
    ctrl = 3'b110;
    payload_type = 8'h22;
    for (int k = 0; k < SLOTS; k++) begin
      owner[k] = OWNER_NONE;
    end
    soft_changed = 0;
    t = 30;
    readback = 1'b0;
    for (int i = 0; i < accesses; i++) begin
      // a write is often read back in the next cycle, where the read must see it
      choice = readback ? 20 : $urandom_range(0, 19);
      if (!readback) begin
        slot = $urandom_range(0, SLOTS - 1);
      end
      value = $urandom();
      soft_settled = t - soft_changed >= SOFT_RESET_SETTLE;
      script_cycle[i] = t;
      script_write[i] = choice < 7;
      script_data[i] = value;
      script_mask[i] = '1;
      script_first[i] = CFG_READ_CYCLES;
      script_last[i] = CFG_READ_CYCLES;
      script_soft[i] = 1'b0;
      case (choice)
        0, 1: begin
          address = 11'h001;
          if (value[0] != ctrl[0]) begin
            soft_changed = t;
          end
          ctrl = value[2:0];
        end
        2: begin
          address = 11'h004;
          payload_type = value[7:0];
        end
        3, 4, 5: begin
          address = 11'h100 + slot;
          owner[slot] = value[6:0];
        end
        6: begin
          case ($urandom_range(0, 4))
            0: address = 11'h000;
            1: address = 11'h002;
            2: address = 11'h180 + slot;
            3: address = 11'h200 + 11'($urandom_range(0, 255));
            default: address = 11'($urandom_range(5, 255));
          endcase
        end
        default: begin
          case (readback ? read_kind : $urandom_range(0, 9))
            0: begin
              address = 11'h000;
              script_data[i] = 32'h4F48_5001;
            end
            1: begin
              address = 11'h001;
              script_data[i] = {29'b0, ctrl};
            end
            2: begin
              address = 11'h002;
              script_data[i] = {20'b0, ctrl[0], 11'b0};
              if (!soft_settled) begin
                script_mask[i] = ~32'h0000_0800;
              end
            end
            3: begin
              address = 11'h003;
              script_data[i] = 32'h0;
            end
            4: begin
              address = 11'h004;
              script_data[i] = {24'b0, payload_type};
            end
            5: begin
              address = 11'h100 + slot;
              script_data[i] = {25'b0, owner[slot]};
            end
            6: begin
              address = 11'h180 + slot;
              script_data[i] = {25'b0, owner[slot]};
            end
            7, 8: begin
              // A read in soft reset is answered early with 0. Near a change of SOFT_RST either
              // answer may come, and the table's content is not known outside soft reset.
              address = 11'h200 + 11'($urandom_range(0, 255));
              script_data[i] = 32'h0;
              script_first[i] = ctrl[0] || !soft_settled ? PSI_SOFT_READ_FIRST : PSI_READ_FIRST;
              script_last[i] = PSI_READ_LAST;
              script_soft[i] = ctrl[0] && soft_settled;
              if (!script_soft[i]) begin
                script_mask[i] = 32'h0;
              end
            end
            default: begin
              address = $urandom_range(0, 1) ? 11'h100 + 11'($urandom_range(SLOTS, 127)) :
                                               11'($urandom_range(5, 255));
              script_data[i] = 32'h0;
            end
          endcase
        end
      endcase
      script_addr[i] = address;
      readback = 1'b0;
      if (script_write[i]) begin
        readback = $urandom_range(0, 1) && choice < 6;
        read_kind = choice < 2 ? 1 : (choice == 2 ? 4 : 5 + $urandom_range(0, 1));
        t += readback ? 1 : $urandom_range(1, 3);
      end else begin
        t += (address[10:8] == 3'h2 ? PSI_READ_LAST : CFG_READ_CYCLES) + $urandom_range(1, 3);
      end
    end
    script_count = accesses;
    script_next = 0;
    partition_cycle = 0;
    partition_read = -1;
    partition_answers = 0;
    partition_psi_answers = 0;
    partition_soft_answers = 0;
  endfunction

  always @(posedge partition_clk) begin
    int r;

    // cfg_rvalid exactly when the open read is due, and cfg_rdata held otherwise
    r = partition_read;
    if (partition_cycle < 20) begin
      // nothing is judged before the reset has acted
    end else if (partition_rvalid) begin
      if (r < 0) begin
        fail($sformatf("partition cycle %0d: cfg_rvalid with no read open", partition_cycle));
      end else if (partition_cycle < partition_due_first || partition_cycle > partition_due_last) begin
        fail($sformatf("partition cycle %0d: read of %03h answered %0d cycles after its request", partition_cycle,
                       script_addr[r], partition_cycle - script_cycle[r]));
      end else if (((partition_rdata ^ script_data[r]) & script_mask[r]) != 0) begin
        fail($sformatf("partition cycle %0d: read of %03h: %h, expected %h under mask %h", partition_cycle,
                       script_addr[r], partition_rdata, script_data[r], script_mask[r]));
      end else if (script_addr[r][10:8] == 3'h2 && partition_cycle - script_cycle[r] < PSI_READ_FIRST &&
                   partition_rdata != 32'h0) begin
        fail($sformatf("partition cycle %0d: read of %03h answered early with %h rather than 0", partition_cycle,
                       script_addr[r], partition_rdata));
      end
      if (r >= 0) begin
        partition_answers++;
        partition_psi_answers += script_addr[r][10:8] == 3'h2;
        partition_soft_answers += script_soft[r];
      end
      partition_read = -1;
      partition_held = partition_rdata;
    end else begin
      if (r >= 0 && partition_cycle >= partition_due_last) begin
        fail($sformatf("partition cycle %0d: read of %03h not answered %0d cycles after its request", partition_cycle,
                       script_addr[r], partition_cycle - script_cycle[r]));
        partition_read = -1;
      end
      if (partition_answers > 0 && partition_rdata !== partition_held) begin
        fail($sformatf("partition cycle %0d: cfg_rdata changed from %h to %h between reads", partition_cycle,
                       partition_held, partition_rdata));
        partition_held = partition_rdata;
      end
    end

    // next cycle
    partition_rst_n <= partition_cycle + 1 >= 20;
    partition_valid <= 1'b0;
    partition_write <= 1'b0;
    partition_addr <= 11'($urandom());
    partition_wdata <= $urandom();
    if (script_next < script_count && script_cycle[script_next] == partition_cycle + 1) begin
      partition_valid <= 1'b1;
      partition_write <= script_write[script_next];
      partition_addr <= script_addr[script_next];
      partition_wdata <= script_data[script_next];
      if (!script_write[script_next]) begin
        partition_read = script_next;
        partition_due_first = partition_cycle + 1 + script_first[script_next];
        partition_due_last = partition_cycle + 1 + script_last[script_next];
      end
      script_next++;
    end
    if (script_next == script_count && partition_read < 0 && partition_cycle > 40) begin
      partition_on = 1'b0;
    end
    partition_cycle++;
  end

  // end of a run

  function automatic void finish_run();
    real figure;
    for (int p = 0; p < PORTS; p++) begin
      board_final(p);
      for (int i = gcc_next[p]; i < gcc_count[p]; i++) begin
        if (gcc_required[p][i]) begin
          fail($sformatf("port %0d GCC record %h of frame %0d never returned", p, gcc_expect[p][i], gcc_frame[p][i]));
          break;
        end
      end
    end
    for (int tag = 1; tag < 12'hB00; tag++) begin
      if (expect_kind[tag] != 0 && expect_kind[tag] != 3 && !expect_seen[tag]) begin
        fail($sformatf("read with tag %0d never answered", tag));
      end
    end
    if (read_order.size() > 0) begin
      fail($sformatf("%0d reads never answered, the oldest with tag %0d", read_order.size(), read_order[0]));
    end
    if (test_name == "resets") begin
      if (script_next < script_count || partition_answers == 0) begin
        fail("the stand-alone partition did not finish its accesses");
      end
      $display("note: stand-alone partition answered %0d reads, %0d of the PSI table, %0d of these in soft reset",
               partition_answers, partition_psi_answers, partition_soft_answers);
    end
    $display("note: host stream: %0d words in, %0d out, input buffer full %0d times, %0d responses timed exactly",
             stream_words_in, stream_words_out, stream_full, stream_timed);
    $display("note: %0d payload words and %0d GCC records checked", words_seen,
             gcc_seen[0] + gcc_seen[1] + gcc_seen[2] + gcc_seen[3] + gcc_seen[4] + gcc_seen[5] + gcc_seen[6] +
             gcc_seen[7]);
    if (measuring) begin
      figure = real'(words_window) / real'(latency_to - latency_from);
      $display("FIGURE payload_words_per_cycle %0.3f", figure);
      $display("FIGURE latency_over_skew_cycles %0d", latency_worst);
      $display("FIGURE power_from_ns %0d", $rtoi((latency_from + 20) * period_ns));
      $display("FIGURE power_to_ns %0d", $rtoi(latency_to * period_ns));
      if (figure < 25.3) begin
        fail($sformatf("throughput %0.3f words per cycle is below 25.3", figure));
      end
      if (latency_worst > 11) begin
        fail($sformatf("latency %0d cycles over the skew is above 11", latency_worst));
      end
    end
    $display("FIGURE cycles %0d", now);
    running = 1'b0;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  task automatic end_of_run();
    wait_until(end_cycle);
    while ((file_next < file_count || commands.size() > 0 || current_pending || open_reads() > 0 || tasks_open > 0) &&
           now < end_cycle + 20000) begin
      @(tick);
    end
    repeat (20) @(tick);
    finish_run();
  endtask

  function automatic int open_reads();
    int count;
    count = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      count += read_open[tag];
    end
    return count;
  endfunction

  initial begin
    period_ns = 0.968;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    errors = 0;
    now = 0;
    running = 1'b0;
    finished = 1'b0;
    clock_on = 1'b0;
    scan_on = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_dly_sel = DELAY_SELECT_TYPICAL;
    scan_in = '0;
    partition_on = 1'b0;
    partition_rst_n = 1'b0;
    partition_valid = 1'b0;
    partition_write = 1'b0;
    partition_addr = '0;
    partition_wdata = '0;
    script_count = 0;
    script_next = 0;
    host_in_data = '0;
    host_in_valid = 1'b0;
    host_in_last = 1'b0;
    host_out_ready = 1'b0;
    current.word = '0;
    current.id = 0;
    current.cycle = 0;
    command_ids = 0;
    reactive_tag = 0;
    gap_left = 0;
    stress_on = 1'b0;
    ready_random = 1'b0;
    ready_low_quarters = 1;
    valid_random = 1'b0;
    current_pending = 1'b0;
    gcc_strict = 1'b0;
    ready_hold = 1'b0;
    buffer_clear();
    ready_before = 1'b0;
    out_valid_before = 1'b0;
    out_ready_before = 1'b0;
    out_shown = 0;
    stream_words_in = 0;
    stream_words_out = 0;
    stream_full = 0;
    stream_timed = 0;
    words_seen = 0;
    words_window = 0;
    latency_worst = 0;
    tasks_open = 0;
    latency_from = 0;
    latency_to = 0;
    measuring = 1'b0;
    directed = 1'b0;
    rst_low_since = -100;
    packet_open = 1'b0;
    read_next = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      fec_data[p] = '0;
      fec_valid[p] = 4'h0;
      port_seed[p] = 0;
      mfas_base[p] = 0;
      omfi_base[p] = 0;
      port_base[p] = 300;
      for (int k = 0; k < SLOTS; k++) begin
        owners_init[p][k] = OWNER_NONE;
        live_owner[p][k] = OWNER_NONE;
        alt_owner[p][k] = OWNER_NONE;
        alt_until[p][k] = -1000;
        for (int t = 0; t < TABLES; t++) begin
          msi_table[p][t][k] = 8'h7F;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = 0;
      lane_offset[lane] = 0;
      lane_type[lane] = 0;
      lane_phase[lane] = 0;
      lane_raw[lane] = 0;
      for (int i = 0; i < 4; i++) begin
        lane_bip[lane][i] = 8'h00;
      end
    end
    clear_description();

    if (test_name == "shift") begin
      run_shift();
    end else if (test_name == "workload") begin
      setup_workload();
      measuring = 1'b1;
    end else if (test_name == "host_stream") begin
      setup_host_stream();
    end else if (test_name == "psi_soft_reset") begin
      setup_quiet(600);
    end else if (test_name == "psi_bist_end") begin
      setup_quiet(8000);
    end else begin
      directed = 1'b1;
      load_case(test_name);
      check_sample();
    end
    if (test_name != "shift") begin
      start_run();
    end
  end

  task automatic start_run();
    partition_script(test_name == "resets" ? PARTITION_ACCESSES : 0);
    partition_on = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_q[lane] = port_base[lane / 4] - lane_skew[lane];
      lane_previous[lane] = next_word(lane, lane_q[lane] - 1);
    end
    $display("note: run %s, seed %0d, %0d cycles", test_name, seed, end_cycle);

    // the first reset, long enough for every clock and pipeline
    clock_on = 1'b1;
    repeat (24) @(posedge clk_sys);
    rst_n <= 1'b1;
    host_out_ready <= 1'b1;
    @(posedge clk_sys);
    running = 1'b1;

    fork
      end_of_run();
    join_none
    if (test_name == "workload") begin
      fork
        workload_reads();
      join_none
    end
    if (test_name == "host_stream") begin
      fork
        host_stream_traffic();
      join_none
    end
    if (test_name == "psi_soft_reset") begin
      fork
        psi_soft_reset_reads();
      join_none
    end
    if (test_name == "psi_bist_end") begin
      fork
        psi_bist_end_reads();
      join_none
    end
    if (test_name == "gcc_bist") begin
      fork
        gcc_scenario();
        bist_scenario();
      join_none
    end
    if (test_name == "bip_psi_host") begin
      fork
        bisect_counter();
        bisect_alarm();
        begin
          wait_until(param[7] >> 32);
          stress_on = 1'b1;
          wait_until(param[7] & 64'hFFFF_FFFF);
          stress_on = 1'b0;
        end
        begin
          wait_until(param[1] >> 32);
          ready_random = 1'b1;
          wait_until(param[1] & 64'hFFFF_FFFF);
          ready_random = 1'b0;
        end
      join_none
    end
  endtask

endmodule
