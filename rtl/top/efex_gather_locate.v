// Bank and address of one tower of a seed window.
module efex_gather_locate (
  input  wire [2:0] eta,
  input  wire [2:0] phi,
  input  wire [3:0] crossing_low,
  input  wire [3:0] tower,
  output wire [2:0] bank,
  output wire [7:0] addr
);

  reg  [1:0] column;
  reg  [1:0] row;

  wire [3:0] tower_e;
  wire [3:0] tower_p;
  wire [3:0] slot;

  always @(*) begin
    case (tower)
      4'd0:    column = 2'd0;
      4'd1:    column = 2'd1;
      4'd2:    column = 2'd2;
      4'd3:    column = 2'd0;
      4'd4:    column = 2'd1;
      4'd5:    column = 2'd2;
      4'd6:    column = 2'd0;
      4'd7:    column = 2'd1;
      default: column = 2'd2;
    endcase
  end

  always @(*) begin
    case (tower)
      4'd0:    row = 2'd0;
      4'd1:    row = 2'd0;
      4'd2:    row = 2'd0;
      4'd3:    row = 2'd1;
      4'd4:    row = 2'd1;
      4'd5:    row = 2'd1;
      default: row = 2'd2;
    endcase
  end

  assign tower_e = {1'b0, eta} + {2'b00, column};
  assign tower_p = {1'b0, phi} + {2'b00, row};
  assign slot    = {tower_e[3:2], 2'b00} + {2'b00, tower_e[3:2]} + {1'b0, tower_p[3:1]};

  assign bank = {tower_p[0], tower_e[1:0]};
  assign addr = {crossing_low, slot};

endmodule
