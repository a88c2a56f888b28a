// Spine port stage: a merge with a two-entry skid buffer

// Works like l2_spine_merge, but ready toward the inputs depends only on flops, so the
// ready chains of the stages behind it end here. The head entry drives the port, and
// the second entry is shown, so that a caller can wait for both beats of a line.
module l2_spine_port #(
  parameter int INPUTS = 2,
  parameter int WIDTH  = 8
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
  output logic                    out_next_valid,
  input  logic                    out_ready
);

  logic [INPUTS-1:0] grant;
  logic [INPUTS-1:0] select;
  logic              take;
  logic              taken_hold;
  logic [WIDTH-1:0]  selected_data;
  logic              pop;
  logic              skid_valid;
  logic              skid_hold;
  logic [WIDTH-1:0]  skid_data;

  assign pop = out_valid && out_ready;

  l2_spine_arbiter #(
    .INPUTS      (INPUTS),
    .SHARE_FIRST (1'b0)
  ) u_arbiter (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_hold  (in_hold),
    .take     (take),
    .grant    (grant),
    .select   (select)
  );

  assign in_ready   = grant & {INPUTS{!skid_valid}};
  assign take       = |(in_valid & in_ready);
  assign taken_hold = |(in_hold & grant);

  always_comb begin
    selected_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      selected_data = selected_data | ({WIDTH{select[i]}} & in_data[i*WIDTH +: WIDTH]);
    end
  end

  // head and skid valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (pop || !out_valid) begin
      out_valid  <= skid_valid || take;
      skid_valid <= 1'b0;
    end
    else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // payloads, each register clocked only when it loads
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;

  assign head_load = (pop || !out_valid) && (skid_valid || take);
  assign skid_load = !(pop || !out_valid) && take;

  l2_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  l2_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    out_hold <= skid_valid ? skid_hold : taken_hold;
    out_data <= skid_valid ? skid_data : selected_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_hold <= taken_hold;
    skid_data <= selected_data;
  end

  assign out_next_valid = skid_valid;

endmodule
