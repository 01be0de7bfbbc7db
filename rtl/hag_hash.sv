// ============================================================================
// hag_hash.sv : level-seeded CRC hash of four row keys
// ============================================================================

module hag_hash
  import hag_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [LEVEL_BITS-1:0]   level,

  input  logic                    in_valid,
  input  logic [3:0]              in_present,
  input  logic [511:0]            in_data,
  output logic                    in_ready,

  output logic                    out_valid,
  output logic [3:0]              out_present,
  output logic [3:0][63:0]        out_key,
  output logic [3:0][63:0]        out_value,
  output logic [3:0][1:0]         out_bank,
  input  logic                    out_ready,
  output logic                    empty,

  input  logic [BANKS-1:0][63:0]  head_key,
  output logic [BANKS-1:0][6:0]   head_bucket,
  output logic [BANKS-1:0][3:0]   head_part,
  output logic [BANKS-1:0][25:0]  head_bloom
);

  // --------------------------------------------------------------------------
  // CRC matrices
  // --------------------------------------------------------------------------

  // Column k of the mask is output bit `bit_index` of a reflected CRC run from
  // a zero state over a key with only bit k set, least significant bit first.
  function automatic logic [63:0] crc_mask(input logic [31:0] poly, input logic [4:0] bit_index);
    logic [31:0] state;
    logic [63:0] mask;
    logic        feedback;
    mask = '0;
    for (int k = 0; k < 64; k++) begin
      state = '0;
      for (int j = 0; j < 64; j++) begin
        feedback = state[0] ^ (j == k);
        state    = state >> 1;
        if (feedback) begin
          state = state ^ poly;
        end
      end
      mask[k] = state[bit_index];
    end
    return mask;
  endfunction

  // Contribution of the initial value and the final inversion
  function automatic logic [31:0] crc_constant(input logic [31:0] poly, input logic [31:0] init);
    logic [31:0] state;
    logic        feedback;
    state = init;
    for (int j = 0; j < 64; j++) begin
      feedback = state[0];
      state    = state >> 1;
      if (feedback) begin
        state = state ^ poly;
      end
    end
    return ~state;
  endfunction

  function automatic logic [63:0] rotate_left(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  localparam logic [31:0] SEED_TERM0 = crc_constant(CRC32C_POLY, SEED[32*0 +: 32]);
  localparam logic [31:0] SEED_TERM1 = crc_constant(CRC32C_POLY, SEED[32*1 +: 32]);
  localparam logic [31:0] SEED_TERM2 = crc_constant(CRC32C_POLY, SEED[32*2 +: 32]);
  localparam logic [31:0] SEED_TERM3 = crc_constant(CRC32C_POLY, SEED[32*3 +: 32]);
  localparam logic [31:0] CRC32_TERM = crc_constant(CRC32_POLY, 32'hFFFFFFFF);

  // --------------------------------------------------------------------------
  // Seed term
  // --------------------------------------------------------------------------

  // The active level only changes while the pipeline is empty, so this
  // register is settled before the first row of a pass reaches it. Only the
  // bits that reach a field are kept.
  logic [12:0] seed_term_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_term_q <= SEED_TERM0[12:0];
    end else begin
      case (level)
        2'd0:    seed_term_q <= SEED_TERM0[12:0];
        2'd1:    seed_term_q <= SEED_TERM1[12:0];
        2'd2:    seed_term_q <= SEED_TERM2[12:0];
        default: seed_term_q <= SEED_TERM3[12:0];
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bank field of the four input lanes
  // --------------------------------------------------------------------------

  logic [3:0][1:0] lane_bank;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [63:0] key;
    logic [63:0] rotated;

    assign key = in_data[128*lane +: 64];

    always_comb begin
      case (level)
        2'd0:    rotated = key;
        2'd1:    rotated = rotate_left(key, ROTATE_STEP);
        2'd2:    rotated = rotate_left(key, 2 * ROTATE_STEP);
        default: rotated = rotate_left(key, 3 * ROTATE_STEP);
      endcase
    end

    for (genvar i = 0; i < 2; i++) begin : g_hash1
      localparam logic [63:0] MASK = crc_mask(CRC32C_POLY, 5'(i));
      assign lane_bank[lane][i] = (^(rotated & MASK)) ^ seed_term_q[i];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic       valid_q;
  logic [3:0] present_q;
  logic       data_clk;

  assign in_ready = ~valid_q | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      present_q <= 4'd0;
    end else if (in_ready) begin
      valid_q   <= in_valid;
      present_q <= in_valid ? in_present : 4'd0;
    end
  end

  hag_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_ready | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_register
    always_ff @(posedge data_clk) begin
      out_key[lane]   <= in_data[128*lane +: 64];
      out_value[lane] <= in_data[128*lane+64 +: 64];
      out_bank[lane]  <= lane_bank[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Remaining fields of each bank queue head
  // --------------------------------------------------------------------------

  // The bucket, partition and bloom fields are hashed again from the key at
  // the head of each bank queue, so the queues store only key and value.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_head
    logic [63:0] rotated;
    logic [12:2] hash1;
    logic [25:0] hash2;

    always_comb begin
      case (level)
        2'd0:    rotated = head_key[bank];
        2'd1:    rotated = rotate_left(head_key[bank], ROTATE_STEP);
        2'd2:    rotated = rotate_left(head_key[bank], 2 * ROTATE_STEP);
        default: rotated = rotate_left(head_key[bank], 3 * ROTATE_STEP);
      endcase
    end

    for (genvar i = 2; i < 13; i++) begin : g_hash1
      localparam logic [63:0] MASK = crc_mask(CRC32C_POLY, 5'(i));
      assign hash1[i] = (^(rotated & MASK)) ^ seed_term_q[i];
    end

    for (genvar i = 0; i < 26; i++) begin : g_hash2
      localparam logic [63:0] MASK = crc_mask(CRC32_POLY, 5'(i));
      assign hash2[i] = (^(rotated & MASK)) ^ CRC32_TERM[i];
    end

    assign head_bucket[bank] = hash1[8:2];
    assign head_part[bank]   = hash1[12:9];
    assign head_bloom[bank]  = hash2;
  end

  assign out_valid   = valid_q;
  assign out_present = present_q;
  assign empty       = ~valid_q;

endmodule
