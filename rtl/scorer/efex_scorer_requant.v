// ReLU, right shift and saturation of one 24-bit neuron sum to an 8-bit activation.
module efex_scorer_requant (
  input  wire [23:0] sum,
  input  wire [3:0]  shift,
  output wire [7:0]  activation
);

  wire [22:0] shifted;
  wire        negative;
  wire        overflow;

  assign shifted = sum[22:0] >> shift;
  assign negative = sum[23];
  assign overflow = |shifted[22:8];

  assign activation = negative ? 8'd0 : (overflow ? 8'd255 : shifted[7:0]);

endmodule
