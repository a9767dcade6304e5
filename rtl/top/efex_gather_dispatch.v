// Round-robin dispatch of the head seed to a gather engine.
module efex_gather_dispatch (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       head_valid,
  input  wire [3:0] eligible,
  input  wire [3:0] fmt_full,
  output wire [3:0] dispatch,
  output wire       head_pop
);

  reg  [1:0] last_q;

  wire [3:0] ready;
  wire [1:0] next1;
  wire [1:0] next2;
  wire [1:0] next3;
  wire [1:0] winner;

  assign ready  = eligible & ~fmt_full & {4{head_valid}};
  assign next1  = last_q + 2'd1;
  assign next2  = last_q + 2'd2;
  assign next3  = last_q + 2'd3;
  assign winner = ready[next1] ? next1 :
                  ready[next2] ? next2 :
                  ready[next3] ? next3 :
                  last_q;

  assign head_pop = (ready != 4'd0);
  assign dispatch = head_pop ? (4'd1 << winner) : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 2'd3;
    end else if (head_pop) begin
      last_q <= winner;
    end
  end

endmodule
