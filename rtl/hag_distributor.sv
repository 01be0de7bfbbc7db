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
  input  logic [3:0][6:0]        in_bucket,
  input  logic [3:0][3:0]        in_part,
  input  logic [3:0][25:0]       in_bloom,
  output logic                   in_ready,

  output logic [BANKS-1:0]       row_valid,
  output logic [BANKS-1:0][63:0] row_key,
  output logic [BANKS-1:0][63:0] row_value,
  output logic [BANKS-1:0][6:0]  row_bucket,
  output logic [BANKS-1:0][3:0]  row_part,
  output logic [BANKS-1:0][25:0] row_bloom,
  input  logic [BANKS-1:0]       row_ready,
  output logic                   empty
);

  localparam int ROW_BITS = 26 + 4 + 7 + 64 + 64;

  logic [3:0][ROW_BITS-1:0] rows;
  logic [BANKS-1:0]         can_take;
  logic [BANKS-1:0]         bank_empty;
  logic                     advance;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign rows[slot] = {in_bloom[slot], in_part[slot], in_bucket[slot], in_value[slot], in_key[slot]};
  end

  // A beat moves only when every queue takes all of its rows
  assign in_ready = &can_take;
  assign advance  = in_valid & in_ready;

  // Bank queues
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [3:0]          select;
    logic [ROW_BITS-1:0] row_data;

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
      .row_valid    (row_valid[bank]),
      .row_data     (row_data),
      .row_ready    (row_ready[bank]),
      .empty        (bank_empty[bank])
    );

    assign {row_bloom[bank], row_part[bank], row_bucket[bank], row_value[bank], row_key[bank]} = row_data;
  end

  assign empty = &bank_empty;

endmodule
