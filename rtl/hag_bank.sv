// ============================================================================
// hag_bank.sv : bank partition, bucket lookup and aggregation
// ============================================================================

module hag_bank
  import hag_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched by the flow, so the RTL leaves scan_in open.
  input  logic [BANK_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANK_CHAINS-1:0]   scan_out,
  input  logic                     row_valid,
  output logic                     row_ready,
  input  logic [KEY_BITS-1:0]      row_key,
  input  logic [VALUE_BITS-1:0]    row_value,
  input  logic [BUCKET_BITS-1:0]   row_bucket,
  input  logic [PART_BITS-1:0]     row_part,
  input  logic [2*BLOOM_BITS-1:0]  row_bloom,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic                     out_group,
  output logic [KEY_BITS-1:0]      out_key,
  output logic [VALUE_BITS-1:0]    out_sum,
  output logic [COUNT_BITS-1:0]    out_count,
  output logic [PART_BITS-1:0]     out_part,
  output logic [2*BLOOM_BITS-1:0]  out_bloom,
  input  logic                     ctl_flush,
  input  logic [PART_BITS-1:0]     ctl_occ_part,
  output logic                     sts_busy,
  output logic [PARTS-1:0]         sts_frozen,
  output logic [OCC_BITS-1:0]      sts_occ_count
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BLOOM_PAIR      = 2 * BLOOM_BITS;
  localparam int ITEM_BITS       = 1 + KEY_BITS + VALUE_BITS + COUNT_BITS + PART_BITS + BLOOM_PAIR;

  // The FIFO holds the rows in C0 to C2 plus the one taken next, with the
  // head register counted, so a stream of spills runs at one row per cycle.
  localparam int FIFO_ROOM       = 5;
  localparam int FIFO_LEVEL_BITS = $clog2(FIFO_ROOM + 1);
  localparam int CREDIT_BITS     = FIFO_LEVEL_BITS + 1;

  // COUNT word fields
  localparam int VALID_BIT       = COUNT_BITS;
  localparam int BLOOM_LOW       = COUNT_BITS + 1;
  localparam int BLOOM_HIGH      = BLOOM_LOW + BLOOM_PAIR - 1;

  typedef enum logic [1:0] {
    MODE_INIT  = 2'd0,
    MODE_RUN   = 2'd1,
    MODE_FLUSH = 2'd2
  } mode_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Mode and scanner
  mode_t                  mode_q;
  mode_t                  mode_d;
  logic [BUCKET_BITS-1:0] scan_bucket_q;
  logic [WAYS-1:0]        scan_way_q;
  logic                   scan_issue;
  logic                   scan_last;
  logic                   table_clear;
  logic                   scan_clk;

  // Flow control
  logic                   room_q;
  logic                   room_d;
  logic                   row_ready_q;
  logic                   busy_q;
  logic                   busy_d;
  logic                   accept;
  logic                   c0_load;
  logic [FIFO_LEVEL_BITS-1:0]  fifo_level;
  logic [CREDIT_BITS-1:0] credit_use;
  logic [CREDIT_BITS-1:0] fifo_level_next;

  // C0
  logic                   c0_row;
  logic                   c0_flush;
  logic                   c0_clear;
  logic                   c0_valid;
  logic                   c0_read;
  logic [BUCKET_BITS-1:0] c0_bucket;
  logic [WAYS-1:0]        c0_scan_way;
  logic [KEY_BITS-1:0]    c0_key;
  logic [VALUE_BITS-1:0]  c0_value;
  logic [PART_BITS-1:0]   c0_part;
  logic [BLOOM_PAIR-1:0]  c0_bloom;
  logic                   c0_clk;

  // C1
  logic                   c1_row;
  logic                   c1_flush;
  logic                   c1_clear;
  logic                   c1_valid;
  logic                   c1_read;
  logic [BUCKET_BITS-1:0] c1_bucket;
  logic [WAYS-1:0]        c1_scan_way;
  logic [KEY_BITS-1:0]    c1_key;
  logic [VALUE_BITS-1:0]  c1_value;
  logic [PART_BITS-1:0]   c1_part;
  logic [BLOOM_PAIR-1:0]  c1_bloom;
  logic                   c1_same_key;
  logic                   c1_same_bucket;
  logic                   c1_frozen;
  logic [WAYS-1:0]        ahead_allocated;
  logic [WAYS-1:0]        ahead_written;
  logic [WAYS-1:0]        stored_valid;
  logic [BLOOM_PAIR-1:0]  stored_bloom [WAYS];
  logic [COUNT_BITS-1:0]  stored_count [WAYS];
  logic [WAYS-1:0]        hit_way;
  logic [WAYS-1:0]        allocate_way;
  logic                   spill;
  logic                   freeze;
  logic [KEY_BITS-1:0]    flush_key;
  logic [BLOOM_PAIR-1:0]  flush_bloom;
  logic                   flush_valid;
  logic                   c1_clk;

  // SRAM read data
  logic [KEY_BITS-1:0]    key_read   [WAYS];
  logic [VALUE_BITS-1:0]  sum_read   [WAYS];
  // verilator lint_off UNUSEDSIGNAL
  // Bits above the bloom field are written as zero and never read.
  logic [63:0]            count_read [WAYS];
  // verilator lint_on UNUSEDSIGNAL

  // C2
  logic [WAYS-1:0]        c2_key_write;
  logic [WAYS-1:0]        c2_sum_write;
  logic [WAYS-1:0]        c2_count_write;
  logic [WAYS-1:0]        c2_read_select;
  logic                   c2_bypass;
  logic                   c2_push;
  logic                   c2_group;
  logic                   c2_clear;
  logic [BUCKET_BITS-1:0] c2_bucket;
  logic [KEY_BITS-1:0]    c2_key;
  logic [VALUE_BITS-1:0]  c2_value;
  logic [PART_BITS-1:0]   c2_part;
  logic [BLOOM_PAIR-1:0]  c2_bloom;
  logic [VALUE_BITS-1:0]  c2_sum   [WAYS];
  logic [COUNT_BITS-1:0]  c2_count [WAYS];
  logic                   c2_clk;
  logic                   c2_aggregate_clk;

  // C2 datapath
  logic [VALUE_BITS-1:0]  selected_sum;
  logic [COUNT_BITS-1:0]  selected_count;
  logic [VALUE_BITS-1:0]  base_sum;
  logic [COUNT_BITS-1:0]  base_count;
  logic [VALUE_BITS-1:0]  sum_result;
  logic [COUNT_BITS-1:0]  count_result;
  logic [VALUE_BITS-1:0]  bypass_sum_q;
  logic [COUNT_BITS-1:0]  bypass_count_q;
  logic                   bypass_load;
  logic                   bypass_clk;
  logic [63:0]            count_word;

  // Output item
  logic [ITEM_BITS-1:0]   push_item;
  logic [ITEM_BITS-1:0]   head_item;
  logic                   fifo_valid;
  logic [VALUE_BITS-1:0]  push_sum;
  logic [COUNT_BITS-1:0]  push_count;
  logic [PART_BITS-1:0]   push_part;

  // Partition table
  logic [PARTS-1:0]       frozen_q;
  logic [OCC_BITS-1:0]    occupancy_q [PARTS];
  logic [OCC_BITS-1:0]    occupancy_next;
  logic [OCC_BITS-1:0]    occupancy_view_q;
  logic                   occupancy_increment;
  logic                   table_clk;

  // ==========================================================================
  // Mode and scanner
  // ==========================================================================

  // The same scanner walks the buckets for the initialization walk (one
  // item clears every way of a bucket) and for the flush (one item per way).
  assign scan_issue  = (mode_q == MODE_INIT) | ((mode_q == MODE_FLUSH) & room_q);
  assign scan_last   = scan_issue & (scan_bucket_q == BUCKET_BITS'(BUCKETS - 1)) & ((mode_q == MODE_INIT) | scan_way_q[WAYS-1]);
  assign table_clear = scan_last & (mode_q == MODE_FLUSH);

  always_comb begin
    mode_d = mode_q;
    if (mode_q == MODE_RUN) begin
      if (ctl_flush) begin
        mode_d = MODE_FLUSH;
      end
    end else if (scan_last) begin
      mode_d = MODE_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_INIT;
    end else begin
      mode_q <= mode_d;
    end
  end

  hag_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    if (!rst_n) begin
      scan_bucket_q <= '0;
      scan_way_q    <= WAYS'(1);
    end else if (mode_q == MODE_INIT) begin
      scan_bucket_q <= scan_bucket_q + 1'b1;
    end else begin
      scan_way_q <= {scan_way_q[WAYS-2:0], scan_way_q[WAYS-1]};
      if (scan_way_q[WAYS-1]) begin
        scan_bucket_q <= scan_bucket_q + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Flow control
  // ==========================================================================

  // Items that may still enter the FIFO: its level after this edge, the
  // items in C0 and C1 after this edge and the one taken next.
  assign fifo_level_next = CREDIT_BITS'(fifo_level) + CREDIT_BITS'(c2_push) - CREDIT_BITS'(out_valid & out_ready);
  assign credit_use      = fifo_level_next + CREDIT_BITS'(c0_load) + CREDIT_BITS'(c0_valid) + CREDIT_BITS'(c1_valid);
  assign room_d          = (credit_use <= CREDIT_BITS'(FIFO_ROOM - 1));

  assign busy_d = (mode_d != MODE_RUN) | c0_load | c0_valid | c1_valid | (fifo_level_next != '0);

  // A row taken in the cycle after the last scan item would read its bucket
  // before that item's write, so ready waits one more cycle in RUN.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q      <= 1'b0;
      row_ready_q <= 1'b0;
      busy_q      <= 1'b1;
    end else begin
      room_q      <= room_d;
      row_ready_q <= room_d & (mode_q == MODE_RUN) & ~ctl_flush;
      busy_q      <= busy_d;
    end
  end

  assign row_ready = row_ready_q;
  assign accept    = row_valid & row_ready;
  assign c0_load   = accept | scan_issue;
  assign sts_busy  = busy_q;
  assign scan_out  = '0;

  // ==========================================================================
  // C0: accepted row or scan item, SRAM read address
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_row   <= 1'b0;
      c0_flush <= 1'b0;
      c0_clear <= 1'b0;
    end else begin
      c0_row   <= accept;
      c0_flush <= scan_issue & (mode_q == MODE_FLUSH);
      c0_clear <= scan_issue & (mode_q == MODE_INIT);
    end
  end

  always_ff @(posedge clk) begin
    c0_bucket   <= accept ? row_bucket : scan_bucket_q;
    c0_scan_way <= scan_way_q;
  end

  hag_clock_gate u_c0_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (c0_clk)
  );

  always_ff @(posedge c0_clk) begin
    c0_key   <= row_key;
    c0_value <= row_value;
    c0_part  <= row_part;
    c0_bloom <= row_bloom;
  end

  assign c0_valid = c0_row | c0_flush | c0_clear;
  assign c0_read  = c0_row | c0_flush;

  // ==========================================================================
  // SRAMs: key, SUM and COUNT word per way
  // ==========================================================================

  assign count_word = {{(64 - BLOOM_HIGH - 1){1'b0}}, c2_bloom & {BLOOM_PAIR{~c2_clear}}, ~c2_clear, count_result & {COUNT_BITS{~c2_clear}}};

  for (genvar way = 0; way < WAYS; way++) begin : g_way

    hag_sram_2p u_key_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .read_en    (c0_read),
      .read_addr  (c0_bucket),
      .read_data  (key_read[way]),
      .write_en   (c2_key_write[way]),
      .write_addr (c2_bucket),
      .write_data (c2_key),
      .write_mask ('1)
    );

    hag_sram_2p u_sum_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .read_en    (c0_read),
      .read_addr  (c0_bucket),
      .read_data  (sum_read[way]),
      .write_en   (c2_sum_write[way]),
      .write_addr (c2_bucket),
      .write_data (sum_result),
      .write_mask ('1)
    );

    hag_sram_2p u_count_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .read_en    (c0_read),
      .read_addr  (c0_bucket),
      .read_data  (count_read[way]),
      .write_en   (c2_count_write[way]),
      .write_addr (c2_bucket),
      .write_data (count_word),
      .write_mask ('1)
    );

    assign stored_count[way] = count_read[way][COUNT_BITS-1:0];
    assign stored_valid[way] = count_read[way][VALID_BIT];
    assign stored_bloom[way] = count_read[way][BLOOM_HIGH:BLOOM_LOW];
  end

  // ==========================================================================
  // C1: key compare and outcome
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_row   <= 1'b0;
      c1_flush <= 1'b0;
      c1_clear <= 1'b0;
    end else begin
      c1_row   <= c0_row;
      c1_flush <= c0_flush;
      c1_clear <= c0_clear;
    end
  end

  hag_clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (c0_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  // The compare against the row ahead is done here so that C1 can apply
  // that row's allocation without a second wide compare.
  always_ff @(posedge c1_clk) begin
    c1_bucket      <= c0_bucket;
    c1_scan_way    <= c0_scan_way;
    c1_key         <= c0_key;
    c1_value       <= c0_value;
    c1_part        <= c0_part;
    c1_bloom       <= c0_bloom;
    c1_same_key    <= (c0_key == c1_key);
    c1_same_bucket <= (c0_bucket == c1_bucket);
  end

  assign c1_valid        = c1_row | c1_flush | c1_clear;
  assign c1_read         = c1_row | c1_flush;
  assign c1_frozen       = frozen_q[c1_part];
  assign ahead_allocated = c2_key_write & {WAYS{c1_same_bucket}};
  assign ahead_written   = c2_sum_write & {WAYS{c1_same_bucket}};

  hag_bank_lookup u_lookup (
    .row_valid       (c1_row),
    .row_key         (c1_key),
    .row_frozen      (c1_frozen),
    .stored_key      (key_read),
    .stored_valid    (stored_valid),
    .ahead_allocated (ahead_allocated),
    .ahead_same_key  (c1_same_key),
    .hit_way         (hit_way),
    .allocate_way    (allocate_way),
    .spill           (spill),
    .freeze          (freeze)
  );

  // Scanned way for the flush
  always_comb begin
    flush_key   = '0;
    flush_bloom = '0;
    for (int way = 0; way < WAYS; way++) begin
      flush_key   = flush_key | (key_read[way] & {KEY_BITS{c1_scan_way[way]}});
      flush_bloom = flush_bloom | (stored_bloom[way] & {BLOOM_PAIR{c1_scan_way[way]}});
    end
  end

  assign flush_valid = |(stored_valid & c1_scan_way);

  // C2 controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_key_write   <= '0;
      c2_sum_write   <= '0;
      c2_count_write <= '0;
      c2_read_select <= '0;
      c2_bypass      <= 1'b0;
      c2_push        <= 1'b0;
      c2_group       <= 1'b0;
      c2_clear       <= 1'b0;
    end else begin
      c2_key_write   <= allocate_way;
      c2_sum_write   <= hit_way | allocate_way;
      c2_count_write <= hit_way | allocate_way | (c1_scan_way & {WAYS{c1_flush}}) | {WAYS{c1_clear}};
      c2_read_select <= (hit_way & ~ahead_written) | (c1_scan_way & {WAYS{c1_flush}});
      c2_bypass      <= |(hit_way & ahead_written);
      c2_push        <= spill | (c1_flush & flush_valid);
      c2_group       <= c1_flush;
      c2_clear       <= c1_flush | c1_clear;
    end
  end

  // C2 row fields
  hag_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (c1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_bucket <= c1_bucket;
    c2_key    <= c1_flush ? flush_key : c1_key;
    c2_value  <= c1_value;
    c2_part   <= c1_part;
    c2_bloom  <= c1_flush ? flush_bloom : c1_bloom;
  end

  // C2 aggregates of every way
  hag_clock_gate u_c2_aggregate_gate (
    .clk         (clk),
    .enable      (c1_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (c2_aggregate_clk)
  );

  for (genvar way = 0; way < WAYS; way++) begin : g_aggregate
    always_ff @(posedge c2_aggregate_clk) begin
      c2_sum[way]   <= sum_read[way];
      c2_count[way] <= stored_count[way];
    end
  end

  // ==========================================================================
  // C2: way select, bypass and add
  // ==========================================================================

  always_comb begin
    selected_sum   = '0;
    selected_count = '0;
    for (int way = 0; way < WAYS; way++) begin
      selected_sum   = selected_sum | (c2_sum[way] & {VALUE_BITS{c2_read_select[way]}});
      selected_count = selected_count | (c2_count[way] & {COUNT_BITS{c2_read_select[way]}});
    end
  end

  // The row ahead wrote this way after this row read it. The read select
  // leaves that way out, so the bypass merges into one AND-OR with the ways.
  assign base_sum   = selected_sum | (bypass_sum_q & {VALUE_BITS{c2_bypass}});
  assign base_count = selected_count | (bypass_count_q & {COUNT_BITS{c2_bypass}});

  hag_adder #(
    .WIDTH (VALUE_BITS)
  ) u_sum_adder (
    .a   (base_sum),
    .b   (c2_value),
    .sum (sum_result)
  );

  hag_adder #(
    .WIDTH (COUNT_BITS)
  ) u_count_adder (
    .a   (base_count),
    .b   (COUNT_BITS'(1)),
    .sum (count_result)
  );

  // Bypass register
  assign bypass_load = |c2_sum_write;

  hag_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_sum_q   <= sum_result;
    bypass_count_q <= count_result;
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  assign push_sum   = c2_group ? selected_sum : c2_value;
  assign push_count = c2_group ? selected_count : '0;
  assign push_part  = c2_group ? '0 : c2_part;
  assign push_item  = {c2_group, c2_key, push_sum, push_count, push_part, c2_bloom};

  hag_bank_fifo #(
    .WIDTH (ITEM_BITS),
    .DEPTH (FIFO_ROOM)
  ) u_out_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (c2_push),
    .push_data  (push_item),
    .out_valid  (fifo_valid),
    .out_ready  (out_ready),
    .out_data   (head_item),
    .level      (fifo_level)
  );

  assign out_valid = fifo_valid;
  assign {out_group, out_key, out_sum, out_count, out_part, out_bloom} = head_item;

  // ==========================================================================
  // Partition table: frozen bits and occupancy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || table_clear) begin
      frozen_q <= '0;
    end else if (freeze) begin
      frozen_q[c1_part] <= 1'b1;
    end
  end

  assign occupancy_increment = |c2_key_write;
  assign occupancy_next      = occupancy_q[c2_part] + 1'b1;

  hag_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (occupancy_increment | table_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  for (genvar part = 0; part < PARTS; part++) begin : g_occupancy
    always_ff @(posedge table_clk) begin
      if (!rst_n || table_clear) begin
        occupancy_q[part] <= '0;
      end else if (occupancy_increment && (c2_part == PART_BITS'(part))) begin
        occupancy_q[part] <= occupancy_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_view_q <= '0;
    end else begin
      occupancy_view_q <= occupancy_q[ctl_occ_part];
    end
  end

  assign sts_frozen    = frozen_q;
  assign sts_occ_count = occupancy_view_q;

endmodule
