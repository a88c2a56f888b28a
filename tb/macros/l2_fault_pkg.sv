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

  // True when path ends with where at a hierarchy boundary. A flat netlist names a
  // macro by an escaped identifier such as \u_u_tag.u_macro, so backslashes and
  // spaces are dropped first, and a boundary may also be the underscore of a prefix.
  function automatic bit path_matches(string path, string where);
    string plain;
    int    start;
    plain = "";
    foreach (path[i]) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, string'(path[i])};
      end
    end
    if (where.len() == 0 || where.len() > plain.len()) begin
      return 1'b0;
    end
    start = plain.len() - where.len();
    if (plain.substr(start, plain.len() - 1) != where) begin
      return 1'b0;
    end
    return start == 0 || plain[start - 1] == "." || plain[start - 1] == "_";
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

  // Power-up contents. At its next write edge every model fills all its rows with its
  // own noise drawn from this seed, so that the init walk has something to clear.
  int unsigned noise_seed = 0;
  int          noise_issued = 0;

  function automatic void power_up_noise(int unsigned seed);
    noise_seed = seed;
    noise_issued++;
  endfunction

  function automatic void clear_faults();
    stuck_faults.delete();
    bit_flips.delete();
    generation++;
  endfunction

endpackage
