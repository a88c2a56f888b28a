// Reset synchronizer: asserted at once, released two edges after the input

module l2_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first  <= 1'b0;
      second <= 1'b0;
    end
    else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // In test mode the reset comes straight from the pin, so that scan can control it.
  // The select is built from kit cells because a mapped multiplexer can gain the
  // consensus term (pin AND second), which a constant test_mode does not cut, and
  // the raw pin would then reach the reset tree in functional mode.
  logic functional;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n_async),
    .B1 (functional),
    .B2 (second),
    .Y  (rst_n_sync)
  );

endmodule
