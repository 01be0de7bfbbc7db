// ============================================================================
// hag_tb_pkg.sv : reference hash, key solver and pass record
// ============================================================================

// A bench case may take h2 with another polynomial
`ifndef HAG_TB_H2_POLY
`define HAG_TB_H2_POLY 32'hEDB88320
`endif

package hag_tb_pkg;

  import hag_pkg::*;

  // --------------------------------------------------------------------------
  // Hash constants, taken from the interface specification
  // --------------------------------------------------------------------------

  localparam int          KEY_ROTATION = 13;
  localparam logic [31:0] POLY_CRC32C  = 32'h82F63B78;
  localparam logic [31:0] POLY_CRC32   = `HAG_TB_H2_POLY;
  localparam logic [31:0] LEVEL_SEED [4] = '{32'hFFFFFFFF, 32'h9E3779B9, 32'h7F4A7C15, 32'hF39CC060};

  // --------------------------------------------------------------------------
  // Field layout of hash_fields: {h2[25:0], h1[12:0]}
  // --------------------------------------------------------------------------

  localparam logic [38:0] BANK_MASK   = 39'h0000000003;
  localparam logic [38:0] BUCKET_MASK = 39'h00000001FC;
  localparam logic [38:0] PART_MASK   = 39'h0000001E00;
  localparam logic [38:0] H1_MASK     = 39'h0000001FFF;
  localparam logic [38:0] BLOOM0_MASK = 39'h0003FFE000;
  localparam logic [38:0] BLOOM1_MASK = 39'h7FFC000000;

  typedef struct packed {
    logic [63:0] key;
    logic [63:0] value;
  } row_t;

  typedef struct packed {
    logic [63:0] key;
    logic [63:0] value;
    logic [3:0]  part;
  } spill_t;

  typedef struct packed {
    logic [63:0] sum;
    logic [31:0] count;
    logic        final_mark;
    logic        seen;
  } group_t;

  // --------------------------------------------------------------------------
  // Hash
  // --------------------------------------------------------------------------

  function automatic logic [31:0] crc_reflected(logic [127:0] message, int length,
                                                 logic [31:0] initial_value, logic [31:0] poly);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = initial_value;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ {24'h0, message[8*i +: 8]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ poly) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [63:0] rotate_key(logic [63:0] key, int level);
    /*verilator no_inline_task*/
    int amount;
    amount = (KEY_ROTATION * level) % 64;
    if (amount == 0) begin
      return key;
    end
    return (key << amount) | (key >> (64 - amount));
  endfunction

  function automatic logic [38:0] hash_fields(logic [63:0] key, int level);
    /*verilator no_inline_task*/
    logic [63:0] rotated;
    logic [31:0] h1;
    logic [31:0] h2;
    rotated = rotate_key(key, level);
    h1 = crc_reflected({64'h0, rotated}, 8, LEVEL_SEED[level], POLY_CRC32C);
    h2 = crc_reflected({64'h0, rotated}, 8, 32'hFFFFFFFF, POLY_CRC32);
    return {h2[25:0], h1[12:0]};
  endfunction

  function automatic int field_bank(logic [38:0] fields);
    return int'(fields[1:0]);
  endfunction

  function automatic int field_bucket(logic [38:0] fields);
    return int'(fields[8:2]);
  endfunction

  function automatic int field_part(logic [38:0] fields);
    return int'(fields[12:9]);
  endfunction

  function automatic int field_bloom0(logic [38:0] fields);
    return int'(fields[25:13]);
  endfunction

  function automatic int field_bloom1(logic [38:0] fields);
    return int'(fields[38:26]);
  endfunction

  // --------------------------------------------------------------------------
  // Key solver
  // --------------------------------------------------------------------------

  // Every field is affine in the key, so the keys that keep the selected
  // field bits of a key k are k ^ v for v in the kernel returned here.
  function automatic void solve_kernel(int levels[$], logic [38:0] masks[$], ref logic [63:0] basis[$]);
    /*verilator no_inline_task*/
    logic [116:0] pivot_value[$];
    logic [63:0]  pivot_combo[$];
    int           pivot_bit[$];
    logic [38:0]  offset[3];
    logic [116:0] value;
    logic [63:0]  combo;
    int           low;

    basis.delete();
    for (int l = 0; l < levels.size(); l++) begin
      offset[l] = hash_fields(64'h0, levels[l]);
    end

    for (int i = 0; i < 64; i++) begin
      combo = 64'h1 << i;
      value = '0;
      for (int l = 0; l < levels.size(); l++) begin
        value[39*l +: 39] = (hash_fields(combo, levels[l]) ^ offset[l]) & masks[l];
      end
      for (int j = 0; j < pivot_value.size(); j++) begin
        if (value[pivot_bit[j]]) begin
          value = value ^ pivot_value[j];
          combo = combo ^ pivot_combo[j];
        end
      end
      if (value == '0) begin
        basis.push_back(combo);
      end else begin
        low = 0;
        while (!value[low]) begin
          low++;
        end
        pivot_value.push_back(value);
        pivot_combo.push_back(combo);
        pivot_bit.push_back(low);
      end
    end
  endfunction

  // Rank of the masked fields at one level over a set of key differences
  function automatic int field_rank(logic [63:0] basis[$], int level, logic [38:0] mask);
    /*verilator no_inline_task*/
    logic [38:0] pivot_value[$];
    int          pivot_bit[$];
    logic [38:0] offset;
    logic [38:0] value;
    int          low;

    offset = hash_fields(64'h0, level);
    foreach (basis[i]) begin
      value = (hash_fields(basis[i], level) ^ offset) & mask;
      for (int j = 0; j < pivot_value.size(); j++) begin
        if (value[pivot_bit[j]]) begin
          value = value ^ pivot_value[j];
        end
      end
      if (value != '0) begin
        low = 0;
        while (!value[low]) begin
          low++;
        end
        pivot_value.push_back(value);
        pivot_bit.push_back(low);
      end
    end
    return pivot_value.size();
  endfunction

  function automatic logic [63:0] kernel_pick(logic [63:0] basis[$]);
    /*verilator no_inline_task*/
    logic [63:0] difference;
    difference = '0;
    foreach (basis[i]) begin
      if ($urandom_range(1, 0) == 1) begin
        difference = difference ^ basis[i];
      end
    end
    return difference;
  endfunction

  // A key whose masked fields at one level equal the target, or 0 with
  // found low when no key has them
  function automatic logic [63:0] solve_key(int level, logic [38:0] mask, logic [38:0] target, output bit found);
    /*verilator no_inline_task*/
    logic [38:0] pivot_value[$];
    logic [63:0] pivot_combo[$];
    int          pivot_bit[$];
    logic [38:0] offset;
    logic [38:0] value;
    logic [63:0] combo;
    int          low;

    offset = hash_fields(64'h0, level);
    for (int i = 0; i < 64; i++) begin
      combo = 64'h1 << i;
      value = (hash_fields(combo, level) ^ offset) & mask;
      for (int j = 0; j < pivot_value.size(); j++) begin
        if (value[pivot_bit[j]]) begin
          value = value ^ pivot_value[j];
          combo = combo ^ pivot_combo[j];
        end
      end
      if (value != '0) begin
        low = 0;
        while (!value[low]) begin
          low++;
        end
        pivot_value.push_back(value);
        pivot_combo.push_back(combo);
        pivot_bit.push_back(low);
      end
    end

    value = (target ^ offset) & mask;
    combo = '0;
    for (int j = 0; j < pivot_value.size(); j++) begin
      if (value[pivot_bit[j]]) begin
        value = value ^ pivot_value[j];
        combo = combo ^ pivot_combo[j];
      end
    end
    found = (value == '0);
    return found ? combo : 64'h0;
  endfunction

  // --------------------------------------------------------------------------
  // Expected output of one pass
  // --------------------------------------------------------------------------

  class pass_record;
    int          index;
    int          level;
    int          next_level;
    bit          next_level_taken;
    bit          input_done;
    int          rows;
    int          groups_left;
    spill_t      spills[4][$];
    group_t      groups[logic [63:0]];

    function new(int pass_index, int pass_level);
      index            = pass_index;
      level            = pass_level;
      next_level       = -1;
      next_level_taken = 1'b0;
      input_done       = 1'b0;
      rows             = 0;
      groups_left      = 0;
    endfunction

    function int spills_left();
      return spills[0].size() + spills[1].size() + spills[2].size() + spills[3].size();
    endfunction
  endclass

endpackage
