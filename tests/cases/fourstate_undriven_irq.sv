// ============================================================================
// fourstate_undriven_irq.sv : top with irq left undriven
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
  output wire          irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  assign s_axis_tready = 1'b0;
  assign m_axis_tdata  = '0;
  assign m_axis_tkeep  = '0;
  assign m_axis_tuser  = '0;
  assign m_axis_tlast  = 1'b0;
  assign m_axis_tvalid = 1'b0;
  assign apb_prdata    = '0;
  assign apb_pready    = apb_psel & apb_penable;
  assign apb_pslverr   = 1'b0;
  assign scan_out      = '0;

endmodule
