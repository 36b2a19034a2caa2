// Divider stage, one quotient bit for each column

module tdi_divide_stage (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        load,
  input  logic [16:0] even_remainder_in,
  input  logic [15:0] even_bits_in,
  input  logic [15:0] even_weight_in,
  input  logic [1:0]  even_flags_in,
  input  logic [16:0] odd_remainder_in,
  input  logic [15:0] odd_bits_in,
  input  logic [15:0] odd_weight_in,
  input  logic [1:0]  odd_flags_in,
  output logic [16:0] even_remainder,
  output logic [15:0] even_bits,
  output logic [15:0] even_weight,
  output logic [1:0]  even_flags,
  output logic [16:0] odd_remainder,
  output logic [15:0] odd_bits,
  output logic [15:0] odd_weight,
  output logic [1:0]  odd_flags
);

  logic        stage_clk;
  logic [17:0] even_partial;
  logic [18:0] even_difference;
  logic        even_fits;
  logic [17:0] odd_partial;
  logic [18:0] odd_difference;
  logic        odd_fits;

  // One restoring step against the divisor D = 2W.
  // The remainder stays below D, so it fits in 17 bits.
  assign even_partial = {even_remainder_in, even_bits_in[15]};
  assign even_difference = {1'b0, even_partial} - {2'd0, even_weight_in, 1'b0};
  assign even_fits = !even_difference[18];

  assign odd_partial = {odd_remainder_in, odd_bits_in[15]};
  assign odd_difference = {1'b0, odd_partial} - {2'd0, odd_weight_in, 1'b0};
  assign odd_fits = !odd_difference[18];

  tdi_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // The dividend bits leave on the left as the quotient bits enter on the right
  always_ff @(posedge stage_clk) begin
    even_remainder <= even_fits ? even_difference[16:0] : even_partial[16:0];
    even_bits <= {even_bits_in[14:0], even_fits};
    even_weight <= even_weight_in;
    even_flags <= even_flags_in;
    odd_remainder <= odd_fits ? odd_difference[16:0] : odd_partial[16:0];
    odd_bits <= {odd_bits_in[14:0], odd_fits};
    odd_weight <= odd_weight_in;
    odd_flags <= odd_flags_in;
  end

endmodule
