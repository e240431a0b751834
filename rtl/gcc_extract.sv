module gcc_extract
  import ohp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_rst,

  input  logic         ds_valid,
  input  logic [511:0] ds_data,
  input  logic [9:0]   ds_word,
  input  logic [7:0]   ds_mfas,
  input  logic         ds_run,
  input  logic         gcc_enable,

  output logic [8:0]   gcc_level,
  input  logic         gcc_pop,
  input  logic         gcc_hold,
  output logic         gcc_valid,
  output logic [63:0]  gcc_data,
  output logic         gcc_idle,
  output logic         evt_gcc_drop,

  input  logic         sp64_bist_en,
  input  logic         sp64_bist_ce,
  input  logic         sp64_bist_we,
  input  logic [7:0]   sp64_bist_addr,
  input  logic [63:0]  sp64_bist_wdata,
  output logic [63:0]  sp64_rdata
);

  localparam logic [9:0] GCC_WORD = 10'(3 * ROW_WORDS);

  logic              flush_pending;
  logic              write_rst_n;
  logic              read_clear;

  logic              word_first;
  logic              word_gcc;
  logic              frame_whole;
  logic              capture;
  logic [SLICES-1:0][15:0] gcc0_bytes;
  logic [SLICES-1:0][31:0] gcc12_bytes;
  logic [7:0]        record_mfas;

  logic              write_busy;
  logic [1:0]        write_slice;
  logic              write_try;
  logic              write_issue;
  logic [7:0]        write_address;
  logic [63:0]       record;
  logic              queue_full;

  logic              read_waiting;
  logic              read_waiting_next;
  logic              read_issue;
  logic              read_done;
  logic [7:0]        read_address;

  // reset of each side
  // The write side stays in reset until a pending flush is done, so that no
  // record lands behind the records of the open packet.
  assign write_rst_n = rst_n & ~soft_rst & ~flush_pending;
  assign read_clear = (soft_rst | flush_pending) & ~gcc_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= gcc_hold & (soft_rst | flush_pending);
    end
  end

  // frame tracking
  assign word_first = ds_valid & (ds_word == '0);
  assign word_gcc = ds_valid & (ds_word == GCC_WORD);
  assign capture = word_gcc & frame_whole & ds_run & gcc_enable;

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      frame_whole <= 1'b0;
    end else if (!ds_run || !gcc_enable) begin
      frame_whole <= 1'b0;
    end else if (word_first) begin
      frame_whole <= 1'b1;
    end else if (word_gcc) begin
      frame_whole <= 1'b0;
    end
  end

  // gcc bytes of the four slices
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (word_first) begin
        gcc0_bytes[s] <= ds_data[128*s + 32 +: 16];
      end
      if (capture) begin
        gcc12_bytes[s] <= ds_data[128*s + 96 +: 32];
      end
    end
    if (capture) begin
      record_mfas <= ds_mfas;
    end
  end

  // record writes, slice 0 first
  // A write waits while a popped record is already one cycle late, so that
  // no record is returned more than one cycle after its normal time.
  assign queue_full = (gcc_level == 9'(GCC_DEPTH));
  assign write_try = write_busy & write_rst_n & ~read_waiting;
  assign write_issue = write_try & ~queue_full;
  assign record = {gcc0_bytes[write_slice], gcc12_bytes[write_slice], record_mfas, 6'b0, write_slice};

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      write_busy <= 1'b0;
      write_slice <= '0;
    end else if (capture) begin
      write_busy <= 1'b1;
      write_slice <= '0;
    end else if (write_try) begin
      write_busy <= (write_slice != 2'(SLICES - 1));
      write_slice <= write_slice + 2'd1;
    end
  end

  // A pop streak holds a write back for at most about 260 cycles, far less
  // than the 956 words from one word 717 to the next. The bench check starts once the
  // partition has seen its reset. In a gate-level top the reset arrives through the top's
  // own registers, which hold their power-up state for the first cycles, and until it
  // arrives this logic holds its own (gatesim of run t16).
`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  assert property (@(posedge clk) disable iff (!reset_seen) !(write_rst_n && capture && write_busy));
`endif

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      write_address <= '0;
    end else if (write_issue) begin
      write_address <= write_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_gcc_drop <= 1'b0;
    end else begin
      evt_gcc_drop <= write_try & queue_full;
    end
  end

  // level
  always_ff @(posedge clk) begin
    if (!rst_n || read_clear) begin
      gcc_level <= '0;
    end else if (write_issue && !gcc_pop) begin
      gcc_level <= gcc_level + 9'd1;
    end else if (!write_issue && gcc_pop) begin
      gcc_level <= gcc_level - 9'd1;
    end
  end

  // reads, behind a write in the same cycle
  assign read_issue = (gcc_pop | read_waiting) & ~write_issue;
  assign read_waiting_next = gcc_pop & (write_issue | read_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_done <= 1'b0;
      gcc_valid <= 1'b0;
    end else begin
      read_waiting <= read_waiting_next;
      read_done <= read_issue;
      gcc_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || read_clear) begin
      read_address <= '0;
    end else if (read_issue) begin
      read_address <= read_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      gcc_data <= sp64_rdata;
    end
  end

  // empty and quiet for bist
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gcc_idle <= 1'b0;
    end else begin
      gcc_idle <= soft_rst & ~gcc_hold & ~read_waiting_next & ~read_issue;
    end
  end

  mem_sp256x64 u_gcc_ram (
    .clk        (clk),
    .ce         (write_issue | read_issue),
    .we         (write_issue),
    .addr       (write_issue ? write_address : read_address),
    .wdata      (record),
    .rdata      (sp64_rdata),
    .bist_en    (sp64_bist_en),
    .bist_ce    (sp64_bist_ce),
    .bist_we    (sp64_bist_we),
    .bist_addr  (sp64_bist_addr),
    .bist_wdata (sp64_bist_wdata)
  );

endmodule
