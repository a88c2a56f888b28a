// Error events of one slice: up to four in a cycle, one out a cycle, and a count of those lost

module l2_slice_event_queue
  import l2_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  in_valid,
  input  logic [47:0] in_event,
  output logic        out_valid,
  output logic [2:0]  out_kind,
  output logic [2:0]  out_way,
  output logic [5:0]  out_set
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [11:0]        entry [DEPTH];
  logic [11:0]        entry_next [DEPTH];
  logic [DEPTH-1:0]   occupied;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [8:0]         lost;
  logic [8:0]         lost_next;
  logic [2:0]         refused;
  logic               lost_report;
  logic [9:0]         lost_sum;

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_W'(occupied[i]);
    end
  end

  // the head is presented for one cycle and leaves
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = (occupied[0] && i < DEPTH - 1) ? entry[(i + 1) % DEPTH] : entry[i];
    end
    count_next = occupied[0] ? count - 1'b1 : count;
    refused    = '0;
    for (int k = 0; k < 4; k++) begin
      if (in_valid[k] && count_next < COUNT_W'(DEPTH)) begin
        entry_next[count_next[$clog2(DEPTH)-1:0]] = in_event[12 * k +: 12];
        count_next = count_next + 1'b1;
      end
      else if (in_valid[k]) begin
        refused = refused + 3'd1;
      end
    end

    // The count of lost events goes in behind the events of the cycle, only where
    // there is room, so that it never pushes out an event that counts toward
    // quarantine. Its way and set fields carry the count.
    lost_report = lost != '0 && count_next < COUNT_W'(DEPTH);
    if (lost_report) begin
      entry_next[count_next[$clog2(DEPTH)-1:0]] = {ERR_LOST, lost};
      count_next = count_next + 1'b1;
    end
    lost_sum  = (lost_report ? 10'd0 : {1'b0, lost}) + {7'd0, refused};
    lost_next = lost_sum[9] ? 9'h1FF : lost_sum[8:0];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      lost     <= '0;
    end
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        occupied[i] <= COUNT_W'(i) < count_next;
      end
      lost <= lost_next;
    end
  end

  assign out_valid = occupied[0];
  assign {out_kind, out_way, out_set} = entry[0];

endmodule
