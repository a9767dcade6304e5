// Saturating 16-bit event counter, cleared by a register write.
module efex_control_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire [1:0]  increment,
  output wire [15:0] count
);

  reg  [15:0] count_q;

  wire [16:0] sum = {1'b0, count_q} + {15'd0, increment};

  // A clear in the same cycle as an increment wins
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      count_q <= 16'd0;
    end else if (sum[16]) begin
      count_q <= 16'hFFFF;
    end else begin
      count_q <= sum[15:0];
    end
  end

  assign count = count_q;

endmodule
