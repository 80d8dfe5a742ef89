"""Tests of the reference model."""

import random
import sys
from collections import deque
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import spearmint_model as model  # noqa: E402

TICKS_PER_SECOND = 1e9 / 0.390625
TICKS_PER_US = TICKS_PER_SECOND / 1e6
TICKS_PER_CYCLE = model.CORE_STEP / 65536.0


class Chip:
    """A readout chip's free-running counter: stamp = offset + (1 + ppm) * global time."""

    def __init__(self, offset_ticks=0.0, ppm=0.0):
        self.offset_ticks = offset_ticks
        self.ppm = ppm
        self.step = 0

    def stamp(self, global_time):
        return model.wrap(int(self.offset_ticks + global_time * (1.0 + self.ppm * 1e-6)) + self.step)


def run_loop(chip, periods, jitter=0.0, seed=1, on_period=None, loop=None):
    """Sync pulses into one chip and its loop. Returns the residual of every locked marker by period."""
    rng = random.Random(seed)
    loop = loop or model.TrackLoop()
    history = model.LaunchHistory()
    residuals = {}
    for period in range(periods):
        if on_period:
            on_period(period, chip, loop)
        launch = history.launch(model.core_time(period * model.SYNC_PERIOD_CYCLES), loop.mark_request)
        true_time = launch.time + rng.uniform(-jitter, jitter)
        stamp = chip.stamp(true_time)
        corrected = loop.correct(stamp)
        if loop.locked:
            residuals[period] = model.time_difference(corrected, launch.time)
        loop.marker(stamp, corrected, history)
    return loop, residuals


def last_period_above(residuals, start, limit):
    late = [period for period, error in residuals.items() if period >= start and abs(error) > limit]
    return max(late) - start + 1 if late else 0


# correction and loop

def test_perfect_chip_needs_no_correction():
    """A chip that stamps global time exactly gets zero offset and rate.

    Checked by hand: a chip with a 1-tick offset makes the first assertion fail.
    """
    loop, residuals = run_loop(Chip(), 20)

    assert loop.locked
    assert (loop.offset, loop.rate) == (0, 0)
    assert set(residuals.values()) == {0}
    for raw in (0, 12345, model.TIME_MASK - 7):
        assert loop.correct(raw) == raw


def test_loop_roots_at_default_gains():
    """The linear loop's roots lie at 0.866 from the origin, inside the unit circle.

    Checked by hand: ki_shift 18 gives a root outside the unit circle and fails.
    """
    roots = model.loop_roots()

    assert all(abs(root) < 0.87 for root in roots)
    assert abs(abs(roots[0]) - 0.866) < 1e-3


def test_fast_chip_with_large_offset_locks_and_converges():
    """A 100 ppm chip that reads 5 s at the first pulse locks and settles.

    Checked by hand: with the chip at 3000 ppm the rate saturates and the residual check fails.
    """
    chip = Chip(offset_ticks=5.0 * TICKS_PER_SECOND, ppm=100.0)
    loop, residuals = run_loop(chip, 120)

    assert loop.locked
    assert min(residuals) <= 12
    assert last_period_above(residuals, min(residuals), 2) <= 45
    rate_ppm = loop.rate / 2.0 ** 32 * 1e6
    assert abs(rate_ppm + 100.0) < 2.0


def test_marker_lost_during_acquisition_does_not_lock_a_period_off():
    """A marker lost between the two acquisition markers sends the lane back to waiting for a marked launch.

    Checked by hand: without the spacing check in the model's rate acquisition the lane locks with its
    offset one sync period off, and the last assertion fails.
    """
    chip = Chip(offset_ticks=5.0 * TICKS_PER_SECOND, ppm=100.0)
    loop = model.TrackLoop()
    history = model.LaunchHistory()
    lost = None
    for period in range(40):
        launch = history.launch(model.core_time(period * model.SYNC_PERIOD_CYCLES), loop.mark_request)
        stamp = chip.stamp(launch.time)
        corrected = loop.correct(stamp)
        if loop.state == model.ACQ1 and lost is None:
            lost = period
            continue
        loop.marker(stamp, corrected, history)

    assert lost is not None
    assert loop.locked
    assert abs(model.time_difference(loop.correct(chip.stamp(launch.time)), launch.time)) < 64


def test_step_response_settles_within_45_periods():
    """A chip whose counter falls back 300 ticks is followed to within 8 ticks in 45 periods.

    Checked by hand: a step of 3000 ticks, beyond the residual limit, is rejected and fails.
    """
    def step(period, chip, loop):
        if period == 60:
            chip.step = -300

    chip = Chip(offset_ticks=1.0e6, ppm=100.0)
    loop, residuals = run_loop(chip, 200, on_period=step)

    assert residuals[60] < -290
    assert last_period_above(residuals, 60, 8) <= 45
    assert loop.rejected == 0


def test_counter_step_of_2500_ticks_loses_the_pairing_and_locks_again():
    """A locked chip whose counter jumps 2,500 ticks is rejected 4 times, leaves the merge and locks again.

    The merge follows the loop as the chip does: the lost pairing is handled as stale, and the lane rejoins
    once its loop has locked again.
    Checked by hand: with the lost-pairing count taken out of the model the lane stays locked, every marker
    after the step is rejected, and the first assertion fails.
    """
    merge = model.HitMerge()
    lost_at = []

    def follow(period, chip, loop):
        if period == 60:
            chip.step = 2500
        if loop.lost > len(lost_at):
            lost_at.append(period)
            merge.lose_pairing(0)
        merge.locked[0] = loop.locked
        merge.update_states()
        merge.lane_input(0, model.make_hit(0, 0, 1000 * period, 0))

    chip = Chip(offset_ticks=1.0e6, ppm=100.0)
    loop, residuals = run_loop(chip, 160, on_period=follow)

    assert lost_at == [64]
    assert loop.rejected == model.LOST_MARKERS and loop.unmatched == 0
    assert all(abs(residuals[period] - 2500) <= 2 for period in range(60, 64))
    assert merge.alarm[0] and merge.flushed[0] > 0 and merge.state[0] == model.JOINED

    relocked = min(period for period in residuals if period > 63)
    assert relocked <= 64 + model.lock_bound_periods(model.MARK_SPACING_PERIODS)
    assert all(abs(residuals[period]) <= 8 for period in residuals if period >= relocked)
    assert loop.lost == 1 and loop.locked


def test_single_rejected_marker_changes_nothing_else():
    """One rejected marker leaves the estimates alone, and only 4 in a row lose the pairing.

    An accepted marker clears the count, and a marker replaced in the lane's slot before the engine took it
    is counted as unmatched without stepping it.
    Checked by hand: stepping the count on a replaced marker loses the pairing one marker early and fails.
    """
    chip = Chip(offset_ticks=6.0e7, ppm=-30.0)
    loop, _ = run_loop(chip, 40)
    history = model.LaunchHistory()
    periods = iter(range(40, 60))

    def deliver_marker(error):
        launch = history.launch(model.core_time(next(periods) * model.SYNC_PERIOD_CYCLES), False)
        stamp = model.wrap(chip.stamp(launch.time) + error)
        loop.marker(stamp, loop.correct(stamp), history)

    assert loop.locked
    deliver_marker(0)
    estimates = (loop.offset, loop.anchor, loop.rate)
    deliver_marker(3000)
    assert (loop.offset, loop.anchor, loop.rate) == estimates
    assert loop.locked and loop.rejected == 1 and loop.lost == 0

    for error in (3000, 3000, 0, 3000, 3000, 3000):
        deliver_marker(error)
    loop.marker_replaced()
    assert loop.locked and loop.lost == 0 and loop.rejected == 6 and loop.unmatched == 1

    deliver_marker(3000)
    assert loop.state == model.ACQ0 and loop.lost == 1 and loop.rejected == 7


def test_hit_error_with_echo_quantization():
    """With launches known to one core cycle (+-11 ticks), a hit halfway between markers stays within 40 ticks.

    Checked by hand: jitter of +-200 ticks fails the error assertion.
    """
    rng = random.Random(7)
    chip = Chip(offset_ticks=2.0e8, ppm=-50.0)
    loop = model.TrackLoop()
    history = model.LaunchHistory()
    errors = []
    for period in range(300):
        launch = history.launch(model.core_time(period * model.SYNC_PERIOD_CYCLES), loop.mark_request)
        true_time = launch.time + rng.uniform(-11.0, 11.0)
        stamp = chip.stamp(true_time)
        loop.marker(stamp, loop.correct(stamp), history)
        if period > 100:
            hit_time = true_time + model.HALF_PERIOD_TICKS
            errors.append(model.time_difference(loop.correct(chip.stamp(hit_time)), int(hit_time)))

    assert loop.locked and loop.rejected == 0
    assert max(abs(error) for error in errors) < 40


def test_no_backward_corrected_time_after_negative_step():
    """After a forward jump of the chip's counter, corrected hit times never decrease.

    Hits 20 ticks before each marker are corrected with the old estimates and hits after it with
    the new ones, as in the correction lane.
    Checked by hand: applying a negative offset step directly to the offset makes this fail.
    """
    chip = Chip(offset_ticks=3.0e6, ppm=40.0)
    loop = model.TrackLoop()
    history = model.LaunchHistory()
    corrected_hits = []
    backward_updates = 0
    for period in range(120):
        if period == 50:
            chip.step = 1500
        launch = history.launch(model.core_time(period * model.SYNC_PERIOD_CYCLES), loop.mark_request)
        if loop.locked:
            corrected_hits.append(loop.correct(chip.stamp(launch.time - 20)))

        stamp = chip.stamp(launch.time)
        corrected = loop.correct(stamp)
        if loop.locked and model.time_difference(corrected, launch.time) >= 4:
            backward_updates += 1
        loop.marker(stamp, corrected, history)

        if loop.locked:
            for index in range(40):
                hit_time = launch.time + 20 + 2250 * index
                corrected_hits.append(loop.correct(chip.stamp(hit_time)))

    assert backward_updates > 0
    assert all(not model.time_before(b, a) for a, b in zip(corrected_hits, corrected_hits[1:]))


# sorter

def disordered_stream(count, spread, seed):
    """Hits 50 ticks apart, each stamped up to `spread` ticks early."""
    rng = random.Random(seed)
    times = [1000 + 50 * index - rng.randint(0, spread) for index in range(count)]
    return [model.make_hit(index & 0xFF, 0, time, 0) for index, time in enumerate(times)]


def test_sorter_output_ordered_within_disorder_bound():
    """Words displaced by less than the bound and the depth leave in time order, none late.

    Checked by hand: a spread of 900 ticks (three times the bound, 18 words) gives late drops and fails.
    """
    sorter = model.HitSorter(depth=8, disorder_bound=300)
    released = []
    stream = disordered_stream(400, 250, seed=3)
    for word in stream:
        out = sorter.step(word)
        if out is not None:
            released.append(out)
    for _ in range(20):
        out = sorter.step(model.make_marker(10 ** 6))
        if out is not None:
            released.append(out)
        while True:
            out = sorter.step()
            if out is None:
                break
            released.append(out)

    times = [model.word_time(word) for word in released if model.word_type(word) == model.TYPE_HIT]
    assert sorter.late == 0
    assert len(times) == len(stream)
    assert all(not model.time_before(b, a) for a, b in zip(times, times[1:]))


# merge

def lane_streams(seed, cycles):
    """Per-lane sorted words with arrival cycles: lane 1 lags by 2000 cycles, lane 3 sends markers only."""
    rng = random.Random(seed)
    ticks_per_cycle = model.CORE_STEP / 65536.0
    arrivals = []
    for lane in range(4):
        lag = 2000 if lane == 1 else 300
        time = 0.0
        period = 0
        while time < cycles * ticks_per_cycle:
            next_marker = (period + 1) * model.NOMINAL_PERIOD_TICKS
            time += rng.expovariate(1.0 / (40 * ticks_per_cycle))
            while time > next_marker:
                word = model.make_marker(next_marker)
                arrivals.append((int(next_marker / ticks_per_cycle) + lag, lane, word))
                period += 1
                next_marker = (period + 1) * model.NOMINAL_PERIOD_TICKS
            if lane != 3:
                word = model.make_hit(rng.randrange(256), rng.randrange(256), int(time), lane)
                arrivals.append((int(time / ticks_per_cycle) + lag, lane, word))
        end_marker = model.make_marker(int((cycles + 4000) * ticks_per_cycle))
        arrivals.append((cycles + 4000, lane, end_marker))
    arrivals.sort(key=lambda item: item[0])
    return arrivals


def run_merge(arrivals, cycles, merge=None):
    merge = merge or model.HitMerge()
    merge.locked = [True] * 4
    merge.update_states()
    sent = []
    index = 0
    for cycle in range(cycles):
        while index < len(arrivals) and arrivals[index][0] <= cycle:
            _, lane, word = arrivals[index]
            merge.lane_input(lane, word)
            index += 1
        if cycle % model.SYNC_PERIOD_CYCLES == 0:
            merge.period_tick()
        word = merge.step()
        if word is not None:
            sent.append(word)
    return merge, sent


def test_merge_output_ordered():
    """Three busy lanes, one of them lagging, and one quiet lane merge into one ordered stream.

    Checked by hand: swapping two hits of lane 0 in the input gives a misordered output and fails.
    """
    cycles = 60000
    arrivals = lane_streams(seed=5, cycles=cycles)
    merge, sent = run_merge(arrivals, cycles + 12000)

    times = [model.word_time(word) for word in sent]
    offered = sum(1 for item in arrivals if model.word_type(item[2]) == model.TYPE_HIT)
    assert all(not model.time_before(b, a) for a, b in zip(times, times[1:]))
    assert not any(merge.alarm)
    assert sum(merge.join_drops) == 0
    assert len(sent) == offered
    assert {word >> 62 for word in sent} == {0, 1, 2}


def test_quiet_lane_goes_stale_and_joining_lane_drops_old_words():
    """A lane silent from its join leaves at the sixth tick at stale_limit 3, and on rejoining drops old words.

    Words not later than the last sent are the old ones.
    Checked by hand: a marker on lane 1 in the second period keeps it in and fails the alarm assertion.
    """
    merge = model.HitMerge(stale_limit=3)
    merge.locked = [True, True, False, False]
    merge.update_states()
    for period in range(1, 7):
        assert merge.state[1] == model.JOINING
        merge.lane_input(0, model.make_hit(0, 0, period * 1000, 0))
        merge.lane_input(0, model.make_marker(period * 1000 + 1))
        merge.period_tick()
        for _ in range(16):
            merge.step()

    assert merge.alarm[1] and merge.restart[1] and merge.state[1] == model.OUT
    assert not merge.alarm[0]

    merge.locked[1] = True
    merge.update_states()
    merge.lane_input(1, model.make_hit(0, 0, 500, 0))
    merge.lane_input(1, model.make_hit(0, 0, 5000, 0))

    assert merge.join_drops[1] == 1
    assert merge.state[1] == model.JOINED


PERIOD_CYCLES = model.SYNC_PERIOD_CYCLES
CYCLES_PER_US = model.CORE_MHZ


def run_alone(stale_limit, arrivals, join_cycle, end_cycle):
    """Lane 0 alone in the merge, joining at join_cycle, its words passing its sorter from then on.

    arrivals holds (cycle, word) in order. Returns the cycles of the lane's horizon advances and the cycle in
    which it went stale, or None.
    """
    merge = model.HitMerge(stale_limit=stale_limit)
    sorter = model.HitSorter()
    pending = deque(arrivals)
    advances = []
    for cycle in range(end_cycle):
        if cycle == join_cycle:
            merge.locked[0] = True
            merge.update_states()
        word = None
        if pending and pending[0][0] <= cycle:
            word = pending.popleft()[1]
        if cycle >= join_cycle:
            released = sorter.step(word)
            if released is not None:
                merge.lane_input(0, released)
                advances.append(cycle)
        if cycle % PERIOD_CYCLES == 0:
            merge.period_tick()
        merge.step()
        if merge.alarm[0]:
            return advances, cycle
    return advances, None


def ticks_between(first, last):
    """Period ticks after cycle first and before cycle last."""
    return (last - 1) // PERIOD_CYCLES - first // PERIOD_CYCLES


def chip_arrivals(periods, hits=True, shifts_us=(0.0,), stop_cycle=None):
    """A chip's words by arrival: a marker at each period tick, moved by shifts_us in turn, and a hit every 320 ns."""
    slot_cycles = 0.32 * CYCLES_PER_US
    arrivals = []
    for period in range(1, periods):
        shift = shifts_us[(period - 1) % len(shifts_us)]
        marker_cycle = period * PERIOD_CYCLES + int(shift * CYCLES_PER_US)
        arrivals.append((marker_cycle, model.make_marker(period * model.NOMINAL_PERIOD_TICKS)))
        if hits:
            for slot in range(1, int(PERIOD_CYCLES / slot_cycles)):
                time = int((period + slot * slot_cycles / PERIOD_CYCLES) * model.NOMINAL_PERIOD_TICKS)
                arrivals.append((period * PERIOD_CYCLES + int(slot * slot_cycles), model.make_hit(slot, 0, time, 0)))
    arrivals.sort(key=lambda item: item[0])
    if stop_cycle is not None:
        arrivals = [item for item in arrivals if item[0] < stop_cycle]
    return arrivals


def test_full_rate_lane_never_goes_stale_at_limit_1():
    """A lane at the full port rate advances between every two ticks, so stale_limit 1 keeps it in.

    Checked by hand: the count of releases up to 2.1, stale at the tick that brings it to stale_limit, takes
    the lane out at its first tick without a same-cycle advance.
    """
    advances, stale = run_alone(1, chip_arrivals(12, shifts_us=(1.0,)), PERIOD_CYCLES + 1000, 11 * PERIOD_CYCLES)

    assert stale is None
    assert len(advances) > 9 * 100


def test_markers_only_lane_never_goes_stale():
    """A markers-only lane at stale_limit 1 to 3 stays in from the period in which it joins.

    Each marker arrives 3 us before or after its tick, so two ticks can pass between two advances, and the
    lane joins just after the marker that locked it, so three ticks can pass before its first advance.
    Checked by hand: the count of releases up to 2.1, and the model's earlier count one tick later, both take
    the lane out at every limit.
    """
    arrivals = chip_arrivals(16, hits=False, shifts_us=(-3.0, 3.0, 3.0, -3.0, -3.0, 3.0))
    join_ticks = set()
    for stale_limit in (1, 2, 3):
        for lock in range(4):
            join = arrivals[lock][0] + 1
            advances, stale = run_alone(stale_limit, arrivals[lock + 1:], join, join + 8 * PERIOD_CYCLES)

            assert stale is None
            join_ticks.add(ticks_between(join, advances[0]))
            assert max(ticks_between(a, b) for a, b in zip(advances, advances[1:])) == 2

    assert join_ticks == {1, 3}


def test_stopped_chip_goes_stale_within_limit_plus_1_to_2_periods():
    """A lane whose chip stops goes stale between stale_limit + 1 and stale_limit + 2 periods after its last advance.

    Checked by hand: the model's earlier count (stale_limit to stale_limit + 1 periods) fails the bound.
    """
    for stale_limit in (1, 2, 3):
        for hits in (True, False):
            for stop_phase in (0.1, 0.6):
                stop = int((5 + stop_phase) * PERIOD_CYCLES)
                arrivals = chip_arrivals(12, hits=hits, shifts_us=(1.0,), stop_cycle=stop)
                advances, stale = run_alone(stale_limit, arrivals, PERIOD_CYCLES + 1000, 12 * PERIOD_CYCLES)

                periods = (stale - advances[-1]) / PERIOD_CYCLES
                assert stale_limit + 1 < periods <= stale_limit + 2


# wrap

def test_modular_compare_across_wrap():
    """Times just before and after the 2^36 wrap compare, sort and correct as neighbours.

    Checked by hand: replacing time_before with a plain < fails every assertion group.
    """
    near_end = model.TIME_MASK - 100
    assert model.time_before(near_end, 5)
    assert not model.time_before(5, near_end)
    assert model.time_difference(5, near_end) == 106

    sorter = model.HitSorter(depth=4, disorder_bound=50)
    times = [near_end + 10 * index for index in range(30)]
    released = []
    for position, time in enumerate(times):
        swapped = times[position ^ 1]
        out = sorter.step(model.make_hit(0, 0, model.wrap(swapped), 0))
        if out is not None:
            released.append(model.word_time(out))
    assert sorter.late == 0
    assert all(model.time_difference(b, a) == 10 for a, b in zip(released, released[1:]))

    assert model.correct(model.TIME_MASK - 3, 10, model.TIME_MASK - 3, 1 << 20) == 6


# framing

def test_framing_after_mid_word_reset():
    """A reset in mid-word drops the cut word, counts the word that starts in reset, and frames the next.

    Checked by hand: holding valid high on every nibble of word C fails the received list.
    """
    words = [model.make_hit(1, 2, 3, 4), model.make_hit(5, 6, 7, 8), model.make_hit(9, 10, 11, 12),
             model.make_marker(13)]
    receiver = model.LaneReceiver()
    nibbles = [pair for word in words for pair in model.word_to_nibbles(word)]
    in_reset = [False] * len(nibbles)
    for index in range(6, 20):
        in_reset[index] = True

    received = []
    for (nibble, valid), reset in zip(nibbles, in_reset):
        word = receiver.clock(nibble, valid, in_reset=reset)
        if word is not None:
            received.append(word)

    assert received == words[2:]
    assert receiver.drops == 1


def test_output_framing():
    """Hits leave as four words, MS first, out_valid on the first; a receiver starting mid-burst resynchronizes.

    Checked by hand: out_valid on every word fails the reassembly.
    """
    hits = [model.with_lane(model.make_hit(index, 255 - index, 1000 * index, index), index & 3)
            for index in range(5)]
    stream = [pair for hit in hits for pair in model.output_words(hit)]

    assert stream[0] == (hits[0] >> 48, True)
    assert [valid for _, valid in stream[:4]] == [True, False, False, False]
    assert model.frame_output(stream) == hits
    assert model.frame_output(stream[6:]) == hits[2:]


# release 2.2 and the deep build (release 3.0)

def test_lag_budget_of_the_deep_build():
    """1,024 words hold 328 us against 512 words' 164 us, and a stop costs the others nothing only with the rule.

    The wait behind a stopped chip is its horizon's period and up to stale_limit + 2 periods of count.
    Checked by hand: a deep depth of 768 fails the first group.
    """
    assert round(model.lag_held_us(model.RELEASE_2_2.lane_depth)) == 164
    assert round(model.lag_held_us(model.DEEP.lane_depth)) == 328
    assert model.words_for_lag(300.0) == 937
    assert [round(model.stale_wait_us(limit)) for limit in (0, 1, 3)] == [142, 142, 214]
    assert round(model.DEEP.history_length * model.SYNC_PERIOD_US) == 570
    assert round(model.lock_bound_periods(model.DEEP.mark_spacing) * model.SYNC_PERIOD_US) == 641
    assert round(model.lock_bound_periods(model.RELEASE_2_2.mark_spacing) * model.SYNC_PERIOD_US) == 356

    shallow_without_rule = [model.stopped_lag_tolerance_us(model.RELEASE_2_2.lane_depth, limit, False)
                            for limit in (1, 3)]
    deep_without_rule = model.stopped_lag_tolerance_us(model.DEEP.lane_depth, 3, False)
    assert abs(shallow_without_rule[0] - (164 - 142)) < 1 and shallow_without_rule[1] == 0
    assert abs(deep_without_rule - (328 - 214)) < 1
    assert round(model.stopped_lag_tolerance_us(model.RELEASE_2_2.lane_depth)) == 164
    assert round(model.stopped_lag_tolerance_us(model.DEEP.lane_depth)) == 328


def deliver(loop, history, arrival, launch_time, stamp):
    corrected = loop.correct(stamp)
    loop.marker(stamp, corrected, history)
    return arrival, loop.state, model.time_difference(corrected, launch_time)


def run_lagged(chip, history, lag_us, periods):
    """Launches with the chip's markers delivered lag_us after each launch, in time order.

    lag_us may be a function of the period. Returns the loop and (arrival, state after, error) per marker,
    the error being the marker's corrected time less its launch, before the update.
    """
    loop = model.TrackLoop()
    lag_of = lag_us if callable(lag_us) else (lambda period: lag_us)
    pending = deque()
    records = []
    for period in range(periods):
        request = model.core_time(period * model.SYNC_PERIOD_CYCLES)
        while pending and pending[0][0] <= request:
            records.append(deliver(loop, history, *pending.popleft()))
        launch = history.launch(request, loop.mark_request)
        pending.append((launch.time + lag_of(period) * TICKS_PER_US, launch.time, chip.stamp(launch.time)))
    return loop, records


def first_lock(records):
    return next(arrival for arrival, state, _ in records if state == model.LOCKED)


def first_locked_error(records):
    """Error of the first marker that reaches the loop while it is locked."""
    return next(record[2] for before, record in zip(records, records[1:]) if before[1] == model.LOCKED)


def test_locked_lane_lagging_300_us_needs_a_history_of_16():
    """A lane locked at a small lag keeps its launches in view when its chip slows to a lag of 300 us.

    At a history of 8 the lane's markers go unmatched until it loses its pairing.
    Checked by hand: a deep history of 12 launches (427 us) still passes, one of 8 fails like release 2.2's.
    """
    def lag(period):
        return 10.0 if period < 30 else min(300.0, 10.0 + 5.0 * (period - 30))

    chip = Chip(offset_ticks=4.0e8, ppm=-60.0)
    shallow, _ = run_lagged(chip, model.RELEASE_2_2.history(), lag, 130)
    deep, records = run_lagged(chip, model.DEEP.history(), lag, 130)

    assert shallow.unmatched >= model.LOST_MARKERS and shallow.lost > 0
    assert deep.locked and deep.unmatched == 0 and deep.rejected == 0
    assert all(abs(error) < 64 for _, _, error in records[-20:])


def test_mark_spacing_of_8_locks_a_lagging_chip_8_periods_off():
    """A chip lagging 300 us from the start pairs with the next mark at a spacing of 8, and with its own at 16.

    Both runs keep 16 launches, so only the spacing differs.
    Checked by hand: a deep spacing of 8 fails the last assertion.
    """
    chip = Chip(offset_ticks=9.0e7, ppm=80.0)
    spacing_8 = model.Build(history_length=16, mark_spacing=8)
    wrong, wrong_records = run_lagged(chip, spacing_8.history(), 300.0, 60)
    right, right_records = run_lagged(chip, model.DEEP.history(), 300.0, 60)

    assert wrong.locked and wrong.rejected == 0
    assert abs(wrong_records[-1][2] - 8 * model.NOMINAL_PERIOD_TICKS) < 64
    assert right.locked and abs(right_records[-1][2]) < 64


def test_deep_lane_locks_within_18_periods_plus_its_lag():
    """Whatever the mark counter holds when a lane enters ACQ0, it locks within 18 periods and its lag.

    Checked by hand: a deep spacing of 20 fails the bound.
    """
    period_ticks = model.SYNC_PERIOD_US * TICKS_PER_US
    for lag in (0.0, 150.0, 300.0, 327.0):
        for phase in range(1, model.DEEP.mark_spacing + 1):
            history = model.DEEP.history()
            history.periods_since_mark = phase
            loop, records = run_lagged(Chip(offset_ticks=3.0e8, ppm=40.0), history, lag, 40)

            assert loop.locked and abs(records[-1][2]) < 64
            assert first_lock(records) <= 18 * period_ticks + lag * TICKS_PER_US


def reset_behind_lag(build, mark_before_us, lag_us, periods=50):
    """A time-base reset mark_before_us after a marked launch, with the chip lagging lag_us.

    The reset starts the new time base at 0. The chip's markers of launches before it are still delivered,
    and their launches are given on the new time base. Returns the loop and the records of run_lagged.
    """
    chip = Chip(offset_ticks=7.0e8, ppm=25.0)
    lag = int(lag_us * TICKS_PER_US)
    marked = 150
    old = [model.core_time(index * model.SYNC_PERIOD_CYCLES) for index in range(marked + 12)]
    old[marked] += model.MARK_DELAY_TICKS
    reset = old[marked] + int(mark_before_us * TICKS_PER_US)
    pending = deque((time + lag - reset, time - reset, chip.stamp(time)) for time in old
                    if reset - lag < time < reset)

    history = build.history()
    loop = model.TrackLoop()
    records = []
    for period in range(1, periods):
        request = model.core_time(period * model.SYNC_PERIOD_CYCLES)
        while pending and pending[0][0] <= request:
            records.append(deliver(loop, history, *pending.popleft()))
        launch = history.launch(request, loop.mark_request)
        pending.append((launch.time + lag, launch.time, chip.stamp(launch.time + reset)))
    return loop, records


def test_reset_behind_lagging_chip():
    """A reset 100 us after a marked launch, chip lagging 300 us: without the wait the lane locks 136 us off.

    Its markers are then rejected until it loses its pairing and locks again, right. With the wait it locks
    right at once.
    Checked by hand: the deep build without its wait after the reset fails the deep assertions.
    """
    wrong, wrong_records = reset_behind_lag(replace(model.DEEP, mark_wait_after_reset=False), 100.0, 300.0)
    right, right_records = reset_behind_lag(model.DEEP, 100.0, 300.0)

    assert abs(first_locked_error(wrong_records) / TICKS_PER_US - 136.0) < 0.5
    assert wrong.rejected == model.LOST_MARKERS and wrong.lost == 1
    assert wrong.locked and abs(wrong_records[-1][2]) < 64

    period_ticks = model.SYNC_PERIOD_US * TICKS_PER_US
    assert right.locked and right.rejected == 0 and right.unmatched == 0 and right.lost == 0
    assert abs(first_locked_error(right_records)) < 64 and abs(right_records[-1][2]) < 64
    assert first_lock(right_records) <= 18 * period_ticks + 300.0 * TICKS_PER_US


def test_reset_fault_needs_a_mark_35_6_to_264_us_before_the_reset():
    """Without the wait, a 300 us lag locks wrong only for a mark 35.6 to 264 us before the reset.

    At 512 words without the wait, a lag above two periods leaves such a span too.
    Checked by hand: an ACQ1 spacing check widened to a whole period fails a mark 30 us before the reset.
    """
    no_wait = replace(model.DEEP, mark_wait_after_reset=False)
    shallow_no_wait = replace(model.RELEASE_2_2, mark_wait_after_reset=False)

    def fails(build, mark_before_us, lag_us):
        loop, records = reset_behind_lag(build, mark_before_us, lag_us)
        return abs(first_locked_error(records)) >= 64

    assert [fails(no_wait, before, 300.0) for before in (30.0, 36.0, 100.0, 263.0, 270.0)] == \
        [False, True, True, True, False]
    assert not any(fails(model.DEEP, before, 300.0) for before in range(5, 330, 15))
    assert fails(shallow_no_wait, 50.0, 100.0)
    assert not any(fails(shallow_no_wait, before, 70.0) for before in range(30, 75, 3))


def test_release_2_2_locks_right_after_a_reset_behind_a_97_us_lag():
    """A core reset 42 to 56 us after a marked launch, chip lagging 97 us: release 2.2 locks to the right launch.

    The first mark waits 8 periods after the reset, so the lane locks no sooner than 9 periods after it and
    within 10 periods plus the lag. Without the wait every case locks 78 to 92 us off.
    """
    period_ticks = model.SYNC_PERIOD_US * TICKS_PER_US
    for before in range(42, 57, 2):
        loop, records = reset_behind_lag(model.RELEASE_2_2, before, 97.0)
        _, wrong_records = reset_behind_lag(replace(model.RELEASE_2_2, mark_wait_after_reset=False), before, 97.0)

        assert abs(first_locked_error(records)) < 64 and abs(records[-1][2]) < 64
        assert loop.rejected == 0 and loop.unmatched == 0 and loop.lost == 0
        assert 9 * period_ticks <= first_lock(records) <= 10 * period_ticks + 97.0 * TICKS_PER_US
        assert 77.0 < first_locked_error(wrong_records) / TICKS_PER_US < 93.0


SLOT_TICKS = 0.32 * TICKS_PER_US


def lagging_lane_arrivals(lag_us, stop_us=None, end_us=800.0, tail_us=400.0):
    """Four chips at the full port rate, with their arrival cycles.

    Every chip sends a word in every 320 ns slot, a marker in the slot that crosses a period boundary, and
    markers only until all have arrived tail_us after end_us. Chip 3 slows after 100 us until it lags the
    others by lag_us, and sends nothing stamped after stop_us. A last marker far ahead lets the buffers drain.
    """
    arrivals = []
    for lane in range(4):
        period = 1
        arrival = 0
        last_us = end_us + tail_us - (lag_us if lane == 3 else 0.0)
        for slot in range(int(last_us * TICKS_PER_US / SLOT_TICKS)):
            time = slot * SLOT_TICKS + 37 * lane
            if time >= period * model.NOMINAL_PERIOD_TICKS:
                word = model.make_marker(int(time))
                period += 1
            elif time <= end_us * TICKS_PER_US:
                word = model.make_hit(slot & 0xFF, lane, int(time), 0)
            else:
                continue
            delay = 0.0
            if lane == 3:
                if stop_us is not None and time > stop_us * TICKS_PER_US:
                    break
                delay = min(lag_us, max(0.0, (time / TICKS_PER_US - 100.0) * 0.75)) * TICKS_PER_US
            arrival = int((time + delay) / TICKS_PER_CYCLE) + 100
            arrivals.append((arrival, lane, word))
        else:
            last = model.make_marker(int((end_us + tail_us + 1000.0) * TICKS_PER_US))
            arrivals.append((arrival + 40, lane, last))
    arrivals.sort(key=lambda item: item[0])
    return arrivals


def run_lagging(build, lag_us, stop_us=None, end_us=800.0):
    """The merge over lagging_lane_arrivals until every buffer has drained.

    Returns the merge and the hits sent and offered per lane.
    """
    arrivals = lagging_lane_arrivals(lag_us, stop_us, end_us)
    merge = build.merge()
    merge.locked = [True] * 4
    merge.update_states()
    sent = [0] * 4
    index = 0
    cycle = 0
    while index < len(arrivals) or any(buffer.words for buffer in merge.lanes):
        while index < len(arrivals) and arrivals[index][0] <= cycle:
            _, lane, word = arrivals[index]
            merge.lane_input(lane, word)
            index += 1
        if cycle % model.SYNC_PERIOD_CYCLES == 0:
            merge.period_tick()
        word = merge.step()
        if word is not None:
            sent[word >> 62] += 1
        cycle += 1
    offered = [sum(1 for _, lane, word in arrivals if lane == number and model.word_type(word) == model.TYPE_HIT)
               for number in range(4)]
    return merge, sent, offered


def test_lag_of_300_us_fits_the_deep_buffers_only():
    """A chip that slows to a 300 us lag fills the others' buffers to about 937 words, which 512 cannot hold.

    At 512 words the full-buffer rule takes the lagging lane out, and the hits lost are its own.
    Checked by hand: a deep depth of 900 fails the deep run on lost hits.
    """
    deep, deep_sent, offered = run_lagging(model.DEEP, 300.0)
    shallow, shallow_sent, _ = run_lagging(model.RELEASE_2_2, 300.0)

    assert 900 <= max(deep.peak_words[:3]) <= 937
    assert max(deep.peak_words[:3]) >= 768
    assert deep_sent == offered and sum(deep.overflow) == 0 and not any(deep.alarm)
    assert shallow.alarm == [False, False, False, True]
    assert shallow_sent[:3] == offered[:3] and sum(shallow.overflow) == 0
    assert 0 < offered[3] - shallow_sent[3] == shallow.flushed[3]


def test_lagging_chip_that_stops_costs_only_its_own_lane():
    """Chip 3 stops while it lags 300 us: with the full-buffer rule no hit of the others is lost, without it many are.

    Checked by hand: a rule that fires only above the depth, which a buffer never reaches, loses hits in the
    first run.
    """
    with_rule, sent, offered = run_lagging(model.DEEP, 300.0, stop_us=700.0, end_us=1200.0)
    without_rule, sent_without, _ = run_lagging(
        model.Build(model.DEEP_LANE_BUFFER_DEPTH, model.DEEP_HISTORY_LENGTH, model.DEEP_MARK_SPACING_PERIODS,
                    mark_wait_after_reset=True, full_buffer_stale=False), 300.0, stop_us=700.0, end_us=1200.0)

    assert with_rule.alarm == [False, False, False, True]
    assert sent[:3] == offered[:3] and sum(with_rule.overflow) == 0
    assert without_rule.alarm == [False, False, False, True]
    assert sum(without_rule.overflow[:3]) > 300
    assert [offered[lane] - sent_without[lane] for lane in range(3)] == without_rule.overflow[:3]


def test_release_2_2_chip_lagging_105_us_that_stops_costs_only_its_own_lane():
    """At 512 words, chip 3 stops while it lags 105 us: no hit of the others is lost, and without the rule 365 are.

    The lag leaves 59 us of buffer, less than the stale count's wait.
    """
    with_rule, sent, offered = run_lagging(model.RELEASE_2_2, 105.0, stop_us=500.0, end_us=900.0)
    without_rule, sent_without, _ = run_lagging(replace(model.RELEASE_2_2, full_buffer_stale=False), 105.0,
                                                stop_us=500.0, end_us=900.0)

    assert with_rule.alarm == [False, False, False, True]
    assert sent == offered and sum(with_rule.overflow) == 0
    assert without_rule.alarm == [False, False, False, True]
    assert [offered[lane] - sent_without[lane] for lane in range(3)] == without_rule.overflow[:3] == [365] * 3


# TIMEBASE writes

PERIOD_TICKS = model.SYNC_PERIOD_CYCLES * model.CORE_STEP / 65536.0


def write_behind_lag(build, step, lag_us, write_period, restart=True, periods=70):
    """A TIMEBASE write that moves core time by step ticks ahead of the launch of write_period.

    Core time before the write is the chips' true time. With restart the write follows the rule, and without
    it only the launches move, as in releases up to 2.1. Returns the loop, the records of run_lagged and the
    true time of the write.
    """
    chip = Chip(offset_ticks=4.0e8, ppm=30.0)
    history = build.history()
    loop = model.TrackLoop()
    pending = deque()
    records = []
    write_time = model.core_time(write_period * model.SYNC_PERIOD_CYCLES)
    for period in range(1, periods):
        request = model.core_time(period * model.SYNC_PERIOD_CYCLES)
        while pending and pending[0][0] <= request:
            records.append(deliver(loop, history, *pending.popleft()))
        if period == write_period and restart:
            history.time_base_write()
            loop.time_base_write()
        shift = step if period >= write_period else 0
        launch = history.launch(model.wrap(request + shift), loop.mark_request)
        true_time = launch.time - shift
        pending.append((true_time + lag_us * TICKS_PER_US, launch.time, chip.stamp(true_time)))
    return loop, records, write_time


def test_timebase_write_by_whole_periods_locks_on_the_new_time_base():
    """Writes of one to three periods and up to 800 ticks: every lane locks again on the new time base.

    Without the rule the markers pair with launches whole periods away, and the lane stays that many
    periods off with no miss.
    Checked by hand: a write that empties the history but leaves the loop locked fails, as the lane then
    loses its pairing first.
    """
    for build, lag in ((model.RELEASE_2_2, 0.0), (model.RELEASE_2_2, 100.0), (model.DEEP, 300.0)):
        bound = model.lock_bound_periods(build.mark_spacing) * PERIOD_TICKS + lag * TICKS_PER_US
        for periods, extra in ((1, 600), (2, -450), (3, -213)):
            step = round(periods * PERIOD_TICKS) + extra
            loop, records, write_time = write_behind_lag(build, step, lag, 30)
            old, old_records, _ = write_behind_lag(build, step, lag, 30, restart=False)

            after = [record for record in records if record[0] > write_time]
            assert loop.locked and loop.lost == 0
            assert first_lock(after) - write_time <= bound
            assert all(abs(error) < 64 for _, _, error in records[-10:])
            assert old.locked and old.lost == 0
            assert abs(old_records[-1][2] + periods * PERIOD_TICKS) < 64


def test_lane_acquiring_across_a_timebase_write_locks_on_the_new_time_base():
    """The marked launch comes before the write and its marker after it, at a lag of 100 us.

    The emptied history holds no marked launch for that marker, so the lane waits for the next mark.
    Without the rule it locks on the old launches, two periods off.
    Checked by hand: a history that keeps its launches across the write fails.
    """
    step = round(2 * PERIOD_TICKS) + 300
    bound = model.lock_bound_periods(model.RELEASE_2_2.mark_spacing) * PERIOD_TICKS + 100.0 * TICKS_PER_US
    loop, records, write_time = write_behind_lag(model.RELEASE_2_2, step, 100.0, 10)
    old, old_records, _ = write_behind_lag(model.RELEASE_2_2, step, 100.0, 10, restart=False)

    assert first_lock(records) > write_time
    assert first_lock(records) - write_time <= bound
    assert loop.locked and all(abs(error) < 64 for _, _, error in records[-10:])
    assert old.locked and abs(old_records[-1][2] + 2 * PERIOD_TICKS) < 64


def test_merge_forgets_last_sent_at_a_timebase_write():
    """After a write 7.87 ms back every lane joins with its first hit on the new time base.

    Without the rule a joining lane drops every hit that is not later than last_sent.
    Checked by hand: a write that keeps last_sent fails.
    """
    back = 1259200 * 16

    def run(rule):
        merge = model.RELEASE_2_2.merge()
        merge.locked = [True] * 4
        merge.update_states()
        sent = []
        for base in (2_000_000_000, 2_000_000_000 - back):
            for index in range(40):
                for lane in range(4):
                    merge.lane_input(lane, model.make_hit(index, lane, base + 1000 * index + 7 * lane, 0))
            for lane in range(4):
                merge.lane_input(lane, model.make_marker(base + 100_000))
            for _ in range(4 * 40 * model.CYCLES_PER_HIT + 100):
                word = merge.step()
                if word is not None:
                    sent.append(word)
            if rule:
                merge.time_base_write()
            merge.locked = [False] * 4
            merge.update_states()
            merge.locked = [True] * 4
            merge.update_states()
        return merge, sent

    merge, sent = run(True)
    old, old_sent = run(False)

    assert len(sent) == 320 and sum(merge.join_drops) == 0 and not any(merge.alarm)
    assert len(old_sent) == 160 and old.join_drops == [40] * 4
