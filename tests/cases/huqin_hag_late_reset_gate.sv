// ============================================================================
// huqin_hag_late_reset_gate.sv : top that sees rst_n 1.25 ns late
// ============================================================================

`define HAG_TB_DUT huqin_hag_late_reset_gate

// The core takes rst_n through a transport delay of one clk period and a
// quarter, so s_axis_tready and m_axis_tvalid fall too late and the edge
// inside the delay still completes handshakes.
module huqin_hag_late_reset_gate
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
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic late_rst_n = 1'b1;

  always @(rst_n) begin
    late_rst_n <= #1.25 rst_n;
  end

  huqin_hag u_core (
    .rst_n (late_rst_n),
    .*
  );

endmodule
