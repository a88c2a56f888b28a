// Merge spine: eight slices onto one port in the middle of a band

// Each half of the row has one stage, placed a quarter of the row out from the middle,
// that merges its four slices round robin into a two-entry skid buffer. A port stage
// beside the middle takes the two stage heads round robin in the same way, so every
// slice gets an eighth of the port under full load and the port is driven from flops.
// Every ready comes from the flops of the stage that gives it.
module l2_merge_spine #(
  parameter int WIDTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         in_valid,
  input  logic [7:0]         in_hold,
  input  logic [8*WIDTH-1:0] in_data,
  output logic [7:0]         in_ready,
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data,
  input  logic               out_ready
);

  // stage heads, index 0 west and 1 east
  logic [1:0]         stage_valid;
  logic [1:0]         stage_hold;
  logic [2*WIDTH-1:0] stage_data;
  logic [1:0]         stage_ready;

  for (genvar half = 0; half < 2; half++) begin : g_half
    l2_spine_port #(
      .INPUTS (4),
      .WIDTH  (WIDTH)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid[4*half +: 4]),
      .in_hold   (in_hold[4*half +: 4]),
      .in_data   (in_data[4*half*WIDTH +: 4*WIDTH]),
      .in_ready  (in_ready[4*half +: 4]),
      .out_valid (stage_valid[half]),
      .out_hold  (stage_hold[half]),
      .out_data  (stage_data[half*WIDTH +: WIDTH]),
      .out_ready (stage_ready[half])
    );
  end

  // The port shows a line's two beats in turn, so its hold bit goes unused.
  // verilator lint_off UNUSEDSIGNAL
  logic out_hold;
  // verilator lint_on UNUSEDSIGNAL

  l2_spine_port #(
    .INPUTS (2),
    .WIDTH  (WIDTH)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid),
    .in_hold   (stage_hold),
    .in_data   (stage_data),
    .in_ready  (stage_ready),
    .out_valid (out_valid),
    .out_hold  (out_hold),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

endmodule
