// Spine merge: several inputs onto one output, without a register

// The arbiter's grant is registered, so the output shows the granted input straight
// from its flops, and ready reaches only the granted input. A line's two beats stay
// together because the grant holds after an item with hold set.
module l2_spine_merge #(
  parameter int INPUTS = 2,
  parameter int WIDTH  = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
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

  l2_spine_arbiter #(
    .INPUTS (INPUTS)
  ) u_arbiter (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_hold  (in_hold),
    .take     (take),
    .grant    (grant),
    .select   (select)
  );

  assign out_valid = |(in_valid & grant);
  assign out_hold  = |(in_hold & grant);
  assign in_ready  = grant & {INPUTS{out_ready}};
  assign take      = out_valid && out_ready;

  always_comb begin
    out_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      out_data = out_data | ({WIDTH{select[i]}} & in_data[i*WIDTH +: WIDTH]);
    end
  end

endmodule
