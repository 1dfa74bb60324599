// Scan clock bypass on a kit AND-OR cell
module ddc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // The select is static in use, so the AO22 needs no glitch protection.
  assign select_func = !select_test;

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
