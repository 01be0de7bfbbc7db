// ============================================================================
// hag_bank_fifo.sv : bank output FIFO with registered head
// ============================================================================

module hag_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push_valid,
  input  logic [WIDTH-1:0]           push_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] level
);

  localparam int STORE         = DEPTH - 1;
  localparam int POINTER_BITS  = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_BITS    = $clog2(STORE + 1);
  localparam int LEVEL_BITS    = $clog2(DEPTH + 1);

  logic                    head_valid_q;
  logic [WIDTH-1:0]        head_data_q;
  logic [WIDTH-1:0]        store_data [STORE];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   store_count_q;

  logic pop;
  logic head_free;
  logic store_empty;
  logic push_to_head;
  logic push_to_store;
  logic take_from_store;
  logic head_load;
  logic head_clk;

  // Handshake
  // The head register drives the ports. The reader is reset by the same
  // core reset, no later than this FIFO, so a transfer at the reset edge is
  // dropped on both sides.
  assign out_valid = head_valid_q;
  assign out_data  = head_data_q;
  assign pop       = out_valid & out_ready;

  // Routing of a push
  assign head_free       = ~head_valid_q | pop;
  assign store_empty     = (store_count_q == '0);
  assign push_to_head    = push_valid & head_free & store_empty;
  assign push_to_store   = push_valid & ~push_to_head;
  assign take_from_store = head_free & ~store_empty;
  assign head_load       = push_to_head | take_from_store;

  assign level = LEVEL_BITS'(store_count_q) + LEVEL_BITS'(head_valid_q);

  // Head register
  hag_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data_q <= '0;
    end else if (take_from_store) begin
      head_data_q <= store_data[read_pointer_q];
    end else begin
      head_data_q <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= push_valid | ~store_empty;
    end
  end

  // Storage entries
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data_q;

    hag_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push_to_store & (write_pointer_q == POINTER_BITS'(entry))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= push_data;
    end

    assign store_data[entry] = entry_data_q;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      store_count_q   <= '0;
    end else begin
      if (push_to_store) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (take_from_store) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      store_count_q <= store_count_q + COUNT_BITS'(push_to_store) - COUNT_BITS'(take_from_store);
    end
  end

endmodule
