// Spine merge stage: one output register fed by several inputs

// The input granted by l2_spine_arbiter is loaded into the output register whenever
// the register has space. Ready toward the inputs follows the output's ready in the
// same cycle, so a chain of these stages must end in an l2_spine_port, whose ready
// comes from flops.
module l2_spine_merge #(
  parameter int INPUTS      = 2,
  parameter int WIDTH       = 8,
  parameter bit SHARE_FIRST = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [INPUTS-1:0]       in_valid,
  input  logic [INPUTS-1:0]       in_hold,
  input  logic [INPUTS*WIDTH-1:0] in_data,
  output logic [INPUTS-1:0]       in_ready,
  output logic                    out_valid,
  output logic                    out_hold,
  output logic [WIDTH-1:0]        out_data,
  input  logic                    out_ready
);

  logic [INPUTS-1:0] grant;
  logic [INPUTS-1:0] select;
  logic              take;
  logic              taken_hold;
  logic [WIDTH-1:0]  selected_data;
  logic              space;

  assign space = !out_valid || out_ready;

  l2_spine_arbiter #(
    .INPUTS      (INPUTS),
    .SHARE_FIRST (SHARE_FIRST)
  ) u_arbiter (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_hold  (in_hold),
    .take     (take),
    .grant    (grant),
    .select   (select)
  );

  assign in_ready   = grant & {INPUTS{space}};
  assign take       = |(in_valid & in_ready);
  assign taken_hold = |(in_hold & grant);

  always_comb begin
    selected_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      selected_data = selected_data | ({WIDTH{select[i]}} & in_data[i*WIDTH +: WIDTH]);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else if (take) begin
      out_valid <= 1'b1;
    end
    else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Payload flops carry no reset because out_valid qualifies them.
  logic load_clk;

  l2_clock_gate u_load_gate (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    out_hold <= taken_hold;
    out_data <= selected_data;
  end

endmodule
