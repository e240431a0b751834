module host_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        live,

  // host stream
  input  logic [63:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,

  // requests to the fabric
  output logic        req_valid,
  output logic        req_write,
  output logic [3:0]  req_target,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        bad_opcode,

  // read data from the fabric
  input  logic        root_rvalid,
  input  logic [31:0] root_rdata,
  output logic        root_rtake,

  // one-entry response queue for host_tx
  output logic        rsp_valid,
  output logic [63:0] rsp_word,
  input  logic        rsp_take
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] TARGET_TOP = 4'd8;

  // input buffer: a head entry that the decoder reads and a skid entry behind it
  logic        ready_q;
  logic        take;
  logic        head_valid;
  logic        head_free;
  logic        head_load;
  logic [63:0] head_data;
  logic        skid_valid;
  logic        skid_next;
  logic [63:0] skid_data;
  logic        skid_gclk;

  assign take = host_in_valid & ready_q;

  assign head_load = head_free & (skid_valid | take);
  assign skid_next = (skid_valid | take) & ~head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | take;
      skid_valid <= skid_next;
      ready_q <= live & ~skid_next;
    end
  end

  // rst_n asserts without a clock, so ready falls at once rather than at the next edge
  assign host_in_ready = ready_q & rst_n;

  cg_icg u_skid_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  // every word taken is copied here, and it counts only when the head could not take it
  always_ff @(posedge skid_gclk) begin
    skid_data <= host_in_data;
  end

  // A plain enable, since head_load follows host_in_valid late in the cycle: through a clock
  // gate it missed setup by 47.7 ps at SS (run t24), the gate's clock running ahead of its
  // registers'.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : host_in_data;
    end
  end

  // command decode
  logic [3:0] opcode;
  logic       target_ok;
  logic       command_ok;
  logic       head_read;
  logic       issue;
  logic       outstanding;
  logic       queue_write;

  assign opcode = head_data[63:60];
  assign target_ok = ~head_data[59] | (head_data[59:56] == TARGET_TOP);
  assign command_ok = ((opcode == OP_WRITE) | (opcode == OP_READ)) & target_ok;
  assign head_read = (opcode == OP_READ) & target_ok;

  // a read stays at the head until its response is queued, and every word behind it waits
  assign issue = head_valid & ~outstanding;
  assign head_free = ~head_valid | (issue & ~head_read) | (outstanding & queue_write);

  assign req_valid = issue & command_ok;
  assign req_write = opcode == OP_WRITE;
  assign req_target = head_data[59:56];
  assign req_addr = head_data[55:44];
  assign req_wdata = head_data[31:0];
  assign bad_opcode = issue & ~command_ok;

  // response queue
  logic [59:0] rsp_fields;
  logic        rsp_gclk;

  assign queue_write = root_rvalid & ~rsp_valid;
  assign root_rtake = queue_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      outstanding <= (outstanding & ~queue_write) | (issue & head_read);
      rsp_valid <= (rsp_valid & ~rsp_take) | queue_write;
    end
  end

  cg_icg u_rsp_gate (
    .clk     (clk),
    .en      (queue_write),
    .test_en (scan_en),
    .gclk    (rsp_gclk)
  );

  always_ff @(posedge rsp_gclk) begin
    rsp_fields <= {head_data[59:32], root_rdata};
  end

  assign rsp_word = {OP_READ, rsp_fields};

endmodule
