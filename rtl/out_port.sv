// Output port: every hit goes out as four 16-bit words, most significant first, one word per out_clk period.
// out_clk is a toggle register at half the core clock, and the data registers load only on the core edge at which
// out_clk falls, so the receiver's rising edge sits half a word period after the data changes.
// A hit starts only at a hit boundary and only while the synchronized pause is low.
module out_port (
  input  logic        clk,
  input  logic        rst_n,

  // output FIFO
  input  logic        in_valid,
  input  logic [63:0] in_word,
  output logic        in_pop,

  // pads
  input  logic        pause_async,
  output logic        out_clk_q,
  output logic [15:0] out_data_q,
  output logic        out_valid_q,

  // reset controller
  output logic        at_boundary
);

  logic pause;
  logic launch;
  logic [1:0] word_index_q;
  logic [1:0] word_index_d;
  logic [15:0] out_data_d;
  logic out_valid_d;
  logic start;
  logic [15:0] next_data;

  sync_2ff #(
    .WIDTH(1)
  ) u_pause_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pause_async),
    .q     (pause)
  );

  // forwarded clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk_q <= 1'b0;
    end else begin
      out_clk_q <= ~out_clk_q;
    end
  end

  // word sequence
  assign launch = out_clk_q;
  assign start = launch & (word_index_q == 2'd0) & in_valid & ~pause;
  assign in_pop = launch & (word_index_q == 2'd3);

  always_comb begin
    case (word_index_q)
      2'd0: next_data = in_word[63:48];
      2'd1: next_data = in_word[47:32];
      2'd2: next_data = in_word[31:16];
      default: next_data = in_word[15:0];
    endcase
  end

  always_comb begin
    word_index_d = word_index_q;
    out_data_d = out_data_q;
    out_valid_d = out_valid_q;
    if (launch) begin
      if (start || word_index_q != 2'd0) begin
        word_index_d = word_index_q + 2'd1;
        out_data_d = next_data;
      end
      out_valid_d = start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index_q <= 2'd0;
      out_data_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      word_index_q <= word_index_d;
      out_data_q <= out_data_d;
      out_valid_q <= out_valid_d;
    end
  end

  // A reset taken at the end of this cycle meets out_clk falling and cuts no hit.
  assign at_boundary = out_clk_q & (word_index_q == 2'd0);

  // pad registers load only as out_clk falls
  always_comb begin
    assert (!rst_n || out_clk_q || (out_data_d == out_data_q && out_valid_d == out_valid_q));
  end

  // whole hits from the FIFO
  always_comb begin
    assert (!rst_n || word_index_q == 2'd0 || in_valid);
  end

endmodule
