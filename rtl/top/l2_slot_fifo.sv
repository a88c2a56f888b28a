// Two-slot queue behind a credit channel

// The writer holds a credit for every free slot, so the queue has no ready toward it.
module l2_slot_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [1:0]       count;
  logic             read_index;
  logic             write_index;
  logic             push;
  logic             pop;

  assign push      = in_valid;
  assign pop       = out_valid && out_ready;
  assign out_valid = count != 2'd0;
  assign out_data  = read_index ? g_slot[1].data : g_slot[0].data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 2'd0;
      read_index  <= 1'b0;
      write_index <= 1'b0;
    end
    else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] data;

    l2_clock_gate u_slot_gate (
      .clk     (clk),
      .en      (push && write_index == slot[0]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= in_data;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> (count != 2'd2 || pop))
    else $error("slot queue written while full");

endmodule
