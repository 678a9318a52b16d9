// Two-input clock multiplexer built from kit cells for static selects.
module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // CELLS
  // The kit has no clock multiplexer cell. AO22 gives one stage with a positive-unate arc from
  // each clock, and case analysis on the select disables the unused arc. It is glitch-free only
  // while the select is static or both clocks are low when it changes.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clock0),
    .A2(select_n),
    .B1(clock1),
    .B2(select),
    .Y(clock_out)
  );

endmodule
