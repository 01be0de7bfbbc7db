// ============================================================================
// fourstate_tb.sv : unknown-state check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  reg apb_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever begin
      apb_clk = 1'b1;
      #5.001;
      apb_clk = 1'b0;
      #5.002;
    end
  end

  reg          rst_n = 1'b0;
  reg          apb_rst_n = 1'b0;
  reg  [511:0] s_axis_tdata = 512'h0;
  reg  [63:0]  s_axis_tkeep = 64'h0;
  reg          s_axis_tlast = 1'b0;
  reg          s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire [63:0]  m_axis_tkeep;
  wire [19:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  reg          m_axis_tready = 1'b1;
  reg  [11:0]  apb_paddr = 12'h0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [31:0]  apb_pwdata = 32'h0;
  reg  [3:0]   apb_pstrb = 4'h0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire [19:0]  scan_out;

  huqin_hag dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown-value checks, armed when both resets are released
  // --------------------------------------------------------------------------

  reg     armed = 1'b0;
  integer unknowns = 0;

  task report(input [8*16-1:0] name);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20) begin
        $display("FOURSTATE X %0s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    if (armed) begin
      if (^s_axis_tready === 1'bx) report("s_axis_tready");
      if (^m_axis_tvalid === 1'bx) report("m_axis_tvalid");
      if (^m_axis_tlast === 1'bx)  report("m_axis_tlast");
      if (^m_axis_tkeep === 1'bx)  report("m_axis_tkeep");
      if (^m_axis_tuser === 1'bx)  report("m_axis_tuser");
      if (^scan_out === 1'bx)      report("scan_out");
    end
  end

  always @(posedge apb_clk) begin
    if (armed) begin
      if (^apb_pready === 1'bx)  report("apb_pready");
      if (^apb_pslverr === 1'bx) report("apb_pslverr");
      if (^irq === 1'bx)         report("irq");
      if (apb_pready === 1'b1 && ^apb_prdata === 1'bx) report("apb_prdata");
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task apb_read(input [11:0] address);
    integer waits;
    begin
      @(posedge apb_clk);
      apb_paddr <= address;
      apb_pwrite <= 1'b0;
      apb_psel <= 1'b1;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      waits = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && waits < 100) begin
        waits = waits + 1;
        @(posedge apb_clk);
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (waits >= 100) begin
        $display("FOURSTATE TIMEOUT APB read of %h", address);
        unknowns = unknowns + 1;
      end
    end
  endtask

  task send_beat(input [63:0] seed, input last);
    integer r;
    begin
      for (r = 0; r < 4; r = r + 1) begin
        s_axis_tdata[128*r +: 64]    = seed * 64'h9E3779B97F4A7C15 + r;
        s_axis_tdata[128*r+64 +: 64] = seed + r;
      end
      s_axis_tkeep  = {64{1'b1}};
      s_axis_tlast  = last;
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) begin
        @(posedge clk);
      end
      #0.1;
      s_axis_tvalid = 1'b0;
    end
  endtask

  integer beat;
  integer cycles;

  initial begin
    // Both resets at their minimum length from an unknown start
    #30.009;
    apb_rst_n = 1'b1;
    #0.2;
    rst_n = 1'b1;
    armed = 1'b1;

    // Initialization walk, an APB register and a core register
    fork
      begin
        apb_read(12'h000);
        apb_read(12'h01C);
      end
      begin
        cycles = 0;
        while (s_axis_tready !== 1'b1 && cycles < 400) begin
          @(posedge clk);
          cycles = cycles + 1;
        end
      end
    join

    // One short pass and its flush
    for (beat = 0; beat < 6; beat = beat + 1) begin
      send_beat(beat, beat == 5);
    end
    cycles = 0;
    while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && m_axis_tready === 1'b1) && cycles < 2000) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (cycles >= 2000) begin
      $display("FOURSTATE TIMEOUT no tlast beat after the pass");
      unknowns = unknowns + 1;
    end
    repeat (300) @(posedge clk);
    apb_read(12'h018);

    if (unknowns == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d unknown or missing values", unknowns);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FOURSTATE TIMEOUT watchdog");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
