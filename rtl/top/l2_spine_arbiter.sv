// Round-robin grant of a spine stage

// The grant is a registered one-hot vector, so ready toward the inputs and the data
// multiplexer hang on flops and never on the arbitration itself. After an item with
// hold set the grant stays, which keeps the two beats of a line together.
module l2_spine_arbiter #(
  parameter int INPUTS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [INPUTS-1:0] in_valid,
  input  logic [INPUTS-1:0] in_hold,
  input  logic              take,
  output logic [INPUTS-1:0] grant,
  output logic [INPUTS-1:0] select
);

  logic [INPUTS-1:0] grant_next;
  logic [INPUTS-1:0] after;
  logic              locked;
  logic              rotate;

  // Move on after an item without hold, or when the granted input is idle.
  assign rotate = take ? !(|(in_hold & grant)) : (!locked && !(|(in_valid & grant)));

  // next input after the granted one that has a request
  always_comb begin
    logic found;
    after = grant;
    found = 1'b0;
    for (int step = 1; step < INPUTS; step++) begin
      for (int i = 0; i < INPUTS; i++) begin
        if (!found && grant[i] && in_valid[(i + step) % INPUTS]) begin
          after = '0;
          after[(i + step) % INPUTS] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  assign grant_next = rotate ? after : grant;

  // Grant and select hold the same value in separate flops, one set for the ready
  // fanout and one for the wide multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      grant  <= INPUTS'(1);
      select <= INPUTS'(1);
    end
    else begin
      grant  <= grant_next;
      select <= grant_next;
      if (take) begin
        locked <= |(in_hold & grant);
      end
    end
  end

endmodule
