// ============================================================================
// hag_bank_lookup.sv : bucket hit, allocate and spill decision
// ============================================================================

module hag_bank_lookup
  import hag_pkg::*;
(
  input  logic                row_valid,
  input  logic [KEY_BITS-1:0] row_key,
  input  logic                row_frozen,
  input  logic [KEY_BITS-1:0] stored_key [WAYS],
  input  logic [WAYS-1:0]     stored_valid,
  input  logic [WAYS-1:0]     ahead_allocated,
  input  logic                ahead_same_key,
  output logic [WAYS-1:0]     hit_way,
  output logic [WAYS-1:0]     allocate_way,
  output logic                spill,
  output logic                freeze
);

  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] first_free;
  logic            hit;
  logic            bucket_full;
  logic            miss;

  // Key compare
  // A way allocated by the row ahead is not in the SRAM data yet, so its
  // valid bit and key match come from the row ahead instead.
  assign way_valid = stored_valid | ahead_allocated;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_match[way] = ahead_allocated[way] ? ahead_same_key : (stored_key[way] == row_key);
  end

  assign hit_way = way_valid & way_match & {WAYS{row_valid}};
  assign hit     = |hit_way;
  assign miss    = row_valid & ~hit;

  // Lowest free way
  assign way_free    = ~way_valid;
  assign first_free  = way_free & (~way_free + WAYS'(1));
  assign bucket_full = ~|way_free;

  // Outcome
  assign allocate_way = first_free & {WAYS{miss & ~row_frozen}};
  assign spill        = miss & (row_frozen | bucket_full);
  assign freeze       = miss & bucket_full;

endmodule
