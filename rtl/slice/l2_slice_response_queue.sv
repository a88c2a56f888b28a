// Response beats in arrival order; the head drives the port

module l2_slice_response_queue #(
  parameter int DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [5:0]   push_id,
  input  logic         push_beat,
  input  logic [255:0] push_data,
  input  logic         push_error,
  input  logic         push_test,
  input  logic         ready,
  output logic         valid,
  output logic [5:0]   id,
  output logic         beat,
  output logic [255:0] data,
  output logic         error,
  output logic         test
);

  localparam int ENTRY_W = 265;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]   occupied;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] tail;
  logic               pop;
  logic [ENTRY_W-1:0] incoming;

  // test beats leave without waiting for ready
  assign pop      = occupied[0] & (ready | entry[0][0]);
  assign tail     = pop ? count - 1'b1 : count;
  assign incoming = {push_id, push_beat, push_data, push_error, push_test};

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_W'(occupied[i]);
    end
  end

  // entries shift toward the head
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && tail == COUNT_W'(i)) begin
        entry[i] <= incoming;
      end
      else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[i] <= 1'b0;
      end
      else begin
        occupied[i] <= COUNT_W'(i) < tail + COUNT_W'(push);
      end
    end
  end

  assign valid = occupied[0];
  assign {id, beat, data, error, test} = entry[0];

endmodule
