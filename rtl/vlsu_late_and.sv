// AND gate for an input that arrives late, as a kit cell so that synthesis keeps it last in front of a clock gate.
module vlsu_late_and (
  input  logic late,
  input  logic early,
  output logic y
);

  AND2x2_ASAP7_75t_R u_cell (
    .A (late),
    .B (early),
    .Y (y)
  );

endmodule
