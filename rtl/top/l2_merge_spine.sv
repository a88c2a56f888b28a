// Merge spine: eight slices into one port stage in the middle of a band

// Each half of the row is a chain toward the middle, where the two halves meet in the
// port stage. With PAIR_STAGE set, the two outer slices of a half (0 and 1, or 7 and 6)
// merge into a register at their boundary, which joins the two inner slices in a
// register beside the middle and gets two turns for each inner slice's one, so that
// every slice gets an eighth of the port under full load. Without PAIR_STAGE the
// outer slices feed the inner register directly, for inputs already registered
// beside each slice.
module l2_merge_spine #(
  parameter int WIDTH      = 8,
  parameter bit PAIR_STAGE = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         in_valid,
  input  logic [7:0]         in_hold,
  input  logic [8*WIDTH-1:0] in_data,
  output logic [7:0]         in_ready,
  output logic               out_valid,
  output logic               out_hold,
  output logic [WIDTH-1:0]   out_data,
  output logic               out_next_valid,
  input  logic               out_ready
);

  // inner stages, index 0 west and 1 east
  logic [1:0]         inner_valid;
  logic [1:0]         inner_hold;
  logic [2*WIDTH-1:0] inner_data;
  logic [1:0]         inner_ready;

  for (genvar half = 0; half < 2; half++) begin : g_half
    // slice numbers from the end of the row toward the middle
    localparam int OUTER_A = (half == 0) ? 0 : 7;
    localparam int OUTER_B = (half == 0) ? 1 : 6;
    localparam int INNER_A = (half == 0) ? 2 : 5;
    localparam int INNER_B = (half == 0) ? 3 : 4;

    if (PAIR_STAGE) begin : g_pair
      logic             pair_valid;
      logic             pair_hold;
      logic [WIDTH-1:0] pair_data;
      logic             pair_ready;
      logic [1:0]       pair_in_ready;
      logic [2:0]       join_in_ready;

      l2_spine_merge #(
        .INPUTS (2),
        .WIDTH  (WIDTH)
      ) u_pair (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  ({in_valid[OUTER_B], in_valid[OUTER_A]}),
        .in_hold   ({in_hold[OUTER_B], in_hold[OUTER_A]}),
        .in_data   ({in_data[OUTER_B*WIDTH +: WIDTH], in_data[OUTER_A*WIDTH +: WIDTH]}),
        .in_ready  (pair_in_ready),
        .out_valid (pair_valid),
        .out_hold  (pair_hold),
        .out_data  (pair_data),
        .out_ready (pair_ready)
      );

      l2_spine_merge #(
        .INPUTS      (3),
        .WIDTH       (WIDTH),
        .SHARE_FIRST (1'b1)
      ) u_join (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  ({in_valid[INNER_B], in_valid[INNER_A], pair_valid}),
        .in_hold   ({in_hold[INNER_B], in_hold[INNER_A], pair_hold}),
        .in_data   ({in_data[INNER_B*WIDTH +: WIDTH], in_data[INNER_A*WIDTH +: WIDTH], pair_data}),
        .in_ready  (join_in_ready),
        .out_valid (inner_valid[half]),
        .out_hold  (inner_hold[half]),
        .out_data  (inner_data[half*WIDTH +: WIDTH]),
        .out_ready (inner_ready[half])
      );

      assign pair_ready         = join_in_ready[0];
      assign in_ready[OUTER_A]  = pair_in_ready[0];
      assign in_ready[OUTER_B]  = pair_in_ready[1];
      assign in_ready[INNER_A]  = join_in_ready[1];
      assign in_ready[INNER_B]  = join_in_ready[2];
    end
    else begin : g_direct
      logic [3:0] join_in_ready;

      l2_spine_merge #(
        .INPUTS (4),
        .WIDTH  (WIDTH)
      ) u_join (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  ({in_valid[INNER_B], in_valid[INNER_A], in_valid[OUTER_B], in_valid[OUTER_A]}),
        .in_hold   ({in_hold[INNER_B], in_hold[INNER_A], in_hold[OUTER_B], in_hold[OUTER_A]}),
        .in_data   ({in_data[INNER_B*WIDTH +: WIDTH], in_data[INNER_A*WIDTH +: WIDTH],
                     in_data[OUTER_B*WIDTH +: WIDTH], in_data[OUTER_A*WIDTH +: WIDTH]}),
        .in_ready  (join_in_ready),
        .out_valid (inner_valid[half]),
        .out_hold  (inner_hold[half]),
        .out_data  (inner_data[half*WIDTH +: WIDTH]),
        .out_ready (inner_ready[half])
      );

      assign in_ready[OUTER_A] = join_in_ready[0];
      assign in_ready[OUTER_B] = join_in_ready[1];
      assign in_ready[INNER_A] = join_in_ready[2];
      assign in_ready[INNER_B] = join_in_ready[3];
    end
  end

  l2_spine_port #(
    .INPUTS (2),
    .WIDTH  (WIDTH)
  ) u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (inner_valid),
    .in_hold        (inner_hold),
    .in_data        (inner_data),
    .in_ready       (inner_ready),
    .out_valid      (out_valid),
    .out_hold       (out_hold),
    .out_data       (out_data),
    .out_next_valid (out_next_valid),
    .out_ready      (out_ready)
  );

endmodule
