// ============================================================================
// hag_ctrl.sv : pass sequence, counters and core registers
// ============================================================================

module hag_ctrl
  import hag_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          last_taken,
  input  logic [2:0]                    rows_taken,
  input  logic                          ingress_empty,
  input  logic                          hash_empty,
  input  logic                          distributor_empty,
  output logic                          reopen,
  output logic [LEVEL_BITS-1:0]         level,

  input  logic [BANKS-1:0]              sts_busy,
  input  logic [BANKS-1:0][PARTS-1:0]   sts_frozen,
  input  logic [BANKS-1:0][OCC_BITS-1:0] sts_occ_count,
  output logic                          ctl_flush,
  output logic [PART_BITS-1:0]          ctl_occ_part,

  input  logic [BANKS-1:0]              bloom_clearing,
  input  logic [BANKS-1:0]              bloom_empty,
  output logic                          bloom_clear,

  input  logic                          tlast_sent,
  input  logic [2:0]                    sent_rows,
  input  logic [1:0]                    sent_groups,
  output logic                          flush_active,
  output logic                          flush_quiet,

  // Byte address bits 1:0 are ignored, and LEVEL is the only writable
  // register, so only its byte lane is read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          core_access,
  input  logic                          core_write,
  input  logic [11:0]                   core_addr,
  input  logic [31:0]                   core_wdata,
  input  logic [3:0]                    core_strb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                   core_rdata,
  output logic                          pass_done
);

  typedef enum logic [2:0] {
    INIT  = 3'd0,
    RUN   = 3'd1,
    DRAIN = 3'd2,
    FLUSH = 3'd3,
    CLEAR = 3'd4
  } state_t;

  state_t                        state_q;
  logic [1:0]                    settle_q;
  logic                          ctl_flush_q;
  logic                          bloom_clear_q;
  logic                          pass_done_q;
  logic [LEVEL_BITS-1:0]         level_active_q;
  logic [LEVEL_BITS-1:0]         level_pending_q;

  logic [BANKS-1:0]              busy_q;
  logic [BANKS-1:0][PARTS-1:0]   frozen_q;
  logic [BANKS-1:0][OCC_BITS-1:0] occupancy_q;
  logic [PART_BITS-1:0]          occ_part_q;

  logic [31:0]                   pass_count_q;
  logic [31:0]                   rows_in_q;
  logic [31:0]                   rows_spilled_q;
  logic [31:0]                   groups_out_q;
  logic [31:0]                   rdata_q;

  // --------------------------------------------------------------------------
  // Bank status
  // --------------------------------------------------------------------------

  // Busy resets high so that INIT waits for the banks' own walks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '1;
    end else begin
      busy_q <= sts_busy;
    end
  end

  always_ff @(posedge clk) begin
    frozen_q    <= sts_frozen;
    occupancy_q <= sts_occ_count;
  end

  // --------------------------------------------------------------------------
  // Pass sequence
  // --------------------------------------------------------------------------

  logic settled;
  logic banks_idle;
  logic pipeline_empty;
  logic quiet;
  state_t state_next;

  // Bank status arrives two edges after the event behind it, so a state only
  // trusts it after three cycles, and DRAIN needs three empty cycles in a row.
  assign settled        = (settle_q == 2'd3);
  assign banks_idle     = ~|busy_q;
  assign pipeline_empty = ingress_empty & hash_empty & distributor_empty & (&bloom_empty);
  assign quiet          = banks_idle & pipeline_empty;

  always_comb begin
    state_next = state_q;
    case (state_q)
      INIT:    if (settled && banks_idle && !(|bloom_clearing)) state_next = RUN;
      RUN:     if (last_taken) state_next = DRAIN;
      DRAIN:   if (settled && quiet) state_next = FLUSH;
      FLUSH:   if (tlast_sent) state_next = CLEAR;
      CLEAR:   if (settled && !(|bloom_clearing)) state_next = RUN;
      default: state_next = INIT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= INIT;
      settle_q       <= 2'd0;
      ctl_flush_q    <= 1'b0;
      bloom_clear_q  <= 1'b0;
      pass_done_q    <= 1'b0;
      level_active_q <= '0;
      pass_count_q   <= '0;
    end else begin
      state_q       <= state_next;
      ctl_flush_q   <= (state_q == DRAIN) & (state_next == FLUSH);
      bloom_clear_q <= (state_q == FLUSH) & (state_next == CLEAR);
      pass_done_q   <= (state_q == CLEAR) & (state_next == RUN);

      if (state_next != state_q || (state_q == DRAIN && !quiet)) begin
        settle_q <= 2'd0;
      end else if (!settled) begin
        settle_q <= settle_q + 2'd1;
      end

      if (state_q == CLEAR && state_next == RUN) begin
        level_active_q <= level_pending_q;
        pass_count_q   <= pass_count_q + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_in_q      <= '0;
      rows_spilled_q <= '0;
      groups_out_q   <= '0;
    end else begin
      rows_in_q      <= rows_in_q + 32'(rows_taken);
      rows_spilled_q <= rows_spilled_q + 32'(sent_rows);
      groups_out_q   <= groups_out_q + 32'(sent_groups);
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic [9:0]  word;
  logic [31:0] read_value;

  assign word = core_addr[11:2];

  // The partition select follows the held request address. The answer to an
  // OCCUPANCY read is correct only when that address has been held for three
  // edges before the edge that ends the core_access cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_part_q <= '0;
    end else begin
      occ_part_q <= core_addr[5:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_pending_q <= '0;
    end else if (core_access && core_write && word == 10'h004 && core_strb[0]) begin
      level_pending_q <= core_wdata[LEVEL_BITS-1:0];
    end
  end

  always_comb begin
    read_value = '0;
    if (word[9:6] == 4'h1) begin
      read_value = {22'd0, occupancy_q[word[5:4]]};
    end else if (word[9:2] == 8'h04) begin
      read_value = {16'd0, frozen_q[word[1:0]]};
    end else begin
      case (word)
        10'h004: read_value = {22'd0, level_active_q, 6'd0, level_pending_q};
        10'h005: read_value = {29'd0, state_q};
        10'h006: read_value = pass_count_q;
        10'h007: read_value = rows_in_q;
        10'h008: read_value = rows_spilled_q;
        10'h009: read_value = groups_out_q;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (core_access && !core_write) begin
      rdata_q <= read_value;
    end
  end

  assign core_rdata   = rdata_q;
  assign reopen       = (state_q != RUN) & (state_next == RUN);
  assign level        = level_active_q;
  assign ctl_flush    = ctl_flush_q;
  assign ctl_occ_part = occ_part_q;
  assign bloom_clear  = bloom_clear_q;
  assign pass_done    = pass_done_q;
  assign flush_active = (state_q == FLUSH);
  assign flush_quiet  = (state_q == FLUSH) & settled & banks_idle;

endmodule
