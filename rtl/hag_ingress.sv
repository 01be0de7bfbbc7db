// ============================================================================
// hag_ingress.sv : registered skid buffer on the row stream
// ============================================================================

module hag_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         scan_en,

  input  logic [511:0] s_axis_tdata,
  // Only the lowest keep bit of each row slot is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  s_axis_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         reopen,
  output logic         last_taken,
  output logic [2:0]   rows_taken,
  output logic         empty,

  output logic         beat_valid,
  output logic [3:0]   beat_present,
  output logic [511:0] beat_data,
  input  logic         beat_ready
);

  logic         ready_q;
  logic         closed_q;
  logic         main_valid_q;
  logic [3:0]   main_present_q;
  logic [511:0] main_data_q;
  logic         skid_valid_q;
  logic [3:0]   skid_present_q;
  logic [511:0] skid_data_q;
  logic         last_taken_q;
  logic [2:0]   rows_taken_q;

  logic         accept;
  logic [3:0]   present;
  logic         load;
  logic         main_free;
  logic         main_valid_next;
  logic         skid_valid_next;
  logic         closed_next;

  // Handshake
  // The ready flop is ANDed with the reset pin itself, so ready falls within
  // a cycle of the assertion and no beat is taken at the edge that resets the
  // buffer. The synchronized reset would add its flops' clear-to-output delay
  // and the reset tree to that path.
  assign s_axis_tready = ready_q & pin_rst_n;
  assign accept        = s_axis_tvalid & ready_q;
  assign present       = {s_axis_tkeep[48], s_axis_tkeep[32], s_axis_tkeep[16], s_axis_tkeep[0]};

  // Beats without rows are dropped here
  assign load      = accept & (|present);
  assign main_free = ~main_valid_q | beat_ready;

  // Occupancy and pass gate
  always_comb begin
    if (main_free) begin
      main_valid_next = skid_valid_q | load;
      skid_valid_next = 1'b0;
    end else begin
      main_valid_next = 1'b1;
      skid_valid_next = skid_valid_q | load;
    end
  end

  assign closed_next = (closed_q & ~reopen) | (accept & s_axis_tlast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      closed_q     <= 1'b1;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      last_taken_q <= 1'b0;
      rows_taken_q <= 3'd0;
    end else begin
      ready_q      <= ~skid_valid_next & ~closed_next;
      closed_q     <= closed_next;
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
      last_taken_q <= accept & s_axis_tlast;
      rows_taken_q <= accept ? 3'(present[0]) + 3'(present[1]) + 3'(present[2]) + 3'(present[3]) : 3'd0;
    end
  end

  // Gated data registers
  logic main_clk;
  logic skid_clk;

  hag_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  hag_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_present_q <= skid_valid_q ? skid_present_q : present;
    main_data_q    <= skid_valid_q ? skid_data_q : s_axis_tdata;
  end

  always_ff @(posedge skid_clk) begin
    skid_present_q <= present;
    skid_data_q    <= s_axis_tdata;
  end

  assign beat_valid   = main_valid_q;
  assign beat_present = main_present_q;
  assign beat_data    = main_data_q;
  assign last_taken   = last_taken_q;
  assign rows_taken   = rows_taken_q;
  assign empty        = ~main_valid_q & ~skid_valid_q;

endmodule
