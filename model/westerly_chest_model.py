# =============================================================================
# westerly_chest_model.py : bit-exact reference model of the estimator
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
MAX_PRB        = 69
SYMBOLS        = 14
MAX_DMRS       = 4
CLUSTERS       = 2
WIENER_SETS    = 4
WIENER_POS     = 8
WIENER_TAPS    = 4
WIENER_WORDS   = WIENER_SETS * WIENER_POS * WIENER_TAPS
SLOT_NUMBERS   = 20
GRID_POINTS    = 64
GRID_CENTRE    = 32
LAGS           = (4, 10, 14, 18)
BANK_WORDS     = 7 * 256
ACC_WIDTH      = 44


# -----------------------------------------------------------------------------
# Narrowing
# -----------------------------------------------------------------------------
def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def sat12(value):
    return max(-2048, min(2047, value))


def rs16(value, shift):
    return sat16(rnd(value, shift))


def rs12(value, shift):
    return sat12(rnd(value, shift))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Complex helpers (tuples of integers, exact)
# -----------------------------------------------------------------------------
def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    # conj(a) * b
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(a, factor):
    return (a[0] * factor, a[1] * factor)


def conj(a):
    return (a[0], -a[1])


# -----------------------------------------------------------------------------
# Sine table and phasors
# -----------------------------------------------------------------------------
SINE_TABLE = tuple(math.floor(1024 * math.sin(2 * math.pi * i / 512) + 0.5) for i in range(129))


def sin_phase(phase):
    phase %= 512
    quadrant = phase >> 7
    offset = phase & 127
    if quadrant == 0:
        return SINE_TABLE[offset]
    if quadrant == 1:
        return SINE_TABLE[128 - offset]
    if quadrant == 2:
        return -SINE_TABLE[offset]
    return -SINE_TABLE[128 - offset]


def cos_phase(phase):
    return sin_phase((phase + 128) % 512)


PHASOR_TABLE = tuple((cos_phase(f), sin_phase(f)) for f in range(512))


def phasor(phase):
    """E(f) = cos(f) + j sin(f), Q1.10, phase unit 2*pi/512."""
    return PHASOR_TABLE[phase % 512]


# -----------------------------------------------------------------------------
# TRS correlator
# -----------------------------------------------------------------------------
def correlate_beat(stored, beat):
    """Sum over antennas of conj(stored[a]) * beat[a], exact."""
    re = 0
    im = 0
    for a in range(4):
        sr, si = stored[a]
        br, bi = beat[a]
        re += sr * br + si * bi
        im += sr * bi - si * br
    return (re, im)


def check_accumulator(value):
    limit = 1 << (ACC_WIDTH - 1)
    for part in value:
        if not -limit <= part < limit:
            raise OverflowError("TRS accumulator beyond 44 bits")
    return value


# -----------------------------------------------------------------------------
# Doppler grid
# -----------------------------------------------------------------------------
def normalise(burst):
    """burst: four complex sums in lag order 4, 10, 14, 18. Returns (n, R16)."""
    parts = [part for value in burst for part in value]
    shift = 0
    while not all(-32768 <= (part >> shift) < 32768 for part in parts):
        shift += 1
    return shift, [(rs16(re, shift), rs16(im, shift)) for re, im in burst]


def grid_scores(r16):
    scores = []
    for g in range(GRID_POINTS):
        theta = g - GRID_CENTRE
        total = 0
        for (re, im), tau in zip(r16, LAGS):
            cos_value, sin_value = phasor(theta * tau)
            total += re * cos_value + im * sin_value
        scores.append(total)
    return scores


def pick_peaks(scores, min_spacing, weak_ratio):
    """Returns (g1, g2, two) from the 64 grid scores."""
    best = max(scores)
    g1 = scores.index(best)

    g2 = None
    for g in range(GRID_POINTS):
        rising = g == 0 or scores[g] > scores[g - 1]
        falling = g == GRID_POINTS - 1 or scores[g] >= scores[g + 1]
        if rising and falling and abs(g - g1) >= min_spacing:
            if g2 is None or scores[g] > scores[g2]:
                g2 = g

    if best <= 0:
        return GRID_CENTRE, GRID_CENTRE if g2 is None else g2, 0

    two = int(g2 is not None and scores[g2] > 0 and 8 * scores[g2] >= weak_ratio * best)
    return g1, GRID_CENTRE if g2 is None else g2, two


def grid_search(burst, min_spacing, weak_ratio):
    _, r16 = normalise(burst)
    return pick_peaks(grid_scores(r16), min_spacing, weak_ratio)


# -----------------------------------------------------------------------------
# Pseudoinverse, phasors and Wiener set choice
# -----------------------------------------------------------------------------
class SlotWeights:
    """Contents of one slot buffer."""

    def __init__(self):
        self.weights = [[(0, 0)] * MAX_DMRS for _ in range(CLUSTERS)]
        self.phasors = [[(0, 0)] * SYMBOLS for _ in range(CLUSTERS)]
        self.sets = [[0] * SYMBOLS for _ in range(CLUSTERS)]
        self.two_slot = 0
        self.gram = (0, 0)
        self.det = 0
        self.recip = 0
        self.n_prb = 0
        self.dmrs_count = 0
        self.dmrs_pos = [0] * MAX_DMRS


def pseudoinverse(dmrs_count, dmrs_pos, g1, g2, two, thresh):
    """thresh[c][level]; returns SlotWeights (n_prb left at 0)."""
    count = dmrs_count
    positions = list(dmrs_pos[:count])
    theta1 = g1 - GRID_CENTRE
    theta2 = g2 - GRID_CENTRE
    unit = 1 << 20

    two_slot = 0
    gram = (0, 0)
    det = count * count * unit
    if two and count >= 2:
        trial = (0, 0)
        for l in positions:
            trial = cadd(trial, phasor((theta2 - theta1) * l))
        trial_det = count * count * unit - (trial[0] ** 2 + trial[1] ** 2)
        if trial_det >= count * unit:
            two_slot = 1
            gram = trial
            det = trial_det
    recip = (1 << 44) // det

    result = SlotWeights()
    result.two_slot = two_slot
    result.gram = gram
    result.det = det
    result.recip = recip
    result.dmrs_count = count
    result.dmrs_pos = list(dmrs_pos)

    for i, l in enumerate(positions):
        e1 = phasor(-theta1 * l)
        e2 = phasor(-theta2 * l)
        n0 = csub(cscale(e1, count * 1024), cmul(gram, e2))
        n1 = csub(cscale(e2, count * 1024), cmul(conj(gram), e1))
        result.weights[0][i] = (rs12(n0[0] * recip, 34), rs12(n0[1] * recip, 34))
        if two_slot:
            result.weights[1][i] = (rs12(n1[0] * recip, 34), rs12(n1[1] * recip, 34))

    for l in range(SYMBOLS):
        result.phasors[0][l] = phasor(theta1 * l)
        if two_slot:
            result.phasors[1][l] = phasor(theta2 * l)

    for l in range(SYMBOLS):
        gain = 0
        for i in range(count):
            w = cadd(cmul(result.phasors[0][l], result.weights[0][i]),
                     cmul(result.phasors[1][l], result.weights[1][i]))
            w10 = (rnd(w[0], 10), rnd(w[1], 10))
            gain += w10[0] * w10[0] + w10[1] * w10[1]
        ng16 = min(65535, gain >> 10)
        for c in range(CLUSTERS):
            result.sets[c][l] = sum(1 for level in range(3) if ng16 > thresh[c][level])
    return result


def pack_cpx12(value):
    return ((value[1] & 0xFFF) << 12) | (value[0] & 0xFFF)


def buffer_entries(result):
    """The 64 words the solver writes, in buf_wr_index order."""
    entries = []
    for c in range(CLUSTERS):
        for i in range(MAX_DMRS):
            entries.append(pack_cpx12(result.weights[c][i]))
    for c in range(CLUSTERS):
        for l in range(SYMBOLS):
            entries.append(pack_cpx12(result.phasors[c][l]))
    for c in range(CLUSTERS):
        for l in range(SYMBOLS):
            entries.append(result.sets[c][l])
    return entries


# -----------------------------------------------------------------------------
# Solve stage
# -----------------------------------------------------------------------------
def solve_word(old, weights, index, sample, first):
    """old: bank word (c0 I, c0 Q, c1 I, c1 Q); weights[c][i]; sample: (I, Q).
    Returns the word written back."""
    if first:
        old = (0, 0, 0, 0)
    new = []
    for c in range(CLUSTERS):
        product = cmul(weights[c][index], sample)
        new.append(sat16(old[2 * c] + rnd(product[0], 14)))
        new.append(sat16(old[2 * c + 1] + rnd(product[1], 14)))
    return tuple(new)


# -----------------------------------------------------------------------------
# Output lanes
# -----------------------------------------------------------------------------
def tap_window(k, n_prb):
    """Returns (w0, pos) for tone k."""
    pilots = 6 * n_prb
    m = k >> 1
    odd = k & 1
    w0 = min(max(m - 1, 0), pilots - 4)
    if m == 0:
        pos = odd
    elif m <= pilots - 3:
        pos = 2 + odd
    elif m == pilots - 2:
        pos = 4 + odd
    else:
        pos = 6 + odd
    return w0, pos


def tap_sum(wiener, wiener_set, pos, window):
    """rs16 of the four-tap sum; window: four complex pilot estimates."""
    base = wiener_set * 32 + pos * 4
    re = 0
    im = 0
    for t in range(WIENER_TAPS):
        wr, wi = wiener[base + t]
        hr, hi = window[t]
        re += wr * hr - wi * hi
        im += wr * hi + wi * hr
    return (rs16(re, 8), rs16(im, 8))


def combine(phasors_l, taps):
    """out = rs16(sum over clusters of phasor * t16, 8)."""
    re = 0
    im = 0
    for (pr, pi), (tr, ti) in zip(phasors_l, taps):
        re += pr * tr - pi * ti
        im += pr * ti + pi * tr
    return (rs16(re, 8), rs16(im, 8))


def lane_beat(beat, n_prb, bank, phasors, sets, wiener):
    """One output beat. bank: list of words (c0 I, c0 Q, c1 I, c1 Q) by word index;
    phasors[c][l], sets[c][l], wiener[set*32 + pos*4 + tap]. Returns four (I, Q)."""
    k = beat // SYMBOLS
    l = beat % SYMBOLS
    w0, pos = tap_window(k, n_prb)
    out = []
    for a in range(4):
        taps = []
        for c in range(CLUSTERS):
            window = [bank[4 * (w0 + t) + a][2 * c: 2 * c + 2] for t in range(WIENER_TAPS)]
            taps.append(tap_sum(wiener, sets[c][l], pos, window))
        out.append(combine((phasors[0][l], phasors[1][l]), taps))
    return out


def slot_output(n_prb, bank, phasors, sets, wiener):
    """Every beat of a slot's output phase, as (tdata, tuser, tlast), fast path."""
    tones = 12 * n_prb
    beats = []
    used_sets = [sorted(set(sets[c])) for c in range(CLUSTERS)]
    active = [True, any(p != (0, 0) for p in phasors[1])]
    for k in range(tones):
        w0, pos = tap_window(k, n_prb)
        taps = []
        for a in range(4):
            per_cluster = []
            for c in range(CLUSTERS):
                table = {}
                if active[c]:
                    window = [bank[4 * (w0 + t) + a][2 * c: 2 * c + 2] for t in range(WIENER_TAPS)]
                    for s in used_sets[c]:
                        table[s] = tap_sum(wiener, s, pos, window)
                per_cluster.append(table)
            taps.append(per_cluster)
        for l in range(SYMBOLS):
            data = []
            for a in range(4):
                t0 = taps[a][0][sets[0][l]]
                t1 = taps[a][1][sets[1][l]] if active[1] else (0, 0)
                data.append(combine((phasors[0][l], phasors[1][l]), (t0, t1)))
            beat = k * SYMBOLS + l
            beats.append((pack_beat(data), l, int(beat == tones * SYMBOLS - 1)))
    return beats


# -----------------------------------------------------------------------------
# Beat packing
# -----------------------------------------------------------------------------
def pack_beat(samples):
    word = 0
    for a, (re, im) in enumerate(samples):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * a)
    return word


def unpack_beat(word):
    samples = []
    for a in range(4):
        lane = (word >> (32 * a)) & 0xFFFFFFFF
        samples.append((wrap_signed(lane, 16), wrap_signed(lane >> 16, 16)))
    return samples


# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------
REG_ID          = 0x000
REG_CONFIG      = 0x004
REG_DMRS        = 0x008
REG_SOLVER      = 0x00C
REG_THRESH0_LO  = 0x010
REG_THRESH0_HI  = 0x014
REG_THRESH1_LO  = 0x018
REG_THRESH1_HI  = 0x01C
REG_TABLE_LOCK  = 0x020
REG_STATUS      = 0x024
REG_DOPPLER     = 0x028
REG_SLOTS       = 0x02C
REG_WIENER      = 0x400

ID_VALUE        = 0x57430100

RESP_OKAY       = 0
RESP_SLVERR     = 2

STATUS_SHORT_SLOT      = 1 << 0
STATUS_COUNT_ERROR     = 1 << 1
STATUS_DMRS_UNMATCHED  = 1 << 2
STATUS_TRS_RESTART     = 1 << 3

DEFAULT_N_PRB       = 69
DEFAULT_DMRS_COUNT  = 3
DEFAULT_DMRS_POS    = (2, 7, 11, 0)
DEFAULT_MIN_SPACING = 8
DEFAULT_WEAK_RATIO  = 2
DEFAULT_THRESH      = ((256, 512, 1024), (256, 512, 1024))


def wiener_address(wiener_set, pos, tap):
    return REG_WIENER + 4 * (wiener_set * 32 + pos * 4 + tap)


def wiener_word(value):
    return (value[0] & 0xFFF) | ((value[1] & 0xFFF) << 16)


def pilot_tuser(symbol, trs=False, slot_start=False, slot_number=0):
    return (symbol & 0xF) | (int(trs) << 4) | (int(slot_start) << 5) | ((slot_number & 0x1F) << 6)


# -----------------------------------------------------------------------------
# Stream-level model of the block
# -----------------------------------------------------------------------------
BURST_EMPTY  = 0
BURST_HAVE_A = 1
BURST_HAVE_B = 2
BURST_HAVE_C = 3
BURST_HAVE_D = 4


class ModelError(Exception):
    """A script asked for an outcome that only timing would decide."""


class SlotState:

    def __init__(self, number, config):
        self.number = number
        self.n_prb = config["n_prb"]
        self.dmrs_count = config["dmrs_count"]
        self.dmrs_pos = list(config["dmrs_pos"])
        self.thresh = [list(row) for row in config["thresh"]]
        self.min_spacing = config["min_spacing"]
        self.weak_ratio = config["weak_ratio"]
        self.buffer = None
        self.done = set()
        self.absorbed = 0
        self.first_pending = True
        self.finished = False


class SymbolState:

    def __init__(self, symbol, trs, number, expected):
        self.symbol = symbol
        self.trs = trs
        self.number = number
        self.expected = expected
        self.count = 0
        self.role = None
        self.dmrs_index = None
        self.count_error = False


class Block:
    """Transaction-level model: pilot beats in stream order, register accesses,
    resets, and the expected estimate beats."""

    def __init__(self):
        self.wiener = [None] * WIENER_WORDS
        self.banks = [None] * BANK_WORDS
        self.trs_store = [[None] * 256, [None] * 256]
        self.expected = []
        self.slot_starts = []
        self.solved = []
        self.last_burst = None
        self.core_reset()

    # --- resets -------------------------------------------------------------
    def core_reset(self):
        self.config = {
            "n_prb": DEFAULT_N_PRB,
            "dmrs_count": DEFAULT_DMRS_COUNT,
            "dmrs_pos": list(DEFAULT_DMRS_POS),
            "thresh": [list(row) for row in DEFAULT_THRESH],
            "min_spacing": DEFAULT_MIN_SPACING,
            "weak_ratio": DEFAULT_WEAK_RATIO,
        }
        self.lock_request = 0
        self.lock_grant = 0
        self.status = 0
        self.slots_sent = 0
        self.grid = (GRID_CENTRE, GRID_CENTRE, 0)
        self.burst_valid = 0
        self.burst_state = BURST_EMPTY
        self.burst_slot = 0
        self.burst_symbol = 0
        self.accumulators = [(0, 0)] * 4
        self.discard = True
        self.slot = None
        self.symbol = None
        self.deferred = []
        self.bursts_completed = 0

    # --- pilot stream -------------------------------------------------------
    def pilot(self, tdata, tuser, tlast):
        samples = unpack_beat(tdata) if isinstance(tdata, int) else list(tdata)
        symbol = tuser & 0xF
        trs = (tuser >> 4) & 1
        slot_start = (tuser >> 5) & 1
        number = (tuser >> 6) & 0x1F

        if self.discard:
            if not slot_start:
                return
            self.discard = False
            self.symbol = None

        if self.symbol is None:
            if slot_start:
                self.start_slot(number)
            self.begin_symbol(symbol, trs, number)

        current = self.symbol
        index = current.count
        current.count += 1
        if index < current.expected:
            if current.trs:
                self.trs_beat(current, index, samples)
            elif current.dmrs_index is not None:
                self.dmrs_beat(current, index, samples)
        elif not current.count_error:
            current.count_error = True
            self.status |= STATUS_COUNT_ERROR

        if tlast:
            if current.count < current.expected:
                self.status |= STATUS_COUNT_ERROR
            self.end_symbol(current)
            self.symbol = None

    def start_slot(self, number):
        if self.slot is not None and not self.slot.finished and self.slot.absorbed > 0:
            self.status |= STATUS_SHORT_SLOT
            self.finish_slot(self.slot)
        self.slot = SlotState(number, self.config)

    def begin_symbol(self, symbol, trs, number):
        slot = self.slot
        expected = (3 if trs else 6) * slot.n_prb
        current = SymbolState(symbol, trs, number, expected)
        self.symbol = current
        if trs:
            self.trs_first(current)
            return

        if self.deferred:
            raise ModelError("DMRS beat presented while an output phase waits for the table lock")
        if slot.buffer is None:
            g1, g2, two = self.grid
            slot.buffer = pseudoinverse(slot.dmrs_count, slot.dmrs_pos, g1, g2, two, slot.thresh)
            slot.buffer.n_prb = slot.n_prb
            self.solved.append(slot.buffer)
        for i in range(slot.dmrs_count):
            if slot.dmrs_pos[i] == symbol:
                current.dmrs_index = i
                break
        if current.dmrs_index is None:
            self.status |= STATUS_DMRS_UNMATCHED

    def end_symbol(self, current):
        slot = self.slot
        if current.trs:
            if current.role == "D":
                self.complete_burst()
            return
        if current.dmrs_index is None:
            return
        slot.first_pending = False
        slot.absorbed += 1
        slot.done.add(current.dmrs_index)
        if len(slot.done) == slot.dmrs_count and not slot.finished:
            self.finish_slot(slot)

    # --- TRS burst ----------------------------------------------------------
    def trs_first(self, current):
        number = current.number
        symbol = current.symbol
        state = self.burst_state
        next_slot = (self.burst_slot + 1) % SLOT_NUMBERS
        if state == BURST_HAVE_A and number == self.burst_slot and symbol == self.burst_symbol + 4:
            current.role = "B"
            self.burst_state = BURST_HAVE_B
        elif state == BURST_HAVE_B and number == next_slot and symbol == self.burst_symbol:
            current.role = "C"
            self.burst_state = BURST_HAVE_C
        elif state == BURST_HAVE_C and number == next_slot and symbol == self.burst_symbol + 4:
            current.role = "D"
            self.burst_state = BURST_HAVE_D
        else:
            if state != BURST_EMPTY:
                self.status |= STATUS_TRS_RESTART
            current.role = "A"
            self.burst_state = BURST_HAVE_A
            self.burst_slot = number
            self.burst_symbol = symbol
            self.accumulators = [(0, 0)] * 4

    def stored(self, macro, tone):
        word = self.trs_store[macro][tone]
        if word is None:
            raise ModelError("TRS macro %d read at tone %d before any write" % (macro, tone))
        return word

    def trs_beat(self, current, tone, samples):
        acc = self.accumulators
        if current.role == "A":
            self.trs_store[0][tone] = samples
        elif current.role == "B":
            acc[0] = check_accumulator(cadd(acc[0], correlate_beat(self.stored(0, tone), samples)))
            self.trs_store[1][tone] = samples
        elif current.role == "C":
            acc[2] = check_accumulator(cadd(acc[2], correlate_beat(self.stored(0, tone), samples)))
            acc[1] = check_accumulator(cadd(acc[1], correlate_beat(self.stored(1, tone), samples)))
        else:
            acc[3] = check_accumulator(cadd(acc[3], correlate_beat(self.stored(0, tone), samples)))
            acc[2] = check_accumulator(cadd(acc[2], correlate_beat(self.stored(1, tone), samples)))

    # The search takes its limits from the snapshot of the slot in which the
    # burst completed, so a SOLVER write during that slot is not seen.
    def complete_burst(self):
        slot = self.slot
        self.last_burst = list(self.accumulators)
        self.grid = grid_search(self.accumulators, slot.min_spacing, slot.weak_ratio)
        self.burst_valid = 1
        self.bursts_completed += 1
        self.accumulators = [(0, 0)] * 4
        self.burst_state = BURST_EMPTY

    # --- solve stage --------------------------------------------------------
    def dmrs_beat(self, current, pilot, samples):
        slot = self.slot
        weights = slot.buffer.weights
        for a in range(4):
            word = 4 * pilot + a
            old = self.banks[word]
            if old is None and not slot.first_pending:
                raise ModelError("bank word %d read before any write" % word)
            self.banks[word] = solve_word(old, weights, current.dmrs_index, samples[a], slot.first_pending)

    # --- output phase -------------------------------------------------------
    def finish_slot(self, slot):
        slot.finished = True
        words = 24 * slot.n_prb
        if any(self.banks[w] is None for w in range(words)):
            raise ModelError("output would read a bank word never written")
        snapshot = self.banks[:words]
        if self.lock_grant:
            self.deferred.append((slot.buffer, snapshot))
        else:
            self.send(slot.buffer, snapshot)

    def send(self, buffer, bank):
        if any(value is None for value in self.wiener):
            raise ModelError("output phase with Wiener words never written")
        self.slot_starts.append(len(self.expected))
        self.expected.extend(slot_output(buffer.n_prb, bank, buffer.phasors, buffer.sets, self.wiener))
        self.slots_sent = (self.slots_sent + 1) & 0xFFFF

    # --- registers ----------------------------------------------------------
    @staticmethod
    def mapped(address):
        if address & 3:
            raise ModelError("unaligned register address 0x%03x" % address)
        return address <= REG_SLOTS or REG_WIENER <= address < REG_WIENER + 4 * WIENER_WORDS

    def write(self, address, data):
        if not self.mapped(address):
            return RESP_SLVERR
        cfg = self.config
        if address == REG_CONFIG:
            if 1 <= data & 0x7F <= MAX_PRB:
                cfg["n_prb"] = data & 0x7F
        elif address == REG_DMRS:
            if 1 <= data & 0x7 <= MAX_DMRS:
                cfg["dmrs_count"] = data & 0x7
            cfg["dmrs_pos"] = [(data >> (4 + 4 * i)) & 0xF for i in range(MAX_DMRS)]
        elif address == REG_SOLVER:
            cfg["min_spacing"] = data & 0x3F
            cfg["weak_ratio"] = (data >> 8) & 0xF
        elif address in (REG_THRESH0_LO, REG_THRESH1_LO):
            row = cfg["thresh"][(address - REG_THRESH0_LO) // 8]
            row[0] = data & 0xFFFF
            row[1] = (data >> 16) & 0xFFFF
        elif address in (REG_THRESH0_HI, REG_THRESH1_HI):
            cfg["thresh"][(address - REG_THRESH0_HI) // 8][2] = data & 0xFFFF
        elif address == REG_TABLE_LOCK:
            self.lock_request = data & 1
            if self.lock_request:
                self.lock_grant = 1
            else:
                self.lock_grant = 0
                pending = self.deferred
                self.deferred = []
                for buffer, bank in pending:
                    self.send(buffer, bank)
        elif address == REG_STATUS:
            self.status &= ~data & 0xF
        elif address >= REG_WIENER:
            self.wiener[(address - REG_WIENER) >> 2] = (wrap_signed(data, 12), wrap_signed(data >> 16, 12))
        return RESP_OKAY

    def read(self, address):
        if not self.mapped(address):
            return 0, RESP_SLVERR
        cfg = self.config
        if address == REG_ID:
            value = ID_VALUE
        elif address == REG_CONFIG:
            value = cfg["n_prb"]
        elif address == REG_DMRS:
            value = cfg["dmrs_count"]
            for i, pos in enumerate(cfg["dmrs_pos"]):
                value |= pos << (4 + 4 * i)
        elif address == REG_SOLVER:
            value = cfg["min_spacing"] | (cfg["weak_ratio"] << 8)
        elif address in (REG_THRESH0_LO, REG_THRESH1_LO):
            row = cfg["thresh"][(address - REG_THRESH0_LO) // 8]
            value = row[0] | (row[1] << 16)
        elif address in (REG_THRESH0_HI, REG_THRESH1_HI):
            value = cfg["thresh"][(address - REG_THRESH0_HI) // 8][2]
        elif address == REG_TABLE_LOCK:
            value = self.lock_request | (self.lock_grant << 1)
        elif address == REG_STATUS:
            value = self.status
        elif address == REG_DOPPLER:
            g1, g2, two = self.grid
            value = g1 | (g2 << 8) | (two << 16) | (self.burst_valid << 17)
        elif address == REG_SLOTS:
            value = self.slots_sent
        else:
            entry = self.wiener[(address - REG_WIENER) >> 2]
            if entry is None:
                raise ModelError("read of a Wiener word never written")
            value = wiener_word(entry)
        return value, RESP_OKAY
