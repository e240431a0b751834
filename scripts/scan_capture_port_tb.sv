`timescale 1ns/1ps
module scan_capture_port_tb;

  parameter int CHAINS = 1;
  parameter int DEPTH = 1;
  parameter int PATTERNS = 1;
  parameter int FLOPS = 1;
  parameter int GATES = 1;
  parameter int MEMORIES = 1;
  parameter int INPUTS = 1;

  logic              clk;
  logic              shift;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [511:0] fec_data;
  logic [3:0]   fec_valid;
  logic         cfg_valid;
  logic         cfg_write;
  logic [10:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         gcc_pop;
  logic         gcc_hold;
  logic         bist_start;

  logic [CHAINS-1:0] stimulus [(PATTERNS+1)*DEPTH];
  logic [INPUTS-1:0] held [PATTERNS];
  logic [FLOPS-1:0]  state [PATTERNS+1];
  logic [FLOPS-1:0]  flops;
  logic [GATES-1:0]  gates;
  logic [63:0]       outputs [MEMORIES];
  string             work;
  integer            samples;
  integer            loaded;
  integer            captured;
  integer            opened;
  integer            file;

  ohp_port dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .fec_data   (fec_data),
    .fec_valid  (fec_valid),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .gcc_pop    (gcc_pop),
    .gcc_hold   (gcc_hold),
    .bist_start (bist_start),
    .scan_en    (shift),
    .test_mode  (shift),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "scan_capture_state.svh"

  task automatic hold_inputs(input int pattern);
    {bist_start, gcc_hold, gcc_pop, cfg_wdata, cfg_addr, cfg_write, cfg_valid, fec_valid, fec_data} = held[pattern];
  endtask

  task automatic pulse;
    clk = 1'b1;
    #0.484;
    clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("work=%s", work)) begin
      $fatal(1, "usage: +work=DIR [+direct]");
    end
    if ($bits({bist_start, gcc_hold, gcc_pop, cfg_wdata, cfg_addr, cfg_write, cfg_valid, fec_valid, fec_data}) != INPUTS) begin
      $fatal(1, "INPUTS is %0d, the held inputs take another width", INPUTS);
    end
    $readmemb({work, "/stimulus.txt"}, stimulus);
    $readmemb({work, "/held.txt"}, held);
    $readmemb({work, "/state.txt"}, state);

    clk = 1'b0;
    scan_in = '0;
    hold_inputs(0);

    // reference: the loaded state goes straight into the flops, then one clk pulse in func
    if ($test$plusargs("direct")) begin
      captured = $fopen({work, "/captured.txt"}, "w");
      opened = $fopen({work, "/gates.txt"}, "w");
      shift = 1'b0;
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        hold_inputs(pattern);
        load_flops(pattern);
        load_memories(pattern);
        #5;
        read_gates();
        $fwrite(opened, "%b\n", gates);
        pulse();
        #5;
        read_flops();
        $fwrite(captured, "%b\n", flops);
      end
      $fclose(captured);
      $fclose(opened);
      $finish;
    end

    // The flops and macros start from random values, so that no unknown bit is shifted
    // into a macro before the first load is complete.
    samples = $fopen({work, "/samples.txt"}, "w");
    loaded = $fopen({work, "/loaded.txt"}, "w");
    shift = 1'b1;
    load_flops(PATTERNS);
    init_memories();
    #5;

    // One bit a chain goes in before each rising edge, and scan_out is sampled just before
    // that edge. Each window but the last ends in a capture in func.
    for (int window = 0; window <= PATTERNS; window++) begin
      for (int cycle = 0; cycle < DEPTH; cycle++) begin
        scan_in = stimulus[window*DEPTH + cycle];
        #2.5;
        $fwrite(samples, "%b\n", scan_out);
        clk = 1'b1;
        #2.5;
        clk = 1'b0;
      end
      if (window < PATTERNS) begin
        #5;
        shift = 1'b0;
        hold_inputs(window);
        #5;
        read_flops();
        $fwrite(loaded, "%b\n", flops);
        save_memories(window);
        pulse();
        #5;
        shift = 1'b1;
        #5;
      end
    end

    $fclose(samples);
    $fclose(loaded);
    $finish;
  end

endmodule
