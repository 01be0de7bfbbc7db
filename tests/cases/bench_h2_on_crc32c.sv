// ============================================================================
// bench_h2_on_crc32c.sv : bench hash with h2 on CRC-32C
// ============================================================================

// With the h1 polynomial and the same initial value, h2 equals h1 at level
// 0, so the bloom indexes repeat the bank and bucket bits and only bank 0,
// bucket 0 has a key whose bloom indexes are both zero.
`define HAG_TB_H2_POLY 32'h82F63B78
