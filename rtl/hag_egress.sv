// ============================================================================
// hag_egress.sv : packing of spilled rows and groups onto m_axis
// ============================================================================

module hag_egress
  import hag_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pin_rst_n,
  input  logic                   scan_en,

  input  logic [BANKS-1:0]       rec_valid,
  input  logic [BANKS-1:0]       rec_group,
  input  logic [BANKS-1:0][63:0] rec_key,
  input  logic [BANKS-1:0][63:0] rec_sum,
  input  logic [BANKS-1:0][31:0] rec_count,
  input  logic [BANKS-1:0][3:0]  rec_part,
  input  logic [BANKS-1:0]       rec_final,
  output logic [BANKS-1:0]       rec_take,

  input  logic                   flush_active,
  input  logic                   flush_quiet,
  input  logic [BANKS-1:0]       inlet_empty,
  output logic                   tlast_sent,
  output logic [2:0]             sent_rows,
  output logic [1:0]             sent_groups,

  output logic [511:0]           m_axis_tdata,
  output logic [63:0]            m_axis_tkeep,
  output logic [19:0]            m_axis_tuser,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready
);

  typedef struct packed {
    logic [511:0] data;
    logic [3:0]   used;
    logic [19:0]  user;
  } beat_t;

  beat_t      packed_beat;
  beat_t      out_q;
  beat_t      skid_q;
  logic       out_valid_q;
  logic       out_last_q;
  logic       skid_valid_q;
  logic       skid_last_q;
  logic [1:0] skip_q;
  logic       tlast_issued_q;
  logic       tlast_sent_q;
  logic [2:0] sent_rows_q;
  logic [1:0] sent_groups_q;

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  logic                   space;
  logic [BANKS-1:0]       row_offer;
  logic [BANKS-1:0]       group_offer;
  logic [BANKS-1:0]       group_pick;
  logic [BANKS-1:0]       pick;
  logic [BANKS-1:0][1:0]  position;
  logic                   row_beat;
  logic                   all_groups;
  logic                   groups_done;
  logic                   last_beat;
  logic                   pack_valid;

  assign space       = ~skid_valid_q;
  assign row_offer   = rec_valid & ~rec_group;
  assign group_offer = rec_valid & rec_group;
  assign row_beat    = |row_offer;
  assign all_groups  = &group_offer;

  // Rows of four banks always fit. Groups of four banks do not, so one bank
  // is left out in rotation.
  assign group_pick = all_groups ? (group_offer & ~(BANKS'(1) << skip_q)) : group_offer;
  assign pick       = row_beat ? row_offer : group_pick;

  // Packed from slot 0 in bank order
  assign position[0] = 2'd0;
  assign position[1] = 2'(pick[0]);
  assign position[2] = 2'(pick[0]) + 2'(pick[1]);
  assign position[3] = 2'(pick[0]) + 2'(pick[1]) + 2'(pick[2]);

  // The pass ends with the beat that takes the last group, or with an empty
  // group beat when the last group has already left.
  assign groups_done = flush_quiet & (&inlet_empty);
  assign last_beat   = groups_done & ~row_beat & ~tlast_issued_q & ((group_offer & ~group_pick) == '0);
  assign pack_valid  = space & (row_beat | (|group_offer) | last_beat);
  assign rec_take    = space ? pick : '0;

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------

  logic [3:0][127:0] row_slot;
  logic [3:0][3:0]   row_slot_part;
  logic [3:0]        row_slot_used;
  logic [2:0][159:0] group_slot;
  logic [2:0]        group_slot_final;
  logic [2:0]        group_slot_used;

  // Slot s can only be filled from bank s or above
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [BANKS-1:0] select;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_select
      assign select[bank] = pick[bank] & (position[bank] == 2'(slot));
    end

    always_comb begin
      row_slot[slot]      = '0;
      row_slot_part[slot] = '0;
      for (int bank = slot; bank < BANKS; bank++) begin
        row_slot[slot]      = row_slot[slot] | ({128{select[bank]}} & {rec_sum[bank], rec_key[bank]});
        row_slot_part[slot] = row_slot_part[slot] | ({4{select[bank]}} & rec_part[bank]);
      end
    end

    assign row_slot_used[slot] = |select;

    if (slot < 3) begin : g_group
      always_comb begin
        group_slot[slot]       = '0;
        group_slot_final[slot] = 1'b0;
        for (int bank = slot; bank < BANKS; bank++) begin
          group_slot[slot]       = group_slot[slot] | ({160{select[bank]}} & {rec_count[bank], rec_sum[bank], rec_key[bank]});
          group_slot_final[slot] = group_slot_final[slot] | (select[bank] & rec_final[bank]);
        end
      end

      assign group_slot_used[slot] = |select;
    end
  end

  always_comb begin
    if (row_beat) begin
      packed_beat.data = row_slot;
      packed_beat.used = row_slot_used;
      packed_beat.user = {row_slot_part, 4'd0};
    end else begin
      packed_beat.data = {32'd0, group_slot};
      packed_beat.used = {1'b0, group_slot_used};
      packed_beat.user = {16'd0, group_slot_final, 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Output skid buffer
  // --------------------------------------------------------------------------

  logic out_free;
  logic handshake;

  assign out_free  = ~out_valid_q | m_axis_tready;
  assign handshake = out_valid_q & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q    <= 1'b0;
      out_last_q     <= 1'b0;
      skid_valid_q   <= 1'b0;
      skid_last_q    <= 1'b0;
      skip_q         <= 2'd0;
      tlast_issued_q <= 1'b0;
      tlast_sent_q   <= 1'b0;
      sent_rows_q    <= 3'd0;
      sent_groups_q  <= 2'd0;
    end else begin
      if (out_free) begin
        out_valid_q  <= skid_valid_q | pack_valid;
        out_last_q   <= skid_valid_q ? skid_last_q : last_beat;
        skid_valid_q <= 1'b0;
      end else begin
        skid_valid_q <= skid_valid_q | pack_valid;
      end
      if (!skid_valid_q) begin
        skid_last_q <= last_beat;
      end
      if (space && !row_beat && all_groups) begin
        skip_q <= skip_q + 2'd1;
      end
      tlast_issued_q <= flush_active & (tlast_issued_q | (space & last_beat));
      tlast_sent_q   <= handshake & out_last_q;
      sent_rows_q    <= (handshake & ~out_q.user[0]) ? 3'(out_q.used[0]) + 3'(out_q.used[1]) + 3'(out_q.used[2]) + 3'(out_q.used[3]) : 3'd0;
      sent_groups_q  <= (handshake & out_q.user[0]) ? 2'(out_q.used[0]) + 2'(out_q.used[1]) + 2'(out_q.used[2]) : 2'd0;
    end
  end

  // Gated beat registers
  logic out_clk;
  logic skid_clk;

  hag_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  hag_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= skid_valid_q ? skid_q : packed_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= packed_beat;
  end

  // Byte enables from the slot flags, since every slot is all or nothing.
  // Group records are 20 bytes and row slots 16, and bytes 63:60 belong to no
  // record.
  for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_keep
    if (byte_index < 60) begin : g_slot_byte
      assign m_axis_tkeep[byte_index] = out_q.user[0] ? out_q.used[byte_index / 20] : out_q.used[byte_index / 16];
    end else begin : g_row_byte
      assign m_axis_tkeep[byte_index] = out_q.used[3];
    end
  end

  // The valid flop is ANDed with the reset pin for the same reason as
  // s_axis_tready
  assign m_axis_tvalid = out_valid_q & pin_rst_n;
  assign m_axis_tdata  = out_q.data;
  assign m_axis_tuser  = out_q.user;
  assign m_axis_tlast  = out_last_q;
  assign tlast_sent    = tlast_sent_q;
  assign sent_rows     = sent_rows_q;
  assign sent_groups   = sent_groups_q;

endmodule
