// ============================================================================
// hag_sram_2p.sv : 128x64 two-port SRAM wrapper
// ============================================================================

module hag_sram_2p #(
  parameter bit FORWARD = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic        read_en_gated;
  logic        write_en_gated;
  logic [63:0] array_data;

  // Enables held low in reset
  assign read_en_gated  = read_en & rst_n;
  assign write_en_gated = write_en & rst_n;

  // A read of the word written at the same edge returns the new data. The
  // macro returns the old word, so the match is registered at that edge and
  // the written bits are selected after the array. Users whose reads and
  // writes never meet on one word leave the forwarding out.
  if (FORWARD) begin : g_forward
    logic        forward_q;
    logic [63:0] forward_data_q;
    logic [63:0] forward_mask_q;

    always_ff @(posedge clk) begin
      forward_q      <= write_en_gated & read_en_gated & (write_addr == read_addr);
      forward_data_q <= write_data;
      forward_mask_q <= write_mask;
    end

    assign read_data = forward_q ? ((forward_data_q & forward_mask_q) | (array_data & ~forward_mask_q)) : array_data;
  end else begin : g_direct
    assign read_data = array_data;

    // Read and write must never meet on one word here
    always_ff @(posedge clk) begin
      assert (!(write_en_gated && read_en_gated && (write_addr == read_addr)));
    end
  end

  fakeregfile_128x64 u_array (
    .rclk      (clk),
    .ren_in    (read_en_gated),
    .raddr_in  (read_addr),
    .rdata_out (array_data),
    .wclk      (clk),
    .wen_in    (write_en_gated),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
