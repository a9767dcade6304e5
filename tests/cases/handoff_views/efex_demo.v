// hand-off netlist case: two modules, the level's own last
module efex_demo_leaf (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
endmodule

module efex_demo (a, y);
  input a;
  output y;
  efex_demo_leaf u_leaf (.a(a), .y(y));
endmodule
