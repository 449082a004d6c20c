import numpy as np

PERIOD = 512
SEGMENT = 64
SEGMENTS = PERIOD // SEGMENT
GROUPS = 8
LATENCY = 524
LANE_DELAY = 64
DECISION_DELAY = 64
MAX_TRACKS = 7
NEAR = 1
MAG_LIMIT = (1 << 21) - 1
SETTLE_UPDATES = 64
# a commit that reaches the chip side this many cycles before in_start applies to that period
ARRIVAL_LEAD = 2

ID_VALUE = 0x52495330

REG_CTRL = 0x004
REG_CHIP_THR = 0x008
REG_RATIO = 0x00C
REG_FLOOR_MIN = 0x010
REG_ADAPT = 0x014
REG_IRQ_CFG = 0x018
REG_COMMIT = 0x01C

COMMIT_GO = 1 << 0
COMMIT_SETTLE = 1 << 1

REGISTER_RESET = {
    REG_CTRL: 0x0000FF0F,
    REG_CHIP_THR: 0x00001000,
    REG_RATIO: 0x00000068,
    REG_FLOOR_MIN: 0x00000100,
    REG_ADAPT: 0x00000414,
    REG_IRQ_CFG: 0x00000000,
}

REGISTER_MASK = {
    REG_CTRL: 0x0000FF1F,
    REG_CHIP_THR: 0x00007FFF,
    REG_RATIO: 0x000000FF,
    REG_FLOOR_MIN: 0x001FFFFF,
    REG_ADAPT: 0x00000F1F,
    REG_IRQ_CFG: 0x00FFFF17,
}

FLOOR_RESET = REGISTER_RESET[REG_FLOOR_MIN]


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def unpack_chip(word):
    return [(signed(word >> (24 * c), 12), signed(word >> (24 * c + 12), 12)) for c in range(4)]


def pack_chip(channels):
    word = 0
    for c, (i, q) in enumerate(channels):
        word |= (i & 0xFFF) << (24 * c)
        word |= (q & 0xFFF) << (24 * c + 12)
    return word


def write_register(registers, address, data):
    if address not in REGISTER_MASK:
        return
    value = data & REGISTER_MASK[address]
    if address == REG_FLOOR_MIN and value < 16:
        value = 16
    if address == REG_ADAPT and (value >> 8) & 0xF == 0:
        value |= 1 << 8
    registers[address] = value


def requests_settle(writes):
    restart = COMMIT_GO | COMMIT_SETTLE
    return any(address == REG_COMMIT and data & restart == restart for address, data in writes)


class Config:
    def __init__(self, registers=None, settle=False):
        regs = dict(REGISTER_RESET)
        if registers:
            regs.update(registers)
        self.registers = regs
        ctrl = regs[REG_CTRL]
        self.blank_en = ctrl & 1
        self.whole_seg = (ctrl >> 1) & 1
        self.notch_en = (ctrl >> 2) & 1
        self.adapt_en = (ctrl >> 3) & 1
        self.active_set = (ctrl >> 4) & 1
        self.group_en = (ctrl >> 8) & 0xFF
        self.chip_thr = regs[REG_CHIP_THR]
        self.ratio = regs[REG_RATIO]
        self.floor_min = regs[REG_FLOOR_MIN]
        self.mu = regs[REG_ADAPT] & 0x1F
        self.miss_limit = (regs[REG_ADAPT] >> 8) & 0xF
        # a restart of the settling requested by the commit that sent this configuration
        self.settle = settle

    @classmethod
    def from_writes(cls, writes, settle=False):
        registers = dict(REGISTER_RESET)
        for address, data in writes:
            write_register(registers, address, data)
        return cls(registers, settle)


def codes_from_bytes(data):
    bits = np.zeros((8, PERIOD), dtype=np.int64)
    for address, byte in enumerate(data):
        code, word = address >> 6, address & 0x3F
        for b in range(8):
            bits[code, 8 * word + b] = (byte >> b) & 1
    return bits


def codes_to_bytes(bits):
    data = []
    for address in range(512):
        code, word = address >> 6, address & 0x3F
        byte = 0
        for b in range(8):
            byte |= int(bits[code][8 * word + b]) << b
        data.append(byte)
    return data


def phase_distance(a, b):
    d = (a - b) % PERIOD
    return min(d, PERIOD - d)


class Assignment:
    def __init__(self, mode, code, base, generation, code_set, phase=None):
        self.mode = mode
        self.code = code
        self.base = base
        self.generation = generation
        self.code_set = code_set
        self.phase = phase


class Group:
    def __init__(self):
        self.tracking = False
        self.code = 0
        self.phase = 0
        self.misses = 0
        self.late_turn = False


class Period:
    def __init__(self, number, start, bank, config):
        self.number = number
        self.start = start
        self.bank = bank
        self.config = config
        self.length = 0
        self.complete = False
        self.aborted = False
        self.sum_i = np.zeros(PERIOD, dtype=np.int64)
        self.sum_q = np.zeros(PERIOD, dtype=np.int64)
        self.detect = [None] * SEGMENTS


class Segment:
    def __init__(self, period, index, announced, assignments, restart=False):
        self.period = period
        self.index = index
        self.announced = announced
        self.assignments = assignments
        self.restart = restart


class Result:
    def __init__(self):
        self.released = []
        self.reports = []
        self.decisions = []
        self.periods = []
        self.aborted_periods = []
        self.completed_periods = []
        self.dropped_chips = []


class Model:
    def __init__(self, config, codes, lanes=32):
        if lanes < 16 or lanes > 48 or lanes % 8:
            raise ValueError("LANES must be 16 to 48 in steps of 8")
        self.config = config
        self.lanes = lanes
        self.lpg = lanes // GROUPS
        self.blocks = -(-PERIOD // self.lpg)
        # codes as 8 x 512 bits serve both sets, 2 x 8 x 512 gives each set its own
        bits = np.asarray(codes, dtype=np.int64)
        if bits.ndim == 2:
            bits = np.stack([bits, bits])
        self.code_sign = np.where(bits != 0, -1, 1)
        self.lane_offsets = np.arange(self.lpg)
        self.chip_offsets = np.arange(SEGMENT)

        # chip side after reset
        self.set_in_use = 0
        self.generation = 0
        self.groups = [Group() for _ in range(GROUPS)]
        self.sweep_code = 0
        self.sweep_block = 0
        self.floor = FLOOR_RESET
        self.settle_count = 0
        # a request is held from E until a segment is announced, and a restarting
        # segment that is not complete hands the restart to the next complete one
        self.settle_request = False
        self.restart_handover = False
        self.zero_uncounted = False
        self.bank = 0
        self.current = None
        self.period_count = 0
        self.aborted = 0
        self.locks = 0
        self.losses = 0
        self.sequence = 0
        self.pending = {}
        self.open_segment = None
        self.in_flight = {}

        # buffer and mask store, tagged with the owning period
        self.bank_words = [[0] * PERIOD for _ in range(2)]
        self.bank_flags = [[0] * PERIOD for _ in range(2)]
        self.bank_owner = [[None] * PERIOD for _ in range(2)]
        self.bank_detect = [[0] * SEGMENTS for _ in range(2)]
        self.detect_owner = [[None] * SEGMENTS for _ in range(2)]

        # canceller
        self.released = 0
        self.wr = 0
        self.wi = 0
        self.updates = []
        self.previous = [(0, 0)] * 4

        self.result = Result()

    def run(self, stimulus, tail=LATENCY + 16, changes=None):
        # changes maps a cycle to the configuration that the chip side holds from then on
        changes = changes or {}
        for cycle in range(len(stimulus) + tail):
            if cycle in changes:
                self.config = changes[cycle]
                if self.config.settle:
                    self.settle_request = True
            self.release(cycle)
            segment = self.pending.pop(cycle, None)
            if segment is not None:
                self.decide(segment, cycle)
            if cycle < len(stimulus):
                valid, start, word = stimulus[cycle]
            else:
                valid, start, word = 0, 0, 0
            self.ingress(cycle, valid, start, word)
        return self.result

    # framing

    def ingress(self, cycle, valid, start, word):
        if not valid:
            if self.current is not None:
                self.abort(cycle)
            return
        if start:
            if self.current is not None:
                self.abort(cycle)
            self.begin(cycle)
        elif self.current is None:
            self.result.dropped_chips.append(cycle)
            return

        period = self.current
        k = period.length
        period.length += 1
        channels = unpack_chip(word)
        sum_i = sum(c[0] for c in channels)
        sum_q = sum(c[1] for c in channels)
        period.sum_i[k] = sum_i
        period.sum_q[k] = sum_q
        flag = int(abs(sum_i) + abs(sum_q) > period.config.chip_thr)

        bank = period.bank
        self.bank_words[bank][k] = word
        self.bank_flags[bank][k] = flag
        self.bank_owner[bank][k] = period.number
        self.in_flight[cycle] = (period, k)

        if k % SEGMENT == 0:
            self.announce(period, k // SEGMENT, cycle)
        if k % SEGMENT == SEGMENT - 1:
            if self.restart_handover:
                self.open_segment.restart = True
                self.restart_handover = False
            self.pending[cycle + LANE_DELAY + DECISION_DELAY] = self.open_segment
            self.open_segment = None
        if k == PERIOD - 1:
            period.complete = True
            self.result.completed_periods.append((period.number, period.start))
            self.bank ^= 1
            self.current = None

    def begin(self, cycle):
        config = self.config
        period = Period(self.period_count, cycle, self.bank, config)
        self.period_count += 1
        self.current = period
        self.result.periods.append(period)
        if config.active_set != self.set_in_use:
            self.set_in_use = config.active_set
            self.generation += 1
            for group in self.groups:
                self.drop_track(group)
            self.sweep_code = 0
            self.sweep_block = 0

    def abort(self, cycle):
        period = self.current
        period.aborted = True
        self.result.aborted_periods.append((period.number, period.start, cycle, period.length))
        self.aborted = min(self.aborted + 1, 0xFFFF)
        if self.open_segment is not None and self.open_segment.restart:
            self.restart_handover = True
        self.open_segment = None
        self.current = None

    # scheduler

    def announce(self, period, index, cycle):
        # the first segment announced after E takes a request, as a code-set change would
        restart = self.settle_request
        if restart:
            self.settle_request = False
            self.generation += 1
            for group in self.groups:
                self.drop_track(group)
            self.sweep_code = 0
            self.sweep_block = 0

        enabled = period.config.group_en
        assignments = [None] * GROUPS
        for g, group in enumerate(self.groups):
            if not (enabled >> g) & 1:
                self.drop_track(group)
                continue
            if group.tracking:
                base = (group.phase - 1) % PERIOD
                if self.lpg == 2:
                    if group.late_turn:
                        base = group.phase
                    group.late_turn = not group.late_turn
                assignments[g] = Assignment("track", group.code, base, self.generation,
                                            self.set_in_use, group.phase)
            else:
                base = (self.lpg * self.sweep_block) % PERIOD
                assignments[g] = Assignment("sweep", self.sweep_code, base, self.generation,
                                            self.set_in_use)
                self.sweep_block += 1
                if self.sweep_block == self.blocks:
                    self.sweep_block = 0
                    self.sweep_code = (self.sweep_code + 1) % 8
        self.open_segment = Segment(period, index, cycle, assignments, restart)

    def drop_track(self, group):
        if group.tracking:
            group.tracking = False
            self.losses = min(self.losses + 1, 0xFF)

    # correlation and decisions

    def lane_magnitudes(self, period, index, assignment):
        chips = SEGMENT * index + self.chip_offsets
        positions = (chips[None, :] - assignment.base - self.lane_offsets[:, None]) % PERIOD
        signs = self.code_sign[assignment.code_set][assignment.code][positions]
        window = slice(SEGMENT * index, SEGMENT * (index + 1))
        acc_i = signs @ period.sum_i[window]
        acc_q = signs @ period.sum_q[window]
        mags = []
        for a, b in zip(acc_i, acc_q):
            mags.append(abs(signed(int(a), 20)) + abs(signed(int(b), 20)))
        return mags

    def decide(self, segment, cycle):
        period = segment.period
        config = period.config
        threshold = min((self.floor * config.ratio) >> 4, MAG_LIMIT)
        floor_before = self.floor
        count_before = self.settle_count
        restart = segment.restart
        if restart:
            self.settle_count = 0
            self.zero_uncounted = True
        settled = self.settle_count >= SETTLE_UPDATES

        def hit(m):
            return settled and m > threshold

        magnitudes = [None] * GROUPS
        detect = 0
        for g, assignment in enumerate(segment.assignments):
            if assignment is None:
                continue
            mags = self.lane_magnitudes(period, segment.index, assignment)
            magnitudes[g] = mags
            if any(hit(m) for m in mags):
                detect = 1

        # floor, lane order. A restart loads FLOOR_MIN at lane 0 in place of its update
        if restart:
            self.floor = config.floor_min
        for g, assignment in enumerate(segment.assignments):
            if assignment is None or assignment.mode != "sweep":
                continue
            for i, m in enumerate(magnitudes[g]):
                if restart and g == 0 and i == 0:
                    continue
                x = min(m, threshold) if settled else m
                # after a restart a muted lane updates the floor without counting
                if m or not self.zero_uncounted:
                    self.settle_count = min(self.settle_count + 1, SETTLE_UPDATES)
                self.floor = self.floor + ((x - self.floor) >> 4)
                self.floor = max(self.floor, config.floor_min)

        # group states, group order
        events = []
        for g, assignment in enumerate(segment.assignments):
            if assignment is None or assignment.generation != self.generation:
                continue
            group = self.groups[g]
            mags = magnitudes[g]
            if assignment.mode == "sweep" and not group.tracking:
                best = None
                for i, m in enumerate(mags):
                    if hit(m) and (best is None or m > mags[best]):
                        best = i
                if best is None:
                    continue
                candidate = (assignment.base + best) % PERIOD
                if self.refuse_lock(assignment.code, candidate):
                    events.append(("refused", g, assignment.code, candidate))
                    continue
                group.tracking = True
                group.code = assignment.code
                group.phase = candidate
                group.misses = 0
                group.late_turn = False
                self.locks = min(self.locks + 1, 0xFF)
                events.append(("lock", g, assignment.code, candidate))
            elif (assignment.mode == "track" and group.tracking
                  and group.code == assignment.code and group.phase == assignment.phase):
                phase = assignment.phase
                taps = []
                for offset in (0, -1, 1):
                    lane = (phase + offset - assignment.base) % PERIOD
                    if lane < self.lpg:
                        taps.append((mags[lane], offset))
                if any(hit(m) for m, _ in taps):
                    best_mag, best_offset = taps[0]
                    for m, offset in taps[1:]:
                        if m > best_mag:
                            best_mag, best_offset = m, offset
                    group.misses = 0
                    if best_offset:
                        group.phase = (phase + best_offset) % PERIOD
                        events.append(("move", g, group.code, group.phase))
                else:
                    group.misses += 1
                    if group.misses >= config.miss_limit:
                        self.drop_track(group)
                        events.append(("loss", g, group.code, group.phase))

        # meeting tracks
        for g in range(GROUPS):
            if not self.groups[g].tracking:
                continue
            for h in range(g + 1, GROUPS):
                other = self.groups[h]
                if (other.tracking and other.code == self.groups[g].code
                        and phase_distance(other.phase, self.groups[g].phase) <= NEAR):
                    self.drop_track(other)
                    events.append(("meet", h, other.code, other.phase))

        bank = period.bank
        self.bank_detect[bank][segment.index] = detect
        self.detect_owner[bank][segment.index] = period.number
        period.detect[segment.index] = detect

        self.result.decisions.append({
            "cycle": cycle,
            "period": period.number,
            "segment": segment.index,
            "announced": segment.announced,
            "threshold": threshold,
            "settled": settled,
            "restart": restart,
            "count_before": count_before,
            "count": self.settle_count,
            "floor_before": floor_before,
            "floor": self.floor,
            "detect": detect,
            "assignments": [None if a is None else (a.mode, a.code, a.base) for a in segment.assignments],
            "magnitudes": magnitudes,
            "events": events,
            "states": [(grp.tracking, grp.code, grp.phase) for grp in self.groups],
            "misses": [grp.misses for grp in self.groups],
        })

        if segment.index == SEGMENTS - 1:
            self.latch_report(period, magnitudes, cycle)

    def refuse_lock(self, code, candidate):
        tracking = [grp for grp in self.groups if grp.tracking]
        if len(tracking) >= MAX_TRACKS:
            return True
        for grp in tracking:
            if grp.code == code and phase_distance(grp.phase, candidate) <= NEAR:
                return True
        return False

    # report

    def latch_report(self, period, magnitudes, cycle):
        config = period.config
        bank = period.bank
        detect = 0
        masked = 0
        for s in range(SEGMENTS):
            detect |= period.detect[s] << s
            for k in range(SEGMENT * s, SEGMENT * (s + 1)):
                if self.chip_mask(config, period.detect[s], self.bank_flags[bank][k]):
                    masked += 1
        self.sequence = (self.sequence + 1) & 0xFFFF
        words = [
            self.sequence,
            detect | (masked << 16),
            self.aborted | (self.locks << 16) | (self.losses << 24),
            self.floor,
        ]
        for grp in self.groups:
            if grp.tracking:
                words.append(grp.phase | (grp.code << 12) | (1 << 16))
            else:
                words.append(0)
        for mags in magnitudes:
            words.append(0 if mags is None else max(mags))
        self.result.reports.append({
            "seq": self.sequence,
            "cycle": cycle,
            "period": period.number,
            "start": period.start,
            "words": words,
        })
        self.locks = 0
        self.losses = 0

    # release and canceller

    @staticmethod
    def chip_mask(config, detect, flag):
        return int(bool(config.blank_en and detect and (flag or config.whole_seg)))

    def release(self, cycle):
        entry = self.in_flight.pop(cycle - LATENCY, None)
        if entry is None:
            return
        period, k = entry
        if not period.complete:
            return
        bank = period.bank
        s = k // SEGMENT
        if self.bank_owner[bank][k] != period.number or self.detect_owner[bank][s] != period.number:
            raise RuntimeError("buffer or mask store overwritten before release")
        word = self.bank_words[bank][k]
        config = period.config
        mask = self.chip_mask(config, self.bank_detect[bank][s], self.bank_flags[bank][k])
        out = self.cancel(config, word, mask, k == 0)
        self.result.released.append((cycle - LATENCY, int(k == 0), out, mask, cycle))

    def cancel(self, config, word, mask, first):
        n = self.released
        self.released += 1
        if n >= 5:
            dr, di = self.updates[n - 5]
            self.wr = saturate(self.wr + dr, 16)
            self.wi = saturate(self.wi + di, 16)

        channels = [(0, 0)] * 4 if mask else unpack_chip(word)
        previous = [(0, 0)] * 4 if first else self.previous
        outputs = []
        for (zr, zi), (pr_in, pi_in) in zip(channels, previous):
            if config.notch_en:
                pr = (self.wr * pr_in - self.wi * pi_in) >> 14
                pi = (self.wr * pi_in + self.wi * pr_in) >> 14
                outputs.append((saturate(zr - pr, 12), saturate(zi - pi, 12)))
            else:
                outputs.append((zr, zi))

        if mask or not config.notch_en or not config.adapt_en:
            self.updates.append((0, 0))
        else:
            er = sum(y[0] for y in outputs)
            ei = sum(y[1] for y in outputs)
            sr = sum(z[0] for z in previous)
            si = sum(z[1] for z in previous)
            self.updates.append(((er * sr + ei * si) >> config.mu, (ei * sr - er * si) >> config.mu))

        self.previous = channels
        return pack_chip(outputs)


def arrival_changes(arrivals):
    changes = {}
    for cycle, config in arrivals.items():
        changes[cycle + ARRIVAL_LEAD] = config
    return changes


def run_model(registers, codes, stimulus, lanes=32, tail=LATENCY + 16, changes=None, arrivals=None):
    changes = dict(changes or {})
    for cycle, config in arrival_changes(arrivals or {}).items():
        if cycle in changes:
            raise ValueError("two configurations take effect in cycle %d" % cycle)
        changes[cycle] = config
    config = Config.from_writes(registers)
    model = Model(config, codes, lanes)
    return model.run(stimulus, tail, changes)
