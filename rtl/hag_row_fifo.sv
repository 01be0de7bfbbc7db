// ============================================================================
// hag_row_fifo.sv : bank row queue, four writes and one read
// ============================================================================

module hag_row_fifo
  import hag_pkg::*;
#(
  parameter int ROW_BITS = 128
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     write_en,
  input  logic [3:0]               write_select,
  input  logic [3:0][ROW_BITS-1:0] write_rows,
  output logic                     can_take,

  output logic                     head_valid,
  output logic [ROW_BITS-1:0]      head_data,
  input  logic                     pop
);

  localparam int PTR_BITS = $clog2(FIFO_DEPTH);

  logic [PTR_BITS:0]   count_q;
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;

  logic [ROW_BITS-1:0] entry [FIFO_DEPTH];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [3:0][1:0]          rank;
  logic [2:0]               need;
  logic [3:0][PTR_BITS-1:0] target;
  logic [3:0][ROW_BITS-1:0] column;
  logic [FIFO_DEPTH-1:0]    entry_write;

  // Slot order within the beat
  assign rank[0] = 2'd0;
  assign rank[1] = 2'(write_select[0]);
  assign rank[2] = 2'(write_select[0]) + 2'(write_select[1]);
  assign rank[3] = 2'(write_select[0]) + 2'(write_select[1]) + 2'(write_select[2]);
  assign need    = 3'(rank[3]) + 3'(write_select[3]);

  assign can_take = ({1'b0, count_q} + {1'b0, need}) <= (PTR_BITS + 2)'(FIFO_DEPTH);

  for (genvar slot = 0; slot < 4; slot++) begin : g_target
    assign target[slot] = write_ptr_q + PTR_BITS'(rank[slot]);
  end

  // Rows of one beat land in consecutive entries, so entry e can only take
  // the row steered to column e mod 4. The AND-OR form gives zero when no
  // slot is steered, which clears the storage while the gates are open in
  // reset.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [3:0] steer;

    for (genvar slot = 0; slot < 4; slot++) begin : g_steer
      assign steer[slot] = write_select[slot] & (target[slot] % 4 == c);
    end

    assign column[c] = ({ROW_BITS{steer[0]}} & write_rows[0])
                     | ({ROW_BITS{steer[1]}} & write_rows[1])
                     | ({ROW_BITS{steer[2]}} & write_rows[2])
                     | ({ROW_BITS{steer[3]}} & write_rows[3]);
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_write
    logic [3:0] hit;

    for (genvar slot = 0; slot < 4; slot++) begin : g_hit
      assign hit[slot] = write_select[slot] & (target[slot] == e);
    end

    assign entry_write[e] = write_en & (|hit);
  end

  // Gated storage
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic                gated_clk;
    logic [ROW_BITS-1:0] entry_q;

    hag_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= column[e % 4];
    end

    assign entry[e] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q     <= '0;
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
    end else begin
      count_q     <= count_q + (write_en ? (PTR_BITS + 1)'(need) : '0) - (PTR_BITS + 1)'(pop);
      write_ptr_q <= write_ptr_q + (write_en ? PTR_BITS'(need) : '0);
      read_ptr_q  <= read_ptr_q + PTR_BITS'(pop);
    end
  end

  assign head_valid = (count_q != '0);
  assign head_data  = entry[read_ptr_q];

endmodule
