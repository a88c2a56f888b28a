// Storage array of the SRAM macro models

// Writes replace the masked bits of a row. A read registers the row on its
// edge, before that edge's write, and the output holds while no read is
// enabled. Faults from l2_fault_pkg are matched against the path of the
// enclosing macro model. An unknown enable or address spoils the read data,
// or on the write port the whole array, so that an unknown control shows.
module l2_macro_array #(
  parameter int ROWS = 256,
  parameter int BITS = 128
) (
  input  logic                    rclk,
  input  logic                    ren,
  input  logic [$clog2(ROWS)-1:0] raddr,
  output logic [BITS-1:0]         rdata,
  input  logic                    wclk,
  input  logic                    wen,
  input  logic [$clog2(ROWS)-1:0] waddr,
  input  logic [BITS-1:0]         wmask,
  input  logic [BITS-1:0]         wdata
);

  logic [BITS-1:0] memory [ROWS];

  // faults of this instance
  string           macro_path;
  int unsigned     read_generation = 0;
  int unsigned     write_generation = 0;
  int              last_flip = 0;
  int              last_noise = 0;
  int unsigned     path_hash;
  logic [BITS-1:0] stuck_mask  [int];
  logic [BITS-1:0] stuck_value [int];

  // The block declares nothing, so that %m names this instance and not a block in it.
  int path_cut;

  initial begin
    macro_path = $sformatf("%m");
    path_cut   = macro_path.len() - 1;
    while (path_cut > 0 && macro_path[path_cut] != ".") begin
      path_cut--;
    end
    macro_path = macro_path.substr(0, path_cut - 1);
    path_hash  = hash_text(macro_path);
  end

  function automatic int unsigned hash_text(string text);
    int unsigned value;
    value = 32'h811C_9DC5;
    for (int index = 0; index < text.len(); index++) begin
      value = (value ^ 32'(text[index])) * 32'h0100_0193;
    end
    return value;
  endfunction

  function automatic logic [BITS-1:0] noise_row(int row);
    logic [31:0]     state;
    logic [BITS-1:0] value;
    state = (l2_fault_pkg::noise_seed ^ path_hash ^ (32'(row) * 32'h9E37_79B9)) | 32'h1;
    for (int index = 0; index < BITS / 32; index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      value[32 * index +: 32] = state;
    end
    return value;
  endfunction

  function automatic void reload_stuck();
    stuck_mask.delete();
    stuck_value.delete();
    foreach (l2_fault_pkg::stuck_faults[i]) begin
      if (l2_fault_pkg::path_matches(macro_path, l2_fault_pkg::stuck_faults[i].where)) begin
        int row;
        int bit_index;
        row       = l2_fault_pkg::stuck_faults[i].row;
        bit_index = l2_fault_pkg::stuck_faults[i].bit_index;
        if (!stuck_mask.exists(row)) begin
          stuck_mask[row]  = '0;
          stuck_value[row] = '0;
        end
        stuck_mask[row][bit_index]  = 1'b1;
        stuck_value[row][bit_index] = l2_fault_pkg::stuck_faults[i].value;
      end
    end
  endfunction

  function automatic logic [BITS-1:0] faulty_row(int row);
    if (stuck_mask.exists(row)) begin
      return (memory[row] & ~stuck_mask[row]) | (stuck_value[row] & stuck_mask[row]);
    end
    return memory[row];
  endfunction

  // read port
  always @(posedge rclk) begin
    if (l2_fault_pkg::generation != read_generation) begin
      read_generation = l2_fault_pkg::generation;
      reload_stuck();
    end
    if (ren === 1'bx || (ren === 1'b1 && ^raddr === 1'bx)) begin
      rdata <= 'x;
    end
    else if (ren) begin
      rdata <= faulty_row(int'(raddr));
    end
  end

  // power-up noise, then the write port, then the flips issued since the last edge
  always @(posedge wclk) begin
    logic [BITS-1:0] flip_mask [int];
    if (l2_fault_pkg::noise_issued != last_noise) begin
      last_noise = l2_fault_pkg::noise_issued;
      for (int row = 0; row < ROWS; row++) begin
        memory[row] <= noise_row(row);
      end
    end
    if (wen === 1'bx || (wen === 1'b1 && ^waddr === 1'bx)) begin
      for (int row = 0; row < ROWS; row++) begin
        memory[row] <= 'x;
      end
    end
    else if (wen) begin
      memory[waddr] <= (memory[waddr] & ~wmask) | (wdata & wmask);
    end

    if (l2_fault_pkg::generation != write_generation) begin
      write_generation = l2_fault_pkg::generation;
      flip_mask.delete();
      foreach (l2_fault_pkg::bit_flips[i]) begin
        if (l2_fault_pkg::bit_flips[i].number > last_flip && l2_fault_pkg::path_matches(macro_path, l2_fault_pkg::bit_flips[i].where)) begin
          int row;
          row = l2_fault_pkg::bit_flips[i].row;
          if (!flip_mask.exists(row)) begin
            flip_mask[row] = '0;
          end
          flip_mask[row][l2_fault_pkg::bit_flips[i].bit_index] = ~flip_mask[row][l2_fault_pkg::bit_flips[i].bit_index];
        end
      end
      last_flip = l2_fault_pkg::flips_issued;

      // a flip on the row written at this edge inverts the written bit
      foreach (flip_mask[row]) begin
        if (wen === 1'b1 && int'(waddr) == row) begin
          memory[row] <= ((memory[row] & ~wmask) | (wdata & wmask)) ^ flip_mask[row];
        end
        else begin
          memory[row] <= memory[row] ^ flip_mask[row];
        end
      end
    end
  end

endmodule
