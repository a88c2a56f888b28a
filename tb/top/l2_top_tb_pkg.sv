// Settings, counts and the reference model, common to the top testbench and its controller model

package l2_top_tb_pkg;

  typedef logic [33:0] line_t;

  // scoreboard
  l2_ref_pkg::l2_ref_model model;

  // inputs of the design change this long after the rising edge of clk
  localparam real DRIVE_DELAY_NS = 0.1;

  // memory controller settings, changed by the test sequences
  int unsigned fill_latency_min = 10;
  int unsigned fill_latency_max = 40;
  int unsigned ack_latency_min  = 6;
  int unsigned ack_latency_max  = 30;
  int unsigned read_credits     = 8;
  int unsigned wb_credits       = 4;

  // memory controller state and counts
  int unsigned controller_busy = 0;
  int unsigned mem_reads = 0;
  int unsigned mem_write_backs = 0;
  int unsigned stale_fill_beats = 0;
  int unsigned stale_beats_after_release = 0;
  int unsigned credit_grants = 0;
  int unsigned most_reads_in_flight = 0;
  int unsigned reads_of [line_t];
  logic [5:0]  stray_fill_ids[$];
  int unsigned acks_of [line_t];
  line_t       written_back[$];

  // bench-wide error count
  int unsigned errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) begin
      $display("[%0t] ERROR %s", $time, text);
    end
  endfunction

  // xorshift generator, so that both simulators draw the same sequence
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ {32'h9E37_79B9, seed};
    if (random_state == '0) begin
      random_state = 64'h1;
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // uniform in [low, high]
  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low) begin
      return low;
    end
    return low + (random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = random32();
    end
    return value;
  endfunction

  function automatic int unsigned reads_of_line(line_t line);
    return reads_of.exists(line) ? reads_of[line] : 0;
  endfunction

  function automatic int unsigned acks_of_line(line_t line);
    return acks_of.exists(line) ? acks_of[line] : 0;
  endfunction

endpackage
