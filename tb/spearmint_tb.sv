// Self-checking top-level testbench of spearmint_chip
`timescale 1ns/1ps

module spearmint_tb;

  // time scales
  localparam real CHIP_TICKS_PER_NS = 2.56;
  localparam real TIME_RANGE = 68719476736.0;
  localparam real HALF_RANGE = 34359738368.0;
  localparam real CORE_STEP = 1458888.0;
  localparam real RD_PERIOD_NS = 20.0;
  localparam real WORD_NS = 320.0;
  localparam real SPI_HALF_NS = 50.0;
  localparam real MARK_DELAY_NS = 320.0;
  localparam logic [35:0] DISORDER_TICKS = 36'd4096;

  // Corrected time is compared with the hit's true time on the core's scale plus one constant
  // fitted per time base (the echo latency the design assumes is its own choice). The core knows
  // each launch only to one core cycle (22.3 ticks), the offset comes from one marker and the rate
  // from two, and the loop then averages that noise. A model of the specified loop with this noise
  // stays within 48 ticks after lock for rate errors up to 400 ppm. We allow twice that, for the
  // fit of the constant and for an echo latency that varies by more than one core cycle.
  localparam real TIME_TOLERANCE = 96.0;
  localparam int FIT_SAMPLES = 16;

  // registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_ALARM = 7'h03;
  localparam logic [6:0] REG_LOOP = 7'h04;
  localparam logic [6:0] REG_LIMITS = 7'h05;
  localparam logic [6:0] REG_DISORDER = 7'h06;
  localparam logic [6:0] REG_WINDOW = 7'h07;
  localparam logic [6:0] REG_EDGE_WINDOW = 7'h08;
  localparam logic [6:0] REG_BIST = 7'h09;
  localparam logic [6:0] REG_TIMEBASE = 7'h0A;
  localparam logic [6:0] REG_OFFSET = 7'h10;
  localparam logic [6:0] REG_RATE = 7'h14;
  localparam logic [6:0] REG_RESIDUAL = 7'h18;
  localparam logic [6:0] REG_DROP_RX = 7'h20;
  localparam logic [6:0] REG_DROP_BAD = 7'h24;
  localparam logic [6:0] REG_DROP_WINDOW = 7'h28;
  localparam logic [6:0] REG_DROP_ORDER = 7'h2C;
  localparam logic [6:0] REG_MARKERS = 7'h30;
  localparam logic [6:0] REG_SENT = 7'h34;
  localparam logic [6:0] REG_EDGE_DROP = 7'h35;
  localparam logic [31:0] CHIP_ID = 32'h53544101;
  localparam logic [31:0] CTRL_LANES = 32'h0000000F;

  // run settings
  string test_name = "workload";
  real period_ns = 8.695;
  real core_ticks_per_ns;
  real sync_period_ns;
  real watchdog_ns = 3000000.0;
  int errors = 0;
  bit verbose = 1'b0;

  // Sizes of the build under test, from its design description: words per lane buffer, launches kept and
  // the least spacing of marked launches, in sync periods. The first mark after a reset of the time base
  // waits as many periods as the mark spacing. Release 3.0 reads each lane buffer in two cycles, so its
  // March C- leaves an idle cycle between two reads.
  int lane_depth = 512;
  int history_length = 8;
  int mark_spacing = 8;
  int reset_mark_wait;
  int bist_cycles;

  // A lane locks within mark_spacing + 2 periods of entering ACQ0, plus its lag, and every deadline for a
  // lock grows by the periods beyond release 1.0's ten. A backlog of a full output FIFO and four lane
  // buffers of 512 (2,600 hits) drains in 180 us at one hit every 8 core cycles, and the last hits wait up
  // to two sync periods for the lanes' horizons, so a drain is given 300 us and 8 core cycles more for each
  // added word. A pause fills the deeper buffers in one word slot more per added word.
  real lock_extra_ns;
  real drain_limit_ns;
  real fill_extra_ns;
  real watchdog_scale;

  function automatic real lock_wait(real periods);
    return periods * sync_period_ns + lock_extra_ns;
  endfunction

  // pads
  logic clk_core = 1'b0;
  logic clk_rd = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] scan_in = 3'b000;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic out_pause = 1'b0;
  logic [3:0] hit_data [4];
  logic hit_valid [4];
  wire [15:0] out_data;
  wire out_clk;
  wire out_valid;
  wire spi_miso;
  wire sync_out;
  wire flag_lock;
  wire flag_alarm;

  spearmint_chip dut (
    .hit0_data(hit_data[0]),
    .hit0_valid(hit_valid[0]),
    .hit1_data(hit_data[1]),
    .hit1_valid(hit_valid[1]),
    .clk_rd(clk_rd),
    .hit2_data(hit_data[2]),
    .hit2_valid(hit_valid[2]),
    .hit3_data(hit_data[3]),
    .hit3_valid(hit_valid[3]),
    .out_data(out_data),
    .out_clk(out_clk),
    .out_valid(out_valid),
    .out_pause(out_pause),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .sync_out(sync_out),
    .flag_lock(flag_lock),
    .flag_alarm(flag_alarm)
  );

  // ---------------------------------------------------------------------------------------------
  // helpers

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic real random_unit();
    return real'(random_word()) / 4294967296.0;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real wrap_signed(real value);
    real reduced;
    reduced = value - TIME_RANGE * $floor(value / TIME_RANGE);
    if (reduced >= HALF_RANGE)
      reduced = reduced - TIME_RANGE;
    return reduced;
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // a is earlier than b when bit 35 of (a - b) is set
  function automatic bit time_before(logic [35:0] a, logic [35:0] b);
    logic [35:0] difference;
    difference = a - b;
    return difference[35];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clocks

  // A run may hold either clock low for a while (core_hold, rd_hold); the clock then resumes its own phase.
  bit core_hold = 1'b0;
  bit rd_hold = 1'b0;
  longint core_edges = 0;

  task automatic run_core_clock();
    real half_low;
    real half_high;
    half_low = $floor(period_ns * 500.0) / 1000.0;
    half_high = period_ns - half_low;
    forever begin
      #(half_low);
      if (!core_hold)
        core_edges++;
      clk_core = !core_hold;
      #(half_high) clk_core = 1'b0;
    end
  endtask

  int rd_cycle = 0;

  task automatic run_rd_clock();
    #(3.3);
    forever begin
      if (!rd_hold) begin
        clk_rd = 1'b1;
        rd_cycle++;
      end
      #(RD_PERIOD_NS / 2.0);
      clk_rd = 1'b0;
      #(RD_PERIOD_NS / 2.0);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // readout chip models
  //
  // Each chip stamps with its own oscillator: its counter is piecewise linear in real time, with
  // a new segment for a step or a restart. A word goes out MS nibble first over 16 readout cycles.

  real chip_ppm [4];
  real chip_lag_ns [4];
  real chip_hit_rate [4];
  real chip_bad_rate [4];
  bit chip_on [4];
  bit chip_markers_on [4];
  bit chip_premarker_hit [4];
  bit chip_manual [4];
  bit chip_lose_after_mark [4];
  bit chip_drop_marker [4];
  real chip_marker_extra_ns [4];
  real chip_marker_swing_ns [4];
  bit chip_swing_next [4];
  real chip_last_word [4];
  int chip_slow [4];
  int chip_slot [4];
  int chip_phase [4];
  int chip_seq [4];
  real segment_start [4][8];
  real segment_value [4][8];
  int segment_count [4];
  int words_sent [4];
  int hits_sent [4];
  int markers_sent [4];
  int bad_sent [4];
  real disorder_ns = 300.0;

  // offered-rate window
  real measure_start = 1.0e30;
  real measure_end = 1.0e30;
  int measure_words = 0;
  int measure_hits = 0;
  int measure_edge_hits = 0;

  // words waiting for their slot (markers, cluster halves, forced words)
  int pending_chip [$];
  real pending_due [$];
  int pending_kind [$];
  real pending_time [$];
  logic [7:0] pending_column [$];
  logic [7:0] pending_row [$];
  logic [63:0] pending_word [$];

  localparam int KIND_HIT = 0;
  localparam int KIND_MARKER = 1;
  localparam int KIND_BAD = 2;
  localparam int KIND_BROKEN = 3;

  function automatic real chip_value(int chip, real t);
    int s;
    s = 0;
    for (int k = 1; k < segment_count[chip]; k++)
      if (t >= segment_start[chip][k])
        s = k;
    return segment_value[chip][s] + (t - segment_start[chip][s]) * CHIP_TICKS_PER_NS * (1.0 + chip_ppm[chip] * 1.0e-6);
  endfunction

  function automatic logic [35:0] chip_stamp(int chip, real t);
    real value;
    value = chip_value(chip, t);
    value = value - TIME_RANGE * $floor(value / TIME_RANGE);
    return 36'(longint'($floor(value)));
  endfunction

  function automatic void chip_setup(int chip, real offset_ticks, real ppm, real lag_ns);
    segment_count[chip] = 1;
    segment_start[chip][0] = 0.0;
    segment_value[chip][0] = offset_ticks;
    chip_ppm[chip] = ppm;
    chip_lag_ns[chip] = lag_ns;
  endfunction

  function automatic void chip_set_counter(int chip, real t, real value);
    int k;
    k = segment_count[chip];
    segment_start[chip][k] = t;
    segment_value[chip][k] = value;
    segment_count[chip] = k + 1;
  endfunction

  function automatic void pending_add(int chip, real due, int kind, real t, logic [7:0] column, logic [7:0] row,
                                      logic [63:0] word);
    pending_chip.push_back(chip);
    pending_due.push_back(due);
    pending_kind.push_back(kind);
    pending_time.push_back(t);
    pending_column.push_back(column);
    pending_row.push_back(row);
    pending_word.push_back(word);
  endfunction

  function automatic void pending_remove(int index);
    pending_chip.delete(index);
    pending_due.delete(index);
    pending_kind.delete(index);
    pending_time.delete(index);
    pending_column.delete(index);
    pending_row.delete(index);
    pending_word.delete(index);
  endfunction

  function automatic void pending_clear(int chip);
    for (int index = pending_chip.size() - 1; index >= 0; index--)
      if (pending_chip[index] == chip)
        pending_remove(index);
  endfunction

  function automatic int pending_backlog(int chip, real due);
    int count;
    count = 0;
    foreach (pending_chip[index])
      if (pending_chip[index] == chip && pending_due[index] <= due)
        count++;
    return count;
  endfunction

  // scoreboard records, one per word that could come out
  int rec_lane [$];
  real rec_true [$];
  real rec_sent [$];
  int rec_epoch [$];
  bit rec_required [$];
  bit rec_checked [$];
  bit rec_done [$];
  bit rec_forbidden [$];
  bit rec_window [$];
  real rec_out [$];
  int rec_next [$];
  int key_head [int];

  // per-lane scoreboard control
  //
  // A lane's hits are required from the first STATUS poll that shows it joined. A poll takes 4.8 us
  // and they follow each other 2 us apart, so this settling margin is at most 7 us after joining;
  // every run gives each lane a deadline to join by, so a lane that never joins fails the run.
  int req_state [4];        // 0 not required, 1 armed (required once seen joined), 2 required
  bit need_leave [4];
  bit expect_stay [4];
  real join_deadline [4];
  real join_time [4];
  bit tolerance_on [4];
  int epoch = 0;

  function automatic int record_key(int lane, logic [7:0] column, logic [7:0] row, logic [9:0] tot);
    logic [1:0] lane_bits;
    lane_bits = lane[1:0];
    return int'({4'h0, lane_bits, column, row, tot});
  endfunction

  function automatic void record_offer(int lane, logic [7:0] column, logic [7:0] row, logic [9:0] tot,
                                       real true_time, real sent_time, bit forbidden);
    int key;
    int index;
    key = record_key(lane, column, row, tot);
    index = rec_lane.size();
    rec_lane.push_back(lane);
    rec_true.push_back(true_time);
    rec_sent.push_back(sent_time);
    rec_epoch.push_back(epoch);
    rec_required.push_back(!forbidden && req_state[lane] == 2);
    rec_checked.push_back(!forbidden && tolerance_on[lane]);
    rec_done.push_back(1'b0);
    rec_forbidden.push_back(forbidden);
    rec_window.push_back(1'b0);
    rec_out.push_back(-1.0);
    rec_next.push_back(key_head.exists(key) ? key_head[key] : -1);
    key_head[key] = index;
  endfunction

  // hits sent lately by a lane may still sit in the chip, so they are not required
  function automatic void exempt_recent(int lane, real since);
    for (int index = rec_lane.size() - 1; index >= 0 && rec_sent[index] >= since; index--)
      if (rec_lane[index] == lane)
        rec_required[index] = 1'b0;
  endfunction

  // hits whose words were sent in a window of every lane
  function automatic void exempt_between(real first, real last);
    for (int index = rec_lane.size() - 1; index >= 0 && rec_sent[index] >= first; index--)
      if (rec_sent[index] <= last)
        rec_required[index] = 1'b0;
  endfunction

  function automatic logic [63:0] make_hit(int chip, real t, logic [7:0] column, logic [7:0] row, real now_ns);
    logic [9:0] tot;
    logic [35:0] stamp;
    tot = chip_seq[chip][9:0];
    chip_seq[chip]++;
    stamp = chip_stamp(chip, t);
    record_offer(chip, column, row, tot, t, now_ns, 1'b0);
    hits_sent[chip]++;
    return {2'b01, column, row, stamp, tot};
  endfunction

  function automatic bit next_word(int chip, real now_ns, output logic [63:0] word);
    int best;
    logic [7:0] column;
    logic [7:0] row;
    logic [1:0] bad_type;
    bit is_hit;
    best = -1;
    is_hit = 1'b0;
    foreach (pending_chip[index])
      if (pending_chip[index] == chip && pending_due[index] <= now_ns)
        if (best < 0 || pending_due[index] < pending_due[best])
          best = index;
    if (best >= 0) begin
      case (pending_kind[best])
        KIND_HIT: begin
          word = make_hit(chip, pending_time[best], pending_column[best], pending_row[best], now_ns);
          is_hit = 1'b1;
        end
        KIND_MARKER: begin
          word = pending_word[best];
          markers_sent[chip]++;
        end
        default: begin
          word = pending_word[best];
          record_offer(chip, word[61:54], word[53:46], word[9:0], pending_time[best], now_ns, 1'b1);
        end
      endcase
      pending_remove(best);
    end else if (chip_bad_rate[chip] > 0.0 && random_unit() < chip_bad_rate[chip]) begin
      bad_type = bad_sent[chip][0] ? 2'b11 : 2'b00;
      word = {random_word(), random_word()};
      word[63:62] = bad_type;
      record_offer(chip, word[61:54], word[53:46], word[9:0], now_ns, now_ns, 1'b1);
      bad_sent[chip]++;
    end else if (chip_hit_rate[chip] > 0.0 && random_unit() < chip_hit_rate[chip]) begin
      column = 8'(1 + random_below(254));
      row = 8'(1 + (chip_seq[chip] / 1024) % 254);
      word = make_hit(chip, now_ns - chip_lag_ns[chip] - random_unit() * disorder_ns, column, row, now_ns);
      is_hit = 1'b1;
    end else begin
      return 1'b0;
    end
    words_sent[chip]++;
    if (now_ns >= measure_start && now_ns < measure_end) begin
      measure_words++;
      if (is_hit)
        measure_hits++;
      if (is_hit && (word[61:54] inside {8'd0, 8'd255} || word[53:46] inside {8'd0, 8'd255}))
        measure_edge_hits++;
    end
    return 1'b1;
  endfunction

  // A chip whose delivery slows leaves word slots empty and falls behind by each of them. Its waiting words,
  // markers included, then go out that much later.
  function automatic void chip_fall_behind(int chip, real step_ns);
    chip_lag_ns[chip] += step_ns;
    foreach (pending_chip[index])
      if (pending_chip[index] == chip)
        pending_due[index] += step_ns;
  endfunction

  task automatic chip_process(int chip);
    logic [63:0] word;
    int nibble;
    nibble = 16;
    forever begin
      @(posedge clk_rd);
      #(4.0);
      if (chip_manual[chip]) begin
        nibble = 16;
        continue;
      end
      if (nibble >= 16 && ((rd_cycle + 16 - chip_phase[chip]) % 16) == 0) begin
        chip_slot[chip]++;
        if (chip_slow[chip] > 1 && (chip_slot[chip] % chip_slow[chip]) != 0)
          chip_fall_behind(chip, WORD_NS);
        else if (chip_on[chip] && next_word(chip, $realtime - 4.0, word)) begin
          nibble = 0;
          chip_last_word[chip] = $realtime - 4.0;
        end
      end
      if (nibble < 16) begin
        hit_data[chip] = word[63 - 4 * nibble -: 4];
        hit_valid[chip] = (nibble == 0);
        nibble++;
      end else begin
        hit_data[chip] = 4'h0;
        hit_valid[chip] = 1'b0;
      end
    end
  endtask

  // forced words for the error cases
  function automatic void send_bad(int chip, logic [1:0] bad_type);
    logic [63:0] word;
    word = {random_word(), random_word()};
    word[63:62] = bad_type;
    pending_add(chip, $realtime, KIND_BAD, $realtime, 8'h0, 8'h0, word);
  endfunction

  function automatic void send_broken(int chip, int time_bit);
    logic [63:0] word;
    logic [9:0] tot;
    real t;
    t = $realtime - chip_lag_ns[chip];
    tot = chip_seq[chip][9:0];
    chip_seq[chip]++;
    word = {2'b01, 8'(1 + random_below(254)), 8'(1 + random_below(254)), chip_stamp(chip, t), tot};
    word[10 + time_bit] = !word[10 + time_bit];
    pending_add(chip, $realtime, KIND_BROKEN, t, 8'h0, 8'h0, word);
  endfunction

  // edge clusters
  //
  // Facing edge pixels are hit at the same true time. Edges 0|1 and 2|3 are served on even word
  // slots, 0/2 and 1/3 on odd ones, so every chip gets at most one cluster half per slot.
  real cluster_rate [4];
  real corner_rate = 0.0;
  bit cluster_dense = 1'b0;
  bit cluster_every_slot = 1'b0;
  int cluster_count = 0;

  // A cluster is left out while either chip would have two words waiting when its half falls due. By
  // default every half still to be sent counts, those for later slots too, which holds a run to about
  // two clusters per chip in each lag (5 us). With cluster_every_slot the chip's slots until then are
  // taken off, so a rate of 1 fills every slot that a marker leaves free.
  function automatic int cluster_backlog(int chip, real t);
    int backlog;
    backlog = pending_backlog(chip, t + chip_lag_ns[chip]);
    if (cluster_every_slot)
      backlog -= int'($floor(chip_lag_ns[chip] / WORD_NS));
    return backlog;
  endfunction

  function automatic void post_half(int chip, real t, logic [7:0] column, logic [7:0] row);
    if (chip_on[chip] && chip_hit_rate[chip] > 0.0)
      pending_add(chip, t + chip_lag_ns[chip], KIND_HIT, t, column, row, 64'h0);
  endfunction

  function automatic void post_cluster(int edge_index, real t);
    int first;
    int second;
    logic [7:0] position;
    case (edge_index)
      0: begin first = 0; second = 1; end
      1: begin first = 2; second = 3; end
      2: begin first = 0; second = 2; end
      default: begin first = 1; second = 3; end
    endcase
    if (cluster_backlog(first, t) >= 2 || cluster_backlog(second, t) >= 2)
      return;
    if (cluster_dense)
      position = 8'((cluster_count % 8) * 29 + 3);
    else
      position = 8'(random_below(256));
    cluster_count++;
    if (edge_index < 2) begin
      post_half(first, t, 8'd255, position);
      post_half(second, t, 8'd0, position);
    end else begin
      post_half(first, t, position, 8'd0);
      post_half(second, t, position, 8'd255);
    end
  endfunction

  function automatic void post_corner(real t);
    for (int chip = 0; chip < 4; chip++)
      if (pending_backlog(chip, t + chip_lag_ns[chip]) >= 2)
        return;
    post_half(0, t, 8'd255, 8'd0);
    post_half(1, t, 8'd0, 8'd0);
    post_half(2, t, 8'd255, 8'd255);
    post_half(3, t, 8'd0, 8'd255);
  endfunction

  task automatic cluster_process();
    int slot;
    forever begin
      @(posedge clk_rd);
      if ((rd_cycle % 16) == 8) begin
        slot = rd_cycle / 16;
        if (corner_rate > 0.0 && random_unit() < corner_rate) begin
          post_corner($realtime);
        end else begin
          for (int edge_index = 0; edge_index < 4; edge_index++)
            if (((edge_index < 2) == (slot % 2 == 0)) && cluster_rate[edge_index] > 0.0
                && random_unit() < cluster_rate[edge_index])
              post_cluster(edge_index, $realtime);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // sync pulses: markers and the schedule check
  //
  // Pulses come every 4096 core cycles; a marked one is 16 readout cycles late. The launch crosses
  // from the core into the readout domain, so a pulse may move by one readout cycle (25 ns allowed).

  real sync_base;
  int sync_index;
  bit sync_fresh = 1'b1;
  bit sync_resync = 1'b0;
  int sync_last_marked;
  real sync_last_time = -1.0;
  real sync_rise_time = -1.0;
  int sync_pulses = 0;
  int sync_marked = 0;
  bit sync_now_marked = 1'b0;

  // A readout reset keeps the schedule but may swallow the one pulse due while it runs.
  real sync_gap_start = 1.0e30;
  real sync_gap_end = -1.0e30;

  // A schedule that starts after a reset of the time base holds its first mark for reset_mark_wait periods,
  // and one that starts for another reason (test mode) sets sync_time_kept first. sync_marked_pulse is the
  // count of pulses at the last mark, over every schedule.
  int sync_first_mark = 0;
  bit sync_time_kept = 1'b0;
  int sync_marked_pulse = -1000;

  function automatic void sync_restart(real t);
    sync_base = t;
    sync_index = 0;
    sync_last_marked = -100;
    sync_first_mark = sync_time_kept ? 0 : reset_mark_wait;
    sync_time_kept = 1'b0;
  endfunction

  function automatic void sync_check(real t);
    int k;
    real residual;
    bit shape_ok;
    bit marked;
    sync_pulses++;
    sync_now_marked = 1'b0;
    if (sync_fresh) begin
      sync_restart(t);
      sync_fresh = 1'b0;
      return;
    end
    k = int'($floor((t - sync_base) / sync_period_ns + 0.5));
    residual = t - sync_base - real'(k) * sync_period_ns;
    if (k == 1 && sync_index == 0 && magnitude(residual + MARK_DELAY_NS) <= 25.0) begin
      // the first pulse of the schedule was a marked one
      sync_base = sync_base - MARK_DELAY_NS;
      residual = residual + MARK_DELAY_NS;
      sync_last_marked = 0;
      sync_marked_pulse = sync_pulses - 1;
      if (sync_first_mark > 1)
        fail($sformatf("first sync pulse after a reset of the time base marked, no mark before period %0d expected",
                       sync_first_mark - 1));
    end
    marked = magnitude(residual - MARK_DELAY_NS) <= 25.0;
    shape_ok = magnitude(residual) <= 25.0 || marked;
    if (shape_ok && k >= sync_index + 2 && sync_base + real'(sync_index + 1) * sync_period_ns >= sync_gap_start
        && sync_base + real'(k - 1) * sync_period_ns <= sync_gap_end) begin
      if (k == sync_index + 2)
        note($sformatf("sync pulse of period %0d missing, it was due in the readout reset", k - 1));
      else
        note($sformatf("sync pulses of periods %0d to %0d missing, they were due in the readout reset", sync_index + 1,
                       k - 1));
      sync_gap_end = -1.0e30;
      sync_index = k - 1;
    end
    if (shape_ok && k == sync_index + 1) begin
      if (marked) begin
        sync_marked++;
        sync_now_marked = 1'b1;
        note($sformatf("marked sync pulse, period %0d of this schedule", k));
        if (k - sync_last_marked < mark_spacing)
          fail($sformatf("marked sync pulses only %0d periods apart", k - sync_last_marked));
        if (sync_last_marked < 0 && k < sync_first_mark - 1)
          fail($sformatf("marked sync pulse in period %0d after a reset of the time base, none before %0d expected", k,
                         sync_first_mark - 1));
        sync_last_marked = k;
        sync_marked_pulse = sync_pulses;
      end
      sync_index = k;
    end else if (sync_resync) begin
      note("sync schedule restarted after reset");
      sync_restart(t);
      sync_resync = 1'b0;
    end else begin
      fail($sformatf("sync pulse out of schedule: %0.1f ns after the previous, period %0.1f ns, slot %0d after %0d",
                     t - sync_last_time, sync_period_ns, k, sync_index));
      sync_base = t;
      sync_index = 0;
    end
  endfunction

  always @(posedge sync_out) begin
    real t;
    logic [35:0] stamp;
    real due;
    t = $realtime;
    sync_rise_time = t;
    if (test_mode === 1'b1) begin
      // scan output in test mode
    end else if (t < 1.0) begin
      // power-up value of the output register, before reset has acted
    end else if (rst_n !== 1'b1)
      fail("sync pulse while rst_n is low");
    else begin
      sync_check(t);
      sync_last_time = t;
      for (int chip = 0; chip < 4; chip++)
        if (chip_drop_marker[chip]) begin
          chip_drop_marker[chip] = 1'b0;
          note($sformatf("chip %0d loses its marker of this pulse", chip));
        end else if (chip_on[chip] && chip_markers_on[chip]) begin
          // the chip samples the pulse on its next readout edge
          stamp = chip_stamp(chip, t + RD_PERIOD_NS);
          due = t + RD_PERIOD_NS + chip_lag_ns[chip] + chip_marker_extra_ns[chip];
          // every other marker comes later by the chip's swing
          if (chip_swing_next[chip])
            due += chip_marker_swing_ns[chip];
          chip_swing_next[chip] = !chip_swing_next[chip];
          if (chip_premarker_hit[chip])
            pending_add(chip, due - 0.001, KIND_HIT, t + RD_PERIOD_NS - 40.0,
                        8'(1 + random_below(254)), 8'(1 + random_below(254)), 64'h0);
          pending_add(chip, due, KIND_MARKER, t + RD_PERIOD_NS, 8'h0, 8'h0, {2'b10, 16'h0, stamp, 10'h0});
          chip_marker_extra_ns[chip] = 0.0;
          if (sync_now_marked && chip_lose_after_mark[chip]) begin
            chip_lose_after_mark[chip] = 1'b0;
            chip_drop_marker[chip] = 1'b1;
          end
        end
    end
  end

  always @(negedge sync_out) begin
    if (test_mode !== 1'b1 && rst_n === 1'b1 && sync_rise_time >= 0.0 && magnitude($realtime - sync_rise_time - RD_PERIOD_NS) > 0.5)
      fail($sformatf("sync pulse %0.1f ns wide", $realtime - sync_rise_time));
  end

  always @(negedge rst_n) begin
    sync_fresh = 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // output port: forwarded clock, phase of the data, hit assembly

  real out_clk_last_edge = -1.0;
  real out_clk_last_rise = -1.0e9;
  real out_clk_last_fall = -1.0e9;
  real rst_low_time = -1.0e9;

  // A scan shift moves random bits through the port's own flops, so the port checks rest until rst_n.
  bit scan_shifting = 1'b0;

  always @(negedge rst_n) rst_low_time = $realtime;

  always @(out_clk) begin
    real t;
    t = $realtime;
    if (rst_n === 1'b1 && !scan_shifting && out_clk_last_edge >= 0.0 && rst_low_time < out_clk_last_edge
        && t - out_clk_last_edge < period_ns - 0.01)
      fail($sformatf("out_clk phase of %0.3f ns", t - out_clk_last_edge));
    out_clk_last_edge = t;
    if (out_clk === 1'b1)
      out_clk_last_rise = t;
    else
      out_clk_last_fall = t;
  end

  // Output words change with the falling out_clk only; while out_clk is stopped (reset) a change is harmless.
  always @(out_data or out_valid) begin
    real t;
    t = $realtime;
    #(0.001);
    if (rst_n === 1'b1 && !scan_shifting && t > 1000.0 && out_clk_last_fall != t
        && (t - out_clk_last_rise < 1.5 * period_ns || t - out_clk_last_fall < 1.5 * period_ns))
      fail("out_data or out_valid changed off the falling out_clk phase");
  end

  int out_words = 0;
  int new_base_epoch = -1;
  real new_base_first [4];
  real new_base_time;
  real new_base_step;
  real new_base_offset;
  real new_base_difference [$];
  int new_base_lane [$];
  bit rejoin_watch = 1'b0;
  bit rejoin_seen [4];
  logic [35:0] rejoin_first [4];
  logic [63:0] out_assembly;
  real out_hit_start;
  real pause_rise_time = -1.0;
  int hits_after_pause = 0;
  bit output_quiet = 1'b0;
  int received_total = 0;
  int received_lane [4];
  real hit_start_times [$];

  always @(posedge out_pause) begin
    pause_rise_time = $realtime;
    hits_after_pause = 0;
  end

  always @(negedge rst_n) out_words = 0;

  always @(posedge out_clk) begin
    if (rst_n === 1'b1 && !scan_shifting) begin
      if (out_valid === 1'b1) begin
        if (out_words != 0)
          fail($sformatf("output hit cut after %0d words", out_words));
        if (output_quiet)
          fail("output hit while the data path must be quiet");
        if (out_pause === 1'b1 && out_clk_last_fall > pause_rise_time) begin
          hits_after_pause++;
          if (hits_after_pause > 2)
            fail("more than 2 hits sent after out_pause rose");
        end
        out_assembly = {48'h0, out_data};
        out_words = 1;
        out_hit_start = $realtime;
      end else if (out_valid !== 1'b0) begin
        fail("out_valid unknown");
      end else if (out_words > 0) begin
        out_assembly = {out_assembly[47:0], out_data};
        out_words++;
        if (out_words == 4) begin
          out_words = 0;
          receive_hit(out_assembly, out_hit_start);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // scoreboard

  real epoch_offset [64];
  bit epoch_fitted [64];
  real fit_value [$];
  int fit_index [$];

  // A lane left out of the fit has its hits checked once the time base is fitted on the others.
  bit fit_lane [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  real held_value [$];
  int held_index [$];
  bit have_last = 1'b0;
  logic [35:0] last_corrected;
  logic [3:0] equal_lanes = 4'h0;
  int equal_times = 0;
  int last_epoch;
  int hits_misordered = 0;
  int unknown_hits = 0;
  int time_errors = 0;
  bit wrap_seen = 1'b0;
  real worst_deviation [4];
  real worst_latency [4];
  int step_lane = -1;
  real step_time = 1.0e30;
  real step_until = 1.0e30;
  real step_last = 0.0;
  real step_worst = 0.0;
  real record_hit_time = -1.0;

  function automatic void check_deviation(int index, real difference);
    real deviation;
    int lane;
    lane = rec_lane[index];
    deviation = wrap_signed(difference - epoch_offset[rec_epoch[index]]);
    if (magnitude(deviation) > worst_deviation[lane])
      worst_deviation[lane] = magnitude(deviation);
    if (magnitude(deviation) > TIME_TOLERANCE) begin
      time_errors++;
      if (time_errors <= 10)
        fail($sformatf("lane %0d hit sent at %0.1f ns: corrected time %0.1f ticks from its true time",
                       lane, rec_sent[index], deviation));
    end
  endfunction

  function automatic real median(real values [$]);
    real sorted [$];
    int position;
    foreach (values[k]) begin
      position = sorted.size();
      for (int j = 0; j < sorted.size(); j++)
        if (values[k] < sorted[j]) begin
          position = j;
          break;
        end
      sorted.insert(position, values[k]);
    end
    return sorted[sorted.size() / 2];
  endfunction

  function automatic void fit_epoch(int which);
    epoch_offset[which] = median(fit_value);
    epoch_fitted[which] = 1'b1;
    note($sformatf("time base %0d: corrected time = true core time plus %0.1f ticks", which, epoch_offset[which]));
    foreach (fit_index[k])
      check_deviation(fit_index[k], fit_value[k]);
    foreach (held_index[k])
      check_deviation(held_index[k], held_value[k]);
    fit_value.delete();
    fit_index.delete();
    held_value.delete();
    held_index.delete();
  endfunction

  function automatic void receive_hit(logic [63:0] word, real start_time);
    int lane;
    int key;
    int index;
    int best;
    real score;
    real best_score;
    real difference;
    logic [35:0] corrected;
    int which;
    lane = int'(word[63:62]);
    corrected = word[45:10];
    received_total++;
    received_lane[lane]++;
    if (rejoin_watch && !rejoin_seen[lane]) begin
      rejoin_seen[lane] = 1'b1;
      rejoin_first[lane] = corrected;
    end
    hit_start_times.push_back(start_time);
    key = record_key(lane, word[61:54], word[53:46], word[9:0]);
    best = -1;
    best_score = 1.0e30;
    index = key_head.exists(key) ? key_head[key] : -1;
    while (index >= 0) begin
      if (!rec_done[index]) begin
        if (epoch_fitted[rec_epoch[index]])
          score = magnitude(wrap_signed(real'(corrected) - rec_true[index] * core_ticks_per_ns - epoch_offset[rec_epoch[index]]));
        else
          score = rec_true[index];
        // a word that must be dropped matches only when nothing else does
        if (rec_forbidden[index])
          score = score + 1.0e20;
        if (score < best_score) begin
          best_score = score;
          best = index;
        end
      end
      index = rec_next[index];
    end

    // order against the previous hit of the same time base
    which = (best >= 0) ? rec_epoch[best] : epoch;
    if (have_last && which == last_epoch) begin
      if (time_before(corrected, last_corrected)) begin
        hits_misordered++;
        if (hits_misordered <= 10)
          fail($sformatf("lane %0d hit at %09h sent after a hit at %09h", lane, corrected, last_corrected));
      end else if (corrected == last_corrected) begin
        // An empty lane whose horizon equals a head lets that head go, and the lane may then send a hit of
        // the same time. Only a lane that has not yet sent at this time must not follow a higher lane.
        equal_times++;
        if (!equal_lanes[lane] && (equal_lanes >> (lane + 1)) != 4'h0)
          fail($sformatf("lane %0d hit at %09h sent after a hit of a higher lane of the same time", lane, corrected));
      end else if (corrected < last_corrected) begin
        wrap_seen = 1'b1;
      end
    end
    if (!have_last || which != last_epoch || corrected != last_corrected)
      equal_lanes = 4'h0;
    equal_lanes[lane] = 1'b1;
    have_last = 1'b1;
    last_corrected = corrected;
    last_epoch = which;

    if (best < 0) begin
      unknown_hits++;
      if (unknown_hits <= 10)
        fail($sformatf("output hit %016h was never offered or came out twice", word));
      return;
    end
    rec_done[best] = 1'b1;
    rec_out[best] = start_time;
    if (rec_epoch[best] == new_base_epoch && new_base_first[lane] < 0.0)
      new_base_first[lane] = start_time;
    if (start_time - rec_sent[best] > worst_latency[lane])
      worst_latency[lane] = start_time - rec_sent[best];
    if (verbose && (received_total % 100) == 0)
      note($sformatf("output %0d: lane %0d, %0.1f us after its word was sent", received_total, lane,
                     (start_time - rec_sent[best]) / 1000.0));
    if (rec_forbidden[best]) begin
      fail($sformatf("lane %0d word that must be dropped came out: %016h", lane, word));
      return;
    end
    difference = wrap_signed(real'(corrected) - rec_true[best] * core_ticks_per_ns);
    if (lane == step_lane && !rec_checked[best] && epoch_fitted[which] && rec_true[best] > step_time
        && rec_true[best] < step_until) begin
      step_last = wrap_signed(difference - epoch_offset[which]);
      if (magnitude(step_last) > step_worst)
        step_worst = magnitude(step_last);
    end
    if (!rec_checked[best])
      return;
    if (which == new_base_epoch) begin
      new_base_difference.push_back(difference);
      new_base_lane.push_back(lane);
    end
    if (epoch_fitted[which]) begin
      check_deviation(best, difference);
    end else if (!fit_lane[lane]) begin
      held_value.push_back(difference);
      held_index.push_back(best);
    end else begin
      fit_value.push_back(difference);
      fit_index.push_back(best);
      if (fit_value.size() >= FIT_SAMPLES)
        fit_epoch(which);
    end
  endfunction

  // time base changes (resets, TIMEBASE writes)
  function automatic void new_epoch();
    if (fit_value.size() > 0)
      fit_epoch(epoch);
    held_value.delete();
    held_index.delete();
    epoch++;
  endfunction

  int lost_total = 0;
  int lost_lane [4];

  function automatic void count_lost(real cutoff);
    lost_total = 0;
    for (int lane = 0; lane < 4; lane++)
      lost_lane[lane] = 0;
    foreach (rec_lane[index])
      if (rec_required[index] && !rec_done[index] && rec_sent[index] <= cutoff) begin
        lost_total++;
        lost_lane[rec_lane[index]]++;
        if (lost_total <= 8 || verbose)
          fail($sformatf("lane %0d hit sent at %0.1f ns (true %0.1f ns) never came out", rec_lane[index],
                         rec_sent[index], rec_true[index]));
      end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // SPI host, mode 0

  bit spi_busy = 1'b0;

  task automatic spi_lock();
    while (spi_busy)
      #(50.0);
    spi_busy = 1'b1;
  endtask

  task automatic spi_unlock();
    spi_busy = 1'b0;
  endtask

  // MISO is sampled just before the rising edge on which the target launches the next bit. A run may place
  // rising edge number spi_wait_bit + 1 of the next frame 2 ns after core edge spi_wait_edge, with spi_sclk
  // held low until then.
  int spi_wait_bit = -1;
  longint spi_wait_edge = 0;

  task automatic spi_frame(input logic [63:0] transmit, input int bits, input int stop_after, output logic [63:0] receive);
    int wait_bit;
    wait_bit = spi_wait_bit;
    spi_wait_bit = -1;
    receive = 64'h0;
    spi_cs_n = 1'b0;
    spi_mosi = transmit[bits - 1];
    #(SPI_HALF_NS);
    for (int b = 0; b < bits; b++) begin
      if (b == stop_after)
        break;
      if (b == wait_bit) begin
        if (core_edges >= spi_wait_edge)
          fail($sformatf("SPI edge %0d due at core edge %0d, already at %0d", b + 1, spi_wait_edge, core_edges));
        while (core_edges < spi_wait_edge)
          @(posedge clk_core);
        #(2.0);
      end
      receive = {receive[62:0], spi_miso};
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (b + 1 < bits)
        spi_mosi = transmit[bits - 2 - b];
      else
        spi_mosi = 1'b0;
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  task automatic spi_write_frame(logic [6:0] address, logic [31:0] data, int extra_bits, int stop_after);
    logic [63:0] receive;
    spi_frame({24'h0, 1'b0, address, data} << extra_bits, 40 + extra_bits, stop_after, receive);
    if (receive !== 64'h0)
      fail($sformatf("MISO not 0 during a write frame: %h", receive));
  endtask

  // A write frame that rst_n cuts after the given number of edges. The host clocks on to the 40th edge
  // with spi_cs_n still low, and nothing of the frame may take effect.
  task automatic spi_write_cut_by_reset(logic [6:0] address, logic [31:0] data, int cut_after);
    logic [39:0] frame;
    frame = {1'b0, address, data};
    spi_cs_n = 1'b0;
    spi_mosi = frame[39];
    #(SPI_HALF_NS);
    for (int b = 0; b < 40; b++) begin
      if (b == cut_after) begin
        #(real'(random_below(300)) + 0.37);
        rst_n = 1'b0;
        #(400.0);
        rst_n = 1'b1;
        #(SPI_HALF_NS);
      end
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = (b < 39) ? frame[38 - b] : 1'b0;
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    #(100.0);
  endtask

  task automatic spi_write(logic [6:0] address, logic [31:0] data);
    spi_lock();
    spi_write_frame(address, data, 0, -1);
    #(100.0);
    spi_unlock();
  endtask

  task automatic spi_read_frame(logic [6:0] address, int extra_bits, int stop_after, output logic [31:0] data);
    logic [63:0] receive;
    spi_frame({16'h0, 1'b1, address, 40'h0} << extra_bits, 48 + extra_bits, stop_after, receive);
    if (extra_bits > 0 && (receive << (64 - extra_bits)) !== 64'h0)
      fail("MISO not 0 after read data");
    receive = receive >> extra_bits;
    if (receive[63:32] !== 32'h0)
      fail($sformatf("MISO not 0 outside read data: %h", receive));
    data = receive[31:0];
    if ($isunknown(data))
      fail($sformatf("read of register %02h gave unknown bits", address));
  endtask

  task automatic spi_read(logic [6:0] address, output logic [31:0] data);
    spi_lock();
    spi_read_frame(address, 0, -1, data);
    #(100.0);
    spi_unlock();
  endtask

  task automatic expect_register(logic [6:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    spi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------------------------
  // status polling decides from when a lane's hits are required

  bit poll_on = 1'b0;
  logic [31:0] last_status = 32'h0;
  real last_status_time = 0.0;

  function automatic void apply_status(logic [31:0] status);
    bit joined;
    last_status = status;
    last_status_time = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      joined = status[4 + lane];
      if (req_state[lane] == 1) begin
        if (need_leave[lane]) begin
          if (!joined)
            need_leave[lane] = 1'b0;
        end else if (joined) begin
          req_state[lane] = 2;
          join_time[lane] = $realtime;
          note($sformatf("lane %0d joined", lane));
        end
        if (req_state[lane] == 1 && $realtime > join_deadline[lane]) begin
          fail($sformatf("lane %0d did not join in time (status %08h)", lane, status));
          join_deadline[lane] = 1.0e30;
        end
      end else if (req_state[lane] == 2 && !joined) begin
        if (expect_stay[lane])
          fail($sformatf("lane %0d left the merge (status %08h)", lane, status));
        req_state[lane] = 0;
      end
    end
  endfunction

  task automatic poll_process();
    logic [31:0] status;
    forever begin
      if (poll_on) begin
        spi_read(REG_STATUS, status);
        if (poll_on)
          apply_status(status);
        #(2000.0);
      end else begin
        #(1000.0);
      end
    end
  endtask

  function automatic void arm_lane(int lane, bit leave_first, real timeout_ns);
    req_state[lane] = 1;
    need_leave[lane] = leave_first;
    join_deadline[lane] = $realtime + timeout_ns;
  endfunction

  function automatic void disarm_lane(int lane, real exempt_ns);
    req_state[lane] = 0;
    expect_stay[lane] = 1'b0;
    exempt_recent(lane, $realtime - exempt_ns);
  endfunction

  task automatic wait_joined(logic [3:0] mask, real timeout_ns);
    real deadline;
    bit all;
    deadline = $realtime + timeout_ns;
    forever begin
      all = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        if (mask[lane] && req_state[lane] != 2)
          all = 1'b0;
      if (all)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("lanes %b not all joined after %0.1f us", mask, timeout_ns / 1000.0));
        return;
      end
      #(1000.0);
    end
  endtask

  task automatic wait_status(int bit_index, bit value, real timeout_ns, output bit reached);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    reached = 1'b0;
    while ($realtime < deadline) begin
      spi_read(REG_STATUS, status);
      apply_status(status);
      if (status[bit_index] == value) begin
        reached = 1'b1;
        return;
      end
      #(1000.0);
    end
  endtask

  function automatic void stay_all(logic [3:0] mask);
    for (int lane = 0; lane < 4; lane++)
      expect_stay[lane] = mask[lane];
  endfunction

  // ---------------------------------------------------------------------------------------------
  // run frame

  function automatic void default_chips();
    for (int chip = 0; chip < 4; chip++) begin
      chip_setup(chip, real'(random_word()) * 16.0 + real'(random_below(16)), 0.0, 5000.0);
      chip_hit_rate[chip] = 1.0;
      chip_bad_rate[chip] = 0.0;
      chip_on[chip] = 1'b1;
      chip_markers_on[chip] = 1'b1;
      chip_premarker_hit[chip] = 1'b0;
      chip_manual[chip] = 1'b0;
      chip_lose_after_mark[chip] = 1'b0;
      chip_drop_marker[chip] = 1'b0;
      chip_marker_extra_ns[chip] = 0.0;
      chip_marker_swing_ns[chip] = 0.0;
      chip_swing_next[chip] = 1'b0;
      chip_last_word[chip] = 0.0;
      chip_slow[chip] = 0;
      chip_slot[chip] = 0;
      chip_phase[chip] = 0;
      chip_seq[chip] = random_below(1024);
      cluster_rate[chip] = 0.0;
      req_state[chip] = 0;
      tolerance_on[chip] = 1'b1;
      worst_deviation[chip] = 0.0;
      need_leave[chip] = 1'b0;
      expect_stay[chip] = 1'b0;
      join_deadline[chip] = 1.0e30;
      words_sent[chip] = 0;
      hits_sent[chip] = 0;
      markers_sent[chip] = 0;
      bad_sent[chip] = 0;
      worst_latency[chip] = 0.0;
      received_lane[chip] = 0;
      hit_data[chip] = 4'h0;
      hit_valid[chip] = 1'b0;
    end
  endfunction

  task automatic start_bench();
    fork
      run_core_clock();
      run_rd_clock();
      chip_process(0);
      chip_process(1);
      chip_process(2);
      chip_process(3);
      cluster_process();
      poll_process();
    join_none
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
  endtask

  function automatic void arm_all(logic [3:0] mask, real timeout_ns);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane])
        arm_lane(lane, 1'b0, timeout_ns);
  endfunction

  real cutoff_time = 1.0e30;

  function automatic int open_records(real cutoff);
    int count;
    count = 0;
    foreach (rec_lane[index])
      if (rec_required[index] && !rec_done[index] && rec_sent[index] <= cutoff)
        count++;
    return count;
  endfunction

  // Hits sent up to now must come out. The chips then send markers only, so the lanes' horizons
  // move once a period and any backlog drains at the full output rate; the wait ends when nothing
  // required is outstanding, or after the time limit given.
  task automatic drain_and_check(real limit_ns);
    real deadline;
    cutoff_time = $realtime;
    for (int chip = 0; chip < 4; chip++) begin
      chip_hit_rate[chip] = 0.0;
      cluster_rate[chip] = 0.0;
    end
    corner_rate = 0.0;
    deadline = $realtime + limit_ns;
    while (open_records(cutoff_time) > 0 && $realtime < deadline)
      #(5000.0);
    #(5000.0);
    poll_on = 1'b0;
    spi_lock();
    spi_unlock();
    count_lost(cutoff_time);
    if (fit_value.size() > 0)
      fit_epoch(epoch);
    for (int lane = 0; lane < 4; lane++)
      note($sformatf("lane %0d: %0d hits sent, %0d received, %0d lost, worst time error %0.1f ticks, latency %0.1f us",
                     lane, hits_sent[lane], received_lane[lane], lost_lane[lane], worst_deviation[lane],
                     worst_latency[lane] / 1000.0));
    if ($realtime - sync_last_time > sync_period_ns + 400.0)
      fail("sync pulses stopped");
  endtask

  task automatic end_run();
    note($sformatf("%0d sync pulses (%0d marked), %0d hits received, %0d after one of the same time, %0d errors",
                   sync_pulses, sync_marked, received_total, equal_times, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic read_counter(logic [6:0] address, output logic [31:0] value);
    spi_read(address, value);
  endtask

  function automatic real rd_slot_boundary(real t);
    return 3.3 + $ceil((t - 3.3) / WORD_NS) * WORD_NS;
  endfunction


  // ---------------------------------------------------------------------------------------------
  // checks at known moments

  task automatic wait_sync();
    @(posedge sync_out);
    #(1.0);
  endtask

  // The flags pass two clk_rd flops, so they are sampled a little after the state that sets them.
  task automatic expect_flags(bit lock, bit alarm, string moment);
    #(200.0);
    if (flag_lock !== lock || flag_alarm !== alarm)
      fail($sformatf("%s: flag_lock %b flag_alarm %b, expected %b %b", moment, flag_lock, flag_alarm, lock, alarm));
  endtask

  // every lane locked and joined, nothing joining or acquiring, no alarm, no BIST or reset running
  task automatic expect_steady(string moment);
    logic [31:0] value;
    spi_read(REG_STATUS, value);
    if (value[20:0] !== 21'h0000FF && !(value[20:0] === 21'h0C00FF && bist_seen))
      fail($sformatf("%s: STATUS %08h with every lane joined", moment, value));
    expect_flags(1'b1, 1'b0, moment);
  endtask

  bit bist_seen = 1'b0;

  // The first mark after a core reset waits mark_spacing periods, and lanes lock at the marker after it, so no hit
  // may start before mark_spacing + 1 periods. A hit may still start on the port while the request reaches the
  // reset controller, so the count begins 1 us after the request.
  task automatic expect_first_hit_after_reset(real request_time, string moment);
    real first;
    first = -1.0;
    foreach (hit_start_times[index])
      if (first < 0.0 && hit_start_times[index] > request_time + 1000.0)
        first = hit_start_times[index];
    if (first < 0.0)
      fail($sformatf("%s: no hit after the core reset", moment));
    else if (first < request_time + real'(mark_spacing + 1) * sync_period_ns)
      fail($sformatf("%s: first hit %0.1f us after the core reset, none before %0d periods (%0.1f us) expected", moment,
                     (first - request_time) / 1000.0, mark_spacing + 1,
                     real'(mark_spacing + 1) * sync_period_ns / 1000.0));
    else
      note($sformatf("%s: first hit %0.1f us after the core reset", moment, (first - request_time) / 1000.0));
  endtask

  // Offset, rate and residual of a locked lane against the chip model. The rate corrects the chip's
  // ppm and the core's own 86 ppm against 2.56 ticks per ns; a residual update moves it by up to
  // 2^ki_shift per tick of residual, so 200 ppm are allowed. The offset is taken at the anchor, up to
  // two periods back, where the two scales part by 0.05 ticks per ppm and period at most.
  task automatic check_estimates(int lane, string moment);
    logic [31:0] value;
    real expected;
    real difference;
    real now;
    spi_read(REG_RATE + lane, value);
    expected = (core_ticks_per_ns / CHIP_TICKS_PER_NS / (1.0 + chip_ppm[lane] * 1.0e-6) - 1.0) * 4294967296.0;
    if (magnitude(real'($signed(value)) - expected) > 200.0 * 4294.97)
      fail($sformatf("%s: lane %0d RATE %0d, %0.0f expected for %0.1f ppm", moment, lane, $signed(value), expected,
                     chip_ppm[lane]));
    spi_read(REG_RESIDUAL + lane, value);
    if (value[31:16] !== {16{value[15]}})
      fail($sformatf("%s: lane %0d RESIDUAL %08h not sign-extended", moment, lane, value));
    if (magnitude(real'($signed(value))) > 200.0)
      fail($sformatf("%s: lane %0d RESIDUAL %0d ticks in steady tracking", moment, lane, $signed(value)));
    if (epoch_fitted[epoch]) begin
      spi_read(REG_OFFSET + lane, value);
      now = $realtime;
      expected = now * core_ticks_per_ns + epoch_offset[epoch] - chip_value(lane, now);
      difference = real'(value) - expected;
      difference = difference - 4294967296.0 * $floor(difference / 4294967296.0 + 0.5);
      if (magnitude(difference) > 300.0)
        fail($sformatf("%s: lane %0d OFFSET %08h, %0.0f ticks from the chip model", moment, lane, value, difference));
    end
  endtask

  // a word built here, recorded as one that must never come out
  function automatic void send_dropped_hit(int chip, real t, real due);
    logic [63:0] word;
    logic [9:0] tot;
    tot = chip_seq[chip][9:0];
    chip_seq[chip]++;
    word = {2'b01, 8'(1 + random_below(254)), 8'(1 + random_below(254)), chip_stamp(chip, t), tot};
    pending_add(chip, due, KIND_BROKEN, t, 8'h0, 8'h0, word);
  endfunction

  // a marker of the last sync pulse with its stamp moved by the given ticks
  function automatic void send_moved_marker(int chip, longint shift_ticks);
    logic [35:0] stamp;
    stamp = chip_stamp(chip, sync_last_time + RD_PERIOD_NS) + 36'(shift_ticks);
    pending_add(chip, $realtime, KIND_MARKER, $realtime, 8'h0, 8'h0, {2'b10, 16'h0, stamp, 10'h0});
  endfunction

  // an edge hit at a given pixel, late enough for its sorter to drop it, recorded as one that must never come out
  function automatic void send_late_edge_hit(int chip, real t, logic [7:0] column, logic [7:0] row);
    logic [63:0] word;
    logic [9:0] tot;
    tot = chip_seq[chip][9:0];
    chip_seq[chip]++;
    word = {2'b01, column, row, chip_stamp(chip, t), tot};
    pending_add(chip, $realtime, KIND_BROKEN, t, 8'h0, 8'h0, word);
  endfunction

  // a true time on the corrected scale of the present time base
  function automatic logic [35:0] corrected_scale(real t);
    real value;
    value = t * core_ticks_per_ns + epoch_offset[epoch];
    value = value - TIME_RANGE * $floor(value / TIME_RANGE);
    return 36'(longint'($floor(value)));
  endfunction

  // one word on a port by hand, nibble by nibble on clk_rd (cut_at < 16 starts nothing after that nibble)
  task automatic drive_word(int chip, logic [63:0] word, int nibbles);
    for (int k = 0; k < nibbles; k++) begin
      hit_data[chip] = word[63 - 4 * k -: 4];
      hit_valid[chip] = (k == 0);
      @(posedge clk_rd);
      #(4.0);
    end
    hit_data[chip] = 4'h0;
    hit_valid[chip] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs

  // Peak workload: all four ports at full rate with markers, an edge cluster in every word slot, output
  // unpaused. The span from one read interval after joining to the drain is the power check's window.
  task automatic test_workload();
    logic [31:0] value;
    longint sent_sum;
    real window;
    real peak_start;
    real peak_end;
    int peak_hits;
    int peak_edge_hits;
    chip_setup(0, 21474836480.0 + 123.0, 60.0, 5000.0);
    chip_setup(1, 3.0e9, -90.0, 5600.0);
    chip_setup(2, 5.5e10, 140.0, 4400.0);
    chip_setup(3, 777777.0, -40.0, 6100.0);
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 1.0;
    cluster_every_slot = 1'b1;
    watchdog_ns = 3000000.0 * watchdog_scale;
    start_bench();
    sent_sum = 0;
    poll_on = 1'b1;
    arm_all(4'hF, lock_wait(16.0));
    measure_start = rd_slot_boundary($realtime);
    wait_joined(4'hF, lock_wait(16.0));
    stay_all(4'hF);
    for (int k = 0; k < 20; k++) begin
      #(8000.0);
      if (k == 0) begin
        peak_start = $realtime;
        peak_hits = measure_hits;
        peak_edge_hits = measure_edge_hits;
      end
      read_counter(REG_SENT, value);
      sent_sum += value;
    end
    peak_end = $realtime;
    peak_hits = measure_hits - peak_hits;
    peak_edge_hits = measure_edge_hits - peak_edge_hits;
    measure_end = rd_slot_boundary($realtime) - WORD_NS;
    window = measure_end - measure_start;

    // A cluster left out for a marker may leave the other chip's slot to a hit away from the edges.
    note($sformatf("%0d of %0d hits offered in the power window on an edge", peak_edge_hits, peak_hits));
    if (peak_edge_hits < 0.98 * peak_hits)
      fail("edge clusters fill fewer than 98% of the hit slots in the power window");
    drain_and_check(drain_limit_ns);
    stay_all(4'h0);

    // lanes out, output drained, then the sent count is complete
    spi_write(REG_CTRL, 32'h0);
    #(20000.0);
    read_counter(REG_SENT, value);
    sent_sum += value;
    if (sent_sum != longint'(received_total))
      fail($sformatf("SENT reads add up to %0d, %0d hits received", sent_sum, received_total));
    read_counter(REG_EDGE_DROP, value);
    note($sformatf("EDGE_DROP %0d", value));
    $display("FIGURE hits_lost %0d", lost_total);
    $display("FIGURE hits_misordered %0d", hits_misordered);
    $display("FIGURE offered_mwords %0.3f", real'(measure_words) / window * 1000.0);
    $display("FIGURE offered_mhits %0.3f", real'(measure_hits) / window * 1000.0);
    $display("FIGURE peak_start_ns %0.0f", peak_start);
    $display("FIGURE peak_end_ns %0.0f", peak_end);
    if (lost_total != 0 || hits_misordered != 0)
      fail("workload lost or misordered hits");
    end_run();
  endtask

  // pause, backlog, release; a long pause overflows the hit FIFOs
  task automatic test_drain();
    logic [31:0] value;
    logic [31:0] rx_before [4];
    logic [31:0] rx_after [4];
    int rx_drops;
    int missing;
    int window_markers;
    real pause_start;
    real release_time;
    int first;
    real cycles_per_hit;
    real start;
    int received_before;
    longint sent_sum;
    real slot_ns;
    for (int chip = 0; chip < 4; chip++)
      chip_setup(chip, real'(random_word()) * 8.0, real'(random_below(200)) - 100.0, 5000.0 + 300.0 * chip);
    cluster_rate[0] = 0.3;
    cluster_rate[2] = 0.3;
    watchdog_ns = 3000000.0 * watchdog_scale;
    start_bench();
    poll_on = 1'b1;
    arm_all(4'hF, lock_wait(16.0));
    wait_joined(4'hF, lock_wait(16.0));
    stay_all(4'hF);
    #(10000.0);

    // short pause raised in the middle of a hit: that hit ends whole, at most 2 more start, and the port
    // stops at a hit boundary
    start = $realtime;
    while (out_words != 2 && $realtime - start < 5000.0)
      @(posedge out_clk);
    if (out_words != 2)
      fail("no output hit in progress to pause");
    received_before = received_total;
    #(period_ns);
    out_pause = 1'b1;
    #(6.0 * period_ns);
    if (received_total != received_before + 1)
      fail($sformatf("hit in progress when out_pause rose: %0d hits completed, expected 1",
                     received_total - received_before));
    #(3000.0);
    if (hits_after_pause > 2)
      fail("short pause let more than 2 hits out");
    out_pause = 1'b0;
    #(5000.0);

    // long pause until the hit FIFOs overflow
    for (int lane = 0; lane < 4; lane++)
      read_counter(REG_DROP_RX + lane, rx_before[lane]);
    window_markers = markers_sent[0] + markers_sent[1] + markers_sent[2] + markers_sent[3];
    pause_start = $realtime;
    out_pause = 1'b1;
    #(225000.0 + fill_extra_ns);
    out_pause = 1'b0;
    release_time = $realtime;
    for (int index = rec_lane.size() - 1; index >= 0 && rec_sent[index] >= pause_start + 170000.0 + fill_extra_ns;
         index--)
      if (rec_required[index]) begin
        rec_required[index] = 1'b0;
        rec_window[index] = 1'b1;
      end

    // merge rate with the output FIFO backlogged
    first = hit_start_times.size();
    #(25000.0);
    if (hit_start_times.size() - first < 257) begin
      fail($sformatf("only %0d hits in 25 us after release", hit_start_times.size() - first));
      cycles_per_hit = 99.0;
    end else begin
      cycles_per_hit = (hit_start_times[first + 256] - hit_start_times[first]) / (256.0 * period_ns);
    end
    for (int index = rec_lane.size() - 1; index >= 0 && rec_sent[index] >= release_time - 1000.0; index--)
      if (rec_required[index] && rec_sent[index] <= release_time + 10000.0) begin
        rec_required[index] = 1'b0;
        rec_window[index] = 1'b1;
      end
    window_markers = markers_sent[0] + markers_sent[1] + markers_sent[2] + markers_sent[3] - window_markers;
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(REG_DROP_RX + lane, rx_after[lane]);
      if (((rx_after[lane] - rx_before[lane]) & 32'hFF) == 0)
        fail($sformatf("lane %0d: no hit FIFO overflow counted after a %0.0f us pause", lane,
                       (release_time - pause_start) / 1000.0));
    end

    // SENT read and written while the backlog leaves at one hit per 8 core cycles. A read frame (4850 ns)
    // and its gap take a whole number of hit slots plus one core cycle, and a write frame (4050 ns) and its
    // gap whole slots, so the reads meet every phase of the sends.
    slot_ns = 8.0 * period_ns;
    sent_sum = 0;
    spi_lock();
    for (int k = 0; k < 16; k++) begin
      spi_read_frame(REG_SENT, 0, -1, value);
      sent_sum += value;
      #($ceil(4900.0 / slot_ns) * slot_ns - 4850.0 + period_ns);
      if (k % 4 == 3) begin
        spi_write_frame(REG_SENT, 32'h0, 0, -1);
        #($ceil(4100.0 / slot_ns) * slot_ns - 4050.0);
      end
    end
    spi_unlock();

    // markers only, so the backlog drains
    for (int chip = 0; chip < 4; chip++)
      chip_hit_rate[chip] = 0.0;
    cluster_rate[0] = 0.0;
    cluster_rate[2] = 0.0;
    drain_and_check(drain_limit_ns);
    #(20000.0);
    read_counter(REG_SENT, value);
    sent_sum += value;
    if (sent_sum != longint'(received_total))
      fail($sformatf("SENT reads add up to %0d, %0d hits received", sent_sum, received_total));
    missing = 0;
    foreach (rec_lane[index])
      if (rec_window[index] && !rec_done[index])
        missing++;
    rx_drops = 0;
    for (int lane = 0; lane < 4; lane++)
      rx_drops += int'((rx_after[lane] - rx_before[lane]) & 32'hFF);
    note($sformatf("overflow: %0d words dropped at the ports, %0d hits missing, %0d markers sent meanwhile",
                   rx_drops, missing, window_markers));
    if (missing > rx_drops || rx_drops > missing + window_markers)
      fail("hits missing after the overflow do not match the drop counters");
    $display("FIGURE merge_cycles_per_hit %0.3f", cycles_per_hit);
    if (cycles_per_hit > 8.0)
      fail($sformatf("%0.3f core cycles per hit while backlogged", cycles_per_hit));
    if (lost_total != 0 || hits_misordered != 0)
      fail("drain lost or misordered hits");
    end_run();
  endtask

  // BIST started in mid-traffic, then traffic again
  task automatic test_bist();
    logic [31:0] value;
    bit reached;
    int passed;
    real request_time;
    real start_time;
    real done_time;
    for (int chip = 0; chip < 4; chip++)
      chip_setup(chip, real'(random_word()) * 4.0, real'(random_below(200)) - 100.0, 5000.0);
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.4;
    watchdog_ns = 3000000.0 * watchdog_scale;
    start_bench();
    poll_on = 1'b1;
    arm_all(4'hF, lock_wait(16.0));
    wait_joined(4'hF, lock_wait(16.0));
    stay_all(4'hF);
    #(15000.0);

    poll_on = 1'b0;
    spi_lock();
    spi_unlock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, 20000.0);
    start_time = $realtime + 3950.0;
    spi_write(REG_CTRL, CTRL_LANES | 32'h00010000);
    #(2000.0);
    output_quiet = 1'b1;

    // While BIST runs, one write asks for both resets and a second BIST start. clk_rd stands still, so the
    // reset sequence waits for the rd side and holds core time at 0, and a TIMEBASE write then is lost.
    // The frames that meet the sequence work, and writes to read-only registers change nothing.
    spi_lock();
    spi_read_frame(REG_STATUS, 0, -1, value);
    if (!value[17])
      fail($sformatf("STATUS %08h: BIST not running after its start", value));
    #(100.0);
    @(posedge clk_rd);
    #(1.0);
    rd_hold = 1'b1;
    sync_resync = 1'b1;
    spi_write_frame(REG_CTRL, CTRL_LANES | 32'h00010300, 0, -1);
    new_epoch();
    #(50.0);
    spi_write_frame(REG_EDGE_WINDOW, 32'h000000AB, 0, -1);
    #(100.0);
    spi_read_frame(REG_STATUS, 0, -1, value);
    if (!value[17] || value[18] || !value[20])
      fail($sformatf("STATUS %08h: BIST and the reset sequence not both running", value));
    #(100.0);
    spi_write_frame(REG_TIMEBASE, 32'h00100000, 0, -1);
    #(100.0);
    spi_read_frame(REG_TIMEBASE, 0, -1, value);
    if (value !== 32'h0)
      fail($sformatf("TIMEBASE %08h while a core reset waits for clk_rd", value));
    #(100.0);
    rd_hold = 1'b0;
    request_time = $realtime;
    #(1000.0);
    spi_write_frame(REG_BIST, 32'hFFFFFFFF, 0, -1);
    #(100.0);
    spi_write_frame(REG_STATUS, 32'hFFFFFFFF, 0, -1);
    #(100.0);
    spi_read_frame(REG_STATUS, 0, -1, value);
    if (!value[17] || value[18])
      fail($sformatf("STATUS %08h: BIST stopped or restarted by resets and a start in its run", value));
    #(100.0);
    spi_read_frame(REG_TIMEBASE, 0, -1, value);
    if (real'(value) * 16.0 > ($realtime - request_time) * core_ticks_per_ns + 2000.0)
      fail($sformatf("TIMEBASE %08h after a core reset in BIST, not restarted from 0", value));
    #(100.0);
    spi_read_frame(REG_EDGE_WINDOW, 0, -1, value);
    if (value[11:0] !== 12'h0AB)
      fail($sformatf("EDGE_WINDOW %03h after a write in the reset sequence, expected 0AB", value[11:0]));
    #(100.0);
    spi_unlock();
    // March C- takes bist_cycles after the start. The read that sees done sampled STATUS at most 3.9 us
    // before it ended.
    wait_status(18, 1'b1, 700000.0, reached);
    done_time = $realtime - 3900.0;
    output_quiet = 1'b0;
    if (!reached)
      fail("BIST did not finish");
    else if (done_time - start_time < real'(bist_cycles) * period_ns)
      fail($sformatf("BIST done within %0.1f us of its start, March C- over %0d words takes %0d cycles (%0.1f us)",
                     (done_time - start_time) / 1000.0, lane_depth, bist_cycles,
                     real'(bist_cycles) * period_ns / 1000.0));
    else
      note($sformatf("BIST done by %0.1f us after its start, March C- takes %0.1f us",
                     (done_time - start_time) / 1000.0, real'(bist_cycles) * period_ns / 1000.0));
    read_counter(REG_BIST, value);
    note($sformatf("BIST register %08h", value));
    passed = 0;
    if (value[16])
      for (int memory = 0; memory < 10; memory++)
        if (!value[memory])
          passed++;
    if (!value[16] || !value[17] || value[9:0] != 10'h0)
      fail($sformatf("BIST failed: register %08h", value));
    expect_register(REG_STATUS, 32'h000E0000, 32'h000C0000);
    spi_write(REG_EDGE_WINDOW, 32'h00000100);
    $display("FIGURE bist_memories_passed %0d", passed);

    // traffic again
    poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      arm_lane(lane, 1'b1, lock_wait(14.0));
    wait_joined(4'hF, lock_wait(14.0));
    stay_all(4'hF);
    #(30000.0);
    drain_and_check(drain_limit_ns);
    if (lost_total != 0 || hits_misordered != 0)
      fail("lost or misordered hits around BIST");
    bist_in_test_mode();
    bist_word_count();
    end_run();
  endtask

  // BIST started in test mode, where rst_n is every internal reset, runs with the core data path out of
  // reset. Just before it lane 2 leaves a late edge hit at row 77 of edge 2|3, and after the return to
  // functional mode lane 3 sends the facing pixel 3,000 ticks later. The run and its sweep must have
  // cleared the entry: with edge_shift 0 a pair would push both lanes' next residuals past the limit.
  // The excursion starts after the markers of one pulse and ends half a period after the next, so the
  // one pulse that the chips miss leaves every lane within the stale wait. A longer March C- (deeper lane
  // buffers) keeps the excursion going for the whole periods that it adds. The stale limit is then 1 for the
  // excursion, whose wait of two to three periods the chips outlast, so every lane goes stale and locks again,
  // and the facing pixel follows the lock. It is then older than the reset time_window, so the window is opened
  // to its full 6.5 ms for it.
  task automatic bist_in_test_mode();
    logic [31:0] value;
    logic [39:0] frame;
    real old_time;
    int added_periods;
    added_periods = int'($ceil(real'(bist_cycles - 5120) * period_ns / sync_period_ns));
    spi_write(REG_LOOP, 32'h00000D02);
    spi_write(REG_EDGE_WINDOW, 32'h00000FFF);
    for (int lane = 0; lane < 4; lane++)
      read_counter(REG_MARKERS + lane, value);
    wait_sync();
    #(0.7 * sync_period_ns);
    old_time = sync_last_time - 1.5 * sync_period_ns;
    send_late_edge_hit(2, old_time, 8'd255, 8'd77);
    wait_sync();
    if (added_periods > 0)
      spi_write(REG_LIMITS, 32'h00010800);
    #(sync_last_time + 6500.0 - $realtime);

    // CTRL write frame on clk_core from the rise of test_mode, which releases the frame logic
    frame = {1'b0, REG_CTRL, CTRL_LANES | 32'h00010000};
    @(negedge clk_core);
    #(1.0);
    spi_mosi = frame[39];
    test_mode = 1'b1;
    for (int b = 1; b < 40; b++) begin
      @(negedge clk_core);
      #(1.0);
      spi_mosi = frame[39 - b];
    end
    @(negedge clk_core);
    #(1.0);
    spi_mosi = 1'b0;
    #(sync_last_time + (1.5 + real'(added_periods)) * sync_period_ns - $realtime);
    @(negedge clk_core);
    #(1.0);
    sync_fresh = 1'b1;
    sync_time_kept = 1'b1;
    test_mode = 1'b0;
    #(1000.0);
    expect_register(REG_STATUS, 32'h000E0000, 32'h000C0000);
    if (added_periods > 0) begin
      expect_register(REG_ALARM, 32'hF, 32'hF);
      spi_write(REG_ALARM, 32'hF);
      spi_write(REG_LIMITS, 32'h00030800);
      for (int lane = 0; lane < 4; lane++) begin
        disarm_lane(lane, 2.5 * sync_period_ns);
        arm_lane(lane, 1'b0, lock_wait(14.0));
      end
      poll_on = 1'b1;
      wait_joined(4'hF, lock_wait(14.0));
      poll_on = 1'b0;
      note($sformatf("BIST in test mode outlasted the stale wait, every lane locked again %0.1f us after the edge entry",
                     ($realtime - old_time) / 1000.0));
      spi_write(REG_WINDOW, 32'h00FFFFFF);
      for (int lane = 0; lane < 4; lane++)
        read_counter(REG_MARKERS + lane, value);
    end

    send_late_edge_hit(3, old_time + 3000.0 / core_ticks_per_ns, 8'd0, 8'd77);
    wait_sync();
    #(10000.0);
    for (int lane = 0; lane < 4; lane++) begin
      spi_read(REG_MARKERS + lane, value);
      if (value != 0)
        fail($sformatf("lane %0d MARKERS %08h after a facing edge hit on the entry that BIST in test mode cleared",
                       lane, value));
    end
    expect_register(REG_ALARM, 32'hF, 32'h0);
    spi_write(REG_LOOP, 32'h00060D02);
    spi_write(REG_EDGE_WINDOW, 32'h00000100);
    if (added_periods > 0)
      spi_write(REG_WINDOW, 32'h00200000);
  endtask

  // Words counted around BIST
  //
  // BIST holds the correction lane for its whole run but not the hit FIFOs' crossings, so the FIFOs fill and a word
  // that finds its FIFO full is dropped and counted in DROP_RX. Every chip sends bad words (type 00) back to back,
  // with 0 to 6 idle readout cycles between them, from 20 us before the start until 20 us after the reset sequence
  // that ends the run. Each word must be counted once, in DROP_BAD or in DROP_RX, apart from one a lane that the
  // correction lane may hold when the reset asserts. DROP_RX wraps at 256, so it is read all through the run.
  bit burst_on = 1'b0;
  int burst_active = 0;
  int burst_words [4];

  task automatic bad_word_burst(int chip);
    logic [63:0] word;
    burst_active++;
    @(posedge clk_rd);
    #(4.0);
    while (burst_on) begin
      word = {random_word(), random_word()};
      word[63:62] = 2'b00;
      drive_word(chip, word, 16);
      burst_words[chip]++;
      repeat (random_below(7)) begin
        @(posedge clk_rd);
        #(4.0);
      end
    end
    burst_active--;
  endtask

  task automatic bist_word_count();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] rx_last [4];
    int rx_count [4];
    int counted;
    bit started;
    real start;
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(REG_DROP_BAD + lane, value);
      read_counter(REG_DROP_RX + lane, rx_last[lane]);
      rx_count[lane] = 0;
      burst_words[lane] = 0;
    end
    wait_sync();
    #(8000.0);
    for (int chip = 0; chip < 4; chip++)
      chip_manual[chip] = 1'b1;
    burst_on = 1'b1;
    fork
      bad_word_burst(0);
      bad_word_burst(1);
      bad_word_burst(2);
      bad_word_burst(3);
    join_none
    #(20000.0);
    spi_write(REG_CTRL, CTRL_LANES | 32'h00010000);

    // BIST, then the reset sequence and the sweep after it
    start = $realtime;
    started = 1'b0;
    do begin
      spi_read(REG_STATUS, status);
      started |= status[17];
      for (int lane = 0; lane < 4; lane++) begin
        spi_read(REG_DROP_RX + lane, value);
        rx_count[lane] += int'((value - rx_last[lane]) & 32'hFF);
        rx_last[lane] = value;
      end
    end while ((status[17] || status[20]) && $realtime - start < 700000.0);
    if (!started)
      fail($sformatf("STATUS %08h: BIST not running after its start among bad words", status));
    if (status[17] || status[20])
      fail($sformatf("STATUS %08h: BIST and its reset sequence not over among bad words", status));
    #(20000.0);
    burst_on = 1'b0;
    wait (burst_active == 0);
    #(3000.0);

    for (int lane = 0; lane < 4; lane++) begin
      spi_read(REG_DROP_RX + lane, value);
      rx_count[lane] += int'((value - rx_last[lane]) & 32'hFF);
      read_counter(REG_DROP_BAD + lane, value);
      counted = int'(value) + rx_count[lane];
      if (counted > burst_words[lane] || burst_words[lane] - counted > 1)
        fail($sformatf("lane %0d: %0d bad words around BIST, %0d in DROP_BAD, %0d in DROP_RX, all but one expected",
                       lane, burst_words[lane], value, rx_count[lane]));
      else if (rx_count[lane] == 0)
        fail($sformatf("lane %0d: no bad word found its hit FIFO full in a BIST run of %0d words", lane,
                       burst_words[lane]));
      else
        note($sformatf("lane %0d: %0d bad words sent around BIST, %0d in DROP_BAD and %0d in DROP_RX", lane,
                       burst_words[lane], value, rx_count[lane]));
    end
    expect_register(REG_BIST, 32'h000303FF, 32'h00030000);
    for (int chip = 0; chip < 4; chip++)
      chip_manual[chip] = 1'b0;
  endtask

  // The output port, the loops and the flags run on through a readout reset. The words started from just
  // before the request until the reset is surely over bound what DROP_RX may count.
  int words_at_request [4];
  int words_after_reset [4];

  task automatic watch_readout_reset(real request_time);
    real longest;
    bit lock_dropped;
    bit counted;
    longest = 0.0;
    lock_dropped = 1'b0;
    counted = 1'b0;
    #(request_time - 400.0 - $realtime);
    words_at_request = words_sent;
    while ($realtime < request_time + 3000.0) begin
      #(1.0);
      if ($realtime - out_clk_last_edge > longest)
        longest = $realtime - out_clk_last_edge;
      if (flag_lock !== 1'b1)
        lock_dropped = 1'b1;
      if (!counted && $realtime >= request_time + 1000.0) begin
        words_after_reset = words_sent;
        counted = 1'b1;
      end
    end
    if (longest > 1.5 * period_ns)
      fail($sformatf("out_clk stood still for %0.1f ns in the readout reset", longest));
    if (lock_dropped)
      fail("flag_lock fell in the readout reset");
  endtask

  // each reset alone in mid-traffic, and an access right after each
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] rx_before [4];
    logic [31:0] first_time;
    bit reached;
    real start;
    real timebase_read_time;
    real request_time;
    for (int chip = 0; chip < 4; chip++) begin
      chip_setup(chip, real'(random_word()) * 4.0, real'(random_below(200)) - 100.0, 5000.0);
      chip_phase[chip] = 4 * chip;
    end
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.3;
    watchdog_ns = 3000000.0 * watchdog_scale;
    start_bench();
    poll_on = 1'b1;
    arm_all(4'hF, lock_wait(16.0));
    wait_joined(4'hF, lock_wait(16.0));
    stay_all(4'hF);
    #(10000.0);

    // core reset over SPI, then the SPI clock stays stopped until out_clk runs again
    spi_write(REG_DISORDER, 32'h00001100);
    poll_on = 1'b0;
    spi_lock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, 20000.0);
    sync_resync = 1'b1;
    spi_write_frame(REG_CTRL, CTRL_LANES | 32'h00000100, 0, -1);
    new_epoch();
    request_time = $realtime;
    start = $realtime;
    while ($realtime - out_clk_last_edge < 3.0 * period_ns && $realtime - start < 5000.0)
      #(period_ns);
    if ($realtime - out_clk_last_edge < 3.0 * period_ns)
      fail("out_clk did not stop for the core reset");
    if (out_clk !== 1'b0)
      fail("out_clk not low during core reset");
    start = $realtime;
    while ($realtime - out_clk_last_edge >= 2.0 * period_ns && $realtime - start < 30000.0)
      #(period_ns);
    if ($realtime - out_clk_last_edge >= 2.0 * period_ns)
      fail("core reset did not complete with the SPI clock stopped");
    note($sformatf("core reset done %0.1f ns after its frame", $realtime - request_time));
    spi_read_frame(REG_CTRL, 0, -1, value);
    if (value[9:0] !== 10'h00F)
      fail($sformatf("CTRL reads %08h after the core reset", value));
    #(100.0);
    spi_read_frame(REG_TIMEBASE, 0, -1, first_time);
    timebase_read_time = $realtime;
    #(100.0);
    spi_unlock();
    if (real'(first_time) * 16.0 > ($realtime - request_time) * core_ticks_per_ns + 2000.0)
      fail($sformatf("core time %0d x16 ticks after the core reset, not restarted", first_time));
    expect_register(REG_DISORDER, 32'hFFFFFFFF, 32'h00001100);
    expect_register(REG_STATUS, 32'h00100000, 32'h0);
    #(20000.0);
    read_counter(REG_TIMEBASE, value);
    // both reads end the same time after the sampling point, so the elapsed time runs read end to read end
    start = timebase_read_time;
    // a repeated reset would start core time again
    if (magnitude(real'(value - first_time) * 16.0 - ($realtime - start) * core_ticks_per_ns) > 4000.0)
      fail($sformatf("TIMEBASE moved by %0d x16 ticks in %0.1f ns after the core reset", value - first_time,
                     $realtime - start));
    poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      arm_lane(lane, 1'b1, lock_wait(14.0));
    wait_joined(4'hF, lock_wait(14.0));
    stay_all(4'hF);
    sync_resync = 1'b0;
    expect_first_hit_after_reset(request_time, "resets run");
    #(10000.0);

    // readout reset over SPI in mid-traffic, with an access in the frame right after it and right after it ends
    poll_on = 1'b0;
    spi_lock();
    for (int lane = 0; lane < 4; lane++) begin
      spi_read_frame(REG_DROP_RX + lane, 0, -1, rx_before[lane]);
      #(100.0);
    end
    spi_read_frame(REG_TIMEBASE, 0, -1, first_time);
    timebase_read_time = $realtime;
    #(100.0);
    // the request takes effect on the 40th spi_sclk rising edge of the frame
    request_time = $realtime + 3950.0;
    sync_gap_start = request_time - 600.0;
    sync_gap_end = request_time + 1100.0;
    fork
      spi_write_frame(REG_CTRL, CTRL_LANES | 32'h00000200, 0, -1);
      watch_readout_reset(request_time);
    join_any
    #(100.0);
    spi_write_frame(REG_EDGE_WINDOW, 32'h000000C0, 0, -1);
    #(100.0);
    spi_unlock();
    reached = 1'b0;
    start = $realtime;
    while (!reached && $realtime - start < 30000.0) begin
      spi_read(REG_STATUS, value);
      reached = !value[20];
    end
    if (!reached)
      fail("readout reset did not finish");
    // The words in the hit FIFOs and in assembly (five word slots) are lost, and those starting in the reset
    // are dropped. The reset ends a few readout cycles after the request, and every later hit is required.
    exempt_between(request_time - 2000.0, request_time + 1000.0);
    if (value[7:0] !== 8'hFF)
      fail($sformatf("STATUS %08h: lanes out of lock or merge after the readout reset", value));
    apply_status(value);
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(REG_DROP_RX + lane, value);
      note($sformatf("lane %0d: %0d of %0d words dropped in the readout reset", lane, value - rx_before[lane],
                     words_after_reset[lane] - words_at_request[lane]));
      if (value - rx_before[lane] > words_after_reset[lane] - words_at_request[lane])
        fail($sformatf("lane %0d DROP_RX rose by %0d in a readout reset that %0d words started in", lane,
                       value - rx_before[lane], words_after_reset[lane] - words_at_request[lane]));
    end
    read_counter(REG_TIMEBASE, value);
    // both reads end the same time after the sampling point
    if (magnitude(real'(value - first_time) * 16.0 - ($realtime - timebase_read_time) * core_ticks_per_ns) > 4000.0)
      fail($sformatf("TIMEBASE moved by %0d x16 ticks in %0.1f ns across the readout reset", value - first_time,
                     $realtime - timebase_read_time));
    expect_register(REG_EDGE_WINDOW, 32'hFFF, 32'h0C0);
    expect_register(REG_CTRL, 32'h0001030F, 32'h0000000F);
    spi_write(REG_EDGE_WINDOW, 32'h00000100);
    expect_register(REG_EDGE_WINDOW, 32'hFFF, 32'h100);
    for (int lane = 0; lane < 4; lane++)
      check_estimates(lane, "after the readout reset");
    poll_on = 1'b1;
    #(10000.0);

    // SPI frame reset by spi_cs_n in mid-traffic: cut frames do nothing, the next full one works
    spi_lock();
    spi_write_frame(REG_EDGE_WINDOW, 32'h000000AA, 0, 20);
    #(50.0);
    spi_write_frame(REG_EDGE_WINDOW, 32'h000000BB, 0, -1);
    #(100.0);
    spi_write_frame(REG_EDGE_WINDOW, 32'h000000CC, 0, 39);
    #(50.0);
    spi_read_frame(REG_EDGE_WINDOW, 0, -1, value);
    if (value[11:0] !== 12'h0BB)
      fail($sformatf("EDGE_WINDOW %03h after cut frames, expected 0BB", value[11:0]));
    #(100.0);
    spi_read_frame(REG_ID, 0, 30, value);
    #(50.0);
    spi_read_frame(REG_ID, 0, -1, value);
    if (value !== CHIP_ID)
      fail($sformatf("ID %08h after a cut read frame", value));
    #(100.0);
    spi_write_frame(REG_EDGE_WINDOW, 32'h00000100, 0, -1);
    #(100.0);
    spi_unlock();
    #(10000.0);

    // rst_n in mid-traffic and in mid-frame, with a write as the first whole frame after it
    spi_write(REG_DISORDER, 32'h00001200);
    poll_on = 1'b0;
    spi_lock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, 20000.0);
    new_epoch();
    spi_write_cut_by_reset(REG_DISORDER, 32'h00001300, 5);
    spi_write_frame(REG_EDGE_WINDOW, 32'h000000DD, 0, -1);
    #(100.0);
    spi_read_frame(REG_EDGE_WINDOW, 0, -1, value);
    if (value[11:0] !== 12'h0DD)
      fail($sformatf("first write after rst_n lost: EDGE_WINDOW %03h", value[11:0]));
    #(100.0);
    spi_unlock();
    expect_register(REG_DISORDER, 32'hFFFFFFFF, 32'h00001000);
    expect_register(REG_CTRL, 32'h0001030F, 32'h0000000F);
    spi_write(REG_EDGE_WINDOW, 32'h00000100);
    poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      arm_lane(lane, 1'b1, lock_wait(16.0));
    wait_joined(4'hF, lock_wait(16.0));
    stay_all(4'hF);
    #(10000.0);
    readout_reset_held_rd();
    #(10000.0);
    reset_with_clocks_stopped();
    #(30000.0);
    drain_and_check(drain_limit_ns);
    if (lost_total != 0 || hits_misordered != 0)
      fail("lost or misordered hits around resets");
    end_run();
  endtask

  // Readout reset requested while clk_rd stands still. The rd side cannot take the reset, so the sequence
  // waits and STATUS.reset_busy stays high until clk_rd runs again. A second request waits for the first
  // sequence and is a readout reset again. The ports are quiet from before the request, so every hit is
  // required, and one word per port started inside the reset must be dropped.
  task automatic readout_reset_held_rd();
    logic [31:0] value;
    logic [31:0] rx_before [4];
    logic [63:0] word [4];
    real hit_rate [4];
    real edge_rate [4];
    real start;
    real longest;
    for (int lane = 0; lane < 4; lane++)
      read_counter(REG_DROP_RX + lane, rx_before[lane]);
    poll_on = 1'b0;
    spi_lock();

    // right after a sync pulse, and once its markers and the hits already due have gone out
    wait_sync();
    for (int chip = 0; chip < 4; chip++) begin
      hit_rate[chip] = chip_hit_rate[chip];
      edge_rate[chip] = cluster_rate[chip];
      chip_hit_rate[chip] = 0.0;
      cluster_rate[chip] = 0.0;
    end
    start = $realtime;
    while ((pending_chip.size() > 0 || $realtime - start < 6000.0) && $realtime - start < 9000.0)
      #(100.0);
    if (pending_chip.size() > 0)
      fail($sformatf("%0d words still waiting in the chips before the readout reset", pending_chip.size()));
    #(400.0);
    for (int chip = 0; chip < 4; chip++)
      chip_manual[chip] = 1'b1;
    @(posedge clk_rd);
    #(1.0);
    rd_hold = 1'b1;
    #(200.0);
    spi_write_frame(REG_CTRL, CTRL_LANES | 32'h00000200, 0, -1);
    #(3000.0);
    if ($realtime - out_clk_last_edge > 1.5 * period_ns)
      fail("out_clk stopped while a readout reset waits for clk_rd");
    spi_read_frame(REG_STATUS, 0, -1, value);
    if (!value[20])
      fail($sformatf("STATUS %08h: reset_busy low while clk_rd is stopped in a readout reset", value));
    if (value[7:0] !== 8'hFF)
      fail($sformatf("STATUS %08h: lanes out of lock or merge in a readout reset", value));
    apply_status(value);
    #(100.0);
    spi_write_frame(REG_CTRL, CTRL_LANES | 32'h00000200, 0, -1);
    #(100.0);

    // Two clk_rd edges take the rd side into the reset, and the core then holds it for four cycles and
    // releases it. The release cannot reach the rd side while clk_rd stands still again, so the
    // sequence stays busy.
    rd_hold = 1'b0;
    @(posedge clk_rd);
    @(posedge clk_rd);
    #(1.0);
    rd_hold = 1'b1;
    #(500.0);
    spi_read_frame(REG_STATUS, 0, -1, value);
    if (!value[20])
      fail($sformatf("STATUS %08h: reset_busy low before clk_rd has taken the release to the rd side", value));
    #(100.0);

    // The rd side leaves the reset on the second edge from here, so a word starting on the first edge is
    // inside it. The second sequence follows at once and must leave out_clk running.
    for (int chip = 0; chip < 4; chip++) begin
      word[chip] = {2'b01, 8'(1 + random_below(254)), 8'(1 + random_below(254)),
                    chip_stamp(chip, $realtime - chip_lag_ns[chip]), chip_seq[chip][9:0]};
      chip_seq[chip]++;
      record_offer(chip, word[chip][61:54], word[chip][53:46], word[chip][9:0], $realtime - chip_lag_ns[chip],
                   $realtime, 1'b1);
    end
    rd_hold = 1'b0;
    longest = 0.0;
    fork
      drive_word(0, word[0], 16);
      drive_word(1, word[1], 16);
      drive_word(2, word[2], 16);
      drive_word(3, word[3], 16);
      begin
        start = $realtime;
        while ($realtime - start < 1000.0) begin
          #(1.0);
          if ($realtime - out_clk_last_edge > longest)
            longest = $realtime - out_clk_last_edge;
        end
      end
    join
    if (longest > 1.5 * period_ns)
      fail($sformatf("out_clk stood still for %0.1f ns in the second readout reset", longest));
    for (int chip = 0; chip < 4; chip++) begin
      chip_manual[chip] = 1'b0;
      chip_hit_rate[chip] = hit_rate[chip];
      cluster_rate[chip] = edge_rate[chip];
    end
    #(1000.0);
    spi_read_frame(REG_STATUS, 0, -1, value);
    if (value[20])
      fail($sformatf("STATUS %08h: reset_busy still high after clk_rd ran again", value));
    if (value[7:0] !== 8'hFF)
      fail($sformatf("STATUS %08h: lanes out of lock or merge after a readout reset", value));
    apply_status(value);
    #(100.0);
    for (int lane = 0; lane < 4; lane++) begin
      spi_read_frame(REG_DROP_RX + lane, 0, -1, value);
      if (value !== rx_before[lane] + 1)
        fail($sformatf("lane %0d DROP_RX %0d after a word started in the readout reset, expected %0d", lane, value,
                       rx_before[lane] + 1));
      #(100.0);
    end
    spi_unlock();
    poll_on = 1'b1;
    #(2.0 * sync_period_ns);
    expect_steady("after the readout reset with clk_rd held");
  endtask

  // rst_n while both clocks stand still, after every register, counter and flag has left its reset
  // value. clk_rd starts first and the core clock only later, so a flop that lost its reset shows its
  // old value. Words that start while the core holds the crossings in reset count in DROP_RX.
  task automatic reset_with_clocks_stopped();
    logic [31:0] value;
    logic [31:0] rx_before [4];
    logic [31:0] bad_before [4];
    logic [63:0] bad_word;
    real release_time;
    // every chip stops at limit 1 and every lane goes stale, so ALARM and flag_alarm are set
    spi_write(REG_LIMITS, 32'h00010800);
    for (int lane = 0; lane < 4; lane++) begin
      disarm_lane(lane, 2.5 * sync_period_ns);
      chip_on[lane] = 1'b0;
      pending_clear(lane);
    end
    stale_watch(4'hF, 1, "every chip stopped at stale limit 1", value);
    expect_register(REG_ALARM, 32'hF, 32'hF);
    expect_flags(1'b0, 1'b1, "every lane stale");
    spi_write(REG_LOOP, 32'h000A1103);
    spi_write(REG_LIMITS, 32'h00020400);
    spi_write(REG_DISORDER, 32'h00002000);
    spi_write(REG_WINDOW, 32'h00100000);
    spi_write(REG_EDGE_WINDOW, 32'h00000080);
    spi_write(REG_TIMEBASE, 32'h12345678);
    spi_write(REG_CTRL, 32'h00000005);

    // hit FIFO overflow with the core clock held: 7 words in, 4 fit
    poll_on = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      chip_on[lane] = 1'b0;
      pending_clear(lane);
    end
    #(3000.0);
    for (int lane = 0; lane < 4; lane++) begin
      chip_manual[lane] = 1'b1;
      read_counter(REG_DROP_RX + lane, rx_before[lane]);
      read_counter(REG_DROP_BAD + lane, bad_before[lane]);
    end
    spi_lock();
    sync_resync = 1'b1;
    @(posedge clk_core);
    #(1.0);
    core_hold = 1'b1;
    bad_word = 64'h0123456789ABCDEF;
    @(posedge clk_rd);
    #(4.0);
    fork
      for (int k = 0; k < 7; k++) drive_word(0, bad_word, 16);
      for (int k = 0; k < 7; k++) drive_word(1, bad_word, 16);
      for (int k = 0; k < 7; k++) drive_word(2, bad_word, 16);
      for (int k = 0; k < 7; k++) drive_word(3, bad_word, 16);
    join
    #(100.0);
    core_hold = 1'b0;
    #(1000.0);
    spi_unlock();
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(REG_DROP_RX + lane, 32'hFFFFFFFF, rx_before[lane] + 3);
      expect_register(REG_DROP_BAD + lane, 32'hFFFFFFFF, 32'd4);
    end

    // both clocks stop, rst_n pulses
    spi_lock();
    new_epoch();
    sync_resync = 1'b1;
    @(posedge clk_core);
    #(1.0);
    core_hold = 1'b1;
    rd_hold = 1'b1;
    #(100.0);
    rst_n = 1'b0;
    #(5.0);
    if (out_clk !== 1'b0 || out_valid !== 1'b0 || sync_out !== 1'b0 || flag_lock !== 1'b0 || flag_alarm !== 1'b0
        || spi_miso !== 1'b0)
      fail($sformatf("outputs in rst_n: out_clk %b out_valid %b sync_out %b flags %b%b miso %b", out_clk, out_valid,
                     sync_out, flag_lock, flag_alarm, spi_miso));
    #(300.0);
    rst_n = 1'b1;
    release_time = $realtime;
    #(100.0);
    rd_hold = 1'b0;
    for (int k = 0; k < 3; k++) begin
      @(posedge clk_rd);
      #(4.0);
    end
    fork
      begin
        drive_word(0, bad_word, 16);
        drive_word(0, bad_word, 16);
      end
      drive_word(1, bad_word, 16);
      for (int k = 0; k < 40; k++) begin
        @(negedge clk_rd);
        if (flag_alarm !== 1'b0 || flag_lock !== 1'b0 || sync_out !== 1'b0) begin
          fail($sformatf("flags %b%b sync_out %b after rst_n with the core clock held", flag_lock, flag_alarm,
                         sync_out));
          break;
        end
      end
    join
    #(200.0);
    core_hold = 1'b0;
    #(2000.0);
    spi_unlock();
    for (int lane = 0; lane < 4; lane++)
      chip_manual[lane] = 1'b0;

    // reset values
    expect_register(REG_ID, 32'hFFFFFFFF, CHIP_ID);
    expect_register(REG_CTRL, 32'hFFFFFFFF, 32'h0000000F);
    expect_register(REG_STATUS, 32'hFFFFFFFF, 32'h0000F000);
    expect_register(REG_ALARM, 32'hFFFFFFFF, 32'h0);
    expect_register(REG_LOOP, 32'hFFFFFFFF, 32'h00060D02);
    expect_register(REG_LIMITS, 32'hFFFFFFFF, 32'h00030800);
    expect_register(REG_DISORDER, 32'hFFFFFFFF, 32'h00001000);
    expect_register(REG_WINDOW, 32'hFFFFFFFF, 32'h00200000);
    expect_register(REG_EDGE_WINDOW, 32'hFFFFFFFF, 32'h00000100);
    expect_register(REG_BIST, 32'hFFFFFFFF, 32'h0);
    spi_read(REG_TIMEBASE, value);
    if (real'(value) * 16.0 > ($realtime - release_time) * core_ticks_per_ns + 2000.0)
      fail($sformatf("TIMEBASE %08h soon after rst_n", value));
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(REG_OFFSET + lane, 32'hFFFFFFFF, 32'h0);
      expect_register(REG_RATE + lane, 32'hFFFFFFFF, 32'h0);
      expect_register(REG_RESIDUAL + lane, 32'hFFFFFFFF, 32'h0);
      expect_register(REG_DROP_RX + lane, 32'hFFFFFFFF, (lane == 0) ? 32'd2 : (lane == 1) ? 32'd1 : 32'd0);
      expect_register(REG_DROP_BAD + lane, 32'hFFFFFFFF, 32'h0);
      expect_register(REG_DROP_WINDOW + lane, 32'hFFFFFFFF, 32'h0);
      expect_register(REG_DROP_ORDER + lane, 32'hFFFFFFFF, 32'h0);
      expect_register(REG_MARKERS + lane, 32'hFFFFFFFF, 32'h0);
    end
    expect_register(REG_SENT, 32'hFFFFFFFF, 32'h0);
    expect_register(REG_EDGE_DROP, 32'hFFFFFFFF, 32'h0);
    expect_flags(1'b0, 1'b0, "after rst_n");

    for (int lane = 0; lane < 4; lane++)
      chip_on[lane] = 1'b1;
    poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      arm_lane(lane, 1'b0, lock_wait(16.0));
    wait_joined(4'hF, lock_wait(16.0));
    stay_all(4'hF);
    sync_resync = 1'b0;
    expect_steady("after rst_n with the clocks stopped");
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(REG_DROP_BAD + lane, 32'hFFFFFFFF, 32'h0);
      expect_register(REG_MARKERS + lane, 32'hFFFFFFFF, 32'h0);
    end
  endtask

  // Late behind the newest word
  //
  // With the chips sending markers only, each sorter holds its last marker alone. Every chip then sends,
  // in consecutive word slots, a hit N 10 us after the pulse, `fillers` hits just before N (inside
  // disorder_bound), a hit X 5 us before N and a hit W 6 us before N. X is more than disorder_bound behind
  // the newest time, so the sorter releases it at once. W comes a word slot later and is then earlier than
  // the last release, so it must be dropped as late and counted. The next marker pushes the others out.
  // Each filler gives the sorter's gated clock its own few edges, so rounds with and without one meet the
  // sorter's registers in different states.
  task automatic late_behind_newest(int fillers);
    real newest;
    real due;
    wait_sync();
    newest = sync_last_time + 10000.0;
    for (int chip = 0; chip < 4; chip++) begin
      due = newest + chip_lag_ns[chip];
      pending_add(chip, due, KIND_HIT, newest, 8'(1 + random_below(254)), 8'(1 + random_below(254)), 64'h0);
      for (int k = 1; k <= fillers; k++)
        pending_add(chip, due + 0.001 * k, KIND_HIT, newest - 100.0 * k, 8'(1 + random_below(254)),
                    8'(1 + random_below(254)), 64'h0);
      pending_add(chip, due + 0.001 * (fillers + 1), KIND_HIT, newest - 5000.0, 8'(1 + random_below(254)),
                  8'(1 + random_below(254)), 64'h0);
      send_dropped_hit(chip, newest - 6000.0, due + 0.001 * (fillers + 2));
    end
    #(20000.0);
  endtask

  // bad types, broken words, a late marker, counters read back
  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] rx_before [4];
    real hit_rate [4];
    for (int chip = 0; chip < 4; chip++)
      chip_setup(chip, real'(random_word()) * 4.0, real'(random_below(200)) - 100.0, 5000.0 + 200.0 * chip);
    // lane 1 is sparse and sends a hit just before each marker
    chip_hit_rate[1] = 0.1;
    chip_premarker_hit[1] = 1'b1;

    // Lanes 0 and 2 send a few hits before the first sync pulse, which no lane can be locked for, and
    // lane 3 sends markers only. Every one of these hits counts in DROP_WINDOW and nothing else.
    chip_hit_rate[0] = 0.0;
    chip_hit_rate[2] = 0.0;
    chip_hit_rate[3] = 0.0;
    watchdog_ns = 3000000.0 * watchdog_scale;
    start_bench();
    expect_flags(1'b0, 1'b0, "after rst_n");
    expect_register(REG_STATUS, 32'h000FFFFF, 32'h0000F000);
    for (int k = 0; k < 5; k++)
      send_dropped_hit(0, 4000.0 + 1000.0 * k, 5000.0 + 1000.0 * k);
    for (int k = 0; k < 3; k++)
      send_dropped_hit(2, 6000.0 + 1500.0 * k, 7000.0 + 1500.0 * k);
    poll_on = 1'b1;
    arm_all(4'hF, lock_wait(16.0));
    wait_joined(4'hF, lock_wait(16.0));
    stay_all(4'hF);
    for (int lane = 0; lane < 4; lane++)
      if (lane != 1) begin
        expect_register(REG_DROP_WINDOW + lane, 32'hFFFFFFFF, (lane == 0) ? 32'd5 : (lane == 2) ? 32'd3 : 32'd0);
        expect_register(REG_DROP_ORDER + lane, 32'hFFFFFFFF, 32'd0);
      end
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(REG_DROP_BAD + lane, 32'hFFFFFFFF, 32'd0);
      expect_register(REG_DROP_RX + lane, 32'hFFFFFFFF, 32'd0);
      expect_register(REG_MARKERS + lane, 32'hFFFFFFFF, 32'd0);
    end
    expect_steady("errors run after lock");
    chip_hit_rate[0] = 1.0;
    chip_hit_rate[2] = 1.0;
    chip_hit_rate[3] = 1.0;
    #(5000.0);

    // clear the read-clear counters
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(REG_DROP_BAD + lane, value);
      read_counter(REG_DROP_WINDOW + lane, value);
      read_counter(REG_DROP_ORDER + lane, value);
      read_counter(REG_MARKERS + lane, value);
      read_counter(REG_DROP_RX + lane, rx_before[lane]);
    end

    send_bad(0, 2'b00);
    send_bad(0, 2'b11);
    send_bad(0, 2'b00);
    send_bad(1, 2'b11);
    send_bad(1, 2'b00);
    send_broken(2, 35);
    #(1000.0);
    send_broken(2, 31);
    chip_marker_extra_ns[3] = 12000.0;

    // Lane 0 gets a marker whose stamp is four periods older than the launch history reaches, so it is
    // unmatched. Lane 2 gets one 3000 ticks off the last pulse, over the residual limit, so it is
    // rejected. Both are late in their sorters.
    wait_sync();
    #(15000.0);
    send_moved_marker(0, -longint'(history_length + 4) * 91180);
    send_moved_marker(2, 3000);
    #(2.0 * sync_period_ns);

    for (int lane = 0; lane < 4; lane++) begin
      expect_register(REG_DROP_BAD + lane, 32'hFFFFFFFF, (lane == 0) ? 32'd3 : (lane == 1) ? 32'd2 : 32'd0);
      expect_register(REG_DROP_WINDOW + lane, 32'hFFFFFFFF, (lane == 2) ? 32'd2 : 32'd0);
      expect_register(REG_DROP_ORDER + lane, 32'hFFFFFFFF, (lane == 1) ? 32'd0 : 32'd1);
      expect_register(REG_MARKERS + lane, 32'hFFFFFFFF, (lane == 0) ? 32'h00000001 : (lane == 2) ? 32'h00010000 : 32'd0);
      read_counter(REG_DROP_RX + lane, value);
      if (value != rx_before[lane])
        fail($sformatf("lane %0d: DROP_RX moved from %0d to %0d", lane, rx_before[lane], value));
      expect_register(REG_DROP_BAD + lane, 32'hFFFFFFFF, 32'd0);
      read_counter(REG_RESIDUAL + lane, value);
      note($sformatf("lane %0d residual %0d ticks", lane, $signed(value)));
    end
    read_counter(REG_OFFSET, value);
    read_counter(REG_RATE, value);
    expect_register(REG_ALARM, 32'hF, 32'h0);
    for (int lane = 0; lane < 4; lane++)
      check_estimates(lane, "errors run");
    expect_steady("errors run at the end");

    // two rounds of a word late behind its lane's newest, markers only from a pulse before
    for (int chip = 0; chip < 4; chip++) begin
      hit_rate[chip] = chip_hit_rate[chip];
      chip_hit_rate[chip] = 0.0;
    end
    wait_sync();
    for (int lane = 0; lane < 4; lane++)
      read_counter(REG_DROP_ORDER + lane, value);
    late_behind_newest(0);
    late_behind_newest(1);
    wait_sync();
    #(10000.0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(REG_DROP_ORDER + lane, 32'hFFFFFFFF, 32'd2);
      chip_hit_rate[lane] = hit_rate[lane];
    end
    drain_and_check(drain_limit_ns);
    if (lost_total != 0 || hits_misordered != 0)
      fail("lost or misordered hits in the error run");
    end_run();
  endtask

  // Stale wait
  //
  // A lane goes stale at the period tick that brings its count to stale_limit + 2, so between stale_limit + 1 and
  // stale_limit + 2 periods after its horizon last moved. With its chip stopped, the horizon last moved when the
  // chip's last word (a hit, or a marker on a markers-only lane) reached its sorter, taken here as 1 us after that
  // word started. ALARM is sampled about 0.8 us into each read frame, so a bit first seen in one read was set
  // after the sample of the read before. The window allows 2 us either way for the pipeline.
  localparam real STALE_MARGIN_NS = 2000.0;

  task automatic stale_watch(logic [3:0] lanes, int limit, string moment, output logic [31:0] value);
    real earlier [4];
    real seen [4];
    real sample;
    real previous;
    real last;
    real earliest;
    real latest;
    bit all_seen;
    last = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      earlier[lane] = -1.0;
      seen[lane] = -1.0;
      if (lanes[lane] && chip_last_word[lane] > last)
        last = chip_last_word[lane];
    end
    previous = $realtime;
    all_seen = 1'b0;
    value = 32'h0;
    while (!all_seen && $realtime < last + real'(limit + 2) * sync_period_ns + 20000.0) begin
      #(1000.0);
      sample = $realtime + 800.0;
      spi_read(REG_ALARM, value);
      all_seen = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane]) begin
          if (value[lane] && seen[lane] < 0.0) begin
            seen[lane] = sample;
            earlier[lane] = previous;
          end
          if (!value[lane])
            all_seen = 1'b0;
        end
      previous = sample;
    end
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        earliest = chip_last_word[lane] + 1000.0 + real'(limit + 1) * sync_period_ns;
        latest = earliest + sync_period_ns;
        if (seen[lane] < 0.0)
          fail($sformatf("%s: lane %0d raised no stale alarm within %0d periods of its chip's last word", moment, lane,
                         limit + 2));
        else if (seen[lane] < earliest - STALE_MARGIN_NS || earlier[lane] > latest + STALE_MARGIN_NS)
          fail($sformatf("%s: lane %0d stale %0.1f to %0.1f us after its chip's last word, %0.1f to %0.1f us expected",
                         moment, lane, (earlier[lane] - chip_last_word[lane]) / 1000.0,
                         (seen[lane] - chip_last_word[lane]) / 1000.0, (earliest - chip_last_word[lane]) / 1000.0,
                         (latest - chip_last_word[lane]) / 1000.0));
        else
          note($sformatf("%s: lane %0d stale alarm seen %0.1f us after its chip's last word", moment, lane,
                         (seen[lane] - chip_last_word[lane]) / 1000.0));
      end
  endtask

  // All four chips stop at once, and every lane must go stale within the stale wait. The chips restart only at
  // limit 3.
  task automatic stale_round(int limit);
    logic [31:0] value;
    spi_write(REG_LIMITS, {14'h0, 2'(limit), 16'h0800});
    // hits wait up to a period behind the markers-only lane's horizon, and all of them are flushed
    for (int lane = 0; lane < 4; lane++) begin
      disarm_lane(lane, 2.5 * sync_period_ns);
      chip_on[lane] = 1'b0;
      pending_clear(lane);
    end
    stale_watch(4'hF, limit, $sformatf("stale limit %0d", limit), value);
    expect_register(REG_STATUS, 32'h000100FF, 32'h00010000);
    expect_flags(1'b0, 1'b1, $sformatf("stale limit %0d", limit));
    spi_write(REG_LIMITS, 32'h00030800);
    spi_write(REG_ALARM, 32'hF);
    expect_register(REG_ALARM, 32'hF, 32'h0);
    expect_flags(1'b0, 1'b0, "alarms cleared");
    for (int lane = 0; lane < 4; lane++) begin
      chip_on[lane] = 1'b1;
      arm_lane(lane, 1'b0, lock_wait(14.0));
    end
    wait_joined(4'hF, lock_wait(14.0));
    stay_all(4'hF);
    expect_steady($sformatf("relocked after stale limit %0d", limit));
  endtask

  // Clear and stale set in one cycle
  //
  // A lane goes stale on the period tick, so its alarm is set a fixed number of core edges after the edge at which
  // the pulse of an earlier period was seen on sync_out (every 4096 core cycles). Each round stops chips one period
  // apart and places one ALARM access in every following period at an offset from that edge, a read while the
  // offset is searched and then clearing writes. STATUS after each period shows which lanes left the merge in it.
  longint stale_base_edge;
  int stale_miss;
  int stale_hit;
  int stale_periods [4];

  function automatic longint stale_next_edge();
    return stale_base_edge + 4096 * ((core_edges - stale_base_edge) / 4096 + 1);
  endfunction

  // write[k] is 0 for a read at the middle of the search, or 1, 2, 3 for a write of F one cycle before, in, or
  // one cycle after the set of lane order[k]
  task automatic stale_placed_round(int order [4], int count, int write [4]);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] placed;
    logic [3:0] active;
    logic [3:0] left;
    logic [3:0] expected;
    int stop_period [4];
    int due [4];
    int kind;
    int lane;
    int target;
    int offset;
    int stopped;
    int gone;
    int period;
    longint period_edge;
    bit seen;
    string moment;

    spi_read(REG_ALARM, value);
    expected = value[3:0];
    for (int k = 0; k < 4; k++)
      due[k] = -1;
    active = 4'hF;
    stopped = 0;
    gone = 0;
    period = 0;
    wait_sync();
    #(10000.0);
    while (gone < count && period < 12) begin
      if (stopped < count) begin
        lane = order[stopped];
        disarm_lane(lane, 2.5 * sync_period_ns);
        chip_on[lane] = 1'b0;
        pending_clear(lane);
        stop_period[lane] = period;
        if (write[stopped] != 0)
          due[lane] = period + stale_periods[lane];
        stopped++;
      end
      period++;

      // the access of this period
      period_edge = stale_next_edge();
      kind = 0;
      target = -1;
      offset = (stale_miss + stale_hit) / 2;
      for (int k = 0; k < count; k++)
        if (due[order[k]] == period) begin
          kind = write[k];
          target = order[k];
          offset = (kind == 1) ? stale_miss - 1 : (kind == 2) ? stale_miss : stale_hit;
        end
      while (core_edges < period_edge + offset - 1200)
        #(period_ns);
      spi_lock();
      spi_wait_edge = period_edge + longint'(offset);
      placed = 32'h0;
      if (kind == 0) begin
        spi_wait_bit = 7;
        spi_read_frame(REG_ALARM, 0, -1, placed);
      end else begin
        spi_wait_bit = 39;
        spi_write_frame(REG_ALARM, 32'hF, 0, -1);
      end
      #(1000.0);
      spi_read_frame(REG_STATUS, 0, -1, status);
      #(100.0);
      spi_read_frame(REG_ALARM, 0, -1, value);
      #(100.0);
      spi_unlock();
      left = active & ~(status[7:4] | status[11:8]);
      active = active & ~left;

      // which side of the set the read fell on, and the alarm after a write
      for (lane = 0; lane < 4; lane++)
        if (left[lane]) begin
          gone++;
          if (!chip_on[lane])
            stale_periods[lane] = period - stop_period[lane];
          else
            fail($sformatf("lane %0d left the merge with its chip running", lane));
          if (due[lane] >= 0 && due[lane] != period)
            fail($sformatf("lane %0d stale %0d periods after its chip stopped, %0d expected", lane,
                           period - stop_period[lane], due[lane] - stop_period[lane]));
          if (kind == 0 && !value[lane])
            fail($sformatf("lane %0d left the merge without a stale alarm", lane));
          if (kind == 0 && stale_hit - stale_miss > 1) begin
            seen = placed[lane];
            if (seen)
              stale_hit = offset;
            else
              stale_miss = offset;
            if (seen)
              note($sformatf("ALARM read %0d core edges after the reference finds lane %0d's stale set", offset, lane));
            else
              note($sformatf("ALARM read %0d core edges after the reference misses lane %0d's stale set", offset,
                             lane));
          end
        end
      case (kind)
        1, 2: expected = (expected & ~4'hF) | left;
        3: expected = (expected | left) & ~4'hF;
        default: expected = expected | left;
      endcase
      for (int k = 0; k < count; k++)
        if (due[order[k]] == period && !left[order[k]])
          fail($sformatf("lane %0d not stale in the period of its clearing write", order[k]));
      if (kind == 1)
        moment = "one cycle before";
      else if (kind == 2)
        moment = "in the cycle of";
      else
        moment = "one cycle after";
      if (kind != 0)
        note($sformatf("write of F %s lane %0d's stale set leaves ALARM %02h", moment, target, value[7:0]));
      if (kind != 0 && value[7:0] !== {4'h0, expected})
        fail($sformatf("clearing write %s lane %0d's stale set: ALARM %02h, %02h expected", moment, target,
                       value[7:0], expected));
      while (core_edges < period_edge + 1150)
        #(period_ns);
    end
    if (gone < count)
      fail($sformatf("only %0d of %0d stopped lanes went stale", gone, count));

    // chips back
    for (int k = 0; k < count; k++) begin
      chip_on[order[k]] = 1'b1;
      arm_lane(order[k], 1'b0, lock_wait(14.0));
    end
    wait_joined(4'hF, lock_wait(14.0));
    stay_all(4'hF);
  endtask

  task automatic stale_meeting();
    int order [4];
    int write [4];
    int rounds;

    // the edge of an unmarked pulse, less a margin for the pulse's crossing
    do
      wait_sync();
    while (sync_now_marked);
    stale_base_edge = core_edges - 192;
    stale_miss = -1;
    stale_hit = 256;
    for (int lane = 0; lane < 4; lane++)
      stale_periods[lane] = 3;

    // search, the markers-only lane first so that no two lanes go stale in one period
    order = '{3, 0, 1, 2};
    write = '{0, 0, 0, 0};
    rounds = 0;
    while (stale_hit - stale_miss > 1 && rounds < 3) begin
      spi_write(REG_ALARM, 32'hF);
      stale_placed_round(order, 4, write);
      rounds++;
    end
    if (stale_miss < 0 || stale_hit == 256 || stale_hit - stale_miss > 1) begin
      fail($sformatf("no read offset splits before and after a stale set (%0d, %0d)", stale_miss, stale_hit));
      return;
    end
    note($sformatf("stale set in the cycle of an access placed %0d core edges after the reference", stale_miss));

    // writes of F that clear every bit, around the sets of lanes 0, 1 and 2 in turn
    order = '{0, 1, 2, 3};
    write = '{1, 2, 3, 0};
    stale_placed_round(order, 3, write);
    spi_write(REG_ALARM, 32'hF);
    expect_register(REG_ALARM, 32'hFF, 32'h0);
  endtask

  // Head and equal horizon
  //
  // The four chips are alike and their lanes acquire together, so every lane stamps and corrects a word of one
  // true time to the same value. With the chips held just before a pulse, each lane gets a hit of that time and a
  // later word that pushes it out of the sorter. The lanes send in lane order on the tie, and from lane 1 on each
  // head meets the empty buffers of all lower lanes with the same horizon. A second lane 0 hit of that time then
  // meets the equal horizons of lanes 1 to 3.
  int tie_index [5];
  bit tie_seen [5];
  int tie_order [$];
  logic [35:0] tie_time [5];
  bit tie_watching = 1'b0;

  task automatic tie_watch();
    while (tie_watching) begin
      @(received_total);
      #(1.0);
      for (int k = 0; k < 5; k++)
        if (tie_index[k] >= 0 && !tie_seen[k] && rec_done[tie_index[k]]) begin
          tie_seen[k] = 1'b1;
          tie_order.push_back(k);
          tie_time[k] = last_corrected;
        end
    end
  endtask

  function automatic logic [63:0] tie_hit(int lane, int k, real t, logic [7:0] column);
    logic [9:0] tot;
    tot = chip_seq[lane][9:0];
    chip_seq[lane]++;
    tie_index[k] = rec_lane.size();
    record_offer(lane, column, 8'd50, tot, t, $realtime, 1'b0);
    hits_sent[lane]++;
    return {2'b01, column, 8'd50, chip_stamp(lane, t), tot};
  endfunction

  task automatic equal_horizon();
    logic [31:0] first;
    logic [31:0] second;
    logic [63:0] word [4];
    logic [63:0] push [4];
    real t;
    real start;
    string order;

    // Chip 0 sends markers only again, as before the full-rate case, so that no hit of its own lies between the
    // tie time and the hold. Every lane then acquires again at one mark, so that the four loops run alike.
    chip_hit_rate[3] = 1.0;
    chip_hit_rate[0] = 0.0;
    wait_joined(4'hF, lock_wait(14.0));
    poll_on = 1'b0;
    spi_lock();
    spi_unlock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, 2.5 * sync_period_ns);
    spi_write(REG_CTRL, 32'h0);
    spi_write(REG_CTRL, CTRL_LANES);
    poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      arm_lane(lane, 1'b0, lock_wait(14.0));
    wait_joined(4'hF, lock_wait(14.0));
    stay_all(4'hF);
    #(3.0 * sync_period_ns);
    for (int lane = 0; lane < 4; lane++) begin
      spi_read(REG_OFFSET + lane, first);
      spi_read(REG_RATE + lane, second);
      note($sformatf("lane %0d: OFFSET %08h RATE %08h", lane, first, second));
    end
    tie_order.delete();
    for (int k = 0; k < 5; k++) begin
      tie_index[k] = -1;
      tie_seen[k] = 1'b0;
    end

    // every chip held from a word slot 1 us before a pulse
    wait_sync();
    #(sync_period_ns - 1400.0);
    do
      @(posedge clk_rd);
    while (((rd_cycle + 16 - chip_phase[0]) % 16) != 0);
    #(1.0);
    for (int chip = 0; chip < 4; chip++)
      chip_manual[chip] = 1'b1;
    #(3.0);
    t = $realtime - 1000.0;
    for (int chip = 0; chip < 4; chip++) begin
      word[chip] = tie_hit(chip, chip, t, 8'd100);
      push[chip] = make_hit(chip, t + 3000.0, 8'd120, 8'd60, $realtime);
    end
    tie_watching = 1'b1;
    fork
      tie_watch();
    join_none
    fork
      begin
        drive_word(0, word[0], 16);
        drive_word(0, push[0], 16);
      end
      begin
        drive_word(1, word[1], 16);
        drive_word(1, push[1], 16);
      end
      begin
        drive_word(2, word[2], 16);
        drive_word(2, push[2], 16);
      end
      begin
        drive_word(3, word[3], 16);
        drive_word(3, push[3], 16);
      end
    join

    // Each lane's hit must leave with the lower lanes empty at the same horizon, before lane 0 sends anything
    // more. They leave behind the hits of lanes 1 to 3 that waited on lane 0's markers, up to a period of three
    // lanes.
    start = $realtime;
    while (tie_order.size() < 4 && $realtime - start < 60000.0)
      #(100.0);
    if (tie_order.size() < 4 || tie_order[0] != 0 || tie_order[1] != 1 || tie_order[2] != 2 || tie_order[3] != 3) begin
      order = "";
      foreach (tie_order[k])
        order = {order, $sformatf(" %0d", tie_order[k])};
      fail($sformatf("equal heads of the four lanes: %0d out, from lanes%s", tie_order.size(), order));
    end else if (tie_time[1] != tie_time[0] || tie_time[2] != tie_time[0] || tie_time[3] != tie_time[0]) begin
      fail($sformatf("one true time corrected to %09h, %09h, %09h and %09h, the horizon does not meet the head",
                     tie_time[0], tie_time[1], tie_time[2], tie_time[3]));
    end

    // then a lane 0 hit of the same time meets the equal horizons of lanes 1 to 3, all quiet
    word[0] = tie_hit(0, 4, t, 8'd101);
    drive_word(0, word[0], 16);
    start = $realtime;
    while (tie_order.size() < 5 && $realtime - start < 5000.0)
      #(100.0);
    if (tie_order.size() < 5)
      fail("lane 0 hit held behind the empty buffers of lanes 1 to 3 at the same horizon");
    else if (tie_time[4] != tie_time[0])
      fail($sformatf("second lane 0 hit corrected to %09h, %09h expected", tie_time[4], tie_time[0]));
    else
      note($sformatf("lanes 0, 1, 2, 3, 0 sent one after another at %09h", tie_time[0]));
    tie_watching = 1'b0;
    @(posedge clk_rd);
    #(1.0);
    for (int chip = 0; chip < 4; chip++)
      chip_manual[chip] = 1'b0;
  endtask

  // Markers-only lanes and the stale wait
  //
  // The stale limit is 2 from rst_n. Chip 0 first sends markers only, each 0.5 or 3 us after its pulse in turn, and
  // its lane must not go stale in the periods after it joins, although its horizon first moves two or three period
  // ticks later. With chip 0 sending hits, all four lanes then run at limit 1 without an alarm or a lost hit. Chip 3
  // then sends markers only, a period less 3 us after each pulse and 6 us later on every other one, so that its
  // markers cross the next pulse and some of them come two period ticks apart. Its lane must not go stale either.
  task automatic quiet_lane_watch(logic [3:0] lanes, int periods, string moment);
    logic [31:0] value;
    logic [3:0] reported;
    reported = 4'h0;
    for (int k = 0; k < periods; k++) begin
      wait_sync();
      spi_read(REG_STATUS, value);
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane] && !reported[lane] && (!value[lane] || !(value[4 + lane] || value[8 + lane]))) begin
          fail($sformatf("%s: lane %0d not locked and in the merge %0d periods on (status %08h)", moment, lane,
                         k + 1, value));
          reported[lane] = 1'b1;
        end
    end
    spi_read(REG_ALARM, value);
    if (value[7:0] !== 8'h0) begin
      fail($sformatf("%s: ALARM %02h after %0d periods, no lane stale expected", moment, value[7:0], periods));
      spi_write(REG_ALARM, 32'hFF);
    end
  endtask

  task automatic quiet_stale_limits();
    logic [31:0] value;
    int received_before [4];
    int lost;
    real start;
    real window_start;
    real window_end;

    // lane 0 with markers only, at stale limit 2 from rst_n
    arm_all(4'hE, lock_wait(16.0));
    wait_joined(4'hE, lock_wait(16.0));
    stay_all(4'hE);
    start = $realtime;
    do begin
      spi_read(REG_STATUS, value);
      #(1000.0);
    end while (!(value[0] && (value[4] || value[8])) && $realtime - start < 2.0 * sync_period_ns);
    if (!(value[0] && (value[4] || value[8])))
      fail($sformatf("markers-only lane 0 not locked and in the merge: status %08h", value));
    quiet_lane_watch(4'h1, 8, "markers-only lane 0 at stale limit 2");

    // every lane at full rate, from a marker of chip 0 on, at stale limit 1
    wait_sync();
    #(4000.0);
    chip_marker_swing_ns[0] = 0.0;
    chip_hit_rate[0] = 1.0;
    arm_lane(0, 1'b0, lock_wait(14.0));
    wait_joined(4'h1, lock_wait(14.0));
    stay_all(4'hF);
    spi_write(REG_LIMITS, 32'h00010800);
    window_start = $realtime;
    for (int lane = 0; lane < 4; lane++)
      received_before[lane] = received_lane[lane];
    quiet_lane_watch(4'hF, 4, "full rate at stale limit 1");
    window_end = $realtime;
    #(30000.0);
    expect_register(REG_ALARM, 32'hFF, 32'h0);
    lost = 0;
    foreach (rec_lane[index])
      if (rec_required[index] && !rec_done[index] && rec_sent[index] >= window_start && rec_sent[index] <= window_end)
        lost++;
    if (lost > 0)
      fail($sformatf("full rate at stale limit 1: %0d hits sent in the %0.1f us at that limit never came out", lost,
                     (window_end - window_start) / 1000.0));
    for (int lane = 0; lane < 4; lane++)
      if (received_lane[lane] - received_before[lane] < 100)
        fail($sformatf("full rate at stale limit 1: only %0d hits of lane %0d out in %0.1f us",
                       received_lane[lane] - received_before[lane], lane, ($realtime - window_start) / 1000.0));

    // Chip 3 sends markers only that cross the next pulse. The change leaves one longer gap, which the run lets
    // pass at limit 3, and the limit is 2 from the second marker on.
    spi_write(REG_LIMITS, 32'h00030800);
    for (int lane = 0; lane < 4; lane++)
      if (req_state[lane] != 2)
        arm_lane(lane, 1'b0, lock_wait(14.0));
    wait_joined(4'hF, lock_wait(14.0));
    stay_all(4'hF);
    wait_sync();
    #(3000.0);
    chip_hit_rate[3] = 0.0;
    chip_lag_ns[3] = sync_period_ns - 3000.0;
    chip_marker_swing_ns[3] = 6000.0;
    wait_sync();
    wait_sync();
    #(10000.0);
    spi_write(REG_LIMITS, 32'h00020800);
    quiet_lane_watch(4'h8, 10, "markers-only lane 3 across the pulses at stale limit 2");

    // A lag of 5 us puts the next marker after any that still waits.
    wait_sync();
    #(1000.0);
    chip_lag_ns[3] = 5000.0;
    chip_marker_swing_ns[3] = 0.0;
    spi_write(REG_LIMITS, 32'h00030800);
    #(20000.0);
  endtask

  // lanes with markers only at stale limits 2 and 1; then chips stopped past the stale limit and restarted
  task automatic test_quiet();
    logic [31:0] value;
    for (int chip = 0; chip < 4; chip++)
      chip_setup(chip, real'(random_word()) * 4.0, real'(random_below(200)) - 100.0, 500.0 + 500.0 * chip);
    for (int chip = 1; chip < 4; chip++)
      chip_setup(chip, segment_value[0][0], chip_ppm[0], 500.0 + 500.0 * chip);
    chip_hit_rate[0] = 0.0;
    chip_marker_swing_ns[0] = 2500.0;
    watchdog_ns = 7000000.0 * watchdog_scale;
    start_bench();
    spi_write(REG_LIMITS, 32'h00020800);
    poll_on = 1'b1;
    quiet_stale_limits();

    // chip 2 stops past the stale limit of 3 periods
    disarm_lane(2, 6000.0);
    chip_on[2] = 1'b0;
    pending_clear(2);
    stale_watch(4'h4, 3, "chip 2 stopped at stale limit 3", value);
    if (value[3:0] != 4'h4)
      fail($sformatf("ALARM %h, only lane 2 should be stale", value[3:0]));
    expect_register(REG_STATUS, 32'h00010040, 32'h00010000);
    spi_write(REG_ALARM, 32'h4);
    expect_register(REG_ALARM, 32'hF, 32'h0);
    chip_on[2] = 1'b1;
    arm_lane(2, 1'b0, lock_wait(14.0));
    wait_joined(4'h4, lock_wait(14.0));
    stay_all(4'h7);
    #(40000.0);
    expect_register(REG_ALARM, 32'hF, 32'h0);
    stale_round(2);
    stale_round(1);
    stale_meeting();
    equal_horizon();
    #(20000.0);
    // a markers-only lane moves its horizon once a period
    drain_and_check(drain_limit_ns);
    if (lost_total != 0 || hits_misordered != 0)
      fail("lost or misordered hits in the quiet run");
    end_run();
  endtask

  // Lag, and a core reset and a stop behind it
  //
  // Chip 2's stream is more than a sync period late and chip 3's 97 us, so lane 3 joins behind the others and drops
  // words while it joins. Lane 0 then acquires again, which marks a launch, and a core reset comes 49 us after that
  // launch, while chip 3's markers of launches from before the reset are still on the way. The first mark after the
  // reset waits mark_spacing periods, so every lane must lock to its own launches (estimates against the chip
  // models, corrected times within the tolerance, no rejected marker on lane 3) and no hit may start before
  // mark_spacing + 1 periods. Chip 0 then falls behind until it lags 105 us and stops 150 us later. Lane 1's buffer
  // fills behind lane 0's frozen horizon about 65 us later, so lane 0 must go stale then with its alarm, well before
  // its stale count ends, and no hit of lanes 1 to 3 may be lost.
  task automatic test_lag();
    logic [31:0] value;
    logic [31:0] rx_before [4];
    real mark_time;
    real request_time;
    real join_limit;
    real stop_time;
    real sample;
    real stale_time;
    chip_setup(0, real'(random_word()) * 4.0, 80.0, 5000.0);
    chip_setup(1, real'(random_word()) * 4.0, -60.0, 5500.0);
    chip_setup(2, real'(random_word()) * 4.0, 30.0, 50000.0);
    chip_setup(3, real'(random_word()) * 4.0, -110.0, 97000.0);
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.3;
    // Lane 3 may send first after the reset, so its hits are checked on the others' fit.
    fit_lane[3] = 1'b0;
    watchdog_ns = 5000000.0 * watchdog_scale;
    start_bench();
    poll_on = 1'b1;
    arm_all(4'hF, lock_wait(16.0) + 100000.0);
    wait_joined(4'hF, lock_wait(16.0) + 100000.0);
    stay_all(4'hF);
    read_counter(REG_DROP_ORDER + 3, value);
    note($sformatf("lane 3 dropped %0d words while joining", value));
    if (value == 0)
      fail("lane 3 joined 92 us behind lane 0 without dropping a word");
    #(60000.0);

    // lane 0 out and in again, so that the next free launch is marked
    disarm_lane(0, chip_lag_ns[3] + 20000.0);
    spi_write(REG_CTRL, CTRL_LANES & ~32'h1);
    spi_write(REG_CTRL, CTRL_LANES);
    for (int k = 0; k <= mark_spacing + 1; k++) begin
      wait_sync();
      if (sync_now_marked)
        break;
    end
    if (!sync_now_marked)
      fail("no marked launch while lane 0 acquires again");
    mark_time = sync_last_time;

    // The core reset takes effect on the 40th edge of its frame, and the hits still held are lost.
    poll_on = 1'b0;
    spi_lock();
    spi_unlock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, chip_lag_ns[3] + 20000.0);
    #(mark_time + 49000.0 - 3950.0 - $realtime);
    sync_resync = 1'b1;
    spi_lock();
    request_time = $realtime + 3950.0;
    spi_write_frame(REG_CTRL, CTRL_LANES | 32'h00000100, 0, -1);
    new_epoch();
    #(100.0);
    spi_unlock();
    poll_on = 1'b1;
    join_limit = lock_wait(14.0) + 2.0 * chip_lag_ns[3];
    for (int lane = 0; lane < 4; lane++)
      arm_lane(lane, 1'b1, join_limit);
    wait_joined(4'hF, join_limit);
    stay_all(4'hF);
    sync_resync = 1'b0;
    expect_first_hit_after_reset(request_time, "core reset behind a lag of 97 us");
    #(sync_period_ns);
    for (int lane = 0; lane < 3; lane++)
      check_estimates(lane, "after a core reset behind a lag of 97 us");
    lag_lock_report("after a core reset behind a lag of 97 us");

    // chip 0 falls behind to 105 us and stops 150 us later
    chip_slow[0] = 8;
    while (chip_lag_ns[0] < 105000.0)
      #(1000.0);
    chip_slow[0] = 0;
    #(150000.0);
    for (int lane = 1; lane < 4; lane++)
      read_counter(REG_DROP_RX + lane, rx_before[lane]);
    disarm_lane(0, 20000.0);
    chip_on[0] = 1'b0;
    pending_clear(0);
    stop_time = $realtime;
    stale_time = -1.0;
    while (stale_time < 0.0 && $realtime - stop_time < 6.0 * sync_period_ns) begin
      sample = $realtime + 800.0;
      spi_read(REG_ALARM, value);
      if (value[0])
        stale_time = sample;
      else
        #(1000.0);
    end
    if (stale_time < 0.0) begin
      fail("lane 0 raised no stale alarm after its lagging chip stopped");
    end else begin
      note($sformatf("lane 0 stale alarm seen %0.1f us after its lagging chip's last word",
                     (stale_time - chip_last_word[0]) / 1000.0));
      if (stale_time > chip_last_word[0] + 1000.0 + 4.0 * sync_period_ns)
        fail($sformatf("lane 0 stale %0.1f us after its lagging chip's last word, once lane 1's buffer filled expected",
                       (stale_time - chip_last_word[0]) / 1000.0));
      if (value[7:0] !== 8'h01)
        fail($sformatf("ALARM %02h after the lagging chip 0 stopped, only lane 0 stale expected", value[7:0]));
      expect_register(REG_STATUS, 32'h00000111, 32'h0);
      expect_flags(1'b0, 1'b1, "lane 0 stale");
    end
    for (int lane = 1; lane < 4; lane++) begin
      read_counter(REG_DROP_RX + lane, value);
      if (value != rx_before[lane])
        fail($sformatf("lane %0d DROP_RX moved from %0d to %0d while lane 0's stopped chip held the merge", lane,
                       rx_before[lane], value));
    end
    spi_write(REG_ALARM, 32'h1);
    expect_register(REG_ALARM, 32'hFF, 32'h0);
    #(20000.0);
    drain_and_check(drain_limit_ns);
    if (lost_total != 0 || hits_misordered != 0)
      fail("lost or misordered hits in the lag run");
    end_run();
  endtask

  // Words that one lane held, seen at the pins: its hits offered between first and last that were out of the
  // port more than 2 us and had not yet come out. By then a hit has passed the hit FIFO, the correction
  // lane and its sorter, so the count is the lane buffer's content and the few hits that the merge has sent
  // but the output port has not started. Hits that never came out are left out.
  function automatic int held_peak(int lane, real first, real last);
    real entered [$];
    real left [$];
    int held;
    int most;
    int k;
    foreach (rec_lane[index])
      if (rec_lane[index] == lane && rec_done[index] && rec_sent[index] >= first && rec_sent[index] <= last
          && rec_out[index] > rec_sent[index] + 2000.0) begin
        entered.push_back(rec_sent[index] + 2000.0);
        left.push_back(rec_out[index]);
      end
    entered.sort();
    left.sort();
    held = 0;
    most = 0;
    k = 0;
    foreach (entered[index]) begin
      while (k < left.size() && left[k] <= entered[index]) begin
        held--;
        k++;
      end
      held++;
      if (held > most)
        most = held;
    end
    return most;
  endfunction

  // Long lag
  //
  // Chips 0 and 1 lag by 5 us and chip 2 by 50 us, more than a period. Once the lanes are locked, chip 3
  // sends in one word slot of eight and falls behind by the other seven, until it lags chip 0 by 300 us, and
  // holds that lag at the full offered rate for four periods. The merge waits for lane 3's horizon, so lanes
  // 0 and 1 hold about 937 words each, and no hit may be lost. Chip 3 then stops. Its lane must go stale with
  // its alarm, and no hit of the other lanes may be lost while the merge waits for it. Chip 3 starts again
  // before the next pulse, still 300 us behind, and the lane must lock to the launch that each of its markers
  // belongs to: its corrected times stay within the tolerance and OFFSET matches the chip. Lane 0 then
  // acquires again, which marks a launch, and the time base is reset 100 us after that launch while chip 3's
  // markers of launches before the reset are still on the way. Lane 3 must again lock to its own launches.
  task automatic lag_lock_report(string moment);
    logic [31:0] value;
    read_counter(REG_MARKERS + 3, value);
    #(sync_period_ns);
    note($sformatf("%s: worst time error %0.1f ticks on lane 3, %0.1f %0.1f %0.1f on lanes 0 to 2", moment,
                   worst_deviation[3], worst_deviation[0], worst_deviation[1], worst_deviation[2]));
    check_estimates(3, moment);
    expect_register(REG_MARKERS + 3, 32'hFFFFFFFF, 32'h0);
  endtask

  task automatic test_long_lag();
    logic [31:0] value;
    real join_limit;
    real stop_time;
    real stale_time;
    real mark_time;
    real ramp_time;
    int held;
    int most;
    int lag_lost;
    int later_lost;
    for (int chip = 0; chip < 4; chip++)
      chip_setup(chip, real'(random_word()) * 4.0, real'(random_below(200)) - 100.0, 5000.0 + 300.0 * chip);
    chip_lag_ns[2] = 50000.0;
    // Lane 3 may send first after the reset, so its hits are checked on the others' fit.
    fit_lane[3] = 1'b0;
    watchdog_ns = 8000000.0 * watchdog_scale;
    start_bench();
    poll_on = 1'b1;
    arm_all(4'hF, lock_wait(16.0) + 50000.0);
    wait_joined(4'hF, lock_wait(16.0) + 50000.0);
    stay_all(4'hF);
    #(10000.0);

    // chip 3 falls behind, then holds the lag
    ramp_time = $realtime;
    chip_slow[3] = 8;
    while (chip_lag_ns[3] < chip_lag_ns[0] + 300000.0)
      #(1000.0);
    chip_slow[3] = 0;
    note($sformatf("chip 3 lags chip 0 by %0.1f us", (chip_lag_ns[3] - chip_lag_ns[0]) / 1000.0));
    #(4.0 * sync_period_ns);

    // chip 3 stops, and its last words go with its lane
    stop_time = $realtime;
    disarm_lane(3, 10000.0);
    chip_on[3] = 1'b0;
    pending_clear(3);
    stale_time = -1.0;
    while (stale_time < 0.0 && $realtime - stop_time < 4.0 * sync_period_ns + 20000.0) begin
      spi_read(REG_ALARM, value);
      if (value[3])
        stale_time = $realtime;
      else
        #(1000.0);
    end

    // chip 3 starts again at once, 300 us behind from its first word, so that it sees the next mark
    chip_on[3] = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      worst_deviation[lane] = 0.0;
    if (stale_time < 0.0) begin
      fail("lane 3 raised no stale alarm after its lagging chip stopped");
    end else begin
      note($sformatf("lane 3 stale alarm seen %0.1f us after chip 3 stopped", (stale_time - stop_time) / 1000.0));
      if (value[7:0] !== 8'h08)
        fail($sformatf("ALARM %02h after the lagging chip 3 stopped, only lane 3 stale expected", value[7:0]));
      expect_register(REG_STATUS, 32'h00000888, 32'h0);
      expect_flags(1'b0, 1'b1, "lane 3 stale");
    end
    spi_write(REG_ALARM, 32'h8);
    expect_register(REG_ALARM, 32'hFF, 32'h0);
    read_counter(REG_DROP_ORDER + 3, value);
    for (int chip = 0; chip < 4; chip++)
      chip_hit_rate[chip] = 0.5;
    join_limit = lock_wait(16.0) + 2.0 * chip_lag_ns[3];
    arm_lane(3, 1'b0, join_limit);
    wait_joined(4'h8, join_limit);
    stay_all(4'hF);
    read_counter(REG_DROP_ORDER + 3, value);
    note($sformatf("lane 3 dropped %0d words while joining", value));
    if (value == 0)
      fail("lane 3 joined 300 us behind the others without dropping a word");
    #(2.0 * sync_period_ns);
    lag_lock_report("lagging acquisition");

    // lane 0 out and in again, so that the next free launch is marked
    disarm_lane(0, chip_lag_ns[3] + 20000.0);
    spi_write(REG_CTRL, CTRL_LANES & ~32'h1);
    spi_write(REG_CTRL, CTRL_LANES);
    for (int k = 0; k <= mark_spacing + 1; k++) begin
      wait_sync();
      if (sync_now_marked)
        break;
    end
    if (!sync_now_marked)
      fail("no marked launch while lane 0 acquires again");
    mark_time = sync_last_time;

    // The core reset takes effect on the 40th edge of its frame, and the hits still held are lost.
    poll_on = 1'b0;
    spi_lock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, chip_lag_ns[3] + 20000.0);
    #(mark_time + 100000.0 - 3950.0 - $realtime);
    sync_resync = 1'b1;
    spi_write_frame(REG_CTRL, CTRL_LANES | 32'h00000100, 0, -1);
    new_epoch();
    for (int lane = 0; lane < 4; lane++)
      worst_deviation[lane] = 0.0;
    #(100.0);
    spi_unlock();
    poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      arm_lane(lane, 1'b1, join_limit);
    wait_joined(4'hF, join_limit);
    stay_all(4'hF);
    sync_resync = 1'b0;
    #(2.0 * sync_period_ns);
    lag_lock_report("after a reset of the time base behind the lag");

    drain_and_check(drain_limit_ns);
    lag_lost = 0;
    later_lost = 0;
    foreach (rec_lane[index])
      if (rec_required[index] && !rec_done[index] && rec_sent[index] <= cutoff_time) begin
        if (rec_sent[index] < stop_time)
          lag_lost++;
        else
          later_lost++;
      end
    most = 0;
    for (int lane = 0; lane < 3; lane++) begin
      held = held_peak(lane, ramp_time, stop_time);
      note($sformatf("lane %0d held up to %0d words behind the lag", lane, held));
      if (held > most)
        most = held;
    end
    note($sformatf("%0d hits lost behind the lag, %0d after chip 3 stopped", lag_lost, later_lost));
    $display("FIGURE lag_peak_words %0d", most);
    $display("FIGURE lag_hits_lost %0d", lag_lost);
    if (lost_total != 0 || hits_misordered != 0)
      fail("lost or misordered hits in the long lag run");
    end_run();
  endtask

  // Lanes lock at the marker after the first mark of a core reset while a launch history entry is still
  // invalid. Before the reset TIMEBASE is loaded after each of history_length pulses, so that every entry
  // holds a launch recorded half a period after that mark in the time base that the reset starts. Just after
  // the reset's first pulse a readout reset waits with clk_rd stopped until two more pulses were due. Those
  // pulses are not sent and leave no entry, so when the lanes take the marker after the mark, the entry after
  // the newest still holds a loaded launch. The rate search must skip it, or the spacing comes out half a
  // period short and the lanes start again at the next mark.
  task automatic lock_on_young_history();
    logic [31:0] value;
    logic [35:0] load;
    real mark_time;
    real deadline;
    real hold_start;

    // markers only, until every hit is out
    for (int chip = 0; chip < 4; chip++)
      chip_hit_rate[chip] = 0.0;
    deadline = $realtime + drain_limit_ns;
    while (open_records($realtime) > 0 && $realtime < deadline)
      #(5000.0);
    poll_on = 1'b0;
    spi_lock();
    spi_unlock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, 20000.0);
    spi_write(REG_CTRL, 32'h0);
    load = 36'(longint'(((real'(reset_mark_wait) + 0.5) * sync_period_ns - (sync_period_ns - 4000.0))
                        * core_ticks_per_ns));
    for (int k = 0; k < history_length; k++) begin
      wait_sync();
      spi_write(REG_TIMEBASE, load[35:4]);
    end
    wait_sync();
    #(2000.0);
    sync_resync = 1'b1;
    spi_write(REG_CTRL, 32'h00000100);
    new_epoch();

    // readout reset with clk_rd stopped over the second and third pulse, the ports quiet
    wait_sync();
    for (int chip = 0; chip < 4; chip++)
      pending_clear(chip);
    @(posedge clk_rd);
    #(1.0);
    rd_hold = 1'b1;
    hold_start = $realtime;
    sync_gap_start = hold_start;
    spi_write(REG_CTRL, 32'h00000200);
    #(hold_start + 2.5 * sync_period_ns - $realtime);
    sync_gap_end = $realtime;
    rd_hold = 1'b0;

    // lanes enabled, locked at the marker after the first mark
    spi_write(REG_CTRL, CTRL_LANES);
    for (int chip = 0; chip < 4; chip++)
      chip_hit_rate[chip] = 1.0;
    poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      arm_lane(lane, 1'b0, lock_wait(14.0));
    for (int k = 0; k < reset_mark_wait && !sync_now_marked; k++)
      wait_sync();
    if (!sync_now_marked)
      fail("no marked pulse after the readout reset that followed a core reset");
    mark_time = sync_last_time;
    #(mark_time + sync_period_ns + 15000.0 - $realtime);
    spi_read(REG_STATUS, value);
    if (value[3:0] != 4'hF)
      fail($sformatf("STATUS %08h: lanes not locked at the marker after the first mark of a core reset, %s", value,
                     "with a launch history entry still invalid"));
    wait_joined(4'hF, lock_wait(14.0));
    stay_all(4'hF);
    sync_resync = 1'b0;
  endtask

  // Lost pairing
  //
  // At one pulse chip 2's counter steps 2,500 ticks ahead, over the residual limit, and chip 3's counter is reloaded
  // 3.5 s ahead, so that none of its markers finds a launch within half a period and its hits leave the time window.
  // Both changes come 2.5 us after the chips stamped the pulse. Each lane must keep its lock through its third
  // marker after the change and leave with its stale alarm at the fourth, which MARKERS counts as rejected on
  // lane 2 and as unmatched on lane 3. Both lanes must then lock again and deliver hits on the common time scale,
  // while lanes 0 and 1 stay in the merge.
  task automatic pairing_loss();
    logic [31:0] value;
    real change;
    real pulse;
    real sample;
    real last_lag;
    int least;
    int most;
    for (int lane = 2; lane < 4; lane++) begin
      read_counter(REG_MARKERS + lane, value);
      read_counter(REG_DROP_WINDOW + lane, value);
    end
    last_lag = (chip_lag_ns[2] > chip_lag_ns[3]) ? chip_lag_ns[2] : chip_lag_ns[3];
    wait_sync();
    change = sync_last_time + RD_PERIOD_NS + 2500.0;
    chip_set_counter(2, change, chip_value(2, change) + 2500.0);
    chip_set_counter(3, change, chip_value(3, change) + 3.5e9 * CHIP_TICKS_PER_NS);
    tolerance_on[2] = 1'b0;
    disarm_lane(2, 0.0);
    disarm_lane(3, 0.0);

    // still locked before the fourth marker, stale once it has been taken
    for (int k = 0; k < 3; k++)
      wait_sync();
    #(sync_period_ns - 6500.0);
    spi_read(REG_ALARM, value);
    if (value[7:0] !== 8'h0)
      fail($sformatf("lost pairing: ALARM %02h before the fourth marker after the counter changes", value[7:0]));
    wait_sync();
    pulse = sync_last_time;
    #(pulse + last_lag + 5000.0 - $realtime);
    sample = $realtime + 800.0;
    spi_read(REG_ALARM, value);
    if (value[7:0] !== 8'h0C)
      fail($sformatf("lost pairing: ALARM %02h %0.1f us after the fourth marker after the counter changes, 0C expected",
                     value[7:0], (sample - pulse - last_lag) / 1000.0));
    expect_register(REG_MARKERS + 2, 32'hFFFFFFFF, 32'h00040000);
    expect_register(REG_MARKERS + 3, 32'hFFFFFFFF, 32'h00000004);

    // every hit of chip 3 stamped after its reload is out of the time window
    least = 0;
    most = 0;
    sample = $realtime + 800.0;
    read_counter(REG_DROP_WINDOW + 3, value);
    foreach (rec_lane[index])
      if (rec_lane[index] == 3 && rec_true[index] >= change && rec_sent[index] <= sample) begin
        most++;
        if (rec_sent[index] <= sample - 2000.0)
          least++;
      end
    if (value < least || value > most)
      fail($sformatf("lost pairing: lane 3 DROP_WINDOW %0d, %0d to %0d hits stamped after the reload expected", value,
                     least, most));
    spi_write(REG_ALARM, 32'hC);
    expect_register(REG_ALARM, 32'hFF, 32'h0);

    // both lanes back on the common time scale
    tolerance_on[2] = 1'b1;
    arm_lane(2, 1'b0, lock_wait(14.0));
    arm_lane(3, 1'b0, lock_wait(14.0));
    wait_joined(4'hC, lock_wait(14.0));
    stay_all(4'hF);
    least = received_lane[2];
    most = received_lane[3];
    for (int lane = 2; lane < 4; lane++)
      read_counter(REG_MARKERS + lane, value);
    #(2.0 * sync_period_ns);
    if (received_lane[2] - least < 100 || received_lane[3] - most < 100)
      fail($sformatf("lost pairing: only %0d and %0d hits of lanes 2 and 3 out in two periods after they joined again",
                     received_lane[2] - least, received_lane[3] - most));
    for (int lane = 2; lane < 4; lane++) begin
      expect_register(REG_MARKERS + lane, 32'hFFFFFFFF, 32'h0);
      check_estimates(lane, "after lost pairing");
    end
  endtask

  // Saturated acquisition
  //
  // A chip 2,300 ppm slow gives an acquisition spacing near +216 ticks, past the +178 at which the rate
  // saturates and inside the plausible +255 with a core cycle of launch noise either way. The loop's own
  // saturation hides a wrong acquired rate from the first locked update on, so RATE is read after the
  // STATUS read that first shows the lock and must be done before the lane's next marker arrives.
  localparam real SATURATED_PPM = -2300.0;

  task automatic saturated_acquisition(int lane, real timeout_ns);
    logic [31:0] status;
    logic [31:0] value;
    real pulse;
    real deadline;
    deadline = $realtime + timeout_ns;
    status = 32'h0;
    pulse = 0.0;
    while (!status[lane] && $realtime < deadline) begin
      wait_sync();
      pulse = sync_last_time;
      #(pulse + chip_lag_ns[lane] + 4000.0 - $realtime);
      spi_read(REG_STATUS, status);
    end
    if (!status[lane]) begin
      fail($sformatf("lane %0d not locked on a chip at %0.0f ppm after %0.1f us", lane, chip_ppm[lane],
                     timeout_ns / 1000.0));
      return;
    end
    spi_read(REG_RATE + lane, value);
    note($sformatf("lane %0d locked on a chip at %0.0f ppm: RATE %08h", lane, chip_ppm[lane], value));
    if ($realtime > pulse + sync_period_ns + RD_PERIOD_NS + chip_lag_ns[lane])
      fail($sformatf("lane %0d RATE read %0.1f us after the locking pulse, past its next marker", lane,
                     ($realtime - pulse) / 1000.0));
    if (value !== 32'h007FFFFF)
      fail($sformatf("lane %0d RATE %08h at lock on a chip at %0.0f ppm, the saturated 007FFFFF expected", lane,
                     value, chip_ppm[lane]));
  endtask

  // large initial offsets and rate errors, a step after lock, a counter restart, lost pairing
  task automatic test_acquire();
    logic [31:0] value;
    bit reached;
    real restart_time;
    chip_setup(0, 8589934592.0 + 4321.0, 300.0, 5000.0);
    chip_setup(1, 1.28e10, -250.0, 5200.0);
    chip_setup(2, 6.8e10, 150.0, 4800.0);
    chip_setup(3, 1000.0, SATURATED_PPM, 5400.0);
    // no time check on lane 3 until it is back at -300 ppm
    tolerance_on[3] = 1'b0;
    // Chip 2 loses the marker of the pulse after the first marked one, so its lane sees two acquisition
    // markers a period too far apart. It must start again and lock at the next marked pulse.
    chip_lose_after_mark[2] = 1'b1;
    watchdog_ns = 4500000.0 * watchdog_scale;
    start_bench();
    poll_on = 1'b1;
    arm_all(4'h7, lock_wait(16.0));
    join_deadline[2] = $realtime + lock_wait(26.0);

    // Lane 3 acquires at the first mark on a chip beyond the rate range, then again at -300 ppm at the next
    // mark, with lane 2. Its longer lag can make it join a poll after lane 2, so the wait leaves it to its
    // own deadline and lane 1's step below stays timed from lane 2's join.
    saturated_acquisition(3, lock_wait(16.0));
    spi_write(REG_CTRL, 32'h00000007);
    chip_set_counter(3, $realtime, chip_value(3, $realtime));
    chip_ppm[3] = -300.0;
    tolerance_on[3] = 1'b1;
    spi_write(REG_CTRL, CTRL_LANES);
    arm_lane(3, 1'b0, lock_wait(14.0));
    wait_joined(4'h7, lock_wait(26.0));
    stay_all(4'hF);
    if (chip_lose_after_mark[2])
      fail("no marked pulse seen for chip 2's lost marker");
    #(20000.0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(REG_MARKERS + lane, 32'hFFFFFFFF, 32'h0);
      check_estimates(lane, "acquire run after lock");
    end
    expect_steady("acquire run after lock");

    // Chip 1 steps forward within the residual limit: order and loss are checked, its time error not. The
    // step is judged on at most eight periods of its hits, because lane 0 below locks again later where
    // marks are further apart, and the loop's ringing would then be seen at another phase.
    tolerance_on[1] = 1'b0;
    step_lane = 1;
    step_time = $realtime;
    step_until = step_time + 8.0 * sync_period_ns;
    chip_set_counter(1, $realtime, chip_value(1, $realtime) + 1500.0);
    #(2.0 * sync_period_ns);

    // chip 0 restarts its counter while sending
    restart_time = $realtime;
    disarm_lane(0, 6000.0);
    chip_set_counter(0, $realtime, 0.0);
    reached = 1'b0;
    while (!reached && $realtime - restart_time < 6.0 * sync_period_ns) begin
      #(2000.0);
      spi_read(REG_ALARM, value);
      reached = value[0];
    end
    if (!reached)
      fail("chip 0 restarted its counter and raised no alarm");
    expect_register(REG_STATUS, 32'h00000011, 32'h0);
    spi_write(REG_ALARM, 32'h1);
    arm_lane(0, 1'b0, lock_wait(14.0));
    wait_joined(4'h1, lock_wait(14.0));
    stay_all(4'hF);
    #(20000.0);

    // lane 1's step is judged on the hits up to here
    step_lane = -1;
    pairing_loss();
    lock_on_young_history();
    #(20000.0);
    drain_and_check(drain_limit_ns);
    if (lost_total != 0 || hits_misordered != 0)
      fail("lost or misordered hits in the acquire run");
    // The loop takes a positive step out a quarter at a time and spreads each correction over a
    // period, so the error stays below the step and has shrunk after several periods.
    note($sformatf("lane 1 after its 1500-tick step: worst error %0.1f, last %0.1f ticks", step_worst, step_last));
    if (step_worst > 1500.0 + TIME_TOLERANCE)
      fail("lane 1 overshot its step");
    if (step_last < -TIME_TOLERANCE || step_last > 1200.0)
      fail("lane 1 did not work its step off");
    end_run();
  endtask

  // clusters on all four edges on consecutive cycles, and right after a reset
  //
  // Before the core reset, lane 0 leaves single-sided hits on edge 0|1. After the reset the time
  // base restarts, and once the lanes lock again the new corrected times pass through the old ones.
  // Lane 1 then sends the facing pixels 220 ticks after each old entry (lanes 2 and 3 likewise on
  // edge 2|3): an edge buffer that kept its entries over the reset would see 240 coincidences of
  // +220 ticks per edge, pull the lanes apart by more than the tolerance, and the time check fails.
  task automatic test_edges();
    logic [31:0] value;
    logic [7:0] stale_position [$];
    real stale_true [$];
    logic [7:0] position;
    real base;
    real t;
    real shift;
    real last;
    int placed;
    for (int chip = 0; chip < 4; chip++)
      chip_setup(chip, real'(random_word()) * 4.0, real'(random_below(200)) - 100.0, 5000.0);
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.6;
    corner_rate = 0.05;
    cluster_dense = 1'b1;
    watchdog_ns = 4000000.0 * watchdog_scale;
    start_bench();
    poll_on = 1'b1;
    arm_all(4'hF, lock_wait(16.0));
    wait_joined(4'hF, lock_wait(16.0));
    stay_all(4'hF);
    read_counter(REG_EDGE_DROP, value);
    #(60000.0);
    read_counter(REG_EDGE_DROP, value);
    if (value != 0)
      fail($sformatf("EDGE_DROP %0d in steady traffic", value));
    edge_coincidence_checks();
    expect_steady("edges run after the coincidence checks");

    // single-sided entries away from the dense cluster positions and the corners
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.0;
    corner_rate = 0.0;
    base = $realtime;
    position = 8'd1;
    for (int k = 0; k < 240; k++) begin
      while ((position % 29) == 3 || position == 8'd0 || position == 8'd255)
        position++;
      t = base + WORD_NS * k;
      pending_add(0, t + chip_lag_ns[0], KIND_HIT, t, 8'd255, position, 64'h0);
      pending_add(2, t + chip_lag_ns[2], KIND_HIT, t, 8'd255, position, 64'h0);
      stale_position.push_back(position);
      stale_true.push_back(t);
      position++;
    end
    #(240.0 * WORD_NS + chip_lag_ns[0] + 10000.0);
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.6;
    corner_rate = 0.05;

    poll_on = 1'b0;
    spi_lock();
    spi_unlock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, 20000.0);
    sync_resync = 1'b1;
    spi_lock();
    spi_write_frame(REG_CTRL, CTRL_LANES | 32'h00000100, 0, -1);
    new_epoch();
    #(100.0);
    spi_unlock();
    poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      arm_lane(lane, 1'b1, lock_wait(14.0));
    wait_joined(4'hF, lock_wait(14.0));
    stay_all(4'hF);
    sync_resync = 1'b0;

    // facing pixels 200 ticks after each old entry, in the new time base
    while (!epoch_fitted[epoch] && $realtime < join_time[1] + 100000.0)
      #(1000.0);
    placed = 0;
    last = $realtime;
    if (epoch_fitted[epoch]) begin
      for (int edge_index = 0; edge_index < 4; edge_index++)
        cluster_rate[edge_index] = 0.0;
      corner_rate = 0.0;
      shift = (epoch_offset[epoch - 1] - epoch_offset[epoch] + 220.0) / core_ticks_per_ns;
      foreach (stale_true[k]) begin
        t = stale_true[k] + shift;
        if (t > $realtime + 1000.0) begin
          pending_add(1, t + chip_lag_ns[1], KIND_HIT, t, 8'd0, stale_position[k], 64'h0);
          pending_add(3, t + chip_lag_ns[3], KIND_HIT, t, 8'd0, stale_position[k], 64'h0);
          placed++;
          last = t + chip_lag_ns[1];
        end
      end
    end
    note($sformatf("%0d facing hits placed against old edge entries", placed));
    if (placed < 120)
      fail("too few facing hits placed for the edge buffer clearing check");
    #(last - $realtime + 2.5 * sync_period_ns);
    update_meeting();
    drain_and_check(drain_limit_ns);
    if (lost_total != 0 || hits_misordered != 0)
      fail("lost or misordered hits in the edge run");
    end_run();
  endtask

  // edge coincidence
  //
  // With edge_shift 0 the whole accumulator enters the next residual. Sixteen facing pairs 200 ticks
  // apart give 3200 ticks, over the residual limit, so each lane's next marker is rejected and its
  // RESIDUAL shows the sum: plus for the lane of the newer hit, minus for the other. Pairs outside the
  // window and hits from one side only add nothing.
  function automatic void post_edge_hit(int chip, real t, real due, logic [7:0] column, logic [7:0] row);
    pending_add(chip, due, KIND_HIT, t, column, row, 64'h0);
  endfunction

  // kind: 0 edges 0|1 and 2|3, 1 edges 0/2 and 1/3, 2 edge 0|1 and one side of 2|3, 3 edges 0|1 and 2|3
  task automatic edge_phase(int kind, real shift_ticks, real second_shift_ticks, logic [3:0] rejected,
                            int expected [4], string name);
    real base;
    real t;
    real shift_ns;
    real second_ns;
    logic [7:0] position;
    logic [31:0] value;
    shift_ns = shift_ticks / core_ticks_per_ns;
    second_ns = second_shift_ticks / core_ticks_per_ns;
    wait_sync();
    #(8000.0);
    base = $realtime;
    for (int k = 0; k < 16; k++) begin
      t = base + 640.0 * k;
      position = 8'(100 + 20 * kind + k);
      case (kind)
        1: begin
          post_edge_hit(0, t, t + chip_lag_ns[0], position, 8'd0);
          post_edge_hit(2, t + shift_ns, t + chip_lag_ns[2] + 1000.0, position, 8'd255);
          post_edge_hit(1, t, t + chip_lag_ns[1], position, 8'd0);
          post_edge_hit(3, t + second_ns, t + chip_lag_ns[3] + 1000.0, position, 8'd255);
        end
        2: begin
          post_edge_hit(0, t, t + chip_lag_ns[0], 8'd255, position);
          post_edge_hit(1, t + shift_ns, t + chip_lag_ns[1] + 1000.0, 8'd0, position);
          post_edge_hit(2, t, t + chip_lag_ns[2], 8'd255, position);
          post_edge_hit(2, t + second_ns, t + chip_lag_ns[2] + 1000.0, 8'd255, position);
        end
        default: begin
          post_edge_hit(0, t, t + chip_lag_ns[0], 8'd255, position);
          post_edge_hit(1, t + shift_ns, t + chip_lag_ns[1] + 1000.0, 8'd0, position);
          post_edge_hit(2, t, t + chip_lag_ns[2], 8'd255, position);
          post_edge_hit(3, t + second_ns, t + chip_lag_ns[3] + 1000.0, 8'd0, position);
        end
      endcase
    end
    wait_sync();
    #(9000.0);
    for (int lane = 0; lane < 4; lane++) begin
      spi_read(REG_RESIDUAL + lane, value);
      if (magnitude(real'($signed(value)) - real'(expected[lane])) > 0.25 * magnitude(real'(expected[lane])) + 200.0)
        fail($sformatf("%s: lane %0d RESIDUAL %0d, expected about %0d", name, lane, $signed(value), expected[lane]));
    end
    for (int lane = 0; lane < 4; lane++)
      expect_register(REG_MARKERS + lane, 32'hFFFFFFFF, rejected[lane] ? 32'h00010000 : 32'h0);
  endtask

  task automatic edge_coincidence_checks();
    logic [31:0] value;
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.0;
    corner_rate = 0.0;
    #(2000.0);
    for (int lane = 0; lane < 4; lane++)
      read_counter(REG_MARKERS + lane, value);
    spi_write(REG_LOOP, 32'h00000D02);
    edge_phase(0, 200.0, 200.0, 4'hF, '{-3200, 3200, -3200, 3200}, "edges 0|1 and 2|3, 200 ticks");
    edge_phase(1, -200.0, 200.0, 4'hF, '{3200, -3200, -3200, 3200}, "edges 0/2 and 1/3, -200 and 200 ticks");
    edge_phase(2, 400.0, 200.0, 4'h0, '{0, 0, 0, 0}, "outside the window and one side only");
    spi_write(REG_EDGE_WINDOW, 32'h00000200);
    edge_phase(3, 400.0, -400.0, 4'hF, '{-6400, 6400, 6400, -6400}, "window 512, 400 ticks");
    spi_write(REG_EDGE_WINDOW, 32'h00000100);
    spi_write(REG_LOOP, 32'h00060D02);
    read_counter(REG_EDGE_DROP, value);
    if (value != 0)
      fail($sformatf("EDGE_DROP %0d after the coincidence checks", value));
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.6;
    corner_rate = 0.05;
  endtask

  // Edge residual and marker update in one cycle
  //
  // A word crosses into the core from the readout edge after its last nibble, which writes it into the hit FIFO.
  // A marker's update takes the lane's edge accumulator a fixed number of core cycles after that edge, and a
  // residual reaches the accumulator a fixed number of cycles after its hit's. With the other ports quiet, chip 1
  // sends one hit of a facing pair on edge 0|1 and then the marker of the last pulse by hand, and chip 0 sends the
  // facing hit 2,800 ticks later, a chosen number of core cycles after the marker. Words are written on readout
  // edges, 2 or 3 core cycles apart, so a spacing that no two edges give takes a bad word from chip 2 on the
  // facing hit's edge, which the round robin serves first after lane 1. Lane 1's share of -2,800 ticks is over
  // the residual limit, so the update that counts it is rejected and RESIDUAL shows it. A search finds the first
  // spacing that the marker's own update misses, which puts the residual in the update's cycle, and pairs are
  // then placed one cycle before, in and after it.
  localparam real MEETING_DT_TICKS = 2800.0;

  int meeting_row;
  int meeting_fillers;

  // core edges counted at the clk_rd edge that brings rd_cycle to the given value, with neither clock held
  function automatic longint rd_core_edges(int cycle);
    longint low_ps;
    longint core_ps;
    longint rd_ps;
    low_ps = longint'($floor(period_ns * 500.0));
    core_ps = longint'($floor(period_ns * 1000.0 + 0.5));
    rd_ps = 3300 + 20000 * longint'(cycle - 1);
    return (rd_ps - low_ps) / core_ps + 1;
  endfunction

  // One pair with the facing hit `spacing` core cycles after lane 1's marker. counted[0] and counted[1] tell
  // whether the marker's own update and the next one took lane 1's share.
  task automatic update_meeting_try(int spacing, output bit counted [2]);
    logic [31:0] residual [2];
    logic [31:0] markers [2];
    logic [31:0] value;
    logic [63:0] first_word;
    logic [63:0] marker_word;
    logic [63:0] second_word;
    logic [63:0] filler_word;
    logic [7:0] row;
    longint marker_edges;
    longint second_edges;
    longint steps;
    int marker_cycle;
    int step;
    bit filler;
    real pulse;
    real first_time;
    string how;
    string update;

    row = 8'(meeting_row);
    meeting_row++;
    for (int lane = 0; lane < 2; lane++)
      read_counter(REG_MARKERS + lane, value);
    chip_drop_marker[1] = 1'b1;
    wait_sync();
    pulse = sync_last_time;
    #(8000.0);

    // the first marker edge whose write edge and the following ones give the spacing, with the bad word if needed
    @(posedge clk_rd);
    marker_cycle = rd_cycle + 50;
    step = 0;
    filler = 1'b0;
    while (step == 0) begin
      for (int delta = 1; delta < history_length && step == 0; delta++) begin
        steps = rd_core_edges(marker_cycle + 16 + delta) - rd_core_edges(marker_cycle + 16);
        if (steps == longint'(spacing) || steps + 1 == longint'(spacing)) begin
          step = delta;
          filler = (steps + 1 == longint'(spacing));
        end
      end
      if (step == 0)
        marker_cycle++;
    end

    for (int chip = 0; chip < 3; chip++)
      chip_manual[chip] = 1'b1;
    fork
      begin
        while (rd_cycle < marker_cycle - 33)
          @(posedge clk_rd);
        #(4.0);
        first_time = $realtime - chip_lag_ns[1];
        first_word = make_hit(1, first_time, 8'd0, row, $realtime);
        drive_word(1, first_word, 16);
        while (rd_cycle < marker_cycle - 1)
          @(posedge clk_rd);
        #(4.0);
        marker_word = {2'b10, 16'h0, chip_stamp(1, pulse + RD_PERIOD_NS), 10'h0};
        markers_sent[1]++;
        drive_word(1, marker_word, 16);
      end
      begin
        while (rd_cycle < marker_cycle - 1 + step)
          @(posedge clk_rd);
        #(4.0);
        second_word = make_hit(0, first_time + MEETING_DT_TICKS / core_ticks_per_ns, 8'd255, row, $realtime);
        filler_word = {2'b11, 8'(1 + random_below(254)), 8'(1 + random_below(254)), 36'(random_word()),
                       chip_seq[2][9:0]};
        chip_seq[2]++;
        if (filler) begin
          record_offer(2, filler_word[61:54], filler_word[53:46], filler_word[9:0], $realtime, $realtime, 1'b1);
          bad_sent[2]++;
          meeting_fillers++;
        end
        fork
          drive_word(0, second_word, 16);
          if (filler)
            drive_word(2, filler_word, 16);
        join
      end
      begin
        while (rd_cycle < marker_cycle + 16)
          @(posedge clk_rd);
        marker_edges = core_edges;
        if (marker_edges != rd_core_edges(marker_cycle + 16))
          fail($sformatf("core edge %0d as the marker is written, %0d expected", marker_edges,
                         rd_core_edges(marker_cycle + 16)));
        while (rd_cycle < marker_cycle + 16 + step)
          @(posedge clk_rd);
        second_edges = core_edges;
        if (second_edges - marker_edges != longint'(spacing) - longint'(filler))
          fail($sformatf("facing hit %0d core edges after the marker, %0d expected", second_edges - marker_edges,
                         spacing - int'(filler)));
      end
    join
    for (int chip = 0; chip < 3; chip++)
      chip_manual[chip] = 1'b0;

    // the marker's own update, then the next pulse's
    #(6000.0);
    spi_read(REG_RESIDUAL + 1, residual[0]);
    read_counter(REG_MARKERS + 1, markers[0]);
    wait_sync();
    #(9000.0);
    spi_read(REG_RESIDUAL + 1, residual[1]);
    read_counter(REG_MARKERS + 1, markers[1]);
    for (int k = 0; k < 2; k++) begin
      update = (k == 0) ? "marker's" : "next";
      counted[k] = $signed(residual[k]) < -32'sd1400;
      if (counted[k] ? magnitude(real'($signed(residual[k])) + MEETING_DT_TICKS) > 500.0
                     : magnitude(real'($signed(residual[k]))) > 500.0)
        fail($sformatf("facing hit %0d core cycles after lane 1's marker: RESIDUAL %0d in the %s update", spacing,
                       $signed(residual[k]), update));
      if (markers[k] !== (counted[k] ? 32'h00010000 : 32'h0))
        fail($sformatf("facing hit %0d core cycles after lane 1's marker: MARKERS %08h after the %s update", spacing,
                       markers[k], update));
    end
    if (counted[0] && counted[1])
      fail($sformatf("facing hit %0d core cycles after lane 1's marker: residual counted twice (RESIDUAL %0d, %0d)",
                     spacing, $signed(residual[0]), $signed(residual[1])));
    if (!counted[0] && !counted[1])
      fail($sformatf("facing hit %0d core cycles after lane 1's marker: residual lost (RESIDUAL %0d, then %0d)",
                     spacing, $signed(residual[0]), $signed(residual[1])));

    // lane 0 updated before its share came, so it takes it at the next pulse
    spi_read(REG_RESIDUAL, value);
    if (magnitude(real'($signed(value)) - MEETING_DT_TICKS) > 500.0)
      fail($sformatf("facing hit %0d core cycles after lane 1's marker: lane 0 RESIDUAL %0d at the next pulse",
                     spacing, $signed(value)));
    expect_register(REG_MARKERS, 32'hFFFFFFFF, 32'h00010000);
    if (filler)
      how = $sformatf("readout step %0d, bad word first", step);
    else
      how = $sformatf("readout step %0d", step);
    if (counted[0])
      update = "the marker's update";
    else if (counted[1])
      update = "the next update";
    else
      update = "neither update";
    note($sformatf("facing hit %0d core cycles after lane 1's marker (%s) counts in %s", spacing, how, update));
  endtask

  task automatic update_meeting();
    logic [31:0] value;
    logic [31:0] bad_before;
    bit counted [2];
    int now_last;
    int next_first;
    int middle;

    for (int chip = 0; chip < 4; chip++)
      chip_hit_rate[chip] = 0.0;
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.0;
    corner_rate = 0.0;
    spi_write(REG_LOOP, 32'h00000D02);
    spi_write(REG_EDGE_WINDOW, 32'h00000E00);
    wait_sync();
    wait_sync();
    read_counter(REG_DROP_BAD + 2, bad_before);
    meeting_row = 220;
    meeting_fillers = 0;

    // Search between spacings taken as counted now (1) and next (8 + history_length, because the launch
    // search takes a cycle for each launch kept).
    now_last = 1;
    next_first = 8 + history_length;
    while (next_first - now_last > 1) begin
      middle = (now_last + next_first) / 2;
      update_meeting_try(middle, counted);
      if (counted[0])
        now_last = middle;
      else
        next_first = middle;
    end
    if (now_last == 1 || next_first == 8 + history_length) begin
      fail($sformatf("no spacing splits the marker's update from the next (%0d, %0d)", now_last, next_first));
    end else begin
      note($sformatf("a residual %0d core cycles after lane 1's marker meets its update", next_first));
      update_meeting_try(next_first - 1, counted);
      if (!counted[0])
        fail("residual one cycle before the update not counted in it");
      update_meeting_try(next_first, counted);
      if (counted[0])
        fail("residual in the cycle of the update counted in it");
      update_meeting_try(next_first + 1, counted);
      if (counted[0])
        fail("residual one cycle after the update counted in it");
    end

    read_counter(REG_DROP_BAD + 2, value);
    if (value != 32'(meeting_fillers))
      fail($sformatf("DROP_BAD of lane 2 %0d for %0d bad words", value, meeting_fillers));
    read_counter(REG_EDGE_DROP, value);
    if (value != 0)
      fail($sformatf("EDGE_DROP %0d after the update meeting", value));
    spi_write(REG_EDGE_WINDOW, 32'h00000100);
    spi_write(REG_LOOP, 32'h00060D02);
    for (int chip = 0; chip < 4; chip++)
      chip_hit_rate[chip] = 1.0;
  endtask

  // Every lane rejoins with hits that are earlier than last_sent and than the newest time its sorter saw
  // before the flush. The chips send markers only until every hit is out, so the sorters' newest times move
  // on with the markers while last_sent stands. After the lanes leave, core time steps back, and the lanes
  // are enabled just after a sync pulse, so that the next pulse is marked and they lock at the one after it,
  // with their first hits about 0.4 periods before last_sent. The write has cleared last_sent, so these hits
  // join at once, and the sorters must treat them as after any flush: sorted, and none of them late.
  task automatic rejoin_before_newest();
    logic [31:0] value;
    logic [35:0] sent_before;
    logic [35:0] newest_before;
    logic [35:0] step_value;
    real deadline;
    real lead_ticks;

    // markers only, until every hit is out and two more pulses have passed
    for (int chip = 0; chip < 4; chip++) begin
      chip_hit_rate[chip] = 0.0;
      cluster_rate[chip] = 0.0;
    end
    deadline = $realtime + drain_limit_ns;
    while (open_records($realtime) > 0 && $realtime < deadline)
      #(5000.0);
    wait_sync();
    wait_sync();
    #(10000.0);
    if (!epoch_fitted[epoch])
      fail("rejoin: the time base is not fitted, so the sorters' newest times are unknown");
    sent_before = last_corrected;
    newest_before = corrected_scale(sync_last_time + RD_PERIOD_NS);

    poll_on = 1'b0;
    spi_lock();
    spi_unlock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, 20000.0);
    spi_write(REG_CTRL, 32'h0);
    #(2000.0);
    for (int lane = 0; lane < 4; lane++)
      read_counter(REG_DROP_ORDER + lane, value);

    // The load takes effect about 4 us after the pulse, and the first hits after the lock were stamped
    // about three periods after this pulse, whose next pulse but one must be free to be marked.
    wait_sync();
    while (sync_pulses + 2 - sync_marked_pulse < mark_spacing)
      wait_sync();
    lead_ticks = -0.4 * sync_period_ns * core_ticks_per_ns - (3.0 * sync_period_ns - 4000.0) * core_ticks_per_ns;
    step_value = sent_before + 36'(longint'(lead_ticks));
    spi_lock();
    spi_write_frame(REG_TIMEBASE, step_value[35:4], 0, -1);
    new_epoch();
    #(100.0);
    spi_unlock();
    wait_sync();
    spi_write(REG_CTRL, CTRL_LANES);
    for (int chip = 0; chip < 4; chip++) begin
      chip_hit_rate[chip] = 1.0;
      cluster_rate[chip] = 0.3;
      rejoin_seen[chip] = 1'b0;
    end
    rejoin_watch = 1'b1;
    poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      arm_lane(lane, 1'b0, lock_wait(3.0));
    wait_joined(4'hF, lock_wait(3.0));
    stay_all(4'hF);
    #(sync_period_ns);

    for (int lane = 0; lane < 4; lane++) begin
      read_counter(REG_DROP_ORDER + lane, value);
      if (value != 0)
        fail($sformatf("lane %0d DROP_ORDER %0d after rejoining before last_sent and its sorter's newest time",
                       lane, value));
      if (!rejoin_seen[lane])
        fail($sformatf("lane %0d sent no hit after the rejoin", lane));
      else if (!time_before(rejoin_first[lane], sent_before)
               || !time_before(rejoin_first[lane], newest_before - DISORDER_TICKS))
        fail($sformatf("lane %0d's first hit after the rejoin at %09h, not before last_sent %09h and %09h", lane,
                       rejoin_first[lane], sent_before, newest_before - DISORDER_TICKS));
    end
    rejoin_watch = 1'b0;
    note($sformatf("rejoin before last_sent %09h and the sorters' newest time %09h: first hits %09h %09h %09h %09h",
                   sent_before, newest_before, rejoin_first[0], rejoin_first[1], rejoin_first[2], rejoin_first[3]));
  endtask

  // TIMEBASE writes while hits flow
  //
  // A read samples core time on the 8th edge of its frame and a write loads it on the 40th edge of its own,
  // so a write that follows a read by 100 ns loads about 8.18 us after the sample. The step is measured from
  // a second read, to within 16 ticks and a core cycle.
  localparam real READ_TO_LOAD_NS = 8176.0;

  // core time moved by about the given ticks, every lane acquiring just after it
  task automatic step_time_base(real ticks, string moment);
    logic [31:0] first_read;
    logic [31:0] load;
    logic [31:0] second_read;
    logic [31:0] status;
    real read_time;
    int old_epoch;
    spi_lock();
    read_time = $realtime;
    spi_read_frame(REG_TIMEBASE, 0, -1, first_read);
    #(100.0);
    new_base_time = $realtime + 3950.0;
    load = first_read + 32'(longint'($floor((ticks + READ_TO_LOAD_NS * core_ticks_per_ns) / 16.0 + 0.5)));
    spi_write_frame(REG_TIMEBASE, load, 0, -1);
    old_epoch = epoch;
    new_epoch();
    new_base_epoch = epoch;
    new_base_difference.delete();
    new_base_lane.delete();
    for (int lane = 0; lane < 4; lane++)
      new_base_first[lane] = -1.0;
    #(100.0);
    new_base_step = -($realtime - read_time) * core_ticks_per_ns;
    spi_read_frame(REG_TIMEBASE, 0, -1, second_read);
    new_base_step += 16.0 * real'($signed(second_read - first_read));
    #(100.0);
    spi_read_frame(REG_STATUS, 0, -1, status);
    #(100.0);
    spi_unlock();
    note($sformatf("%s: core time stepped by %0.0f ticks (%0.4f periods)", moment, new_base_step,
                   new_base_step / (sync_period_ns * core_ticks_per_ns)));
    if (status[16:0] !== 17'h0F000)
      fail($sformatf("%s: STATUS %08h just after the TIMEBASE write, every lane acquiring expected", moment, status));
    if (!epoch_fitted[old_epoch])
      fail($sformatf("%s: time base %0d before the write not fitted", moment, old_epoch));
    new_base_offset = epoch_offset[old_epoch] + new_base_step;
  endtask

  // Every lane must deliver on the new time base within the lock time after a core reset plus its chip's lag,
  // with corrected times that moved against its chip's true times by the step.
  task automatic judge_time_base(string moment);
    logic [31:0] value;
    real limit [4];
    real latest;
    real lane_differences [$];
    real error;
    string summary;
    bit all;
    latest = 0.0;
    poll_on = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      limit[lane] = lock_wait(10.0) + chip_lag_ns[lane] + 20000.0;
      if (limit[lane] > latest)
        latest = limit[lane];
      arm_lane(lane, 1'b0, new_base_time + limit[lane] - $realtime);
    end
    do begin
      #(5000.0);
      all = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        if (new_base_first[lane] < 0.0)
          all = 1'b0;
    end while (!all && $realtime < new_base_time + latest);
    for (int lane = 0; lane < 4; lane++)
      if (new_base_first[lane] < 0.0 || new_base_first[lane] > new_base_time + limit[lane])
        fail($sformatf("%s: lane %0d delivered no hit on the new time base within %0.1f us of the TIMEBASE write",
                       moment, lane, limit[lane] / 1000.0));
      else
        note($sformatf("%s: lane %0d's first hit on the new time base %0.1f us after the TIMEBASE write", moment,
                       lane, (new_base_first[lane] - new_base_time) / 1000.0));
    wait_joined(4'hF, sync_period_ns);
    stay_all(4'hF);
    #(sync_period_ns);

    // corrected times against the step
    summary = "";
    for (int lane = 0; lane < 4; lane++) begin
      lane_differences.delete();
      foreach (new_base_lane[k])
        if (new_base_lane[k] == lane)
          lane_differences.push_back(new_base_difference[k]);
      if (lane_differences.size() < FIT_SAMPLES) begin
        fail($sformatf("%s: lane %0d sent %0d hits on the new time base, too few to judge", moment, lane,
                       lane_differences.size()));
      end else begin
        error = wrap_signed(median(lane_differences) - new_base_offset);
        summary = {summary, $sformatf(" %0.1f", error)};
        if (magnitude(error) > TIME_TOLERANCE)
          fail($sformatf("%s: lane %0d's corrected times moved by %0.0f ticks against its chip's, core time by %0.0f",
                         moment, lane, new_base_step + error, new_base_step));
      end
    end
    note($sformatf("%s: corrected times against the old time base plus the step:%s ticks", moment, summary));
    if (!epoch_fitted[new_base_epoch]) begin
      fail($sformatf("%s: time base %0d not fitted", moment, new_base_epoch));
    end else begin
      error = wrap_signed(epoch_offset[new_base_epoch] - new_base_offset);
      if (magnitude(error) > TIME_TOLERANCE)
        fail($sformatf("%s: time base %0d fitted %0.0f ticks from the one before plus the step", moment,
                       new_base_epoch, error));
    end
    new_base_epoch = -1;

    spi_read(REG_ALARM, value);
    if (value[7:0] !== 8'h00)
      fail($sformatf("%s: ALARM %02h after a TIMEBASE write", moment, value[7:0]));
    expect_steady(moment);
  endtask

  // TIMEBASE written while a lane acquires
  //
  // Chip 1 falls behind until it lags 60 us, and lane 1 is disabled and enabled, so that the next free launch is
  // marked. Core time then moves ahead by three periods less 213 ticks, after the launch that follows the mark
  // and before chip 1's marker of the mark arrives. The step is that close to whole periods because markers
  // after it still pair, with launches three periods back, so a lane left on the old time base would never be
  // taken out by its markers. Lane 1 is left on it if it locks on its mark from before the write.
  task automatic timebase_while_acquiring();
    logic [31:0] status;
    real mark_time;
    chip_slow[1] = 8;
    while (chip_lag_ns[1] < 60000.0)
      #(1000.0);
    chip_slow[1] = 0;
    #(sync_period_ns);

    // lane 1 out and in again, so that the next free launch is marked
    disarm_lane(1, chip_lag_ns[1] + 20000.0);
    spi_write(REG_CTRL, CTRL_LANES & ~32'h2);
    spi_write(REG_CTRL, CTRL_LANES);
    for (int k = 0; k <= mark_spacing + 1; k++) begin
      wait_sync();
      if (sync_now_marked)
        break;
    end
    if (!sync_now_marked)
      fail("no marked launch while lane 1 acquires");
    mark_time = sync_last_time;

    // the write takes effect on the 40th edge of its frame, about 15 us after the launch that follows the mark
    #(mark_time + sync_period_ns + 1000.0 - $realtime);
    poll_on = 1'b0;
    spi_lock();
    spi_read_frame(REG_STATUS, 0, -1, status);
    #(100.0);
    spi_unlock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, chip_lag_ns[lane] + 20000.0);
    step_time_base(3.0 * sync_period_ns * core_ticks_per_ns - 213.0, "TIMEBASE write while lane 1 acquires");
    if (status[3:0] !== 4'hD || !status[13])
      fail($sformatf("STATUS %08h before the TIMEBASE write, lane 1 acquiring and the others locked expected", status));
    judge_time_base("TIMEBASE write while lane 1 acquires");
  endtask

  // Edge entry across a TIMEBASE write
  //
  // Core time steps back by the time from chip 0's edge hit to chip 1's facing hit, less 1,000 ticks, so an
  // entry kept from the old time base would pair with the facing hit and give both lanes about 1,000 ticks
  // at edge_shift 0. Marker residuals after lock stay within a few core cycles (22.3 ticks each), so 100
  // ticks holds them and is a tenth of the pair's residual.
  localparam real EDGE_ACROSS_RESIDUAL = 100.0;

  task automatic edge_entry_across_write();
    logic [31:0] value;
    real first_true;
    real facing_true;
    real ready;
    real lag;
    int periods;

    // no other edge hits, the whole edge sum in each residual
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.0;
    spi_write(REG_LOOP, 32'h00000D02);
    spi_write(REG_EDGE_WINDOW, 32'h00000FFF);
    wait_sync();

    // one hit at column 255, row 152, 3 us after this pulse's markers
    #(chip_lag_ns[0] + 3000.0);
    first_true = $realtime - chip_lag_ns[0];
    pending_add(0, $realtime, KIND_HIT, first_true, 8'd255, 8'd152, 64'h0);
    #(31000.0);

    // step sized by the lock time that judge_time_base allows, plus its join and a period
    lag = 0.0;
    for (int lane = 0; lane < 4; lane++)
      if (chip_lag_ns[lane] > lag)
        lag = chip_lag_ns[lane];
    ready = $realtime + 3950.0 + lock_wait(10.0) + lag + 20000.0 + 2.0 * sync_period_ns;
    periods = int'($ceil((ready - first_true) / sync_period_ns - 0.4));
    facing_true = first_true + (real'(periods) + 0.4) * sync_period_ns;
    poll_on = 1'b0;
    spi_lock();
    spi_unlock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, 2.5 * sync_period_ns);
    step_time_base(1000.0 - (facing_true - first_true) * core_ticks_per_ns, "edge entry across a TIMEBASE write");
    judge_time_base("edge entry across a TIMEBASE write");

    // the facing hit at column 0, 1,000 ticks after the old entry by the measured step
    facing_true = first_true + (1000.0 - new_base_step) / core_ticks_per_ns;
    if (facing_true < $realtime + 1000.0)
      fail($sformatf("edge entry across a TIMEBASE write: facing hit due %0.1f us after the lanes rejoined",
                     (facing_true - $realtime) / 1000.0));
    pending_add(1, facing_true + chip_lag_ns[1], KIND_HIT, facing_true, 8'd0, 8'd152, 64'h0);
    #(facing_true + chip_lag_ns[1] + 2000.0 - $realtime);

    // residuals at the next markers
    wait_sync();
    #(lag + 4000.0);
    for (int lane = 0; lane < 2; lane++) begin
      spi_read(REG_RESIDUAL + lane, value);
      note($sformatf("edge entry across a TIMEBASE write: lane %0d RESIDUAL %0d", lane, $signed(value)));
      if (magnitude(real'($signed(value))) > EDGE_ACROSS_RESIDUAL)
        fail($sformatf("edge entry across a TIMEBASE write: lane %0d RESIDUAL %0d, the marker's own only expected",
                       lane, $signed(value)));
    end
    spi_write(REG_EDGE_WINDOW, 32'h00000100);
    spi_write(REG_LOOP, 32'h00060D02);
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.3;

    // a period of hits on the common time scale
    #(sync_period_ns);
  endtask

  // core time and chip counters across the 2^36 wrap, TIMEBASE writes while hits flow
  task automatic test_wrap();
    logic [31:0] value;
    logic [31:0] loaded;
    real load_time;
    real expected;
    // lock takes up to mark_spacing + 3 sync periods, so the wrap comes after it
    loaded = 32'((68719476736.0 - real'(mark_spacing + 5) * 91180.0 - 0.5 * 91180.0) / 16.0);
    chip_setup(0, TIME_RANGE - 2.56 * 250000.0, 90.0, 5000.0);
    chip_setup(1, TIME_RANGE - 2.56 * 160000.0, -70.0, 5000.0);
    chip_setup(2, TIME_RANGE - 2.56 * 30000.0, 20.0, 5000.0);
    chip_setup(3, 123456789.0, -20.0, 5000.0);
    for (int edge_index = 0; edge_index < 4; edge_index++)
      cluster_rate[edge_index] = 0.3;
    // Hits come up to 900 ns out of order, behind at most two later words of their lane, so the sorters
    // reorder them on both sides of the wrap.
    disorder_ns = 900.0;
    watchdog_ns = 5500000.0 * watchdog_scale;
    start_bench();
    spi_lock();
    spi_write_frame(REG_TIMEBASE, loaded, 0, -1);
    new_epoch();
    load_time = $realtime;
    #(100.0);
    spi_unlock();
    read_counter(REG_TIMEBASE, value);
    expected = real'(loaded) + ($realtime - 2500.0 - load_time) * core_ticks_per_ns / 16.0;
    if (magnitude(real'(value) - expected) > 400.0)
      fail($sformatf("TIMEBASE reads %08h after loading %08h", value, loaded));
    poll_on = 1'b1;
    arm_all(4'hF, lock_wait(16.0));
    wait_joined(4'hF, lock_wait(16.0));
    stay_all(4'hF);
    while (!wrap_seen && $realtime < 750000.0 + lock_extra_ns)
      #(5000.0);
    if (!wrap_seen)
      fail("output never crossed the 2^36 wrap");
    #(40000.0);

    // Core time steps 7.87 ms back while the lanes are joined and hits flow. The lanes are flushed at the
    // write and join again on their lock, with first hits earlier than last_sent and than what their sorters
    // saw before, none of which may be dropped.
    poll_on = 1'b0;
    spi_lock();
    spi_unlock();
    for (int lane = 0; lane < 4; lane++)
      disarm_lane(lane, 2.5 * sync_period_ns);
    step_time_base(-1259200.0 * 16.0, "core time stepped back");

    // flush counts read away
    #(10000.0);
    for (int lane = 0; lane < 4; lane++)
      read_counter(REG_DROP_ORDER + lane, value);
    judge_time_base("core time stepped back");

    // nothing dropped while joining or as late
    #(4.0 * sync_period_ns);
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(REG_DROP_ORDER + lane, value);
      if (value != 0)
        fail($sformatf("core time stepped back: lane %0d DROP_ORDER %0d since its flush, none expected", lane, value));
    end
    edge_entry_across_write();
    rejoin_before_newest();
    timebase_while_acquiring();
    drain_and_check(drain_limit_ns);
    if (lost_total != 0 || hits_misordered != 0)
      fail("lost or misordered hits across the wrap");
    end_run();
  endtask

  // register access, cut frames, first frame after rst_n, read-clear against counting
  task automatic test_spi();
    logic [31:0] value;
    logic [31:0] data;
    longint bad_read [4];
    int bad_base [4];
    // Chip 3's markers come 265 us late, and a period later for each launch kept beyond eight, so each one
    // belongs to the oldest launch kept. Its marked launch then has to keep its mark until it is overwritten.
    for (int chip = 0; chip < 4; chip++) begin
      chip_setup(chip, real'(random_word()) * 4.0, 0.0,
                 (chip == 3) ? 265000.0 + real'(history_length - 8) * sync_period_ns : 5000.0);
      chip_hit_rate[chip] = 0.0;
      chip_phase[chip] = 3 * chip;
    end
    watchdog_ns = 3000000.0 * watchdog_scale;
    fork
      run_core_clock();
      run_rd_clock();
      chip_process(0);
      chip_process(1);
      chip_process(2);
      chip_process(3);
    join_none
    #(300.0);
    spi_lock();
    rst_n = 1'b1;
    spi_write_frame(REG_EDGE_WINDOW, 32'h000000F0, 0, -1);
    #(100.0);
    spi_read_frame(REG_EDGE_WINDOW, 0, -1, value);
    if (value[11:0] !== 12'h0F0)
      fail($sformatf("first write after rst_n: EDGE_WINDOW %03h", value[11:0]));
    #(100.0);
    spi_unlock();

    // reset values
    expect_register(REG_ID, 32'hFFFFFFFF, CHIP_ID);
    expect_register(REG_CTRL, 32'h0001030F, 32'h0000000F);
    expect_register(REG_ALARM, 32'h0000000F, 32'h0);
    expect_register(REG_LOOP, 32'h000F1F0F, 32'h00060D02);
    expect_register(REG_LIMITS, 32'h0003FFFF, 32'h00030800);
    expect_register(REG_DISORDER, 32'h000FFFFF, 32'h00001000);
    expect_register(REG_WINDOW, 32'h00FFFFFF, 32'h00200000);
    expect_register(REG_SENT, 32'hFFFFFFFF, 32'h0);

    // fields hold what is written
    spi_write(REG_LOOP, 32'hFFFFFFFF);
    expect_register(REG_LOOP, 32'h000F1F0F, 32'h000F1F0F);
    spi_write(REG_LIMITS, 32'h5A5A5A5A);
    expect_register(REG_LIMITS, 32'h0003FFFF, 32'h5A5A5A5A);
    spi_write(REG_DISORDER, 32'hA5A5A5A5);
    expect_register(REG_DISORDER, 32'h000FFFFF, 32'hA5A5A5A5);
    spi_write(REG_WINDOW, 32'h3C3C3C3C);
    expect_register(REG_WINDOW, 32'h00FFFFFF, 32'h3C3C3C3C);
    spi_write(REG_LOOP, 32'h00060D02);
    spi_write(REG_LIMITS, 32'h00030800);
    spi_write(REG_DISORDER, 32'h00001000);
    spi_write(REG_WINDOW, 32'h00200000);
    expect_register(REG_LOOP, 32'h000F1F0F, 32'h00060D02);

    // read-only and unused addresses
    spi_write(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFFFFFF, CHIP_ID);
    spi_write(7'h0B, 32'hFFFFFFFF);
    expect_register(7'h0B, 32'hFFFFFFFF, 32'h0);
    expect_register(7'h3F, 32'hFFFFFFFF, 32'h0);
    expect_register(7'h7F, 32'hFFFFFFFF, 32'h0);

    // extra bytes are ignored; a cut frame does nothing and the next full one works
    spi_lock();
    spi_write_frame(REG_EDGE_WINDOW, 32'h00000123, 8, -1);
    #(100.0);
    spi_read_frame(REG_EDGE_WINDOW, 16, -1, value);
    if (value[11:0] !== 12'h123)
      fail($sformatf("write with an extra byte: EDGE_WINDOW %03h", value[11:0]));
    #(100.0);
    spi_write_frame(REG_EDGE_WINDOW, 32'h00000456, 0, 39);
    #(50.0);
    spi_read_frame(REG_EDGE_WINDOW, 0, -1, value);
    if (value[11:0] !== 12'h123)
      fail($sformatf("write cut one bit short took effect: EDGE_WINDOW %03h", value[11:0]));
    #(100.0);
    spi_write_frame(REG_EDGE_WINDOW, 32'h00000456, 0, 12);
    #(50.0);
    spi_write_frame(REG_EDGE_WINDOW, 32'h00000789, 0, -1);
    #(100.0);
    spi_read_frame(REG_EDGE_WINDOW, 0, 20, value);
    #(50.0);
    spi_read_frame(REG_EDGE_WINDOW, 0, -1, value);
    if (value[11:0] !== 12'h789)
      fail($sformatf("full frame after a cut one: EDGE_WINDOW %03h", value[11:0]));
    #(100.0);
    spi_write_frame(REG_EDGE_WINDOW, 32'h00000100, 0, -1);
    #(100.0);
    spi_unlock();

    // read-clear against counting: bad words on every port while their counters are read
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(REG_DROP_BAD + lane, value);
      bad_read[lane] = 0;
      bad_base[lane] = bad_sent[lane];
      chip_bad_rate[lane] = 1.0;
    end
    for (int k = 0; k < 32; k++) begin
      read_counter(REG_DROP_BAD + (k % 4), value);
      bad_read[k % 4] += value;
      #(real'(random_below(400)));
    end
    for (int lane = 0; lane < 4; lane++)
      chip_bad_rate[lane] = 0.0;
    #(3000.0);
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(REG_DROP_BAD + lane, value);
      bad_read[lane] += value;
      if (bad_read[lane] != longint'(bad_sent[lane] - bad_base[lane]))
        fail($sformatf("lane %0d: DROP_BAD reads add up to %0d, %0d bad words sent", lane, bad_read[lane],
                       bad_sent[lane] - bad_base[lane]));
      expect_register(REG_DROP_BAD + lane, 32'hFFFFFFFF, 32'h0);
    end

    // lock within mark_spacing + 2 periods and the lane's lag, with every marker matched
    while ($realtime < real'(mark_spacing + 3) * sync_period_ns + chip_lag_ns[3])
      #(1000.0);
    spi_read(REG_STATUS, value);
    if (value[3:0] !== 4'hF)
      fail($sformatf("STATUS %08h: not every lane locked %0.1f us after rst_n", value, $realtime / 1000.0));
    for (int lane = 0; lane < 4; lane++)
      expect_register(REG_MARKERS + lane, 32'hFFFFFFFF, 32'h0);
    end_run();
  endtask

  // Test mode: clk_core clocks every domain and rst_n alone resets everything. Port words are valid only
  // around the rising clk_core edge, so a port sampled on any other edge reads garbage. One SPI write frame
  // runs on clk_core right after rst_n with spi_cs_n high, because the chip-select reset is bypassed. The
  // results are read back in functional mode.
  task automatic tm_drive_word(int chip, logic [63:0] word, int nibbles);
    for (int k = 0; k < nibbles; k++) begin
      @(negedge clk_core);
      #(0.5);
      hit_data[chip] = word[63 - 4 * k -: 4];
      hit_valid[chip] = (k == 0);
      @(posedge clk_core);
      #(0.5);
      hit_data[chip] = ~word[63 - 4 * k -: 4];
      hit_valid[chip] = (k != 0);
    end
    @(negedge clk_core);
    hit_data[chip] = 4'h0;
    hit_valid[chip] = 1'b0;
  endtask

  // scan chains
  //
  // The chains are stitched in layout, so the RTL and the synthesized netlist wire scan_in straight to
  // the scan outputs, and the final netlist puts a chain of flops between them. The run reads each chain's
  // length and polarity in the netlist under test from the chain file that +chains=FILE names, written
  // from that layout's final netlist; a run that names none, or a file that can't be read, fails. With
  // scan_en high the run shifts a flush of zeros as long as the longest chain, a one as marker and a
  // pseudo-random window into every chain, then finds the delay at which that whole stream comes out.
  // Only 0 or the listed length passes.
  string chain_file;
  localparam int CHAINS = 3;
  localparam int SCAN_WINDOW = 256;
  localparam int SCAN_SPARE = 64;
  int chain_length [CHAINS];
  int chain_invert [CHAINS];

  task automatic read_chains();
    int file;
    int chain;
    int length;
    int invert;
    int found [CHAINS];
    string line;
    for (int k = 0; k < CHAINS; k++) begin
      found[k] = 0;
      chain_length[k] = 0;
      chain_invert[k] = 0;
    end
    if (!$value$plusargs("chains=%s", chain_file) || chain_file.len() == 0) begin
      fail("the test-mode run names no chain file (+chains=FILE)");
      return;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the chain file %s", chain_file));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", chain, length, invert) != 3 || chain < 0 || chain >= CHAINS || length < 0
          || invert < 0 || invert > 1)
        fail($sformatf("%s: cannot read the line %s", chain_file, line));
      else begin
        chain_length[chain] = length;
        chain_invert[chain] = invert;
        found[chain]++;
      end
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++)
      if (found[k] != 1)
        fail($sformatf("%s lists chain %0d %0d times", chain_file, k, found[k]));
  endtask

  // The bit applied after falling edge t is sampled after falling edge t + delay.
  task automatic scan_shift_check();
    logic [CHAINS-1:0] applied [$];
    logic [CHAINS-1:0] observed [$];
    int longest;
    int flush;
    int stream;
    int cycles;
    int delay;
    int polarity;
    bit match;
    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      if (chain_length[k] > longest)
        longest = chain_length[k];
    flush = longest + 16;
    stream = flush + 1 + SCAN_WINDOW;
    cycles = stream + longest + SCAN_SPARE;
    for (int t = 0; t < cycles; t++) begin
      if (t < flush || t >= stream)
        applied.push_back('0);
      else if (t == flush)
        applied.push_back('1);
      else
        applied.push_back(CHAINS'(random_word()));
    end

    scan_en = 1'b1;
    scan_shifting = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      #(1.0);
      scan_in = applied[t];
      #(1.0);
      observed.push_back({flag_alarm, flag_lock, sync_out});
    end
    scan_en = 1'b0;
    scan_in = '0;

    for (int k = 0; k < CHAINS; k++) begin
      delay = -1;
      polarity = 0;
      for (int d = 0; d + stream <= cycles && delay < 0; d++)
        for (int p = 0; p < 2 && delay < 0; p++) begin
          match = 1'b1;
          for (int t = 0; t < stream && match; t++)
            match = observed[d + t][k] === (applied[t][k] ^ p[0]);
          if (match) begin
            delay = d;
            polarity = p;
          end
        end
      if (delay < 0)
        fail($sformatf("scan chain %0d: the shifted pattern does not come out within %0d cycles", k,
                       cycles - stream));
      else if (delay == 0 && polarity == 0)
        note($sformatf("scan chain %0d: scan_in reaches its output directly, no chain in this netlist", k));
      else if (delay == chain_length[k] && polarity == chain_invert[k])
        note($sformatf("scan chain %0d: %0d flops, as listed", k, delay));
      else
        fail($sformatf("scan chain %0d: out after %0d cycles, inverted %0d; 0 or %0d, inverted %0d, expected", k,
                       delay, polarity, chain_length[k], chain_invert[k]));
    end
  endtask

  task automatic test_testmode();
    logic [31:0] value;
    logic [39:0] frame;
    logic [63:0] bad_word;
    logic [31:0] loaded;
    int out_edges;
    real release_time;
    for (int chip = 0; chip < 4; chip++) begin
      chip_manual[chip] = 1'b1;
      chip_on[chip] = 1'b0;
    end
    watchdog_ns = 1000000.0;
    test_mode = 1'b1;
    fork
      run_core_clock();
      run_rd_clock();
    join_none
    rst_n = 1'b0;
    #(300.0);
    read_chains();
    rst_n = 1'b1;
    scan_shift_check();
    rst_n = 1'b0;
    scan_shifting = 1'b0;
    #(300.0);

    // write frame from the first clk_core edge after rst_n
    loaded = 32'h2ABCDE12;
    frame = {1'b0, REG_TIMEBASE, loaded};
    @(negedge clk_core);
    #(1.0);
    spi_mosi = frame[39];
    rst_n = 1'b1;
    release_time = $realtime;
    out_edges = 0;
    for (int b = 1; b < 40; b++) begin
      @(negedge clk_core);
      if (b <= 6 && out_clk === 1'b1)
        out_edges++;
      #(1.0);
      spi_mosi = frame[39 - b];
    end
    @(negedge clk_core);
    #(1.0);
    spi_mosi = 1'b0;
    if (out_edges < 3)
      fail($sformatf("test mode: out_clk high in only %0d of the first 6 cycles after rst_n", out_edges));

    // bad words on both ports, cut after an even and an odd number of nibbles
    bad_word = 64'h0F1E2D3C4B5A6978;
    #(200.0);
    fork
      begin
        tm_drive_word(0, bad_word, 6);
        for (int k = 0; k < 3; k++)
          tm_drive_word(0, bad_word, 16);
      end
      for (int k = 0; k < 2; k++) begin
        tm_drive_word(1, bad_word, 5);
        tm_drive_word(1, bad_word, 16);
      end
    join
    #(2000.0);

    // functional mode again
    test_mode = 1'b0;
    #(2000.0);
    expect_register(REG_DROP_BAD, 32'hFFFFFFFF, 32'd3);
    expect_register(REG_DROP_BAD + 1, 32'hFFFFFFFF, 32'd2);
    expect_register(REG_DROP_RX, 32'hFFFFFFFF, 32'd1);
    expect_register(REG_DROP_RX + 1, 32'hFFFFFFFF, 32'd2);
    spi_read(REG_TIMEBASE, value);
    if (value[31:16] !== loaded[31:16] || real'(value - loaded) * 16.0 > ($realtime - release_time) * core_ticks_per_ns)
      fail($sformatf("test mode write frame: TIMEBASE %08h after loading %08h", value, loaded));
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns))
      note($sformatf("core clock period %0.3f ns", period_ns));
    seed = 1;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    for (int k = 0; k < test_name.len(); k++)
      random_state = random_state ^ (64'(test_name[k]) << (8 * (k % 8)));
    core_ticks_per_ns = CORE_STEP / 65536.0 / period_ns;
    sync_period_ns = 4096.0 * period_ns;

    // sizes and what follows from them
    void'($value$plusargs("lane_depth=%d", lane_depth));
    void'($value$plusargs("history=%d", history_length));
    void'($value$plusargs("mark_spacing=%d", mark_spacing));
    reset_mark_wait = mark_spacing;
    bist_cycles = 10 * lane_depth + ((lane_depth > 512) ? lane_depth - 1 : 0);
    lock_extra_ns = real'(mark_spacing - 8) * sync_period_ns;
    drain_limit_ns = 300000.0 + 4.0 * real'(lane_depth - 512) * 8.0 * period_ns;
    fill_extra_ns = 1.02 * real'(lane_depth - 512) * WORD_NS;
    watchdog_scale = real'(mark_spacing + 2) / 10.0 * real'(lane_depth + 512) / 1024.0;
    if (lane_depth != 512 || history_length != 8 || mark_spacing != 8)
      note($sformatf("lane buffers of %0d words, %0d launches kept, marks at least %0d periods apart", lane_depth,
                     history_length, mark_spacing));
    for (int k = 0; k < 64; k++)
      epoch_fitted[k] = 1'b0;
    default_chips();
    note($sformatf("test %s", test_name));
    fork
      begin
        #(1.0);
        while ($realtime < watchdog_ns)
          #(10000.0);
        fail($sformatf("watchdog at %0.1f us", watchdog_ns / 1000.0));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "drain": test_drain();
      "bist": test_bist();
      "resets": test_resets();
      "errors": test_errors();
      "quiet": test_quiet();
      "lag": test_lag();
      "long_lag": test_long_lag();
      "acquire": test_acquire();
      "edges": test_edges();
      "wrap": test_wrap();
      "spi": test_spi();
      "testmode": test_testmode();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
