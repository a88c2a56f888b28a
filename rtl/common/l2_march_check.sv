// March read checker: compares macro rows with the checkerboard, per way
//
// Tag and state rows and the data and check rows are checked separately, since
// the pipeline reads them in different stages. A mismatching bit marks the way
// that owns it, and the result is registered one cycle after the valid.

module l2_march_check
  import l2_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ts_valid,
  input  logic          ts_value,
  input  logic [5:0]    ts_set,
  input  logic [255:0]  tag_rdata,
  input  logic [63:0]   state_rdata,
  input  logic          dat_valid,
  input  logic          dat_value,
  input  logic [7:0]    dat_row,
  input  logic [1023:0] data_rdata,
  input  logic [127:0]  check_rdata,
  output logic          ts_fail_valid,
  output logic [7:0]    ts_fail,
  output logic          dat_fail_valid,
  output logic [7:0]    dat_fail
);

  logic [255:0] ts_expect;
  logic [127:0] dat_expect;
  logic [255:0] tag_diff;
  logic [23:0]  state_diff;
  logic [7:0]   ts_way_fail;
  logic [1:0]   half_fail;
  logic [7:0]   dat_way_fail;

  assign ts_expect  = checkerboard({2'b00, ts_set}, ts_value);
  assign dat_expect = DATA_ROW_W'(checkerboard(dat_row, dat_value));

  // tag and state: the tag entry and the state field of each way
  assign tag_diff   = tag_rdata ^ ts_expect;
  // pseudo-LRU, its parity and the unused bits belong to no way
  assign state_diff = state_rdata[23:0] ^ ts_expect[23:0];

  for (genvar w = 0; w < WAYS; w++) begin : g_ts_way
    assign ts_way_fail[w] = |tag_diff[TAG_CODE_W * w +: TAG_CODE_W] | |state_diff[STATE_FIELD_W * w +: STATE_FIELD_W];
  end

  // Data macro b{k}h{h} lies at 128-bit slot 2k + h, check macro h at 64-bit slot h.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [3:0] bank_fail;
    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign bank_fail[k] = |(data_rdata[DATA_ROW_W * (2 * k + h) +: DATA_ROW_W] ^ dat_expect);
    end
    assign half_fail[h] = |bank_fail | |(check_rdata[CHECK_ROW_W * h +: CHECK_ROW_W] ^ dat_expect[CHECK_ROW_W - 1:0]);
  end

  always_comb begin
    dat_way_fail                       = '0;
    dat_way_fail[{1'b0, dat_row[1:0]}] = half_fail[0];
    dat_way_fail[{1'b1, dat_row[1:0]}] = half_fail[1];
  end

  // registered results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_fail_valid  <= 1'b0;
      ts_fail        <= '0;
      dat_fail_valid <= 1'b0;
      dat_fail       <= '0;
    end
    else begin
      ts_fail_valid  <= ts_valid;
      ts_fail        <= ts_valid ? ts_way_fail : '0;
      dat_fail_valid <= dat_valid;
      dat_fail       <= dat_valid ? dat_way_fail : '0;
    end
  end

endmodule
