// ============================================================================
// hag_distributor.sv : steering of hashed rows to the bank queues
// ============================================================================

module hag_distributor
  import hag_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [3:0]             in_present,
  input  logic [3:0][63:0]       in_key,
  input  logic [3:0][63:0]       in_value,
  input  logic [3:0][1:0]        in_bank,
  output logic                   in_ready,

  output logic [BANKS-1:0][63:0] head_key,
  input  logic [BANKS-1:0][6:0]  head_bucket,
  input  logic [BANKS-1:0][3:0]  head_part,
  input  logic [BANKS-1:0][25:0] head_bloom,

  output logic [BANKS-1:0]       row_valid,
  output logic [BANKS-1:0][63:0] row_key,
  output logic [BANKS-1:0][63:0] row_value,
  output logic [BANKS-1:0][6:0]  row_bucket,
  output logic [BANKS-1:0][3:0]  row_part,
  output logic [BANKS-1:0][25:0] row_bloom,
  input  logic [BANKS-1:0]       row_ready,
  output logic                   empty
);

  localparam int ROW_BITS = 64 + 64;

  logic [3:0][ROW_BITS-1:0] rows;
  logic [BANKS-1:0]         can_take;
  logic [BANKS-1:0]         bank_empty;
  logic                     advance;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign rows[slot] = {in_value[slot], in_key[slot]};
  end

  // A beat moves only when every queue takes all of its rows
  assign in_ready = &can_take;
  assign advance  = in_valid & in_ready;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [3:0]          select;
    logic                head_valid;
    logic [ROW_BITS-1:0] head_data;
    logic                row_free;
    logic                pop;
    logic                row_valid_q;
    logic                row_clk;
    logic [63:0]         row_key_q;
    logic [63:0]         row_value_q;
    logic [6:0]          row_bucket_q;
    logic [3:0]          row_part_q;
    logic [25:0]         row_bloom_q;

    // Bank queue
    for (genvar slot = 0; slot < 4; slot++) begin : g_select
      assign select[slot] = in_present[slot] & (in_bank[slot] == 2'(bank));
    end

    hag_row_fifo #(
      .ROW_BITS (ROW_BITS)
    ) u_fifo (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_en     (advance),
      .write_select (select),
      .write_rows   (rows),
      .can_take     (can_take[bank]),
      .head_valid   (head_valid),
      .head_data    (head_data),
      .pop          (pop)
    );

    assign head_key[bank] = head_data[63:0];

    // Row register facing the bank, which also takes the hash fields of the
    // queue head
    assign row_free = ~row_valid_q | row_ready[bank];
    assign pop      = row_free & head_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid_q <= 1'b0;
      end else begin
        row_valid_q <= pop | ~row_free;
      end
    end

    hag_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_free | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_key_q    <= head_data[63:0];
      row_value_q  <= head_data[127:64];
      row_bucket_q <= head_bucket[bank];
      row_part_q   <= head_part[bank];
      row_bloom_q  <= head_bloom[bank];
    end

    assign row_valid[bank]  = row_valid_q;
    assign row_key[bank]    = row_key_q;
    assign row_value[bank]  = row_value_q;
    assign row_bucket[bank] = row_bucket_q;
    assign row_part[bank]   = row_part_q;
    assign row_bloom[bank]  = row_bloom_q;
    assign bank_empty[bank] = ~head_valid & ~row_valid_q;
  end

  assign empty = &bank_empty;

endmodule
