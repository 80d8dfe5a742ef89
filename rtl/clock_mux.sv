// Clock multiplexer on a kit cell (select 0 = clk_a, 1 = clk_b)
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_1 u_mux (
    .A0(clk_a),
    .A1(clk_b),
    .S (select),
    .X (clk_out)
  );

endmodule
