module pfr_clock_mux (
  input  logic core_clk,
  input  logic shift_clk,
  input  logic select_shift,
  output logic out_clk
);

  logic select_core;

  // both inputs are low whenever the select changes, so the and-or cannot glitch
  INVx2_ASAP7_75t_R u_select_inv (
    .A(select_shift),
    .Y(select_core)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(core_clk),
    .A2(select_core),
    .B1(shift_clk),
    .B2(select_shift),
    .Y(out_clk)
  );

endmodule
