// Two-slot queue behind a credit channel, read by slot

// The writer holds a credit for every free slot, so the queue has no ready toward it.
// Both slots are shown, and the reader keeps its own head index and multiplexer, so
// the queue itself holds no read multiplexer.
module l2_slot_fifo #(
  parameter int WIDTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [WIDTH-1:0]   in_data,
  output logic [1:0]         count,
  output logic [2*WIDTH-1:0] slots,
  input  logic               pop
);

  // Simulation only: the assertions below judge this queue once its reset has acted.
  // From power-up its registers hold any value until the first edge with rst_n low,
  // and rst_n comes from the reset synchronizer, which also starts at any value. The
  // flag has no load but the assertions, so synthesis keeps nothing of it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  logic write_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 2'd0;
      write_index <= 1'b0;
    end
    else begin
      count <= count + {1'b0, in_valid} - {1'b0, pop};
      if (in_valid) begin
        write_index <= !write_index;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] data;

    l2_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (in_valid && write_index == slot[0]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= in_data;
    end

    assign slots[slot*WIDTH +: WIDTH] = data;
  end

  overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) in_valid |-> (count != 2'd2 || pop))
    else $error("slot queue written while full");
  underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pop |-> count != 2'd0)
    else $error("slot queue read while empty");

endmodule
