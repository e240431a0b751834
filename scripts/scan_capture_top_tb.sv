`timescale 1ns/1ps
module scan_capture_top_tb;

  parameter int CHAINS = 1;
  parameter int DEPTH = 1;
  parameter int PATTERNS = 1;
  parameter int FLOPS = 1;
  parameter int GATES = 1;
  parameter int MEMORIES = 1;
  parameter int INPUTS = 1;

  logic              clk_sys;
  logic              scan_clk;
  logic              test_mode;
  logic              scan_en;
  logic [4:0]        delay_select;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [7:0][511:0] fec_data;
  logic [7:0][3:0]   fec_valid;
  logic [63:0]       host_in_data;
  logic              host_in_valid;
  logic              host_in_last;
  logic              host_out_ready;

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

  ohp_top dut (
    .clk_sys        (clk_sys),
    .scan_clk       (scan_clk),
    .rst_n          (1'b1),
    .fec_p0_data    (fec_data[0]),
    .fec_p0_valid   (fec_valid[0]),
    .fec_p1_data    (fec_data[1]),
    .fec_p1_valid   (fec_valid[1]),
    .fec_p2_data    (fec_data[2]),
    .fec_p2_valid   (fec_valid[2]),
    .fec_p3_data    (fec_data[3]),
    .fec_p3_valid   (fec_valid[3]),
    .fec_p4_data    (fec_data[4]),
    .fec_p4_valid   (fec_valid[4]),
    .fec_p5_data    (fec_data[5]),
    .fec_p5_valid   (fec_valid[5]),
    .fec_p6_data    (fec_data[6]),
    .fec_p6_valid   (fec_valid[6]),
    .fec_p7_data    (fec_data[7]),
    .fec_p7_valid   (fec_valid[7]),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_last   (host_in_last),
    .host_out_ready (host_out_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_dly_sel   (delay_select),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "scan_capture_state.svh"

  task automatic hold_inputs(input int pattern);
    {host_out_ready, host_in_last, host_in_valid, host_in_data, fec_valid, fec_data} = held[pattern];
  endtask

  // scan_clk at 5 ns and half high; scan_in changes and scan_out is sampled on its falling edge
  task automatic shift_cycle(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #2.5;
    scan_clk = 1'b1;
    #2.5;
    scan_clk = 1'b0;
  endtask

  // Capture starts once phase 3, which clocks u_port6 and u_port7, has fallen after the
  // last shift edge. It lags scan_clk by more than the high time, so its edges are counted
  // against those of scan_clk. The clock multiplexers have no glitch protection, so every
  // partition clock must be low while test_mode changes.
  int      shift_edges = 0;
  int      phase3_edges = 0;
  realtime shift_fall;

  always @(posedge scan_clk) shift_edges++;
  always @(negedge scan_clk) shift_fall = $realtime;
  always @(posedge dut.u_port6.clk) if (test_mode) phase3_edges++;

  task automatic enter_func;
    wait (phase3_edges == shift_edges);
    wait (dut.u_port6.clk === 1'b0 && dut.u_port7.clk === 1'b0);
    $display("phase 3 fell %0.3f ns after scan_clk", $realtime - shift_fall);
    check_clocks_low();
    test_mode = 1'b0;
    scan_en = 1'b0;
    #5;
    check_clocks_low();
  endtask

  task automatic check_clocks_low;
    if ({dut.u_port0.clk, dut.u_port1.clk, dut.u_port2.clk, dut.u_port3.clk, dut.u_port4.clk, dut.u_port5.clk,
         dut.u_port6.clk, dut.u_port7.clk} !== 8'd0) begin
      $fatal(1, "a partition clock is not low at %0.3f ns", $realtime);
    end
  endtask

  task automatic pulse;
    clk_sys = 1'b1;
    #0.484;
    clk_sys = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("work=%s", work) || !$value$plusargs("delay_select=%d", delay_select)) begin
      $fatal(1, "usage: +work=DIR +delay_select=VALUE [+direct]");
    end
    if ($bits({host_out_ready, host_in_last, host_in_valid, host_in_data, fec_valid, fec_data}) != INPUTS) begin
      $fatal(1, "INPUTS is %0d, the held inputs take another width", INPUTS);
    end
    $readmemb({work, "/stimulus.txt"}, stimulus);
    $readmemb({work, "/held.txt"}, held);
    $readmemb({work, "/state.txt"}, state);

    // A few shift cycles first release the reset synchronizer, which runs on phase 0 in
    // shift and is on no chain, and clear the retiming flops and lockup latches.
    clk_sys = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    hold_inputs(0);
    #5;
    for (int cycle = 0; cycle < 8; cycle++) begin
      shift_cycle('0);
    end

    // reference: the loaded state goes straight into the flops, then one clk_sys pulse in func
    if ($test$plusargs("direct")) begin
      captured = $fopen({work, "/captured.txt"}, "w");
      opened = $fopen({work, "/gates.txt"}, "w");
      enter_func();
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
    #5;
    load_flops(PATTERNS);
    init_memories();
    #5;

    // each window but the last ends in a capture in func
    for (int window = 0; window <= PATTERNS; window++) begin
      for (int cycle = 0; cycle < DEPTH; cycle++) begin
        $fwrite(samples, "%b\n", scan_out);
        shift_cycle(stimulus[window*DEPTH + cycle]);
      end
      if (window < PATTERNS) begin
        enter_func();
        hold_inputs(window);
        read_flops();
        $fwrite(loaded, "%b\n", flops);
        save_memories(window);
        #5;
        pulse();
        #5;
        check_clocks_low();
        test_mode = 1'b1;
        scan_en = 1'b1;
        #5;
      end
    end

    $fclose(samples);
    $fclose(loaded);
    $finish;
  end

endmodule
