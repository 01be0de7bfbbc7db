// ============================================================================
// hag_pkg.sv : sizes and hash constants
// ============================================================================

package hag_pkg;

  // Table geometry
  localparam int WAYS        = 4;
  localparam int BUCKETS     = 128;
  localparam int BUCKET_BITS = 7;
  localparam int PARTS       = 16;
  localparam int PART_BITS   = 4;
  localparam int BANKS       = 4;
  localparam int OCC_BITS    = 10;

  // Row and group widths
  localparam int KEY_BITS    = 64;
  localparam int VALUE_BITS  = 64;
  localparam int COUNT_BITS  = 32;
  localparam int BLOOM_BITS  = 13;
  localparam int LEVEL_BITS  = 2;

  // Distributor
  localparam int FIFO_DEPTH  = 8;

  // Scan chains
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CHAINS  = 20;

  // Hash: key rotation step and CRC-32C seeds by level
  localparam int ROTATE_STEP = 13;
  // Level n takes bits 32n+31:32n
  localparam logic [127:0] SEED = {32'hF39CC060, 32'h7F4A7C15, 32'h9E3779B9, 32'hFFFFFFFF};
  localparam logic [31:0] CRC32C_POLY = 32'h82F63B78;
  localparam logic [31:0] CRC32_POLY  = 32'hEDB88320;

endpackage
