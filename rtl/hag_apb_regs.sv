// ============================================================================
// hag_apb_regs.sv : APB slave, control and status registers
// ============================================================================

module hag_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_pin_rst_n,
  input  logic        scan_en,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        apb_req,
  output logic        apb_req_write,
  output logic [11:0] apb_req_addr,
  output logic [31:0] apb_req_wdata,
  output logic [3:0]  apb_req_strb,
  input  logic        apb_done,
  input  logic [31:0] apb_rdata,
  input  logic        apb_error,
  input  logic        apb_core_in_reset,
  input  logic        apb_pass_done
);

  localparam logic [31:0] ID_VALUE = 32'h48414701;

  logic [9:0]  word;
  logic        is_id;
  logic        is_control;
  logic        is_status;
  logic        is_core;
  logic        is_local;

  logic        start;
  logic        local_start;
  logic        core_start;
  logic        core_refused;
  logic        finish;
  logic        control_write;
  logic        status_write;
  logic        drop_event;

  logic [31:0] local_rdata;
  logic        irq_enable_next;
  logic        pass_done_next;
  logic        dropped_next;
  logic        register_enable;
  logic        register_clk;

  logic        req_q;
  logic        response_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        irq_enable_q;
  logic        pass_done_q;
  logic        dropped_q;
  logic        irq_q;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign word       = apb_paddr[11:2];
  assign is_id      = (word == 10'h000);
  assign is_control = (word == 10'h001);
  assign is_status  = (word == 10'h002);
  assign is_local   = is_id | is_control | is_status;

  // LEVEL to GROUPS_OUT, FROZEN, OCCUPANCY
  assign is_core = ((word >= 10'h004) & (word <= 10'h009))
                 | (word[9:2] == 8'h04)
                 | (word[9:6] == 4'h1);

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // The answer is prepared in the setup phase and registered, so local
  // registers answer with no wait state. A transfer found already in its
  // access phase (after an APB reset) starts there and gets one wait state.
  assign start        = apb_psel & ~response_q & ~req_q;
  assign local_start  = start & ~is_core;
  assign core_start   = start & is_core & ~apb_core_in_reset;
  assign core_refused = start & is_core & apb_core_in_reset;
  assign finish       = apb_psel & apb_penable & response_q;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      req_q <= 1'b0;
    end else if (core_start) begin
      req_q <= 1'b1;
    end else if (apb_done) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      response_q <= 1'b0;
    end else if (local_start || core_refused || apb_done) begin
      response_q <= 1'b1;
    end else if (finish) begin
      response_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and error
  // --------------------------------------------------------------------------

  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end else if (is_control) begin
      local_rdata = {31'd0, irq_enable_q};
    end else if (is_status) begin
      local_rdata = {29'd0, apb_core_in_reset, dropped_q, pass_done_q};
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      prdata_q  <= '0;
      pslverr_q <= 1'b0;
    end else if (apb_done) begin
      prdata_q  <= apb_error ? 32'd0 : apb_rdata;
      pslverr_q <= apb_error;
    end else if (local_start || core_refused) begin
      prdata_q  <= local_rdata;
      pslverr_q <= ~is_local;
    end
  end

  // pready is ANDed with the reset pin itself, so no transfer completes at
  // the edge that resets the registers behind it
  assign apb_pready  = response_q & apb_pin_rst_n;
  assign apb_prdata  = prdata_q;
  assign apb_pslverr = pslverr_q;

  // --------------------------------------------------------------------------
  // Core register request
  // --------------------------------------------------------------------------

  // The master holds address and data until pready, which follows apb_done
  assign apb_req       = req_q;
  assign apb_req_write = apb_pwrite;
  assign apb_req_addr  = apb_paddr;
  assign apb_req_wdata = apb_pwdata;
  assign apb_req_strb  = apb_pstrb;

  // ==========================================================================
  // CONTROL and STATUS
  // ==========================================================================

  assign control_write = finish & apb_pwrite & is_control & apb_pstrb[0];
  assign status_write  = finish & apb_pwrite & is_status & apb_pstrb[0];
  assign drop_event    = core_refused | (apb_done & apb_error);

  // A pass end or a drop in the same cycle as a clearing write wins, to
  // avoid losing the event.
  assign irq_enable_next = control_write ? apb_pwdata[0] : irq_enable_q;
  assign pass_done_next  = apb_pass_done | (pass_done_q & ~(status_write & apb_pwdata[0]));
  assign dropped_next    = drop_event | (dropped_q & ~(status_write & apb_pwdata[1]));

  // The gate opens in reset so that the synchronous reset reaches the flops
  assign register_enable = control_write | status_write | apb_pass_done | drop_event | ~apb_rst_n;

  hag_clock_gate u_register_gate (
    .clk         (apb_clk),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!apb_rst_n) begin
      irq_enable_q <= 1'b0;
      pass_done_q  <= 1'b0;
      dropped_q    <= 1'b0;
    end else begin
      irq_enable_q <= irq_enable_next;
      pass_done_q  <= pass_done_next;
      dropped_q    <= dropped_next;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_enable_next & pass_done_next;
    end
  end

  assign irq = irq_q;

endmodule
