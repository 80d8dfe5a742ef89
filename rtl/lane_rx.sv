// Lane receiver: frames 16 nibbles (most significant first) into a 64-bit word and writes it to the hit FIFO.
// hit_valid marks the first nibble only, so framing restarts on every hit_valid and nibbles without a word
// in progress are ignored, which finds the boundaries again after any reset. A word is dropped and counted
// when its first nibble arrives in reset, when the FIFO is full or in reset at completion, when a new
// first nibble cuts it short, or when the data path reset kills it, so drops = first nibbles - words written.
// The drop count crosses to the core as an 8-bit Gray code that steps at most once per cycle.
module lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,
  input  logic        xing_rst_n,
  input  logic [3:0]  hit_data,
  input  logic        hit_valid,
  output logic        wr_valid,
  output logic [63:0] wr_data,
  input  logic        wr_full,
  output logic [7:0]  drop_gray
);

  logic [63:0] shift;
  logic [3:0]  nibble_count;
  logic        in_word;
  logic        tainted;
  logic        word_done;

  logic        start;
  logic        advance;
  logic        last_nibble;
  logic        in_word_next;
  logic        tainted_next;
  logic        word_done_next;

  logic        accept;
  logic        drop_in_reset;
  logic        drop_full;
  logic        drop_cut;
  logic        drop_killed;
  logic        live;
  logic [1:0]  pending;
  logic [2:0]  drop_total;
  logic [7:0]  drop_count;
  logic [7:0]  drop_count_next;

  // framing
  assign start = hit_valid;
  assign advance = in_word && !hit_valid;
  assign last_nibble = advance && (nibble_count == 4'd15);
  assign in_word_next = start || (advance && !last_nibble);
  assign tainted_next = start ? !xing_rst_n : tainted;
  assign word_done_next = last_nibble;

  always_ff @(posedge clk) begin
    if (start || advance) begin
      shift <= {shift[59:0], hit_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_count <= '0;
      in_word <= 1'b0;
      tainted <= 1'b0;
      word_done <= 1'b0;
    end else begin
      if (start) begin
        nibble_count <= 4'd1;
      end else if (advance) begin
        nibble_count <= nibble_count + 4'd1;
      end
      in_word <= in_word_next;
      tainted <= tainted_next;
      word_done <= word_done_next;
    end
  end

  // FIFO write
  assign accept = word_done && !tainted && xing_rst_n && !wr_full;
  assign wr_valid = accept;
  assign wr_data = shift;

  // drop events
  // The reset levels are used as data here. reset_ctrl asserts them from clk_rd flops except on rst_n,
  // which also clears this counter.
  assign drop_in_reset = hit_valid && (!rst_n || !xing_rst_n);
  assign drop_full = word_done && !tainted && !(xing_rst_n && !wr_full);
  assign drop_cut = in_word && hit_valid && !tainted;
  assign drop_killed = live && !rst_n;

  // Word in flight at the next edge, checked one cycle later against the data path reset
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      live <= 1'b0;
    end else begin
      live <= rst_n && ((in_word_next && !tainted_next) || (word_done_next && !tainted));
    end
  end
  // verilator lint_on SYNCASYNCNET

  // drop counter
  assign drop_total = {1'b0, pending} + {2'b0, drop_in_reset} + {2'b0, drop_full} + {2'b0, drop_cut}
                    + {2'b0, drop_killed};
  assign drop_count_next = drop_count + 8'd1;

  always_ff @(posedge clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      pending <= '0;
      drop_count <= '0;
      drop_gray <= '0;
    end else if (drop_total != 3'd0) begin
      pending <= (drop_total > 3'd3) ? 2'd3 : 2'(drop_total - 3'd1);
      drop_count <= drop_count_next;
      drop_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

endmodule
