// Middle sum and total ET of one tower word.
module efex_ingest_tower_sum (
  input  wire [99:0] tower,
  output wire [11:0] middle,
  output wire [13:0] total
);

  // MIDDLE LAYER
  wire [10:0] middle_low  = {1'b0, tower[59:50]} + {1'b0, tower[69:60]};
  wire [10:0] middle_high = {1'b0, tower[79:70]} + {1'b0, tower[89:80]};

  assign middle = {1'b0, middle_low} + {1'b0, middle_high};

  // OTHER LAYERS
  wire [10:0] front_low  = {1'b0, tower[9:0]}   + {1'b0, tower[19:10]};
  wire [10:0] front_mid  = {1'b0, tower[29:20]} + {1'b0, tower[39:30]};
  wire [10:0] front_back = {1'b0, tower[49:40]} + {1'b0, tower[99:90]};
  wire [11:0] outer_low  = {1'b0, front_low} + {1'b0, front_mid};
  wire [12:0] outer      = {1'b0, outer_low} + {2'b0, front_back};

  assign total = {1'b0, outer} + {2'b0, middle};

endmodule
