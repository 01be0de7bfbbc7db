// ============================================================================
// banned_slvt_flop_and_fa.v : netlist with one SLVT flop and one FAx1
// ============================================================================

module banned_case (clk, a, b, c, sum, carry, q);
  input clk;
  input a;
  input b;
  input c;
  output sum;
  output carry;
  output q;

  wire sum_n;
  wire carry_n;

  FAx1_ASAP7_75t_R \u_add.fa (.A(a), .B(b), .CI(c), .SN(sum_n), .CON(carry_n));
  INVx1_ASAP7_75t_L u_sum (.A(sum_n), .Y(sum));
  INVx1_ASAP7_75t_L u_carry (.A(carry_n), .Y(carry));
  DFFHQNx1_ASAP7_75t_SL \q_reg[0]  (.CLK(clk), .D(sum), .QN(q));
endmodule
