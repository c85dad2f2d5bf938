"""Bit-exact reference model of the IQC block at its ports."""

TAPS_DEFAULT = 1
MAX_TAPS = 3
BRANCHES = 4

# ID register, low byte the hardware revision (release 1.2)
ID = 0x49514302

PHASE_ATAN = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
              10430, 5215, 2608, 1304, 652, 326, 163]
ANGLE_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
PHASE_GAIN_START = 39797

# quiet cycles around a configuration written in traffic
CHANGE_BEFORE = 32
CHANGE_AFTER = 1000

# answer of the symbol memory for a sample it never received
MEMORY_FILL_I = 0x2A7
MEMORY_FILL_Q = -0x3CB


# arithmetic
def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def rotation(phase):
    """C and S of the derotator for the phase of a sample."""
    angle = (-phase) % (1 << 24)
    quadrant = ((angle + (1 << 21)) >> 22) % 4
    z = ((angle + (1 << 21)) % (1 << 22)) - (1 << 21)
    x = PHASE_GAIN_START
    y = 0
    for i in range(15):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - PHASE_ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + PHASE_ATAN[i]
    c = rnd(x, 2)
    s = rnd(y, 2)
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]


def vector_angle(i_part, q_part):
    """Angle of a correlation word in units of 2**-16 turn."""
    if i_part >= 0:
        x, y, z = i_part, q_part, 0
    else:
        x, y, z = -i_part, -q_part, 1 << 15
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_ATAN[i]
    return wrap(z, 16)


# configuration
REGISTER_FIELDS = {
    0x008: [("dc_en", 0, 1), ("adapt_en", 1, 1), ("corr_en", 2, 1),
            ("freq_en", 3, 1), ("log_en", 4, 1), ("trk_en", 5, 1),
            ("fade_en", 6, 1)],
    0x00C: [("nlog2", 0, 5)],
    0x010: [("guard", 0, 15)],
    0x014: [("window", 0, 17)],
    0x018: [("frame_syms", 0, 8)],
    0x01C: [("frame_gap", 0, 17)],
    0x020: [("dc_shift", 0, 4), ("mu_shift", 8, 5), ("win_scale", 16, 5),
            ("win_leak", 24, 3), ("freq_shift", 28, 3)],
    0x024: [("trk_shift", 0, 4), ("amp_shift", 8, 4), ("restore_dist", 16, 5)],
    0x028: [("fade_low", 0, 16), ("fade_high", 16, 16)],
}
FIELD_RANGES = {"nlog2": (11, 16), "guard": (1, 16384), "amp_shift": (0, 11),
                "restore_dist": (1, 31)}
TIMING_FIELDS = ("nlog2", "guard", "window", "frame_syms", "frame_gap")


class Config:
    def __init__(self):
        self.dc_en = 1
        self.adapt_en = 0
        self.corr_en = 1
        self.freq_en = 1
        self.log_en = 1
        self.trk_en = 1
        self.fade_en = 1
        self.nlog2 = 14
        self.guard = 4096
        self.window = 0
        self.frame_syms = 0
        self.frame_gap = 0
        self.dc_shift = 10
        self.mu_shift = 12
        self.win_scale = 8
        self.win_leak = 3
        self.freq_shift = 2
        self.trk_shift = 4
        self.amp_shift = 6
        self.restore_dist = 4
        self.fade_low = 64
        self.fade_high = 128
        self.base_freq = [0] * BRANCHES

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        other.base_freq = list(self.base_freq)
        return other

    def write(self, address, data):
        """Apply an APB write. Returns False where the block answers slverr."""
        if 0x030 <= address <= 0x03C and address % 4 == 0:
            self.base_freq[(address - 0x030) // 4] = wrap(data, 24)
            return True
        if address not in REGISTER_FIELDS:
            return False
        values = {}
        for name, low, width in REGISTER_FIELDS[address]:
            value = (data >> low) & ((1 << width) - 1)
            low_limit, high_limit = FIELD_RANGES.get(name, (0, (1 << width) - 1))
            if value < low_limit or value > high_limit:
                return False
            values[name] = value
        self.__dict__.update(values)
        return True

    def read(self, address):
        if 0x030 <= address <= 0x03C:
            return to_unsigned(self.base_freq[(address - 0x030) // 4], 32)
        value = 0
        for name, low, _ in REGISTER_FIELDS[address]:
            value |= getattr(self, name) << low
        return value


class Branch:
    """State of one branch."""

    def __init__(self, taps):
        self.taps = taps
        self.dc = (0, 0)
        self.w = [(0, 0)] * taps
        self.mom = [(0, 0)] * taps
        self.x_history = [(0, 0)] * taps
        self.y_history = [(0, 0)] * taps
        self.phase = 0
        self.est = 0
        self.amp = 0
        self.samples = 0
        self.fade = False
        self.tail = 0
        self.restore = None
        self.wp = 0
        self.valid = 0
        self.overruns = 0
        self.overrun_seen = False
        self.missing = 0
        self.peak_position = 0
        self.peak_angle = 0
        self.restart_timing()

    def restart_timing(self):
        self.pos = 0
        self.symbol = 0
        self.gap_left = 0
        self.requests = 0
        self.running = (0, 0)
        self.window_open = False
        self.window_writes = False
        self.first_window = True
        self.pending = None
        self.held_since_window = False

    @property
    def held(self):
        return self.fade or self.tail > 0


class Block:
    def __init__(self, taps=TAPS_DEFAULT, config=None):
        self.taps = taps
        self.config = config.copy() if config else Config()
        self.corr = [[0] * 256 for _ in range(BRANCHES)]
        self.history = [[None] * 256 for _ in range(2)]
        self.written = set()
        self.core_reset()

    def core_reset(self):
        self.branch = [Branch(self.taps) for _ in range(BRANCHES)]
        self.trk = 0
        self.answer_errors = 0

    def timing_change(self):
        for state in self.branch:
            state.restart_timing()

    def set_config(self, config):
        changed = any(getattr(config, name) != getattr(self.config, name)
                      for name in TIMING_FIELDS)
        self.config = config.copy()
        if changed:
            self.timing_change()

    def frequency(self, b):
        return wrap(self.config.base_freq[b] + self.branch[b].est + self.trk, 24)

    def tracker_word(self, good, offset):
        if good and self.config.trk_en:
            self.trk = sat(self.trk + rnd(offset, self.config.trk_shift), 24)

    def sample(self, b, raw, memory):
        """Process one sample of branch b that takes its slot now.

        memory(x) sends the request and gives the answer (a, g, ag), or None
        when it is missing. Returns the FFT output and x.
        """
        cfg = self.config
        state = self.branch[b]
        taps = self.taps
        n_len = 1 << cfg.nlog2
        g_len = cfg.guard
        period = n_len + g_len

        # restored state is in force from the first sample after the hold
        if state.restore is not None and not state.held:
            record = state.restore
            state.restore = None
            if record == "reset":
                state.w = [(0, 0)] * taps
                state.mom = [(0, 0)] * taps
                state.dc = (0, 0)
                state.est = 0
            else:
                state.w, state.mom, state.dc, state.est, restored, distance = record
                state.w = list(state.w)
                state.mom = list(state.mom)
                state.wp = (restored + 1) % 32
                state.valid -= distance - 1

        held = state.held
        if held:
            state.held_since_window = True

        # frequency update from the last search
        # the step takes FREQ_SHIFT at the 1,023rd sample after the window,
        # and FREQ_EN at the 1,024th decides whether it is kept
        if state.pending is not None:
            state.pending[0] -= 1
            if state.pending[0] == 1:
                diff, u = state.pending[1]
                state.pending[1] = sat(state.est + rnd(diff, u + cfg.freq_shift), 24)
            elif state.pending[0] == 0:
                if not state.held_since_window and cfg.freq_en:
                    state.est = state.pending[1]
                state.pending = None

        # symbol timing
        gap = state.gap_left > 0
        if gap:
            state.gap_left -= 1
            position = None
        else:
            position = state.pos
            state.pos += 1
            if state.pos == period:
                state.pos = 0
                state.symbol += 1
                if cfg.frame_syms and state.symbol == cfg.frame_syms:
                    state.symbol = 0
                    state.gap_left = cfg.frame_gap

        # DC removal
        dc_used = state.dc
        x = (sat(raw[0] - rnd(dc_used[0], 8), 12), sat(raw[1] - rnd(dc_used[1], 8), 12))
        if cfg.dc_en and not held:
            state.dc = (sat(dc_used[0] + rnd(raw[0] * 256 - dc_used[0], cfg.dc_shift), 20),
                        sat(dc_used[1] + rnd(raw[1] * 256 - dc_used[1], cfg.dc_shift), 20))

        # widely-linear corrector
        x_terms = [x] + state.x_history[1:]
        total = (0, 0)
        for k in range(taps):
            product = cmul_conj(state.w[k], x_terms[k])
            total = (total[0] + product[0], total[1] + product[1])
        offset = crnd(total, 17)
        y = (sat(x[0] + offset[0], 12), sat(x[1] + offset[1], 12))
        y_terms = [y] + state.y_history[1:]
        w_used = list(state.w)
        mom_used = list(state.mom)
        if cfg.adapt_en and not held:
            for k in range(taps):
                moment = cmul(y, y_terms[k])
                step = crnd(moment, cfg.mu_shift)
                state.w[k] = csat((w_used[k][0] - step[0], w_used[k][1] - step[1]), 18)
                scaled = csat(crnd(moment, 10), 14)
                state.mom[k] = (mom_used[k][0] + rnd(scaled[0] - mom_used[k][0], 4),
                                mom_used[k][1] + rnd(scaled[1] - mom_used[k][1], 4))
        if taps > 1:
            state.x_history = [(0, 0), x] + state.x_history[1:taps - 1]
            state.y_history = [(0, 0), y] + state.y_history[1:taps - 1]

        # derotator, then the phase step with the word of this slot cycle
        c, s = rotation(state.phase)
        out = (sat(rnd(y[0] * c - y[1] * s, 13), 14), sat(rnd(y[0] * s + y[1] * c, 13), 14))
        est_used = state.est
        state.phase = wrap(state.phase + self.frequency(b), 24)

        # logger
        if position == 0 and cfg.log_en and not held:
            self.write_record(b, w_used, mom_used, dc_used, est_used)

        # correlator
        answer = memory(x)
        self.correlate(b, x, answer, position, gap, held, n_len, g_len, period)

        # fade detection
        level = (abs(x[0]) + abs(x[1])) * 8
        armed = state.samples >= 1 << (cfg.amp_shift + 2)
        state.amp = state.amp + rnd(level - state.amp, cfg.amp_shift)
        state.samples += 1
        if state.tail > 0:
            state.tail -= 1
        # a fade starts only with FADE_EN set and the detector armed, and
        # ends at FADE_HIGH whatever FADE_EN and the arming
        if state.fade:
            if state.amp >= cfg.fade_high:
                state.fade = False
                state.tail = 8
                self.start_restore(b)
        elif cfg.fade_en and armed and state.amp < cfg.fade_low:
            # a fade in the restore hold drops the pending restore
            state.fade = True
            state.tail = 0
            state.restore = None

        return out, x

    def write_record(self, b, w_used, mom_used, dc_used, est_used):
        state = self.branch[b]
        memory = self.history[b // 2]
        base = 128 * (b % 2) + 4 * state.wp
        for k in range(3):
            if k < self.taps:
                word = (to_unsigned(mom_used[k][1], 14) << 50 | to_unsigned(mom_used[k][0], 14) << 36
                        | to_unsigned(w_used[k][1], 18) << 18 | to_unsigned(w_used[k][0], 18))
            else:
                word = 0
            memory[base + k] = word
            self.written.add((4 + b // 2, base + k))
        self.written.add((4 + b // 2, base + 3))
        memory[base + 3] = (to_unsigned(est_used, 24) << 40 | to_unsigned(dc_used[1], 20) << 20
                            | to_unsigned(dc_used[0], 20))
        state.wp = (state.wp + 1) % 32
        state.valid = min(state.valid + 1, 32)

    def start_restore(self, b):
        state = self.branch[b]
        distance = self.config.restore_dist
        if distance > state.valid:
            state.restore = "reset"
            return
        record = (state.wp - distance) % 32
        memory = self.history[b // 2]
        base = 128 * (b % 2) + 4 * record
        w = []
        mom = []
        for k in range(self.taps):
            word = memory[base + k]
            w.append((wrap(word, 18), wrap(word >> 18, 18)))
            mom.append((wrap(word >> 36, 14), wrap(word >> 50, 14)))
        word = memory[base + 3]
        dc = (wrap(word, 20), wrap(word >> 20, 20))
        est = wrap(word >> 40, 24)
        state.restore = (w, mom, dc, est, record, distance)

    def correlate(self, b, x, answer, position, gap, held, n_len, g_len, period):
        cfg = self.config
        state = self.branch[b]
        spoiled = held or answer is None or gap
        if answer is None:
            state.missing = min(state.missing + 1, 65535)
            answer = ((0, 0), (0, 0), (0, 0))
        a, g, ag = answer
        t_add = crnd(cmul_conj(x, a), 6)
        t_rem = crnd(cmul_conj(g, ag), 6)
        requests = state.requests
        state.requests += 1
        if spoiled:
            state.window_writes = False
        if position is None:
            return

        # no window at all with WINDOW at L or above
        if cfg.window >= period:
            return
        start = cfg.window
        clear = (start - g_len) % period
        offset = (position - start) % period
        if position == clear:
            state.running = t_add
            state.window_open = True
            # the request of the clear sample itself counts
            state.window_writes = (requests + 1 >= n_len + g_len and cfg.corr_en and not spoiled)
        elif offset < 256:
            state.running = (wrap(state.running[0] + t_add[0] - t_rem[0], 36),
                             wrap(state.running[1] + t_add[1] - t_rem[1], 36))
        else:
            state.running = (wrap(state.running[0] + t_add[0], 36),
                             wrap(state.running[1] + t_add[1], 36))
        if offset >= 256 or not state.window_open:
            return

        if state.window_writes:
            v = (sat(rnd(state.running[0], cfg.win_scale), 24),
                 sat(rnd(state.running[1], cfg.win_scale), 24))
            word = self.corr[b][offset]
            if state.first_window:
                word = v
            else:
                old = (wrap(word, 24), wrap(word >> 24, 24))
                leak = cfg.win_leak
                word = (old[0] + rnd(v[0] - old[0], leak), old[1] + rnd(v[1] - old[1], leak))
            self.corr[b][offset] = to_unsigned(word[0], 24) | to_unsigned(word[1], 24) << 24
            self.written.add((b, offset))
        if offset == 255:
            state.window_open = False
            if state.window_writes:
                state.first_window = False
                self.search(b)
            state.window_writes = False

    def search(self, b):
        cfg = self.config
        state = self.branch[b]
        best = -1
        best_position = 0
        for position in range(256):
            word = self.corr[b][position]
            i_part, q_part = wrap(word, 24), wrap(word >> 24, 24)
            size = abs(i_part) + abs(q_part)
            if size > best:
                best = size
                best_position = position
        word = self.corr[b][best_position]
        theta = vector_angle(wrap(word, 24), wrap(word >> 24, 24))
        state.peak_position = best_position
        state.peak_angle = theta
        u = cfg.nlog2 - 8
        diff = wrap(theta - (state.est << u), 16)
        state.pending = [1024, (diff, u)]
        state.held_since_window = False

    # registers as APB reads them
    def status_word(self, b):
        state = self.branch[b]
        armed = state.samples >= 1 << (self.config.amp_shift + 2)
        return (int(state.held) | int(state.fade) << 1 | int(armed) << 2
                | int(state.first_window) << 3 | int(state.overrun_seen) << 4
                | state.wp << 8 | state.valid << 16)

    def read(self, address):
        if address == 0x04C:
            return to_unsigned(self.trk, 32)
        if address == 0x050:
            return self.answer_errors
        b = (address - 0x100) // 0x80
        offset = (address - 0x100) % 0x80
        state = self.branch[b]
        if offset == 0x00:
            return self.status_word(b)
        if offset == 0x04:
            return state.overruns
        if offset == 0x08:
            return state.missing
        if offset == 0x0C:
            return to_unsigned(state.est, 32)
        if offset == 0x10:
            return to_unsigned(self.frequency(b), 32)
        if offset == 0x14:
            return to_unsigned(state.dc[0], 32)
        if offset == 0x18:
            return to_unsigned(state.dc[1], 32)
        if offset == 0x1C:
            return state.peak_position | state.peak_angle % 65536 << 16
        if 0x20 <= offset < 0x38:
            k = (offset - 0x20) // 8
            if k >= self.taps:
                return 0
            return to_unsigned(state.w[k][(offset - 0x20) % 8 // 4], 32)
        if 0x40 <= offset < 0x4C:
            k = (offset - 0x40) // 4
            if k >= self.taps:
                return 0
            return to_unsigned(state.mom[k][0], 16) | to_unsigned(state.mom[k][1], 16) << 16
        raise ValueError("no status register at 0x%03x" % address)

    def status_addresses(self):
        addresses = [0x04C, 0x050]
        for b in range(BRANCHES):
            base = 0x100 + 0x80 * b
            addresses += [base + offset for offset in range(0, 0x20, 4)]
            addresses += [base + 0x20 + 4 * k for k in range(6)]
            addresses += [base + 0x40 + 4 * k for k in range(3)]
        return addresses


class SymbolMemory:
    """The symbol memory as the testbench models it."""

    def __init__(self):
        self.samples = [[] for _ in range(BRANCHES)]

    def request(self, b, x, n_len, g_len):
        stored = self.samples[b]
        stored.append(x)
        index = len(stored) - 1

        def older(distance):
            if index - distance < 0:
                return (MEMORY_FILL_I, MEMORY_FILL_Q)
            return stored[index - distance]

        return older(n_len), older(g_len), older(n_len + g_len), index


def slot_cycle(cycle, b):
    """First cycle after the one given whose slot is b."""
    return cycle + 1 + (b - cycle - 1) % 4


class Run:
    """Port-level run of one core-reset segment or more.

    A segment starts at a core reset. Its events are in cycles counted from
    its own cycle 0.
    """

    def __init__(self, taps=TAPS_DEFAULT):
        self.block = Block(taps)
        self.memory = SymbolMemory()
        self.memory_n = 1 << 14
        self.memory_g = 4096

    def segment(self, samples, tracker=(), drops=(), unasked=(), config=None,
                memory_sizes=None, reset_cycle=None, changes=()):
        """Run one segment.

        samples: list of (cycle, branch, i, q) in cycle order.
        tracker: list of (cycle, good, offset).
        drops: (branch, request index in this segment) whose answer is withheld.
        unasked: cycles in which an answer comes with no request.
        reset_cycle: the core reset is asserted after this cycle.
        changes: (cycle, config) of configurations written in traffic, in
        force from the first sample after the cycle. Only quiet inputs may
        surround them, as the block takes a write some cycles after its
        access ends.
        Returns the FFT events (cycle, branch, i, q) and the request events
        (cycle, branch, data), both in cycle order, and the drops as indices
        of the symbol memory.
        """
        block = self.block
        block.core_reset()
        block.written = set()
        first_index = [len(stored) for stored in self.memory.samples]
        drops = set((b, first_index[b] + index) for b, index in drops)
        if config is not None:
            block.set_config(config)
        if memory_sizes is not None:
            self.memory_n, self.memory_g = memory_sizes

        # input registers and slots
        entries = []
        waiting = [None] * BRANCHES
        for cycle, b, i_part, q_part in samples:
            if waiting[b] is not None and waiting[b][0] > cycle:
                block.branch[b].overruns = min(block.branch[b].overruns + 1, 65535)
                block.branch[b].overrun_seen = True
                entries.remove(waiting[b])
            entry = (slot_cycle(cycle, b), b, (i_part, q_part))
            waiting[b] = entry
            entries.append(entry)
        entries.sort()

        tracker = sorted(tracker)
        tracker_index = 0
        if reset_cycle is not None:
            entries = [entry for entry in entries if entry[0] + 2 <= reset_cycle]
        request_cycles = set(entry[0] + 2 for entry in entries)
        changes = sorted(changes, key=lambda change: change[0])
        for change_cycle, _ in changes:
            assert not any(change_cycle - CHANGE_BEFORE <= entry[0] <= change_cycle + CHANGE_AFTER
                           for entry in entries), change_cycle
        fft_events = []
        request_events = []
        for cycle, b, raw in entries:
            while changes and changes[0][0] < cycle:
                block.set_config(changes.pop(0)[1])
            while tracker_index < len(tracker) and tracker[tracker_index][0] <= cycle - 2:
                _, good, offset = tracker[tracker_index]
                block.tracker_word(good, offset)
                tracker_index += 1
            def answer(x):
                a, g, ag, index = self.memory.request(b, x, self.memory_n, self.memory_g)
                return None if (b, index) in drops else (a, g, ag)

            out, x = block.sample(b, raw, answer)
            fft_events.append((cycle + 9, b, out[0], out[1]))
            request_events.append((cycle + 2, b, to_unsigned(x[1], 12) << 12 | to_unsigned(x[0], 12)))
        for _, changed in changes:
            block.set_config(changed)
        while tracker_index < len(tracker):
            _, good, offset = tracker[tracker_index]
            block.tracker_word(good, offset)
            tracker_index += 1
        for cycle in unasked:
            if cycle - 4 not in request_cycles:
                block.answer_errors = min(block.answer_errors + 1, 65535)
        if reset_cycle is not None:
            fft_events = [event for event in fft_events if event[0] <= reset_cycle]
        fft_events.sort()
        request_events.sort()
        return fft_events, request_events, sorted(drops)
