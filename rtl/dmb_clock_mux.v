module dmb_clock_mux (
  input  clk,
  input  scan_clk,
  input  test_mode,
  output clk_out
);

  wire functional_select;

  INVx2_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (functional_select)
  );

  // test_mode is static in both modes, so the AO22 never glitches in use
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
