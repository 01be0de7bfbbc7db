// ============================================================================
// cells_tb.sv : scan flop and clock gate models against references
// ============================================================================

`timescale 1ns/1ps

module cells_tb;

  reg clk = 1'b0;
  reg d = 1'b0;
  reg se = 1'b0;
  reg si = 1'b0;
  reg ena = 1'b0;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Cells under test
  // --------------------------------------------------------------------------

  wire [11:0] qn;
  wire [2:0]  gclk;

  SDFHx1_ASAP7_75t_R  u_sdfh1_r  (.QN(qn[0]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R  u_sdfh2_r  (.QN(qn[1]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R  u_sdfh3_r  (.QN(qn[2]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_R  u_sdfh4_r  (.QN(qn[3]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_L  u_sdfh1_l  (.QN(qn[4]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_L  u_sdfh2_l  (.QN(qn[5]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_L  u_sdfh3_l  (.QN(qn[6]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_L  u_sdfh4_l  (.QN(qn[7]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_SL u_sdfh1_sl (.QN(qn[8]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_SL u_sdfh2_sl (.QN(qn[9]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_SL u_sdfh3_sl (.QN(qn[10]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_SL u_sdfh4_sl (.QN(qn[11]), .D(d), .SE(se), .SI(si), .CLK(clk));

  ICGx1_ASAP7_75t_R  u_icg_r  (.GCLK(gclk[0]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx1_ASAP7_75t_L  u_icg_l  (.GCLK(gclk[1]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx1_ASAP7_75t_SL u_icg_sl (.GCLK(gclk[2]), .ENA(ena), .SE(se), .CLK(clk));

  // --------------------------------------------------------------------------
  // References
  // --------------------------------------------------------------------------

  reg expected_qn = 1'bx;
  reg enable_latch = 1'b0;

  always @(posedge clk) expected_qn <= ~(se ? si : d);

  always @(clk or ena or se) begin
    if (!clk) enable_latch = ena | se;
  end

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------

  // Inputs change 2 ns into each phase and are checked 4 ns into it, so that
  // every change during the high phase tests that the clock gate holds.
  integer cycle;
  integer errors = 0;

  initial begin
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      #2;
      {d, se, si, ena} = $random;
      #2;
      if (gclk !== {3{clk & enable_latch}}) begin
        errors = errors + 1;
        $display("CELLS FAIL %0t ps: GCLK %b, expected %b", $time, gclk, clk & enable_latch);
      end
      if (cycle > 0 && qn !== {12{expected_qn}}) begin
        errors = errors + 1;
        $display("CELLS FAIL %0t ps: QN %b, expected %b", $time, qn, expected_qn);
      end
      #1;
    end
    if (errors == 0) $display("CELLS PASS");
    $finish;
  end

endmodule
