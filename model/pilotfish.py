from dataclasses import dataclass, field
from itertools import compress

LANES = 16
PERIOD = 255
DELAY_MODULUS = 255 << 24
QUEUE_DEPTH = 256
REPORT_WORDS = 256
DEPTHS = (256, 512)
HEADER_TYPE = 0xA5
SUMS_TYPE = 0x5A

# register addresses
CAPABILITY = 0x00
CONTROL = 0x01
STATUS = 0x02
POLY = 0x03
SEED = 0x04
THRESHOLD = 0x05
DWELL = 0x06
LANE_MASK = 0x07
TEMPLATE0 = 0x08
TEMPLATE_MASK = 0x0C
CAND_QUEUE = 0x0D
HYP_QUEUE = 0x0E
REPORT_QUEUE = 0x0F
IRQ_STATUS = 0x10
IRQ_ENABLE = 0x11
CAND_DROPS = 0x12
REPORT_DROPS = 0x13
REPORTS = 0x14
SWEEPS = 0x15
PERIODS = 0x16
IRQ_COALESCE = 0x17
REPORT_DEPTH = 0x18

REGISTER_NAMES = {
    CAPABILITY: "capability", CONTROL: "control", STATUS: "status",
    POLY: "poly", SEED: "seed", THRESHOLD: "threshold", DWELL: "dwell",
    LANE_MASK: "lane_mask", TEMPLATE0: "template0", TEMPLATE0 + 1: "template1",
    TEMPLATE0 + 2: "template2", TEMPLATE0 + 3: "template3",
    TEMPLATE_MASK: "template_mask", CAND_QUEUE: "cand_queue",
    HYP_QUEUE: "hyp_queue", REPORT_QUEUE: "report_queue",
    IRQ_STATUS: "irq_status", IRQ_ENABLE: "irq_enable",
    CAND_DROPS: "cand_drops", REPORT_DROPS: "report_drops",
    REPORTS: "reports", SWEEPS: "sweeps", PERIODS: "periods",
    IRQ_COALESCE: "irq_coalesce",
}

# registers of the 512-word report buffer only
DEEP_REGISTER_NAMES = {REPORT_DEPTH: "report_depth"}

LOCKED = {POLY, SEED, THRESHOLD, DWELL, LANE_MASK, TEMPLATE0, TEMPLATE0 + 1,
          TEMPLATE0 + 2, TEMPLATE0 + 3, TEMPLATE_MASK, CAND_QUEUE, HYP_QUEUE}
READ_ONLY = {CAPABILITY, STATUS, REPORT_QUEUE}

# control, status and interrupt bits
ENABLE = 0x01
COARSE_EN = 0x02

ENABLED = 0x01
RUNNING = 0x02
FILL = 0x04
SWEEPING = 0x08
TRACKING = 0x10
CANDIDATES = 0x20
HYPOTHESES = 0x40
REPORTS_PENDING = 0x80

SYNC_ERROR = 0x01
REPORT_IRQ = 0x02
CAND_DROP = 0x04
REPORT_DROP = 0x08
SWEEP = 0x10
FILL_DONE = 0x20

# coalescing counters saturate at this value
COALESCE_LIMIT = 255

# table windows
TABLE_BASE = 0x2000
CODE_TABLE = 0
CAND_LIST = 1
HYP_TABLE = 2
TRIG_TABLE = 3
DWELL_STORE = 4
REPORT_BUFFER = 5
TABLE_SHAPES = {
    CODE_TABLE: (256, 16),
    CAND_LIST: (256, 32),
    HYP_TABLE: (256, 64),
    TRIG_TABLE: (256, 32),
    DWELL_STORE: (64, 64),
    REPORT_BUFFER: (256, 64),
}

# ring status codes
DONE = 1
NOT_READY = 2
REJECTED = 3
ANY = None


class ModelError(Exception):
    pass


def table_address(table, word, half=0):
    return TABLE_BASE | table << 10 | word << 1 | half


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def code_chips(poly, seed):
    chips = [(seed >> i) & 1 for i in range(8)]
    taps = [i for i in range(1, 9) if (poly >> (i - 1)) & 1]
    for n in range(8, PERIOD):
        bit = 0
        for i in taps:
            bit ^= chips[n - i]
        chips.append(bit)
    return chips


def code_table(poly, seed):
    chips = code_chips(poly, seed)
    return [sum(chips[(-k - j) % PERIOD] << j for j in range(16))
            for k in range(256)]


def magnitude(i, q):
    a, b = abs(i), abs(q)
    return max(a, b) + (min(a, b) >> 1)


def interpolate(a, b, fraction):
    return a + ((fraction * (b - a) + 128) >> 8)


def derotate(xi, xq, trig_word):
    cos = signed(trig_word, 12)
    sin = signed(trig_word >> 16, 12)
    return (xi * cos + xq * sin + 512) >> 10, (xq * cos - xi * sin + 512) >> 10


def advance_delay(delay, rate):
    delay += signed(rate, 16)
    if delay >= DELAY_MODULUS:
        delay -= DELAY_MODULUS
    elif delay < 0:
        delay += DELAY_MODULUS
    return delay


def header_word(final_delay, dwell_periods, lane, index):
    return (HEADER_TYPE << 56 | final_delay << 24 | dwell_periods << 12
            | lane << 8 | index)


def sums_word(si, sq):
    mask = (1 << 28) - 1
    return (SUMS_TYPE << 56 | (saturate(sq, 28) & mask) << 28
            | (saturate(si, 28) & mask))


def hypothesis_word(delay, rate, step):
    return (step & 0xFFFF) << 48 | (rate & 0xFFFF) << 32 | delay


def candidate_word(tag, level, lag):
    return tag << 25 | level << 8 | lag


def xorshift32(x):
    x ^= (x << 13) & 0xFFFFFFFF
    x ^= x >> 17
    x ^= (x << 5) & 0xFFFFFFFF
    return x


class Stimulus:
    def __init__(self, poly=0xB8, seed=0x01):
        self.chips = code_chips(poly, seed)
        self.targets = []
        self.noise_bits = 0
        self.noise_state = 1
        self.base = None

    def add_target(self, delay, amplitude_i, amplitude_q):
        if len(self.targets) == 4:
            raise ModelError("at most four targets")
        self.targets.append((delay, amplitude_i, amplitude_q))
        self.base = None

    def set_noise(self, bits, seed):
        if seed == 0 or not 0 <= bits <= 7:
            raise ModelError("noise needs 0 to 7 bits and a nonzero seed")
        self.noise_bits = bits
        self.noise_state = seed

    def _base(self):
        if self.base is None:
            base_i = [0] * PERIOD
            base_q = [0] * PERIOD
            for delay, amplitude_i, amplitude_q in self.targets:
                for n in range(PERIOD):
                    sign = 1 if self.chips[(n - delay) % PERIOD] else -1
                    base_i[n] += sign * amplitude_i
                    base_q[n] += sign * amplitude_q
            self.base = base_i, base_q
        return self.base

    def period(self):
        base_i, base_q = self._base()
        bits = self.noise_bits
        x = self.noise_state
        samples_i = []
        samples_q = []
        for n in range(PERIOD):
            x ^= (x << 13) & 0xFFFFFFFF
            x ^= x >> 17
            x ^= (x << 5) & 0xFFFFFFFF
            if bits:
                noise_i = signed(x, bits)
                noise_q = signed(x >> 16, bits)
            else:
                noise_i = noise_q = 0
            samples_i.append(max(-128, min(127, base_i[n] + noise_i)))
            samples_q.append(max(-128, min(127, base_q[n] + noise_q)))
        self.noise_state = x
        return samples_i, samples_q


class ChipSource:
    def __init__(self, poly):
        self.taps = [i for i in range(1, 9) if (poly >> (i - 1)) & 1]
        self.cache = {}

    def history(self, word, width, samples):
        # entry width - 1 + n - j is the chip of window bit j at sample n
        key = (word, width, samples)
        history = self.cache.get(key)
        if history is None:
            history = [(word >> j) & 1 for j in range(width - 1, -1, -1)]
            taps = self.taps
            for _ in range(samples - 1):
                bit = 0
                for i in taps:
                    bit ^= history[-i]
                history.append(bit)
            self.cache[key] = history
        return history


def correlate(samples, total, chips):
    return 2 * sum(compress(samples, chips)) - total


@dataclass
class Hypothesis:
    index: int
    delay: int
    rate: int
    step: int


@dataclass
class Report:
    run: int
    period: int
    lane: int
    index: int
    final_delay: int
    dwell_periods: int
    si: int
    sq: int
    header: int = 0
    sums: int = 0
    flagged: bool = False

    def __post_init__(self):
        self.header = header_word(self.final_delay, self.dwell_periods,
                                  self.lane, self.index)
        self.sums = sums_word(self.si, self.sq)


class Lane:
    IDLE = 0
    STARTING = 1
    TRACKING = 2

    def __init__(self, number):
        self.number = number
        self.state = Lane.IDLE
        self.hypothesis = None
        self.next = None
        self.m = 0
        self.delay = 0
        self.phase = 0
        self.si = 0
        self.sq = 0
        self.dwells = []

    def start(self, hypothesis, period):
        self.state = Lane.TRACKING
        self.hypothesis = hypothesis
        self.next = None
        self.m = 0
        self.delay = hypothesis.delay
        self.phase = 0
        self.si = 0
        self.sq = 0
        self.dwells.append((period, hypothesis.index))

    def enter(self, dwell_periods, period):
        if self.state == Lane.STARTING:
            self.start(self.next, period)
        elif self.state == Lane.TRACKING:
            if self.m == dwell_periods - 1:
                if self.next is not None:
                    self.start(self.next, period)
                else:
                    self.state = Lane.IDLE
                    self.hypothesis = None
            else:
                self.m += 1
                self.delay = advance_delay(self.delay, self.hypothesis.rate)
                self.phase = (self.phase + self.hypothesis.step) & 0xFFFF


class Pilotfish:
    """Period-exact model of the block, seen through its ring and its streams."""

    def __init__(self, lanes=LANES, depth=REPORT_WORDS):
        if not 8 <= lanes <= 16:
            raise ModelError("LANES must lie between 8 and 16")
        if depth not in DEPTHS:
            raise ModelError("the report buffer holds 256 or 512 words")
        self.lanes = lanes
        self.depth = depth
        self.head_bits = depth.bit_length() - 1
        self.register_names = dict(REGISTER_NAMES)
        if depth > REPORT_WORDS:
            self.register_names.update(DEEP_REGISTER_NAMES)
        self.shapes = dict(TABLE_SHAPES)
        self.shapes[REPORT_BUFFER] = (depth, 64)

        # The 512-word output stage holds three words, so behind a stalled receiver it has taken
        # the next report's header out of the buffer as well.
        self.stage_words = 2 if depth == REPORT_WORDS else 3
        self.code_table = [None] * 256
        self.cand_list = [None] * 256
        self.hyp_table = [None] * 256
        self.trig_table = [None] * 256
        self.dwell_store = [None] * 64
        self.report_buffer = [None] * depth
        self.tables = {
            CODE_TABLE: self.code_table,
            CAND_LIST: self.cand_list,
            HYP_TABLE: self.hyp_table,
            TRIG_TABLE: self.trig_table,
            DWELL_STORE: self.dwell_store,
            REPORT_BUFFER: self.report_buffer,
        }
        self.ready = True
        self.delivered = []
        self.run_count = 0
        self.reset()

    # core reset

    def reset(self):
        self.control = 0
        self.poly = 0xB8
        self.seed = 0x01
        self.threshold = 0x1FFFF
        self.dwell = 0
        self.lane_mask = (1 << self.lanes) - 1
        self.templates = [0, 0, 0, 0]
        self.template_mask = 0x1
        self.cand_head = 0
        self.cand_count = 0
        self.hyp_head = 0
        self.hyp_count = 0
        self.report_head = 0
        self.held = []
        self.outgoing = None
        self.header_sent = False
        self.irq_status = 0
        self.irq_enable = 0
        self.cand_drops = 0
        self.report_drops = 0
        self.reports = 0
        self.sweeps = 0
        self.periods = 0
        self.irq_coalesce = 0x0001
        self.pending_reports = 0
        self.elapsed_periods = 0
        self.staging = None
        self.fetch = None
        self.state = "disabled"
        self.lane = [Lane(n) for n in range(self.lanes)]
        self.pending = []
        self.period_reports = 0
        self.fill()

    def fill(self):
        self.code_table[:] = code_table(self.poly, self.seed)
        self._flag(FILL_DONE)

    def _flag(self, bit):
        if self.irq_status is not None:
            self.irq_status |= bit

    # report interrupt coalescing

    def _coalesce(self):
        if not self.pending_reports:
            return
        count = max(self.irq_coalesce & 0xFF, 1)
        timeout = self.irq_coalesce >> 8
        if (self.pending_reports >= count
                or (timeout and self.elapsed_periods >= timeout)
                or not self.control & ENABLE):
            self._flag(REPORT_IRQ)

    def _acknowledge_report(self):
        # a write of 1 to REPORT starts a new batch only while REPORT is set
        if self.irq_status is None:
            if self.pending_reports or self.elapsed_periods:
                raise ModelError("REPORT acknowledged while IRQ_STATUS is unknown")
            return
        if self.irq_status & REPORT_IRQ:
            self.pending_reports = 0
            self.elapsed_periods = 0

    def _count_report(self):
        self.pending_reports = min(self.pending_reports + 1, COALESCE_LIMIT)
        self._coalesce()

    def _count_period(self):
        # a period that starts before the first report of a batch is not counted
        if self.pending_reports:
            self.elapsed_periods = min(self.elapsed_periods + 1, COALESCE_LIMIT)
            self._coalesce()

    # registers

    def locked(self):
        return bool(self.control & ENABLE)

    def status(self):
        value = 0
        if self.control & ENABLE:
            value |= ENABLED
        if self.state == "running":
            value |= RUNNING
            if self.coarse:
                value |= SWEEPING
        if any(lane.state != Lane.IDLE for lane in self.lane):
            value |= TRACKING
        if self.cand_count:
            value |= CANDIDATES
        if self.hyp_count:
            value |= HYPOTHESES
        if self._queue_words():
            value |= REPORTS_PENDING
        return value

    def register(self, address):
        if address == CAPABILITY:
            return 0x50460200 | self.lanes
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return self.status()
        if address == POLY:
            return self.poly
        if address == SEED:
            return self.seed
        if address == THRESHOLD:
            return self.threshold
        if address == DWELL:
            return self.dwell
        if address == LANE_MASK:
            return self.lane_mask
        if TEMPLATE0 <= address < TEMPLATE0 + 4:
            return self.templates[address - TEMPLATE0]
        if address == TEMPLATE_MASK:
            return self.template_mask
        if address == CAND_QUEUE:
            return self.cand_count << 8 | self.cand_head
        if address == HYP_QUEUE:
            return self.hyp_count << 8 | self.hyp_head
        if address == REPORT_QUEUE:
            head = (self.report_head + self._taken()) % self.depth
            return self._queue_words() << self.head_bits | head
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == CAND_DROPS:
            return self.cand_drops
        if address == REPORT_DROPS:
            return self.report_drops
        if address == REPORTS:
            return self.reports
        if address == SWEEPS:
            return self.sweeps
        if address == IRQ_COALESCE:
            return self.irq_coalesce
        if address == REPORT_DEPTH:
            return self.depth
        return self.periods

    def ring_read(self, address):
        if address >= TABLE_BASE:
            return self._table_read(address)
        if address not in self.register_names:
            return REJECTED, 0
        return DONE, self.register(address)

    def ring_write(self, address, data):
        if address >= TABLE_BASE:
            return self._table_write(address, data)
        if address not in self.register_names:
            return REJECTED
        if address == REPORT_DEPTH:
            return REJECTED
        if address in READ_ONLY:
            return ANY
        if address in LOCKED and self.locked():
            return REJECTED
        if address == CONTROL:
            self._write_control(data)
        elif address == POLY:
            self.poly = data & 0xFF
            self.fill()
        elif address == SEED:
            self.seed = data & 0xFF
            self.fill()
        elif address == THRESHOLD:
            self.threshold = data & 0x1FFFF
        elif address == DWELL:
            self.dwell = data & 0x1F
        elif address == LANE_MASK:
            self.lane_mask = data & ((1 << self.lanes) - 1)
        elif TEMPLATE0 <= address < TEMPLATE0 + 4:
            self.templates[address - TEMPLATE0] = data & 0xFFFFFFFF
        elif address == TEMPLATE_MASK:
            self.template_mask = data & 0xF
        elif address == CAND_QUEUE:
            self.cand_head, self.cand_count = self._queue_fields(data)
        elif address == HYP_QUEUE:
            self.hyp_head, self.hyp_count = self._queue_fields(data)
        elif address == IRQ_STATUS:
            if data & REPORT_IRQ:
                self._acknowledge_report()
            if self.irq_status is not None:
                self.irq_status &= ~data & 0x3F
            elif data & 0x3F == 0x3F:
                self.irq_status = 0
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x3F
        elif address == CAND_DROPS:
            self.cand_drops = 0
        elif address == REPORT_DROPS:
            self.report_drops = 0
        elif address == REPORTS:
            self.reports = 0
        elif address == SWEEPS:
            self.sweeps = 0
        elif address == PERIODS:
            self.periods = 0
        elif address == IRQ_COALESCE:
            self.irq_coalesce = data & 0xFFFF
            self._coalesce()
        return DONE

    @staticmethod
    def _queue_fields(data):
        count = (data >> 8) & 0x1FF
        if count > QUEUE_DEPTH:
            raise ModelError("queue count above 256 is not modelled")
        return data & 0xFF, count

    def _write_control(self, data):
        if self.control & ENABLE:
            if not data & ENABLE:
                self.disable()
            return
        self.control = data & (ENABLE | COARSE_EN)
        if self.control & ENABLE:
            self.state = "seeking"

    def _table_decode(self, address):
        table = (address >> 10) & 0x7
        word = (address >> 1) & 0x1FF
        half = address & 1
        if table not in self.shapes:
            return None
        depth, width = self.shapes[table]
        if word >= depth or (half and width <= 32):
            return None
        return table, word, half, width

    def _table_read(self, address):
        decoded = self._table_decode(address)
        if decoded is None or self.locked():
            return REJECTED, 0
        table, word, half, width = decoded
        if width == 64:
            if half == 0:
                self.fetch = self.tables[table][word]
                value = None if self.fetch is None else self.fetch & 0xFFFFFFFF
            else:
                value = None if self.fetch is None else self.fetch >> 32
        else:
            value = self.tables[table][word]
        return DONE, value

    def _table_write(self, address, data):
        decoded = self._table_decode(address)
        if decoded is None or self.locked():
            return REJECTED
        table, word, half, width = decoded
        if width == 64:
            if half == 0:
                self.staging = data
            else:
                if self.staging is None:
                    raise ModelError("half 1 written without a staged half 0")
                self.tables[table][word] = data << 32 | self.staging
        else:
            self.tables[table][word] = data & ((1 << width) - 1)
        return DONE

    # receiver

    def set_ready(self, ready):
        self.ready = ready
        if ready:
            self._drain()

    def stall_sums(self):
        # the receiver takes the next header and stalls its sums
        if self.ready or self.outgoing is None or self.header_sent:
            raise ModelError("no stalled header to take")
        self.header_sent = True

    def _drain(self):
        if self.outgoing is not None:
            self.delivered.append(self.outgoing)
            self.outgoing = None
        self.header_sent = False
        for report in self.held:
            self.delivered.append(report)
            self.report_head = (self.report_head + 2) % self.depth
        self.held = []

    def _taken(self):
        # words of the waiting reports that the output stage holds beside the outgoing report's
        if self.outgoing is None or not self.held:
            return 0
        return self.stage_words - (1 if self.header_sent else 2)

    def _queue_words(self):
        return 2 * len(self.held) - self._taken()

    def _fetch(self):
        # the output stage takes the oldest report out of the buffer as soon as it is free
        if self.outgoing is None and self.held:
            self.outgoing = self.held.pop(0)
            self.report_head = (self.report_head + 2) % self.depth

    # engine

    @property
    def coarse(self):
        return bool(self.control & COARSE_EN)

    @property
    def dwell_periods(self):
        return 64 * (self.dwell + 1)

    def _begin_run(self):
        self.state = "running"
        self.run_count += 1
        self.period = 0
        self.chips = ChipSource(self.poly)
        self.lane = [Lane(n) for n in range(self.lanes)]
        self.active = [lane for lane in self.lane
                       if (self.lane_mask >> lane.number) & 1]
        self.pending = []
        self.snapshot = None
        self.coarse_first = None
        self.period_reports = 0
        self.candidates_written = 0
        self.dwell_store[:] = [None] * 64

    def disable(self, strict=True):
        if strict and self.state == "running" and self.period_reports:
            raise ModelError("disable in a period that wrote reports")
        self.control &= ~ENABLE
        self._coalesce()
        self.state = "disabled"
        self.cand_head = self.cand_count = 0
        self.hyp_head = self.hyp_count = 0
        for lane in self.lane:
            lane.state = Lane.IDLE
            lane.hypothesis = None
            lane.next = None
        self.pending = []

    def sync_error(self):
        self._flag(SYNC_ERROR)
        self.disable(strict=False)

    def feed(self, samples_i, samples_q, strobe_error=None, meet=None):
        """One period of 255 valid samples, whose first carries the strobe.

        strobe_error is None, ("missing", 0) or ("misplaced", offset).
        meet is None or (event, action): action runs in the cycle of the event, and so
        acts before the event counts. The event is report n of the period (a number),
        the period start ("start") or the sync error of strobe_error ("error").
        """
        event, action = meet if meet is not None else (None, None)
        if meet is not None and not (isinstance(event, int) or event in ("start", "error")):
            raise ModelError("unknown event %r to meet" % (event,))
        if meet is not None and (event == "error") != (strobe_error is not None):
            raise ModelError("only the sync error can be met in a period with a strobe error")
        if self.state == "disabled":
            return
        if self.state == "seeking":
            if strobe_error is not None:
                raise ModelError("strobe error while seeking is not modelled")
            self._begin_run()
        if strobe_error is not None:
            kind, offset = strobe_error
            if kind == "missing":
                self.cand_boundary = self.cand_count
                self.hyp_boundary = self.hyp_count
                self._cut(keep=0, lost_ok=False)
                self.periods = None
            else:
                self._boundary()
                self._cut(keep=0, lost_ok=False)
            if action is not None:
                action()
            self.sync_error()
            return
        self._boundary(action if event == "start" else None)
        self._within(meet=meet if isinstance(event, int) else None)
        self._accumulate(samples_i, samples_q)
        self.period += 1

    def begin_period(self):
        """Boundary events of the next period, for an event in its middle."""
        if self.state == "seeking":
            self._begin_run()
        if self.state == "running":
            self._boundary()

    def cut(self, keep=0, lost_ok=False):
        """End the run in the middle of the period that begin_period opened."""
        if self.state == "running":
            self._cut(keep, lost_ok)

    def _cut(self, keep, lost_ok):
        reports = self.pending
        self.pending = []
        for report in reports[:keep]:
            self._write_report(report)
        if len(reports) > keep:
            if not lost_ok:
                raise ModelError("run cut in a period with a report due")
            tail = (self.report_head + 2 * len(self.held)) % self.depth
            for offset in range(2 * (len(reports) - keep)):
                self.report_buffer[(tail + offset) % self.depth] = None

        # writes of the cut period may or may not have happened
        cand_tail = (self.cand_head + self.cand_count) % QUEUE_DEPTH
        hyp_tail = (self.hyp_head + self.hyp_count) % QUEUE_DEPTH
        drops = self.cand_drops
        irq = self.irq_status
        written_cand, written_hyp = self._within(dry=True)
        for offset in range(written_cand):
            self.cand_list[(cand_tail + offset) % QUEUE_DEPTH] = None
        for offset in range(written_hyp):
            self.hyp_table[(hyp_tail + offset) % QUEUE_DEPTH] = None
        if self.cand_drops != drops or self.irq_status != irq:
            self.cand_drops = None
            self.irq_status = None

    def _boundary(self, action=None):
        period = self.period
        self.period_reports = 0
        if self.periods is not None:
            self.periods = min(self.periods + 1, 0xFFFFFF)
        if action is not None:
            action()
        self._count_period()
        if self.coarse and period > 0 and period % 32 == 0:
            self.sweeps = min(self.sweeps + 1, 0xFFFF)
            self._flag(SWEEP)

        dwell_periods = self.dwell_periods
        for lane in self.active:
            lane.enter(dwell_periods, period)

        self.hyp_boundary = self.hyp_count
        self.cand_boundary = self.cand_count
        for lane in self.active:
            if self.hyp_count == 0:
                break
            last = lane.state == Lane.TRACKING and lane.m == dwell_periods - 1
            if lane.state == Lane.IDLE or last:
                word = self.hyp_table[self.hyp_head]
                if word is None:
                    raise ModelError("lane takes an unknown hypothesis word")
                lane.next = Hypothesis(self.hyp_head, word & 0xFFFFFFFF,
                                       (word >> 32) & 0xFFFF, word >> 48)
                if lane.state == Lane.IDLE:
                    lane.state = Lane.STARTING
                self.hyp_head = (self.hyp_head + 1) % QUEUE_DEPTH
                self.hyp_count -= 1

    def _within(self, dry=False, meet=None):
        if not dry:
            if meet is not None and not 0 <= meet[0] < len(self.pending):
                raise ModelError("no report %d in the period to meet" % meet[0])
            for number, report in enumerate(self.pending):
                if meet is not None and number == meet[0]:
                    meet[1]()
                self._write_report(report)
            self.pending = []

        written_cand = 0
        if self.snapshot is not None:
            sweep, group, sums = self.snapshot
            self.snapshot = None
            for j, (sum_i, sum_q) in enumerate(sums):
                lag = 16 * group + j
                if lag >= PERIOD:
                    continue
                level = magnitude(sum_i, sum_q)
                if level <= self.threshold:
                    continue
                if QUEUE_DEPTH - self.cand_boundary - written_cand <= 0:
                    if self.cand_drops is not None:
                        self.cand_drops = min(self.cand_drops + 1, 0xFFFF)
                    self._flag(CAND_DROP)
                    continue
                if not dry:
                    tail = (self.cand_head + self.cand_count) % QUEUE_DEPTH
                    self.cand_list[tail] = candidate_word(sweep % 128, level, lag)
                    self.cand_count += 1
                    self.candidates_written += 1
                written_cand += 1

        written_hyp = 0
        templates = [t for t in range(4) if (self.template_mask >> t) & 1]
        head = self.cand_head
        for _ in range(min(self.cand_boundary, 16)):
            if templates:
                if QUEUE_DEPTH - self.hyp_boundary - written_hyp < len(templates):
                    break
                word = self.cand_list[head]
                if word is None:
                    raise ModelError("scheduler reads an unknown candidate")
                for t in templates:
                    if not dry:
                        tail = (self.hyp_head + self.hyp_count) % QUEUE_DEPTH
                        template = self.templates[t]
                        self.hyp_table[tail] = hypothesis_word(
                            (word & 0xFF) << 24, template & 0xFFFF, template >> 16)
                        self.hyp_count += 1
                    written_hyp += 1
            head = (head + 1) % QUEUE_DEPTH
            if not dry:
                self.cand_head = head
                self.cand_count -= 1
        return written_cand, written_hyp

    def _write_report(self, report):
        if self.depth - 2 * len(self.held) + self._taken() < 2:
            self.report_drops = min(self.report_drops + 1, 0xFFFF)
            self._flag(REPORT_DROP)
            return
        tail = (self.report_head + 2 * len(self.held)) % self.depth
        self.report_buffer[tail] = report.header
        self.report_buffer[(tail + 1) % self.depth] = report.sums
        self.reports = min(self.reports + 1, 0xFFFF)
        self._count_report()
        report.flagged = self.irq_status is not None and bool(self.irq_status & REPORT_IRQ)
        self.period_reports += 1
        self.held.append(report)
        self._fetch()
        if self.ready:
            self._drain()

    def _accumulate(self, samples_i, samples_q):
        total_i = sum(samples_i)
        total_q = sum(samples_q)
        dwell_periods = self.dwell_periods
        chips = self.chips
        for lane in self.active:
            if lane.state != Lane.TRACKING:
                continue
            k = lane.delay >> 24
            fraction = (lane.delay >> 16) & 0xFF
            history = chips.history(self.code_table[k] & 0xFF, 8, PERIOD)
            chips_a = history[7:7 + PERIOD]
            chips_b = history[6:6 + PERIOD]
            a_i = signed(correlate(samples_i, total_i, chips_a), 16)
            a_q = signed(correlate(samples_q, total_q, chips_a), 16)
            b_i = signed(correlate(samples_i, total_i, chips_b), 16)
            b_q = signed(correlate(samples_q, total_q, chips_b), 16)

            # fold, done here although the slot runs in the next period
            x_i = interpolate(a_i, b_i, fraction)
            x_q = interpolate(a_q, b_q, fraction)
            index = lane.phase >> 8
            trig = self.trig_table[index]
            if trig is None:
                raise ModelError("cos/sin word %d read but never loaded" % index)
            rotated_i, rotated_q = derotate(x_i, x_q, trig)
            lane.si = signed(lane.si + rotated_i, 32)
            lane.sq = signed(lane.sq + rotated_q, 32)
            if lane.m == dwell_periods - 1:
                hypothesis = lane.hypothesis
                self.pending.append(Report(
                    self.run_count, self.period + 1, lane.number,
                    hypothesis.index,
                    advance_delay(lane.delay, hypothesis.rate),
                    dwell_periods, lane.si, lane.sq))

        if self.coarse:
            self._coarse(samples_i, samples_q)

    def _coarse(self, samples_i, samples_q):
        period = self.period
        if period % 2 == 0:
            self.coarse_first = (samples_i, samples_q)
            return
        group = (period % 32) // 2
        first_i, first_q = self.coarse_first
        span_i = first_i + samples_i
        span_q = first_q + samples_q
        total_i = sum(span_i)
        total_q = sum(span_q)
        history = self.chips.history(self.code_table[16 * group], 16, 2 * PERIOD)
        sums = []
        for j in range(16):
            window = history[15 - j:15 - j + 2 * PERIOD]
            sums.append((signed(correlate(span_i, total_i, window), 17),
                         signed(correlate(span_q, total_q, window), 17)))
        self.snapshot = (period // 32, group, sums)


@dataclass
class Result:
    reports: list
    beats: list
    candidates: list
    cand_queue: tuple
    hypotheses: list
    hyp_queue: tuple
    counters: dict
    code_table: list
    lanes: list = field(default_factory=list)


def run(config, periods, lanes=LANES, receiver="drain", depth=REPORT_WORDS):
    """Run one enable of the engine over a list of periods of (I, Q) samples.

    config holds register values by lower-case name (poly, seed, threshold,
    dwell, lane_mask, templates, template_mask, coarse) and memory contents
    (trig: 256 words or a dict, hypotheses: hypothesis words queued from
    hyp_head, candidates: candidate words queued from cand_head).
    receiver is "drain" (takes every beat at once) or "hold" (never takes).
    """
    block = Pilotfish(lanes, depth)
    block.poly = config.get("poly", 0xB8)
    block.seed = config.get("seed", 0x01)
    block.fill()
    block.threshold = config.get("threshold", 0x1FFFF)
    block.dwell = config.get("dwell", 0)
    block.lane_mask = config.get("lane_mask", (1 << lanes) - 1)
    block.templates = list(config.get("templates", [0, 0, 0, 0]))
    block.template_mask = config.get("template_mask", 0x1)
    trig = config.get("trig", {})
    items = trig.items() if isinstance(trig, dict) else enumerate(trig)
    for index, word in items:
        block.trig_table[index] = word
    head = config.get("hyp_head", 0)
    words = config.get("hypotheses", [])
    for offset, word in enumerate(words):
        block.hyp_table[(head + offset) % QUEUE_DEPTH] = word
    block.hyp_head, block.hyp_count = head, len(words)
    head = config.get("cand_head", 0)
    words = config.get("candidates", [])
    for offset, word in enumerate(words):
        block.cand_list[(head + offset) % QUEUE_DEPTH] = word
    block.cand_head, block.cand_count = head, len(words)
    block.set_ready(receiver == "drain")
    block.control = ENABLE | (COARSE_EN if config.get("coarse") else 0)
    block.state = "seeking"

    for samples in periods:
        if isinstance(samples, tuple) and len(samples) == 2 and len(samples[0]) == PERIOD:
            samples_i, samples_q = samples
        else:
            samples_i = [s[0] for s in samples]
            samples_q = [s[1] for s in samples]
        block.feed(samples_i, samples_q)

    written = block.delivered + ([block.outgoing] if block.outgoing else []) + block.held
    return Result(
        reports=written,
        beats=[word for report in written for word in (report.header, report.sums)],
        candidates=list(block.cand_list),
        cand_queue=(block.cand_head, block.cand_count),
        hypotheses=list(block.hyp_table),
        hyp_queue=(block.hyp_head, block.hyp_count),
        counters={
            "cand_drops": block.cand_drops,
            "report_drops": block.report_drops,
            "reports": block.reports,
            "sweeps": block.sweeps,
            "periods": block.periods,
        },
        code_table=list(block.code_table),
        lanes=block.lane,
    )
