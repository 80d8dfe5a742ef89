// Single-port SRAM macro with its BIST port brought out
//
// The macro forbids any access on the clock edge before and the edge after A_BIST_EN changes. We delay
// bist_en by one cycle to the macro, so the wrapper sees every change one cycle ahead and can refuse
// functional access around it. BIST accesses pass only while the macro's enable has been stable for one
// edge, so mbist must leave two idle cycles after raising bist_en and one before lowering it.
// With TWO_CYCLE_READ set, the read data is taken on the second edge after a read, so the macro must hold
// it through the next cycle, and the wrapper checks that no read follows a read on either port.
module sram_wrap #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 64,
  parameter bit TWO_CYCLE_READ = 1'b0,
  parameter int BIST_ADDR_BITS = ($clog2(DEPTH) > 9) ? $clog2(DEPTH) : 9
) (
  input  logic                     clk,
  // unused, see the BIST enable delay
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     rst_n,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                     req,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,
  output logic                     blocked,

  input  logic                     bist_en,
  input  logic                     bist_req,
  input  logic                     bist_we,
  // the upper address bits are unused below 512 words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BIST_ADDR_BITS-1:0] bist_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     bist_data,
  output logic [WIDTH-1:0]         bist_rdata
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic                 bist_en_q;
  logic                 bist_en_q2;
  logic                 macro_men;
  logic                 macro_ren;
  logic                 macro_bist_men;
  logic                 macro_bist_ren;
  logic [WIDTH-1:0]     macro_rdata;
  logic [ADDR_BITS-1:0] macro_bist_addr;

  // BIST enable delay
  // These two flops have no reset because the parent passes its data path reset, which stays asserted for
  // the whole BIST run. They follow bist_en, which is on the control reset, so they settle in two cycles.
  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
    bist_en_q2 <= bist_en_q;
  end

  // access gating around enable changes
  assign blocked = bist_en | bist_en_q | bist_en_q2;
  assign macro_men = req & ~blocked;
  assign macro_bist_men = bist_req & bist_en & bist_en_q & bist_en_q2;
  assign macro_bist_addr = bist_addr[ADDR_BITS-1:0];

  // read enables tied to the inverse of the write enables, so a write never reads through
  assign macro_ren = ~we;
  assign macro_bist_ren = ~bist_we;

  assign rdata = macro_rdata;
  assign bist_rdata = macro_rdata;

  // macro by size
  if (DEPTH == 1024 && WIDTH == 64) begin : g_1024x64
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (we),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_rdata),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_we),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (macro_bist_addr),
      .A_BIST_DIN  ({WIDTH{bist_data}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 512 && WIDTH == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (we),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_rdata),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_we),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (macro_bist_addr),
      .A_BIST_DIN  ({WIDTH{bist_data}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 256 && WIDTH == 48) begin : g_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (we),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_rdata),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_we),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (macro_bist_addr),
      .A_BIST_DIN  ({WIDTH{bist_data}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (we),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_rdata),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_we),
      .A_BIST_REN  (macro_bist_ren),
      .A_BIST_ADDR (macro_bist_addr),
      .A_BIST_DIN  ({WIDTH{bist_data}}),
      .A_BIST_BM   ({WIDTH{1'b1}})
    );
  end else begin : g_no_macro
    // no macro of this size in the kit, so elaboration stops here
    sram_wrap_size_not_in_kit u_missing ();
  end

  // read after read
  // The macro model updates A_DOUT on any enabled access with its read enable high, so a write-through
  // counts as a read. Case equality keeps a four-state start, before the BIST enable delay has settled,
  // from counting as a read.
  if (TWO_CYCLE_READ) begin : g_read_check
    logic port_reads;

    assign port_reads = bist_en_q ? (macro_bist_men & macro_bist_ren) : (macro_men & macro_ren);

    read_after_read: assert property (@(posedge clk) (port_reads === 1'b1) |=> (port_reads !== 1'b1));
  end

endmodule
