// Divider stage, two quotient bits for each column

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
  logic [17:0] even_divisor;
  logic [17:0] even_partial1;
  logic [18:0] even_difference1;
  logic        even_fits1;
  logic [16:0] even_remainder1;
  logic [17:0] even_partial2;
  logic [18:0] even_difference2;
  logic        even_fits2;
  logic [17:0] odd_divisor;
  logic [17:0] odd_partial1;
  logic [18:0] odd_difference1;
  logic        odd_fits1;
  logic [16:0] odd_remainder1;
  logic [17:0] odd_partial2;
  logic [18:0] odd_difference2;
  logic        odd_fits2;

  // Two restoring steps against the divisor 2W.
  // The remainder stays below 2W, so it fits in 17 bits.
  assign even_divisor = {1'b0, even_weight_in, 1'b0};
  assign even_partial1 = {even_remainder_in, even_bits_in[15]};
  assign even_difference1 = {1'b0, even_partial1} - {1'b0, even_divisor};
  assign even_fits1 = !even_difference1[18];
  assign even_remainder1 = even_fits1 ? even_difference1[16:0] : even_partial1[16:0];
  assign even_partial2 = {even_remainder1, even_bits_in[14]};
  assign even_difference2 = {1'b0, even_partial2} - {1'b0, even_divisor};
  assign even_fits2 = !even_difference2[18];

  assign odd_divisor = {1'b0, odd_weight_in, 1'b0};
  assign odd_partial1 = {odd_remainder_in, odd_bits_in[15]};
  assign odd_difference1 = {1'b0, odd_partial1} - {1'b0, odd_divisor};
  assign odd_fits1 = !odd_difference1[18];
  assign odd_remainder1 = odd_fits1 ? odd_difference1[16:0] : odd_partial1[16:0];
  assign odd_partial2 = {odd_remainder1, odd_bits_in[14]};
  assign odd_difference2 = {1'b0, odd_partial2} - {1'b0, odd_divisor};
  assign odd_fits2 = !odd_difference2[18];

  tdi_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // The dividend bits leave on the left as the quotient bits enter on the right
  always_ff @(posedge stage_clk) begin
    even_remainder <= even_fits2 ? even_difference2[16:0] : even_partial2[16:0];
    even_bits <= {even_bits_in[13:0], even_fits1, even_fits2};
    even_weight <= even_weight_in;
    even_flags <= even_flags_in;
    odd_remainder <= odd_fits2 ? odd_difference2[16:0] : odd_partial2[16:0];
    odd_bits <= {odd_bits_in[13:0], odd_fits1, odd_fits2};
    odd_weight <= odd_weight_in;
    odd_flags <= odd_flags_in;
  end

endmodule
