"""Reference model of Selkirk-CTR in tag time.

The model never counts core cycles. Host commands and tag-time entries are
applied in the order in which the bench guarantees them to take effect.
Where the block may legally take either order, the model raises ModelError
rather than pick one.
"""

from dataclasses import dataclass, field, replace
import heapq

MASK32 = (1 << 32) - 1
HALF_RANGE = 1 << 31
LAG_COUNT = 24
MARKER_IDLE = 16
BIN_MAX = 0xFFFF
BINS = 2048
CODE_WORDS = 512
RATE_MAX = (1 << 24) - 1
PERIOD_MIN = 1 << 18
WINDOW_MIN = 1 << 19
CYCLE_MASK = (1 << 24) - 1

# The block broadcasts an epoch some core cycles after the activation that
# completes it, so a quadrant whose next entry comes within this many tdc
# cycles of an overwritten pending epoch may have activated it first.
OVERWRITE_GUARD = 256
# A quadrant's first tag after a FIFO clear within this many tdc cycles of the
# stream's start may reach the core before or after the top decides, and the
# two orders bin it differently.
DECISION_GUARD = 64

FREEZE = 1
THAW = 2

ID_VALUE = 0x5E1C0001

# packet types
REG_WRITE = 0x01
REG_READ = 0x02
CORE_RESET = 0x10
TDC_RESET = 0x11
CLOCK_SELECT = 0x12
DUMP = 0x20
READ_DATA = 0x82
TELEMETRY = 0x90
SEARCH_RESULT = 0xA0
ERROR = 0xE0

ERR_FORMAT = 1
ERR_CODE_REFUSED = 2
ERR_DUMP_REFUSED = 3
ERR_SEARCH_BUSY = 4
ERR_UNMAPPED = 5

# top register offsets
R_ID = 0x000
R_CTRL = 0x001
R_EPOCH_PERIOD = 0x002
R_EPOCH_TIME0 = 0x003
R_PHASE0 = 0x004
R_RATE0 = 0x005
R_DLL_GAIN = 0x006
R_DLL_SPACING = 0x007
R_POISSON_W = 0x008
R_STATUS = 0x009
R_STATUS_CLEAR = 0x00A
R_EPOCH_NUM = 0x00B
R_RATE = 0x00C
R_PHASE = 0x00D
R_SEARCH_START = 0x00E
R_SEARCH_SPAN = 0x00F
R_TELEM_LOST = 0x010
R_FOLD = 0x400
R_SUM = 0x800

# quadrant register offsets
Q_CODE = 0x000
Q_QCTRL = 0x200
Q_QSTATUS = 0x201
Q_QSTATUS_CLEAR = 0x202
Q_PROCESSED = 0x203
Q_DROPPED = 0x204
Q_UNBINNED = 0x205
Q_NOEPOCH = 0x206
Q_SNAP_COUNT = 0x207
Q_LAST_TIME = 0x208
Q_OCCUPIED = 0x209
Q_POPPED = 0x20A
Q_LAG_SNAP = 0x220

TARGET_ALL = 15


class ModelError(Exception):
    """Raised when a scenario leaves the range in which results are defined."""


def header(kind, length, argument=0):
    return (kind << 24) | (length << 16) | (argument & 0xFFFF)


def time_reached(t, ref):
    return ((t - ref) & MASK32) < HALF_RANGE


def to_signed32(x):
    x &= MASK32
    return x - (1 << 32) if x & (1 << 31) else x


def trunc_div(num, den):
    q = abs(num) // abs(den)
    return q if (num >= 0) == (den > 0) else -q


def clamp(x, low, high):
    return max(low, min(high, x))


def rate_advance(rate, period):
    return ((rate * period) >> 15) & MASK32


def map_phase(t, epoch):
    """Half-chip index of tag time t under an epoch, and the EPOCH_LATE case."""
    d = (t - epoch.time) & MASK32
    late = d >= (1 << 24)
    p = (d & 0xFFFFFF) * epoch.rate
    h = (epoch.phase + ((p >> 15) & MASK32)) & MASK32
    return h >> 17, late


def code_chip(code_words, chip):
    word = code_words[(chip >> 5) & (CODE_WORDS - 1)]
    if word is None:
        raise ModelError(f"code word {chip >> 5} used before it was written")
    return (word >> (chip & 31)) & 1


def discriminator(sums, spacing, poisson_w, lag_count=LAG_COUNT):
    """Early, late, floor and D from the lag sums."""
    m = lag_count // 2
    s = spacing if 1 <= spacing <= m - 1 else 1
    early = sums[m - s]
    late = sums[m + s]
    floor = (sums[0] + sums[lag_count - 1]) >> 1
    num = late - early
    den = early + late - 2 * floor + poisson_w
    if den < 1:
        den = 1
    d = clamp(trunc_div(num * 4096, den), -32768, 32767)
    return early, late, floor, d


def loop_terms(d, gain, loop_on):
    if not loop_on:
        return 0, 0
    kp = gain & 0xF
    ki = (gain >> 4) & 0xF
    return (d << kp) & MASK32, d >> ki


def search(summed, fold, start, span):
    """Best correlation offset; the first in search order wins a tie."""
    best_offset, best_value = None, -1
    for i in range(span):
        offset = (start + i) % BINS
        value = 0
        for b in range(BINS):
            h = summed[b]
            if h:
                value += h * fold[(b + offset) % BINS]
        if value > best_value:
            best_offset, best_value = offset, value
    return best_offset, best_value


def first_mismatch(expected, observed):
    """First difference between two packet lists, or None when they agree."""
    for i, (want, got) in enumerate(zip(expected, observed)):
        if len(want) != len(got):
            return f"packet {i}: {len(got)} words, expected {len(want)}"
        for w, (a, b) in enumerate(zip(want, got)):
            if a != b:
                return f"packet {i} word {w}: {b:#010x}, expected {a:#010x}"
    if len(expected) != len(observed):
        return f"{len(observed)} packets, expected {len(expected)}"
    return None


@dataclass
class Epoch:
    number: int
    time: int
    phase: int
    rate: int
    flags: int = 0
    mask: int = 0xF
    period: int = PERIOD_MIN


@dataclass
class Quadrant:
    index: int
    lag_count: int = LAG_COUNT
    code: list = field(default_factory=lambda: [None] * CODE_WORDS)
    processed: int = 0
    dropped: int = 0

    def __post_init__(self):
        self.reset_core()

    def reset_core(self):
        self.track = False
        self.current = None
        self.pending = None
        self.lags = [0] * self.lag_count
        self.snapshot = [0] * self.lag_count
        self.hist = [0] * BINS
        self.binning = True
        self.unbinned = 0
        self.noepoch = 0
        self.snap_count = 0
        self.popped = 0
        self.last_time = 0
        self.hist_overflow = False
        self.bin_overflow = False
        self.epoch_late = False
        self.code_refused = False
        self.seen_tag = False
        self.freeze_number = None
        self.pending_freeze = None
        self.held = False
        self.first_tag_time = None
        self.overwritten = None
        self.frozen_time = None
        self.silent = True
        self.chips_used = set()

    def clear_fifo(self, time):
        if not self.frozen:
            self.frozen_time = time
        self.silent = True

    @property
    def frozen(self):
        """Binning stopped by a FREEZE epoch, or no tag popped since the FIFO was cleared."""
        return not self.binning or self.silent

    @property
    def frozen_known(self):
        """False once a quadrant held for a stream pops a tag before it activates a FREEZE or THAW.

        The stream keeps such a quadrant frozen until the cycle after its last
        read, which the model cannot place in tag time.
        """
        return not (self.held and not self.silent)

    def qstatus(self):
        return (int(self.hist_overflow) | int(self.epoch_late) << 1
                | int(self.code_refused) << 2 | int(self.frozen) << 3
                | int(self.seen_tag) << 4)

    def broadcast(self, epoch, cycle=None):
        if self.pending is not None and cycle is not None:
            self.overwritten = cycle
        # interface specification, Activation: flags carried over
        freeze = epoch.number if epoch.flags & FREEZE else None
        if self.pending is not None and not epoch.flags & (FREEZE | THAW):
            carried = self.pending.flags & (FREEZE | THAW)
            if carried:
                epoch = replace(epoch, flags=epoch.flags | carried)
            freeze = self.pending_freeze
        self.pending = epoch
        self.pending_freeze = freeze

    def pop(self, t, marker):
        """One FIFO entry in tag time; returns True on an epoch activation."""
        frozen = self.frozen
        activated = self.activate(t)
        self.popped += 1
        self.last_time = t & MASK32
        if not marker:
            self.processed += 1
            self.seen_tag = True
            if self.silent:
                self.first_tag_time = t
            self.silent = False
            self.count(t)
        if self.frozen != frozen:
            self.frozen_time = t
        return activated

    def activate(self, t):
        activated = False
        if self.pending is not None and time_reached(t, self.pending.time):
            self.snapshot = self.lags
            self.lags = [0] * self.lag_count
            self.current = self.pending
            self.pending = None
            if self.current.flags & FREEZE:
                self.binning = False
                self.freeze_number = self.pending_freeze
            if self.current.flags & THAW:
                self.binning = True
            # interface specification, Histogram: a held quadrant bins again at THAW
            if self.current.flags:
                self.held = False
            self.snap_count += 1
            activated = True
        return activated

    def count(self, t):
        """Maps a tag under the current epoch into the lag counters and the histogram."""
        if self.current is None:
            self.noepoch += 1
            return
        hc, late = map_phase(t, self.current)
        if late:
            self.epoch_late = True
        if not self.binning:
            self.unbinned += 1
        if self.track:
            half = self.lag_count // 2
            for j in range(self.lag_count):
                chip = ((hc + j - half) % 32768) >> 1
                self.chips_used.add(chip)
                if code_chip(self.code, chip):
                    self.lags[j] += 1
            if self.binning:
                b = hc % BINS
                if self.hist[b] == BIN_MAX:
                    self.hist_overflow = True
                    self.bin_overflow = True
                else:
                    self.hist[b] += 1

    def read(self, offset):
        """Register read; None for an unmapped offset."""
        if offset < 0x200:
            return 0 if self.track else (self.code[offset] or 0)
        table = {
            Q_QCTRL: int(self.track),
            Q_QSTATUS: self.qstatus(),
            Q_PROCESSED: self.processed,
            Q_DROPPED: self.dropped,
            Q_UNBINNED: self.unbinned,
            Q_NOEPOCH: self.noepoch,
            Q_SNAP_COUNT: self.snap_count,
            Q_LAST_TIME: self.last_time,
            Q_OCCUPIED: self.popped,
            Q_POPPED: self.popped,
        }
        if offset in table:
            return table[offset] & MASK32
        if Q_LAG_SNAP <= offset < Q_LAG_SNAP + self.lag_count:
            return self.snapshot[offset - Q_LAG_SNAP]
        return None

    def write(self, offset, data):
        """Register write; returns an error code or None."""
        if offset < 0x200:
            if self.track:
                self.code_refused = True
                return ERR_CODE_REFUSED
            self.code[offset] = data & MASK32
            return None
        if offset == Q_QCTRL:
            self.track = bool(data & 1)
            return None
        if offset == Q_QSTATUS_CLEAR:
            if data & 1:
                self.hist_overflow = False
            if data & 2:
                self.epoch_late = False
            if data & 4:
                self.code_refused = False
            return None
        if offset in (Q_QSTATUS, Q_PROCESSED, Q_DROPPED, Q_UNBINNED, Q_NOEPOCH,
                      Q_SNAP_COUNT, Q_LAST_TIME, Q_OCCUPIED, Q_POPPED):
            return None
        if Q_LAG_SNAP <= offset < Q_LAG_SNAP + self.lag_count:
            return None
        return ERR_UNMAPPED


class CtrModel:
    """Whole block: four quadrants, NCO, DLL, dump and search, packets."""

    def __init__(self, lag_count=LAG_COUNT):
        self.lag_count = lag_count
        self.quads = [Quadrant(q, lag_count) for q in range(4)]
        self.fold = [None] * BINS
        self.sum_rows = [None] * (BINS // 4)
        self.nav_selected = False
        self.telemetry = []
        self.search_results = []
        self.broadcast_times = []
        # set where the bench checks only what core timing cannot move, so the guards
        # against a first tag that races the stream's decision are off
        self.loose = False
        self.reset_core()

    # resets

    def power_on_reset(self):
        for quad in self.quads:
            quad.processed = 0
            quad.dropped = 0
        self.nav_selected = False
        self.reset_core()

    def reset_core(self):
        for quad in self.quads:
            quad.reset_core()
        self.ctrl = 0xF0
        self.period_reg = 0
        self.time0 = 0
        self.phase0 = 0
        self.rate0 = 0
        self.gain = 0
        self.spacing = 1
        self.poisson_w = 0
        self.search_start = 0
        self.search_span = 2048
        self.telem_lost = 0
        self.running = False
        self.last = None
        self.epochs = {}
        self.undelivered = []
        self.undelivered_cycle = None
        self.now = None
        self.dump = None
        self.dump_busy = False
        self.freeze_armed = None
        self.thaw_armed = []

    # registers

    @property
    def period(self):
        return max(self.period_reg & 0xFFFFFF, PERIOD_MIN)

    @property
    def mask(self):
        return (self.ctrl >> 4) & 0xF

    def unmasked_at(self, number):
        """Quadrants unmasked at an epoch: CTRL[7:4] as it stood when the epoch was broadcast."""
        mask = self.epochs[number].mask
        return [q for q in range(4) if mask >> q & 1]

    def status(self):
        pending = self.dump_busy and not self.dump["streamed"]
        searching = self.dump_busy and self.dump["streamed"]
        return int(self.nav_selected) | int(searching) << 3 | int(pending) << 4

    def top_read(self, offset):
        if R_FOLD <= offset < R_FOLD + 512:
            if self.dump_busy:
                return None, ERR_SEARCH_BUSY
            entries = self.fold[4 * (offset - R_FOLD):4 * (offset - R_FOLD) + 4]
            return sum((e or 0) << (8 * i) for i, e in enumerate(entries)), None
        if R_SUM <= offset < R_SUM + 1024:
            if self.dump_busy:
                return None, ERR_SEARCH_BUSY
            row = self.sum_rows[(offset - R_SUM) >> 1]
            if row is None:
                raise ModelError("SUM read before any dump")
            return (row >> (32 * ((offset - R_SUM) & 1))) & MASK32, None
        table = {
            R_ID: ID_VALUE,
            R_CTRL: self.ctrl & 0xF3,
            R_EPOCH_PERIOD: self.period,
            R_EPOCH_TIME0: self.time0,
            R_PHASE0: self.phase0,
            R_RATE0: self.rate0,
            R_DLL_GAIN: self.gain,
            R_DLL_SPACING: self.spacing,
            R_POISSON_W: self.poisson_w,
            R_STATUS: self.status(),
            R_EPOCH_NUM: self.last.number if self.last else 0,
            R_RATE: self.last.rate if self.last else 0,
            R_PHASE: self.last.phase if self.last else 0,
            R_SEARCH_START: self.search_start,
            R_SEARCH_SPAN: self.search_span,
            R_TELEM_LOST: self.telem_lost,
        }
        if offset in table:
            return table[offset] & MASK32, None
        return None, ERR_UNMAPPED

    def top_write(self, offset, data):
        data &= MASK32
        if R_FOLD <= offset < R_FOLD + 512:
            if self.dump_busy:
                return ERR_SEARCH_BUSY
            for i in range(4):
                self.fold[4 * (offset - R_FOLD) + i] = (data >> (8 * i)) & 0xFF
            return None
        if offset == R_CTRL:
            was_running = self.ctrl & 1
            self.ctrl = data & 0xF3
            if data & 1 and not was_running:
                self.start_nco()
            elif not data & 1:
                self.running = False
            return None
        fields = {
            R_EPOCH_PERIOD: ("period_reg", 0xFFFFFF),
            R_EPOCH_TIME0: ("time0", MASK32),
            R_PHASE0: ("phase0", MASK32),
            R_RATE0: ("rate0", 0xFFFFFF),
            R_DLL_GAIN: ("gain", 0xFF),
            R_DLL_SPACING: ("spacing", 0xF),
            R_POISSON_W: ("poisson_w", 0xFFFF),
            R_SEARCH_START: ("search_start", 0x7FF),
            R_SEARCH_SPAN: ("search_span", 0xFFF),
        }
        if offset in fields:
            name, width = fields[offset]
            setattr(self, name, data & width)
            return None
        if offset in (R_ID, R_STATUS, R_EPOCH_NUM, R_RATE, R_PHASE, R_TELEM_LOST,
                      R_STATUS_CLEAR) or R_SUM <= offset < R_SUM + 1024:
            return None
        return ERR_UNMAPPED

    def reg_read(self, address):
        """Response packets of a REG_READ, in order."""
        target, offset = (address >> 12) & 0xF, address & 0xFFF
        error = None
        if target == 0:
            data, error = self.top_read(offset)
        elif 1 <= target <= 4:
            data = self.quads[target - 1].read(offset) if offset < 0x400 else None
            if data is None:
                error = ERR_UNMAPPED
        else:
            data, error = None, ERR_UNMAPPED
        packets = []
        if error is not None:
            packets.append([header(ERROR, 1), error])
        packets.append([header(READ_DATA, 2), address & MASK32, (data or 0) & MASK32])
        return packets

    def reg_write(self, address, data):
        """Response packets of a REG_WRITE (only errors answer a write)."""
        target, offset = (address >> 12) & 0xF, address & 0xFFF
        if target == 0:
            error = self.top_write(offset, data)
        elif 1 <= target <= 4 or target == TARGET_ALL:
            if offset >= 0x400:
                error = ERR_UNMAPPED
            else:
                quads = self.quads if target == TARGET_ALL else [self.quads[target - 1]]
                errors = [quad.write(offset, data) for quad in quads]
                error = next((e for e in errors if e is not None), None)
        else:
            error = ERR_UNMAPPED
        return [] if error is None else [[header(ERROR, 1), error]]

    def clock_select(self, nav):
        self.nav_selected = bool(nav)

    def request_dump(self, e1, e2):
        e1 &= MASK32
        e2 &= MASK32
        last = self.last.number if self.last else 0
        # interface specification, Dump and coarse search: no E1 up to an armed E2 (1.3)
        refused = (self.dump_busy or e1 <= last or e2 <= e1
                   or (e2 - e1) * self.period < WINDOW_MIN
                   or any(e1 <= thaw for thaw in self.thaw_armed))
        if refused:
            return [[header(ERROR, 1), ERR_DUMP_REFUSED]]
        self.dump = {"e1": e1, "e2": e2, "streamed": False}
        self.dump_busy = True
        self.freeze_armed = e1
        self.thaw_armed.append(e2)
        self.check_stream()
        return []

    # resets that clear the FIFO pointers

    def tdc_reset(self, time):
        self.now = time
        for quad in self.quads:
            quad.clear_fifo(time)
        self.check_stream()

    def core_reset(self, time):
        self.reset_core()
        for quad in self.quads:
            quad.frozen_time = time

    # NCO and DLL

    def start_nco(self):
        self.running = True
        self.epochs = {}
        epoch = Epoch(0, self.time0, self.phase0, self.rate0 & 0xFFFFFF,
                      self.flags_for(0), self.mask, self.period)
        self.broadcast(epoch, deferred=False)

    def flags_for(self, number):
        """FREEZE and THAW stay armed until an epoch of their number is broadcast, also
        across a stop and restart of the NCO."""
        flags = 0
        if number == self.freeze_armed:
            flags |= FREEZE
        if number in self.thaw_armed:
            flags |= THAW
        return flags

    def broadcast(self, epoch, deferred=True):
        """An epoch computed on an activation reaches the quadrants after that tag cycle."""
        if epoch.flags & FREEZE:
            self.freeze_armed = None
        if epoch.flags & THAW:
            self.thaw_armed.remove(epoch.number)
        self.last = epoch
        self.epochs[epoch.number] = epoch
        if not deferred:
            for quad in self.quads:
                quad.broadcast(epoch)
            return
        self.broadcast_times.append(self.now)
        self.undelivered.append(epoch)
        self.undelivered_cycle = self.now >> 8

    def deliver(self):
        for epoch in self.undelivered:
            for quad in self.quads:
                quad.broadcast(epoch, self.undelivered_cycle)
        self.undelivered = []

    def next_epoch(self):
        k = self.last.number
        # interface specification, Delay-lock loop and NCO: P as at the broadcast of epoch k (1.3)
        p = self.last.period
        if k == 0:
            epoch = Epoch(1, (self.last.time + p) & MASK32,
                          (self.last.phase + rate_advance(self.last.rate, p)) & MASK32,
                          self.last.rate, self.flags_for(1), self.mask, self.period)
            self.broadcast(epoch)
            return
        sums = [sum(self.quads[q].snapshot[j] for q in self.unmasked_at(k - 1))
                for j in range(self.lag_count)]
        early, late, floor, d = discriminator(sums, self.spacing, self.poisson_w,
                                              self.lag_count)
        a, b = loop_terms(d, self.gain, self.ctrl & 2)
        r = self.last.rate
        epoch = Epoch(k + 1, (self.last.time + p) & MASK32,
                      (self.last.phase + rate_advance(r, p) + a) & MASK32,
                      clamp(r + b, 0, RATE_MAX), self.flags_for(k + 1), self.mask, self.period)
        self.broadcast(epoch)
        self.telemetry.append([header(TELEMETRY, 8), epoch.number & MASK32, early, late,
                               floor, d & MASK32, epoch.rate, epoch.phase, epoch.time])

    # tag time

    def pop(self, q, t, marker):
        cycle = t >> 8
        if self.undelivered and cycle != self.undelivered_cycle:
            self.deliver()
        quad = self.quads[q]
        if quad.overwritten is not None:
            if ((cycle - quad.overwritten) & CYCLE_MASK) < OVERWRITE_GUARD:
                raise ModelError(f"quadrant {q} entry at {t:#010x} comes just after a broadcast "
                                 f"overwrote its pending epoch, which it may have activated first")
            quad.overwritten = None
        # interface specification, Dump and coarse search: no binning in a held quadrant
        stream = self.dump.get("stream_time") if self.dump is not None else None
        near = (quad.held and quad.silent and not marker and stream is not None
                and ((cycle - (stream >> 8)) & CYCLE_MASK) < DECISION_GUARD)
        self.now = t
        activated = quad.pop(t, marker)
        if near and quad.held and quad.current is not None and not self.loose:
            raise ModelError(f"quadrant {q} pops its first tag at {t:#010x} just after the stream "
                             f"started, and it would be binned had it come first")
        if activated:
            if self.dump is not None and quad.current.number == self.dump["e1"]:
                self.dump["e1_activated"] = True
            self.after_activation()

    def wait_set(self, number):
        """Quadrants whose activation of epoch `number` the next epoch waits for."""
        quads = self.unmasked_at(max(number - 1, 0))
        if not quads:
            raise ModelError(f"epoch {number + 1} would wait for no quadrant")
        return quads

    def after_activation(self):
        self.check_stream()
        while (self.running and self.last is not None
               and all(self.quads[q].current is self.last for q in self.wait_set(self.last.number))):
            self.next_epoch()
        self.check_stream()

    def check_stream(self):
        """The stream starts once a quadrant has activated E1 and every quadrant, masked or not,
        is frozen."""
        if self.dump is None or self.dump["streamed"]:
            return
        # interface specification, Dump and coarse search: stream start on E1
        if not self.dump.get("e1_activated"):
            return
        e1 = self.dump["e1"]
        for quad in self.quads:
            if not quad.frozen_known:
                raise ModelError(f"quadrant {quad.index} is held for the last stream and has "
                                 f"popped a tag, so its frozen state is unknown")
        waiting = [quad for quad in self.quads if not quad.frozen]
        if waiting:
            recent = [quad for quad in waiting if quad.first_tag_time is not None
                      and ((self.now - quad.first_tag_time) & MASK32) >> 8 < DECISION_GUARD]
            if len(recent) == len(waiting) and not self.loose:
                raise ModelError(f"quadrant {recent[0].index} popped its first tag at "
                                 f"{recent[0].first_tag_time:#010x}, just before the stream "
                                 f"could start without it")
            return
        for quad in self.quads:
            if not quad.binning and not quad.silent and quad.freeze_number != e1:
                raise ModelError(f"quadrant {quad.index} is frozen by epoch {quad.freeze_number}, "
                                 f"not by E1 {e1}")
        self.stream_dump()

    def stream_dump(self):
        unmasked = self.unmasked_at(self.dump["e1"])
        # interface specification, Dump and coarse search: bin overflows, not HIST_OVERFLOW (1.3)
        saturated = any(self.quads[q].bin_overflow for q in unmasked)
        summed = [0] * BINS
        for q, quad in enumerate(self.quads):
            if q in unmasked:
                for b in range(BINS):
                    summed[b] += quad.hist[b]
                # interface specification, Dump and coarse search: HIST_OVERFLOW cleared
                # here only, so a quadrant masked at E1 keeps it
                quad.hist_overflow = False
            quad.hist = [0] * BINS
            quad.bin_overflow = False
            # interface specification, Dump and coarse search: no binning in a held quadrant
            if quad.binning:
                quad.binning = False
                quad.held = True
                quad.freeze_number = self.dump["e1"]
        for b in range(BINS):
            if summed[b] > BIN_MAX:
                summed[b] = BIN_MAX
                saturated = True
        self.sum_rows = [sum(summed[4 * r + i] << (16 * i) for i in range(4))
                         for r in range(BINS // 4)]
        self.dump["streamed"] = True
        self.dump["stream_time"] = self.now
        self.dump["summed"] = summed
        if any(f is None for f in self.fold):
            raise ModelError("search over a folded code that was never written")
        offset, value = search(summed, self.fold, self.search_start, self.search_span)
        self.search_results.append([header(SEARCH_RESULT, 4), self.dump["e1"], offset,
                                    value & MASK32, (int(saturated) << 31) | (value >> 32)])

    def finish_search(self):
        """The search runs in core cycles, so the host says when it has surely ended."""
        if self.dump is None or not self.dump["streamed"]:
            raise ModelError("no search to finish")
        self.dump_busy = False


class EntryStream:
    """Tags and idle markers of one quadrant as (relative time, cycle, q, marker).

    tags is a sorted list of (cycle, fine). Markers follow every 16 idle
    cycles after a tag until the next tag, and go on without end after the
    last one. A tdc reset ends them until the next tag, and a core reset
    discards those that fall in its hold.
    """

    def __init__(self, q, tags):
        self.q = q
        self.tags = tags
        self.index = 0
        self.anchor = None
        self.count = 0
        self.quiet_from = None
        self.mutes = []

    def next_tag(self):
        return self.tags[self.index] if self.index < len(self.tags) else None

    def markers(self, first, last):
        """Cycles of the markers still to come between two cycles, both included."""
        if self.anchor is None:
            return []
        tag = self.next_tag()
        cycles = []
        j = 1
        while True:
            cycle = self.anchor[0] + MARKER_IDLE * j
            if cycle > last or (tag is not None and cycle >= tag[0]):
                return cycles
            if cycle >= first and (self.quiet_from is None or cycle < self.quiet_from):
                cycles.append(cycle)
            j += 1

    def next(self):
        tag = self.next_tag()
        while self.anchor is not None:
            cycle = self.anchor[0] + MARKER_IDLE * (self.count + 1)
            if tag is not None and cycle >= tag[0]:
                break
            if self.quiet_from is not None and cycle >= self.quiet_from:
                break
            self.count += 1
            if any(first <= cycle <= last for first, last in self.mutes):
                continue
            return (cycle * 256 + self.anchor[1], cycle, self.q, True)
        if tag is None:
            return None
        self.index += 1
        self.anchor, self.count, self.quiet_from = tag, 0, None
        return (tag[0] * 256 + tag[1], tag[0], self.q, False)


class Timeline:
    """Feeds the entries of all four quadrants to the model in tag-time order."""

    def __init__(self, model, origin, tags_by_quad):
        self.model = model
        self.origin = origin & MASK32
        self.streams = [EntryStream(q, tags) for q, tags in enumerate(tags_by_quad)]
        self.heap = []
        for stream in self.streams:
            self._pull(stream)
        self.cycle = 0

    def _pull(self, stream):
        item = stream.next()
        if item is not None:
            heapq.heappush(self.heap, (item, stream.q, stream))

    def _step(self):
        (rel, cycle, q, marker), _, stream = heapq.heappop(self.heap)
        self._pull(stream)
        self.cycle = cycle
        self.model.pop(q, (self.origin + rel) & MASK32, marker)

    def _drop_markers(self, keep):
        """Takes queued markers off the heap where keep(stream, cycle) is false."""
        kept, again = [], []
        for entry in self.heap:
            (_, cycle, _, marker), _, stream = entry
            if marker and not keep(stream, cycle):
                again.append(stream)
            else:
                kept.append(entry)
        self.heap = kept
        heapq.heapify(self.heap)
        for stream in again:
            self._pull(stream)

    def markers_between(self, first, last):
        """(quadrant, relative time) of every marker still to come in a span of cycles."""
        found = []
        for stream in self.streams:
            for cycle in stream.markers(first, last):
                found.append((stream.q, cycle * 256 + stream.anchor[1]))
        return found

    def tdc_reset(self, cycle):
        for stream in self.streams:
            stream.quiet_from = cycle
        self._drop_markers(lambda stream, c: c < cycle)

    def core_reset(self, first, last):
        for stream in self.streams:
            stream.mutes.append((first, last))
        self._drop_markers(lambda stream, c: not first <= c <= last)

    def advance_to(self, cycle):
        """Every entry of a cycle below the given one."""
        while self.heap and self.heap[0][0][1] < cycle:
            self._step()
        self.cycle = max(self.cycle, cycle)

    def advance_until(self, done, limit):
        while not done():
            if not self.heap or self.heap[0][0][1] >= limit:
                raise ModelError(f"condition not reached by cycle {limit}")
            self._step()
