// ============================================================================
// huqin_hag_tb.sv : self-checking testbench of huqin_hag
// ============================================================================

// A bench case may put a wrapper of its own in place of the design, or add
// keys that share a bloom pair to every re-streamed pass
`ifndef HAG_TB_DUT
`define HAG_TB_DUT huqin_hag
`endif
`ifndef HAG_TB_SHARED_BLOOM_KEYS
`define HAG_TB_SHARED_BLOOM_KEYS 0
`endif

module huqin_hag_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hag_pkg::*;
  import hag_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ID_VALUE       = 32'h48414701;
  localparam int          WALK_LIMIT     = 141;
  localparam int          ROWS_LIMIT     = 3990;
  localparam int          SAME_KEY_LIMIT = 990;
  localparam int          CLEAR_MARGIN   = 300;
  localparam int          LEVEL_WINDOW   = 260;
  localparam real         APB_HIGH_NS    = 5.001;
  localparam real         APB_LOW_NS     = 5.002;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_LEVEL        = 12'h010;
  localparam logic [11:0] ADDR_ENGINE       = 12'h014;
  localparam logic [11:0] ADDR_PASS_COUNT   = 12'h018;
  localparam logic [11:0] ADDR_ROWS_IN      = 12'h01C;
  localparam logic [11:0] ADDR_ROWS_SPILLED = 12'h020;
  localparam logic [11:0] ADDR_GROUPS_OUT   = 12'h024;
  localparam logic [11:0] ADDR_FROZEN       = 12'h040;
  localparam logic [11:0] ADDR_OCCUPANCY    = 12'h100;

  localparam int ENGINE_INIT  = 0;
  localparam int ENGINE_RUN   = 1;
  localparam int ENGINE_DRAIN = 2;
  localparam int ENGINE_FLUSH = 3;
  localparam int ENGINE_CLEAR = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [31:0]  gap;
  } beat_t;

  // ==========================================================================
  // Run configuration
  // ==========================================================================

  string run_name;
  string test_name;
  int    seed;
  real   clk_period;
  real   core_reset_ns;
  real   apb_reset_ns;
  real   watchdog_ns;
  bit    configured = '0;
  bit    trace = '0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    trace    = $test$plusargs("trace");
    run_name = $sformatf("test=%s,seed=%0d", test_name, seed);
    void'($urandom(seed));

    // Minimum reset lengths of the specification, section 1.1
    core_reset_ns = (30.0 > 3.0 * clk_period) ? 30.0 : 3.0 * clk_period;
    apb_reset_ns  = 3.0 * (APB_HIGH_NS + APB_LOW_NS);
    if (apb_reset_ns < 30.0) begin
      apb_reset_ns = 30.0;
    end
    watchdog_ns = ((test_name == "count_carry") ? 1500000.0 : 200000.0) * clk_period;
    configured  = 1'b1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic apb_clk;

  initial begin
    clk = 1'b0;
    wait (configured);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The APB clock runs 3 ps slow against a 10 ns grid, so its edges drift
  // through every phase of clk during a run.
  initial begin
    apb_clk = 1'b0;
    wait (configured);
    #($urandom_range(9999, 0) * 0.001);
    forever begin
      apb_clk = 1'b1;
      #(APB_HIGH_NS);
      apb_clk = 1'b0;
      #(APB_LOW_NS);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = '0;
  logic         s_axis_tvalid = '0;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic [19:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = '0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = '0;
  logic         apb_penable = '0;
  logic         apb_pwrite = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = '0;
  logic         test_mode = '0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  `HAG_TB_DUT dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int     fail_count = '0;
  longint total_rows_checked = '0;
  longint total_spills_checked = '0;
  longint total_groups_checked = '0;
  longint total_passes_checked = '0;
  longint total_partial_marks = '0;

  function automatic void finish_run();
    $display("BENCH SUMMARY %s: %0d rows accepted, %0d spilled rows, %0d groups (%0d partial), %0d passes checked",
             run_name, total_rows_checked, total_spills_checked, total_groups_checked,
             total_partial_marks, total_passes_checked);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", run_name, fail_count);
    end
    $finish;
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL %s at %0.3f ns: %s", run_name, $realtime, reason);
    fail_count++;
    if (fail_count >= 12) begin
      finish_run();
    end
  endfunction

  initial begin
    wait (configured);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns (beats queued %0d, offering %0b, passes in flight %0d, s_axis_tready %0b, m_axis_tvalid %0b, APB busy %0b)",
                   watchdog_ns, beat_queue.size(), offering, passes.size(), s_axis_tready, m_axis_tvalid, apb_busy));
    finish_run();
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [63:0] table_key    [BANKS][BUCKETS][WAYS];
  logic [63:0] table_sum    [BANKS][BUCKETS][WAYS];
  logic [31:0] table_count  [BANKS][BUCKETS][WAYS];
  logic [38:0] table_fields [BANKS][BUCKETS][WAYS];
  bit          table_valid  [BANKS][BUCKETS][WAYS];
  bit          model_frozen [BANKS][PARTS];
  int          model_occ    [BANKS][PARTS];
  bit          bloom_bits   [BANKS][2][8192];

  pass_record  passes[$];
  pass_record  input_pass;
  bit          input_open = '0;
  int          pass_index = '0;

  // Level bookkeeping: -1 is unknown to the bench
  int          level_pending = 0;
  int          level_next = 0;
  int          level_choice_old = 0;
  int          level_choice_new = 0;

  logic [31:0] model_rows_in = '0;
  logic [31:0] model_rows_spilled = '0;
  logic [31:0] model_groups_out = '0;
  logic [31:0] model_pass_count = '0;
  longint      model_freezes = '0;
  longint      model_hits = '0;
  row_t        spilled_log[$];

  function automatic void model_clear_tables();
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BUCKETS; c++) begin
        for (int w = 0; w < WAYS; w++) begin
          table_valid[b][c][w] = 1'b0;
        end
      end
      for (int p = 0; p < PARTS; p++) begin
        model_frozen[b][p] = 1'b0;
        model_occ[b][p]    = 0;
      end
      for (int i = 0; i < 8192; i++) begin
        bloom_bits[b][0][i] = 1'b0;
        bloom_bits[b][1][i] = 1'b0;
      end
    end
  endfunction

  function automatic void model_row(logic [63:0] key, logic [63:0] value);
    logic [38:0] fields;
    int          bank;
    int          bucket;
    int          part;
    int          free_way;
    spill_t      spill;

    fields = hash_fields(key, input_pass.level);
    bank   = field_bank(fields);
    bucket = field_bucket(fields);
    part   = field_part(fields);
    model_rows_in++;
    input_pass.rows++;
    total_rows_checked++;

    // Hit
    for (int w = 0; w < WAYS; w++) begin
      if (table_valid[bank][bucket][w] && table_key[bank][bucket][w] == key) begin
        table_sum[bank][bucket][w]   = table_sum[bank][bucket][w] + value;
        table_count[bank][bucket][w] = table_count[bank][bucket][w] + 32'd1;
        model_hits++;
        return;
      end
    end

    // Allocate, or freeze
    if (!model_frozen[bank][part]) begin
      free_way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!table_valid[bank][bucket][w]) begin
          free_way = w;
        end
      end
      if (free_way >= 0) begin
        table_valid[bank][bucket][free_way]  = 1'b1;
        table_key[bank][bucket][free_way]    = key;
        table_sum[bank][bucket][free_way]    = value;
        table_count[bank][bucket][free_way]  = 32'd1;
        table_fields[bank][bucket][free_way] = fields;
        model_occ[bank][part]++;
        return;
      end
      model_frozen[bank][part] = 1'b1;
      model_freezes++;
    end

    // Spill
    spill.key   = key;
    spill.value = value;
    spill.part  = 4'(part);
    input_pass.spills[bank].push_back(spill);
    bloom_bits[bank][0][field_bloom0(fields)] = 1'b1;
    bloom_bits[bank][1][field_bloom1(fields)] = 1'b1;
    model_rows_spilled++;
  endfunction

  function automatic void model_close_pass();
    logic [38:0] fields;
    group_t      group;

    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BUCKETS; c++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (table_valid[b][c][w]) begin
            fields           = table_fields[b][c][w];
            group.sum        = table_sum[b][c][w];
            group.count      = table_count[b][c][w];
            group.final_mark = !(bloom_bits[b][0][field_bloom0(fields)] && bloom_bits[b][1][field_bloom1(fields)]);
            group.seen       = 1'b0;
            input_pass.groups[table_key[b][c][w]] = group;
            input_pass.groups_left++;
          end
        end
      end
    end
    model_clear_tables();
    input_pass.input_done = 1'b1;
    input_open = 1'b0;
  endfunction

  function automatic void model_open_pass();
    int level;
    level = level_next;
    if (level < 0) begin
      fail($sformatf("bench: the level of pass %0d is not known", pass_index));
      level = 0;
    end
    input_pass = new(pass_index, level);
    pass_index++;
    passes.push_back(input_pass);
    input_open = 1'b1;
  endfunction

  function automatic void model_core_reset();
    passes.delete();
    input_open         = 1'b0;
    model_clear_tables();
    model_rows_in      = '0;
    model_rows_spilled = '0;
    model_groups_out   = '0;
    model_pass_count   = '0;
    level_pending      = 0;
    level_next         = 0;
  endfunction

  function automatic int expected_active_level();
    return input_open ? input_pass.level : level_next;
  endfunction

  // ==========================================================================
  // Core clock side: stream driver, output monitor, protocol checks
  // ==========================================================================

  longint cycle = '0;
  longint rows_accepted = '0;
  longint last_pass_end_cycle = '0;
  beat_t  beat_queue[$];
  beat_t  staged_beat = '0;
  bit     staged = '0;
  bit     offering = '0;
  int     gap_left = '0;
  bit     pass_waiting_end = '0;
  bit     core_checks_on = '0;
  real    core_reset_time = -1.0;
  int     core_reset_epoch = '0;
  int     ready_mode = '0;
  int     ready_percent = 100;
  int     stall_left = '0;
  bit     ready_force_low = '0;
  bit     keep_noise = '0;
  bit     walk_pending = '0;
  longint walk_start = -1;
  int     walk_cycles = '0;
  int     walk_cycles_max = '0;
  bit     hold_pending = '0;
  int     hold_epoch = '0;
  logic [511:0] hold_data = '0;
  logic [63:0]  hold_keep = '0;
  logic [19:0]  hold_user = '0;
  logic         hold_last = '0;

  function automatic void check_spilled_row(pass_record pass, logic [63:0] key, logic [63:0] value,
                                            logic [3:0] part, int slot);
    int     bank;
    spill_t expected;
    row_t   row;

    bank = field_bank(hash_fields(key, pass.level));
    if (pass.spills[bank].size() == 0) begin
      fail($sformatf("unexpected spilled row in slot %0d: key %016h value %016h partition %0d (bank %0d, pass %0d)",
                     slot, key, value, part, bank, pass.index));
      return;
    end
    expected = pass.spills[bank].pop_front();
    if (expected.key != key || expected.value != value || expected.part != part) begin
      fail($sformatf("spilled row of bank %0d in slot %0d is key %016h value %016h partition %0d, expected key %016h value %016h partition %0d in bank order",
                     bank, slot, key, value, part, expected.key, expected.value, expected.part));
    end
    row.key   = key;
    row.value = value;
    spilled_log.push_back(row);
    total_spills_checked++;
  endfunction

  function automatic void check_row_beat(pass_record pass);
    int   present;
    bit   empty_seen;
    logic [15:0] slot_keep;

    present    = 0;
    empty_seen = 1'b0;
    if (m_axis_tlast) begin
      fail("row beat with m_axis_tlast set");
    end
    if (m_axis_tuser[3:1] != 3'b000) begin
      fail($sformatf("row beat with tuser[3:1] = %03b", m_axis_tuser[3:1]));
    end
    for (int s = 0; s < 4; s++) begin
      slot_keep = m_axis_tkeep[16*s +: 16];
      if (slot_keep == 16'hFFFF) begin
        if (empty_seen) begin
          fail($sformatf("row beat not packed from slot 0, tkeep %016h", m_axis_tkeep));
        end
        present++;
        check_spilled_row(pass, m_axis_tdata[128*s +: 64], m_axis_tdata[128*s+64 +: 64], m_axis_tuser[4+4*s +: 4], s);
      end else if (slot_keep == 16'h0000) begin
        empty_seen = 1'b1;
        if (m_axis_tdata[128*s +: 128] != '0) begin
          fail($sformatf("unused row slot %0d carries nonzero data", s));
        end
        if (m_axis_tuser[4+4*s +: 4] != 4'h0) begin
          fail($sformatf("unused row slot %0d carries partition bits", s));
        end
      end else begin
        fail($sformatf("row slot %0d has partial tkeep %04h", s, slot_keep));
      end
    end
    if (present == 0) begin
      fail("row beat with no row");
    end
  endfunction

  function automatic void check_group_record(pass_record pass, int slot);
    logic [63:0] key;
    logic [63:0] sum;
    logic [31:0] count;
    logic        final_mark;
    group_t      group;

    key        = m_axis_tdata[160*slot +: 64];
    sum        = m_axis_tdata[160*slot+64 +: 64];
    count      = m_axis_tdata[160*slot+128 +: 32];
    final_mark = m_axis_tuser[1+slot];
    model_groups_out++;
    total_groups_checked++;
    if (!final_mark) begin
      total_partial_marks++;
    end
    if (!pass.groups.exists(key)) begin
      fail($sformatf("group record %0d with key %016h (SUM %016h COUNT %0d) is not a resident group of pass %0d",
                     slot, key, sum, count, pass.index));
      return;
    end
    group = pass.groups[key];
    if (group.seen) begin
      fail($sformatf("group %016h sent twice in pass %0d", key, pass.index));
      return;
    end
    if (group.sum != sum || group.count != count) begin
      fail($sformatf("group %016h has SUM %016h COUNT %0d, expected SUM %016h COUNT %0d",
                     key, sum, count, group.sum, group.count));
    end
    if (group.final_mark != final_mark) begin
      if (final_mark) begin
        fail($sformatf("group %016h marked final, expected partial from the bloom arrays", key));
      end else begin
        fail($sformatf("group %016h marked partial, expected final from the bloom arrays", key));
      end
    end
    group.seen = 1'b1;
    pass.groups[key] = group;
    pass.groups_left--;
  endfunction

  function automatic void check_group_beat(pass_record pass);
    int   present;
    bit   empty_seen;
    logic [19:0] record_keep;
    int   shown;

    present    = 0;
    empty_seen = 1'b0;
    if (!pass.input_done) begin
      fail($sformatf("group beat of pass %0d before its tlast beat was accepted", pass.index));
    end
    if (pass.spills_left() != 0) begin
      fail($sformatf("group beat of pass %0d while %0d of its spilled rows are still due", pass.index, pass.spills_left()));
    end
    if (m_axis_tdata[511:480] != '0) begin
      fail("group beat with nonzero bits 511:480");
    end
    if (m_axis_tkeep[63:60] != 4'h0) begin
      fail("group beat with nonzero tkeep[63:60]");
    end
    if (m_axis_tuser[19:4] != '0) begin
      fail("group beat with nonzero tuser[19:4]");
    end
    for (int s = 0; s < 3; s++) begin
      record_keep = m_axis_tkeep[20*s +: 20];
      if (record_keep == 20'hFFFFF) begin
        if (empty_seen) begin
          fail($sformatf("group beat not packed from record 0, tkeep %016h", m_axis_tkeep));
        end
        present++;
        check_group_record(pass, s);
      end else if (record_keep == 20'h00000) begin
        empty_seen = 1'b1;
        if (m_axis_tdata[160*s +: 160] != '0) begin
          fail($sformatf("unused group record %0d carries nonzero data", s));
        end
        if (m_axis_tuser[1+s]) begin
          fail($sformatf("unused group record %0d is marked final", s));
        end
      end else begin
        fail($sformatf("group record %0d has partial tkeep %05h", s, record_keep));
      end
    end
    if (present == 0 && !m_axis_tlast) begin
      fail("group beat with no record and no tlast");
    end

    if (m_axis_tlast) begin
      if (pass.groups_left != 0) begin
        shown = 0;
        foreach (pass.groups[key]) begin
          if (!pass.groups[key].seen && shown < 3) begin
            fail($sformatf("pass %0d ended without group %016h (SUM %016h COUNT %0d)", pass.index, key,
                           pass.groups[key].sum, pass.groups[key].count));
            shown++;
          end
        end
        fail($sformatf("pass %0d ended with %0d of its groups missing", pass.index, pass.groups_left));
      end
      if (!pass.next_level_taken) begin
        pass.next_level = level_pending;
      end
      level_next          = pass.next_level;
      level_choice_old    = pass.next_level;
      last_pass_end_cycle = cycle;
      pass_waiting_end    = 1'b0;
      model_pass_count++;
      total_passes_checked++;
      void'(passes.pop_front());
    end
  endfunction

  function automatic void check_output_beat();
    if (passes.size() == 0) begin
      fail($sformatf("beat offered with no pass in flight: tuser %05h tkeep %016h tlast %0b",
                     m_axis_tuser, m_axis_tkeep, m_axis_tlast));
      return;
    end
    if (m_axis_tuser[0] == 1'b0) begin
      check_row_beat(passes[0]);
    end else begin
      check_group_beat(passes[0]);
    end
  endfunction

  function automatic void accept_beat(logic [511:0] data, logic [63:0] keep, logic last);
    if (!input_open) begin
      model_open_pass();
    end
    for (int r = 0; r < 4; r++) begin
      if (keep[16*r]) begin
        model_row(data[128*r +: 64], data[128*r+64 +: 64]);
        rows_accepted++;
      end
    end
    if (last) begin
      model_close_pass();
      pass_waiting_end = 1'b1;
    end
  endfunction

  function automatic bit next_ready();
    bit ready;
    case (ready_mode)
      READY_RANDOM: begin
        ready = ($urandom_range(99, 0) < ready_percent);
      end
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 1'b0;
        end else if ($urandom_range(999, 0) < 3) begin
          stall_left = $urandom_range(900, 50);
          ready      = 1'b0;
        end else begin
          ready = ($urandom_range(99, 0) < ready_percent);
        end
      end
      default: begin
        ready = 1'b1;
      end
    endcase
    return ready && !ready_force_low;
  endfunction

  always @(posedge clk) begin : core_side
    bit input_taken;
    bit output_taken;

    cycle++;
    input_taken  = s_axis_tvalid && s_axis_tready;
    output_taken = m_axis_tvalid && m_axis_tready;

    // Reset gating and stream rules
    if (core_checks_on) begin
      // An edge in the same time step as the reset assertion is a race in
      // a zero-delay simulation, so its handshakes are not judged.
      if (!rst_n && $realtime == core_reset_time) begin
        input_taken  = 1'b0;
        output_taken = 1'b0;
      end else if (!rst_n) begin
        if (s_axis_tready) begin
          fail("s_axis_tready high at a clk edge while rst_n is low");
        end
        if (m_axis_tvalid) begin
          fail("m_axis_tvalid high at a clk edge while rst_n is low");
        end
        input_taken  = 1'b0;
        output_taken = 1'b0;
      end else begin
        if (walk_pending) begin
          if (walk_start < 0) begin
            walk_start = cycle;
          end
          if (s_axis_tready) begin
            walk_cycles  = int'(cycle - walk_start);
            walk_pending = 1'b0;
            if (walk_cycles > walk_cycles_max) begin
              walk_cycles_max = walk_cycles;
            end
            if (walk_cycles > WALK_LIMIT) begin
              fail($sformatf("s_axis_tready first high %0d clk edges after the first edge with rst_n high, limit %0d",
                             walk_cycles, WALK_LIMIT));
            end
          end
        end
        if (pass_waiting_end && s_axis_tready) begin
          fail("s_axis_tready high after the accepted tlast beat, before the pass has ended");
        end
        if (hold_pending && hold_epoch == core_reset_epoch) begin
          if (!m_axis_tvalid) begin
            fail("m_axis_tvalid fell before the offered beat was taken");
          end else if (m_axis_tdata != hold_data || m_axis_tkeep != hold_keep ||
                       m_axis_tuser != hold_user || m_axis_tlast != hold_last) begin
            fail("m_axis beat changed while m_axis_tready was low");
          end
        end
        hold_pending = m_axis_tvalid && !m_axis_tready;
        hold_epoch   = core_reset_epoch;
        hold_data    = m_axis_tdata;
        hold_keep    = m_axis_tkeep;
        hold_user    = m_axis_tuser;
        hold_last    = m_axis_tlast;

        // The level of the next pass is the pending level when the last group beat appears
        if (m_axis_tvalid && m_axis_tuser[0] && m_axis_tlast && passes.size() > 0) begin
          if (!passes[0].next_level_taken) begin
            passes[0].next_level       = level_pending;
            passes[0].next_level_taken = 1'b1;
          end
        end
      end
    end

    if (output_taken) begin
      check_output_beat();
    end
    if (input_taken) begin
      accept_beat(s_axis_tdata, s_axis_tkeep, s_axis_tlast);
    end

    // Next input beat
    if (input_taken) begin
      offering = 1'b0;
    end
    if (!offering && !staged && beat_queue.size() > 0) begin
      staged_beat = beat_queue.pop_front();
      staged      = 1'b1;
      gap_left    = int'(staged_beat.gap);
    end
    if (!offering && staged) begin
      if (gap_left == 0) begin
        offering      = 1'b1;
        staged        = 1'b0;
        s_axis_tdata <= staged_beat.data;
        s_axis_tkeep <= staged_beat.keep;
        s_axis_tlast <= staged_beat.last;
      end else begin
        gap_left--;
      end
    end
    s_axis_tvalid <= offering;
    m_axis_tready <= next_ready();
  end

  always @(negedge rst_n) begin
    core_reset_time = $realtime;
    core_reset_epoch++;
    model_core_reset();
    pass_waiting_end = 1'b0;
    hold_pending     = 1'b0;
    walk_pending     = 1'b1;
    walk_start       = -1;
    if (core_checks_on) begin
      #0.001;
      if (!rst_n && s_axis_tready) begin
        fail("s_axis_tready did not fall with rst_n");
      end
      if (!rst_n && m_axis_tvalid) begin
        fail("m_axis_tvalid did not fall with rst_n");
      end
    end
  end

  // ==========================================================================
  // Reset to ready
  // ==========================================================================

  // Each assertion of rst_n must bring s_axis_tready and m_axis_tvalid low
  // within one clk period, and no handshake may complete at a clk edge while
  // rst_n is low.
  real    gate_reset_time = -1.0;
  real    gate_edge_time = -1.0;
  bit     gate_edge_input = '0;
  bit     gate_edge_output = '0;
  real    ready_fall_time = -1.0;
  real    valid_fall_time = -1.0;
  int     gate_resets = '0;
  int     gate_mid_input = '0;
  int     gate_mid_output = '0;
  int     gate_mid_both = '0;
  string  gate_phases = "";
  real    gate_delay_max = 0.0;

  always @(negedge s_axis_tready) begin
    ready_fall_time = $realtime;
  end

  always @(negedge m_axis_tvalid) begin
    valid_fall_time = $realtime;
  end

  // A handshake at an edge in the same time step as the fall of rst_n saw
  // rst_n high, so only later edges are judged.
  always @(posedge clk) begin : reset_handshakes
    if (!rst_n && $realtime != gate_reset_time) begin
      if (s_axis_tvalid && s_axis_tready) begin
        fail($sformatf("reset to ready: s_axis transfer at a clk edge while rst_n is low (rst_n fell at %0.3f ns)",
                       gate_reset_time));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        fail($sformatf("reset to ready: m_axis transfer at a clk edge while rst_n is low (rst_n fell at %0.3f ns)",
                       gate_reset_time));
      end
    end
    gate_edge_time   = $realtime;
    gate_edge_input  = s_axis_tvalid && s_axis_tready;
    gate_edge_output = m_axis_tvalid && m_axis_tready;
  end

  always @(negedge rst_n) begin : reset_gating
    real fall;
    real phase;
    real delay;
    bit  mid_input;
    bit  mid_output;

    fall            = $realtime;
    gate_reset_time = fall;
    phase           = (gate_edge_time < 0.0) ? 0.0 : (fall - gate_edge_time) / clk_period;
    mid_input       = gate_edge_input && s_axis_tvalid;
    mid_output      = gate_edge_output && m_axis_tready;
    #(clk_period);

    // rst_n released within one period is not judged
    if (!rst_n) begin
      if (s_axis_tready) begin
        fail($sformatf("reset to ready: s_axis_tready still high %0.3f ns after rst_n fell at %0.3f ns, limit one clk period",
                       $realtime - fall, fall));
      end
      if (m_axis_tvalid) begin
        fail($sformatf("reset to ready: m_axis_tvalid still high %0.3f ns after rst_n fell at %0.3f ns, limit one clk period",
                       $realtime - fall, fall));
      end
      delay = 0.0;
      if (ready_fall_time > fall) begin
        delay = ready_fall_time - fall;
      end
      if (valid_fall_time - fall > delay) begin
        delay = valid_fall_time - fall;
      end
      gate_resets++;
      gate_mid_input  += int'(mid_input);
      gate_mid_output += int'(mid_output);
      gate_mid_both   += int'(mid_input && mid_output);
      if (mid_input && mid_output) begin
        gate_phases = {gate_phases, $sformatf(" %0.2f", phase)};
      end
      gate_delay_max = (delay > gate_delay_max) ? delay : gate_delay_max;
    end
  end

  // ==========================================================================
  // APB master and monitor
  // ==========================================================================

  int     apb_reset_epoch = '0;
  int     apb_reset_edges = '0;
  bit     apb_checks_on = '0;
  real    apb_reset_time = -1.0;
  bit     apb_busy = '0;
  int     apb_ticket_next = '0;
  int     apb_ticket_serving = '0;
  bit     writer_stop = '0;
  bit     reads_stop = '0;
  int     last_access_waits = '0;
  bit     last_access_core_reset = '0;
  longint apb_cycle = '0;

  always @(posedge apb_clk) begin : apb_side
    apb_cycle++;
    if (apb_checks_on) begin
      if (!apb_rst_n && $realtime == apb_reset_time) begin
        apb_reset_edges = 0;
      end else if (!apb_rst_n) begin
        if (apb_pready) begin
          fail("apb_pready high at an apb_clk edge while apb_rst_n is low");
        end
        if (apb_reset_edges > 0 && irq) begin
          fail("irq high during apb_rst_n");
        end
        apb_reset_edges++;
      end else begin
        apb_reset_edges = 0;
        if (apb_psel && apb_penable && apb_pready && !apb_pwrite && apb_pslverr && apb_prdata != '0) begin
          fail($sformatf("error response to a read of 0x%03h with apb_prdata %08h", apb_paddr, apb_prdata));
        end
      end
    end
  end

  always @(negedge apb_rst_n) begin
    apb_reset_time = $realtime;
    apb_reset_epoch++;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (apb_checks_on) begin
      #0.001;
      if (!apb_rst_n && apb_pready) begin
        fail("apb_pready did not fall with apb_rst_n");
      end
    end
  end

  function automatic void note_level_write(logic [31:0] data, logic [3:0] strobe, bit error, bit done, bit core_reset);
    if (core_reset) begin
      return;
    end else if (!done) begin
      level_pending = -1;
    end else if (error || !strobe[0]) begin
      return;
    end else begin
      level_pending = int'(data[1:0]);
      if (passes.size() > 0 && passes[0].next_level_taken) begin
        level_choice_old     = passes[0].next_level;
        level_choice_new     = level_pending;
        passes[0].next_level = -1;
      end else if (passes.size() == 0 && model_pass_count != 0 && cycle - last_pass_end_cycle < LEVEL_WINDOW) begin
        level_choice_new = level_pending;
        level_next       = -1;
      end
    end
  endfunction

  // One APB access. With start_now the setup phase is driven at once rather
  // than after the next edge, which places it in the first cycle after a
  // reset release. Callers post a request to the one master process below,
  // because Verilator would otherwise copy the access into every call site.
  bit          request_valid = '0;
  bit          request_write = '0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  bit          request_now = '0;
  logic [31:0] response_data = '0;
  bit          response_error = '0;
  bit          response_done = '0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit start_now,
                            output logic [31:0] read_data, output bit error, output bit done);
    int ticket;
    ticket = apb_ticket_next;
    apb_ticket_next++;
    wait (apb_ticket_serving == ticket);
    apb_busy        = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_strobe  = strobe;
    request_now     = start_now;
    request_valid   = 1'b1;
    wait (!request_valid);
    read_data = response_data;
    error     = response_error;
    done      = response_done;
    apb_busy  = 1'b0;
    apb_ticket_serving++;
  endtask

  initial begin : apb_master
    int apb_epoch;
    int core_epoch;
    int waits;

    forever begin
      wait (request_valid);
      if (trace) begin
        $display("%0.3f ns: APB %s 0x%03h %08h start", $realtime, request_write ? "write" : "read", request_address, request_data);
      end
      response_data  = '0;
      response_error = 1'b0;
      response_done  = 1'b0;
      waits          = 0;

      if (request_now) begin
        apb_paddr   = request_address;
        apb_pwrite  = request_write;
        apb_pwdata  = request_write ? request_data : $urandom;
        apb_pstrb   = request_write ? request_strobe : 4'h0;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
      end else begin
        @(posedge apb_clk);
        apb_paddr   <= request_address;
        apb_pwrite  <= request_write;
        apb_pwdata  <= request_write ? request_data : $urandom;
        apb_pstrb   <= request_write ? request_strobe : 4'h0;
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
      end
      apb_epoch  = apb_reset_epoch;
      core_epoch = core_reset_epoch;

      @(posedge apb_clk);
      if (apb_epoch == apb_reset_epoch) begin
        apb_penable <= 1'b1;
        forever begin
          @(posedge apb_clk);
          if (apb_epoch != apb_reset_epoch) begin
            break;
          end
          if (apb_pready) begin
            response_data  = apb_prdata;
            response_error = apb_pslverr;
            response_done  = 1'b1;
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            break;
          end
          waits++;
          if (waits > 400) begin
            fail($sformatf("APB access to 0x%03h did not end within 400 apb_clk cycles", request_address));
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            break;
          end
        end
      end
      last_access_waits      = waits;
      last_access_core_reset = (core_epoch != core_reset_epoch);
      if (request_write && request_address[11:2] == ADDR_LEVEL[11:2]) begin
        note_level_write(request_data, request_strobe, response_error, response_done, last_access_core_reset);
      end
      if (trace) begin
        $display("%0.3f ns: APB end done %0b error %0b data %08h", $realtime, response_done, response_error, response_data);
      end
      request_valid = 1'b0;
    end
  end

  task automatic reg_read(input logic [11:0] address, input string what, output logic [31:0] data);
    bit error;
    bit done;
    apb_access(1'b0, address, '0, 4'h0, 1'b0, data, error, done);
    if (!done) begin
      fail($sformatf("read of %s (0x%03h) was cut off", what, address));
    end else if (error) begin
      fail($sformatf("read of %s (0x%03h) answered with apb_pslverr", what, address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input string what);
    logic [31:0] ignored;
    bit error;
    bit done;
    apb_access(1'b1, address, data, strobe, 1'b0, ignored, error, done);
    if (!done) begin
      fail($sformatf("write of %s (0x%03h) was cut off", what, address));
    end else if (error) begin
      fail($sformatf("write of %s (0x%03h) answered with apb_pslverr", what, address));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, what, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", what, data & mask, expected & mask, mask));
    end
  endtask

  task automatic write_level(input int level);
    reg_write(ADDR_LEVEL, 32'(level), 4'hF, "LEVEL");
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [63:0] key_in_bank(int bank, int level);
    logic [63:0] key;
    do begin
      key = random64();
    end while (field_bank(hash_fields(key, level)) != bank);
    return key;
  endfunction

  function automatic beat_t build_beat(row_t slot_rows[4], logic [3:0] present, bit last, int gap);
    beat_t beat;
    beat.data = keep_noise ? random512() : '0;
    beat.keep = keep_noise ? {$urandom, $urandom} : '0;
    for (int r = 0; r < 4; r++) begin
      beat.keep[16*r] = present[r];
      if (present[r]) begin
        beat.data[128*r +: 64]    = slot_rows[r].key;
        beat.data[128*r+64 +: 64] = slot_rows[r].value;
        if (!keep_noise) begin
          beat.keep[16*r +: 16] = 16'hFFFF;
        end
      end
    end
    beat.last = last;
    beat.gap  = 32'(gap);
    return beat;
  endfunction

  function automatic logic [3:0] random_slots(int count);
    logic [3:0] mask;
    int         slot;
    mask = 4'h0;
    while ($countones(mask) < count) begin
      slot = $urandom_range(3, 0);
      mask[slot] = 1'b1;
    end
    return mask;
  endfunction

  // Rows in order into beats of min..max rows in random slots. The tlast
  // beat is either the last row beat or an extra empty beat.
  function automatic void queue_rows(row_t rows[$], int min_rows, int max_rows, int gap_percent, int gap_max,
                                     bit end_pass, bit empty_last);
    int         index;
    int         count;
    int         gap;
    logic [3:0] mask;
    row_t       slot_rows[4];
    bit         last;
    int         next;

    index = 0;
    while (index < rows.size()) begin
      count = $urandom_range(max_rows, min_rows);
      if (count > rows.size() - index) begin
        count = rows.size() - index;
      end
      mask = (count == 4) ? 4'hF : random_slots(count);
      next = index;
      for (int r = 0; r < 4; r++) begin
        slot_rows[r].key   = random64();
        slot_rows[r].value = random64();
        if (mask[r]) begin
          slot_rows[r] = rows[next];
          next++;
        end
      end
      gap  = ($urandom_range(99, 0) < gap_percent) ? $urandom_range(gap_max, 1) : 0;
      last = end_pass && !empty_last && (next == rows.size());
      beat_queue.push_back(build_beat(slot_rows, mask, last, gap));
      index = next;
    end
    if (end_pass && (empty_last || rows.size() == 0)) begin
      queue_end_beat(0);
    end
  endfunction

  function automatic void queue_end_beat(int gap);
    row_t slot_rows[4];
    for (int r = 0; r < 4; r++) begin
      slot_rows[r].key   = random64();
      slot_rows[r].value = random64();
    end
    beat_queue.push_back(build_beat(slot_rows, 4'h0, 1'b1, gap));
  endfunction

  // Keys spread evenly: the four keys of every beat go to four different banks
  function automatic void queue_spread_beats(logic [63:0] pools[4][$], int beats, bit end_pass);
    row_t slot_rows[4];
    int   order[4];
    int   swap;
    int   other;
    for (int i = 0; i < beats; i++) begin
      for (int r = 0; r < 4; r++) begin
        order[r] = r;
      end
      for (int r = 3; r > 0; r--) begin
        other        = $urandom_range(r, 0);
        swap         = order[r];
        order[r]     = order[other];
        order[other] = swap;
      end
      for (int r = 0; r < 4; r++) begin
        slot_rows[r].key   = pools[order[r]][$urandom_range(pools[order[r]].size() - 1, 0)];
        slot_rows[r].value = random64();
      end
      beat_queue.push_back(build_beat(slot_rows, 4'hF, end_pass && (i == beats - 1), 0));
    end
  endfunction

  function automatic void build_bank_pools(ref logic [63:0] pools[4][$], input int per_bank, input int level);
    logic [63:0] key;
    int          bank;
    for (int b = 0; b < 4; b++) begin
      pools[b].delete();
    end
    while (pools[0].size() < per_bank || pools[1].size() < per_bank ||
           pools[2].size() < per_bank || pools[3].size() < per_bank) begin
      key  = random64();
      bank = field_bank(hash_fields(key, level));
      if (pools[bank].size() < per_bank) begin
        pools[bank].push_back(key);
      end
    end
  endfunction

  function automatic void rows_from_pool(ref row_t rows[$], input logic [63:0] pool[$], input int count);
    row_t row;
    for (int i = 0; i < count; i++) begin
      row.key   = pool[$urandom_range(pool.size() - 1, 0)];
      row.value = random64();
      rows.push_back(row);
    end
  endfunction

  function automatic void shuffle_rows(ref row_t rows[$]);
    row_t swap;
    int   other;
    for (int i = rows.size() - 1; i > 0; i--) begin
      other       = $urandom_range(i, 0);
      swap        = rows[i];
      rows[i]     = rows[other];
      rows[other] = swap;
    end
  endfunction

  function automatic bit in_queue(logic [63:0] key, logic [63:0] keys[$]);
    foreach (keys[i]) begin
      if (keys[i] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #0.01;
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) begin
      @(posedge apb_clk);
    end
  endtask

  task automatic wait_input_sent();
    while (beat_queue.size() > 0 || staged || offering) begin
      @(posedge clk);
    end
    #0.01;
  endtask

  // All passes flushed and cleared
  task automatic wait_passes_done();
    wait_input_sent();
    while (passes.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(CLEAR_MARGIN);
  endtask

  // Open pass drained: every row taken and every spilled row out
  task automatic wait_rows_drained();
    wait_input_sent();
    while (input_open && input_pass.spills_left() > 0) begin
      @(posedge clk);
    end
    wait_cycles(80);
  endtask

  task automatic wait_walk();
    while (!rst_n || walk_pending) begin
      @(posedge clk);
    end
    #0.01;
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_counters(input string where);
    reg_expect(ADDR_PASS_COUNT, 32'hFFFFFFFF, model_pass_count, {where, ": PASS_COUNT"});
    reg_expect(ADDR_ROWS_IN, 32'hFFFFFFFF, model_rows_in, {where, ": ROWS_IN"});
    reg_expect(ADDR_ROWS_SPILLED, 32'hFFFFFFFF, model_rows_spilled, {where, ": ROWS_SPILLED"});
    reg_expect(ADDR_GROUPS_OUT, 32'hFFFFFFFF, model_groups_out, {where, ": GROUPS_OUT"});
  endtask

  task automatic check_tables(input string where, input bit full);
    logic [15:0] frozen;
    int          bank;
    int          part;
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PARTS; p++) begin
        frozen[p] = model_frozen[b][p];
      end
      reg_expect(ADDR_FROZEN + 12'(4 * b), 32'h0000FFFF, {16'h0, frozen}, $sformatf("%s: FROZEN bank %0d", where, b));
    end
    for (int i = 0; i < (full ? BANKS * PARTS : 4); i++) begin
      bank = full ? i / PARTS : $urandom_range(BANKS - 1, 0);
      part = full ? i % PARTS : $urandom_range(PARTS - 1, 0);
      reg_expect(ADDR_OCCUPANCY + 12'(64 * bank + 4 * part), 32'h000003FF, 32'(model_occ[bank][part]),
                 $sformatf("%s: OCCUPANCY bank %0d partition %0d", where, bank, part));
    end
  endtask

  task automatic check_level(input string where);
    logic [31:0] data;
    if (level_pending < 0 || expected_active_level() < 0) begin
      fail($sformatf("bench: %s: LEVEL is not known to the bench", where));
      return;
    end
    reg_read(ADDR_LEVEL, "LEVEL", data);
    if (data[1:0] != 2'(level_pending) || data[9:8] != 2'(expected_active_level())) begin
      fail($sformatf("%s: LEVEL reads pending %0d active %0d, expected pending %0d active %0d",
                     where, data[1:0], data[9:8], level_pending, expected_active_level()));
    end
  endtask

  // Engine in RUN with nothing in flight. One process runs the reads for
  // every caller, for the same reason as the APB master.
  bit    idle_request = '0;
  bit    idle_full = '0;
  string idle_where;

  task automatic check_idle(input string where);
    idle_where   = where;
    idle_full    = 1'b1;
    idle_request = 1'b1;
    wait (!idle_request);
  endtask

  // Same, with four random OCCUPANCY registers in place of all 64
  task automatic check_idle_quick(input string where);
    idle_where   = where;
    idle_full    = 1'b0;
    idle_request = 1'b1;
    wait (!idle_request);
  endtask

  initial begin : idle_checker
    forever begin
      wait (idle_request);
      reg_expect(ADDR_ENGINE, 32'h7, ENGINE_RUN, {idle_where, ": ENGINE"});
      check_level(idle_where);
      check_counters(idle_where);
      check_tables(idle_where, idle_full);
      idle_request = 1'b0;
    end
  end

  // After a level write that may have landed in CLEAR, LEVEL says which pass it applies to
  task automatic resolve_level(input string where);
    logic [31:0] data;
    reg_read(ADDR_LEVEL, "LEVEL", data);
    if (level_pending >= 0 && data[1:0] != 2'(level_pending)) begin
      fail($sformatf("%s: LEVEL pending reads %0d, expected %0d", where, data[1:0], level_pending));
    end
    if (level_next < 0) begin
      if (int'(data[9:8]) != level_choice_old && int'(data[9:8]) != level_choice_new) begin
        fail($sformatf("%s: LEVEL active reads %0d, expected %0d or %0d", where, data[9:8],
                       level_choice_old, level_choice_new));
      end
      level_next = int'(data[9:8]);
    end else if (int'(data[9:8]) != level_next) begin
      fail($sformatf("%s: LEVEL active reads %0d, expected %0d", where, data[9:8], level_next));
    end
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic self_check_hash();
    logic [31:0] check;
    check = crc_reflected(128'h393837363534333231, 9, 32'hFFFFFFFF, POLY_CRC32C);
    if (check != 32'hE3069283) begin
      fail($sformatf("bench: CRC-32C of \"123456789\" is %08h, expected E3069283", check));
    end
    check = crc_reflected(128'h393837363534333231, 9, 32'hFFFFFFFF, POLY_CRC32);
    if (check != 32'hCBF43926) begin
      fail($sformatf("bench: CRC-32 of \"123456789\" is %08h, expected CBF43926", check));
    end
  endtask

  task automatic power_on();
    rst_n         = 1'b1;
    apb_rst_n     = 1'b1;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    apb_paddr     = '0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_pwdata    = '0;
    apb_pstrb     = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    ready_mode    = READY_ALWAYS;
    ready_percent = 100;
    level_pending = 0;
    level_next    = 0;
    wait (configured);
    #0.1;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #60.0;
    core_checks_on = 1'b1;
    apb_checks_on  = 1'b1;
    @(posedge apb_clk);
    #($urandom_range(9000, 1000) * 0.001);
    apb_rst_n = 1'b1;
    #($urandom_range(3000, 0) * 0.001);
    rst_n = 1'b1;
    wait_walk();
  endtask

  task automatic core_reset_pulse(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input real length);
    apb_rst_n = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Test: sustained workload, keys spread evenly
  // ==========================================================================

  task automatic measure_rate(input longint warm_rows, input int window, output int per_kcycle);
    longint start_cycle;
    longint start_rows;
    while (rows_accepted < warm_rows) begin
      @(posedge clk);
    end
    #0.01;
    start_cycle = cycle;
    start_rows  = rows_accepted;
    wait_cycles(window);
    per_kcycle = int'((rows_accepted - start_rows) * 1000 / (cycle - start_cycle));
    if (beat_queue.size() == 0 && !offering) begin
      fail("bench: the stream ended inside the measurement window");
    end
  endtask

  task automatic test_workload();
    logic [63:0] pools[4][$];
    int          per_kcycle;

    ready_mode = READY_ALWAYS;
    build_bank_pools(pools, 320, 0);
    queue_spread_beats(pools, 9000, 1'b1);
    measure_rate(rows_accepted + 2000, 8000, per_kcycle);
    $display("FIGURE rows_per_kcycle %0d", per_kcycle);
    if (per_kcycle < ROWS_LIMIT) begin
      fail($sformatf("spread keys: %0d rows per 1000 cycles, limit %0d", per_kcycle, ROWS_LIMIT));
    end
    wait_passes_done();
    check_idle("after the workload pass");
  endtask

  // ==========================================================================
  // Test: one key at full rate, and bypass distances in one bucket
  // ==========================================================================

  task automatic test_same_key();
    row_t        rows[$];
    row_t        row;
    logic [63:0] basis[$];
    logic [63:0] keys[$];
    logic [63:0] anchor;
    logic [63:0] candidate;
    int          per_kcycle;
    int          levels[$];
    logic [38:0] masks[$];

    ready_mode = READY_ALWAYS;
    row.key = random64();
    for (int i = 0; i < 6000; i++) begin
      row.value = random64();
      rows.push_back(row);
    end
    queue_rows(rows, 4, 4, 0, 0, 1'b1, 1'b0);
    measure_rate(rows_accepted + 400, 5000, per_kcycle);
    $display("FIGURE same_key_rows_per_kcycle %0d", per_kcycle);
    if (per_kcycle < SAME_KEY_LIMIT) begin
      fail($sformatf("same key: %0d rows per 1000 cycles, limit %0d", per_kcycle, SAME_KEY_LIMIT));
    end
    wait_passes_done();

    // Five keys of one bucket in random order: every bypass distance, then a freeze
    levels.push_back(0);
    masks.push_back(BANK_MASK | BUCKET_MASK | PART_MASK);
    solve_kernel(levels, masks, basis);
    anchor = random64();
    keys.push_back(anchor);
    while (keys.size() < 5) begin
      candidate = anchor ^ kernel_pick(basis);
      if (!in_queue(candidate, keys)) begin
        keys.push_back(candidate);
      end
    end
    rows.delete();
    for (int i = 0; i < 1600; i++) begin
      row.key   = keys[(i < 800) ? $urandom_range(3, 0) : $urandom_range(4, 0)];
      row.value = random64();
      rows.push_back(row);
    end
    keep_noise = 1'b1;
    queue_rows(rows, 1, 4, 10, 3, 1'b1, 1'b1);
    row.key = keys[0];
    rows.delete();
    for (int i = 0; i < 400; i++) begin
      row.value = random64();
      rows.push_back(row);
    end
    queue_rows(rows, 1, 1, 0, 0, 1'b1, 1'b0);
    wait_passes_done();
    check_idle("after the same-key passes");
  endtask

  // ==========================================================================
  // Test: uniform random keys
  // ==========================================================================

  task automatic test_uniform();
    row_t rows[$];
    row_t row;
    int   per_kcycle;

    // Measure over 30,000 cycles, because a 4,000-cycle window moved the
    // figure by about 25 rows per 1,000 cycles between seeds.
    ready_mode = READY_ALWAYS;
    for (int i = 0; i < 120000; i++) begin
      row.key   = random64();
      row.value = random64();
      rows.push_back(row);
    end
    queue_rows(rows, 4, 4, 0, 0, 1'b1, 1'b0);
    measure_rate(rows_accepted + 1000, 30000, per_kcycle);
    $display("FIGURE uniform_rows_per_kcycle %0d", per_kcycle);
    wait_passes_done();
    check_idle("after the uniform pass");
  endtask

  // ==========================================================================
  // Test: freezes, spills, bloom marks, occupancy and FROZEN
  // ==========================================================================

  function automatic logic [63:0] key_sharing(logic [63:0] key, logic [38:0] mask, logic [63:0] avoid[$]);
    logic [63:0] basis[$];
    int          levels[$];
    logic [38:0] masks[$];
    logic [63:0] candidate;
    levels.push_back(0);
    masks.push_back(mask);
    solve_kernel(levels, masks, basis);
    do begin
      candidate = key ^ kernel_pick(basis);
    end while (candidate == key || in_queue(candidate, avoid));
    return candidate;
  endfunction

  function automatic void add_row(ref row_t rows[$], input logic [63:0] key);
    row_t row;
    row.key   = key;
    row.value = random64();
    rows.push_back(row);
  endfunction

  task automatic test_spill();
    row_t        rows[$];
    logic [63:0] used[$];
    logic [63:0] cell_keys[$];
    logic [63:0] anchor;
    logic [63:0] other;
    logic [63:0] resident[3];
    logic [63:0] probe[3];
    logic [38:0] anchor_fields;
    logic [38:0] fields;
    logic [63:0] pool[$];
    int          bank;

    ready_mode    = READY_RANDOM;
    ready_percent = 85;

    // One bucket: allocate, hit at every distance, fill, freeze
    anchor        = random64();
    anchor_fields = hash_fields(anchor, 0);
    bank          = field_bank(anchor_fields);
    cell_keys.push_back(anchor);
    while (cell_keys.size() < 5) begin
      cell_keys.push_back(key_sharing(anchor, BANK_MASK | BUCKET_MASK | PART_MASK, cell_keys));
    end
    used = cell_keys;
    add_row(rows, cell_keys[0]);
    add_row(rows, cell_keys[0]);
    add_row(rows, cell_keys[1]);
    add_row(rows, cell_keys[0]);
    add_row(rows, cell_keys[2]);
    add_row(rows, cell_keys[1]);
    add_row(rows, cell_keys[3]);
    add_row(rows, cell_keys[2]);
    queue_rows(rows, 4, 4, 0, 0, 1'b0, 1'b0);
    rows.delete();

    // The freezing row is followed at once by a miss of the same partition
    // in a bucket with room, which must spill too
    do begin
      other = key_sharing(anchor, BANK_MASK | PART_MASK, used);
    end while (field_bucket(hash_fields(other, 0)) == field_bucket(anchor_fields));
    used.push_back(other);
    add_row(rows, cell_keys[4]);
    add_row(rows, other);
    add_row(rows, cell_keys[1]);
    add_row(rows, cell_keys[4]);
    queue_rows(rows, 4, 4, 0, 0, 1'b0, 1'b0);
    rows.delete();

    // A second partition freezes in the same full bucket
    do begin
      other = key_sharing(anchor, BANK_MASK | BUCKET_MASK, used);
    end while (field_part(hash_fields(other, 0)) == field_part(anchor_fields));
    used.push_back(other);
    add_row(rows, other);
    add_row(rows, key_sharing(other, BANK_MASK | PART_MASK, used));
    add_row(rows, key_in_bank((bank + 1) % 4, 0));
    add_row(rows, cell_keys[3]);
    queue_rows(rows, 4, 4, 0, 0, 1'b0, 1'b0);
    rows.delete();

    // Bloom probes: resident[0] gets both of its bits set by a spilled key,
    // resident[1] only its index 0 bit and resident[2] only its index 1 bit
    for (int i = 0; i < 3; i++) begin
      do begin
        resident[i] = key_in_bank((bank + 2) % 4, 0);
        fields      = hash_fields(resident[i], 0);
      end while ((i > 0 && (field_part(fields) == field_part(hash_fields(resident[0], 0)) ||
                            field_bucket(fields) == field_bucket(hash_fields(resident[0], 0)))) ||
                 (i > 1 && (field_part(fields) == field_part(hash_fields(resident[1], 0)) ||
                            field_bucket(fields) == field_bucket(hash_fields(resident[1], 0)))));
      used.push_back(resident[i]);
      add_row(rows, resident[i]);
      for (int f = 0; f < 4; f++) begin
        other = key_sharing(resident[i], BANK_MASK | BUCKET_MASK | PART_MASK, used);
        used.push_back(other);
        add_row(rows, other);
      end
      case (i)
        0:       probe[i] = key_sharing(resident[i], BANK_MASK | PART_MASK | BLOOM0_MASK | BLOOM1_MASK, used);
        1:       probe[i] = key_sharing(resident[i], BANK_MASK | PART_MASK | BLOOM0_MASK, used);
        default: probe[i] = key_sharing(resident[i], BANK_MASK | PART_MASK | BLOOM1_MASK, used);
      endcase
      used.push_back(probe[i]);
      add_row(rows, probe[i]);
      add_row(rows, resident[i]);
    end
    queue_rows(rows, 1, 4, 20, 5, 1'b0, 1'b0);
    rows.delete();

    // Many keys into eight buckets of one bank: hits, freezes and spills mixed
    for (int c = 0; c < 8; c++) begin
      other = key_in_bank(3 - bank, 0);
      pool.push_back(other);
      for (int k = 0; k < 40; k++) begin
        pool.push_back(key_sharing(other, BANK_MASK | BUCKET_MASK, pool));
      end
    end
    rows_from_pool(rows, pool, 1200);
    queue_rows(rows, 1, 4, 10, 4, 1'b0, 1'b0);
    rows.delete();

    // Mid-pass idle: a gap must not start a flush
    wait_rows_drained();
    if (model_freezes < 4) begin
      fail($sformatf("bench: only %0d freezes in the spill test", model_freezes));
    end
    check_idle("before the flush");
    wait_cycles(500);
    reg_expect(ADDR_ENGINE, 32'h7, ENGINE_RUN, "ENGINE during a gap in traffic");

    // Expected marks follow from the construction
    queue_end_beat(0);
    wait_input_sent();
    if (passes.size() > 0) begin
      if (!passes[0].groups.exists(resident[0]) || passes[0].groups[resident[0]].final_mark) begin
        fail("bench: the bloom construction did not give a partial group");
      end
      if (!passes[0].groups.exists(resident[1]) || !passes[0].groups[resident[1]].final_mark ||
          !passes[0].groups.exists(resident[2]) || !passes[0].groups[resident[2]].final_mark) begin
        fail("bench: the one-bit bloom construction did not give final groups");
      end
    end
    wait_passes_done();
    check_idle("after the flush");

    // A second pass reuses the keys, so nothing frozen or set may survive the pass end
    rows.delete();
    rows_from_pool(rows, used, 200);
    rows_from_pool(rows, pool, 400);
    queue_rows(rows, 1, 4, 5, 3, 1'b0, 1'b0);
    wait_rows_drained();
    check_idle("second pass before its flush");
    queue_end_beat(0);
    wait_passes_done();
    check_idle("after the second flush");
  endtask

  // ==========================================================================
  // Test: long output stalls
  // ==========================================================================

  // Back-to-back ENGINE reads, each about 70 ns apart, cannot miss the
  // 128-cycle CLEAR state, so the states seen must run DRAIN, FLUSH, CLEAR
  // and RUN in that order, with CLEAR among them.
  task automatic watch_engine_to_run(input string where);
    logic [31:0] data;
    int          order[8];
    int          previous;
    int          reads;
    bit          clear_seen;
    order      = '{-1, 3, 0, 1, 2, -1, -1, -1};
    previous   = 0;
    reads      = 0;
    clear_seen = 1'b0;
    do begin
      reg_read(ADDR_ENGINE, "ENGINE", data);
      reads++;
      if (order[data[2:0]] < previous) begin
        fail($sformatf("ENGINE reads %0d out of order at %s", data[2:0], where));
      end else begin
        previous = order[data[2:0]];
      end
      clear_seen = clear_seen || (int'(data[2:0]) == ENGINE_CLEAR);
    end while (int'(data[2:0]) != ENGINE_RUN && reads < 2000);
    if (!clear_seen) begin
      fail($sformatf("ENGINE never read CLEAR at %s", where));
    end
  endtask

  task automatic test_flush_backpressure();
    logic [63:0] pools[4][$];
    row_t        rows[$];
    row_t        row;
    logic [31:0] data;

    ready_mode    = READY_STALLS;
    ready_percent = 60;
    build_bank_pools(pools, 420, 0);
    queue_spread_beats(pools, 1500, 1'b0);
    wait_input_sent();

    // Stall the output across the start of the flush
    ready_force_low = 1'b1;
    queue_end_beat(0);
    wait_input_sent();
    wait_cycles(300);
    reg_read(ADDR_ENGINE, "ENGINE", data);
    if (data[2:0] != 3'(ENGINE_DRAIN) && data[2:0] != 3'(ENGINE_FLUSH)) begin
      fail($sformatf("ENGINE reads %0d with the flush held by m_axis_tready, expected DRAIN or FLUSH", data[2:0]));
    end
    wait_cycles(2000);
    ready_force_low = 1'b0;
    watch_engine_to_run("the end of the stalled flush");
    wait_passes_done();
    check_idle("after the stalled flush");

    // Uniform keys with a mostly low ready: input stops through the bank FIFOs
    ready_mode    = READY_RANDOM;
    ready_percent = 25;
    for (int i = 0; i < 5000; i++) begin
      row.key   = random64();
      row.value = random64();
      rows.push_back(row);
    end
    queue_rows(rows, 3, 4, 2, 3, 1'b1, 1'b0);
    wait_passes_done();

    // An empty pass held at the output
    ready_force_low = 1'b1;
    queue_end_beat(0);
    wait_input_sent();
    wait_cycles(400);
    ready_force_low = 1'b0;
    ready_mode      = READY_STALLS;
    ready_percent   = 50;

    // A pass of one bank only under stalls
    rows.delete();
    rows_from_pool(rows, pools[1], 1500);
    queue_rows(rows, 2, 4, 5, 10, 1'b1, 1'b0);
    wait_passes_done();
    check_idle("after the stall passes");
  endtask

  // ==========================================================================
  // Test: pass boundaries
  // ==========================================================================

  task automatic test_passes();
    logic [63:0] pools[4][$];
    logic [63:0] pool[$];
    row_t        rows[$];
    int          passes_before;
    logic [31:0] data;

    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    keep_noise    = 1'b1;
    build_bank_pools(pools, 200, 0);
    for (int b = 0; b < 4; b++) begin
      foreach (pools[b][i]) begin
        pool.push_back(pools[b][i]);
      end
    end

    // A gap in traffic does not start a flush
    rows_from_pool(rows, pool, 600);
    queue_rows(rows, 1, 4, 10, 6, 1'b0, 1'b0);
    wait_rows_drained();
    for (int i = 0; i < 3; i++) begin
      reg_expect(ADDR_ENGINE, 32'h7, ENGINE_RUN, "ENGINE during a gap in traffic");
      wait_cycles(200);
    end
    rows.delete();
    rows_from_pool(rows, pool, 300);
    queue_rows(rows, 1, 4, 10, 6, 1'b1, 1'b0);
    wait_passes_done();
    check_idle("after the pass with a gap");

    // Back-to-back passes on the same keys, with tvalid held across tlast
    passes_before = int'(model_pass_count);
    for (int p = 0; p < 6; p++) begin
      rows.delete();
      case (p)
        2:       ;
        3:       add_row(rows, pool[0]);
        default: rows_from_pool(rows, pool, $urandom_range(500, 50));
      endcase
      queue_rows(rows, 1, 4, 0, 0, 1'b1, (p % 2) == 1);
    end
    wait_passes_done();
    if (int'(model_pass_count) != passes_before + 6) begin
      fail($sformatf("%0d passes ended, expected 6", int'(model_pass_count) - passes_before));
    end
    check_idle("after back-to-back passes");

    // Passes that wait at the input for the previous flush under output stalls
    ready_mode    = READY_STALLS;
    ready_percent = 50;
    for (int p = 0; p < 3; p++) begin
      rows.delete();
      rows_from_pool(rows, pools[p], 300);
      rows_from_pool(rows, pool, 300);
      queue_rows(rows, 1, 4, 3, 3, 1'b1, 1'b0);
    end
    wait_passes_done();
    reg_read(ADDR_STATUS, "STATUS", data);
    if (!data[0]) begin
      fail("STATUS.PASS_DONE clear after passes ended");
    end
    check_idle("after stalled back-to-back passes");
  endtask

  // ==========================================================================
  // Test: re-streamed spill passes at levels 1 and 2
  // ==========================================================================

  task automatic check_spread(input string where, input int min_banks, input int min_parts);
    int banks;
    int parts;
    bit used;
    banks = 0;
    parts = 0;
    for (int b = 0; b < BANKS; b++) begin
      used = 1'b0;
      for (int p = 0; p < PARTS; p++) begin
        if (model_occ[b][p] != 0) begin
          used = 1'b1;
          parts++;
        end
      end
      banks += used ? 1 : 0;
    end
    $display("%s: resident groups in %0d banks and %0d bank partitions", where, banks, parts);
    if (banks < min_banks || parts < min_parts) begin
      fail($sformatf("bench: %s spreads over %0d banks and %0d partitions only", where, banks, parts));
    end
  endtask

  task automatic level_writer(input int count, input int final_level);
    int written;
    written = 0;
    while (!writer_stop && written < count) begin
      write_level($urandom_range(3, 0));
      written++;
    end
    write_level(final_level);
  endtask

  task automatic test_restream();
    logic [63:0] basis_one[$];
    logic [63:0] basis_two[$];
    logic [63:0] basis[$];
    int          levels[$];
    logic [38:0] masks[$];
    logic [63:0] anchor;
    logic [63:0] keys[$];
    row_t        rows[$];
    row_t        row;
    int          rank;
    logic [31:0] data;

    ready_mode    = READY_RANDOM;
    ready_percent = 90;

    // Field bits keep full rank at every level for keys that shared them before
    for (int level = 1; level < 4; level++) begin
      levels.delete();
      masks.delete();
      for (int earlier = 0; earlier < level; earlier++) begin
        levels.push_back(earlier);
        masks.push_back(H1_MASK);
      end
      solve_kernel(levels, masks, basis);
      rank = field_rank(basis, level, H1_MASK);
      if (rank != 13) begin
        fail($sformatf("hash: level %0d fields have rank %0d over keys sharing all earlier fields", level, rank));
      end
    end

    // Pass A at level 0: keys that share every level 0 field, half of them
    // sharing the level 1 fields as well
    levels.delete();
    masks.delete();
    levels.push_back(0);
    masks.push_back(H1_MASK);
    solve_kernel(levels, masks, basis_one);
    levels.push_back(1);
    masks.push_back(H1_MASK);
    solve_kernel(levels, masks, basis_two);
    anchor = random64();
    keys.push_back(anchor);
    while (keys.size() < 48) begin
      basis = basis_one;
      keys.push_back(anchor ^ kernel_pick(basis));
    end
    while (keys.size() < 96) begin
      basis = basis_two;
      keys.push_back(anchor ^ kernel_pick(basis));
    end
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      foreach (keys[i]) begin
        row.key   = keys[i];
        row.value = random64();
        rows.push_back(row);
      end
    end
    shuffle_rows(rows);
    spilled_log.delete();
    queue_rows(rows, 1, 4, 5, 4, 1'b0, 1'b0);
    write_level(1);
    wait_input_sent();
    check_spread("level 0 pass", 1, 1);
    queue_end_beat(0);
    wait_passes_done();
    check_idle("after the level 0 pass");

    // Pass B at level 1 re-streams the spilled rows, with LEVEL written at every beat
    rows = spilled_log;
    spilled_log.delete();
    writer_stop = 1'b0;
    queue_rows(rows, 2, 4, 100, 120, 1'b0, 1'b0);
    fork
      level_writer(10000, 3);
      begin
        wait_input_sent();
        writer_stop = 1'b1;
      end
    join
    wait_rows_drained();
    check_spread("re-streamed pass at level 1", 3, 6);
    check_idle("level 1 pass before its flush");

    // A write during FLUSH applies to the next pass
    ready_force_low = 1'b1;
    queue_end_beat(0);
    wait_input_sent();
    wait_cycles(20);
    write_level(2);
    wait_cycles(200);
    ready_force_low = 1'b0;
    wait_passes_done();
    check_idle("after the level 1 pass");

    // Pass C at level 2 re-streams what spilled at level 1
    rows = spilled_log;
    spilled_log.delete();
    if (rows.size() < 20) begin
      fail($sformatf("bench: only %0d rows spilled at level 1", rows.size()));
    end
    queue_rows(rows, 1, 4, 30, 20, 1'b0, 1'b0);
    wait_rows_drained();
    check_spread("re-streamed pass at level 2", 3, 6);
    check_idle("level 2 pass before its flush");
    queue_end_beat(0);

    // A write that completes in CLEAR applies to the next pass or the one after
    while (passes.size() > 0) begin
      @(posedge clk);
    end
    write_level(1);
    wait_cycles(CLEAR_MARGIN);
    resolve_level("write during CLEAR");
    check_idle("after the level 2 pass");

    // Two more passes of random keys, then level 3
    for (int p = 0; p < 2; p++) begin
      rows.delete();
      for (int i = 0; i < 800; i++) begin
        row.key   = random64();
        row.value = random64();
        rows.push_back(row);
      end
      queue_rows(rows, 1, 4, 2, 3, 1'b0, 1'b0);
      write_level(3);
      wait_rows_drained();
      check_idle($sformatf("random pass %0d before its flush", p));
      queue_end_beat(0);
      wait_passes_done();
    end
    check_idle("after the level 3 pass");
  endtask

  // ==========================================================================
  // Test: APB registers
  // ==========================================================================

  task automatic expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    bit          error;
    bit          done;
    apb_access(write, address, 32'hFFFFFFFF, 4'hF, 1'b0, data, error, done);
    if (!done || !error) begin
      fail($sformatf("%s of unmapped 0x%03h answered without apb_pslverr", write ? "write" : "read", address));
    end else if (!write && data != '0) begin
      fail($sformatf("read of unmapped 0x%03h returned %08h", address, data));
    end
  endtask

  task automatic wait_irq(input bit level, input string what);
    int waited;
    waited = 0;
    while (irq != level && waited < 5) begin
      @(posedge apb_clk);
      waited++;
    end
    #0.01;
    if (irq != level) begin
      fail($sformatf("irq is %0b %s", irq, what));
    end
  endtask

  task automatic background_reads();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] previous_rows;
    int          epoch;
    previous_rows = '0;
    while (!reads_stop) begin
      epoch = core_reset_epoch;
      low   = model_rows_in;
      reg_read(ADDR_ROWS_IN, "ROWS_IN", data);
      high  = model_rows_in;
      if (epoch == core_reset_epoch) begin
        if (data > high || data + 64 < low || data < previous_rows) begin
          fail($sformatf("ROWS_IN reads %0d during traffic, model between %0d and %0d", data, low, high));
        end
        previous_rows = data;
      end
      reg_read(ADDR_ENGINE, "ENGINE", data);
      if (data[2:0] > 3'(ENGINE_CLEAR) || data[2:0] == 3'(ENGINE_INIT)) begin
        fail($sformatf("ENGINE reads %0d during traffic", data[2:0]));
      end
      low  = model_pass_count;
      reg_read(ADDR_PASS_COUNT, "PASS_COUNT", data);
      high = model_pass_count;
      if (epoch == core_reset_epoch && (data > high || data + 1 < low)) begin
        fail($sformatf("PASS_COUNT reads %0d during traffic, model between %0d and %0d", data, low, high));
      end
      low  = model_groups_out;
      reg_read(ADDR_GROUPS_OUT, "GROUPS_OUT", data);
      high = model_groups_out;
      if (epoch == core_reset_epoch && (data > high + 8 || data + 8 < low)) begin
        fail($sformatf("GROUPS_OUT reads %0d during traffic, model between %0d and %0d", data, low, high));
      end
      reg_read(ADDR_OCCUPANCY + 12'($urandom_range(63, 0) * 4), "OCCUPANCY", data);
      if (data[9:0] > 10'(WAYS * BUCKETS)) begin
        fail($sformatf("OCCUPANCY reads %0d", data[9:0]));
      end
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [63:0] pools[4][$];
    row_t        rows[$];
    logic [11:0] unmapped[10];

    ready_mode    = READY_RANDOM;
    ready_percent = 90;

    // Reset values and ID
    reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    reg_expect(12'h003, 32'hFFFFFFFF, ID_VALUE, "ID at 0x003");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS after reset");
    reg_expect(ADDR_ENGINE, 32'h7, ENGINE_RUN, "ENGINE after the walk");
    check_idle("after reset");

    // Read-only registers ignore writes without error
    reg_write(ADDR_ID, 32'h0, 4'hF, "ID");
    reg_expect(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    reg_write(ADDR_ENGINE, 32'h0, 4'hF, "ENGINE");
    reg_write(ADDR_PASS_COUNT, 32'hFFFF, 4'hF, "PASS_COUNT");
    reg_write(ADDR_ROWS_IN, 32'hFFFF, 4'hF, "ROWS_IN");
    reg_write(ADDR_ROWS_SPILLED, 32'hFFFF, 4'hF, "ROWS_SPILLED");
    reg_write(ADDR_GROUPS_OUT, 32'hFFFF, 4'hF, "GROUPS_OUT");
    reg_write(ADDR_FROZEN + 12'h4, 32'hFFFF, 4'hF, "FROZEN");
    reg_write(ADDR_OCCUPANCY + 12'h84, 32'h3FF, 4'hF, "OCCUPANCY");
    check_idle("after writes to read-only registers");

    // Byte strobes
    reg_write(ADDR_CONTROL, 32'h1, 4'hE, "CONTROL");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after a write without lane 0");
    reg_write(ADDR_CONTROL, 32'h1, 4'h1, "CONTROL");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
    reg_expect(12'h006, 32'h1, 32'h1, "CONTROL at 0x006");
    reg_write(ADDR_LEVEL, 32'h3, 4'hE, "LEVEL");
    check_level("after a LEVEL write without lane 0");
    write_level(2);
    check_level("after a LEVEL write");

    // Unmapped addresses answer with an error and change nothing
    unmapped = '{12'h00C, 12'h028, 12'h03C, 12'h050, 12'h0FC, 12'h200, 12'h404, 12'h408, 12'h810, 12'hFFC};
    reg_write(ADDR_CONTROL, 32'h0, 4'hF, "CONTROL");
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], "read");
      expect_error(1'b1, unmapped[i], "write");
    end
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after unmapped writes");
    reg_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS after unmapped writes");
    check_level("after unmapped writes");

    // Core registers during traffic
    build_bank_pools(pools, 300, 2);
    reads_stop = 1'b0;
    fork
      background_reads();
      begin
        for (int p = 0; p < 3; p++) begin
          queue_spread_beats(pools, 500, 1'b0);
          queue_end_beat(0);
          if (p == 0) begin
            wait_input_sent();
            while (passes.size() > 0) begin
              @(posedge clk);
            end
            wait_cycles(CLEAR_MARGIN);
          end
        end
        wait_passes_done();
        reads_stop = 1'b1;
      end
    join
    check_idle("after passes with register reads");

    // PASS_DONE, W1C and irq
    reg_expect(ADDR_STATUS, 32'h7, 32'h1, "STATUS after passes");
    wait_irq(1'b0, "with IRQ_ENABLE clear");
    reg_write(ADDR_CONTROL, 32'h1, 4'hF, "CONTROL");
    wait_irq(1'b1, "with PASS_DONE and IRQ_ENABLE set");
    reg_write(ADDR_STATUS, 32'h6, 4'hF, "STATUS");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "PASS_DONE after writing 0 to it");
    reg_write(ADDR_STATUS, 32'h1, 4'h0, "STATUS");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "PASS_DONE after a write without strobes");
    reg_write(ADDR_STATUS, 32'h1, 4'h1, "STATUS");
    reg_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS after W1C");
    wait_irq(1'b0, "after PASS_DONE cleared");
    queue_end_beat(0);
    wait_passes_done();
    wait_irq(1'b1, "after an empty pass");
    reg_write(ADDR_CONTROL, 32'h0, 4'hF, "CONTROL");
    wait_irq(1'b0, "after IRQ_ENABLE cleared");
    reg_write(ADDR_CONTROL, 32'h1, 4'hF, "CONTROL");
    wait_irq(1'b1, "after IRQ_ENABLE set again");

    // apb_rst_n alone clears CONTROL and STATUS and keeps the core fields
    @(posedge apb_clk);
    #3.0;
    apb_reset_pulse(apb_reset_ns);
    wait_irq(1'b0, "after apb_rst_n");
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after apb_rst_n");
    reg_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS after apb_rst_n");
    check_idle("after apb_rst_n alone");

    // rst_n alone clears the core fields and keeps CONTROL and STATUS
    reg_write(ADDR_CONTROL, 32'h1, 4'hF, "CONTROL");
    queue_end_beat(0);
    wait_passes_done();
    write_level(3);
    @(posedge clk);
    #0.3;
    core_reset_pulse(core_reset_ns);
    wait_walk();
    wait_cycles(100);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after rst_n");
    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "STATUS after rst_n");
    wait_irq(1'b1, "after rst_n with PASS_DONE kept");
    check_idle("after rst_n alone");
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================

  // A core register read that a core reset may cut: correct data, or an
  // error with zero data and STATUS.DROPPED
  task automatic check_cut_read(input logic [31:0] expected, input logic [31:0] data, input bit error,
                                input bit done, input string where);
    logic [31:0] status;
    if (!done) begin
      fail($sformatf("%s: the read did not complete", where));
      return;
    end
    reg_read(ADDR_STATUS, "STATUS", status);
    if (error) begin
      if (data != '0) begin
        fail($sformatf("%s: error response with data %08h", where, data));
      end
      if (!status[1]) begin
        fail($sformatf("%s: error response without STATUS.DROPPED", where));
      end
    end else begin
      if (data != expected) begin
        fail($sformatf("%s: read returned %08h without error, expected %08h", where, data, expected));
      end
      if (status[1]) begin
        fail($sformatf("%s: STATUS.DROPPED set though the read was answered", where));
      end
    end
    reg_write(ADDR_STATUS, 32'h2, 4'hF, "STATUS");
    reg_expect(ADDR_STATUS, 32'h2, 32'h0, {where, ": DROPPED after W1C"});
  endtask

  task automatic measure_core_access(output int cycles);
    logic [31:0] data;
    cycles = 0;
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_ROWS_IN, "ROWS_IN", data);
      if (last_access_waits + 2 > cycles) begin
        cycles = last_access_waits + 2;
      end
    end
    $display("core register access takes up to %0d apb_clk cycles", cycles);
  endtask

  // A key of one bank at level 0 with both bloom indexes zero, in an unused
  // bucket. A reset leaves zeros in registers, so a stale record ahead of
  // the bloom filter would mark this group partial.
  function automatic logic [63:0] zero_bloom_key(int bank, ref bit bucket_used[BANKS][BUCKETS]);
    logic [63:0] key;
    int          bucket;
    bit          found;
    do begin
      bucket = $urandom_range(BUCKETS - 1, 0);
    end while (bucket_used[bank][bucket]);
    bucket_used[bank][bucket] = 1'b1;
    key = solve_key(0, BANK_MASK | BUCKET_MASK | BLOOM0_MASK | BLOOM1_MASK, 39'(bank) | (39'(bucket) << 2), found);
    if (!found) begin
      fail($sformatf("bench: no key of bank %0d and bucket %0d has zero bloom indexes", bank, bucket));
    end
    return key;
  endfunction

  // Per bank, level 0: five keys of one bucket and partition, the fifth of
  // which freezes the partition, and keys of that partition in buckets of
  // their own, which all spill
  function automatic void build_spill_sets(ref logic [63:0] fillers[BANKS][$], ref logic [63:0] spillers[BANKS][$],
                                           ref bit bucket_used[BANKS][BUCKETS], input int count);
    logic [63:0] basis[$];
    int          levels[$];
    logic [38:0] masks[$];
    logic [63:0] anchor;
    logic [63:0] candidate;
    int          bucket;

    levels.push_back(0);
    masks.push_back(BANK_MASK | PART_MASK);
    for (int b = 0; b < BANKS; b++) begin
      fillers[b].delete();
      spillers[b].delete();
      do begin
        anchor = key_in_bank(b, 0);
        bucket = field_bucket(hash_fields(anchor, 0));
      end while (bucket_used[b][bucket]);
      bucket_used[b][bucket] = 1'b1;
      fillers[b].push_back(anchor);
      while (fillers[b].size() < WAYS + 1) begin
        fillers[b].push_back(key_sharing(anchor, BANK_MASK | BUCKET_MASK | PART_MASK, fillers[b]));
      end
      solve_kernel(levels, masks, basis);
      while (spillers[b].size() < count) begin
        candidate = anchor ^ kernel_pick(basis);
        bucket    = field_bucket(hash_fields(candidate, 0));
        if (!bucket_used[b][bucket]) begin
          bucket_used[b][bucket] = 1'b1;
          spillers[b].push_back(candidate);
        end
      end
    end
  endfunction

  // Fillers first, one bank per slot, then every bank at full rate with
  // spills, hits and allocating misses of other partitions
  function automatic void queue_spill_beats(logic [63:0] fillers[BANKS][$], logic [63:0] spillers[BANKS][$], int beats);
    logic [63:0] pools[4][$];
    row_t        slot_rows[4];
    logic [63:0] key;
    int          frozen_part;

    for (int i = 0; i < WAYS + 1; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        slot_rows[b].key   = fillers[b][i];
        slot_rows[b].value = random64();
      end
      beat_queue.push_back(build_beat(slot_rows, 4'hF, 1'b0, 0));
    end
    for (int b = 0; b < BANKS; b++) begin
      frozen_part = field_part(hash_fields(fillers[b][0], 0));
      pools[b] = spillers[b];
      foreach (fillers[b][i]) begin
        pools[b].push_back(fillers[b][i]);
      end
      while (pools[b].size() < spillers[b].size() + fillers[b].size() + 20) begin
        key = key_in_bank(b, 0);
        if (field_part(hash_fields(key, 0)) != frozen_part) begin
          pools[b].push_back(key);
        end
      end
    end
    queue_spread_beats(pools, beats, 1'b0);
  endfunction

  // Distinct keys of the spill sets among the given rows
  function automatic void collect_spilled(ref logic [63:0] keys[$], input row_t rows[$],
                                          input logic [63:0] fillers[BANKS][$], input logic [63:0] spillers[BANKS][$]);
    int bank;
    foreach (rows[i]) begin
      bank = field_bank(hash_fields(rows[i].key, 0));
      if (!in_queue(rows[i].key, keys) && (in_queue(rows[i].key, spillers[bank]) || in_queue(rows[i].key, fillers[bank]))) begin
        keys.push_back(rows[i].key);
      end
    end
  endfunction

  // STATUS and core registers read back to back while rst_n is released.
  // Once STATUS.CORE_RESET reads 0, the next core access must be answered.
  task automatic release_core_reset_polled(input string where);
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] address;
    bit          error;
    bit          done;
    int          reads;

    fork
      begin
        wait_apb_cycles($urandom_range(3, 0));
        #($urandom_range(9900, 100) * 0.001);
        rst_n = 1'b1;
      end
      begin
        reads = 0;
        do begin
          address = ADDR_OCCUPANCY + 12'($urandom_range(63, 0) * 4);
          apb_access(1'b0, address, '0, 4'h0, 1'b0, data, error, done);
          if (!done || (!error && data != '0)) begin
            fail($sformatf("%s: OCCUPANCY read of 0x%03h around the release: done %0b error %0b data %08h",
                           where, address, done, error, data));
          end
          apb_access(1'b0, ADDR_STATUS, '0, 4'h0, 1'b0, status, error, done);
          reads++;
        end while (status[2] && reads < 200);
        address = ADDR_OCCUPANCY + 12'($urandom_range(63, 0) * 4);
        apb_access(1'b0, address, '0, 4'h0, 1'b0, data, error, done);
        if (!done || error || data != '0) begin
          fail($sformatf("%s: OCCUPANCY read of 0x%03h as STATUS.CORE_RESET clears: done %0b error %0b data %08h",
                         where, address, done, error, data));
        end
        apb_access(1'b0, ADDR_LEVEL, '0, 4'h0, 1'b0, data, error, done);
        if (!done || error || data != '0) begin
          fail($sformatf("%s: LEVEL read just after STATUS.CORE_RESET clears: done %0b error %0b data %08h",
                         where, done, error, data));
        end
      end
    join
    reg_write(ADDR_STATUS, 32'h2, 4'hF, "STATUS");
  endtask

  // One pass of the given keys, twice each, with no freeze, so that every
  // group must be marked final
  task automatic queue_final_pass(input logic [63:0] keys[$], input string where);
    row_t        rows[$];
    logic [63:0] shared[$];
    bit          bad_mark;

    if (`HAG_TB_SHARED_BLOOM_KEYS > 0) begin
      shared.push_back(key_in_bank(0, 0));
      while (shared.size() < `HAG_TB_SHARED_BLOOM_KEYS) begin
        shared.push_back(key_sharing(shared[0], BANK_MASK | BUCKET_MASK | PART_MASK | BLOOM0_MASK | BLOOM1_MASK, shared));
      end
      foreach (shared[i]) begin
        keys.push_back(shared[i]);
      end
    end
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      foreach (keys[i]) begin
        add_row(rows, keys[i]);
      end
    end
    shuffle_rows(rows);
    queue_rows(rows, 1, 4, 0, 0, 1'b1, 1'b0);
    wait_input_sent();
    if (passes.size() == 0) begin
      fail($sformatf("bench: %s is not in flight", where));
    end else begin
      if (passes[0].groups.size() != keys.size()) begin
        fail($sformatf("bench: %s holds %0d groups, expected %0d", where, passes[0].groups.size(), keys.size()));
      end
      bad_mark = 1'b0;
      foreach (passes[0].groups[key]) begin
        bad_mark = bad_mark || !passes[0].groups[key].final_mark;
      end
      if (bad_mark) begin
        fail($sformatf("bench: a group of %s is expected partial", where));
      end
    end
    wait_passes_done();
    check_idle($sformatf("after %s", where));
  endtask

  // rst_n in a pass in which every bank spills. With stalled set, m_axis is
  // held low first so that every bank FIFO and bloom stage holds a record.
  // The pass after the reset carries exactly the keys that spilled before
  // it, and those of the completed pass before, so every group is final.
  task automatic reset_in_spills(input bit stalled);
    logic [63:0] fillers[BANKS][$];
    logic [63:0] spillers[BANKS][$];
    logic [63:0] keys[$];
    bit          bucket_used[BANKS][BUCKETS];
    row_t        rows[$];
    row_t        row;
    string       where;

    where = stalled ? "rst_n with m_axis stalled" : "rst_n at full rate";
    if (level_next != 0) begin
      fail($sformatf("bench: %s starts at level %0d", where, level_next));
    end
    ready_mode    = READY_ALWAYS;
    ready_percent = 100;

    // Completed pass with spills in every bank
    build_spill_sets(fillers, spillers, bucket_used, 14);
    spilled_log.delete();
    queue_spill_beats(fillers, spillers, 120);
    queue_end_beat(0);
    wait_passes_done();
    collect_spilled(keys, spilled_log, fillers, spillers);
    queue_final_pass(keys, $sformatf("the re-streamed pass before %s", where));

    // Second pass, cut by rst_n
    build_spill_sets(fillers, spillers, bucket_used, 14);
    spilled_log.delete();
    ready_force_low = stalled;
    queue_spill_beats(fillers, spillers, 400);
    wait_cycles(stalled ? 300 : $urandom_range(120, 40));
    if (!input_open || input_pass.spills_left() == 0) begin
      fail($sformatf("bench: %s: no spilled row in flight at the reset", where));
    end
    rows = spilled_log;
    for (int b = 0; b < BANKS; b++) begin
      foreach (input_pass.spills[b][i]) begin
        row.key   = input_pass.spills[b][i].key;
        row.value = input_pass.spills[b][i].value;
        rows.push_back(row);
      end
    end
    collect_spilled(keys, rows, fillers, spillers);
    @(posedge clk);
    #($urandom_range(950, 50) * 0.001 * clk_period);
    rst_n = 1'b0;
    beat_queue.delete();
    staged          = 1'b0;
    offering        = 1'b0;
    ready_force_low = 1'b0;
    #(core_reset_ns);
    release_core_reset_polled(where);

    // Nothing leaves before new rows arrive
    wait_walk();
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (m_axis_tvalid) begin
        fail($sformatf("%s: m_axis_tvalid high before any row was sent", where));
        break;
      end
    end
    check_idle($sformatf("after %s", where));

    // Spilled keys and zero bloom keys
    for (int b = 0; b < BANKS; b++) begin
      keys.push_back(zero_bloom_key(b, bucket_used));
    end
    queue_final_pass(keys, $sformatf("the re-streamed pass after %s", where));
  endtask

  task automatic test_core_reset();
    logic [63:0] pools[4][$];
    logic [63:0] stale[$];
    row_t        rows[$];
    real         phases[5];
    logic [31:0] data;
    logic [31:0] expected;
    bit          error;
    bit          done;
    int          access_cycles;

    phases = '{0.05, 0.3, 0.5, 0.7, 0.97};
    ready_mode    = READY_RANDOM;
    ready_percent = 80;

    // Build state: full buckets, frozen partitions, level 2 active
    build_bank_pools(pools, 200, 0);
    for (int b = 0; b < 4; b++) begin
      foreach (pools[b][i]) begin
        stale.push_back(pools[b][i]);
      end
    end
    write_level(2);
    rows_from_pool(rows, stale, 400);
    queue_rows(rows, 4, 4, 0, 0, 1'b1, 1'b0);
    wait_passes_done();
    build_bank_pools(pools, 700, 2);
    stale.delete();
    for (int b = 0; b < 4; b++) begin
      foreach (pools[b][i]) begin
        stale.push_back(pools[b][i]);
      end
    end

    // rst_n at several points of a clk cycle with traffic in both directions
    for (int i = 0; i < 5; i++) begin
      queue_spread_beats(pools, 1200, 1'b0);
      if (i == 3) begin
        queue_end_beat(0);
        while (!(passes.size() > 0 && passes[0].input_done && passes[0].groups_left < passes[0].groups.size() - 30)) begin
          @(posedge clk);
        end
      end else begin
        wait_cycles($urandom_range(600, 200));
      end

      // Outside the flush, rst_n falls in mid-transfer: both streams handed
      // over a beat at the last edge and still hold valid and ready high
      do begin
        @(posedge clk);
        #0.001;
      end while (i != 3 && !(gate_edge_input && gate_edge_output && s_axis_tvalid && s_axis_tready &&
                             m_axis_tvalid && m_axis_tready));
      #(phases[i] * clk_period - 0.001);
      core_reset_pulse(core_reset_ns);
      if (i == 0 || i == 3) begin
        beat_queue.delete();
        staged = 1'b0;
      end

      // APB access to a core register in the first apb_clk cycle after release
      if (i == 2) begin
        apb_access(1'b0, ADDR_ENGINE, '0, 4'h0, 1'b1, data, error, done);
        if (done && !error && data[2:0] != 3'(ENGINE_INIT) && data[2:0] != 3'(ENGINE_RUN)) begin
          fail($sformatf("ENGINE reads %0d just after rst_n, expected INIT or RUN", data[2:0]));
        end
      end else begin
        apb_access(1'b0, ADDR_ROWS_IN, '0, 4'h0, 1'b1, data, error, done);
        if (done && !error && data > model_rows_in) begin
          fail($sformatf("ROWS_IN reads %0d just after rst_n, rows since then %0d", data, model_rows_in));
        end
      end
      if (!done) begin
        fail("core register access in the first cycle after rst_n did not complete");
      end
      if (error) begin
        reg_write(ADDR_STATUS, 32'h2, 4'hF, "STATUS");
      end
      wait_walk();
      if (i == 0 || i == 3) begin
        // LEVEL and counters cleared, first rows allocate, no stale group
        wait_rows_drained();
        check_idle($sformatf("after rst_n %0d", i));
        rows.delete();
        rows_from_pool(rows, stale, 300);
        queue_rows(rows, 1, 4, 0, 0, 1'b0, 1'b0);
        wait_rows_drained();
        check_idle($sformatf("rows after rst_n %0d", i));
        queue_end_beat(0);
        wait_passes_done();
      end else begin
        beat_queue.delete();
        staged = 1'b0;
        queue_end_beat(0);
        wait_passes_done();
      end
    end
    check_idle("after resets in traffic");

    // rst_n while every bank spills, first with the output stalled
    reset_in_spills(1'b1);
    reset_in_spills(1'b0);
    ready_mode    = READY_RANDOM;
    ready_percent = 80;

    // A core reset cuts a core register read in each of its cycles
    rows.delete();
    rows_from_pool(rows, stale, 37);
    queue_rows(rows, 4, 4, 0, 0, 1'b0, 1'b0);
    wait_rows_drained();
    measure_core_access(access_cycles);
    for (int k = 0; k <= access_cycles + 1; k++) begin
      expected = model_rows_in;
      fork
        apb_access(1'b0, ADDR_ROWS_IN, '0, 4'h0, 1'b0, data, error, done);
        begin
          @(posedge apb_clk);
          wait_apb_cycles(k);
          #($urandom_range(9000, 500) * 0.001);
          core_reset_pulse(core_reset_ns);
        end
      join
      check_cut_read(expected, data, error, done, $sformatf("ROWS_IN read cut by rst_n in cycle %0d", k));
      wait_walk();
      rows.delete();
      rows_from_pool(rows, stale, 5 + k);
      queue_rows(rows, 4, 4, 0, 0, 1'b0, 1'b0);
      wait_rows_drained();
    end

    // Accesses while the core is held in reset
    rst_n = 1'b0;
    wait_apb_cycles(4);
    reg_expect(ADDR_STATUS, 32'h4, 32'h4, "STATUS.CORE_RESET during rst_n");
    apb_access(1'b0, ADDR_ROWS_IN, '0, 4'h0, 1'b0, data, error, done);
    if (!done || !error || data != '0) begin
      fail($sformatf("read of ROWS_IN during rst_n: done %0b error %0b data %08h, expected an error with zero data",
                     done, error, data));
    end
    apb_access(1'b1, ADDR_LEVEL, 32'h3, 4'hF, 1'b0, data, error, done);
    if (!done || !error) begin
      fail("write of LEVEL during rst_n answered without apb_pslverr");
    end
    reg_expect(ADDR_STATUS, 32'h2, 32'h2, "STATUS.DROPPED after accesses during rst_n");
    reg_write(ADDR_STATUS, 32'h2, 4'hF, "STATUS");
    rst_n = 1'b1;
    wait_walk();
    wait_apb_cycles(4);
    reg_expect(ADDR_STATUS, 32'h6, 32'h0, "STATUS after rst_n release");
    check_idle("after a long rst_n");
    queue_end_beat(0);
    wait_passes_done();
    check_idle("after the empty pass that follows rst_n");
  endtask

  // ==========================================================================
  // Test: APB reset alone
  // ==========================================================================

  task automatic test_apb_reset();
    logic [63:0] pools[4][$];
    row_t        rows[$];
    logic [31:0] data;
    logic [31:0] low;
    bit          error;
    bit          done;
    int          access_cycles;
    int          level;
    int          first_kind;

    ready_mode    = READY_RANDOM;
    ready_percent = 85;
    build_bank_pools(pools, 350, 0);
    measure_core_access(access_cycles);

    // Core traffic runs through every APB reset
    rows.delete();
    for (int b = 0; b < 4; b++) begin
      rows_from_pool(rows, pools[b], 2500);
    end
    shuffle_rows(rows);
    queue_rows(rows, 1, 4, 70, 16, 1'b0, 1'b0);

    for (int op = 0; op < 3; op++) begin
      for (int k = 0; k <= access_cycles + 1; k++) begin
        reg_write(ADDR_CONTROL, 32'h1, 4'hF, "CONTROL");
        fork
          begin
            case (op)
              0:       apb_access(1'b1, ADDR_LEVEL, 32'h3, 4'hF, 1'b0, data, error, done);
              1:       apb_access(1'b0, ADDR_ROWS_IN, '0, 4'h0, 1'b0, data, error, done);
              default: apb_access(1'b1, ADDR_STATUS, 32'h3, 4'hF, 1'b0, data, error, done);
            endcase
          end
          begin
            @(posedge apb_clk);
            wait_apb_cycles(k);
            #($urandom_range(9500, 200) * 0.001);
            apb_reset_pulse(apb_reset_ns);
          end
        join
        if (done && error) begin
          fail($sformatf("access %0d cut by apb_rst_n in cycle %0d answered with apb_pslverr", op, k));
        end

        // First cycle after release
        first_kind = (op + k) % 3;
        case (first_kind)
          0: begin
            apb_access(1'b0, ADDR_ID, '0, 4'h0, 1'b1, data, error, done);
            if (!done || error || data != ID_VALUE) begin
              fail($sformatf("ID read in the first cycle after apb_rst_n: done %0b error %0b data %08h", done, error, data));
            end
          end
          1: begin
            apb_access(1'b0, ADDR_PASS_COUNT, '0, 4'h0, 1'b1, data, error, done);
            if (!done || error || data != model_pass_count) begin
              fail($sformatf("PASS_COUNT read in the first cycle after apb_rst_n: done %0b error %0b data %08h, expected %08h",
                             done, error, data, model_pass_count));
            end
          end
          default: begin
            level = $urandom_range(3, 0);
            apb_access(1'b1, ADDR_LEVEL, 32'(level), 4'hF, 1'b1, data, error, done);
            if (!done || error) begin
              fail("LEVEL write in the first cycle after apb_rst_n did not complete cleanly");
            end
          end
        endcase

        // No replay of the cut command
        level = $urandom_range(2, 0);
        write_level(level);
        reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after apb_rst_n");
        reg_expect(ADDR_STATUS, 32'h7, 32'h0, "STATUS after apb_rst_n");
        wait_irq(1'b0, "after apb_rst_n");
        wait_apb_cycles(10);
        reg_read(ADDR_LEVEL, "LEVEL", data);
        if (data[1:0] != 2'(level)) begin
          fail($sformatf("LEVEL pending reads %0d after apb_rst_n in cycle %0d, last write was %0d", data[1:0], k, level));
        end
        if (data[9:8] != 2'(expected_active_level())) begin
          fail($sformatf("LEVEL active reads %0d after apb_rst_n, expected %0d", data[9:8], expected_active_level()));
        end
        low = model_rows_in;
        reg_read(ADDR_ROWS_IN, "ROWS_IN", data);
        if (data > model_rows_in || data + 64 < low) begin
          fail($sformatf("ROWS_IN reads %0d after apb_rst_n, model %0d", data, model_rows_in));
        end
      end
    end
    if (beat_queue.size() == 0) begin
      fail("bench: the traffic ended before the APB resets did");
    end
    write_level(1);
    queue_end_beat(0);
    wait_passes_done();
    check_idle("after APB resets in traffic");
  endtask

  // ==========================================================================
  // Test: both resets
  // ==========================================================================

  task automatic test_both_resets();
    logic [63:0] pools[4][$];
    logic [63:0] pool[$];
    row_t        rows[$];
    logic [31:0] data;
    bit          error;
    bit          done;
    int          access_cycles;
    int          mode;
    real         offset;
    logic [63:0] zero_keys[BANKS];
    bit          bucket_used[BANKS][BUCKETS];

    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    build_bank_pools(pools, 300, 0);
    for (int b = 0; b < BANKS; b++) begin
      zero_keys[b] = zero_bloom_key(b, bucket_used);
    end
    for (int b = 0; b < 4; b++) begin
      foreach (pools[b][i]) begin
        pool.push_back(pools[b][i]);
      end
    end
    measure_core_access(access_cycles);

    for (int k = 0; k <= access_cycles + 1; k++) begin
      for (mode = 0; mode < 4; mode++) begin
        if (trace) begin
          $display("%0.3f ns: both resets, mode %0d, cycle %0d", $realtime, mode, k);
        end

        // Random start state
        rows.delete();
        rows_from_pool(rows, pool, $urandom_range(600, 50));
        queue_rows(rows, 1, 4, 10, 5, $urandom_range(2, 0) == 0, 1'b0);
        ready_percent = $urandom_range(90, 30);
        wait_cycles($urandom_range(300, 20));
        offset = $urandom_range(20000, 1000) * 0.001;

        fork
          begin
            if ((k + mode) % 2 == 0) begin
              apb_access(1'b1, ADDR_LEVEL, 32'h3, 4'hF, 1'b0, data, error, done);
            end else begin
              apb_access(1'b0, ADDR_ROWS_IN, '0, 4'h0, 1'b0, data, error, done);
            end
          end
          begin
            @(posedge apb_clk);
            wait_apb_cycles(k);
            #($urandom_range(9500, 200) * 0.001);
            case (mode)
              0: begin
                rst_n     = 1'b0;
                apb_rst_n = 1'b0;
                #(apb_reset_ns);
                rst_n     = 1'b1;
                apb_rst_n = 1'b1;
              end
              1: begin
                rst_n = 1'b0;
                #(offset);
                apb_rst_n = 1'b0;
                #(core_reset_ns);
                rst_n = 1'b1;
                #(apb_reset_ns - core_reset_ns + offset);
                apb_rst_n = 1'b1;
              end
              2: begin
                apb_rst_n = 1'b0;
                #(offset);
                rst_n = 1'b0;
                #(apb_reset_ns);
                apb_rst_n = 1'b1;
                #(core_reset_ns - apb_reset_ns + offset);
                rst_n = 1'b1;
              end
              default: begin
                apb_rst_n = 1'b0;
                #(offset);
                rst_n = 1'b0;
                #(core_reset_ns);
                rst_n = 1'b1;
                #(offset);
                apb_rst_n = 1'b1;
              end
            endcase
          end
        join

        // First APB cycle after the last release
        apb_access(1'b0, ADDR_STATUS, '0, 4'h0, 1'b1, data, error, done);
        if (!done || error || data[0]) begin
          fail($sformatf("STATUS in the first cycle after both resets (mode %0d, cycle %0d): done %0b error %0b data %08h",
                         mode, k, done, error, data));
        end
        beat_queue.delete();
        staged = 1'b0;
        wait_walk();
        wait_rows_drained();

        // The beat still offered at the reset may carry tlast
        if (passes.size() > 0 && passes[0].input_done) begin
          wait_passes_done();
        end
        reg_write(ADDR_STATUS, 32'h3, 4'hF, "STATUS");
        reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after both resets");
        check_idle_quick($sformatf("after both resets, mode %0d, cycle %0d", mode, k));

        // First rows allocate and the flush carries only them
        rows.delete();
        rows_from_pool(rows, pool, 40);
        for (int b = 0; b < BANKS; b++) begin
          add_row(rows, zero_keys[b]);
        end
        shuffle_rows(rows);
        queue_rows(rows, 1, 4, 0, 0, 1'b1, 1'b0);
        wait_passes_done();
        check_idle_quick($sformatf("after the first pass after both resets, mode %0d", mode));
      end
    end
  endtask

  // ==========================================================================
  // Test: COUNT past 2^20 rows of one key in each bank
  // ==========================================================================

  // Too long for the sign-off runs, so it is run on its own
  localparam int COUNT_CARRY_ROWS = (1 << 20) + 64;

  task automatic test_count_carry();
    logic [63:0] keys[$];
    row_t        slot_rows[4];

    ready_mode = READY_ALWAYS;
    for (int b = 0; b < BANKS; b++) begin
      keys.push_back(key_in_bank(b, 0));
    end

    // One beat per cycle, one key of each bank per beat, queued as it drains
    for (int i = 0; i < COUNT_CARRY_ROWS; i++) begin
      while (beat_queue.size() >= 64) begin
        @(posedge clk);
      end
      for (int r = 0; r < 4; r++) begin
        slot_rows[r].key   = keys[r];
        slot_rows[r].value = random64();
      end
      beat_queue.push_back(build_beat(slot_rows, 4'hF, i == COUNT_CARRY_ROWS - 1, 0));
    end
    wait_passes_done();
    $display("count carry: %0d rows of each of %0d keys, %0d group records checked", COUNT_CARRY_ROWS, keys.size(),
             total_groups_checked);
    check_idle("after the COUNT pass");
  endtask

  // ==========================================================================
  // Test: random mixed traffic
  // ==========================================================================

  task automatic test_random();
    logic [63:0] pool[$];
    row_t        rows[$];
    row_t        tail[$];
    int          pool_size;
    int          count;
    int          split;
    int          passes_planned;

    keep_noise     = 1'b1;
    reads_stop     = 1'b0;
    passes_planned = $urandom_range(14, 10);
    fork
      background_reads();
      begin
        for (int p = 0; p < passes_planned; p++) begin
          ready_mode    = $urandom_range(2, 0);
          ready_percent = $urandom_range(95, 20);
          case ($urandom_range(3, 0))
            0:       pool_size = $urandom_range(8, 1);
            1:       pool_size = $urandom_range(300, 20);
            2:       pool_size = $urandom_range(2500, 1000);
            default: pool_size = 6000;
          endcase
          pool.delete();
          for (int i = 0; i < pool_size; i++) begin
            pool.push_back(random64());
          end
          rows.delete();
          count = ($urandom_range(9, 0) == 0) ? 0 : $urandom_range(2500, 1);
          rows_from_pool(rows, pool, count);

          if (count > 10 && $urandom_range(1, 0) == 1) begin
            // A level write lands while the pass is open
            split = $urandom_range(count - 1, 1);
            tail.delete();
            for (int i = split; i < count; i++) begin
              tail.push_back(rows[i]);
            end
            while (rows.size() > split) begin
              void'(rows.pop_back());
            end
            queue_rows(rows, 1, 4, $urandom_range(30, 0), 8, 1'b0, 1'b0);
            wait_input_sent();
            write_level($urandom_range(3, 0));
            if ($urandom_range(3, 0) == 0) begin
              wait_rows_drained();
              check_idle($sformatf("random pass %0d at its middle", p));
            end
            queue_rows(tail, 1, 4, $urandom_range(30, 0), 8, 1'b1, $urandom_range(1, 0) == 1);
          end else begin
            queue_rows(rows, 1, 4, $urandom_range(30, 0), 8, 1'b1, $urandom_range(1, 0) == 1);
          end
          if ($urandom_range(2, 0) == 0) begin
            wait_passes_done();
          end
        end
        wait_passes_done();
        reads_stop = 1'b1;
      end
    join
    check_idle("after random passes");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Each test has its own process, which keeps each generated coroutine small
  bit    bench_ready = 1'b0;
  string known_tests[13] = '{"workload", "same_key", "uniform", "spill", "flush_backpressure", "passes",
                             "restream", "apb", "core_reset", "apb_reset", "both_resets", "random", "count_carry"};

  function automatic void end_test();
    $display("walk: s_axis_tready rose at most %0d clk edges after rst_n release", walk_cycles_max);
    $display("reset to ready: %0d assertions of rst_n judged, %0d with s_axis and %0d with m_axis in mid-transfer, %0d with both (at clk cycle phases%s), outputs low at most %0.3f ns after the fall",
             gate_resets, gate_mid_input, gate_mid_output, gate_mid_both, gate_phases, gate_delay_max);
    finish_run();
  endfunction

  initial begin
    bit known;
    wait (configured);
    known = 1'b0;
    foreach (known_tests[i]) begin
      known = known || (known_tests[i] == test_name);
    end
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    self_check_hash();
    power_on();
    bench_ready = 1'b1;
  end

  initial begin wait (bench_ready); if (test_name == "workload")           begin test_workload();           end_test(); end end
  initial begin wait (bench_ready); if (test_name == "same_key")           begin test_same_key();           end_test(); end end
  initial begin wait (bench_ready); if (test_name == "uniform")            begin test_uniform();            end_test(); end end
  initial begin wait (bench_ready); if (test_name == "spill")              begin test_spill();              end_test(); end end
  initial begin wait (bench_ready); if (test_name == "flush_backpressure") begin test_flush_backpressure(); end_test(); end end
  initial begin wait (bench_ready); if (test_name == "passes")             begin test_passes();             end_test(); end end
  initial begin wait (bench_ready); if (test_name == "restream")           begin test_restream();           end_test(); end end
  initial begin wait (bench_ready); if (test_name == "apb")                begin test_apb();                end_test(); end end
  initial begin wait (bench_ready); if (test_name == "core_reset")         begin test_core_reset();         end_test(); end end
  initial begin wait (bench_ready); if (test_name == "apb_reset")          begin test_apb_reset();          end_test(); end end
  initial begin wait (bench_ready); if (test_name == "both_resets")        begin test_both_resets();        end_test(); end end
  initial begin wait (bench_ready); if (test_name == "random")             begin test_random();             end_test(); end end
  initial begin wait (bench_ready); if (test_name == "count_carry")        begin test_count_carry();        end_test(); end end

endmodule
