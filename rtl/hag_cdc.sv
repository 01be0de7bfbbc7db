// ============================================================================
// hag_cdc.sv : APB to core register handshake and pass event
// ============================================================================

module hag_cdc (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        apb_req,
  input  logic        apb_req_write,
  input  logic [11:0] apb_req_addr,
  input  logic [31:0] apb_req_wdata,
  input  logic [3:0]  apb_req_strb,
  output logic        apb_done,
  output logic [31:0] apb_rdata,
  output logic        apb_error,
  output logic        apb_core_in_reset,
  output logic        apb_pass_done,

  output logic        core_access,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  output logic [3:0]  core_strb,
  input  logic [31:0] core_rdata,
  input  logic        core_pass_done
);

  // APB side
  logic        req_q;
  logic        held_write_q;
  logic [11:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic [3:0]  held_strb_q;
  logic        ack_sync;
  logic        core_reset_sync;
  logic        core_reset_seen_q;
  logic        toggle_sync;
  logic        toggle_delay_q;
  logic        toggle_seen_q;
  logic        request_start;
  logic        answered;
  logic        refused;

  // Core side
  logic        req_sync;
  logic        apb_running_sync;
  logic        clear;
  logic        req_seen_q;
  logic [4:0]  step_q;
  logic        ack_q;
  logic        capture_write_q;
  logic [11:0] capture_addr_q;
  logic [31:0] capture_wdata_q;
  logic [3:0]  capture_strb_q;
  logic [31:0] answer_q;
  logic        core_reset_flag_q;
  logic        pass_toggle_q;
  logic        capture;

  // ==========================================================================
  // APB domain
  // ==========================================================================

  hag_sync u_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  hag_sync u_core_reset_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (core_reset_flag_q),
    .data_out (core_reset_sync)
  );

  hag_sync u_pass_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (pass_toggle_q),
    .data_out (toggle_sync)
  );

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  // A new request waits for the acknowledge of the previous one to fall, so
  // that a late acknowledge is never taken as the answer to it.
  assign request_start = apb_req & ~req_q & ~ack_sync & ~core_reset_sync & apb_rst_n;

  // The core's answer wins over its reset when both arrive in one cycle
  assign answered  = req_q & ack_sync;
  assign refused   = apb_req & core_reset_sync & ~answered;
  assign apb_done  = answered | refused;
  assign apb_error = refused;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      req_q <= 1'b0;
    end else if (request_start) begin
      req_q <= 1'b1;
    end else if (apb_done) begin
      req_q <= 1'b0;
    end
  end

  // Held for the core while req_q is up
  always_ff @(posedge apb_clk) begin
    if (request_start) begin
      held_write_q <= apb_req_write;
      held_addr_q  <= apb_req_addr;
      held_wdata_q <= apb_req_wdata;
      held_strb_q  <= apb_req_strb;
    end
  end

  // The answer register is sampled only after ack_sync rises
  assign apb_rdata         = answer_q;
  assign apb_core_in_reset = core_reset_sync;

  // --------------------------------------------------------------------------
  // Pass event
  // --------------------------------------------------------------------------

  // A core reset clears the toggle at the same edge that raises the reset
  // flag, and either may be seen first. The event is therefore taken one
  // stage late and masked by the reset flag stretched by one cycle.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      toggle_delay_q    <= 1'b0;
      toggle_seen_q     <= 1'b0;
      core_reset_seen_q <= 1'b0;
    end else begin
      toggle_delay_q    <= toggle_sync;
      toggle_seen_q     <= toggle_delay_q;
      core_reset_seen_q <= core_reset_sync;
    end
  end

  assign apb_pass_done = (toggle_delay_q ^ toggle_seen_q) & ~core_reset_sync & ~core_reset_seen_q;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  hag_sync u_req_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (req_q),
    .data_out (req_sync)
  );

  hag_sync u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (apb_rst_n),
    .data_out (apb_running_sync)
  );

  assign clear = ~core_rst_n | ~apb_running_sync;

  // --------------------------------------------------------------------------
  // Reset flag for the APB side
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_reset_flag_q <= 1'b1;
    end else begin
      core_reset_flag_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  // req_seen_q clears to one, so a request still up when the synchronizers
  // refill after a reset is not served until it falls and rises again.
  always_ff @(posedge clk) begin
    if (clear) begin
      req_seen_q <= 1'b1;
    end else begin
      req_seen_q <= req_sync;
    end
  end

  assign capture = req_sync & ~req_seen_q & ~clear;

  always_ff @(posedge clk) begin
    if (capture) begin
      capture_write_q <= held_write_q;
      capture_addr_q  <= held_addr_q;
      capture_wdata_q <= held_wdata_q;
      capture_strb_q  <= held_strb_q;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  // The access is issued three edges after capture because hag_ctrl needs
  // the address held that long for an OCCUPANCY read. Read data follow one
  // cycle after core_access.
  always_ff @(posedge clk) begin
    if (clear) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[3:0], capture};
    end
  end

  always_ff @(posedge clk) begin
    if (step_q[4] && !clear) begin
      answer_q <= core_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      ack_q <= 1'b0;
    end else if (step_q[4]) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  assign core_access = step_q[3];
  assign core_write  = capture_write_q;
  assign core_addr   = capture_addr_q;
  assign core_wdata  = capture_wdata_q;
  assign core_strb   = capture_strb_q;

  // --------------------------------------------------------------------------
  // Pass toggle
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clear) begin
      pass_toggle_q <= 1'b0;
    end else if (core_pass_done) begin
      pass_toggle_q <= ~pass_toggle_q;
    end
  end

endmodule
