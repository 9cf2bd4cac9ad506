module spg_keep_buffer (
  input  logic a,
  output logic y
);

  BUFx4_ASAP7_75t_L u_buffer (
    .A (a),
    .Y (y)
  );

endmodule
