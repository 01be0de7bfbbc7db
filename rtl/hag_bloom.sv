// ============================================================================
// hag_bloom.sv : bloom filter of one bank's spilled keys
// ============================================================================

module hag_bloom
  import hag_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  output logic        clearing,

  input  logic        out_valid,
  output logic        out_ready,
  input  logic        out_group,
  input  logic [63:0] out_key,
  input  logic [63:0] out_sum,
  input  logic [31:0] out_count,
  input  logic [3:0]  out_part,
  input  logic [25:0] out_bloom,

  output logic        rec_valid,
  output logic        rec_group,
  output logic [63:0] rec_key,
  output logic [63:0] rec_sum,
  output logic [31:0] rec_count,
  output logic [3:0]  rec_part,
  output logic        rec_final,
  input  logic        rec_take,

  output logic        inlet_empty,
  output logic        empty
);

  typedef struct packed {
    logic        group;
    logic [63:0] key;
    logic [63:0] sum;
    logic [31:0] tally;
    logic [25:0] bloom;
  } record_t;

  typedef struct packed {
    logic        group;
    logic [63:0] key;
    logic [63:0] sum;
    logic [31:0] tally;
    logic        final_mark;
  } result_t;

  record_t incoming;
  record_t stage1_load;
  record_t stage1_q;
  record_t skid_q;
  result_t stage2_q;

  logic    stage1_valid_q;
  logic    skid_valid_q;
  logic    stage2_valid_q;
  logic    out_ready_q;
  logic    clear_active_q;
  logic [BUCKET_BITS-1:0] clear_addr_q;

  // A group carries a zero partition and a spilled row a zero count, so one
  // field holds whichever is present
  assign incoming = {out_group, out_key, out_sum, out_count | 32'(out_part), out_bloom};

  // --------------------------------------------------------------------------
  // Stage 1: capture from the bank
  // --------------------------------------------------------------------------

  logic accept;
  logic stage2_free;
  logic stage1_free;
  logic stage1_move;
  logic stage1_valid_next;
  logic skid_valid_next;
  logic clear_active_next;

  assign accept      = out_valid & out_ready_q;
  assign stage2_free = ~stage2_valid_q | rec_take;
  assign stage1_free = ~stage1_valid_q | stage2_free;
  assign stage1_move = stage1_valid_q & stage2_free;
  assign stage1_load = skid_valid_q ? skid_q : incoming;

  always_comb begin
    if (stage1_free) begin
      stage1_valid_next = skid_valid_q | accept;
      skid_valid_next   = 1'b0;
    end else begin
      stage1_valid_next = 1'b1;
      skid_valid_next   = skid_valid_q | accept;
    end
  end

  // Clear walk over every word, after reset and between passes
  assign clear_active_next = clear | (clear_active_q & (clear_addr_q != '1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      skid_valid_q   <= 1'b0;
      stage2_valid_q <= 1'b0;
      out_ready_q    <= 1'b0;
      clear_active_q <= 1'b1;
      clear_addr_q   <= '0;
    end else begin
      stage1_valid_q <= stage1_valid_next;
      skid_valid_q   <= skid_valid_next;
      out_ready_q    <= ~skid_valid_next & ~clear_active_next;
      clear_active_q <= clear_active_next;
      clear_addr_q   <= clear ? '0 : clear_addr_q + BUCKET_BITS'(clear_active_q);
      if (stage2_free) begin
        stage2_valid_q <= stage1_valid_q;
      end
    end
  end

  // Gated record registers
  logic stage1_clk;
  logic skid_clk;
  logic stage2_clk;

  hag_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_free | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  hag_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  hag_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_free | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_q <= stage1_load;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= incoming;
  end

  // --------------------------------------------------------------------------
  // Bit arrays
  // --------------------------------------------------------------------------

  logic        set_bits;
  logic        probe;
  logic [6:0]  read_word0;
  logic [6:0]  read_word1;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic [6:0]  write_word0;
  logic [6:0]  write_word1;
  logic [63:0] write_bits0;
  logic [63:0] write_bits1;
  logic [63:0] write_mask0;
  logic [63:0] write_mask1;

  // The words are read for the group that stage 1 holds after this edge, and
  // read again while it waits, so the mark is ready in stage 1.
  assign read_word0 = stage1_free ? stage1_load.bloom[12:6] : stage1_q.bloom[12:6];
  assign read_word1 = stage1_free ? stage1_load.bloom[25:19] : stage1_q.bloom[25:19];
  assign probe      = stage1_valid_next & (stage1_free ? stage1_load.group : stage1_q.group);
  assign set_bits   = stage1_move & ~stage1_q.group;

  // Masked set of one bit per array, or zero with a full mask while clearing
  always_comb begin
    write_bits0 = '0;
    write_bits1 = '0;
    if (!clear_active_q) begin
      write_bits0[stage1_q.bloom[5:0]]   = 1'b1;
      write_bits1[stage1_q.bloom[18:13]] = 1'b1;
    end
  end

  assign write_word0 = clear_active_q ? clear_addr_q : stage1_q.bloom[12:6];
  assign write_word1 = clear_active_q ? clear_addr_q : stage1_q.bloom[25:19];
  assign write_mask0 = clear_active_q ? '1 : write_bits0;
  assign write_mask1 = clear_active_q ? '1 : write_bits1;

  // Sets, probes and clears run in different engine states, so a read never
  // meets a write on one word and the wrapper needs no forwarding
  hag_sram_2p #(
    .FORWARD (1'b0)
  ) u_array0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_en    (probe),
    .read_addr  (read_word0),
    .read_data  (read_data0),
    .write_en   (clear_active_q | set_bits),
    .write_addr (write_word0),
    .write_data (write_bits0),
    .write_mask (write_mask0)
  );

  hag_sram_2p #(
    .FORWARD (1'b0)
  ) u_array1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_en    (probe),
    .read_addr  (read_word1),
    .read_data  (read_data1),
    .write_en   (clear_active_q | set_bits),
    .write_addr (write_word1),
    .write_data (write_bits1),
    .write_mask (write_mask1)
  );

  // --------------------------------------------------------------------------
  // Stage 2: marked record to the egress
  // --------------------------------------------------------------------------

  logic final_mark;

  assign final_mark = ~(read_data0[stage1_q.bloom[5:0]] & read_data1[stage1_q.bloom[18:13]]);

  always_ff @(posedge stage2_clk) begin
    stage2_q <= {stage1_q.group, stage1_q.key, stage1_q.sum, stage1_q.tally, final_mark};
  end

  assign rec_valid = stage2_valid_q;
  assign rec_group = stage2_q.group;
  assign rec_key   = stage2_q.key;
  assign rec_sum   = stage2_q.sum;
  assign rec_count = stage2_q.tally;
  assign rec_part  = stage2_q.tally[3:0];
  assign rec_final = stage2_q.final_mark;

  assign out_ready   = out_ready_q;
  assign clearing    = clear_active_q;
  assign inlet_empty = ~stage1_valid_q & ~skid_valid_q;
  assign empty       = ~stage1_valid_q & ~skid_valid_q & ~stage2_valid_q;

endmodule
