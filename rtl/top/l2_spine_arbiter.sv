// Round-robin grant of a spine stage

// The grant is a registered one-hot vector, so ready toward the inputs and the data
// multiplexer hang on flops and never on the arbitration itself. After an item with
// hold set the grant stays, which keeps the two beats of a line together. With
// SHARE_FIRST set, input 0 gets two turns in every round, for an input that carries
// two slices.
module l2_spine_arbiter #(
  parameter int INPUTS      = 2,
  parameter bit SHARE_FIRST = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [INPUTS-1:0] in_valid,
  input  logic [INPUTS-1:0] in_hold,
  input  logic              take,
  output logic [INPUTS-1:0] grant,
  output logic [INPUTS-1:0] select
);

  localparam int TURNS  = SHARE_FIRST ? INPUTS + 1 : INPUTS;
  localparam int TURN_W = $clog2(TURNS);

  // input served in each turn: 0, 1, 0, 2 when input 0 is shared
  function automatic int turn_input(input int index);
    if (!SHARE_FIRST) begin
      return index;
    end
    return (index % 2 == 0) ? 0 : (index + 1) / 2;
  endfunction

  logic [TURN_W-1:0] turn;
  logic [TURN_W-1:0] turn_next;
  logic [TURN_W-1:0] turn_after;
  logic [INPUTS-1:0] grant_next;
  logic              locked;
  logic              rotate;

  // Move on after an item without hold, or when the granted input is idle.
  assign rotate = take ? !(|(in_hold & grant)) : (!locked && !(|(in_valid & grant)));

  // next turn whose input has a request
  always_comb begin
    logic found;
    turn_next = turn;
    found     = 1'b0;
    for (int step = 1; step < TURNS; step++) begin
      for (int t = 0; t < TURNS; t++) begin
        if (!found && in_valid[turn_input(t)] && (int'(turn) + step == t || int'(turn) + step == t + TURNS)) begin
          turn_next = TURN_W'(t);
          found     = 1'b1;
        end
      end
    end
  end

  assign turn_after = rotate ? turn_next : turn;

  always_comb begin
    grant_next = '0;
    for (int t = 0; t < TURNS; t++) begin
      if (turn_after == TURN_W'(t)) begin
        grant_next[turn_input(t)] = 1'b1;
      end
    end
  end

  // Grant and select hold the same value in separate flops, one set for the ready
  // fanout and one for the wide multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn   <= '0;
      locked <= 1'b0;
      grant  <= INPUTS'(1);
      select <= INPUTS'(1);
    end
    else begin
      turn   <= turn_after;
      grant  <= grant_next;
      select <= grant_next;
      if (take) begin
        locked <= |(in_hold & grant);
      end
    end
  end

endmodule
