// Memory controller model for the top testbench

// Reads are answered after a random latency, beat by beat in any order and mixed
// with other reads, with the data that memory held when the read arrived. A
// write-back is committed when its second beat arrives and acknowledged later.
// After a core reset we keep serving what came before it, and grant credits again
// only once that traffic has finished, as the controller on the chip does. A test
// can also send single fill beats with an ID of its choice (stray_fill_ids), ahead
// of any read's beats.
module l2_top_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_rd_valid,
  input  logic [5:0]   mem_rd_id,
  input  logic [33:0]  mem_rd_addr,
  output logic         mem_rd_credit,
  output logic         mem_fill_valid,
  output logic [5:0]   mem_fill_id,
  output logic         mem_fill_beat,
  output logic [255:0] mem_fill_data,
  input  logic         mem_wb_valid,
  input  logic [5:0]   mem_wb_id,
  input  logic         mem_wb_beat,
  input  logic [33:0]  mem_wb_addr,
  input  logic [255:0] mem_wb_data,
  input  logic [3:0]   mem_wb_poison,
  output logic         mem_wb_credit,
  output logic         mem_wb_ack,
  output logic [5:0]   mem_wb_ack_id
);

  import l2_top_tb_pkg::*;

  typedef struct packed {
    logic [5:0]   id;
    logic [33:0]  line;
    logic [511:0] data;
    logic [31:0]  due;
    logic [1:0]   left;
    logic         stale;
  } read_entry_t;

  typedef struct packed {
    logic [5:0]  id;
    logic [33:0] line;
    logic [31:0] due;
    logic        stale;
  } ack_entry_t;

  read_entry_t reads[$];
  ack_entry_t  acks[$];

  // beat and acknowledgement on the wires now
  bit          fill_shown = 1'b0;
  read_entry_t fill_entry = '0;
  bit          fill_last = 1'b0;
  bit          ack_shown = 1'b0;
  ack_entry_t  ack_entry = '0;

  int unsigned cycle = 0;
  int unsigned low_edges = 0;
  int unsigned high_edges = 0;
  bit          restarting = 1'b1;
  bit          reset_applied = 1'b0;
  int unsigned read_credit_owed = 0;
  int unsigned wb_credit_owed = 0;
  int          l2_read_credits = 0;
  int          l2_wb_credits = 0;

  // write-back in progress
  bit           wb_open = 1'b0;
  logic [5:0]   wb_id = '0;
  logic [33:0]  wb_line = '0;
  logic [255:0] wb_low = '0;
  logic [3:0]   wb_poison_low = '0;

  initial begin
    mem_rd_credit  = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_id    = '0;
    mem_fill_beat  = 1'b0;
    mem_fill_data  = '0;
    mem_wb_credit  = 1'b0;
    mem_wb_ack     = 1'b0;
    mem_wb_ack_id  = '0;
  end

  function automatic bit id_outstanding(logic [5:0] id);
    foreach (reads[index]) begin
      if (!reads[index].stale && reads[index].id == id) begin
        return 1'b1;
      end
    end
    return fill_shown && !fill_last && !fill_entry.stale && fill_entry.id == id;
  endfunction

  function automatic void take_read();
    read_entry_t entry;
    line_t       line;
    line = mem_rd_addr;
    if (l2_read_credits <= 0) begin
      fail($sformatf("mem_rd of line %09h (ID %02h) without a read credit", line, mem_rd_id));
    end
    l2_read_credits--;
    if (mem_rd_id[5:3] !== line[2:0]) begin
      fail($sformatf("mem_rd ID %02h names slice %0d for line %09h of slice %0d", mem_rd_id, mem_rd_id[5:3],
                     line, line[2:0]));
    end
    if (id_outstanding(mem_rd_id)) begin
      fail($sformatf("mem_rd ID %02h reused while its earlier read is outstanding", mem_rd_id));
    end
    if (model.write_back_outstanding(line)) begin
      fail($sformatf("mem_rd of line %09h overtakes its write-back, which is not acknowledged yet", line));
    end
    mem_reads++;
    reads_of[line] = reads_of_line(line) + 1;
    entry.id    = mem_rd_id;
    entry.line  = line;
    entry.data  = model.memory_line(line);
    entry.due   = cycle + random_range(fill_latency_min, fill_latency_max);
    entry.left  = 2'b11;
    entry.stale = 1'b0;
    reads.push_back(entry);
  endfunction

  function automatic void take_write_back();
    line_t      line;
    ack_entry_t entry;
    line = mem_wb_addr;
    if (mem_wb_beat == 1'b0) begin
      if (wb_open) begin
        fail($sformatf("mem_wb beat 0 of line %09h while beat 1 of line %09h is due", line, wb_line));
      end
      if (l2_wb_credits <= 0) begin
        fail($sformatf("mem_wb of line %09h (ID %02h) without a write-back credit", line, mem_wb_id));
      end
      l2_wb_credits--;
      if (mem_wb_id[5:3] !== line[2:0]) begin
        fail($sformatf("mem_wb ID %02h names slice %0d for line %09h", mem_wb_id, mem_wb_id[5:3], line));
      end
      wb_open       = 1'b1;
      wb_id         = mem_wb_id;
      wb_line       = line;
      wb_low        = mem_wb_data;
      wb_poison_low = mem_wb_poison;
      return;
    end

    if (!wb_open) begin
      fail($sformatf("mem_wb beat 1 of line %09h without beat 0", line));
      return;
    end
    wb_open = 1'b0;
    if (mem_wb_id !== wb_id || line !== wb_line) begin
      fail($sformatf("mem_wb beat 1 (ID %02h line %09h) differs from beat 0 (ID %02h line %09h)",
                     mem_wb_id, line, wb_id, wb_line));
      return;
    end
    model.write_back(line, {mem_wb_data, wb_low}, {mem_wb_poison, wb_poison_low});
    mem_write_backs++;
    written_back.push_back(line);
    entry.id    = wb_id;
    entry.line  = line;
    entry.due   = cycle + random_range(ack_latency_min, ack_latency_max);
    entry.stale = 1'b0;
    acks.push_back(entry);
  endfunction

  // Everything received so far belongs to the time before the reset.
  function automatic void enter_reset();
    restarting = 1'b1;
    read_credit_owed = 0;
    wb_credit_owed = 0;
    l2_read_credits = 0;
    l2_wb_credits = 0;
    wb_open = 1'b0;
    foreach (reads[index]) begin
      reads[index].stale = 1'b1;
    end
    foreach (acks[index]) begin
      acks[index].stale = 1'b1;
    end
    fill_entry.stale = 1'b1;
    ack_entry.stale = 1'b1;
  endfunction

  // A reset pulse that no clock edge samples still resets the design, so the edge after it counts as a reset edge.
  bit reset_pulsed = 1'b0;

  always @(negedge rst_n) begin
    reset_pulsed = 1'b1;
  end

  always @(posedge clk) begin
    int          ready[$];
    int          pick;
    bit          beat;
    int unsigned in_flight;
    cycle++;
    ready.delete();

    // transfers on this edge, once the first reset has acted
    if (mem_rd_valid === 1'b1 && reset_applied) begin
      take_read();
    end
    if (mem_wb_valid === 1'b1 && reset_applied) begin
      take_write_back();
    end
    else if (wb_open) begin
      fail($sformatf("mem_wb beat 1 of line %09h not on the cycle after beat 0", wb_line));
      wb_open = 1'b0;
    end
    if (mem_rd_credit && rst_n) begin
      l2_read_credits++;
    end
    if (mem_wb_credit && rst_n) begin
      l2_wb_credits++;
    end
    if (ack_shown) begin
      ack_shown = 1'b0;
      acks_of[ack_entry.line] = acks_of_line(ack_entry.line) + 1;
      if (!ack_entry.stale && rst_n) begin
        model.write_back_ack(ack_entry.line);
        wb_credit_owed++;
      end
    end
    if (fill_shown) begin
      fill_shown = 1'b0;
      if (fill_entry.stale) begin
        stale_fill_beats++;
        if (high_edges >= 2) begin
          stale_beats_after_release++;
        end
      end
      if (fill_last && !fill_entry.stale && rst_n) begin
        read_credit_owed++;
      end
    end

    // reset of the core domain
    if (!rst_n || reset_pulsed) begin
      reset_pulsed = 1'b0;
      low_edges++;
      high_edges = 0;
      reset_applied |= low_edges >= 3;
      if (low_edges == 1) begin
        enter_reset();
      end
    end
    else begin
      low_edges = 0;
      high_edges++;
    end
    if (restarting && rst_n && high_edges >= 2 && reads.size() == 0 && acks.size() == 0
        && !fill_shown && !ack_shown) begin
      restarting = 1'b0;
      read_credit_owed = read_credits;
      wb_credit_owed = wb_credits;
      credit_grants++;
    end

    // next fill beat
    mem_fill_valid <= #(DRIVE_DELAY_NS) 1'b0;
    foreach (reads[index]) begin
      if (reads[index].due <= cycle) begin
        ready.push_back(index);
      end
    end
    if (stray_fill_ids.size() > 0) begin
      mem_fill_valid <= #(DRIVE_DELAY_NS) 1'b1;
      mem_fill_id    <= #(DRIVE_DELAY_NS) stray_fill_ids.pop_front();
      mem_fill_beat  <= #(DRIVE_DELAY_NS) 1'b0;
      mem_fill_data  <= #(DRIVE_DELAY_NS) random256();
    end
    else if (ready.size() > 0) begin
      pick = ready[random_range(0, ready.size() - 1)];
      if (reads[pick].left == 2'b11) begin
        beat = random32() % 2;
      end
      else begin
        beat = reads[pick].left[1];
      end
      reads[pick].left[beat] = 1'b0;
      fill_shown = 1'b1;
      fill_entry = reads[pick];
      fill_last  = reads[pick].left == 2'b00;
      if (fill_last) begin
        reads.delete(pick);
      end
      mem_fill_valid <= #(DRIVE_DELAY_NS) 1'b1;
      mem_fill_id    <= #(DRIVE_DELAY_NS) fill_entry.id;
      mem_fill_beat  <= #(DRIVE_DELAY_NS) beat;
      mem_fill_data  <= #(DRIVE_DELAY_NS) fill_entry.data[256*beat +: 256];
    end

    // next acknowledgement
    mem_wb_ack <= #(DRIVE_DELAY_NS) 1'b0;
    if (acks.size() > 0 && acks[0].due <= cycle) begin
      ack_shown = 1'b1;
      ack_entry = acks.pop_front();
      mem_wb_ack    <= #(DRIVE_DELAY_NS) 1'b1;
      mem_wb_ack_id <= #(DRIVE_DELAY_NS) ack_entry.id;
    end

    // credits, one of each kind a cycle
    mem_rd_credit <= #(DRIVE_DELAY_NS) 1'b0;
    mem_wb_credit <= #(DRIVE_DELAY_NS) 1'b0;
    if (read_credit_owed > 0) begin
      read_credit_owed--;
      mem_rd_credit <= #(DRIVE_DELAY_NS) 1'b1;
    end
    if (wb_credit_owed > 0) begin
      wb_credit_owed--;
      mem_wb_credit <= #(DRIVE_DELAY_NS) 1'b1;
    end

    controller_busy = reads.size() + acks.size() + fill_shown + ack_shown + wb_open;
    in_flight = 0;
    foreach (reads[index]) begin
      in_flight += !reads[index].stale;
    end
    if (in_flight > most_reads_in_flight) begin
      most_reads_in_flight = in_flight;
    end
  end

endmodule
