// Scale of one supercell ET to eight bits with saturation.
module efex_bank_scale (
  input  wire [9:0] et,
  input  wire [1:0] scale_shift,
  output reg  [7:0] x
);

  always @(*) begin
    case (scale_shift)
      2'd0:    x = (et[9:8] != 2'd0) ? 8'd255 : et[7:0];
      2'd1:    x = et[9] ? 8'd255 : et[8:1];
      2'd2:    x = et[9:2];
      default: x = {1'b0, et[9:3]};
    endcase
  end

endmodule
