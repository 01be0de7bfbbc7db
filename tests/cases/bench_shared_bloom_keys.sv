// ============================================================================
// bench_shared_bloom_keys.sv : final passes with colliding bloom keys
// ============================================================================

// Every re-streamed pass gains eight keys of one bank, bucket, partition and
// bloom pair. Four of them stay resident and the others spill onto the bloom
// bits of those four, which are then expected partial.
`define HAG_TB_SHARED_BLOOM_KEYS 8
