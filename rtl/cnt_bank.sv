module cnt_bank
  import ohp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [EVENTS-1:0] evt_pulse,

  input  logic              req_valid,
  input  logic [10:0]       req_addr,
  output logic              rsp_valid,
  output logic [31:0]       rsp_data
);

  // One adder serves the 16 counters in turn, and each counter holds the events it has
  // not yet been given. A read takes the adder for the counter that its low address bits
  // name, so a counter waits at most 16 cycles plus the reads in between, and 5 bits of
  // pending events cannot overflow even with an event in every cycle.
  localparam int PENDING_BITS = 5;

  logic [EVENTS-1:0]                   evt_q;
  logic                                rd_valid;
  logic                                rd_in_range;
  logic [3:0]                          rd_index;
  logic                                rd_hit;
  logic [3:0]                          scan_index;
  logic [3:0]                          serve_index;
  logic [EVENTS-1:0][31:0]             count;
  logic [EVENTS-1:0][PENDING_BITS-1:0] pending;
  logic [31:0]                         sum;

  // event register and service scan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_q <= '0;
      scan_index <= 4'd0;
    end else begin
      evt_q <= evt_pulse;
      if (!rd_valid) begin
        scan_index <= scan_index + 4'd1;
      end
    end
  end

  // Read request, registered here from the configuration stage's request, in the cycle in
  // which the stage registers its partition requests. The decode below then starts at these
  // registers beside the counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= req_valid;
    end
  end

  // a plain enable; the fields count only while rd_valid is high
  always_ff @(posedge clk) begin
    if (req_valid) begin
      rd_in_range <= req_addr[10:4] == 7'd0;
      rd_index <= req_addr[3:0];
    end
  end

  // counters 0x800 to 0x80f; a read beyond them returns 0 and only serves a counter
  assign rd_hit = rd_valid & rd_in_range;
  assign serve_index = rd_valid ? rd_index : scan_index;
  assign sum = count[serve_index] + 32'(pending[serve_index]);

  // a read returns the count before the event of its own cycle, which starts the new count
  for (genvar e = 0; e < EVENTS; e++) begin : g_count
    logic                    served;
    logic                    enable;
    logic                    gclk;
    logic [31:0]             value;
    logic [PENDING_BITS-1:0] waiting;

    assign served = serve_index == e[3:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= '0;
      end else if (served) begin
        waiting <= PENDING_BITS'(evt_q[e]);
      end else begin
        waiting <= waiting + PENDING_BITS'(evt_q[e]);
      end
    end

    assign enable = (served & (rd_hit | (waiting != '0))) | ~rst_n;

    cg_icg u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (rd_hit) begin
        value <= '0;
      end else begin
        value <= sum;
      end
    end

    assign count[e] = value;
    assign pending[e] = waiting;
  end

  // read data
  logic rsp_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rd_valid;
    end
  end

  cg_icg u_rsp_gate (
    .clk     (clk),
    .en      (rd_valid),
    .test_en (scan_en),
    .gclk    (rsp_gclk)
  );

  always_ff @(posedge rsp_gclk) begin
    rsp_data <= rd_hit ? sum : 32'd0;
  end

endmodule
