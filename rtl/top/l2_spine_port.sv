// Spine stage: a merge into a two-entry skid buffer

// The input granted by l2_spine_merge is loaded into the head entry, or into the skid
// entry behind it when the head is not taken in the same cycle. Ready toward the inputs
// depends only on flops, so no ready path runs through the stage.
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
  input  logic                    out_ready
);

  logic              offered;
  logic              take;
  logic              taken_hold;
  logic [WIDTH-1:0]  selected_data;
  logic              pop;
  logic              skid_valid;
  logic              skid_full;
  logic              skid_hold;
  logic [WIDTH-1:0]  skid_data;

  assign pop  = out_valid && out_ready;
  assign take = offered && !skid_full;

  l2_spine_merge #(
    .INPUTS (INPUTS),
    .WIDTH  (WIDTH)
  ) u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_hold   (in_hold),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (offered),
    .out_hold  (taken_hold),
    .out_data  (selected_data),
    .out_ready (!skid_full)
  );

  // Head and skid valids. The skid valid is kept twice, once for the ready toward the
  // slices and once for the wide multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      skid_full  <= 1'b0;
    end
    else if (pop || !out_valid) begin
      out_valid  <= skid_valid || take;
      skid_valid <= 1'b0;
      skid_full  <= 1'b0;
    end
    else if (take) begin
      skid_valid <= 1'b1;
      skid_full  <= 1'b1;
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

endmodule
