// ============================================================================
// hag_adder_count_bit21_inverted.sv : adder, COUNT prefix bit inverted
// ============================================================================

module hag_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Group generate and propagate per prefix level
  logic [WIDTH-1:0] generate_level  [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];

  assign generate_level[0]  = a & b;
  assign propagate_level[0] = a ^ b;

  // Prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index < SPAN) begin : g_pass
        assign generate_level[level+1][bit_index]  = generate_level[level][bit_index];
        assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
      end else begin : g_merge
        assign generate_level[level+1][bit_index]  = generate_level[level][bit_index] | (propagate_level[level][bit_index] & generate_level[level][bit_index-SPAN]);
        // Inverted at the output of level 0, bit 21, in the 32-bit COUNT adder only
        if (WIDTH == 32 && level == 0 && bit_index == 21) begin : g_inverted
          assign propagate_level[level+1][bit_index] = ~(propagate_level[level][bit_index] & propagate_level[level][bit_index-SPAN]);
        end else begin : g_plain
          assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index] & propagate_level[level][bit_index-SPAN];
        end
      end
    end
  end

  // Sum bits
  assign sum[0] = propagate_level[0][0];

  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_sum
    assign sum[bit_index] = propagate_level[0][bit_index] ^ generate_level[LEVELS][bit_index-1];
  end

endmodule
