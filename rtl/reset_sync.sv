// Reset synchronizer: asserts at once, releases after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // In test mode the raw pad reset drives the domain so that scan controls every reset.
  reset_mux u_bypass (
    .test_mode (test_mode),
    .rst_func_n(stable),
    .rst_n     (rst_n),
    .rst_out_n (rst_sync_n)
  );

endmodule
