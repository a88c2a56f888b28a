// Reference model of what the cluster and the memory controller see of Monchiquite-L2

package l2_ref_pkg;

  typedef logic [33:0] line_t;

  // range states, as the scheduler commands leave them
  localparam int RANGE_FREE     = 0;
  localparam int RANGE_DRAINING = 1;
  localparam int RANGE_TESTED   = 2;

  // One version of a line's image. A poisoned word must come back with cl_rsp_error
  // and be written back with its poison bit. A loose word has left for memory with
  // its poison and may come back either poisoned from the array or refilled from memory.
  typedef struct {
    int           version;
    logic [511:0] data;
    logic [7:0]   poison;
    logic [7:0]   loose;
  } image_t;

  typedef struct {
    int unsigned  id;
    line_t        line;
    image_t       image;
    longint       serial;
    bit           wait_ack;
    int           beats;
  } read_t;

  typedef struct {
    int unsigned  id;
    line_t        line;
    bit           invalidate;
    int           version;
    int           memory_version;
    bit           present;
    bit           tested;
    longint       serial;
  } snoop_t;

  // what is known of one line
  class l2_ref_line;
    image_t       current;
    image_t       history[$];
    logic [511:0] memory_data;
    logic [7:0]   memory_poison;
    int           memory_version;
    bit           present;
    longint       last_request;
    longint       last_write_back;
    int           write_back_low;
    int           write_back_high;
    bit           write_back_pending;
    longint       last_ack;
  endclass

  class l2_ref_model;

    local l2_ref_line   lines[line_t];
    local read_t        reads[$];
    local snoop_t       snoops[$];
    local int           range_states[int];
    local longint       draining_since[int];
    local longint       tested_since[int];
    local longint       serial;
    local longint       seed;
    local int unsigned  error_total;
    local int unsigned  error_print_limit;

    // counters for the bench's summary
    int unsigned reads_checked;
    int unsigned beats_checked;
    int unsigned snoops_checked;
    int unsigned write_backs_checked;
    int unsigned writes_accepted;

    function new(longint memory_seed = 1);
      seed = memory_seed;
      serial = 0;
      error_total = 0;
      error_print_limit = 40;
      reads_checked = 0;
      beats_checked = 0;
      snoops_checked = 0;
      write_backs_checked = 0;
      writes_accepted = 0;
    endfunction

    // memory contents before any write-back
    static function logic [63:0] mix64(logic [63:0] value);
      logic [63:0] z;
      z = value + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function logic [511:0] initial_line(line_t line);
      logic [511:0] data;
      for (int word = 0; word < 8; word++) begin
        data[64*word +: 64] = mix64(seed ^ {27'd0, line, word[2:0]});
      end
      return data;
    endfunction

    static function string line_text(line_t line);
      return $sformatf("%09h (slice %0d set %0d tag %07h)", line, line[2:0], line[8:3], line[33:9]);
    endfunction

    local function void fail(string text);
      error_total++;
      if (error_total <= error_print_limit) begin
        $display("REF MISMATCH @%0t: %s", $time, text);
      end
    endfunction

    function int unsigned errors();
      return error_total;
    endfunction

    local function l2_ref_line find(line_t line);
      l2_ref_line entry;
      if (lines.exists(line)) begin
        return lines[line];
      end
      entry = new();
      entry.current.version = 0;
      entry.current.data = initial_line(line);
      entry.current.poison = '0;
      entry.current.loose = '0;
      entry.history.push_back(entry.current);
      entry.memory_data = entry.current.data;
      entry.memory_poison = '0;
      entry.memory_version = 0;
      entry.present = 0;
      entry.last_request = -1;
      entry.last_write_back = -1;
      entry.write_back_low = 0;
      entry.write_back_high = 0;
      entry.write_back_pending = 0;
      entry.last_ack = -1;
      lines[line] = entry;
      return entry;
    endfunction

    // Memory side

    // What the controller returns for a read of this line now.
    function logic [511:0] memory_line(line_t line);
      l2_ref_line entry;
      if (!lines.exists(line)) begin
        return initial_line(line);
      end
      entry = lines[line];
      return entry.memory_data;
    endfunction

    // a line against one version, loose words skipped
    local function bit image_matches(image_t image, logic [511:0] data, logic [7:0] poison);
      for (int word = 0; word < 8; word++) begin
        if (image.loose[word]) begin
          continue;
        end
        if (image.poison[word]) begin
          if (!poison[word]) begin
            return 0;
          end
          continue;
        end
        if (poison[word]) begin
          return 0;
        end
        if (data[64*word +: 64] !== image.data[64*word +: 64]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Both beats of a write-back have been transferred. The data must match a version
    // of the line newer than the one that memory holds.
    function void write_back(line_t line, logic [511:0] data, logic [7:0] poison);
      l2_ref_line entry;
      int low;
      int high;
      entry = find(line);
      serial++;
      write_backs_checked++;
      low = -1;
      high = -1;
      foreach (entry.history[index]) begin
        if (image_matches(entry.history[index], data, poison)) begin
          if (low < 0) begin
            low = entry.history[index].version;
          end
          high = entry.history[index].version;
        end
      end

      if (entry.write_back_pending) begin
        fail($sformatf("write-back of %s while its previous write-back is not acknowledged", line_text(line)));
      end
      if (high < 0) begin
        fail($sformatf("write-back of %s matches no image since memory's (versions %0d to %0d), poison %02h, expected poison %02h",
                       line_text(line), entry.memory_version, entry.current.version, poison, entry.current.poison));
        for (int word = 0; word < 8; word++) begin
          if (data[64*word +: 64] !== entry.current.data[64*word +: 64]) begin
            fail($sformatf("  word %0d: written back %016h, current image %016h", word,
                           data[64*word +: 64], entry.current.data[64*word +: 64]));
          end
        end
        low = entry.current.version;
        high = entry.current.version;
      end else if (high == entry.memory_version) begin
        fail($sformatf("write-back of %s carries version %0d, which memory already holds (current %0d)",
                       line_text(line), entry.memory_version, entry.current.version));
      end

      entry.memory_data = data;
      entry.memory_poison = poison;
      entry.memory_version = high;
      entry.last_write_back = serial;
      entry.write_back_low = low;
      entry.write_back_high = high;
      entry.write_back_pending = 1;
      while (entry.history.size() > 1 && entry.history[0].version < entry.memory_version) begin
        void'(entry.history.pop_front());
      end

      // Poisoned words are in memory now, and the line may be refilled from there.
      foreach (entry.history[index]) begin
        entry.history[index].loose = entry.history[index].loose | entry.history[index].poison;
        entry.history[index].poison = '0;
      end
      entry.current.loose = entry.current.loose | entry.current.poison;
      entry.current.poison = '0;
    endfunction

    function void write_back_ack(line_t line);
      l2_ref_line entry;
      entry = find(line);
      serial++;
      if (!entry.write_back_pending) begin
        fail($sformatf("write-back acknowledgement for %s with no write-back outstanding", line_text(line)));
      end
      entry.write_back_pending = 0;
      entry.last_ack = serial;
    endfunction

    // Cluster side

    local function void new_version(l2_ref_line entry);
      entry.current.version++;
      entry.history.push_back(entry.current);
    endfunction

    function void request_write(line_t line, bit beat, logic [255:0] data, logic [31:0] strobes);
      l2_ref_line entry;
      int word;
      entry = find(line);
      serial++;
      if (strobes == '0) begin
        return;
      end
      writes_accepted++;
      entry.present = 1;
      entry.last_request = serial;
      for (int index = 0; index < 32; index++) begin
        if (strobes[index]) begin
          entry.current.data[256*beat + 8*index +: 8] = data[8*index +: 8];
        end
      end

      // A word wholly overwritten is good again, and a partly written one keeps its poison.
      for (int quarter = 0; quarter < 4; quarter++) begin
        word = 4 * beat + quarter;
        if (strobes[8*quarter +: 8] == 8'hFF) begin
          entry.current.poison[word] = 0;
          entry.current.loose[word] = 0;
        end
      end
      new_version(entry);
    endfunction

    function void request_read(line_t line, logic [5:0] id);
      l2_ref_line entry;
      read_t read;
      entry = find(line);
      serial++;
      entry.present = 1;
      entry.last_request = serial;
      foreach (reads[index]) begin
        if (reads[index].id == int'(id)) begin
          fail($sformatf("read ID %0d reused for %s while a read with that ID is outstanding", id, line_text(line)));
        end
      end
      read.id = int'(id);
      read.line = line;
      read.image = entry.current;
      read.serial = serial;
      read.wait_ack = entry.write_back_pending;
      read.beats = 0;
      reads.push_back(read);
    endfunction

    // One response beat with cl_rsp_test low.
    function void response_beat(logic [5:0] id, bit beat, logic [255:0] data, bit error);
      int found;
      bit expect_error;
      bit error_known;
      int word;
      l2_ref_line entry;
      found = -1;
      foreach (reads[index]) begin
        if (reads[index].id == int'(id)) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("response beat %0d with ID %0d, which no outstanding read has", beat, id));
        return;
      end
      if (reads[found].beats != int'(beat)) begin
        fail($sformatf("response ID %0d for %s gives beat %0d where beat %0d is due", id,
                       line_text(reads[found].line), beat, reads[found].beats));
      end
      entry = find(reads[found].line);
      if (reads[found].wait_ack && entry.last_ack < reads[found].serial) begin
        fail($sformatf("read ID %0d of %s answered before the line's write-back was acknowledged", id,
                       line_text(reads[found].line)));
      end

      expect_error = 0;
      error_known = 1;
      for (int quarter = 0; quarter < 4; quarter++) begin
        word = 4 * beat + quarter;
        if (reads[found].image.loose[word]) begin
          error_known = 0;
        end else if (reads[found].image.poison[word]) begin
          expect_error = 1;
        end else if (data[64*quarter +: 64] !== reads[found].image.data[64*word +: 64]) begin
          fail($sformatf("read ID %0d of %s beat %0d word %0d: got %016h, expected %016h (version %0d)", id,
                         line_text(reads[found].line), beat, word, data[64*quarter +: 64],
                         reads[found].image.data[64*word +: 64], reads[found].image.version));
        end
      end
      if (expect_error) begin
        error_known = 1;
      end
      if (error_known && error !== expect_error) begin
        fail($sformatf("read ID %0d of %s beat %0d: cl_rsp_error %0b, expected %0b", id,
                       line_text(reads[found].line), beat, error, expect_error));
      end

      beats_checked++;
      reads[found].beats++;
      if (reads[found].beats == 2) begin
        reads_checked++;
        reads.delete(found);
      end
    endfunction

    function void snoop_request(line_t line, logic [3:0] id, bit invalidate);
      l2_ref_line entry;
      snoop_t snoop;
      entry = find(line);
      serial++;
      foreach (snoops[index]) begin
        if (snoops[index].id == int'(id)) begin
          fail($sformatf("snoop ID %0d reused for %s while a snoop with that ID is outstanding", id, line_text(line)));
        end
      end
      snoop.id = int'(id);
      snoop.line = line;
      snoop.invalidate = invalidate;
      snoop.version = entry.current.version;
      snoop.memory_version = entry.memory_version;
      snoop.present = entry.present;
      snoop.tested = set_under_test(line) && entry.last_request < tested_since[set_key(line)];
      snoop.serial = serial;
      snoops.push_back(snoop);
    endfunction

    // Dirty means a write-back of exactly the snooped version, acknowledged before the
    // response. Clean means memory already holds every write accepted before the snoop.
    function void snoop_response(logic [3:0] id, bit hit, bit dirty);
      int found;
      l2_ref_line entry;
      snoop_t snoop;
      found = -1;
      foreach (snoops[index]) begin
        if (snoops[index].id == int'(id)) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("snoop response with ID %0d, which no outstanding snoop has", id));
        return;
      end
      snoop = snoops[found];
      snoops.delete(found);
      snoops_checked++;
      entry = find(snoop.line);

      if (dirty && !hit) begin
        fail($sformatf("snoop ID %0d of %s: dirty without hit", id, line_text(snoop.line)));
      end
      if (hit && !snoop.present) begin
        fail($sformatf("snoop ID %0d of %s: hit on a line that cannot be present", id, line_text(snoop.line)));
      end
      if (snoop.tested && (hit || dirty)) begin
        fail($sformatf("snoop ID %0d of %s: hit %0b dirty %0b in a set under test", id, line_text(snoop.line), hit, dirty));
      end
      if (dirty) begin
        if (snoop.version <= snoop.memory_version) begin
          fail($sformatf("snoop ID %0d of %s: dirty on a clean line (version %0d in memory)", id,
                         line_text(snoop.line), snoop.version));
        end else if (entry.last_write_back < snoop.serial) begin
          fail($sformatf("snoop ID %0d of %s: dirty with no write-back since the snoop", id, line_text(snoop.line)));
        end else if (snoop.version < entry.write_back_low || snoop.version > entry.write_back_high) begin
          fail($sformatf("snoop ID %0d of %s: its write-back carries versions %0d to %0d, not the snooped %0d", id,
                         line_text(snoop.line), entry.write_back_low, entry.write_back_high, snoop.version));
        end else if (entry.last_ack < entry.last_write_back) begin
          fail($sformatf("snoop ID %0d of %s: response before the write-back was acknowledged", id,
                         line_text(snoop.line)));
        end
      end else if (entry.memory_version < snoop.version) begin
        fail($sformatf("snoop ID %0d of %s: not dirty, but memory holds version %0d of %0d", id,
                       line_text(snoop.line), entry.memory_version, snoop.version));
      end

      // An invalidated line is gone unless a request came after the snoop.
      if (snoop.invalidate && entry.last_request < snoop.serial) begin
        entry.present = 0;
        settle_loose(entry);
      end
    endfunction

    // A line that is surely not in the array comes back from memory as memory holds it.
    local function void settle_loose(l2_ref_line entry);
      logic [7:0] settle;
      if (entry.memory_version != entry.current.version || entry.write_back_pending) begin
        return;
      end
      settle = entry.current.loose | entry.current.poison;
      for (int word = 0; word < 8; word++) begin
        if (settle[word]) begin
          entry.current.data[64*word +: 64] = entry.memory_data[64*word +: 64];
        end
      end
      if (settle != '0) begin
        entry.current.loose = '0;
        entry.current.poison = '0;
        entry.history.delete();
        entry.history.push_back(entry.current);
      end
    endfunction

    // A double error was planted in the stored copy of this line's word.
    function void poison_word(line_t line, int word);
      l2_ref_line entry;
      entry = find(line);
      entry.current.poison[word] = 1;
      entry.current.loose[word] = 0;
      entry.history[entry.history.size() - 1] = entry.current;
    endfunction

    // The planted double error was taken out again before the word was written.
    function void unpoison_word(line_t line, int word);
      l2_ref_line entry;
      entry = find(line);
      entry.current.poison[word] = 0;
      entry.history[entry.history.size() - 1] = entry.current;
    endfunction

    // Resets and test

    // Core reset alone: every line reverts to what memory holds, and nothing is outstanding.
    function void core_reset();
      serial++;
      reads.delete();
      snoops.delete();
      range_states.delete();
      draining_since.delete();
      tested_since.delete();
      foreach (lines[line]) begin
        revert(lines[line]);
      end
    endfunction

    local function void revert(l2_ref_line entry);
      entry.current.data = entry.memory_data;
      entry.current.poison = '0;
      entry.current.loose = '0;
      entry.current.version++;
      entry.memory_version = entry.current.version;
      entry.history.delete();
      entry.history.push_back(entry.current);
      entry.present = 0;
      entry.write_back_pending = 0;
    endfunction

    // PRODTEST in one slice: its lines are lost.
    function void lose_slice(logic [2:0] slice);
      serial++;
      foreach (lines[line]) begin
        if (line[2:0] == slice) begin
          revert(lines[line]);
        end
      end
    endfunction

    local function int set_key(line_t line);
      return int'({line[2:0], line[8:3]});
    endfunction

    // LOCK and DRAIN leave a range draining, the end of DRAIN leaves it under test,
    // RELEASE frees it. Lines of a range under test are not in the array. A snoop there
    // must miss unless a request to its line came after the drain, because that
    // request's fill may be installed once the range is released.
    //
    // Installation is decided when a fill is installed, so a request accepted while the
    // range was draining, or a read still unanswered when the drain ends, can also bring
    // its line in after the release. Such lines stay possibly present.
    function void range_state(logic [2:0] slice, logic [2:0] range, int state);
      int key;
      serial++;
      for (int set = 8 * range; set < 8 * range + 8; set++) begin
        key = int'({slice, set[5:0]});
        if (state == RANGE_FREE) begin
          range_states.delete(key);
          draining_since.delete(key);
        end else begin
          range_states[key] = state;
        end
        if (state == RANGE_DRAINING && !draining_since.exists(key)) begin
          draining_since[key] = serial;
        end
        if (state == RANGE_TESTED) begin
          tested_since[key] = serial;
        end
      end
      if (state != RANGE_TESTED) begin
        return;
      end
      foreach (lines[line]) begin
        if (line[2:0] == slice && line[8:6] == range) begin
          key = set_key(line);
          if (read_waiting(line)
              || draining_since.exists(key) && lines[line].last_request > draining_since[key]) begin
            continue;
          end
          lines[line].present = 0;
          settle_loose(lines[line]);
        end
      end
    endfunction

    local function bit read_waiting(line_t line);
      foreach (reads[index]) begin
        if (reads[index].line == line) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit set_under_test(line_t line);
      return range_states.exists(set_key(line)) && range_states[set_key(line)] == RANGE_TESTED;
    endfunction

    // EVACUATE: some unknown lines of the slice leave the array.
    function void evacuate(logic [2:0] slice);
      foreach (lines[line]) begin
        if (line[2:0] == slice) begin
          lines[line].current.loose = lines[line].current.loose | lines[line].current.poison;
          lines[line].current.poison = '0;
          lines[line].history[lines[line].history.size() - 1] = lines[line].current;
        end
      end
    endfunction

    // Queries for the bench

    function int unsigned reads_outstanding();
      return reads.size();
    endfunction

    function int unsigned snoops_outstanding();
      return snoops.size();
    endfunction

    function bit write_back_outstanding(line_t line);
      if (!lines.exists(line)) begin
        return 0;
      end
      return lines[line].write_back_pending;
    endfunction

    function void touched_lines(ref line_t list[$]);
      list.delete();
      foreach (lines[line]) begin
        list.push_back(line);
      end
    endfunction

    function void report();
      $display("REF reads %0d beats %0d snoops %0d write-backs %0d writes %0d mismatches %0d",
               reads_checked, beats_checked, snoops_checked, write_backs_checked, writes_accepted, error_total);
      foreach (reads[index]) begin
        $display("REF read ID %0d of %s still outstanding", reads[index].id, line_text(reads[index].line));
      end
      foreach (snoops[index]) begin
        $display("REF snoop ID %0d of %s still outstanding", snoops[index].id, line_text(snoops[index].line));
      end
    endfunction

  endclass

  // Placement in one set, for runs that check which line a miss evicts. The pseudo-LRU
  // tree has node 0 over ways 0-3 and 4-7, nodes 1 and 2 over the pairs of each half and
  // nodes 3 to 6 over the pairs. A node points at the side used less recently, 0 for the
  // lower side, so a tree of zeros is the state after the init walk, after a
  // reinitialization and after an LRU parity error.
  class l2_ref_set;
    line_t    line[8];
    bit [7:0] valid;
    bit [7:0] dirty;
    bit [6:0] lru;

    function new();
      valid = '0;
      dirty = '0;
      lru = '0;
    endfunction

    function int way_of(line_t address);
      for (int way = 0; way < 8; way++) begin
        if (valid[way] && line[way] == address) begin
          return way;
        end
      end
      return -1;
    endfunction

    // Invalid allowed ways first. The walk follows each node unless its side holds no
    // candidate.
    function int victim(bit [7:0] allowed);
      bit [7:0] candidates;
      bit [7:0] side;
      int       low;
      int       half;
      int       node;
      bit       upper;
      candidates = (allowed & ~valid) != '0 ? allowed & ~valid : allowed;
      if (candidates == '0) begin
        return -1;
      end
      low = 0;
      for (int level = 0; level < 3; level++) begin
        half = 4 >> level;
        node = level == 0 ? 0 : level == 1 ? 1 + low / 4 : 3 + low / 2;
        side = 8'((1 << half) - 1);
        if (lru[node]) begin
          upper = (candidates & (side << (low + half))) != '0;
        end else begin
          upper = (candidates & (side << low)) == '0;
        end
        if (upper) begin
          low += half;
        end
      end
      return low;
    endfunction

    // every node on the way's path points away from it
    function void touch(int way);
      logic [2:0] bits;
      bits = way[2:0];
      lru[0] = !bits[2];
      lru[1 + int'(bits[2])] = !bits[1];
      lru[3 + int'(bits[2:1])] = !bits[0];
    endfunction

    // One read or write that runs alone. A hit touches its way. A miss takes the victim
    // way, and a Dirty victim is written back. With no allowed way the line is not
    // allocated, and a written line is then written back itself. Returns the way, or -1.
    function int access(line_t address, bit write, bit [7:0] allowed, bit lru_lost,
                        output bit write_back, output line_t written_back);
      int way;
      write_back = 0;
      written_back = '0;
      if (lru_lost) begin
        lru = '0;
      end
      way = way_of(address);
      if (way < 0) begin
        way = victim(allowed);
        if (way < 0) begin
          write_back = write;
          written_back = address;
          return -1;
        end
        if (valid[way] && dirty[way]) begin
          write_back = 1;
          written_back = line[way];
        end
        valid[way] = 1;
        line[way] = address;
        dirty[way] = 0;
      end
      dirty[way] = dirty[way] || write;
      touch(way);
      return way;
    endfunction

    // the line is gone, as after an invalidating snoop
    function void drop(line_t address);
      int way;
      way = way_of(address);
      if (way >= 0) begin
        valid[way] = 0;
        dirty[way] = 0;
      end
    endfunction

  endclass

endpackage
