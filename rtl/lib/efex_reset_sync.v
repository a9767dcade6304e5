// Reset synchronizer: asynchronous assertion, release on the second rising edge.
module efex_reset_sync (
  input  wire clk,
  input  wire rst_pin_n,
  output wire rst_n
);

  // These two flops keep their asynchronous clear and stay out of the scan chains.
  reg stage1_q;
  reg stage2_q;

  always @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n = stage2_q;

endmodule
