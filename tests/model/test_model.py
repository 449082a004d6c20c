import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases as gc
import ris_model as rm

CODES = gc.code_set()
CACHE = {}


def built_lanes():
    with open(os.path.join(ROOT, "rtl", "daruma_ris.sv")) as f:
        return int(re.search(r"parameter int LANES = (\d+)", f.read()).group(1))


LANES = built_lanes()
LPG = LANES // 8


def case_result(name):
    if name not in CACHE:
        case = gc.CASE_BUILDERS[name](CODES)
        CACHE[name] = (case, gc.run_case(case, CODES))
    return CACHE[name]


def plain_stream(seed, pattern):
    rng = np.random.default_rng(seed)
    lines = []
    for kind, count in pattern:
        for k in range(count):
            word = int.from_bytes(rng.bytes(12), "little")
            if kind == "idle":
                lines.append((0, 0, word))
            elif kind == "drop":
                lines.append((1, 0, word))
            else:
                lines.append((1, int(k == 0), word))
    return lines + [(0, 0, 0)] * (rm.LATENCY + 8)


def compare_expect(expected_lines, released):
    """Returns the first mismatch between expect.txt lines and released chips, or None."""
    if len(expected_lines) != len(released):
        return "count %d against %d" % (len(expected_lines), len(released))
    for number, (line, chip) in enumerate(zip(expected_lines, released)):
        cycle, start, word = (int(field, 16) for field in line.split())
        if (cycle, start, word) != tuple(chip[:3]):
            return "line %d: %s" % (number, line)
    return None


# sample path

def test_latency_and_passthrough():
    pattern = [("idle", 3), ("drop", 4), ("period", 512), ("period", 512), ("period", 100),
               ("idle", 2), ("drop", 3), ("period", 512), ("period", 512)]
    stimulus = plain_stream(1, pattern)
    registers = [(rm.REG_CTRL, gc.ctrl(0))]
    result = rm.run_model(registers, CODES, stimulus, tail=0)
    assert len(result.released) == 4 * rm.PERIOD
    previous = None
    for ingress, start, word, mask, egress in result.released:
        assert egress - ingress == rm.LATENCY
        assert previous is None or egress > previous
        previous = egress
        valid, first, data = stimulus[ingress]
        assert valid and word == data and mask == 0
        assert start == first
    assert len(result.dropped_chips) == 7


def test_configuration_per_period():
    stimulus = [(1, int(k == 0), rm.pack_chip([(1500, 1500)] * 4)) for k in range(512)] * 3
    stimulus += [(0, 0, 0)] * (rm.LATENCY + 8)
    registers = [(rm.REG_CTRL, gc.ctrl(0)), (rm.REG_RATIO, 0x10)]
    blanking = rm.Config.from_writes(registers + [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN))])
    result = rm.run_model(registers, CODES, stimulus, tail=0, changes={700: blanking})
    masks = [chip[3] for chip in result.released]
    assert masks[:1024] == [0] * 1024
    assert masks[1024:] == [1] * 512


def test_commit_arrival_against_in_start():
    stimulus = [(1, int(k == 0), rm.pack_chip([(1500, 1500)] * 4)) for k in range(512)] * 2
    stimulus += [(0, 0, 0)] * (rm.LATENCY + 8)
    registers = [(rm.REG_CTRL, gc.ctrl(0)), (rm.REG_RATIO, 0x10)]
    blanking = rm.Config.from_writes(registers + [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN))])
    for arrival, masked in ((510, 512), (511, 0), (512, 0)):
        result = rm.run_model(registers, CODES, stimulus, tail=0, arrivals={arrival: blanking})
        assert sum(chip[3] for chip in result.released[512:]) == masked


def test_aborted_never_released():
    case, result = case_result("aborts")
    released = {chip[0] for chip in result.released}
    complete = set()
    for period in result.periods:
        chips = set(range(period.start, period.start + period.length))
        if period.complete:
            complete |= chips
        else:
            assert not chips & released
    assert released == complete
    assert result.reports[-1]["words"][2] & 0xFFFF == len(result.aborted_periods)


def test_bank_reuse_after_abort():
    case, result = case_result("aborts")
    periods = result.periods
    assert periods[0].bank == 0
    for before, after in zip(periods, periods[1:]):
        expected = before.bank ^ 1 if before.complete else before.bank
        assert after.bank == expected


def test_wrong_bank_rule_is_caught():
    # a bank that changes at every start lets the period after a short abort overwrite
    # a period that is still being released
    class EveryStart(rm.Model):
        starts = 0

        def begin(self, cycle):
            super().begin(cycle)
            self.current.bank = self.starts % 2
            self.starts += 1

    case, _ = case_result("aborts")
    model = EveryStart(rm.Config.from_writes(case.registers), CODES, case.lanes)
    try:
        model.run(case.stimulus, tail=0)
    except RuntimeError as error:
        assert "overwritten" in str(error)
    else:
        raise AssertionError("overwrite not detected")


# detector

def test_interferer_found_and_masked():
    phase = LPG * (64 + 3) + 1

    def level(period, k):
        return 0.0 if period == 0 else 1.0

    scene = gc.Scene(CODES, 11, noise=40.0, level=level,
                     interferers=[gc.Interferer(0, phase, complex(120, 90))])
    stream = gc.Stream(scene)
    stream.idle(2)
    for _ in range(4):
        stream.period_chips()
    registers = [
        (rm.REG_CTRL, gc.ctrl(gc.BLANK_EN | gc.WHOLE_SEG)),
        (rm.REG_RATIO, 0x60),
        (rm.REG_FLOOR_MIN, 0x400),
    ]
    result = rm.run_model(registers, CODES, stream.finish(), lanes=LANES, tail=0)
    assert any(gc.tracked(0, phase, r) for r in result.reports[1:3])
    last = result.reports[-1]["words"]
    assert last[1] == 0xFF | (512 << 16)
    for ingress, start, word, mask, egress in result.released[-rm.PERIOD:]:
        assert mask == 1 and word == 0


def test_code_set_change():
    phase = LPG * (64 + 3) + 1

    def level(period, k):
        return 0.0 if period == 0 else 1.0

    scene = gc.Scene(CODES, 12, noise=40.0, level=level,
                     interferers=[gc.Interferer(0, phase, complex(120, 90))])
    stream = gc.Stream(scene)
    for _ in range(5):
        stream.period_chips()
    stimulus = stream.finish()
    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_RATIO, 0x60), (rm.REG_FLOOR_MIN, 0x400)]
    other = np.roll(CODES, 1, axis=0)
    swap = rm.Config.from_writes(registers + [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN) & ~gc.ACTIVE_SET)])
    result = rm.run_model(registers, np.stack([other, CODES]), stimulus, lanes=LANES, tail=0,
                          changes={3 * rm.PERIOD + 1: swap})
    assert gc.tracked(0, phase, result.reports[2])
    assert result.reports[3]["words"][2] >> 24 == 1
    assert not any(w >> 16 & 1 for w in result.reports[3]["words"][4:12])
    first = next(d for d in result.decisions if d["period"] == 4 and d["segment"] == 0)
    assert [a[2] for a in first["assignments"]] == [LPG * g for g in range(8)]


def test_floor_never_below_minimum():
    for name in ("muted_floor", "workload", "near_tracks"):
        case, result = case_result(name)
        floor_min = rm.Config.from_writes(case.registers).floor_min
        for decision in result.decisions:
            assert decision["floor"] >= floor_min
    case, result = case_result("muted_floor")
    muted = [d for d in result.decisions if d["period"] < 4]
    assert all(d["detect"] == 0 for d in muted)
    assert muted[-1]["floor"] == 0x40


def test_floor_settles_after_reset():
    case, result = case_result("reset_settings_clean")
    settling = [d for d in result.decisions if not d["settled"]]
    assert len(settling) == -(-rm.SETTLE_UPDATES // LANES)
    assert all(d["detect"] == 0 and not d["events"] for d in settling)
    floor = rm.FLOOR_RESET
    for decision in settling:
        assert decision["floor_before"] == floor
        for mags in decision["magnitudes"]:
            for m in mags:
                floor = max(floor + ((m - floor) >> 4), rm.Config.from_writes(case.registers).floor_min)
        assert decision["floor"] == floor
    assert result.decisions[len(settling)]["settled"]


def test_correlation_by_direct_sum():
    case, result = case_result("group7_block")
    config = rm.Config.from_writes(case.registers)
    decision = next(d for d in result.decisions if d["events"])
    period = result.periods[decision["period"]]
    lpg = case.lanes // 8
    for g, assignment in enumerate(decision["assignments"]):
        mode, code, base = assignment
        for i in range(lpg):
            acc_i = acc_q = 0
            for j in range(rm.SEGMENT):
                k = rm.SEGMENT * decision["segment"] + j
                chips = rm.unpack_chip(case.stimulus[period.start + k][2])
                sign = -1 if CODES[code][(k - base - i) % rm.PERIOD] else 1
                acc_i += sign * sum(c[0] for c in chips)
                acc_q += sign * sum(c[1] for c in chips)
            assert decision["magnitudes"][g][i] == abs(acc_i) + abs(acc_q)
    threshold = min((decision["floor_before"] * config.ratio) >> 4, rm.MAG_LIMIT)
    assert decision["threshold"] == threshold


def test_sweep_order_and_wrap():
    stimulus = [(1, int(k == 0), 0) for k in range(512)] * 3 + [(0, 0, 0)] * 200
    for lanes in (16, 24, 32, 40, 48):
        lpg = lanes // 8
        result = rm.run_model([(rm.REG_CTRL, gc.ctrl(0))], CODES, stimulus, lanes=lanes, tail=0)
        assert len(result.decisions) == 24
        bases = [a[2] for d in result.decisions for a in d["assignments"]]
        codes = [a[1] for d in result.decisions for a in d["assignments"]]
        blocks = -(-512 // lpg)
        for n, (base, code) in enumerate(zip(bases, codes)):
            assert base == lpg * (n % blocks) and code == n // blocks


def test_decision_timing():
    case, result = case_result("group7_block")
    lock = next(d for d in result.decisions if d["events"])
    period = result.periods[lock["period"]]
    assert lock["cycle"] == period.start + 64 * lock["segment"] + 63 + 128
    later = [d for d in result.decisions if d["announced"] > lock["announced"]]
    assert [d["assignments"][7][0] for d in later[:3]] == ["sweep", "sweep", "track"]
    assert later[2]["announced"] >= lock["cycle"] > later[1]["announced"]


def test_two_lane_alternation():
    case, result = case_result("track_drift")
    assert case.lanes == 16
    group = gc.locks_of(result)[0][2]
    bases = [d["assignments"][group][2] for d in result.decisions
             if d["assignments"][group][0] == "track" and d["period"] >= 3]
    assert bases[:8] == [280, 281] * 4


def test_sidelobe_cases_need_the_one_phase_refusal(monkeypatch):
    for lanes in (16, 48):
        for name in ("sidelobe_pair", "sidelobe_track"):
            gc.run_case(gc.CASE_BUILDERS[name](CODES, lanes=lanes), CODES)

    # with the refusal reaching two phases the own phase is refused beside the sidelobe lock
    monkeypatch.setattr(rm, "NEAR", 2)
    for name in ("sidelobe_pair", "sidelobe_track"):
        case = gc.CASE_BUILDERS[name](CODES)
        try:
            gc.run_case(case, CODES)
        except RuntimeError as error:
            assert "no lock on %d" % dict(case.extra)["phase"] in str(error)
        else:
            raise AssertionError(name + " passes with a refusal of two phases")


def test_notch_update_delay():
    chip = rm.pack_chip([(100, 0)] * 4)
    stimulus = [(1, int(k == 0), chip) for k in range(512)] + [(0, 0, 0)] * (rm.LATENCY + 8)
    registers = [(rm.REG_CTRL, gc.ctrl(gc.NOTCH_EN | gc.ADAPT_EN)), (rm.REG_ADAPT, gc.adapt(4, 4))]
    result = rm.run_model(registers, CODES, stimulus, tail=0)
    words = [chip_out[2] for chip_out in result.released]

    # chip 1 gives the first non-zero update (400 x 400 >> 4), which reaches w at chip 6
    assert all(word == chip for word in words[:6])
    assert words[6] == rm.pack_chip([(100 - ((10000 * 100) >> 14), 0)] * 4)


def test_register_writes():
    config = rm.Config.from_writes([(rm.REG_FLOOR_MIN, 3), (rm.REG_ADAPT, 0x0000001F)])
    assert config.floor_min == 16 and config.miss_limit == 1 and config.mu == 31
    assert rm.Config().whole_seg == 1 and rm.Config().group_en == 0xFF


# case files

def test_cases_at_built_size():
    for name, builder in gc.CASE_BUILDERS.items():
        lanes = int(name[-2:]) if re.search(r"_l\d\d$", name) else LANES
        assert builder(CODES).lanes == lanes, name

def test_case_files_match_generator():
    for name in ("group7_block", "mask_modes", "commit_timing", "muted_restart", "settle_requests",
                 "sidelobe_pair"):
        folder = os.path.join(ROOT, "tests", "cases", name)
        if not os.path.isdir(folder):
            continue
        case, result = case_result(name)
        for file_name, lines in gc.case_files(case, CODES, result).items():
            with open(os.path.join(folder, file_name)) as f:
                assert f.read().splitlines() == lines, file_name


def test_old_generation_never_locks():
    case, result = case_result("set_change")
    periods = result.periods
    boundary = 0
    for decision in result.decisions:
        number = decision["period"]
        if number + 1 >= len(periods):
            continue
        following = periods[number + 1]
        if following.config.active_set == periods[number].config.active_set:
            continue
        for event in decision["events"]:
            if event[0] == "lock":
                assert decision["cycle"] <= following.start, (number, decision["segment"])
                boundary += decision["cycle"] == following.start
    assert boundary >= 2


def test_notch_saturates_both_ways():
    case, result = case_result("full_scale")
    outputs = {value for _, _, word, _, _ in result.released for chip in rm.unpack_chip(word) for value in chip}
    assert 2047 in outputs and -2048 in outputs


def test_corrupted_expect_fails():
    case, result = case_result("group7_block")
    lines = gc.case_files(case, CODES, result)["expect.txt"]
    assert compare_expect(lines, result.released) is None

    cycle, start, word = lines[700].split()
    flipped = "%024x" % (int(word, 16) ^ (1 << 37))
    corrupted = list(lines)
    corrupted[700] = " ".join((cycle, start, flipped))
    assert compare_expect(corrupted, result.released) == "line 700: " + corrupted[700]

    late = list(lines)
    late[5] = " ".join(("%x" % (int(cycle, 16) + 1), start, word))
    assert compare_expect(late, result.released) is not None


# restart of the settling

def noise_periods(seed, count, gap=0, level=None, interferers=()):
    scene = gc.Scene(CODES, seed, noise=100.0, level=level, interferers=interferers)
    stream = gc.Stream(scene)
    stream.idle(2)
    starts = []
    for _ in range(count):
        starts.append(len(stream.lines))
        stream.period_chips()
        stream.idle(gap)
    return stream.finish(), starts


def restart_config(registers):
    return rm.Config.from_writes(registers, settle=True)


def decisions_by_segment(result):
    return {(d["period"], d["segment"]): d for d in result.decisions}


def test_restart_taken_by_the_next_announced_segment():
    stimulus, starts = noise_periods(21, 3)
    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN))]
    request = restart_config(registers)
    for arrival, taken in ((starts[1] - 2, (1, 0)), (starts[1] - 1, (1, 1)), (starts[1] + 100, (1, 2)),
                           (starts[1] + 126, (1, 2)), (starts[1] + 127, (1, 3))):
        result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0, arrivals={arrival: request})
        assert gc.restarts_of(result) == [taken], (arrival, gc.restarts_of(result))


def test_restart_loads_floor_min_and_counts_from_the_next_lane():
    stimulus, starts = noise_periods(22, 3)
    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_FLOOR_MIN, 0x300)]
    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
                          changes={starts[1]: restart_config(registers)})
    decisions = decisions_by_segment(result)
    first = decisions[(1, 0)]
    assert first["restart"] and not first["settled"] and first["count"] == LANES - 1
    floor = 0x300
    for m in [m for mags in first["magnitudes"] for m in mags][1:]:
        floor = max(floor + ((m - floor) >> 4), 0x300)
    assert first["floor"] == floor
    settled = [decisions[(1, s)]["settled"] for s in range(rm.SEGMENTS)]
    unjudged = -(-rm.SETTLE_UPDATES // LANES) + (rm.SETTLE_UPDATES % LANES == 0)
    assert settled == [False] * unjudged + [True] * (rm.SEGMENTS - unjudged)
    assert not any(decisions[(1, s)]["detect"] or decisions[(1, s)]["events"] for s in range(unjudged))


def test_report_before_the_restart_keeps_its_floor():
    stimulus, starts = noise_periods(23, 3)
    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_FLOOR_MIN, 0x300)]
    plain = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0)
    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
                          changes={starts[1]: restart_config(registers)})
    assert result.reports[0]["words"] == plain.reports[0]["words"]
    assert result.reports[1]["words"][3] != plain.reports[1]["words"][3]


def test_restart_returns_tracks_to_the_sweep():
    phase = LPG * (64 + 3) + 1

    def level(period, k):
        return 0.0 if period == 0 else 1.0

    stimulus, starts = noise_periods(24, 5, level=level,
                                     interferers=[gc.Interferer(0, phase, complex(120, 90))])
    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_RATIO, 0x60), (rm.REG_FLOOR_MIN, 0x400)]
    arrival = starts[3] + 200
    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
                          arrivals={arrival: restart_config(registers)})
    decisions = decisions_by_segment(result)
    assert gc.tracked(0, phase, result.reports[2])
    restart = decisions[(3, 4)]
    assert restart["restart"]
    assert [a[:3] for a in restart["assignments"]] == [("sweep", 0, LPG * g) for g in range(8)]
    assert result.reports[3]["words"][2] >> 24 == 1 and not gc.tracked(0, phase, result.reports[3])
    # segments announced before the restart are judged, but their decisions change no group
    for s in (2, 3):
        assert decisions[(3, s)]["settled"] and not decisions[(3, s)]["events"]
    assert decisions[(3, 3)]["detect"]


def test_decisions_announced_before_a_restart_lock_nothing():
    phase = LPG * (64 + 3) + 1

    def level(period, k):
        return 0.0 if period == 0 else 1.0

    stimulus, starts = noise_periods(29, 3, level=level,
                                     interferers=[gc.Interferer(0, phase, complex(120, 90))])
    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_RATIO, 0x60), (rm.REG_FLOOR_MIN, 0x400)]
    plain = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0)
    period, segment = gc.locks_of(plain)[0][:2]
    # the segment after the one that finds the interferer takes the request
    arrival = starts[period] + rm.SEGMENT * segment + 10
    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
                          arrivals={arrival: restart_config(registers)})
    decision = decisions_by_segment(result)[(period, segment)]
    assert gc.restarts_of(result) == [(period, segment + 1)]
    assert decision["detect"] and not decision["events"]


def test_restart_of_an_incomplete_segment_moves_to_the_next_complete_one():
    scene = gc.Scene(CODES, 25, noise=100.0)
    stream = gc.Stream(scene)
    stream.idle(2)
    stream.period_chips()
    start = len(stream.lines)
    stream.period_chips(40)
    stream.idle(100)
    stream.period_chips()
    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_FLOOR_MIN, 0x280)]
    other = rm.Config.from_writes(registers + [(rm.REG_FLOOR_MIN, 0x500)])
    result = rm.run_model(registers, CODES, stream.finish(), lanes=LANES, tail=0,
                          changes={start - 10: restart_config(registers), start + 60: other})
    assert gc.restarts_of(result) == [(2, 0)]
    # the floor takes the FLOOR_MIN of the period that the completing segment belongs to
    first = decisions_by_segment(result)[(2, 0)]
    assert first["floor"] >= 0x500 and first["count"] == LANES - 1


def test_zero_magnitudes_count_only_before_a_restart():
    def level(period, k):
        return 0.0 if period in (1, 2) else 1.0

    stimulus, starts = noise_periods(26, 5, level=level)
    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN))]
    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
                          changes={starts[1]: restart_config(registers)})
    decisions = decisions_by_segment(result)
    assert all(decisions[(p, s)]["count"] == 0 and not decisions[(p, s)]["settled"]
               for p in (1, 2) for s in range(rm.SEGMENTS))
    assert [decisions[(3, s)]["count"] for s in range(4)] == [LANES * (s + 1) for s in range(4)]
    assert decisions[(3, 4)]["settled"]
    # after reset alone the muted segments count, as before release 1.2
    plain = decisions_by_segment(rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0))
    assert plain[(3, 0)]["settled"]


def test_requests_merge_and_restart_a_running_settling():
    stimulus, starts = noise_periods(27, 4, gap=300)
    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN, 0x07))]
    request = restart_config(registers)
    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
                          changes={starts[1] - 250: request, starts[1] - 20: request, starts[2] - 20: request})
    decisions = decisions_by_segment(result)
    assert gc.restarts_of(result) == [(1, 0), (2, 0)]
    assert decisions[(2, 0)]["count_before"] < rm.SETTLE_UPDATES


def test_restart_with_every_group_disabled_waits():
    stimulus, starts = noise_periods(28, 4)
    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN))]
    disabled = rm.Config.from_writes(registers + [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN, 0))], settle=True)
    enabled = rm.Config.from_writes(registers)
    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
                          changes={starts[1]: disabled, starts[2] - 10: enabled})
    decisions = decisions_by_segment(result)
    assert gc.restarts_of(result) == [(1, 0)]
    assert all(decisions[(1, s)]["count"] == 0 for s in range(rm.SEGMENTS))
    assert [decisions[(2, s)]["settled"] for s in range(5)] == [False] * 4 + [True]


def test_muted_return_needs_the_restart():
    case, result = case_result("muted_restart")
    code, phase = 1, 40
    assert all(lock[3] == code and rm.phase_distance(lock[4], phase) <= rm.NEAR for lock in gc.locks_of(result))
    plain = gc.without_restarts(case, CODES)
    assert any(rm.phase_distance(lock[4], phase) > rm.NEAR for lock in gc.locks_of(plain))
    assert plain.reports[4]["words"][1] >> 16 and not result.reports[4]["words"][1] >> 16


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  " + name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
