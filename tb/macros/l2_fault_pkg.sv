// Fault hooks of the SRAM macro models

package l2_fault_pkg;

  typedef struct {
    string where;
    int    row;
    int    bit_index;
    bit    value;
  } stuck_fault_t;

  typedef struct {
    string where;
    int    row;
    int    bit_index;
    int    number;
  } bit_flip_t;

  stuck_fault_t stuck_faults[$];
  bit_flip_t    bit_flips[$];

  // Every change bumps the generation, so a model rereads the lists only after one.
  int unsigned generation = 0;
  int          flips_issued = 0;

  // true when path ends with where at a hierarchy boundary
  function automatic bit path_matches(string path, string where);
    int start;
    if (where.len() == 0 || where.len() > path.len()) begin
      return 1'b0;
    end
    start = path.len() - where.len();
    if (path.substr(start, path.len() - 1) != where) begin
      return 1'b0;
    end
    return start == 0 || path[start - 1] == ".";
  endfunction

  // the cell reads value from now on, whatever is written
  function automatic void add_stuck(string where, int row, int bit_index, bit value);
    stuck_fault_t fault;
    fault.where     = where;
    fault.row       = row;
    fault.bit_index = bit_index;
    fault.value     = value;
    stuck_faults.push_back(fault);
    generation++;
  endfunction

  // the stored bit is inverted once, at the model's next clock edge
  function automatic void flip(string where, int row, int bit_index);
    bit_flip_t fault;
    flips_issued++;
    fault.where     = where;
    fault.row       = row;
    fault.bit_index = bit_index;
    fault.number    = flips_issued;
    bit_flips.push_back(fault);
    generation++;
  endfunction

  function automatic void clear_faults();
    stuck_faults.delete();
    bit_flips.delete();
    generation++;
  endfunction

endpackage
