(* keep_hierarchy *)
module dly_step (
  input  logic       in,
  input  logic [4:0] select,
  output logic       out
);

  // Both halves take the same tap, and the inverter ahead of each swaps the edge that the
  // half carries, so the two edges of scan_clk see the same delay and the step keeps its
  // duty cycle.
  localparam int LEVELS = $bits(select);
  localparam int TAPS = 2 ** LEVELS;
  localparam int FIXED_CELLS = 5;

  // Select drivers. Each bit is buffered once at the step's input, and each half takes its
  // own true and complement drivers from those buffers, with at most 8 multiplexer pins on
  // any driver: in run t24 one net of each bit fed 31 multiplexers, and slew reached 0.574 ns
  // at SS against 0.32 ns. The select is static, so these cells set no delay of the step.
  // Bit 0 feeds 16 multiplexers in each half, so it has drivers 0 and 1; bit b of 1 to 3
  // has driver b + 1. The last bit feeds only the two roots.
  localparam int DRIVERS = LEVELS;

  (* keep *) logic [LEVELS-1:0]          select_in;
  (* keep *) logic [1:0][DRIVERS-1:0]    select_p;
  (* keep *) logic [1:0][DRIVERS-1:0]    select_c;
  (* keep *) logic                       select_root_n;

  for (genvar b = 0; b < LEVELS; b++) begin : g_bit
    (* keep *) BUFx4_ASAP7_75t_R u_buffer (
      .A (select[b]),
      .Y (select_in[b])
    );
  end

  (* keep *) INVx3_ASAP7_75t_R u_invert_root (
    .A (select_in[LEVELS-1]),
    .Y (select_root_n)
  );

  for (genvar h = 0; h < 2; h++) begin : g_drive
    for (genvar d = 0; d < DRIVERS; d++) begin : g_driver
      localparam int BIT = (d < 2) ? 0 : d - 1;

      (* keep *) BUFx4_ASAP7_75t_R u_true (
        .A (select_in[BIT]),
        .Y (select_p[h][d])
      );

      (* keep *) INVx3_ASAP7_75t_R u_complement (
        .A (select_in[BIT]),
        .Y (select_c[h][d])
      );
    end
  end

  // node[h][1] is the output of half h, node[h][TAPS+t] its tap t, and node n selects
  // between nodes 2n and 2n+1
  (* keep *) logic [1:0]                half_in;
  (* keep *) logic [1:0][FIXED_CELLS:0] fixed;
  (* keep *) logic [1:0][2*TAPS-1:1]    node;

  assign half_in = {node[0][1], in};

  for (genvar h = 0; h < 2; h++) begin : g_half
    (* keep *) INVx1_ASAP7_75t_R u_inv (
      .A (half_in[h]),
      .Y (fixed[h][0])
    );

    for (genvar i = 0; i < FIXED_CELLS; i++) begin : g_fixed
      (* keep *) HB3xp67_ASAP7_75t_R u_delay (
        .A (fixed[h][i]),
        .Y (fixed[h][i+1])
      );
    end

    assign node[h][TAPS] = fixed[h][FIXED_CELLS];

    for (genvar t = 1; t < TAPS; t++) begin : g_tap
      (* keep *) HB1xp67_ASAP7_75t_R u_delay (
        .A (node[h][TAPS+t-1]),
        .Y (node[h][TAPS+t])
      );
    end

    // the root of each tree stands outside the loop, so that the step's output keeps its name
    for (genvar n = 2; n < TAPS; n++) begin : g_node
      localparam int BIT = LEVELS - $clog2(n + 1);
      localparam int DRIVER = (BIT == 0) ? ((n >= 3 * TAPS / 4) ? 1 : 0) : BIT + 1;

      (* keep *) AO22x2_ASAP7_75t_R u_mux (
        .A1 (node[h][2*n]),
        .A2 (select_c[h][DRIVER]),
        .B1 (node[h][2*n+1]),
        .B2 (select_p[h][DRIVER]),
        .Y  (node[h][n])
      );
    end
  end

  (* keep *) AO22x2_ASAP7_75t_R u_select_first (
    .A1 (node[0][2]),
    .A2 (select_root_n),
    .B1 (node[0][3]),
    .B2 (select_in[LEVELS-1]),
    .Y  (node[0][1])
  );

  (* keep *) AO22x2_ASAP7_75t_R u_select_second (
    .A1 (node[1][2]),
    .A2 (select_root_n),
    .B1 (node[1][3]),
    .B2 (select_in[LEVELS-1]),
    .Y  (node[1][1])
  );

  assign out = node[1][1];

endmodule
