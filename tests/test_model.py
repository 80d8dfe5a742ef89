"""Tests of the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import spearmint_model as model  # noqa: E402

TICKS_PER_SECOND = 1e9 / 0.390625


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


def run_merge(arrivals, cycles):
    merge = model.HitMerge()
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
    """A lane silent for three periods leaves, and on rejoining drops words not later than the last sent.

    Checked by hand: a marker on lane 1 in the second period keeps it in and fails the alarm assertion.
    """
    merge = model.HitMerge(stale_limit=3)
    merge.locked = [True, True, False, False]
    merge.update_states()
    for period in range(1, 4):
        merge.lane_input(0, model.make_hit(0, 0, period * 1000, 0))
        merge.lane_input(0, model.make_marker(period * 1000 + 1))
        merge.period_tick()
        for _ in range(16):
            merge.step()

    assert merge.alarm[1] and merge.restart[1] and merge.state[1] == model.OUT

    merge.locked[1] = True
    merge.update_states()
    merge.lane_input(1, model.make_hit(0, 0, 500, 0))
    merge.lane_input(1, model.make_hit(0, 0, 5000, 0))

    assert merge.join_drops[1] == 1
    assert merge.state[1] == model.JOINED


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
