// Compare stage of one set: tag match, tag ECC, state parity and victim choice

module l2_slice_compare
  import l2_pkg::*;
(
  input  logic [255:0] tag_row,
  input  logic [31:0]  state_row,
  input  logic [31:0]  code,
  input  logic [7:0]   way_blocked,
  input  logic         allocatable,
  output logic [7:0]   hit,
  output logic [2:0]   hit_way,
  output logic [7:0]   valid,
  output logic [7:0]   dirty,
  output logic [7:0]   parity_error,
  output logic [7:0]   tag_single,
  output logic [7:0]   tag_double,
  output logic [199:0] way_tag,
  output logic [255:0] fixed_row,
  output logic [6:0]   lru_bits,
  output logic [2:0]   victim_way,
  output logic         victim_any,
  output logic         tag_event_valid,
  output logic [2:0]   tag_event_kind,
  output logic [2:0]   tag_event_way,
  output logic         state_event_valid,
  output logic [2:0]   state_event_kind,
  output logic [2:0]   state_event_way
);

  logic [7:0] match;
  logic [7:0] empty;
  logic [7:0] allowed;
  logic [7:0] candidates;
  logic       lru_error;

  // per way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [31:0] stored;
    logic [31:0] corrected;
    logic [2:0]  field;

    assign stored = tag_row[TAG_CODE_W * w +: TAG_CODE_W];
    assign field  = state_row[STATE_FIELD_W * w +: STATE_FIELD_W];

    l2_tag_match u_match (
      .stored  (stored),
      .expected (code),
      .match   (match[w])
    );

    l2_tag_ecc_dec u_decode (
      .code   (stored),
      .tag    (way_tag[TAG_W * w +: TAG_W]),
      .fixed  (corrected),
      .single (tag_single[w]),
      .double (tag_double[w])
    );

    assign parity_error[w] = ^field;
    assign valid[w]        = field[1:0] != ST_INVALID && !parity_error[w];
    assign dirty[w]        = field[1:0] == ST_DIRTY && !parity_error[w];
    assign empty[w]        = field[1:0] == ST_INVALID && !parity_error[w];
    assign hit[w]          = match[w] & valid[w];

    assign fixed_row[TAG_CODE_W * w +: TAG_CODE_W] = tag_single[w] ? corrected : stored;
  end

  always_comb begin
    hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit[w]) begin
        hit_way = 3'(w);
      end
    end
  end

  // pseudo-LRU restarts from zero when its parity fails
  assign lru_error = ^state_row[LRU_PARITY:LRU_LSB];
  assign lru_bits  = lru_error ? '0 : state_row[LRU_LSB +: LRU_W];

  // victim, Invalid ways first
  assign allowed    = allocatable ? ~way_blocked & ~tag_double & ~parity_error : '0;
  assign candidates = |(allowed & empty) ? allowed & empty : allowed;

  l2_plru_victim u_victim (
    .bits    (lru_bits),
    .allowed (candidates),
    .way     (victim_way),
    .any     (victim_any)
  );

  // one tag event and one state event, lowest way first
  always_comb begin
    tag_event_valid = 1'b0;
    tag_event_kind  = ERR_TAG_CORR;
    tag_event_way   = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (tag_single[w] && !(|tag_double)) begin
        tag_event_valid = 1'b1;
        tag_event_way   = 3'(w);
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (tag_double[w]) begin
        tag_event_valid = 1'b1;
        tag_event_kind  = ERR_TAG_UNCORR;
        tag_event_way   = 3'(w);
      end
    end
  end

  always_comb begin
    state_event_valid = lru_error;
    state_event_kind  = ERR_LRU_PAR;
    state_event_way   = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (parity_error[w]) begin
        state_event_valid = 1'b1;
        state_event_kind  = ERR_STATE_PAR;
        state_event_way   = 3'(w);
      end
    end
  end

endmodule
