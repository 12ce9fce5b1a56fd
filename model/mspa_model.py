# ===========================================================================
# mspa_model.py -- bit-exact reference model of the beam engine
# ===========================================================================

from mspa_tables import filter_table, sine_quarter, sine, cosine

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

ANTENNAS         = 4
SLOTS            = 2
SLOT_WORDS       = 7
SLOT_SPAN        = 32
COUNT_BITS       = 32
WORD_COUNT_BITS  = 29
STATE_BITS       = 48
ACCUMULATOR_BITS = 24
TRIM_BITS        = 16
DELAY_SHIFT      = 16
PHASE_SHIFT      = 8
KMAX             = 8160
FILTER_TAPS      = 4
SAFE_WORDS       = 1022
OVERRUN_WORDS    = 1020
BEAM_FIFO_DEPTH  = 16
PORT_FIFO_DEPTH  = 8
QUEUE_DEPTH      = BEAM_FIFO_DEPTH + PORT_FIFO_DEPTH
LENGTH_MIN       = 4
LENGTH_MAX       = 10

COUNT_MASK       = (1 << COUNT_BITS) - 1
WORD_COUNT_MASK  = (1 << WORD_COUNT_BITS) - 1
STATE_MASK       = (1 << STATE_BITS) - 1
TRIM_MASK        = (1 << TRIM_BITS) - 1
HALF_COUNT       = 1 << (COUNT_BITS - 1)

# slot words
START            = 0
DELAY_C0         = 1
DELAY_C1         = 2
DELAY_C2         = 3
PHASE_C0         = 4
PHASE_C1         = 5
PHASE_C2         = 6

# engine register offsets
MODEL_TABLE      = 0x000
MODEL_TABLE_SIZE = 0x100
CONTROL          = 0x100
ESTIMATOR        = 0x101
ARM              = 0x102
ARM_CLEAR        = 0x103
STATUS           = 0x104
ACTIVE           = 0x105
SAMPLE_INDEX     = 0x106
START_TIME       = 0x107
TRIM_BASE        = 0x108
ORIGIN_BASE      = 0x10C
ADMIT_BASE       = 0x110

CONTROL_RESET    = 0x2
ESTIMATOR_RESET  = 0x1060

FILTER = filter_table()
QUARTER = sine_quarter()

# ---------------------------------------------------------------------------
# Bit helpers
# ---------------------------------------------------------------------------


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sign(value):
    return (value > 0) - (value < 0)


def lane_byte(i, q):
    return ((i & 0xF) << 4) | (q & 0xF)


def split_byte(byte):
    return to_signed(byte >> 4, 4), to_signed(byte, 4)


def saturate8(value):
    return max(-128, min(127, value))


def slot_offset(antenna, slot):
    return 0x40 * antenna + 0x20 * slot


def word_complete(word_count, word):
    return 1 <= (word_count - word) & WORD_COUNT_MASK <= 1 << (WORD_COUNT_BITS - 1)


def word_safe(word_count, word):
    return 1 <= (word_count - word) & WORD_COUNT_MASK <= SAFE_WORDS


def word_overrun(word_count, word):
    return (word_count - word) & WORD_COUNT_MASK >= OVERRUN_WORDS


def estimator_length(field):
    return max(LENGTH_MIN, min(LENGTH_MAX, field))


# ---------------------------------------------------------------------------
# Datapath arithmetic
# ---------------------------------------------------------------------------


def delay_of(x0):
    whole = x0 >> 35
    fraction = (x0 >> 29) & 0x3F
    if whole > KMAX:
        return KMAX, 0
    return whole, fraction


def phase_of(x0):
    return x0 >> 32


def poly_step(x0, x1, c2, shift):
    x0_next = (x0 + (to_signed(x1, STATE_BITS) >> shift)) & STATE_MASK
    x1_next = (x1 + to_signed(c2, 32)) & STATE_MASK
    return x0_next, x1_next


def fd_filter(taps, phase):
    weights = FILTER[phase]
    total = sum(weight * tap for weight, tap in zip(weights, taps))
    return (total + 8) >> 4


def rotate(f_i, f_q, theta):
    index = theta >> 8
    c = cosine(index, QUARTER)
    s = sine(index, QUARTER)
    y_i = (f_i * c + f_q * s + 256) >> 9
    y_q = (f_q * c - f_i * s + 256) >> 9
    return y_i, y_q


def combine(total, shift):
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return saturate8((total + rounding) >> shift)


# ---------------------------------------------------------------------------
# Polynomial state of one antenna
# ---------------------------------------------------------------------------


class Polynomials:
    def __init__(self):
        self.delay = [0, 0, 0]
        self.phase = [0, 0, 0]

    def load(self, words):
        self.delay = [words[DELAY_C0] << 16, words[DELAY_C1] << 16, words[DELAY_C2]]
        self.phase = [words[PHASE_C0] << 16, words[PHASE_C1] << 16, words[PHASE_C2]]

    def step(self):
        x0, x1, c2 = self.delay
        self.delay[0], self.delay[1] = poly_step(x0, x1, c2, DELAY_SHIFT)
        x0, x1, c2 = self.phase
        self.phase[0], self.phase[1] = poly_step(x0, x1, c2, PHASE_SHIFT)


# ---------------------------------------------------------------------------
# Beam engine
# ---------------------------------------------------------------------------


class EngineModel:
    def __init__(self, start_time=0, shift=2, estimator_enable=False,
                 estimator_length=6, estimator_step=16):
        self.shift = shift & 3
        self.estimator_enable = bool(estimator_enable)
        self.estimator_length = estimator_length & 0xF
        self.estimator_step = estimator_step & 0xFF
        self.start_time = start_time & COUNT_MASK

        self.table = [0] * MODEL_TABLE_SIZE
        self.armed = set()
        self.next_segment = [None] * ANTENNAS

        self.n = 0
        self.running = False
        self.started = False
        self.valid = [False] * ANTENNAS
        self.origin = [0] * ANTENNAS
        self.admit = [0] * ANTENNAS
        self.trim = [0] * ANTENNAS
        self.loaded = [False] * ANTENNAS
        self.active_slot = [None] * ANTENNAS
        self.polynomials = [Polynomials() for _ in range(ANTENNAS)]

        self.accumulator = [0] * ANTENNAS
        self.previous_accumulator = [0] * ANTENNAS
        self.block = None

        self.status_refused = [False] * ANTENNAS
        self.status_late = [False] * ANTENNAS
        self.status_overrun = False

        # issued samples not yet taken at the beam port, oldest first, as (n, beam)
        self.queue = []
        self.port_ready = True

        self.last_trace = None

    # -----------------------------------------------------------------------
    # Configuration
    # -----------------------------------------------------------------------

    def set_control(self, shift=None, estimator_enable=None, estimator_length=None,
                    estimator_step=None, start_time=None):
        if shift is not None:
            self.shift = shift & 3
        if estimator_enable is not None:
            self.estimator_enable = bool(estimator_enable)
        if estimator_length is not None:
            self.estimator_length = estimator_length & 0xF
        if estimator_step is not None:
            self.estimator_step = estimator_step & 0xFF
        if start_time is not None:
            self.start_time = start_time & COUNT_MASK

    def slot_locked(self, antenna, slot):
        if (antenna, slot) in self.armed:
            return True
        return self.loaded[antenna] and self.active_slot[antenna] == slot

    def write_slot(self, antenna, slot, words):
        """Write slot words from word 0. Returns False when refused."""
        if self.slot_locked(antenna, slot):
            self.status_refused[antenna] = True
            return False
        base = slot_offset(antenna, slot)
        for index, word in enumerate(words[:SLOT_SPAN]):
            self.table[base + index] = word & COUNT_MASK
        return True

    def read_slot(self, antenna, slot):
        base = slot_offset(antenna, slot)
        return self.table[base:base + SLOT_WORDS]

    def arm(self, antenna, slot):
        if (antenna, 1 - slot) in self.armed:
            self.status_refused[antenna] = True
            return False
        self.armed.add((antenna, slot))

        # The engine fetches an armed slot within about 40 cycles. The model
        # fetches at once, and a refused write cannot change it afterwards.
        self.next_segment[antenna] = (slot, self.read_slot(antenna, slot))
        return True

    def disarm(self, antenna, slot):
        if (antenna, slot) in self.armed:
            self.armed.discard((antenna, slot))
            self.next_segment[antenna] = None

    # -----------------------------------------------------------------------
    # Register port
    # -----------------------------------------------------------------------

    def write_register(self, offset, value):
        """Engine register write at a cfg_addr offset. Returns False when refused."""
        value &= COUNT_MASK
        if offset < MODEL_TABLE_SIZE:
            antenna, slot = offset >> 6, (offset >> 5) & 1
            if self.slot_locked(antenna, slot):
                self.status_refused[antenna] = True
                return False
            self.table[offset] = value
        elif offset == CONTROL:
            self.shift = value & 3
        elif offset == ESTIMATOR:
            self.estimator_enable = bool(value & 1)
            self.estimator_length = (value >> 4) & 0xF
            self.estimator_step = (value >> 8) & 0xFF
        elif offset == ARM:
            for bit in range(2 * ANTENNAS):
                if value >> bit & 1:
                    self.arm(bit >> 1, bit & 1)
        elif offset == ARM_CLEAR:
            for bit in range(2 * ANTENNAS):
                if value >> bit & 1:
                    self.disarm(bit >> 1, bit & 1)
        elif offset == STATUS:
            for antenna in range(ANTENNAS):
                if value >> antenna & 1:
                    self.status_refused[antenna] = False
                if value >> (4 + antenna) & 1:
                    self.status_late[antenna] = False
            if value >> 8 & 1:
                self.status_overrun = False
        elif offset == START_TIME:
            self.start_time = value
        return True

    def read_register(self, offset):
        if offset < MODEL_TABLE_SIZE:
            return self.table[offset]
        if offset == CONTROL:
            return self.shift
        if offset == ESTIMATOR:
            return (self.estimator_step << 8) | (self.estimator_length << 4) | int(self.estimator_enable)
        if offset == ARM:
            return sum(1 << (2 * antenna + slot) for antenna, slot in self.armed)
        if offset == STATUS:
            refused = sum(int(flag) << antenna for antenna, flag in enumerate(self.status_refused))
            late = sum(int(flag) << antenna for antenna, flag in enumerate(self.status_late))
            return refused | (late << 4) | (int(self.status_overrun) << 8)
        if offset == ACTIVE:
            word = int(self.running) << 8
            for antenna in range(ANTENNAS):
                if self.loaded[antenna]:
                    word |= 1 << antenna
                    word |= self.active_slot[antenna] << (4 + antenna)
                if self.valid[antenna]:
                    word |= 1 << (9 + antenna)
            return word
        if offset == SAMPLE_INDEX:
            return self.n
        if offset == START_TIME:
            return self.start_time
        if TRIM_BASE <= offset < TRIM_BASE + ANTENNAS:
            return self.trim[offset - TRIM_BASE]
        if ORIGIN_BASE <= offset < ORIGIN_BASE + ANTENNAS:
            return self.origin[offset - ORIGIN_BASE]
        if ADMIT_BASE <= offset < ADMIT_BASE + ANTENNAS:
            return self.admit[offset - ADMIT_BASE]
        return 0

    # -----------------------------------------------------------------------
    # Epoch and antenna validity
    # -----------------------------------------------------------------------

    def epoch(self, epoch_counts, valid):
        """Epoch pulse with the latched counts and the new valid states (list or mask)."""
        counts = [count & COUNT_MASK for count in epoch_counts]
        if isinstance(valid, int):
            after = [bool(valid >> antenna & 1) for antenna in range(ANTENNAS)]
        else:
            after = [bool(flag) for flag in valid]
        before = self.valid

        # An epoch that leaves no antenna valid on both sides has no time
        # reference to carry over, so it is treated as a start.
        kept = [antenna for antenna in range(ANTENNAS) if before[antenna] and after[antenna]]
        if not self.started or not self.running or not kept:
            self.start(counts, after)
            return

        reference = kept[0]
        elapsed = (counts[reference] - self.origin[reference]) & COUNT_MASK
        for antenna in range(ANTENNAS):
            if after[antenna] and not before[antenna]:
                self.origin[antenna] = (counts[antenna] - elapsed) & COUNT_MASK
                self.admit[antenna] = counts[antenna]
        self.valid = after
        self.running = any(after)

    def start(self, counts, after):
        self.started = True
        self.n = self.start_time
        for antenna in range(ANTENNAS):
            if after[antenna]:
                self.origin[antenna] = (counts[antenna] - self.start_time) & COUNT_MASK
                self.admit[antenna] = counts[antenna]
            self.trim[antenna] = 0
            self.loaded[antenna] = False
            self.active_slot[antenna] = None
            self.accumulator[antenna] = 0
            self.previous_accumulator[antenna] = 0
        self.block = None
        self.valid = after
        self.running = any(after)

    def drop(self, antenna):
        self.valid[antenna] = False
        self.running = any(self.valid)

    # -----------------------------------------------------------------------
    # Beam FIFOs
    # -----------------------------------------------------------------------

    # The engine's beam FIFO and the top's port FIFO hold the issued samples
    # until the port takes them. A stop or a start keeps them, so they leave
    # ahead of a new stream. Only a core reset (a new model) empties them.

    def room(self):
        return len(self.queue) < QUEUE_DEPTH

    def deliver(self, count=None):
        """Take up to count queued samples at the beam port, oldest first."""
        count = len(self.queue) if count is None else min(count, len(self.queue))
        taken, self.queue = self.queue[:count], self.queue[count:]
        return taken

    def set_port_ready(self, ready):
        """Beam ready held high (the port takes every sample at once) or low."""
        self.port_ready = bool(ready)
        return self.deliver() if self.port_ready else []

    # -----------------------------------------------------------------------
    # Sample positions
    # -----------------------------------------------------------------------

    def pending_load(self, antenna):
        segment = self.next_segment[antenna]
        if segment is None or not self.running:
            return None
        if segment[1][START] != self.n:
            return None
        return segment

    def delay_now(self, antenna):
        segment = self.pending_load(antenna)
        if segment is not None:
            return delay_of(segment[1][DELAY_C0] << 16)
        if self.loaded[antenna]:
            return delay_of(self.polynomials[antenna].delay[0])
        return 0, 0

    def position(self, antenna):
        k, _ = self.delay_now(antenna)
        return (self.origin[antenna] + self.n - k) & COUNT_MASK

    def newest_needed_word(self, antenna):
        """Word that must be complete before sample n can be issued."""
        return self.position(antenna) >> 3

    def oldest_needed_word(self, antenna):
        return ((self.position(antenna) - 3) & COUNT_MASK) >> 3

    def admitted(self, antenna, position):
        return (position - 3 - self.admit[antenna]) & COUNT_MASK < HALF_COUNT

    # -----------------------------------------------------------------------
    # One beam sample
    # -----------------------------------------------------------------------

    def update_segments(self):
        for antenna in range(ANTENNAS):
            segment = self.next_segment[antenna]
            if segment is None:
                continue
            slot, words = segment
            distance = (words[START] - self.n) & COUNT_MASK
            if distance == 0:
                self.polynomials[antenna].load(words)
                self.loaded[antenna] = True
                self.active_slot[antenna] = slot
            elif distance >= HALF_COUNT:
                self.status_late[antenna] = True
            else:
                continue
            self.armed.discard((antenna, slot))
            self.next_segment[antenna] = None

    def update_block(self):
        block = ((self.n - self.start_time) & COUNT_MASK) >> estimator_length(self.estimator_length)
        if self.block is not None and block != self.block:
            for antenna in range(ANTENNAS):
                if self.estimator_enable:
                    change = self.estimator_step * sign(self.previous_accumulator[antenna])
                    self.trim[antenna] = (self.trim[antenna] + change) & TRIM_MASK
                self.previous_accumulator[antenna] = self.accumulator[antenna]
                self.accumulator[antenna] = 0
        self.block = block

    def step(self, streams, discard=False, left_out=()):
        """Evaluate sample n and advance to n + 1. Returns (beam_i, beam_q).

        streams[a](count) gives the sample byte of antenna a at a count. An
        antenna in left_out is kept out of this sample as on an overrun.
        """
        if not self.running:
            raise RuntimeError("engine is stopped, no sample can be issued")
        if not discard and not self.room():
            raise RuntimeError("beam FIFOs full, the engine waits")

        self.update_segments()
        self.update_block()

        trace = {
            "n": self.n, "discard": bool(discard),
            "k": [None] * ANTENNAS, "u": [None] * ANTENNAS, "m": [0] * ANTENNAS,
            "phi": [None] * ANTENNAS, "theta": [None] * ANTENNAS,
            "trim": list(self.trim), "takes_part": [False] * ANTENNAS,
            "fI": [None] * ANTENNAS, "fQ": [None] * ANTENNAS,
            "yI": [None] * ANTENNAS, "yQ": [None] * ANTENNAS,
        }

        # antenna paths
        for antenna in range(ANTENNAS):
            position = self.position(antenna)
            trace["m"][antenna] = position
            if not self.loaded[antenna]:
                continue

            polynomials = self.polynomials[antenna]
            k, u = delay_of(polynomials.delay[0])
            phi = phase_of(polynomials.phase[0])
            theta = (phi + self.trim[antenna]) & TRIM_MASK
            trace["k"][antenna] = k
            trace["u"][antenna] = u
            trace["phi"][antenna] = phi
            trace["theta"][antenna] = theta

            if not self.valid[antenna] or antenna in left_out:
                continue
            if not self.admitted(antenna, position):
                continue

            samples = [split_byte(streams[antenna]((position - j) & COUNT_MASK))
                       for j in range(FILTER_TAPS)]
            f_i = fd_filter([sample[0] for sample in samples], u)
            f_q = fd_filter([sample[1] for sample in samples], u)
            y_i, y_q = rotate(f_i, f_q, theta)
            trace["takes_part"][antenna] = True
            trace["fI"][antenna] = f_i
            trace["fQ"][antenna] = f_q
            trace["yI"][antenna] = y_i
            trace["yQ"][antenna] = y_q

        # combiner
        parts = [antenna for antenna in range(ANTENNAS) if trace["takes_part"][antenna]]
        sum_i = sum(trace["yI"][antenna] for antenna in parts)
        sum_q = sum(trace["yQ"][antenna] for antenna in parts)
        beam = (combine(sum_i, self.shift), combine(sum_q, self.shift))

        # phase estimator
        for antenna in parts:
            product = trace["yQ"][antenna] * sum_i - trace["yI"][antenna] * sum_q
            total = self.accumulator[antenna] + (product >> 6)
            self.accumulator[antenna] = to_signed(total, ACCUMULATOR_BITS)

        if discard or left_out:
            self.status_overrun = True
        if not discard:
            self.queue.append((self.n, beam))
            if self.port_ready:
                self.deliver()

        # polynomial step for the next sample
        for antenna in range(ANTENNAS):
            if self.loaded[antenna]:
                self.polynomials[antenna].step()
        self.n = (self.n + 1) & COUNT_MASK

        trace.update(sum_i=sum_i, sum_q=sum_q, beam_i=beam[0], beam_q=beam[1])
        self.last_trace = trace
        return beam

    def trace(self):
        """Values of the last step, one list entry for each antenna."""
        return self.last_trace


def run_engine(model, streams, count):
    return [model.step(streams) for _ in range(count)]
