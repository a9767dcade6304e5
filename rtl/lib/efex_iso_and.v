// Isolation clamp: passes a partition output while the clamp is open, else drives zero.
module efex_iso_and (
  input  wire data,
  input  wire pass,
  output wire clamped
);

  (* keep *)
  AND2x2_ASAP7_75t_L u_clamp (
    .A(data),
    .B(pass),
    .Y(clamped)
  );

endmodule
