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
  assign rst_n_sync = test_mode ? rst_n_async : second;

endmodule
