// ============================================================================
// huqin_hag.sv : hash aggregation engine top
// ============================================================================

module huqin_hag
  import hag_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [19:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 16 to 19 are connected when scan is inserted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_sync_rst_n;

  hag_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  // The banks take the core reset from one register each, placed beside the
  // bank, because the reset tree of the strip leaves no time to cross the
  // channel and reach the bank's own tree in the same cycle. The banks
  // therefore enter and leave reset one cycle after the strip.
  (* keep *) logic [BANKS-1:0] bank_rst_n_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
    (* keep *) logic bank_rst_n_stage;

    always_ff @(posedge clk) begin
      bank_rst_n_stage <= core_rst_n;
    end

    assign bank_rst_n_q[bank] = bank_rst_n_stage;
  end

  hag_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (apb_sync_rst_n)
  );

  // ==========================================================================
  // Row path
  // ==========================================================================

  logic                   reopen;
  logic                   last_taken;
  logic [2:0]             rows_taken;
  logic                   ingress_empty;
  logic                   beat_valid;
  logic [3:0]             beat_present;
  logic [511:0]           beat_data;
  logic                   beat_ready;
  logic [LEVEL_BITS-1:0]  level;

  hag_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pin_rst_n     (rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .reopen        (reopen),
    .last_taken    (last_taken),
    .rows_taken    (rows_taken),
    .empty         (ingress_empty),
    .beat_valid    (beat_valid),
    .beat_present  (beat_present),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready)
  );

  logic             hashed_valid;
  logic [3:0]       hashed_present;
  logic [3:0][63:0] hashed_key;
  logic [3:0][63:0] hashed_value;
  logic [3:0][1:0]  hashed_bank;
  logic             hashed_ready;
  logic             hash_empty;

  logic [BANKS-1:0][63:0] head_key;
  logic [BANKS-1:0][6:0]  head_bucket;
  logic [BANKS-1:0][3:0]  head_part;
  logic [BANKS-1:0][25:0] head_bloom;

  hag_hash u_hash (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .level       (level),
    .in_valid    (beat_valid),
    .in_present  (beat_present),
    .in_data     (beat_data),
    .in_ready    (beat_ready),
    .out_valid   (hashed_valid),
    .out_present (hashed_present),
    .out_key     (hashed_key),
    .out_value   (hashed_value),
    .out_bank    (hashed_bank),
    .out_ready   (hashed_ready),
    .empty       (hash_empty),
    .head_key    (head_key),
    .head_bucket (head_bucket),
    .head_part   (head_part),
    .head_bloom  (head_bloom)
  );

  logic [BANKS-1:0]       row_valid;
  logic [BANKS-1:0]       row_ready;
  logic [BANKS-1:0][63:0] row_key;
  logic [BANKS-1:0][63:0] row_value;
  logic [BANKS-1:0][6:0]  row_bucket;
  logic [BANKS-1:0][3:0]  row_part;
  logic [BANKS-1:0][25:0] row_bloom;
  logic                   distributor_empty;

  hag_distributor u_distributor (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (hashed_valid),
    .in_present  (hashed_present),
    .in_key      (hashed_key),
    .in_value    (hashed_value),
    .in_bank     (hashed_bank),
    .in_ready    (hashed_ready),
    .head_key    (head_key),
    .head_bucket (head_bucket),
    .head_part   (head_part),
    .head_bloom  (head_bloom),
    .row_valid   (row_valid),
    .row_key     (row_key),
    .row_value   (row_value),
    .row_bucket  (row_bucket),
    .row_part    (row_part),
    .row_bloom   (row_bloom),
    .row_ready   (row_ready),
    .empty       (distributor_empty)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0]                out_valid;
  logic [BANKS-1:0]                out_ready;
  logic [BANKS-1:0]                out_group;
  logic [BANKS-1:0][63:0]          out_key;
  logic [BANKS-1:0][63:0]          out_sum;
  logic [BANKS-1:0][31:0]          out_count;
  logic [BANKS-1:0][3:0]           out_part;
  logic [BANKS-1:0][25:0]          out_bloom;
  logic                            ctl_flush;
  logic [PART_BITS-1:0]            ctl_occ_part;
  logic [BANKS-1:0]                sts_busy;
  logic [BANKS-1:0][PARTS-1:0]     sts_frozen;
  logic [BANKS-1:0][OCC_BITS-1:0]  sts_occ_count;

  hag_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n_q[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .row_valid     (row_valid[0]),
    .row_ready     (row_ready[0]),
    .row_key       (row_key[0]),
    .row_value     (row_value[0]),
    .row_bucket    (row_bucket[0]),
    .row_part      (row_part[0]),
    .row_bloom     (row_bloom[0]),
    .out_valid     (out_valid[0]),
    .out_ready     (out_ready[0]),
    .out_group     (out_group[0]),
    .out_key       (out_key[0]),
    .out_sum       (out_sum[0]),
    .out_count     (out_count[0]),
    .out_part      (out_part[0]),
    .out_bloom     (out_bloom[0]),
    .ctl_flush     (ctl_flush),
    .ctl_occ_part  (ctl_occ_part),
    .sts_busy      (sts_busy[0]),
    .sts_frozen    (sts_frozen[0]),
    .sts_occ_count (sts_occ_count[0])
  );

  hag_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n_q[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .row_valid     (row_valid[1]),
    .row_ready     (row_ready[1]),
    .row_key       (row_key[1]),
    .row_value     (row_value[1]),
    .row_bucket    (row_bucket[1]),
    .row_part      (row_part[1]),
    .row_bloom     (row_bloom[1]),
    .out_valid     (out_valid[1]),
    .out_ready     (out_ready[1]),
    .out_group     (out_group[1]),
    .out_key       (out_key[1]),
    .out_sum       (out_sum[1]),
    .out_count     (out_count[1]),
    .out_part      (out_part[1]),
    .out_bloom     (out_bloom[1]),
    .ctl_flush     (ctl_flush),
    .ctl_occ_part  (ctl_occ_part),
    .sts_busy      (sts_busy[1]),
    .sts_frozen    (sts_frozen[1]),
    .sts_occ_count (sts_occ_count[1])
  );

  hag_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n_q[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .row_valid     (row_valid[2]),
    .row_ready     (row_ready[2]),
    .row_key       (row_key[2]),
    .row_value     (row_value[2]),
    .row_bucket    (row_bucket[2]),
    .row_part      (row_part[2]),
    .row_bloom     (row_bloom[2]),
    .out_valid     (out_valid[2]),
    .out_ready     (out_ready[2]),
    .out_group     (out_group[2]),
    .out_key       (out_key[2]),
    .out_sum       (out_sum[2]),
    .out_count     (out_count[2]),
    .out_part      (out_part[2]),
    .out_bloom     (out_bloom[2]),
    .ctl_flush     (ctl_flush),
    .ctl_occ_part  (ctl_occ_part),
    .sts_busy      (sts_busy[2]),
    .sts_frozen    (sts_frozen[2]),
    .sts_occ_count (sts_occ_count[2])
  );

  hag_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n_q[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .row_valid     (row_valid[3]),
    .row_ready     (row_ready[3]),
    .row_key       (row_key[3]),
    .row_value     (row_value[3]),
    .row_bucket    (row_bucket[3]),
    .row_part      (row_part[3]),
    .row_bloom     (row_bloom[3]),
    .out_valid     (out_valid[3]),
    .out_ready     (out_ready[3]),
    .out_group     (out_group[3]),
    .out_key       (out_key[3]),
    .out_sum       (out_sum[3]),
    .out_count     (out_count[3]),
    .out_part      (out_part[3]),
    .out_bloom     (out_bloom[3]),
    .ctl_flush     (ctl_flush),
    .ctl_occ_part  (ctl_occ_part),
    .sts_busy      (sts_busy[3]),
    .sts_frozen    (sts_frozen[3]),
    .sts_occ_count (sts_occ_count[3])
  );

  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Bloom filters
  // ==========================================================================

  logic                   bloom_clear;
  logic [BANKS-1:0]       bloom_clearing;
  logic [BANKS-1:0]       bloom_inlet_empty;
  logic [BANKS-1:0]       bloom_empty;
  logic [BANKS-1:0]       rec_valid;
  logic [BANKS-1:0]       rec_group;
  logic [BANKS-1:0][63:0] rec_key;
  logic [BANKS-1:0][63:0] rec_sum;
  logic [BANKS-1:0][31:0] rec_count;
  logic [BANKS-1:0][3:0]  rec_part;
  logic [BANKS-1:0]       rec_final;
  logic [BANKS-1:0]       rec_take;

  hag_bloom u_bloom0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (bloom_clear),
    .clearing    (bloom_clearing[0]),
    .out_valid   (out_valid[0]),
    .out_ready   (out_ready[0]),
    .out_group   (out_group[0]),
    .out_key     (out_key[0]),
    .out_sum     (out_sum[0]),
    .out_count   (out_count[0]),
    .out_part    (out_part[0]),
    .out_bloom   (out_bloom[0]),
    .rec_valid   (rec_valid[0]),
    .rec_group   (rec_group[0]),
    .rec_key     (rec_key[0]),
    .rec_sum     (rec_sum[0]),
    .rec_count   (rec_count[0]),
    .rec_part    (rec_part[0]),
    .rec_final   (rec_final[0]),
    .rec_take    (rec_take[0]),
    .inlet_empty (bloom_inlet_empty[0]),
    .empty       (bloom_empty[0])
  );

  hag_bloom u_bloom1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (bloom_clear),
    .clearing    (bloom_clearing[1]),
    .out_valid   (out_valid[1]),
    .out_ready   (out_ready[1]),
    .out_group   (out_group[1]),
    .out_key     (out_key[1]),
    .out_sum     (out_sum[1]),
    .out_count   (out_count[1]),
    .out_part    (out_part[1]),
    .out_bloom   (out_bloom[1]),
    .rec_valid   (rec_valid[1]),
    .rec_group   (rec_group[1]),
    .rec_key     (rec_key[1]),
    .rec_sum     (rec_sum[1]),
    .rec_count   (rec_count[1]),
    .rec_part    (rec_part[1]),
    .rec_final   (rec_final[1]),
    .rec_take    (rec_take[1]),
    .inlet_empty (bloom_inlet_empty[1]),
    .empty       (bloom_empty[1])
  );

  hag_bloom u_bloom2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (bloom_clear),
    .clearing    (bloom_clearing[2]),
    .out_valid   (out_valid[2]),
    .out_ready   (out_ready[2]),
    .out_group   (out_group[2]),
    .out_key     (out_key[2]),
    .out_sum     (out_sum[2]),
    .out_count   (out_count[2]),
    .out_part    (out_part[2]),
    .out_bloom   (out_bloom[2]),
    .rec_valid   (rec_valid[2]),
    .rec_group   (rec_group[2]),
    .rec_key     (rec_key[2]),
    .rec_sum     (rec_sum[2]),
    .rec_count   (rec_count[2]),
    .rec_part    (rec_part[2]),
    .rec_final   (rec_final[2]),
    .rec_take    (rec_take[2]),
    .inlet_empty (bloom_inlet_empty[2]),
    .empty       (bloom_empty[2])
  );

  hag_bloom u_bloom3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (bloom_clear),
    .clearing    (bloom_clearing[3]),
    .out_valid   (out_valid[3]),
    .out_ready   (out_ready[3]),
    .out_group   (out_group[3]),
    .out_key     (out_key[3]),
    .out_sum     (out_sum[3]),
    .out_count   (out_count[3]),
    .out_part    (out_part[3]),
    .out_bloom   (out_bloom[3]),
    .rec_valid   (rec_valid[3]),
    .rec_group   (rec_group[3]),
    .rec_key     (rec_key[3]),
    .rec_sum     (rec_sum[3]),
    .rec_count   (rec_count[3]),
    .rec_part    (rec_part[3]),
    .rec_final   (rec_final[3]),
    .rec_take    (rec_take[3]),
    .inlet_empty (bloom_inlet_empty[3]),
    .empty       (bloom_empty[3])
  );

  // ==========================================================================
  // Output stream
  // ==========================================================================

  logic       flush_active;
  logic       flush_quiet;
  logic       tlast_sent;
  logic [2:0] sent_rows;
  logic [1:0] sent_groups;

  hag_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pin_rst_n     (rst_n),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_group     (rec_group),
    .rec_key       (rec_key),
    .rec_sum       (rec_sum),
    .rec_count     (rec_count),
    .rec_part      (rec_part),
    .rec_final     (rec_final),
    .rec_take      (rec_take),
    .flush_active  (flush_active),
    .flush_quiet   (flush_quiet),
    .inlet_empty   (bloom_inlet_empty),
    .tlast_sent    (tlast_sent),
    .sent_rows     (sent_rows),
    .sent_groups   (sent_groups),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ==========================================================================
  // Pass control and core registers
  // ==========================================================================

  logic        core_access;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic [3:0]  core_strb;
  logic [31:0] core_rdata;
  logic        core_pass_done;

  hag_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .last_taken        (last_taken),
    .rows_taken        (rows_taken),
    .ingress_empty     (ingress_empty),
    .hash_empty        (hash_empty),
    .distributor_empty (distributor_empty),
    .reopen            (reopen),
    .level             (level),
    .sts_busy          (sts_busy),
    .sts_frozen        (sts_frozen),
    .sts_occ_count     (sts_occ_count),
    .ctl_flush         (ctl_flush),
    .ctl_occ_part      (ctl_occ_part),
    .bloom_clearing    (bloom_clearing),
    .bloom_empty       (bloom_empty),
    .bloom_clear       (bloom_clear),
    .tlast_sent        (tlast_sent),
    .sent_rows         (sent_rows),
    .sent_groups       (sent_groups),
    .flush_active      (flush_active),
    .flush_quiet       (flush_quiet),
    .core_access       (core_access),
    .core_write        (core_write),
    .core_addr         (core_addr),
    .core_wdata        (core_wdata),
    .core_strb         (core_strb),
    .core_rdata        (core_rdata),
    .pass_done         (core_pass_done)
  );

  // ==========================================================================
  // APB registers and clock crossing
  // ==========================================================================

  logic        apb_req;
  logic        apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [3:0]  apb_req_strb;
  logic        apb_done;
  logic [31:0] apb_rdata;
  logic        apb_error;
  logic        apb_core_in_reset;
  logic        apb_pass_done;

  hag_apb_regs u_apb_regs (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_sync_rst_n),
    .apb_pin_rst_n     (apb_rst_n),
    .scan_en           (scan_en),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .apb_req           (apb_req),
    .apb_req_write     (apb_req_write),
    .apb_req_addr      (apb_req_addr),
    .apb_req_wdata     (apb_req_wdata),
    .apb_req_strb      (apb_req_strb),
    .apb_done          (apb_done),
    .apb_rdata         (apb_rdata),
    .apb_error         (apb_error),
    .apb_core_in_reset (apb_core_in_reset),
    .apb_pass_done     (apb_pass_done)
  );

  hag_cdc u_cdc (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_sync_rst_n),
    .apb_req           (apb_req),
    .apb_req_write     (apb_req_write),
    .apb_req_addr      (apb_req_addr),
    .apb_req_wdata     (apb_req_wdata),
    .apb_req_strb      (apb_req_strb),
    .apb_done          (apb_done),
    .apb_rdata         (apb_rdata),
    .apb_error         (apb_error),
    .apb_core_in_reset (apb_core_in_reset),
    .apb_pass_done     (apb_pass_done),
    .core_access       (core_access),
    .core_write        (core_write),
    .core_addr         (core_addr),
    .core_wdata        (core_wdata),
    .core_strb         (core_strb),
    .core_rdata        (core_rdata),
    .core_pass_done    (core_pass_done)
  );

endmodule
