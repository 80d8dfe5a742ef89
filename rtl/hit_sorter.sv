// Per-lane sorter that removes local disorder before the lane buffer.
// Entries are kept in time order, entry 0 the earliest. A new word is compared with every entry at once and
// inserted by shifting the later entries up, so a cycle holds one level of compares and the shift muxes.
// The earliest entry is released when the array is full and a word arrives, and whenever it is earlier than the
// newest time seen less disorder_bound. During flush one held word is dropped per cycle, each with an evt_flushed pulse.
module hit_sorter
  import spearmint_pkg::*;
#(
  parameter int DEPTH = SORT_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // correction lane
  input  logic        in_valid,
  input  logic [63:0] in_word,
  output logic        in_ready,
  input  logic [19:0] disorder_bound,

  // lane buffer
  output logic        out_valid,
  output logic [63:0] out_word,
  input  logic        out_ready,

  // events
  output logic        evt_late,
  output logic        evt_flushed
);

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0][63:0] entry_q;
  logic [35:0] in_time;
  logic [DEPTH-1:0] not_later;
  logic full;
  logic draining;
  logic accept;
  logic late;
  logic insert;
  logic due;
  logic release_word;
  logic shift;

  logic [DEPTH:0] merged_valid;
  logic [DEPTH:0][63:0] merged_word;

  logic [35:0] newest_q;
  logic newest_valid_q;
  logic [35:0] threshold_q;
  logic threshold_valid_q;
  logic [35:0] last_time_q;
  logic last_valid_q;
  logic evt_late_q;
  logic evt_flushed_q;

  // handshake
  assign in_time = word_time(in_word);
  assign full = valid_q[DEPTH-1];
  assign draining = flush & valid_q[0];
  assign in_ready = ~draining & (~full | out_ready);
  assign accept = in_valid & in_ready;
  assign late = last_valid_q & time_before(in_time, last_time_q);
  assign insert = accept & ~late & ~flush;

  // compare with every entry
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      not_later[index] = valid_q[index] & ~time_before(in_time, word_time(entry_q[index]));
    end
  end

  // array with the new word in place, one longer than the entries
  always_comb begin
    for (int index = 0; index <= DEPTH; index++) begin
      if (index < DEPTH && (!insert || not_later[index])) begin
        merged_word[index] = entry_q[index];
        merged_valid[index] = valid_q[index];
      end else if (!insert) begin
        merged_word[index] = entry_q[index-1];
        merged_valid[index] = 1'b0;
      end else if (index == 0 || not_later[index-1]) begin
        merged_word[index] = in_word;
        merged_valid[index] = insert;
      end else begin
        merged_word[index] = entry_q[index-1];
        merged_valid[index] = valid_q[index-1];
      end
    end
  end

  // release by age or by fill
  assign due = valid_q[0] & threshold_valid_q & time_before(word_time(entry_q[0]), threshold_q);
  assign out_valid = ~flush & (due | (in_valid & full & ~late));
  assign out_word = merged_word[0];
  assign release_word = out_valid & out_ready;
  assign shift = release_word | draining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        valid_q[index] <= shift ? merged_valid[index+1] : merged_valid[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_q[index] <= shift ? merged_word[index+1] : merged_word[index];
    end
  end

  // newest time, age threshold and last release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_q <= '0;
      newest_valid_q <= 1'b0;
      threshold_q <= '0;
      threshold_valid_q <= 1'b0;
      last_time_q <= '0;
      last_valid_q <= 1'b0;
    end else begin
      if (flush) begin
        newest_valid_q <= 1'b0;
      end else if (insert && (!newest_valid_q || time_before(newest_q, in_time))) begin
        newest_q <= in_time;
        newest_valid_q <= 1'b1;
      end

      threshold_q <= newest_q - {16'd0, disorder_bound};
      threshold_valid_q <= newest_valid_q & ~flush;

      if (flush) begin
        last_valid_q <= 1'b0;
      end else if (release_word) begin
        last_time_q <= word_time(merged_word[0]);
        last_valid_q <= 1'b1;
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_late_q <= 1'b0;
      evt_flushed_q <= 1'b0;
    end else begin
      evt_late_q <= accept & late & ~flush;
      evt_flushed_q <= draining | (accept & flush);
    end
  end

  assign evt_late = evt_late_q;
  assign evt_flushed = evt_flushed_q;

  // checks
  always_comb begin
    for (int index = 1; index < DEPTH; index++) begin
      assert (!rst_n || !valid_q[index] || valid_q[index-1]);
    end
  end

endmodule
