// Test-mode reset bypass on a kit cell (select 1 = the pad reset). As one cell, case analysis on
// test_mode cuts the functional input cleanly, which gate logic rebuilt by synthesis would not.
module reset_mux (
  input  logic test_mode,
  input  logic rst_func_n,
  input  logic rst_n,
  output logic rst_out_n
);

  sg13g2_mux2_2 u_mux (
    .A0(rst_func_n),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_out_n)
  );

endmodule
