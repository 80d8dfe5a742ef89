"""Reference model of the Spearmint-TSA data path, bit-accurate where the specification fixes widths."""

from collections import deque
from dataclasses import dataclass

# time in fine ticks (25 ns / 64), 36 bits, modular
TIME_BITS = 36
TIME_MASK = (1 << TIME_BITS) - 1
NOMINAL_PERIOD_TICKS = 91180
HALF_PERIOD_TICKS = NOMINAL_PERIOD_TICKS // 2
SYNC_PERIOD_CYCLES = 4096
CORE_STEP = 1458888
RATE_PER_TICK = 47104
MARK_DELAY_TICKS = 819
MARK_SPACING_PERIODS = 8
HISTORY_LENGTH = 8
ACQ_WINDOW_LOW = 410
ACQ_WINDOW_HIGH = 1229
BACKWARD_STEP_LIMIT = 255
LOST_MARKERS = 4
LAST_SENT_LIFETIME_PERIODS = 1 << 17

# word types
TYPE_HIT = 0b01
TYPE_MARKER = 0b10

# register defaults
DEFAULT_KP_SHIFT = 2
DEFAULT_KI_SHIFT = 13
DEFAULT_EDGE_SHIFT = 6
DEFAULT_RESIDUAL_LIMIT = 2048
DEFAULT_STALE_LIMIT = 3
DEFAULT_DISORDER_BOUND = 4096
DEFAULT_TIME_WINDOW = 1 << 21
SORT_DEPTH = 8
LANE_BUFFER_DEPTH = 512
CYCLES_PER_HIT = 8

# rates
CORE_MHZ = 115.0
PORT_WORDS_PER_US = 3.125
SYNC_PERIOD_US = SYNC_PERIOD_CYCLES / CORE_MHZ

# release 3.0, the deep build
DEEP_LANE_BUFFER_DEPTH = 1024
DEEP_HISTORY_LENGTH = 16
DEEP_MARK_SPACING_PERIODS = 16


# modular time arithmetic

def wrap(value):
    return value & TIME_MASK


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def time_difference(a, b):
    return to_signed(a - b, TIME_BITS)


def time_before(a, b):
    return (wrap(a - b) >> (TIME_BITS - 1)) == 1


def time_not_later(a, b):
    return not time_before(b, a)


def core_time(cycle, start=0):
    """Integer part of the 36.16 core time base after `cycle` core cycles."""
    return wrap(start + ((cycle * CORE_STEP) >> 16))


# words

def make_word(word_type, column, row, time, tot):
    return (
        (word_type & 0x3) << 62
        | (column & 0xFF) << 54
        | (row & 0xFF) << 46
        | wrap(time) << 10
        | (tot & 0x3FF)
    )


def make_hit(column, row, time, tot):
    return make_word(TYPE_HIT, column, row, time, tot)


def make_marker(stamp):
    return make_word(TYPE_MARKER, 0, 0, stamp, 0)


def word_type(word):
    return (word >> 62) & 0x3


def word_column(word):
    return (word >> 54) & 0xFF


def word_row(word):
    return (word >> 46) & 0xFF


def word_time(word):
    return (word >> 10) & TIME_MASK


def with_time(word, time):
    return (word & ~(TIME_MASK << 10)) | (wrap(time) << 10)


def with_lane(word, lane):
    return (word & ~(0x3 << 62)) | ((lane & 0x3) << 62)


# port framing

def word_to_nibbles(word):
    """Nibbles of one word as (nibble, valid) pairs, most significant first."""
    return [((word >> (60 - 4 * index)) & 0xF, index == 0) for index in range(16)]


class LaneReceiver:
    """Nibble framing of one hit port, one call per clk_rd cycle."""

    def __init__(self):
        self.count = 0
        self.shift = 0
        self.drops = 0

    def clock(self, nibble, valid, in_reset=False, fifo_full=False):
        if in_reset:
            # A word that starts while the receiver is in reset is refused and counted. A word cut
            # by the reset is lost uncounted, as are the words inside the hit FIFO.
            if valid:
                self.drops += 1
            self.count = 0
            self.shift = 0
            return None

        # a valid nibble always starts a word; a cut word is discarded and counted
        if valid:
            if self.count:
                self.drops += 1
            self.count = 1
            self.shift = nibble & 0xF
            return None

        if self.count == 0:
            return None

        self.shift = (self.shift << 4) | (nibble & 0xF)
        self.count += 1
        if self.count < 16:
            return None

        word = self.shift
        self.count = 0
        self.shift = 0
        if fifo_full:
            self.drops += 1
            return None
        return word


# correction

def correct(raw, offset, anchor, rate):
    """Corrected time of a raw stamp under one lane's estimates."""
    distance = saturate(time_difference(raw, anchor), 24)
    return wrap(raw + offset + ((distance * rate) >> 32))


def in_window(corrected, now, time_window):
    return abs(time_difference(corrected, now)) <= time_window


# launch history

@dataclass
class Launch:
    time: int
    marked: bool


class LaunchHistory:
    """The last `length` launch times, oldest first, and the spacing of marked launches."""

    def __init__(self, length=HISTORY_LENGTH, mark_spacing=MARK_SPACING_PERIODS, wait_after_reset=True):
        self.length = length
        self.mark_spacing = mark_spacing
        self.wait_after_reset = wait_after_reset
        self.reset()

    def reset(self):
        """A reset of the time base, which clears the history and restarts the sync schedule."""
        self.entries = deque(maxlen=self.length)
        # The reset counts as a mark, so the first mark comes mark_spacing periods later, after every marker
        # that a lagging chip still owes from before the reset. Releases up to 2.1 marked the first launch.
        self.periods_since_mark = 1 if self.wait_after_reset else self.mark_spacing

    def time_base_write(self):
        """A TIMEBASE write empties the history. The mark count runs on, so marks keep their spacing."""
        self.entries.clear()

    def launch(self, request_time, mark_request):
        marked = mark_request and self.periods_since_mark >= self.mark_spacing
        if marked:
            self.periods_since_mark = 0
        self.periods_since_mark += 1
        time = wrap(request_time + (MARK_DELAY_TICKS if marked else 0))
        self.entries.append(Launch(time, marked))
        return self.entries[-1]

    def nearest(self, corrected):
        best = None
        for entry in reversed(self.entries):
            distance = abs(time_difference(corrected, entry.time))
            if best is None or distance < best[0]:
                best = (distance, entry)
        return best

    def latest_marked(self):
        for index in range(len(self.entries) - 1, -1, -1):
            if self.entries[index].marked:
                return index
        return None


# tracking loop

ACQ0 = "ACQ0"
ACQ1 = "ACQ1"
LOCKED = "LOCKED"


class TrackLoop:
    """Offset and rate estimate of one lane."""

    def __init__(self, kp_shift=DEFAULT_KP_SHIFT, ki_shift=DEFAULT_KI_SHIFT,
                 edge_shift=DEFAULT_EDGE_SHIFT, residual_limit=DEFAULT_RESIDUAL_LIMIT):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.edge_shift = edge_shift
        self.residual_limit = residual_limit
        self.restart()
        self.unmatched = 0
        self.rejected = 0
        self.lost = 0
        self.last_residual = 0

    def restart(self):
        self.state = ACQ0
        self.offset = 0
        self.anchor = 0
        self.rate = 0
        self.edge_accumulator = 0
        self.previous_stamp = None
        self.marked_time = None
        self.marked_index = None
        self.misses = 0

    def time_base_write(self):
        """The restart at a TIMEBASE write. The previous stamp is the chip's own time, so it is kept."""
        previous = self.previous_stamp
        self.restart()
        self.previous_stamp = previous

    @property
    def locked(self):
        return self.state == LOCKED

    @property
    def mark_request(self):
        return self.state == ACQ0

    def correct(self, raw):
        return correct(raw, self.offset, self.anchor, self.rate)

    def edge_residuals(self, differences):
        """Edge residuals that reach this lane in one cycle (both are added)."""
        if self.state != LOCKED:
            return
        self.edge_accumulator = saturate(self.edge_accumulator + sum(differences), 16)

    def marker(self, stamp, corrected, history):
        """One marker of this lane, with its corrected time taken before the update."""
        if self.state == ACQ0:
            self._acquire_offset(stamp, history)
        elif self.state == ACQ1:
            self._acquire_rate(stamp, history)
        else:
            self._update(stamp, corrected, history)

    def marker_replaced(self):
        """A marker overwritten in the lane's one-entry slot before the engine took it."""
        self.unmatched += 1

    def _miss(self):
        # A locked lane whose markers stop pairing is handled as stale, so it acquires again.
        self.misses += 1
        if self.misses >= LOST_MARKERS:
            self.lost += 1
            self.restart()

    def _acquire_offset(self, stamp, history):
        previous = self.previous_stamp
        self.previous_stamp = stamp
        if previous is None:
            return
        stretch = time_difference(stamp, previous) - NOMINAL_PERIOD_TICKS
        if not ACQ_WINDOW_LOW < stretch < ACQ_WINDOW_HIGH:
            return
        index = history.latest_marked()
        if index is None:
            return
        self.marked_time = history.entries[index].time
        self.offset = wrap(self.marked_time - stamp)
        self.anchor = stamp
        self.rate = 0
        self.state = ACQ1

    def _acquire_rate(self, stamp, history):
        following = None
        for position, entry in enumerate(history.entries):
            if entry.time == self.marked_time and entry.marked and position + 1 < len(history.entries):
                following = history.entries[position + 1].time
        if following is None:
            self.restart()
            return
        launch_interval = time_difference(following, self.marked_time)
        stamp_interval = time_difference(stamp, self.anchor)
        spacing = launch_interval - stamp_interval
        if not -256 <= spacing <= 255:
            # a marker lost between the two acquisition markers: wait for a marked launch again
            self.state = ACQ0
            self.previous_stamp = stamp
            return
        self.rate = saturate(spacing * RATE_PER_TICK, 24)
        self.offset = wrap(following - stamp)
        self.anchor = stamp
        self.state = LOCKED
        self.edge_accumulator = 0

    def _update(self, stamp, corrected, history):
        nearest = history.nearest(corrected)
        if nearest is None or nearest[0] > HALF_PERIOD_TICKS:
            self.unmatched += 1
            self._miss()
            return

        error = time_difference(corrected, nearest[1].time) + (self.edge_accumulator >> self.edge_shift)
        self.edge_accumulator = 0
        self.last_residual = saturate(error, 16)
        if abs(error) > self.residual_limit:
            self.rejected += 1
            self._miss()
            return

        self.misses = 0
        offset_step = -(error >> self.kp_shift)
        rate = self.rate - (error << self.ki_shift)
        base = wrap(corrected - stamp)
        if offset_step >= 0:
            self.offset = wrap(base + offset_step)
        else:
            # A backward step becomes a rate change spread over one period.
            self.offset = base
            rate -= min(-offset_step, BACKWARD_STEP_LIMIT) * RATE_PER_TICK
        self.rate = saturate(rate, 24)
        self.anchor = stamp


def loop_matrix(kp_shift=DEFAULT_KP_SHIFT, ki_shift=DEFAULT_KI_SHIFT):
    """State matrix of the linear loop per sync period, state (offset error, rate error in ticks per period)."""
    kp = 2.0 ** -kp_shift
    ki = (2.0 ** ki_shift) * NOMINAL_PERIOD_TICKS / 2.0 ** 32
    return [[1.0 - kp, 1.0 - kp], [-ki, 1.0 - ki]]


def loop_roots(kp_shift=DEFAULT_KP_SHIFT, ki_shift=DEFAULT_KI_SHIFT):
    """Characteristic roots of the linear loop, z^2 - (2 - Kp - Ki) z + (1 - Kp)."""
    kp = 2.0 ** -kp_shift
    ki = (2.0 ** ki_shift) * NOMINAL_PERIOD_TICKS / 2.0 ** 32
    trace = 2.0 - kp - ki
    determinant = 1.0 - kp
    discriminant = complex(trace * trace - 4.0 * determinant)
    root = discriminant ** 0.5
    return ((trace + root) / 2.0, (trace - root) / 2.0)


# sorter

class HitSorter:
    """One lane's sorter, one step per core cycle."""

    def __init__(self, depth=SORT_DEPTH, disorder_bound=DEFAULT_DISORDER_BOUND):
        self.depth = depth
        self.disorder_bound = disorder_bound
        self.entries = []
        self.newest = None
        self.last_released = None
        self.late = 0
        self.flushed = 0

    def _insert(self, word):
        time = word_time(word)
        position = len(self.entries)
        for index, entry in enumerate(self.entries):
            if time_before(time, word_time(entry)):
                position = index
                break
        self.entries.insert(position, word)

    def _release(self):
        word = self.entries.pop(0)
        self.last_released = word_time(word)
        return word

    def step(self, word=None):
        """Accept at most one word and return the released word, if any."""
        if word is not None:
            time = word_time(word)
            if self.last_released is not None and time_before(time, self.last_released):
                self.late += 1
                word = None
            else:
                if self.newest is None or time_before(self.newest, time):
                    self.newest = time
                if len(self.entries) == self.depth:
                    self._insert(word)
                    return self._release()
                self._insert(word)

        if self.entries and self.newest is not None:
            limit = wrap(self.newest - self.disorder_bound)
            if time_before(word_time(self.entries[0]), limit):
                return self._release()
        return None

    def flush(self):
        self.flushed += len(self.entries)
        self.entries = []


# merge

OUT = "OUT"
JOINING = "JOINING"
JOINED = "JOINED"


class LaneBuffer:
    def __init__(self):
        self.words = deque()
        self.horizon = 0
        self.horizon_valid = False
        self.advanced = False
        self.advanced_in_cycle = False
        self.stale_periods = 0

    @property
    def empty(self):
        return not self.words


class HitMerge:
    """Four lane buffers and the merge, one step per core cycle."""

    def __init__(self, lanes=4, stale_limit=DEFAULT_STALE_LIMIT, depth=LANE_BUFFER_DEPTH,
                 full_buffer_stale=True):
        self.depth = depth
        self.full_buffer_stale = full_buffer_stale
        self.lanes = [LaneBuffer() for _ in range(lanes)]
        self.state = [OUT] * lanes
        self.enable = [True] * lanes
        self.locked = [False] * lanes
        self.stale_limit = min(max(stale_limit, 1), 3)
        self.last_sent = 0
        self.last_sent_valid = False
        self.periods_without_send = 0
        self.cooldown = 0
        self.alarm = [False] * lanes
        self.restart = [False] * lanes
        self.join_drops = [0] * lanes
        self.flushed = [0] * lanes
        self.overflow = [0] * lanes
        self.peak_words = [0] * lanes
        self.sent = 0

    def active(self, lane):
        return self.state[lane] in (JOINING, JOINED)

    def _leave(self, lane):
        buffer = self.lanes[lane]
        self.flushed[lane] += len(buffer.words)
        self.lanes[lane] = LaneBuffer()
        self.state[lane] = OUT

    def time_base_write(self):
        """Every active lane leaves, and last_sent is forgotten. The loops restart, so the caller clears locked."""
        for lane in range(len(self.lanes)):
            if self.active(lane):
                self._leave(lane)
        self.last_sent_valid = False
        self.periods_without_send = 0

    def update_states(self):
        for lane in range(len(self.lanes)):
            wanted = self.enable[lane] and self.locked[lane]
            if self.state[lane] == OUT and wanted:
                self.state[lane] = JOINING
                self.lanes[lane] = LaneBuffer()
            elif self.state[lane] != OUT and not wanted:
                self._leave(lane)

    def lane_input(self, lane, word):
        """A word released by the lane's sorter (a marker or a hit)."""
        buffer = self.lanes[lane]
        time = word_time(word)
        if self.state[lane] == OUT:
            if word_type(word) == TYPE_HIT:
                self.flushed[lane] += 1
            return
        buffer.horizon = time
        buffer.horizon_valid = True
        buffer.advanced = True
        buffer.advanced_in_cycle = True
        buffer.stale_periods = 0
        if word_type(word) != TYPE_HIT:
            return
        if self.state[lane] == JOINING:
            if self.last_sent_valid and not time_before(self.last_sent, time):
                self.join_drops[lane] += 1
                return
            self.state[lane] = JOINED
        if len(buffer.words) >= self.depth:
            # The chip's sorter holds and the shared correction lane stalls, so the hits are lost at the
            # hit FIFOs. The model counts them against the lane whose buffer was full.
            self.overflow[lane] += 1
            return
        buffer.words.append(with_lane(word, lane))
        self.peak_words[lane] = max(self.peak_words[lane], len(buffer.words))

    def period_tick(self):
        """The period tick, called after the cycle's lane inputs and before its step."""
        self.periods_without_send += 1
        if self.periods_without_send >= LAST_SENT_LIFETIME_PERIODS:
            self.last_sent_valid = False
        for lane, buffer in enumerate(self.lanes):
            if not self.active(lane) or buffer.advanced_in_cycle:
                continue
            buffer.stale_periods += 1
            # A markers-only lane can see two ticks between advances, and three from its join to its first
            # advance, when its markers arrive near a tick. The count allows it one and two ticks more.
            limit = self.stale_limit + (2 if buffer.advanced else 3)
            if buffer.stale_periods >= limit:
                self._go_stale(lane)

    def _go_stale(self, lane):
        self._leave(lane)
        self.alarm[lane] = True
        self.restart[lane] = True
        self.locked[lane] = False

    def lose_pairing(self, lane):
        """The update engine found the lane's pairing lost, which is handled as stale."""
        self._go_stale(lane)

    def waited_on(self, lane):
        """Empty active lanes whose horizon holds back the head of `lane`."""
        head = word_time(self.lanes[lane].words[0])
        return [other for other, buffer in enumerate(self.lanes)
                if other != lane and self.active(other) and not buffer.words
                and not (buffer.horizon_valid and not time_before(buffer.horizon, head))]

    def _stale_behind_full_buffer(self):
        for lane, buffer in enumerate(self.lanes):
            if self.active(lane) and len(buffer.words) >= self.depth:
                for other in self.waited_on(lane):
                    self._go_stale(other)

    def _may_emit(self, lane):
        head = word_time(self.lanes[lane].words[0])
        for other, buffer in enumerate(self.lanes):
            if other == lane or not self.active(other):
                continue
            if buffer.words:
                other_head = word_time(buffer.words[0])
                if time_before(other_head, head):
                    return False
                if other_head == head and other < lane:
                    return False
            elif not (buffer.horizon_valid and not time_before(buffer.horizon, head)):
                return False
        return True

    def step(self):
        """One core cycle: returns the output hit word sent in it, if any."""
        for buffer in self.lanes:
            buffer.advanced_in_cycle = False
        if self.full_buffer_stale:
            self._stale_behind_full_buffer()
        if self.cooldown:
            self.cooldown -= 1
            return None
        for lane, buffer in enumerate(self.lanes):
            if self.active(lane) and buffer.words and self._may_emit(lane):
                word = buffer.words.popleft()
                self.last_sent = word_time(word)
                self.last_sent_valid = True
                self.periods_without_send = 0
                self.sent += 1
                self.cooldown = CYCLES_PER_HIT - 1
                return word
        return None


# builds

@dataclass(frozen=True)
class Build:
    """Lane depth, history, mark spacing, and the two fixes that releases up to 2.1 lack."""

    lane_depth: int = LANE_BUFFER_DEPTH
    history_length: int = HISTORY_LENGTH
    mark_spacing: int = MARK_SPACING_PERIODS
    mark_wait_after_reset: bool = True
    full_buffer_stale: bool = True

    def history(self):
        return LaunchHistory(self.history_length, self.mark_spacing, self.mark_wait_after_reset)

    def merge(self, lanes=4, stale_limit=DEFAULT_STALE_LIMIT):
        return HitMerge(lanes, stale_limit, self.lane_depth, self.full_buffer_stale)


RELEASE_2_2 = Build()
DEEP = Build(DEEP_LANE_BUFFER_DEPTH, DEEP_HISTORY_LENGTH, DEEP_MARK_SPACING_PERIODS)


# lag budget

def lag_held_us(depth):
    """Lag that one lane buffer absorbs at the full port rate."""
    return depth / PORT_WORDS_PER_US


def words_for_lag(lag_us):
    return int(lag_us * PORT_WORDS_PER_US)


def stale_wait_us(stale_limit=DEFAULT_STALE_LIMIT):
    """Longest wait of the merge behind a chip that stops: its horizon's period and the stale count."""
    return (1 + min(max(stale_limit, 1), 3) + 2) * SYNC_PERIOD_US


def stopped_lag_tolerance_us(depth, stale_limit=DEFAULT_STALE_LIMIT, full_buffer_stale=True):
    """Largest lag at which a chip may stop without a hit of the other lanes being lost."""
    if full_buffer_stale:
        return lag_held_us(depth)
    return max(0.0, lag_held_us(depth) - stale_wait_us(stale_limit))


def lock_bound_periods(mark_spacing):
    """Sync periods from ACQ0 to lock, the chip's own lag aside."""
    return mark_spacing + 2


# output framing

def output_words(word):
    """The four 16-bit port words of one hit, most significant first, as (data, out_valid)."""
    return [((word >> (48 - 16 * index)) & 0xFFFF, index == 0) for index in range(4)]


def frame_output(words):
    """Reassemble hits from a port word stream, starting at any word with out_valid."""
    hits = []
    current = None
    count = 0
    for data, valid in words:
        if valid:
            current = data
            count = 1
        elif current is not None:
            current = (current << 16) | data
            count += 1
        if current is not None and count == 4:
            hits.append(current)
            current = None
            count = 0
    return hits
