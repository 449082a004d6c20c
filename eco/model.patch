diff --git a/model/README.rst b/model/README.rst
index 9d10afa..6378ca8 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -49,6 +49,17 @@ The model does not derive either cycle from a bus write. The bus side, the
 crossings, resets and the interrupt are not modelled, and the ``dropped``
 report field is zero.
 
+A ``Config`` made with ``settle=True`` carries a restart of the settling, as
+a commit with GO and SETTLE does (``requests_settle`` tells it from the writes
+of a commit). The chip side holds the request from the cycle in which the
+configuration takes effect until the next segment is announced. That segment
+returns every track to the sweep, restarts the sweep pointer and starts a new
+code-set generation, and when it is decided it loads FLOOR_MIN in place of
+lane 0 and starts the count again. A restarting segment that does not
+complete hands the restart to the next complete one. From the first restart
+on, a lane of zero magnitude does not count. ``STATUS.SETTLING`` is not
+modelled, and each decision record holds the count before and after it.
+
 Use
 ---
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6f1c312..b5be31a 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -147,6 +147,13 @@ def case_codes(case, codes):
     return np.stack(sets)
 
 
+def commit_writes(case, change):
+    for address, data in change:
+        if address == rm.REG_COMMIT and not data & rm.COMMIT_GO:
+            raise RuntimeError("%s: COMMIT write %x without GO" % (case.name, data))
+    return rm.requests_settle(change)
+
+
 def model_changes(case):
     changes = {}
     writes = list(case.registers)
@@ -158,7 +165,7 @@ def model_changes(case):
             raise RuntimeError("%s: in_start within %d lines before the change at line %d" % (
                 case.name, CHANGE_LEAD, line))
         writes += change
-        changes[line] = rm.Config.from_writes(writes)
+        changes[line] = rm.Config.from_writes(writes, commit_writes(case, change))
         previous = line
     return changes
 
@@ -176,7 +183,7 @@ def model_arrivals(case):
         if not follows:
             timed = line
         writes += change
-        arrivals[line] = rm.Config.from_writes(writes)
+        arrivals[line] = rm.Config.from_writes(writes, commit_writes(case, change))
         previous = line
     if case.changes and case.commits:
         raise RuntimeError("%s: changes and timed commits in one case" % case.name)
@@ -264,6 +271,23 @@ def check(condition, name, message):
         raise RuntimeError("%s: %s" % (name, message))
 
 
+def restarts_of(result):
+    return [(d["period"], d["segment"]) for d in result.decisions if d["restart"]]
+
+
+def without_restarts(case, codes):
+    """The case run with every restart request taken out of its commits."""
+    def plain(entries):
+        return [(line, [write for write in change if write[0] != rm.REG_COMMIT]) for line, change in entries]
+
+    other = Case(case.name, case.description, case.registers, case.stimulus, lanes=case.lanes,
+                 changes=plain(case.changes), commits=plain(case.commits), other_set=case.other_set)
+    return run_case(other, codes)
+
+
+GO_SETTLE = rm.COMMIT_GO | rm.COMMIT_SETTLE
+
+
 # cases
 
 def case_workload(codes):
@@ -775,6 +799,235 @@ def case_reset_settings_sidelobe(codes):
                 stream.finish(), check=verify)
 
 
+def case_muted_restart(codes):
+    name = "muted_restart"
+    muted = 4
+    code = 1
+    phase = 40
+
+    def level(period, k):
+        return 0.0 if period < muted else 1.0
+
+    def active(period, k):
+        return period >= muted
+
+    scene = Scene(codes, 1212, noise=100.0, interferers=[Interferer(code, phase, complex(100, 80), active)],
+                  level=level)
+    stream = Stream(scene)
+    stream.idle(2)
+    for _ in range(muted - 1):
+        stream.period_chips()
+
+    # the restart is requested while the input is still muted, so that it waits for the input
+    stream.idle(270)
+    changes = [(len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)])]
+    stream.period_chips()
+    for _ in range(6):
+        stream.period_chips()
+    case = Case(name, "muted_input_then_noise_and_interferer_with_a_restart_of_the_settling",
+                [(rm.REG_CTRL, RESET_CTRL)], stream.finish(), changes=changes)
+
+    def verify(result):
+        locks = locks_of(result)
+        check(locks and all(lock[3] == code and rm.phase_distance(lock[4], phase) <= rm.NEAR for lock in locks), name,
+              "locks other than the interferer: %s" % locks)
+        check(any(tracked(code, phase, r) for r in result.reports[muted:]), name, "interferer not found")
+        check(restarts_of(result) == [(muted - 1, 0)], name, "restarts at %s" % restarts_of(result))
+        unjudged = -(-rm.SETTLE_UPDATES // case.lanes)
+        first = [d["settled"] for d in result.decisions if d["period"] == muted][:unjudged + 1]
+        check(first == [False] * unjudged + [True], name, "settling after the mute %s" % first)
+        # without the restart the same input locks on noise, which is the weakness covered
+        plain = locks_of(without_restarts(case, codes))
+        check(any(lock[3] != code or rm.phase_distance(lock[4], phase) > rm.NEAR for lock in plain), name,
+              "no lock on noise without the restart: %s" % plain)
+
+    case.check = verify
+    return case
+
+
+def case_settle_tracks(codes):
+    name = "settle_tracks"
+    other = code_set(23)
+    sets = np.concatenate([codes, other])
+    first = (0, 150)
+    second = (8, 120)
+
+    # the interferer of the first set leaves when the set is changed, and one of the other set arrives
+    scene = Scene(sets, 1313, noise=50.0, interferers=[
+        Interferer(first[0], first[1], complex(110, 90), lambda period, k: period < 8),
+        Interferer(second[0], second[1], complex(130, 110), lambda period, k: period >= 8),
+    ])
+    registers = [
+        (rm.REG_CTRL, ctrl(BLANK_EN)),
+        (rm.REG_CHIP_THR, 0x500),
+        (rm.REG_RATIO, 0x58),
+        (rm.REG_FLOOR_MIN, 0x200),
+        (rm.REG_ADAPT, adapt(20, 4)),
+    ]
+    stream = Stream(scene)
+    changes = []
+
+    # period 0 ends after two segments, so the settling after reset still runs when period 1 restarts it
+    stream.idle(2)
+    stream.period_chips(130)
+    stream.idle(300)
+    changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
+    for _ in range(4):
+        stream.period_chips()
+
+    # a restart while a group tracks an interferer that stays
+    stream.idle(270)
+    changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
+    for _ in range(3):
+        stream.period_chips()
+
+    # a restart in the commit that changes the set
+    stream.idle(270)
+    changes.append((len(stream.lines), [(rm.REG_CTRL, ctrl(BLANK_EN) & ~ACTIVE_SET), (rm.REG_COMMIT, GO_SETTLE)]))
+    for _ in range(3):
+        stream.period_chips()
+
+    def verify(result):
+        decisions = {(d["period"], d["segment"]): d for d in result.decisions}
+        reports = {r["period"]: r for r in result.reports}
+        check(restarts_of(result) == [(1, 0), (5, 0), (8, 0)], name, "restarts at %s" % restarts_of(result))
+        check(decisions[(1, 0)]["count_before"] < rm.SETTLE_UPDATES, name, "settling after reset over before period 1")
+        check(all(tracked(*first, reports[p]) for p in range(2, 5)), name, "first interferer not tracked in periods 2 to 4")
+        check(reports[5]["words"][2] >> 24 == 1 and not tracked(*first, reports[5]), name,
+              "track not returned to the sweep by the restart")
+        check(all(tracked(*first, reports[p]) for p in (6, 7)), name, "first interferer not found again")
+        check(reports[8]["words"][2] >> 24 >= 1 and not tracked(*first, reports[8]), name,
+              "tracks kept across the set change")
+        check(not any(lock[:2] == (p, s) for lock in locks_of(result) for p in (1, 5, 8) for s in range(5)), name,
+              "lock while settling")
+        check(any(tracked(second[0] - 8, second[1], reports[p]) for p in (8, 9)), name,
+              "interferer of the other set not found")
+
+    return Case(name, "restarts_of_the_settling_after_reset_while_tracking_and_with_a_set_change", registers,
+                stream.finish(), check=verify, changes=changes, other_set=other)
+
+
+def case_settle_requests(codes):
+    name = "settle_requests"
+    scene = Scene(codes, 1414, noise=100.0)
+    # three groups give six floor updates a segment, so that the settling outlasts a period
+    registers = [
+        (rm.REG_CTRL, ctrl(BLANK_EN | WHOLE_SEG, 0x07)),
+        (rm.REG_FLOOR_MIN, 0x300),
+    ]
+    stream = Stream(scene)
+    changes = []
+    stream.idle(2)
+    for _ in range(2):
+        stream.period_chips()
+
+    # two requests before a segment takes them restart once
+    stream.idle(270)
+    changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
+    stream.idle(270)
+    changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
+    for _ in range(2):
+        stream.period_chips()
+
+    # a request taken while the settling of the one before still runs restarts it again
+    for _ in range(2):
+        stream.idle(270)
+        changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
+        stream.period_chips()
+    stream.period_chips()
+
+    # the segment that takes the request is cut short, and the next complete one restarts
+    stream.idle(270)
+    changes.append((len(stream.lines), [(rm.REG_COMMIT, GO_SETTLE)]))
+    stream.period_chips(40)
+    stream.idle(10)
+    for _ in range(2):
+        stream.period_chips()
+
+    def verify(result):
+        decisions = {(d["period"], d["segment"]): d for d in result.decisions}
+        check(restarts_of(result) == [(2, 0), (4, 0), (5, 0), (8, 0)], name, "restarts at %s" % restarts_of(result))
+        check(decisions[(3, 3)]["settled"] and not decisions[(3, 2)]["settled"], name, "period 3 restarted")
+        check(decisions[(5, 0)]["count_before"] < rm.SETTLE_UPDATES, name, "settling over before period 5")
+        check(not decisions[(6, 2)]["settled"] and decisions[(6, 3)]["settled"], name, "period 5 did not restart")
+        check(result.periods[7].aborted and decisions[(8, 0)]["count_before"] == rm.SETTLE_UPDATES, name,
+              "restart not handed to the next complete segment")
+
+    return Case(name, "two_requests_merged_a_restart_while_settling_and_one_on_a_cut_segment", registers,
+                stream.finish(), check=verify,
+                changes=changes)
+
+
+def case_settle_commits(codes):
+    name = "settle_commits"
+    other = code_set(24)
+    sets = np.concatenate([codes, other])
+    scene = Scene(sets, 1515, noise=120.0, tone=(90.0, 0.043),
+                  interferers=[Interferer(0, 167, complex(170, 160)), Interferer(8, 341, complex(170, 160))])
+    flags = BLANK_EN | ADAPT_EN
+    registers = [
+        (rm.REG_CTRL, ctrl(flags | NOTCH_EN)),
+        (rm.REG_CHIP_THR, 0x580),
+        (rm.REG_RATIO, 0x60),
+        (rm.REG_FLOOR_MIN, 0x100),
+        (rm.REG_ADAPT, adapt(12, 4)),
+    ]
+    stream = Stream(scene)
+    stream.idle(3)
+    for _ in range(2):
+        stream.period_chips()
+
+    # Each request flips NOTCH_EN, so that the chips show which period took its
+    # configuration, and the segment that takes the request is announced at
+    # the chip given, or at the next segment boundary when it comes too late.
+    commits = []
+    expected = []
+    settings = {"notch": 0, "set": ACTIVE_SET}
+
+    def value():
+        return flags | settings["notch"] * NOTCH_EN | settings["set"] | 0xFF << 8
+
+    for chip in (0, 3 * rm.SEGMENT):
+        for offset in range(-4, 4):
+            settings["notch"] ^= 1
+            start = len(stream.lines)
+            commits.append((start + chip + offset, [(rm.REG_CTRL, value()), (rm.REG_COMMIT, GO_SETTLE)]))
+            taken = chip if offset <= -rm.ARRIVAL_LEAD else chip + rm.SEGMENT
+            expected.append((start, taken // rm.SEGMENT))
+            # a commit near in_start is followed by a period without one, so that no two meet
+            for _ in range(2 if chip == 0 else 1):
+                stream.period_chips()
+
+    # a request issued while a commit without one is in flight goes with the next transfer
+    for offset in (-2, -4):
+        settings["notch"] ^= 1
+        start = len(stream.lines)
+        commits.append((start + offset, [(rm.REG_CTRL, value())]))
+        settings["notch"] ^= 1
+        commits.append((start + FOLLOW_LINES, [(rm.REG_CTRL, value()), (rm.REG_COMMIT, GO_SETTLE)]))
+        expected.append((start, 1))
+        for _ in range(3):
+            stream.period_chips()
+
+    # a restart with a set change acts in the running period, the set change in the next
+    settings["set"] = 0
+    start = len(stream.lines)
+    commits.append((start + 200, [(rm.REG_CTRL, value()), (rm.REG_COMMIT, GO_SETTLE)]))
+    expected.append((start, 4))
+    for _ in range(3):
+        stream.period_chips()
+
+    def verify(result):
+        found = [(result.periods[p].start, s) for p, s in restarts_of(result)]
+        check(found == expected, name, "restarts at %s, expected %s" % (found, expected))
+        check(all(not p.aborted for p in result.periods), name, "aborted period")
+        change = next(p for p in result.periods if p.start > expected[-1][0])
+        check(change.config.active_set == 0 and result.periods[change.number - 1].config.active_set == 1, name,
+              "set change not in the period after the restart")
+
+    return Case(name, "restart_requests_reaching_the_chip_side_around_segment_announcements", registers,
+                stream.finish(), check=verify, commits=commits, other_set=other)
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "track_drift": case_track_drift,
@@ -789,6 +1042,10 @@ CASE_BUILDERS = {
     "reset_settings_clean": case_reset_settings_clean,
     "reset_settings_sidelobe": case_reset_settings_sidelobe,
     "commit_timing": case_commit_timing,
+    "muted_restart": case_muted_restart,
+    "settle_tracks": case_settle_tracks,
+    "settle_requests": case_settle_requests,
+    "settle_commits": case_settle_commits,
     "track_drift_l32": lambda codes: case_track_drift(codes, 32, "track_drift_l32"),
     "track_drift_l48": lambda codes: case_track_drift(codes, 48, "track_drift_l48"),
 }
diff --git a/model/ris_model.py b/model/ris_model.py
index 27106d9..0c0d79d 100644
--- a/model/ris_model.py
+++ b/model/ris_model.py
@@ -24,6 +24,9 @@ REG_ADAPT = 0x014
 REG_IRQ_CFG = 0x018
 REG_COMMIT = 0x01C
 
+COMMIT_GO = 1 << 0
+COMMIT_SETTLE = 1 << 1
+
 REGISTER_RESET = {
     REG_CTRL: 0x0000FF0F,
     REG_CHIP_THR: 0x00001000,
@@ -81,8 +84,13 @@ def write_register(registers, address, data):
     registers[address] = value
 
 
+def requests_settle(writes):
+    restart = COMMIT_GO | COMMIT_SETTLE
+    return any(address == REG_COMMIT and data & restart == restart for address, data in writes)
+
+
 class Config:
-    def __init__(self, registers=None):
+    def __init__(self, registers=None, settle=False):
         regs = dict(REGISTER_RESET)
         if registers:
             regs.update(registers)
@@ -99,13 +107,15 @@ class Config:
         self.floor_min = regs[REG_FLOOR_MIN]
         self.mu = regs[REG_ADAPT] & 0x1F
         self.miss_limit = (regs[REG_ADAPT] >> 8) & 0xF
+        # a restart of the settling requested by the commit that sent this configuration
+        self.settle = settle
 
     @classmethod
-    def from_writes(cls, writes):
+    def from_writes(cls, writes, settle=False):
         registers = dict(REGISTER_RESET)
         for address, data in writes:
             write_register(registers, address, data)
-        return cls(registers)
+        return cls(registers, settle)
 
 
 def codes_from_bytes(data):
@@ -167,11 +177,12 @@ class Period:
 
 
 class Segment:
-    def __init__(self, period, index, announced, assignments):
+    def __init__(self, period, index, announced, assignments, restart=False):
         self.period = period
         self.index = index
         self.announced = announced
         self.assignments = assignments
+        self.restart = restart
 
 
 class Result:
@@ -209,6 +220,11 @@ class Model:
         self.sweep_block = 0
         self.floor = FLOOR_RESET
         self.settle_count = 0
+        # a request is held from E until a segment is announced, and a restarting
+        # segment that is not complete hands the restart to the next complete one
+        self.settle_request = False
+        self.restart_handover = False
+        self.zero_uncounted = False
         self.bank = 0
         self.current = None
         self.period_count = 0
@@ -242,6 +258,8 @@ class Model:
         for cycle in range(len(stimulus) + tail):
             if cycle in changes:
                 self.config = changes[cycle]
+                if self.config.settle:
+                    self.settle_request = True
             self.release(cycle)
             segment = self.pending.pop(cycle, None)
             if segment is not None:
@@ -287,6 +305,9 @@ class Model:
         if k % SEGMENT == 0:
             self.announce(period, k // SEGMENT, cycle)
         if k % SEGMENT == SEGMENT - 1:
+            if self.restart_handover:
+                self.open_segment.restart = True
+                self.restart_handover = False
             self.pending[cycle + LANE_DELAY + DECISION_DELAY] = self.open_segment
             self.open_segment = None
         if k == PERIOD - 1:
@@ -314,12 +335,24 @@ class Model:
         period.aborted = True
         self.result.aborted_periods.append((period.number, period.start, cycle, period.length))
         self.aborted = min(self.aborted + 1, 0xFFFF)
+        if self.open_segment is not None and self.open_segment.restart:
+            self.restart_handover = True
         self.open_segment = None
         self.current = None
 
     # scheduler
 
     def announce(self, period, index, cycle):
+        # the first segment announced after E takes a request, as a code-set change would
+        restart = self.settle_request
+        if restart:
+            self.settle_request = False
+            self.generation += 1
+            for group in self.groups:
+                self.drop_track(group)
+            self.sweep_code = 0
+            self.sweep_block = 0
+
         enabled = period.config.group_en
         assignments = [None] * GROUPS
         for g, group in enumerate(self.groups):
@@ -342,7 +375,7 @@ class Model:
                 if self.sweep_block == self.blocks:
                     self.sweep_block = 0
                     self.sweep_code = (self.sweep_code + 1) % 8
-        self.open_segment = Segment(period, index, cycle, assignments)
+        self.open_segment = Segment(period, index, cycle, assignments, restart)
 
     def drop_track(self, group):
         if group.tracking:
@@ -368,6 +401,11 @@ class Model:
         config = period.config
         threshold = min((self.floor * config.ratio) >> 4, MAG_LIMIT)
         floor_before = self.floor
+        count_before = self.settle_count
+        restart = segment.restart
+        if restart:
+            self.settle_count = 0
+            self.zero_uncounted = True
         settled = self.settle_count >= SETTLE_UPDATES
 
         def hit(m):
@@ -383,13 +421,19 @@ class Model:
             if any(hit(m) for m in mags):
                 detect = 1
 
-        # floor, lane order
+        # floor, lane order. A restart loads FLOOR_MIN at lane 0 in place of its update
+        if restart:
+            self.floor = config.floor_min
         for g, assignment in enumerate(segment.assignments):
             if assignment is None or assignment.mode != "sweep":
                 continue
-            for m in magnitudes[g]:
+            for i, m in enumerate(magnitudes[g]):
+                if restart and g == 0 and i == 0:
+                    continue
                 x = min(m, threshold) if settled else m
-                self.settle_count = min(self.settle_count + 1, SETTLE_UPDATES)
+                # after a restart a muted lane updates the floor without counting
+                if m or not self.zero_uncounted:
+                    self.settle_count = min(self.settle_count + 1, SETTLE_UPDATES)
                 self.floor = self.floor + ((x - self.floor) >> 4)
                 self.floor = max(self.floor, config.floor_min)
 
@@ -464,6 +508,9 @@ class Model:
             "announced": segment.announced,
             "threshold": threshold,
             "settled": settled,
+            "restart": restart,
+            "count_before": count_before,
+            "count": self.settle_count,
             "floor_before": floor_before,
             "floor": self.floor,
             "detect": detect,
@@ -471,6 +518,7 @@ class Model:
             "magnitudes": magnitudes,
             "events": events,
             "states": [(grp.tracking, grp.code, grp.phase) for grp in self.groups],
+            "misses": [grp.misses for grp in self.groups],
         })
 
         if segment.index == SEGMENTS - 1:
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 99013cc..ae685ce 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -298,7 +298,7 @@ def test_cases_at_built_size():
         assert builder(CODES).lanes == lanes, name
 
 def test_case_files_match_generator():
-    for name in ("group7_block", "mask_modes", "commit_timing"):
+    for name in ("group7_block", "mask_modes", "commit_timing", "muted_restart", "settle_requests"):
         folder = os.path.join(ROOT, "tests", "cases", name)
         if not os.path.isdir(folder):
             continue
@@ -348,6 +348,180 @@ def test_corrupted_expect_fails():
     assert compare_expect(late, result.released) is not None
 
 
+# restart of the settling
+
+def noise_periods(seed, count, gap=0, level=None, interferers=()):
+    scene = gc.Scene(CODES, seed, noise=100.0, level=level, interferers=interferers)
+    stream = gc.Stream(scene)
+    stream.idle(2)
+    starts = []
+    for _ in range(count):
+        starts.append(len(stream.lines))
+        stream.period_chips()
+        stream.idle(gap)
+    return stream.finish(), starts
+
+
+def restart_config(registers):
+    return rm.Config.from_writes(registers, settle=True)
+
+
+def decisions_by_segment(result):
+    return {(d["period"], d["segment"]): d for d in result.decisions}
+
+
+def test_restart_taken_by_the_next_announced_segment():
+    stimulus, starts = noise_periods(21, 3)
+    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN))]
+    request = restart_config(registers)
+    for arrival, taken in ((starts[1] - 2, (1, 0)), (starts[1] - 1, (1, 1)), (starts[1] + 100, (1, 2)),
+                           (starts[1] + 126, (1, 2)), (starts[1] + 127, (1, 3))):
+        result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0, arrivals={arrival: request})
+        assert gc.restarts_of(result) == [taken], (arrival, gc.restarts_of(result))
+
+
+def test_restart_loads_floor_min_and_counts_from_the_next_lane():
+    stimulus, starts = noise_periods(22, 3)
+    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_FLOOR_MIN, 0x300)]
+    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
+                          changes={starts[1]: restart_config(registers)})
+    decisions = decisions_by_segment(result)
+    first = decisions[(1, 0)]
+    assert first["restart"] and not first["settled"] and first["count"] == LANES - 1
+    floor = 0x300
+    for m in [m for mags in first["magnitudes"] for m in mags][1:]:
+        floor = max(floor + ((m - floor) >> 4), 0x300)
+    assert first["floor"] == floor
+    settled = [decisions[(1, s)]["settled"] for s in range(rm.SEGMENTS)]
+    unjudged = -(-rm.SETTLE_UPDATES // LANES) + (rm.SETTLE_UPDATES % LANES == 0)
+    assert settled == [False] * unjudged + [True] * (rm.SEGMENTS - unjudged)
+    assert not any(decisions[(1, s)]["detect"] or decisions[(1, s)]["events"] for s in range(unjudged))
+
+
+def test_report_before_the_restart_keeps_its_floor():
+    stimulus, starts = noise_periods(23, 3)
+    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_FLOOR_MIN, 0x300)]
+    plain = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0)
+    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
+                          changes={starts[1]: restart_config(registers)})
+    assert result.reports[0]["words"] == plain.reports[0]["words"]
+    assert result.reports[1]["words"][3] != plain.reports[1]["words"][3]
+
+
+def test_restart_returns_tracks_to_the_sweep():
+    phase = LPG * (64 + 3) + 1
+
+    def level(period, k):
+        return 0.0 if period == 0 else 1.0
+
+    stimulus, starts = noise_periods(24, 5, level=level,
+                                     interferers=[gc.Interferer(0, phase, complex(120, 90))])
+    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_RATIO, 0x60), (rm.REG_FLOOR_MIN, 0x400)]
+    arrival = starts[3] + 200
+    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
+                          arrivals={arrival: restart_config(registers)})
+    decisions = decisions_by_segment(result)
+    assert gc.tracked(0, phase, result.reports[2])
+    restart = decisions[(3, 4)]
+    assert restart["restart"]
+    assert [a[:3] for a in restart["assignments"]] == [("sweep", 0, LPG * g) for g in range(8)]
+    assert result.reports[3]["words"][2] >> 24 == 1 and not gc.tracked(0, phase, result.reports[3])
+    # segments announced before the restart are judged, but their decisions change no group
+    for s in (2, 3):
+        assert decisions[(3, s)]["settled"] and not decisions[(3, s)]["events"]
+    assert decisions[(3, 3)]["detect"]
+
+
+def test_decisions_announced_before_a_restart_lock_nothing():
+    phase = LPG * (64 + 3) + 1
+
+    def level(period, k):
+        return 0.0 if period == 0 else 1.0
+
+    stimulus, starts = noise_periods(29, 3, level=level,
+                                     interferers=[gc.Interferer(0, phase, complex(120, 90))])
+    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_RATIO, 0x60), (rm.REG_FLOOR_MIN, 0x400)]
+    plain = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0)
+    period, segment = gc.locks_of(plain)[0][:2]
+    # the segment after the one that finds the interferer takes the request
+    arrival = starts[period] + rm.SEGMENT * segment + 10
+    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
+                          arrivals={arrival: restart_config(registers)})
+    decision = decisions_by_segment(result)[(period, segment)]
+    assert gc.restarts_of(result) == [(period, segment + 1)]
+    assert decision["detect"] and not decision["events"]
+
+
+def test_restart_of_an_incomplete_segment_moves_to_the_next_complete_one():
+    scene = gc.Scene(CODES, 25, noise=100.0)
+    stream = gc.Stream(scene)
+    stream.idle(2)
+    stream.period_chips()
+    start = len(stream.lines)
+    stream.period_chips(40)
+    stream.idle(100)
+    stream.period_chips()
+    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN)), (rm.REG_FLOOR_MIN, 0x280)]
+    other = rm.Config.from_writes(registers + [(rm.REG_FLOOR_MIN, 0x500)])
+    result = rm.run_model(registers, CODES, stream.finish(), lanes=LANES, tail=0,
+                          changes={start - 10: restart_config(registers), start + 60: other})
+    assert gc.restarts_of(result) == [(2, 0)]
+    # the floor takes the FLOOR_MIN of the period that the completing segment belongs to
+    first = decisions_by_segment(result)[(2, 0)]
+    assert first["floor"] >= 0x500 and first["count"] == LANES - 1
+
+
+def test_zero_magnitudes_count_only_before_a_restart():
+    def level(period, k):
+        return 0.0 if period in (1, 2) else 1.0
+
+    stimulus, starts = noise_periods(26, 5, level=level)
+    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN))]
+    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
+                          changes={starts[1]: restart_config(registers)})
+    decisions = decisions_by_segment(result)
+    assert all(decisions[(p, s)]["count"] == 0 and not decisions[(p, s)]["settled"]
+               for p in (1, 2) for s in range(rm.SEGMENTS))
+    assert [decisions[(3, s)]["count"] for s in range(4)] == [LANES * (s + 1) for s in range(4)]
+    assert decisions[(3, 4)]["settled"]
+    # after reset alone the muted segments count, as before release 1.2
+    plain = decisions_by_segment(rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0))
+    assert plain[(3, 0)]["settled"]
+
+
+def test_requests_merge_and_restart_a_running_settling():
+    stimulus, starts = noise_periods(27, 4, gap=300)
+    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN, 0x07))]
+    request = restart_config(registers)
+    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
+                          changes={starts[1] - 250: request, starts[1] - 20: request, starts[2] - 20: request})
+    decisions = decisions_by_segment(result)
+    assert gc.restarts_of(result) == [(1, 0), (2, 0)]
+    assert decisions[(2, 0)]["count_before"] < rm.SETTLE_UPDATES
+
+
+def test_restart_with_every_group_disabled_waits():
+    stimulus, starts = noise_periods(28, 4)
+    registers = [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN))]
+    disabled = rm.Config.from_writes(registers + [(rm.REG_CTRL, gc.ctrl(gc.BLANK_EN, 0))], settle=True)
+    enabled = rm.Config.from_writes(registers)
+    result = rm.run_model(registers, CODES, stimulus, lanes=LANES, tail=0,
+                          changes={starts[1]: disabled, starts[2] - 10: enabled})
+    decisions = decisions_by_segment(result)
+    assert gc.restarts_of(result) == [(1, 0)]
+    assert all(decisions[(1, s)]["count"] == 0 for s in range(rm.SEGMENTS))
+    assert [decisions[(2, s)]["settled"] for s in range(5)] == [False] * 4 + [True]
+
+
+def test_muted_return_needs_the_restart():
+    case, result = case_result("muted_restart")
+    code, phase = 1, 40
+    assert all(lock[3] == code and rm.phase_distance(lock[4], phase) <= rm.NEAR for lock in gc.locks_of(result))
+    plain = gc.without_restarts(case, CODES)
+    assert any(rm.phase_distance(lock[4], phase) > rm.NEAR for lock in gc.locks_of(plain))
+    assert plain.reports[4]["words"][1] >> 16 and not result.reports[4]["words"][1] >> 16
+
+
 def main():
     tests = [(name, item) for name, item in sorted(globals().items())
              if name.startswith("test_") and callable(item)]
