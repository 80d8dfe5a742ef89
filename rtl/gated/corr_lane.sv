// Correction lane shared by the four hit FIFOs.
// We take one word per cycle from the FIFOs in round robin and carry it through a six-stage pipeline: estimate
// fetch and anchor distance, a two-cycle 24x24 rate multiply, the corrected time, then the window check and routing.
// Hits go to their lane's sorter and, when they sit on an internal edge, to the edge units. Markers always go to the
// tracking loop and, for a locked lane, also to the sorter. A sorter that is not ready stalls the whole pipeline.
module corr_lane
  import spearmint_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // hit FIFOs
  input  logic [3:0]       fifo_empty,
  input  logic [3:0][63:0] fifo_data,
  output logic [3:0]       fifo_pop,

  // lane estimates
  input  logic [3:0][35:0] est_offset,
  input  logic [3:0][35:0] est_anchor,
  input  logic [3:0][23:0] est_rate,
  input  logic [3:0]       lane_locked,
  input  logic [35:0]      core_time,
  input  logic [23:0]      time_window,

  // markers to the tracking loop
  output logic             mk_valid,
  output logic [1:0]       mk_lane,
  output logic [35:0]      mk_stamp,
  output logic [35:0]      mk_corr,

  // sorters
  output logic [3:0]       sort_valid,
  output logic [63:0]      sort_word,
  input  logic [3:0]       sort_ready,

  // edge units
  output logic             edge_valid,
  output logic [1:0]       edge_lane,
  output logic [63:0]      edge_word,

  // drop events
  output logic [3:0]       evt_bad_type,
  output logic [3:0]       evt_window,
  output logic [3:0]       evt_unlocked
);

  logic stall;
  logic advance;

  assign stall = |(sort_valid & ~sort_ready);
  assign advance = !stall;

  // round robin pick
  logic [1:0] pointer;
  logic       pick_enabled_q;
  logic       pick_valid;
  logic [1:0] pick_lane;

  // The hit FIFOs keep running while the data path reset holds this lane (BIST holds it for its whole run), so
  // the pick stays off until the first edge after the release. A word popped earlier would be lost uncounted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_enabled_q <= 1'b0;
    end else begin
      pick_enabled_q <= 1'b1;
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_lane = pointer;
    for (int step = 3; step >= 0; step--) begin
      if (pick_enabled_q && !fifo_empty[2'(pointer + 2'(step))]) begin
        pick_valid = 1'b1;
        pick_lane = 2'(pointer + 2'(step));
      end
    end
  end

  always_comb begin
    fifo_pop = '0;
    fifo_pop[pick_lane] = pick_valid && advance;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pick_valid && advance) begin
      pointer <= pick_lane + 2'd1;
    end
  end

  // The stage registers load whenever nothing stalls, with or without a word, and advance is high in
  // almost every cycle. A gate on the stage valid would change what they hold between words, so the
  // stages stay on the free clock.

  // stage 1: word from the FIFO
  logic        fetch_valid;
  logic [1:0]  fetch_lane;
  logic [63:0] fetch_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetch_lane <= pick_lane;
      fetch_word <= fifo_data[pick_lane];
    end
  end

  // stage 2: estimates, distance from the anchor
  logic [35:0] fetch_raw;
  logic [35:0] since_anchor;
  logic [23:0] since_anchor_clamped;

  assign fetch_raw = word_time(fetch_word);
  assign since_anchor = fetch_raw - est_anchor[fetch_lane];

  always_comb begin
    if (!since_anchor[35] && (|since_anchor[34:23])) begin
      since_anchor_clamped = 24'h7FFFFF;
    end else if (since_anchor[35] && !(&since_anchor[34:23])) begin
      since_anchor_clamped = 24'h800000;
    end else begin
      since_anchor_clamped = since_anchor[23:0];
    end
  end

  logic        scale_valid;
  logic [1:0]  scale_lane;
  logic [63:0] scale_word;
  logic        scale_locked;
  logic [35:0] scale_base;
  logic [23:0] scale_span;
  logic [23:0] scale_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else if (advance) begin
      scale_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      scale_lane <= fetch_lane;
      scale_word <= fetch_word;
      scale_locked <= lane_locked[fetch_lane];
      scale_base <= fetch_raw + est_offset[fetch_lane];
      scale_span <= since_anchor_clamped;
      scale_rate <= est_rate[fetch_lane];
    end
  end

  // stage 3: partial products
  // The rate is split into an unsigned low half and a signed high half, summed in the next stage.
  logic signed [36:0] partial_low_next;
  logic signed [35:0] partial_high_next;

  assign partial_low_next = $signed(scale_span) * $signed({1'b0, scale_rate[11:0]});
  assign partial_high_next = $signed(scale_span) * $signed(scale_rate[23:12]);

  logic               partial_valid;
  logic [1:0]         partial_lane;
  logic [63:0]        partial_word;
  logic               partial_locked;
  logic [35:0]        partial_base;
  logic signed [36:0] partial_low;
  logic signed [35:0] partial_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (advance) begin
      partial_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      partial_lane <= scale_lane;
      partial_word <= scale_word;
      partial_locked <= scale_locked;
      partial_base <= scale_base;
      partial_low <= partial_low_next;
      partial_high <= partial_high_next;
    end
  end

  // stage 4: product, keep bits 47:32
  logic [15:0] product_top;
  logic [31:0] product_fraction_unused;

  assign {product_top, product_fraction_unused} = 48'(partial_low) + (48'(partial_high) <<< 12);

  logic        product_valid;
  logic [1:0]  product_lane;
  logic [63:0] product_word;
  logic        product_locked;
  logic [35:0] product_base;
  logic [15:0] product_shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_lane <= partial_lane;
      product_word <= partial_word;
      product_locked <= partial_locked;
      product_base <= partial_base;
      product_shifted <= product_top;
    end
  end

  // stage 5: corrected time and its distance from core time
  logic [35:0] rate_term;

  assign rate_term = {{20{product_shifted[15]}}, product_shifted};

  logic        corrected_valid;
  logic [1:0]  corrected_lane;
  logic [63:0] corrected_word;
  logic        corrected_locked;
  logic [35:0] corrected_time;
  logic [35:0] corrected_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
    end else if (advance) begin
      corrected_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      corrected_lane <= product_lane;
      corrected_word <= product_word;
      corrected_locked <= product_locked;
      corrected_time <= product_base + rate_term;
      corrected_distance <= product_base + rate_term - core_time;
    end
  end

  // stage 6: window, routing, events
  logic signed [36:0] distance_wide;
  logic signed [36:0] window_wide;
  logic               in_window;

  assign distance_wide = {corrected_distance[35], corrected_distance};
  assign window_wide = {13'd0, time_window};
  assign in_window = (distance_wide >= -window_wide) && (distance_wide <= window_wide);

  logic [1:0] corrected_type;
  logic [7:0] corrected_column;
  logic [7:0] corrected_row;
  logic       is_hit;
  logic       is_marker;
  logic       on_edge;
  logic       hit_passes;
  logic       to_sorter;

  assign corrected_type = word_type(corrected_word);
  assign corrected_column = word_column(corrected_word);
  assign corrected_row = word_row(corrected_word);
  assign is_hit = corrected_valid && (corrected_type == TYPE_HIT);
  assign is_marker = corrected_valid && (corrected_type == TYPE_MARKER);
  assign hit_passes = is_hit && corrected_locked && in_window;
  assign to_sorter = hit_passes || (is_marker && corrected_locked);

  // lane 0 top-left, 1 top-right, 2 bottom-left, 3 bottom-right
  always_comb begin
    case (corrected_lane)
      2'd0: on_edge = (corrected_column == 8'd255) || (corrected_row == 8'd0);
      2'd1: on_edge = (corrected_column == 8'd0) || (corrected_row == 8'd0);
      2'd2: on_edge = (corrected_column == 8'd255) || (corrected_row == 8'd255);
      default: on_edge = (corrected_column == 8'd0) || (corrected_row == 8'd255);
    endcase
  end

  logic [3:0]  lane_select;
  logic        out_valid;
  logic [1:0]  out_lane;
  logic [63:0] out_word;
  logic [35:0] out_stamp;

  assign lane_select = 4'b0001 << corrected_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      sort_valid <= '0;
      mk_valid <= 1'b0;
      edge_valid <= 1'b0;
      evt_bad_type <= '0;
      evt_window <= '0;
      evt_unlocked <= '0;
    end else begin
      mk_valid <= advance && is_marker;
      edge_valid <= advance && hit_passes && on_edge;
      evt_bad_type <= (advance && corrected_valid && !is_hit && !is_marker) ? lane_select : '0;
      evt_unlocked <= (advance && is_hit && !corrected_locked) ? lane_select : '0;
      evt_window <= (advance && is_hit && corrected_locked && !in_window) ? lane_select : '0;
      if (advance) begin
        out_valid <= corrected_valid;
        sort_valid <= to_sorter ? lane_select : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_lane <= corrected_lane;
      out_word <= with_time(corrected_word, corrected_time);
      out_stamp <= word_time(corrected_word);
    end
  end

  assign sort_word = out_word;
  assign edge_word = out_word;
  assign edge_lane = out_lane;
  assign mk_lane = out_lane;
  assign mk_stamp = out_stamp;
  assign mk_corr = word_time(out_word);

  // six cycles from the FIFO read to the output stage when nothing stalls
  // The watch registers only feed the assertion, so synthesis removes them.
  logic [6:1]      watch_valid;
  logic [6:1]      watch_clean;
  logic [6:1][1:0] watch_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watch_valid <= '0;
      watch_clean <= '0;
    end else begin
      watch_valid <= {watch_valid[5:1], |fifo_pop};
      watch_clean <= {watch_clean[5:1] & {5{advance}}, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    watch_lane <= {watch_lane[5:1], pick_lane};
  end

  always_ff @(posedge clk) begin
    if (watch_valid[6] && watch_clean[6]) begin
      latency_six : assert (out_valid && (out_lane == watch_lane[6]));
    end
  end

endmodule
