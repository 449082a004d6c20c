import argparse
import inspect
import math
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ris_model as rm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TAIL = rm.LATENCY + 8
# a change's register writes start this many stream lines before the line that it is due at
CHANGE_LEAD = 256
# a timed commit's register writes start this many stream lines before it reaches the chip side
COMMIT_LEAD = 128
# a commit issued while a timed one is in flight is given to the model this many lines after that period's start
FOLLOW_LINES = 16

BLANK_EN = 1 << 0
WHOLE_SEG = 1 << 1
NOTCH_EN = 1 << 2
ADAPT_EN = 1 << 3
ACTIVE_SET = 1 << 4


def ctrl(flags, group_en=0xFF):
    return flags | ACTIVE_SET | (group_en << 8)


def adapt(mu, miss_limit):
    return mu | (miss_limit << 8)


def code_set(seed=20):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 2, (8, rm.PERIOD))


class Interferer:
    def __init__(self, code, phase, gain, active=None):
        self.code = code
        self.phase = phase
        self.gain = gain
        self.active = active

    def phase_at(self, period, k):
        return self.phase(period, k) if callable(self.phase) else self.phase

    def is_active(self, period, k):
        return True if self.active is None else self.active(period, k)


class Scene:
    """Signal seen at ingress: noise, foreign codes and a tone, as a function of
    the period number and the chip index in the period."""

    def __init__(self, codes, seed, noise=0.0, interferers=(), tone=None, level=None):
        self.codes = codes
        self.rng = np.random.default_rng(seed)
        self.noise = noise
        self.interferers = list(interferers)
        self.tone = tone
        self.level = level

    def sample(self, cycle, period, k):
        noise = self.noise if self.level is None else self.noise * self.level(period, k)
        values = self.rng.normal(0.0, 1.0, (4, 2)) * noise
        for source in self.interferers:
            if not source.is_active(period, k):
                continue
            phase = source.phase_at(period, k)
            chip = 1 - 2 * int(self.codes[source.code][(k - phase) % rm.PERIOD])
            values[:, 0] += chip * source.gain.real
            values[:, 1] += chip * source.gain.imag
        if self.tone is not None:
            amplitude, frequency = self.tone
            for c in range(4):
                angle = 2 * math.pi * frequency * cycle + 0.7 * c
                values[c, 0] += amplitude * math.cos(angle)
                values[c, 1] += amplitude * math.sin(angle)
        channels = []
        for c in range(4):
            i = int(np.clip(np.rint(values[c, 0]), -2048, 2047))
            q = int(np.clip(np.rint(values[c, 1]), -2048, 2047))
            channels.append((i, q))
        return rm.pack_chip(channels)


class Stream:
    def __init__(self, scene, junk_seed=None):
        self.scene = scene
        self.lines = []
        self.period = 0
        self.junk = None if junk_seed is None else np.random.default_rng(junk_seed)

    def idle(self, count, start=0):
        for _ in range(count):
            word = 0
            if self.junk is not None:
                word = int.from_bytes(self.junk.bytes(12), "little")
            self.lines.append((0, start, word))

    def dropped(self, count):
        for j in range(count):
            self.lines.append((1, 0, self.scene.sample(len(self.lines), self.period, 500 + j)))

    def period_chips(self, count=rm.PERIOD):
        for k in range(count):
            self.lines.append((1, int(k == 0), self.scene.sample(len(self.lines), self.period, k)))
        self.period += 1

    def finish(self):
        self.idle(TAIL)
        return self.lines


class Case:
    def __init__(self, name, description, registers, stimulus, lanes=16, extra=None, check=None,
                 changes=None, other_set=None, commits=None, codes=None):
        self.name = name
        self.description = description
        self.registers = registers
        self.stimulus = stimulus
        self.lanes = lanes
        self.extra = extra or []
        self.check = check
        # (line, register writes) committed while the stream runs, due at that line
        self.changes = changes or []
        # (line, register writes) committed so that the commit reaches the chip side at that line
        self.commits = commits or []
        # codes of the set that CTRL does not select, loaded after the first commit
        self.other_set = other_set
        # codes of the selected set, when the case does not use the shared ones
        self.codes = codes


def case_codes(case, codes):
    if case.codes is not None:
        codes = case.codes
    if case.other_set is None:
        return codes
    selected = rm.Config.from_writes(case.registers).active_set
    sets = [None, None]
    sets[selected] = np.asarray(codes)
    sets[1 - selected] = np.asarray(case.other_set)
    return np.stack(sets)


def commit_writes(case, change):
    for address, data in change:
        if address == rm.REG_COMMIT and not data & rm.COMMIT_GO:
            raise RuntimeError("%s: COMMIT write %x without GO" % (case.name, data))
    return rm.requests_settle(change)


def model_changes(case):
    changes = {}
    writes = list(case.registers)
    previous = None
    for line, change in case.changes:
        if line < CHANGE_LEAD or (previous is not None and line - CHANGE_LEAD <= previous):
            raise RuntimeError("%s: change at line %d too close to the start or the last change" % (case.name, line))
        if any(start for _, start, _ in case.stimulus[line - CHANGE_LEAD:line]):
            raise RuntimeError("%s: in_start within %d lines before the change at line %d" % (
                case.name, CHANGE_LEAD, line))
        writes += change
        changes[line] = rm.Config.from_writes(writes, commit_writes(case, change))
        previous = line
    return changes


def model_arrivals(case):
    arrivals = {}
    writes = list(case.registers) + [write for _, change in case.changes for write in change]
    previous = None
    timed = None
    for line, change in case.commits:
        # one named less than COMMIT_LEAD lines after a timed commit follows it at once on the bus
        follows = timed is not None and line - COMMIT_LEAD <= timed
        if line < COMMIT_LEAD or (previous is not None and line <= previous) or (follows and previous != timed):
            raise RuntimeError("%s: commit at line %d too close to the start or the last commit" % (case.name, line))
        if not follows:
            timed = line
        writes += change
        arrivals[line] = rm.Config.from_writes(writes, commit_writes(case, change))
        previous = line
    if case.changes and case.commits:
        raise RuntimeError("%s: changes and timed commits in one case" % case.name)
    return arrivals


def run_case(case, codes):
    result = rm.run_model(case.registers, case_codes(case, codes), case.stimulus, lanes=case.lanes, tail=0,
                          changes=model_changes(case), arrivals=model_arrivals(case))
    if result.reports and result.reports[-1]["cycle"] >= len(case.stimulus):
        raise RuntimeError(case.name + ": report after the end of the stream")
    if len(result.released) != rm.PERIOD * len(result.completed_periods):
        raise RuntimeError(case.name + ": released chips fall after the end of the stream")
    if case.check is not None:
        case.check(result)
    return result


def case_files(case, codes, result):
    files = {}
    files["regs.txt"] = ["%03x %08x" % (address, data) for address, data in case.registers]
    if case.codes is not None:
        codes = case.codes
    files["codes.txt"] = ["%02x" % byte for byte in rm.codes_to_bytes(codes)]
    if case.other_set is not None:
        files["codes.txt"] += ["%02x" % byte for byte in rm.codes_to_bytes(case.other_set)]
    if case.changes:
        files["changes.txt"] = ["%x %03x %08x" % (line, address, data)
                                for line, change in case.changes for address, data in change]
    if case.commits:
        files["commits.txt"] = ["%x %03x %08x" % (line, address, data)
                                for line, change in case.commits for address, data in change]
    files["stim.txt"] = ["%x %x %024x" % line for line in case.stimulus]
    files["expect.txt"] = ["%x %x %024x" % (cycle, start, word)
                           for cycle, start, word, _, _ in result.released]
    files["reports.txt"] = ["%04x " % report["seq"] + " ".join("%08x" % w for w in report["words"])
                            for report in result.reports]

    last_valid = max(i for i, line in enumerate(case.stimulus) if line[0])
    # case.txt is read by people as well, so its numbers are decimal
    summary = [
        ("description", case.description),
        ("lanes", case.lanes),
        ("cycles", len(case.stimulus)),
        ("last_valid", last_valid),
        ("periods", len(result.completed_periods)),
        ("aborted", len(result.aborted_periods)),
        ("released", len(result.released)),
        ("reports", len(result.reports)),
        ("expect_min_reports", min(1, len(result.reports))),
    ]
    if result.reports:
        summary.append(("first_report_cycle", result.reports[0]["cycle"]))
        summary.append(("last_report_cycle", result.reports[-1]["cycle"]))
    files["case.txt"] = ["%s %s" % item for item in summary + case.extra]
    return files


def write_case(case, codes, result, cases=CASES):
    folder = os.path.join(cases, case.name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for file_name, lines in case_files(case, codes, result).items():
        with open(os.path.join(folder, file_name), "w") as f:
            f.write("\n".join(lines) + "\n")


def locks_of(result):
    found = []
    for decision in result.decisions:
        for event in decision["events"]:
            if event[0] == "lock":
                found.append((decision["period"], decision["segment"]) + event[1:])
    return found


def tracked(code, phase, report):
    for word in report["words"][4:12]:
        if word >> 16 & 1 and (word >> 12) & 7 == code and word & 0x1FF == phase:
            return True
    return False


def check(condition, name, message):
    if not condition:
        raise RuntimeError("%s: %s" % (name, message))


def restarts_of(result):
    return [(d["period"], d["segment"]) for d in result.decisions if d["restart"]]


def without_restarts(case, codes):
    """The case run with every restart request taken out of its commits."""
    def plain(entries):
        return [(line, [write for write in change if write[0] != rm.REG_COMMIT]) for line, change in entries]

    other = Case(case.name, case.description, case.registers, case.stimulus, lanes=case.lanes,
                 changes=plain(case.changes), commits=plain(case.commits), other_set=case.other_set,
                 codes=case.codes)
    return run_case(other, codes)


GO_SETTLE = rm.COMMIT_GO | rm.COMMIT_SETTLE


# cases

def case_workload(codes):
    name = "workload"
    phase = 167
    registers = [
        (rm.REG_CTRL, ctrl(BLANK_EN | NOTCH_EN | ADAPT_EN)),
        (rm.REG_CHIP_THR, 0x580),
        (rm.REG_RATIO, 0x60),
        (rm.REG_FLOOR_MIN, 0x100),
        (rm.REG_ADAPT, adapt(12, 4)),
    ]
    scene = Scene(codes, 101, noise=150.0,
                  interferers=[Interferer(0, phase, complex(180, 170))],
                  tone=(90.0, 0.043))
    stream = Stream(scene)
    stream.idle(5)
    stream.dropped(3)
    for _ in range(20):
        stream.period_chips()

    def verify(result):
        check(any(tracked(0, phase, r) for r in result.reports[:4]), name, "interferer not tracked early")
        check(all(tracked(0, phase, r) for r in result.reports[4:]), name, "interferer track lost")

    return Case(name, "sustained_traffic_interferer_and_tone", registers, stream.finish(), check=verify)


def case_track_drift(codes, lanes=16, name="track_drift"):
    start_phase = 281

    # one chip slip in segment 3 of periods 4, 7 and 10
    def phase(period, k):
        chip = period * rm.PERIOD + k
        slips = sum(1 for j in (4, 7, 10) if chip >= j * rm.PERIOD + 200)
        return (start_phase + slips) % rm.PERIOD

    scene = Scene(codes, 202, noise=100.0, interferers=[Interferer(0, phase, complex(150, -120))])
    registers = [
        (rm.REG_CTRL, ctrl(BLANK_EN)),
        (rm.REG_CHIP_THR, 0x440),
        (rm.REG_RATIO, 0x58),
        (rm.REG_FLOOR_MIN, 0x100),
        (rm.REG_ADAPT, adapt(20, 4)),
    ]
    stream = Stream(scene)
    stream.idle(3)
    for _ in range(13):
        stream.period_chips()

    def verify(result):
        for report in result.reports[3:]:
            period = report["period"]
            check(tracked(0, phase(period, rm.PERIOD - 1), report), name,
                  "track not on the drifted phase in period %d" % period)

    return Case(name, "tracked_interferer_drifting_one_chip_every_three_periods", registers,
                stream.finish(), lanes=lanes, check=verify)


def case_aborts(codes):
    name = "aborts"
    scene = Scene(codes, 303, noise=100.0, interferers=[Interferer(0, 150, complex(160, 160))])
    registers = [
        (rm.REG_CTRL, ctrl(BLANK_EN | NOTCH_EN | ADAPT_EN)),
        (rm.REG_CHIP_THR, 0x500),
        (rm.REG_RATIO, 0x60),
        (rm.REG_FLOOR_MIN, 0x100),
        (rm.REG_ADAPT, adapt(14, 4)),
    ]
    stream = Stream(scene, junk_seed=304)
    stream.idle(4)
    stream.dropped(6)
    stream.idle(2, start=1)
    stream.period_chips()

    # early in_start after 1 to 16 chips, each behind a complete period
    for length in range(1, 17):
        stream.period_chips(length)
        stream.period_chips()

    # segment ends, last segment and gaps
    stream.period_chips(64)
    stream.period_chips(65)
    stream.period_chips()
    stream.period_chips(450)
    stream.period_chips()
    stream.period_chips(511)
    stream.period_chips()
    # the last abort that the report of the period before counts, and the first it misses
    stream.period_chips(126)
    stream.period_chips()
    stream.period_chips(127)
    stream.period_chips()
    stream.period_chips(500)
    stream.idle(1)
    stream.dropped(4)
    stream.idle(3)
    stream.period_chips(5)
    stream.idle(1, start=1)
    stream.dropped(2)
    stream.period_chips()
    stream.dropped(7)
    stream.period_chips()

    def verify(result):
        check(len(result.aborted_periods) == 24, name, "abort count %d" % len(result.aborted_periods))

    return Case(name, "aborts_by_early_start_and_gap", registers, stream.finish(), check=verify)


def intermittent(pattern):
    def active(period, k):
        row = pattern[min(period, len(pattern) - 1)]
        return row[k // rm.SEGMENT] == "1"
    return active


MASK_PHASE = 68
MASK_PATTERN = ["11111111", "11110000", "10101010", "00000000", "01100110", "11111111"]


def burst_level(period, k):
    # large chips in segments without the interferer, so flags are set there too
    return 6.0 if period in (1, 3) and k % rm.SEGMENT in range(20, 24) else 1.0


def case_mask_modes(codes):
    name = "mask_modes"
    scene = Scene(codes, 404, noise=90.0,
                  interferers=[Interferer(0, MASK_PHASE, complex(140, 150), intermittent(MASK_PATTERN))],
                  level=burst_level)
    registers = [
        (rm.REG_CTRL, ctrl(BLANK_EN)),
        (rm.REG_CHIP_THR, 0x4C0),
        (rm.REG_RATIO, 0x60),
        (rm.REG_FLOOR_MIN, 0x100),
        (rm.REG_ADAPT, adapt(20, 15)),
    ]
    stream = Stream(scene)
    stream.idle(2)
    for _ in range(len(MASK_PATTERN)):
        stream.period_chips()

    def verify(result):
        masked = [r["words"][1] >> 16 for r in result.reports]
        check(any(0 < m < 512 for m in masked), name, "no partly masked period")
        check(all(tracked(0, MASK_PHASE, r) for r in result.reports), name, "interferer not tracked")

    return Case(name, "chip_flag_masking", registers, stream.finish(), check=verify)


def case_whole_segment(codes):
    name = "whole_segment"
    scene = Scene(codes, 808, noise=90.0,
                  interferers=[Interferer(0, MASK_PHASE, complex(140, 150), intermittent(MASK_PATTERN))],
                  tone=(70.0, -0.11), level=burst_level)
    registers = [
        (rm.REG_CTRL, ctrl(BLANK_EN | WHOLE_SEG | NOTCH_EN | ADAPT_EN)),
        (rm.REG_CHIP_THR, 0x4C0),
        (rm.REG_RATIO, 0x60),
        (rm.REG_FLOOR_MIN, 0x100),
        (rm.REG_ADAPT, adapt(12, 15)),
    ]
    stream = Stream(scene)
    stream.idle(2)
    for _ in range(len(MASK_PATTERN)):
        stream.period_chips()

    def verify(result):
        for report in result.reports:
            detect = report["words"][1] & 0xFF
            check(report["words"][1] >> 16 == 64 * bin(detect).count("1"), name,
                  "whole segments not masked")
        check(all(tracked(0, MASK_PHASE, r) for r in result.reports), name, "interferer not tracked")

    return Case(name, "whole_segment_masking_with_notch", registers, stream.finish(), check=verify)


def case_muted_floor(codes):
    name = "muted_floor"
    muted = 4
    code = 1
    phase = 161

    def level(period, k):
        return 0.0 if period < muted else 1.0

    def active(period, k):
        return period >= muted

    scene = Scene(codes, 505, noise=4.0,
                  interferers=[Interferer(code, phase, complex(9, 7), active)], level=level)
    registers = [
        (rm.REG_CTRL, ctrl(BLANK_EN)),
        (rm.REG_CHIP_THR, 0x40),
        (rm.REG_RATIO, 0x60),
        (rm.REG_FLOOR_MIN, 0x40),
        (rm.REG_ADAPT, adapt(20, 4)),
    ]
    stream = Stream(scene)
    stream.idle(2)
    for _ in range(muted + 5):
        stream.period_chips()

    def verify(result):
        for report in result.reports[:muted]:
            check(report["words"][1] & 0xFF == 0, name, "detection while muted")
        check(any(tracked(code, phase, r) for r in result.reports[muted:]), name, "interferer not found")

    return Case(name, "muted_input_then_noise_and_interferer", registers, stream.finish(), check=verify)


def case_group7_block(codes, lanes=16):
    name = "group7_block"

    # a muted first period brings the floor to FLOOR_MIN, so no group locks on the start
    lpg = lanes // 8
    blocks = -(-rm.PERIOD // lpg)
    block = 64 + 8 * 5 + 7
    code = block // blocks
    phase = lpg * (block % blocks) + 1

    def level(period, k):
        return 0.0 if period == 0 else 1.0

    def active(period, k):
        return period > 0

    scene = Scene(codes, 606, noise=100.0, interferers=[Interferer(code, phase, complex(60, 40), active)],
                  level=level)
    registers = [
        (rm.REG_CTRL, ctrl(BLANK_EN | NOTCH_EN)),
        (rm.REG_CHIP_THR, 0x300),
        (rm.REG_RATIO, 0x50),
        (rm.REG_FLOOR_MIN, 0x800),
        (rm.REG_ADAPT, adapt(20, 4)),
    ]
    stream = Stream(scene)
    stream.idle(1)
    for _ in range(4):
        stream.period_chips()

    def verify(result):
        locks = locks_of(result)
        check(locks and locks[0][:4] == (1, 5, 7, code) and locks[0][4] == phase, name,
              "group 7 did not lock first: %s" % locks)

    return Case(name, "interferer_in_a_block_of_group_7", registers, stream.finish(), lanes=lanes,
                extra=[("phase", phase)], check=verify)


def case_near_tracks(codes, meeting=4 * 40 + 1):
    name = "near_tracks"
    # each pair straddles the last lane of one group and the first lane of the next
    lpg = 2
    near = lpg * (64 + 8 + 2) + lpg - 1
    swapped = lpg * (64 + 8 + 5) + lpg - 1

    def pairs(period, k):
        return 1 <= period <= 2

    def meetings(period, k):
        return period >= 3

    def late_phase(period, k):
        return meeting + 2 if period < 7 else meeting + 1

    def level(period, k):
        return 0.0 if period == 0 else 1.0

    gain = complex(200, 160)
    scene = Scene(codes, 707, noise=60.0, level=level, interferers=[
        Interferer(0, near, 0.6 * gain, pairs),
        Interferer(0, near + 1, 0.4 * gain, pairs),
        Interferer(0, swapped, 0.4 * gain, pairs),
        Interferer(0, swapped + 1, 0.6 * gain, pairs),
        Interferer(1, meeting, 0.6 * gain, meetings),
        Interferer(1, late_phase, 0.6 * gain, meetings),
    ])
    registers = [
        (rm.REG_CTRL, ctrl(BLANK_EN)),
        (rm.REG_CHIP_THR, 0x900),
        (rm.REG_RATIO, 0x48),
        (rm.REG_FLOOR_MIN, 0x1800),
        (rm.REG_ADAPT, adapt(20, 6)),
    ]
    stream = Stream(scene)
    stream.idle(2)
    for _ in range(9):
        stream.period_chips()

    def verify(result):
        refused = [e for d in result.decisions for e in d["events"] if e[0] == "refused"]
        meets = [e for d in result.decisions for e in d["events"] if e[0] == "meet"]
        check(any(e[3] == near + 1 for e in refused), name, "lock at %d not refused" % (near + 1))
        check(any(e[3] == swapped + 1 for e in refused), name, "lock at %d not refused" % (swapped + 1))
        check(meets, name, "no meeting tracks")
        stood = [d for d in result.decisions
                 if sorted(phase for tracking, code, phase in d["states"] if tracking and code == 1) == [meeting, meeting + 2]]
        check(stood, name, "tracks at %d and %d did not stand together" % (meeting, meeting + 2))

    return Case(name, "interferers_one_chip_apart_and_meeting_tracks", registers, stream.finish(),
                check=verify)


def case_set_change(codes):
    name = "set_change"
    other = code_set(21)
    sets = np.concatenate([codes, other])

    # a fresh sweep finds the interferer of set 1 in segment 6 and that of set 0 in segment 7
    gain = complex(80, -60)
    scene = Scene(sets, 909, noise=100.0, interferers=[Interferer(0, 100, gain), Interferer(8, 122, gain)])
    flags = NOTCH_EN | ADAPT_EN
    registers = [
        (rm.REG_CTRL, ctrl(flags | BLANK_EN)),
        (rm.REG_CHIP_THR, 0x440),
        (rm.REG_RATIO, 0x40),
        (rm.REG_FLOOR_MIN, 0x1000),
        (rm.REG_ADAPT, adapt(20, 4)),
    ]
    stream = Stream(scene)
    changes = []
    settings = {"set": 1, "blank": BLANK_EN, "groups": 0xFF}

    def period_after(gap, **change):
        stream.idle(gap)
        if change:
            settings.update(change)
            value = flags | settings["blank"] | settings["set"] * ACTIVE_SET | settings["groups"] << 8
            changes.append((len(stream.lines), [(rm.REG_CTRL, value)]))
        stream.period_chips()

    # set changes with the last decision that hits just before, at and after the next in_start
    period_after(3)
    for offset in range(-5, 6):
        for gap in (63 + offset, 127 + offset):
            period_after(gap, set=1 - settings["set"])

    # a lock from a fresh sweep whose decision lands just after the in_start of a
    # period without a set change, which must take it, and blanking that changes
    # between the two periods
    for gap in range(57, 64):
        for _ in range(2):
            period_after(20, set=1 - settings["set"], blank=BLANK_EN)
            period_after(gap, blank=0)

    # a tracking group disabled and enabled again, without a set change
    for groups, gap in ((0xFB, 62), (0xFF, 63), (0xFB, 64), (0xFF, 0)):
        period_after(gap, groups=groups)
    period_after(0)

    def verify(result):
        locks = [e for d in result.decisions for e in d["events"] if e[0] == "lock"]
        check(any(e[3] == 100 for e in locks) and any(e[3] == 122 for e in locks), name,
              "interferers of both sets not locked: %s" % locks)

    return Case(name, "code_set_and_group_changes_between_periods", registers, stream.finish(), check=verify,
                changes=changes, other_set=other)


def case_commit_timing(codes):
    name = "commit_timing"
    other = code_set(22)
    sets = np.concatenate([codes, other])
    scene = Scene(sets, 1111, noise=120.0, tone=(90.0, 0.043),
                  interferers=[Interferer(0, 167, complex(170, 160)), Interferer(8, 341, complex(170, 160))])
    flags = BLANK_EN | ADAPT_EN
    registers = [
        (rm.REG_CTRL, ctrl(flags | NOTCH_EN)),
        (rm.REG_CHIP_THR, 0x580),
        (rm.REG_RATIO, 0x60),
        (rm.REG_FLOOR_MIN, 0x100),
        (rm.REG_ADAPT, adapt(12, 4)),
    ]
    stream = Stream(scene)
    stream.idle(3)
    for _ in range(2):
        stream.period_chips()

    # every commit flips NOTCH_EN, so that the tone shows which configuration
    # a period took on each of its chips, and every other one also swaps the set
    commits = []
    offsets = {}
    settings = {"set": 1, "notch": 0}
    for offset in range(-4, 4):
        for swap, gap in ((False, 0), (True, 9)):
            stream.idle(gap)
            if swap:
                settings["set"] ^= 1
            value = flags | settings["notch"] * NOTCH_EN | settings["set"] * ACTIVE_SET | 0xFF << 8
            settings["notch"] ^= 1
            start = len(stream.lines)
            commits.append((start + offset, [(rm.REG_CTRL, value)]))
            offsets[start] = (offset, value)
            stream.period_chips()

    # A second commit issued while the first is still in flight must reach
    # the chip side only after the first transfer, so its period takes the first.
    followers = {}
    for offset in (-2, -4):
        first = flags | settings["notch"] * NOTCH_EN | settings["set"] * ACTIVE_SET | 0xFF << 8
        second = first ^ NOTCH_EN
        start = len(stream.lines)
        commits.append((start + offset, [(rm.REG_CTRL, first)]))
        commits.append((start + FOLLOW_LINES, [(rm.REG_CTRL, second)]))
        offsets[start] = (offset, first)
        stream.period_chips()
        followers[len(stream.lines)] = second
        stream.period_chips()
    stream.period_chips()

    def verify(result):
        for period in result.periods:
            if period.start not in offsets:
                continue
            offset, value = offsets[period.start]
            took = period.config.registers[rm.REG_CTRL] == value
            check(took == (offset <= -rm.ARRIVAL_LEAD), name, "period at line %d %s a commit %d cycles from it" % (
                period.start, "took" if took else "missed", offset))
        for period in result.periods:
            if period.start in followers:
                check(period.config.registers[rm.REG_CTRL] == followers[period.start], name,
                      "period at line %d missed the commit issued during a commit" % period.start)
        check(all(not p.aborted for p in result.periods), name, "aborted period")

    return Case(name, "commits_reaching_the_chip_side_4_cycles_before_to_3_after_in_start", registers,
                stream.finish(), check=verify, commits=commits, other_set=other)


class FlippedScene(Scene):
    """Scene whose every sixteenth chip is negated, so that the adapted notch
    predicts the opposite sign and its output saturates both ways."""

    def sample(self, cycle, period, k):
        word = super().sample(cycle, period, k)
        if k % 16 != 15:
            return word
        return rm.pack_chip([(min(-i, 2047), min(-q, 2047)) for i, q in rm.unpack_chip(word)])


def case_full_scale(codes):
    name = "full_scale"
    scene = FlippedScene(codes, 1010, noise=30.0, tone=(1800.0, 0.05))
    registers = [
        (rm.REG_CTRL, ctrl(NOTCH_EN | ADAPT_EN)),
        (rm.REG_FLOOR_MIN, 0x2000),
        (rm.REG_ADAPT, adapt(20, 4)),
    ]
    stream = Stream(scene)
    stream.idle(2)
    for _ in range(3):
        stream.period_chips()
    lines = stream.finish()

    def verify(result):
        high = 0
        low = 0
        for cycle, _, word, _, _ in result.released:
            for before, after in zip(rm.unpack_chip(lines[cycle][2]), rm.unpack_chip(word)):
                high += sum(1 for x, y in zip(before, after) if y == 2047 and x != 2047)
                low += sum(1 for x, y in zip(before, after) if y == -2048 and x != -2048)
        check(high >= 100 and low >= 100, name, "notch saturated %d times high and %d low" % (high, low))

    return Case(name, "full_scale_tone_with_sign_flips_saturating_the_notch", registers, lines, check=verify)


# every register at its reset value but ACTIVE_SET, which selects the loaded codes
RESET_CTRL = ctrl(BLANK_EN | WHOLE_SEG | NOTCH_EN | ADAPT_EN)


def case_reset_settings_clean(codes):
    name = "reset_settings_clean"
    scene = Scene(codes, 1111, noise=100.0)
    stream = Stream(scene)
    stream.idle(2)
    for _ in range(6):
        stream.period_chips()

    def verify(result):
        locks = locks_of(result)
        masked = sum(chip[3] for chip in result.released)
        detected = sum(1 for d in result.decisions if d["detect"])
        check(not locks and not masked and not detected, name,
              "%d locks, %d detections and %d blanked chips on clean input" % (len(locks), detected, masked))

    return Case(name, "clean_input_at_the_reset_settings", [(rm.REG_CTRL, RESET_CTRL)], stream.finish(),
                check=verify)


def case_reset_settings_sidelobe(codes):
    name = "reset_settings_sidelobe"
    code = 0
    phase = 301
    scene = Scene(codes, 1302, noise=100.0, interferers=[Interferer(code, phase, complex(400, 300))])
    stream = Stream(scene)
    stream.idle(2)
    # the interferer is found in period 2, and a whole sweep of the other hypotheses follows
    for _ in range(40):
        stream.period_chips()

    def verify(result):
        locks = locks_of(result)
        check(locks and all(lock[3:] == (code, phase) for lock in locks), name,
              "locks other than the interferer: %s" % locks)
        first = next(n for n, r in enumerate(result.reports) if tracked(code, phase, r))
        check(first <= 3, name, "interferer found in period %d" % first)
        check(all(tracked(code, phase, r) for r in result.reports[first:]), name, "interferer track lost")

    return Case(name, "sidelobes_of_a_strong_interferer_at_the_reset_settings", [(rm.REG_CTRL, RESET_CTRL)],
                stream.finish(), check=verify)


SIDELOBE_SEED = 1294


def sidelobe_codes(codes, start):
    """The shared codes with code 0 made mostly alike two chips apart around the
    64 code chips from start, whose correlation with themselves is then 36 at
    two chips' offset and at most 12 at any other offset up to 16."""
    rng = np.random.default_rng(SIDELOBE_SEED)
    bits = rng.integers(0, 2, 97)
    flips = rng.random(97) > 0.78
    for j in range(2, len(bits)):
        bits[j] = bits[j - 2] ^ flips[j]
    own = np.array(codes)
    own[0, (start - 16 + np.arange(len(bits))) % rm.PERIOD] = bits
    return own


def sweep_lane(decision, code, phase, lanes):
    lpg = lanes // rm.GROUPS
    for g, assignment in enumerate(decision["assignments"]):
        if assignment is not None and assignment[:2] == ("sweep", code):
            lane = (phase - assignment[2]) % rm.PERIOD
            if lane < lpg:
                return g, lane
    return None


def first_sweep(result, code, phase, lanes):
    return next(n for n, d in enumerate(result.decisions) if sweep_lane(d, code, phase, lanes))


def check_followed(result, first, code, phase, name):
    decision = result.decisions[first]
    check(any(e[0] == "lock" and e[2:] == (code, phase) for e in decision["events"]), name,
          "no lock on %d in period %d segment %d: %s" % (phase, decision["period"], decision["segment"],
                                                         decision["events"]))
    for decision in result.decisions[first:]:
        check((True, code, phase) in decision["states"], name, "%d not tracked in period %d segment %d" % (
            phase, decision["period"], decision["segment"]))


def sidelobe_scene(codes, seed, phase):
    return Scene(codes, seed, noise=30.0, interferers=[Interferer(0, phase, complex(70, 60))])


SIDELOBE_REGISTERS = [(rm.REG_CTRL, RESET_CTRL), (rm.REG_RATIO, 0x40)]


def case_sidelobe_pair(codes, lanes=16, segment=5, group=2):
    name = "sidelobe_pair"

    # group 2 of segment 5 tests the code's own phase first, and group 1 the sidelobe two below it
    lpg = lanes // rm.GROUPS
    phase = lpg * (rm.GROUPS * segment + group)
    own = sidelobe_codes(codes, rm.SEGMENT * segment - phase)
    stream = Stream(sidelobe_scene(own, 1612, phase))
    stream.idle(2)
    for _ in range(6):
        stream.period_chips()

    def verify(result):
        first = first_sweep(result, 0, phase, lanes)
        decision = result.decisions[first]
        check((decision["period"], decision["segment"]) == (0, segment), name,
              "%d first tested in period %d segment %d" % (phase, decision["period"], decision["segment"]))
        lane = sweep_lane(decision, 0, phase - 2, lanes)
        check(lane is not None, name, "%d not tested with %d" % (phase - 2, phase))
        lower, index = lane
        check(decision["magnitudes"][lower][index] > decision["threshold"], name,
              "lane at %d below the threshold" % (phase - 2))
        locks = [e[1:] for e in decision["events"] if e[0] == "lock"]
        check(locks and locks[0] == (lower, 0, phase - 2), name, "no lock on %d ahead of the others: %s" % (
            phase - 2, locks))
        check_followed(result, first, 0, phase, name)

    return Case(name, "code_found_in_the_update_that_locks_its_sidelobe_two_phases_below", SIDELOBE_REGISTERS,
                stream.finish(), lanes=lanes, extra=[("phase", phase)], check=verify, codes=own)


def case_sidelobe_track(codes, lanes=16, segment=None):
    name = "sidelobe_track"

    # Group 7 of segment 4 locks on the sidelobe, and group 0 of segment 5 tests
    # the own phase. At 48 lanes the floor after segment 3 puts the threshold of
    # segment 4 above the sidelobe, so the case is placed one segment later there.
    if segment is None:
        segment = 6 if lanes == 48 else 5
    lpg = lanes // rm.GROUPS
    phase = lpg * rm.GROUPS * segment
    own = sidelobe_codes(codes, rm.SEGMENT * (segment - 1) - phase)
    stream = Stream(sidelobe_scene(own, 1717, phase))
    stream.idle(2)
    for _ in range(6):
        stream.period_chips()

    def verify(result):
        first = first_sweep(result, 0, phase, lanes)
        decision = result.decisions[first]
        before = result.decisions[first - 1]
        check((decision["period"], decision["segment"]) == (0, segment), name,
              "%d first tested in period %d segment %d" % (phase, decision["period"], decision["segment"]))
        lane = sweep_lane(before, 0, phase - 2, lanes)
        check(lane is not None and ("lock", lane[0], 0, phase - 2) in before["events"], name,
              "no lock on %d in the update before: %s" % (phase - 2, before["events"]))
        check((True, 0, phase - 2) in decision["states"], name, "track on %d lost before %d was tested" % (
            phase - 2, phase))
        check_followed(result, first, 0, phase, name)

    return Case(name, "code_found_while_a_track_on_its_sidelobe_two_phases_below_stands", SIDELOBE_REGISTERS,
                stream.finish(), lanes=lanes, extra=[("phase", phase)], check=verify, codes=own)


def case_muted_restart(codes):
    name = "muted_restart"
    muted = 4
    code = 1
    phase = 40

    def level(period, k):
        return 0.0 if period < muted else 1.0

    def active(period, k):
        return period >= muted

    scene = Scene(codes, 1212, noise=100.0, interferers=[Interferer(code, phase, complex(100, 80), active)],
                  level=level)
    stream = Stream(scene)
    stream.idle(2)
    for _ in range(muted - 1):
        stream.period_chips()

    # the restart is requested while the input is still muted, so that it waits for the input
    stream.idle(270)
    changes = [(len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)])]
    stream.period_chips()
    for _ in range(6):
        stream.period_chips()
    case = Case(name, "muted_input_then_noise_and_interferer_with_a_restart_of_the_settling",
                [(rm.REG_CTRL, RESET_CTRL)], stream.finish(), changes=changes)

    def verify(result):
        locks = locks_of(result)
        check(locks and all(lock[3] == code and rm.phase_distance(lock[4], phase) <= rm.NEAR for lock in locks), name,
              "locks other than the interferer: %s" % locks)
        check(any(tracked(code, phase, r) for r in result.reports[muted:]), name, "interferer not found")
        check(restarts_of(result) == [(muted - 1, 0)], name, "restarts at %s" % restarts_of(result))
        unjudged = -(-rm.SETTLE_UPDATES // case.lanes)
        first = [d["settled"] for d in result.decisions if d["period"] == muted][:unjudged + 1]
        check(first == [False] * unjudged + [True], name, "settling after the mute %s" % first)
        # without the restart the same input locks on noise, which is the weakness covered
        plain = locks_of(without_restarts(case, codes))
        check(any(lock[3] != code or rm.phase_distance(lock[4], phase) > rm.NEAR for lock in plain), name,
              "no lock on noise without the restart: %s" % plain)

    case.check = verify
    return case


def case_settle_tracks(codes):
    name = "settle_tracks"
    other = code_set(23)
    sets = np.concatenate([codes, other])
    first = (0, 150)
    second = (8, 120)

    # the interferer of the first set leaves when the set is changed, and one of the other set arrives
    scene = Scene(sets, 1313, noise=50.0, interferers=[
        Interferer(first[0], first[1], complex(110, 90), lambda period, k: period < 8),
        Interferer(second[0], second[1], complex(130, 110), lambda period, k: period >= 8),
    ])
    registers = [
        (rm.REG_CTRL, ctrl(BLANK_EN)),
        (rm.REG_CHIP_THR, 0x500),
        (rm.REG_RATIO, 0x58),
        (rm.REG_FLOOR_MIN, 0x200),
        (rm.REG_ADAPT, adapt(20, 4)),
    ]
    stream = Stream(scene)
    changes = []

    # period 0 ends after two segments, so the settling after reset still runs when period 1 restarts it
    stream.idle(2)
    stream.period_chips(130)
    stream.idle(300)
    changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
    for _ in range(4):
        stream.period_chips()

    # a restart while a group tracks an interferer that stays
    stream.idle(270)
    changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
    for _ in range(3):
        stream.period_chips()

    # a restart in the commit that changes the set
    stream.idle(270)
    changes.append((len(stream.lines), [(rm.REG_CTRL, ctrl(BLANK_EN) & ~ACTIVE_SET), (rm.REG_COMMIT, GO_SETTLE)]))
    for _ in range(3):
        stream.period_chips()

    def verify(result):
        decisions = {(d["period"], d["segment"]): d for d in result.decisions}
        reports = {r["period"]: r for r in result.reports}
        check(restarts_of(result) == [(1, 0), (5, 0), (8, 0)], name, "restarts at %s" % restarts_of(result))
        check(decisions[(1, 0)]["count_before"] < rm.SETTLE_UPDATES, name, "settling after reset over before period 1")
        check(all(tracked(*first, reports[p]) for p in range(2, 5)), name, "first interferer not tracked in periods 2 to 4")
        check(reports[5]["words"][2] >> 24 == 1 and not tracked(*first, reports[5]), name,
              "track not returned to the sweep by the restart")
        check(all(tracked(*first, reports[p]) for p in (6, 7)), name, "first interferer not found again")
        check(reports[8]["words"][2] >> 24 >= 1 and not tracked(*first, reports[8]), name,
              "tracks kept across the set change")
        check(not any(lock[:2] == (p, s) for lock in locks_of(result) for p in (1, 5, 8) for s in range(5)), name,
              "lock while settling")
        check(any(tracked(second[0] - 8, second[1], reports[p]) for p in (8, 9)), name,
              "interferer of the other set not found")

    return Case(name, "restarts_of_the_settling_after_reset_while_tracking_and_with_a_set_change", registers,
                stream.finish(), check=verify, changes=changes, other_set=other)


def case_settle_requests(codes):
    name = "settle_requests"
    scene = Scene(codes, 1414, noise=100.0)
    # three groups give six floor updates a segment, so that the settling outlasts a period
    registers = [
        (rm.REG_CTRL, ctrl(BLANK_EN | WHOLE_SEG, 0x07)),
        (rm.REG_FLOOR_MIN, 0x300),
    ]
    stream = Stream(scene)
    changes = []
    stream.idle(2)
    for _ in range(2):
        stream.period_chips()

    # two requests before a segment takes them restart once
    stream.idle(270)
    changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
    stream.idle(270)
    changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
    for _ in range(2):
        stream.period_chips()

    # a request taken while the settling of the one before still runs restarts it again
    for _ in range(2):
        stream.idle(270)
        changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
        stream.period_chips()
    stream.period_chips()

    # the segment that takes the request is cut short, and the next complete one restarts
    stream.idle(270)
    changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
    stream.period_chips(40)
    stream.idle(10)
    for _ in range(2):
        stream.period_chips()

    def verify(result):
        decisions = {(d["period"], d["segment"]): d for d in result.decisions}
        check(restarts_of(result) == [(2, 0), (4, 0), (5, 0), (8, 0)], name, "restarts at %s" % restarts_of(result))
        check(decisions[(3, 3)]["settled"] and not decisions[(3, 2)]["settled"], name, "period 3 restarted")
        check(decisions[(5, 0)]["count_before"] < rm.SETTLE_UPDATES, name, "settling over before period 5")
        check(not decisions[(6, 2)]["settled"] and decisions[(6, 3)]["settled"], name, "period 5 did not restart")
        check(result.periods[7].aborted and decisions[(8, 0)]["count_before"] == rm.SETTLE_UPDATES, name,
              "restart not handed to the next complete segment")

    return Case(name, "two_requests_merged_a_restart_while_settling_and_one_on_a_cut_segment", registers,
                stream.finish(), check=verify,
                changes=changes)


def case_settle_commits(codes):
    name = "settle_commits"
    other = code_set(24)
    sets = np.concatenate([codes, other])
    scene = Scene(sets, 1515, noise=120.0, tone=(90.0, 0.043),
                  interferers=[Interferer(0, 167, complex(170, 160)), Interferer(8, 341, complex(170, 160))])
    flags = BLANK_EN | ADAPT_EN
    registers = [
        (rm.REG_CTRL, ctrl(flags | NOTCH_EN)),
        (rm.REG_CHIP_THR, 0x580),
        (rm.REG_RATIO, 0x60),
        (rm.REG_FLOOR_MIN, 0x100),
        (rm.REG_ADAPT, adapt(12, 4)),
    ]
    stream = Stream(scene)
    stream.idle(3)
    for _ in range(2):
        stream.period_chips()

    # Each request flips NOTCH_EN, so that the chips show which period took its
    # configuration, and the segment that takes the request is announced at
    # the chip given, or at the next segment boundary when it comes too late.
    commits = []
    expected = []
    settings = {"notch": 0, "set": ACTIVE_SET}

    def value():
        return flags | settings["notch"] * NOTCH_EN | settings["set"] | 0xFF << 8

    for chip in (0, 3 * rm.SEGMENT):
        for offset in range(-4, 4):
            settings["notch"] ^= 1
            start = len(stream.lines)
            commits.append((start + chip + offset, [(rm.REG_CTRL, value()), (rm.REG_COMMIT, GO_SETTLE)]))
            taken = chip if offset <= -rm.ARRIVAL_LEAD else chip + rm.SEGMENT
            expected.append((start, taken // rm.SEGMENT))
            # a commit near in_start is followed by a period without one, so that no two meet
            for _ in range(2 if chip == 0 else 1):
                stream.period_chips()

    # a request issued while a commit without one is in flight goes with the next transfer
    for offset in (-2, -4):
        settings["notch"] ^= 1
        start = len(stream.lines)
        commits.append((start + offset, [(rm.REG_CTRL, value())]))
        settings["notch"] ^= 1
        commits.append((start + FOLLOW_LINES, [(rm.REG_CTRL, value()), (rm.REG_COMMIT, GO_SETTLE)]))
        expected.append((start, 1))
        for _ in range(3):
            stream.period_chips()

    # a restart with a set change acts in the running period, the set change in the next
    settings["set"] = 0
    start = len(stream.lines)
    commits.append((start + 200, [(rm.REG_CTRL, value()), (rm.REG_COMMIT, GO_SETTLE)]))
    expected.append((start, 4))
    for _ in range(3):
        stream.period_chips()

    def verify(result):
        found = [(result.periods[p].start, s) for p, s in restarts_of(result)]
        check(found == expected, name, "restarts at %s, expected %s" % (found, expected))
        check(all(not p.aborted for p in result.periods), name, "aborted period")
        change = next(p for p in result.periods if p.start > expected[-1][0])
        check(change.config.active_set == 0 and result.periods[change.number - 1].config.active_set == 1, name,
              "set change not in the period after the restart")

    return Case(name, "restart_requests_reaching_the_chip_side_around_segment_announcements", registers,
                stream.finish(), check=verify, commits=commits, other_set=other)

CASE_BUILDERS = {
    "workload": case_workload,
    "track_drift": case_track_drift,
    "aborts": case_aborts,
    "mask_modes": case_mask_modes,
    "muted_floor": case_muted_floor,
    "group7_block": case_group7_block,
    "near_tracks": case_near_tracks,
    "whole_segment": case_whole_segment,
    "set_change": case_set_change,
    "full_scale": case_full_scale,
    "reset_settings_clean": case_reset_settings_clean,
    "reset_settings_sidelobe": case_reset_settings_sidelobe,
    "sidelobe_pair": case_sidelobe_pair,
    "sidelobe_track": case_sidelobe_track,
    "commit_timing": case_commit_timing,
    "muted_restart": case_muted_restart,
    "settle_tracks": case_settle_tracks,
    "settle_requests": case_settle_requests,
    "settle_commits": case_settle_commits,
    "track_drift_l32": lambda codes: case_track_drift(codes, 32, "track_drift_l32"),
    "track_drift_l48": lambda codes: case_track_drift(codes, 48, "track_drift_l48"),
}


def main():
    parser = argparse.ArgumentParser(description="write the test cases under tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--lanes", type=int, help="make the cases for this lane count")
    parser.add_argument("--out", default=CASES, help="folder of the case folders")
    args = parser.parse_args()
    codes = code_set()
    for name in args.names or CASE_BUILDERS:
        builder = CASE_BUILDERS[name]
        if args.lanes and "lanes" in inspect.signature(builder).parameters:
            case = builder(codes, lanes=args.lanes)
        else:
            case = builder(codes)
        # The interferers of most cases are placed for the sweep order at 16
        # lanes, so at another count a missed scenario is only reported.
        scenario = None
        if args.lanes and args.lanes != case.lanes:
            case.lanes = args.lanes
            scenario = case.check
            case.check = None
        result = run_case(case, codes)
        if scenario is not None:
            try:
                scenario(result)
            except RuntimeError as error:
                print("%s at LANES %d, scenario not met: %s" % (name, case.lanes, error))
        write_case(case, codes, result, args.out)
        print("%-16s %6d cycles %6d released %3d reports" % (
            name, len(case.stimulus), len(result.released), len(result.reports)))


if __name__ == "__main__":
    main()
