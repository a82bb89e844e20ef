#!/usr/bin/env python3
"""Row order and lane schedule check

Usage: python3 model/schedule.py [--inject rotation|offset|depth2|noarray|latency]
"""

import argparse
import os
import sys
from collections import defaultdict, deque

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bpd_model as model  # noqa: E402

# Row offset and lane rotation of the data edges, per code type
OFFSET_ROTATION = {
    0: ((3, 0), (0, 1), (0, 2), (0, 3), (1, 0), (2, 0)),
    1: ((0, 3), (11, 0), (10, 0), (9, 0), (0, 5), (0, 4)),
}
BANKS = model.EDGE_NAMES
ARRAY = "R5"

# Pipeline: stage index from IS = 0, write at the end of V2
STAGE_AC = 4
STAGE_V1 = 5
STAGE_V2 = 6
STAGE_MS = 3
QUEUE_DEPTH = 3
LOOP_LIMIT = 10
TEST_LATENCY = 4
ITERATIONS = 3

# Completions per row within a round, from the specification's table
SPEC_COMPLETIONS = {
    (0, 0): {**{n: 1 for n in range(3, 9)}, 9: 2, 10: 2, 11: 2},
    (0, 1): {**{n: 1 for n in range(2, 11)}, 11: 3},
    (1, 0): {**{n: 1 for n in range(2, 11)}, 11: 3},
    (1, 1): {**{n: 1 for n in range(3, 9)}, 9: 2, 10: 2, 11: 2},
}


def crt_3_4(residue3, residue4):
    for i in range(model.ROWS):
        if i % 3 == residue3 and i % 4 == residue4:
            return i
    raise ValueError((residue3, residue4))


class SixLaneMapping:
    """Check (r, i, j) in lane j at row 12r + i."""

    name = "six lanes"
    lanes = model.LANES
    rows_per_round = model.ROWS

    def __init__(self, code_type, window0, inject=None):
        self.code_type = code_type
        self.window0 = window0
        self.rows = self.rows_per_round * model.ROUNDS
        self.table = [list(t) for t in OFFSET_ROTATION[code_type]]
        self.rotations = [rot for _, rot in self.table] + [0, 0]
        self.layout_offsets = [off for off, _ in self.table]
        self.round5_in_array = inject != "noarray"
        if inject == "rotation":
            self.rotations[1] = (self.rotations[1] + 1) % self.lanes
        if inject == "offset":
            self.layout_offsets[4] = (self.layout_offsets[4] + 1) % model.ROWS

    def check_at(self, row, lane):
        r, i = divmod(row, self.rows_per_round)
        return r, i, lane

    def word(self, bank, row):
        """(store, variables by element) of a bank at a row, or None."""
        r, i = divmod(row, self.rows_per_round)
        if bank < 6:
            block = 0 if bank < 3 else 1
            column = (i + self.layout_offsets[bank]) % model.ROWS
            return BANKS[bank], [model.data_var(r, block, column, e) for e in range(self.lanes)]
        if bank == 6:
            store = ARRAY if r == 5 and self.round5_in_array else "M0"
            return store, [model.meas_var(r, model.LANES * i + e) for e in range(self.lanes)]
        if r > 0:
            return "M1", [model.meas_var(r - 1, model.LANES * i + e) for e in range(self.lanes)]
        if self.window0:
            return "M1", [model.meas_var(-1, model.LANES * i + e) for e in range(self.lanes)]
        return None


class FourLaneMapping:
    """Check (r, i, j) in lane i mod 4 at row 18r + 6(i mod 3) + j."""

    name = "four lanes"
    lanes = 4
    rows_per_round = 18

    def __init__(self, code_type, window0, inject=None):
        self.code_type = code_type
        self.window0 = window0
        self.rows = self.rows_per_round * model.ROUNDS
        self.table = OFFSET_ROTATION[code_type]
        self.rotations = [off % 4 for off, _ in self.table] + [0, 0]

    def check_at(self, row, lane):
        r, rest = divmod(row, self.rows_per_round)
        p, q = divmod(rest, model.LANES)
        return r, crt_3_4(p, lane), q

    def word(self, bank, row):
        r, rest = divmod(row, self.rows_per_round)
        p, q = divmod(rest, model.LANES)
        if bank < 6:
            block = 0 if bank < 3 else 1
            off, rot = self.table[bank]
            column_p, column_q = (p + off) % 3, (q + rot) % model.LANES
            return BANKS[bank], [model.data_var(r, block, crt_3_4(column_p, e), column_q)
                                 for e in range(self.lanes)]
        checks = [model.LANES * crt_3_4(p, e) + q for e in range(self.lanes)]
        if bank == 6:
            store = ARRAY if r == 5 else "M0"
            return store, [model.meas_var(r, c) for c in checks]
        if r > 0:
            return "M1", [model.meas_var(r - 1, c) for c in checks]
        if self.window0:
            return "M1", [model.meas_var(-1, c) for c in checks]
        return None


class Report:
    def __init__(self, label):
        self.label = label
        self.failures = []
        self.mapping_failures = 0
        self.figures = {}

    def fail(self, text, mapping=False):
        self.mapping_failures += mapping
        if len(self.failures) < 20:
            self.failures.append(text)

    @property
    def passed(self):
        return not self.failures


def column_kind(variables):
    v = variables[0]
    if model.is_data_var(v):
        return "L" if (v % model.ROUND_VARS) < model.BLOCK else "R"
    return "M"


def check_mapping(mapping, report):
    """Every copy is read by exactly the check that contributes through it."""
    graph = model.window_graph(mapping.code_type, mapping.window0)
    delivered = defaultdict(list)
    element_reads = defaultdict(int)
    for row in range(mapping.rows):
        for bank in range(model.EDGES):
            entry = mapping.word(bank, row)
            rot = mapping.rotations[bank]
            for lane in range(mapping.lanes):
                r, i, j = mapping.check_at(row, lane)
                check = model.BLOCK * r + model.LANES * i + j
                wanted = graph.check_vars[check][bank]
                if entry is None:
                    if wanted != model.ABSENT:
                        report.fail(mapping=True, text="row %d lane %d %s: no word, needs %s"
                                    % (row, lane, BANKS[bank], model.describe_var(wanted)))
                    continue
                store, variables = entry
                element = (lane + rot) % mapping.lanes
                element_reads[(store, row, element)] += 1
                got = variables[element]
                if got != wanted:
                    report.fail(mapping=True, text="row %d lane %d %s reads %s, check needs %s"
                                % (row, lane, BANKS[bank], model.describe_var(got),
                                   "nothing" if wanted == model.ABSENT else model.describe_var(wanted)))
                delivered[got].append((check, bank))
            # message path: element e takes the message of lane (e - rot)
            if entry is not None:
                store, variables = entry
                for element, v in enumerate(variables):
                    lane = (element - rot) % mapping.lanes
                    r, i, j = mapping.check_at(row, lane)
                    check = model.BLOCK * r + model.LANES * i + j
                    if (check, bank) not in graph.var_edges[v]:
                        report.fail(mapping=True, text="row %d %s element %d: message from lane %d is not an edge of %s"
                                    % (row, BANKS[bank], element, lane, model.describe_var(v)))

    for v in range(graph.num_vars):
        if sorted(delivered.get(v, [])) != sorted(graph.var_edges[v]):
            report.fail(mapping=True, text="%s gets edges %s, needs %s" % (model.describe_var(v),
                                                         sorted(delivered.get(v, [])),
                                                         sorted(graph.var_edges[v])))
    extra = set(delivered) - set(range(graph.num_vars))
    if extra:
        report.fail(mapping=True, text="%d variables read that the window does not hold" % len(extra))
    repeated = [key for key, count in element_reads.items() if count != 1]
    if repeated:
        report.fail(mapping=True, text="%d copy elements read more than once, e.g. %s" % (len(repeated), repeated[0]))
    report.figures["edges"] = sum(len(e) for e in graph.var_edges)
    report.figures["variables"] = graph.num_vars


def build_columns(mapping, report):
    """Columns with their copies and completion rows."""
    columns = {}
    for row in range(mapping.rows):
        for bank in range(model.EDGES):
            entry = mapping.word(bank, row)
            if entry is None:
                continue
            store, variables = entry
            key = frozenset(variables)
            column = columns.setdefault(key, {"order": tuple(variables), "copies": [],
                                              "kind": column_kind(variables)})
            if tuple(variables) != column["order"]:
                report.fail(mapping=True, text="%s row %d holds %s in another element order than its other copies"
                            % (store, row, model.describe_var(variables[0])))
            column["copies"].append((store, row))
    for column in columns.values():
        column["complete"] = max(row for _, row in column["copies"])
        column["first"] = min(row for _, row in column["copies"])
        column["id"] = min(column["order"])
    return sorted(columns.values(), key=lambda c: (c["complete"], c["id"]))


def completion_histogram(mapping, columns, kind):
    histogram = defaultdict(int)
    for column in columns:
        if column["kind"] == kind and column["complete"] < mapping.rows_per_round:
            histogram[column["complete"]] += 1
    return dict(histogram)


def describe_histogram(histogram):
    words = {1: "one", 2: "two", 3: "three", 4: "four"}
    parts = []
    rows = sorted(histogram)
    start = previous = None
    for row in rows + [None]:
        if start is not None and (row is None or row != previous + 1
                                  or histogram[row] != histogram[start]):
            count = words.get(histogram[start], str(histogram[start]))
            span = "row %d" % start if start == previous else "rows %d-%d" % (start, previous)
            parts.append("%s %s" % (span, count))
            start = None
        if row is not None and start is None:
            start = row
        previous = row
    return ", ".join(parts)


def simulate(mapping, columns, report, depth=QUEUE_DEPTH, extra_stages=0):
    """Run ITERATIONS iterations and a read-only pass back to back, cycle by cycle."""
    rows = mapping.rows
    passes = ITERATIONS + 1
    reads = defaultdict(dict)
    arrivals = {"L": defaultdict(list), "R": defaultdict(list)}
    direct = []
    by_row = defaultdict(list)
    for column in columns:
        by_row[column["complete"]].append(column)

    for p in range(passes):
        start = p * rows
        for row in range(rows):
            issue = start + row
            for bank in range(model.EDGES):
                entry = mapping.word(bank, row)
                if entry is not None:
                    reads[(entry[0], row)][p] = issue
            if p == passes - 1:
                continue
            for column in by_row[row]:
                item = (issue + STAGE_AC, issue, p, column)
                if column["kind"] == "M":
                    direct.append(item)
                else:
                    arrivals[column["kind"]][issue + STAGE_AC].append(item)

    # write queues: a column that goes from AC straight into V1 takes no entry
    done = []
    peak = {"L": 0, "R": 0}
    end = passes * rows + 64
    for kind in ("L", "R"):
        queue = deque()
        for cycle in range(end):
            queue.extend(arrivals[kind].get(cycle - 1, []))
            if queue:
                ac, issue, p, column = queue.popleft()
                done.append((cycle, ac, issue, p, column))
            peak[kind] = max(peak[kind], len(queue))
            if depth is not None and len(queue) > depth:
                report.fail("%s queue holds %d columns at cycle %d, depth %d"
                            % (kind, len(queue), cycle, depth))
    for ac, issue, p, column in direct:
        done.append((ac + 1, ac, issue, p, column))

    writes = defaultdict(int)
    copy_writes = defaultdict(dict)
    worst = {"loop": 0, "wait": {"L": 0, "R": 0, "M": 0}}
    first_v1 = defaultdict(lambda: 1 << 30)
    last_v1 = defaultdict(int)
    last_write = defaultdict(int)
    for v1, ac, issue, p, column in done:
        wait = v1 - (ac + 1)
        write = v1 + (STAGE_V2 - STAGE_V1) + extra_stages
        loop = write - issue
        worst["loop"] = max(worst["loop"], loop)
        worst["wait"][column["kind"]] = max(worst["wait"][column["kind"]], wait)
        first_v1[p] = min(first_v1[p], v1)
        last_v1[p] = max(last_v1[p], v1)
        last_write[p] = max(last_write[p], write)
        for store, row in column["copies"]:
            writes[(store, write)] += 1
            copy_writes[(store, row)][p] = write

    # checks
    for (store, cycle), count in sorted(writes.items()):
        if count > 1:
            report.fail("%s takes %d writes at cycle %d" % (store, count, cycle))
    if worst["loop"] > LOOP_LIMIT:
        report.fail("posterior loop %d cycles, limit %d" % (worst["loop"], LOOP_LIMIT))

    margin_before = margin_after = 1 << 30
    for key, passes_read in reads.items():
        for p in range(passes - 1):
            write = copy_writes.get(key, {}).get(p)
            if write is None:
                report.fail("%s row %d is not written in iteration %d" % (key[0], key[1], p + 1))
                continue
            after = write - passes_read[p]
            before = passes_read[p + 1] - write
            margin_after = min(margin_after, after)
            margin_before = min(margin_before, before)
            if after <= 0:
                report.fail("%s row %d written at %d, not after its read at %d"
                            % (key[0], key[1], write, passes_read[p]))
            if before <= 0:
                report.fail("%s row %d written at %d, not before its next read at %d"
                            % (key[0], key[1], write, passes_read[p + 1]))

    # first issue to last write, inclusive: 82 for 72 rows
    spans = [last_write[p] - p * rows + 1 for p in range(passes - 1)]
    span_limit = rows + LOOP_LIMIT
    if max(spans) > span_limit:
        report.fail("iteration spans %d cycles from first issue to last write, limit %d"
                    % (max(spans), span_limit))

    # leg timing: the test of d(t) runs in pass t and is known TEST_LATENCY after its last row
    leg_margin = parity_margin = 1 << 30
    for p in range(passes - 2):
        known = p * rows + rows - 1 + TEST_LATENCY
        leg_margin = min(leg_margin, first_v1[p + 1] - known)
        if p > 0:
            parity_margin = min(parity_margin, known - last_v1[p - 1])
    if leg_margin <= 0:
        report.fail("test result at +%d is late for the first V1 of the iteration after next"
                    % -leg_margin)
    if parity_margin <= 0:
        report.fail("leg inputs change before the last V1 of the same parity")

    # message banks: written at the end of MS, read in the next iteration
    message_margin = rows - STAGE_MS
    if message_margin <= 0:
        report.fail("message bank row rewritten after its next read")

    report.figures.update(
        loop=worst["loop"], wait=worst["wait"], queue_peak=peak, margin_before=margin_before,
        margin_after=margin_after, span=max(spans), span_limit=span_limit, leg_margin=leg_margin,
        parity_margin=parity_margin, message_margin=message_margin,
        writes_per_cycle=max(writes.values()))


def analyse(mapping_class, code_type, window0, inject=None, depth=QUEUE_DEPTH):
    mapping = mapping_class(code_type, window0, inject)
    label = "%s %s type, %s window" % (mapping.name, model.TYPE_NAMES[code_type],
                                       "first" if window0 else "later")
    report = Report(label)
    check_mapping(mapping, report)
    columns = build_columns(mapping, report)
    report.figures["histograms"] = {kind: completion_histogram(mapping, columns, kind)
                                    for kind in ("L", "R")}
    simulate(mapping, columns, report, depth, extra_stages=2 if inject == "latency" else 0)
    return mapping, report


def print_report(report):
    f = report.figures
    print("%s: %d variables, %d edges: %s"
          % (report.label, f["variables"], f["edges"],
             "mapping FAILS" if report.mapping_failures else "every copy read by its own check"))
    print("  completions: left %s; right %s" % (describe_histogram(f["histograms"]["L"]),
                                               describe_histogram(f["histograms"]["R"])))
    print("  worst wait: left %d, right %d, measurement %d; queue peak left %d, right %d"
          % (f["wait"]["L"], f["wait"]["R"], f["wait"]["M"], f["queue_peak"]["L"],
             f["queue_peak"]["R"]))
    print("  worst loop %d (limit %d); iteration first issue to last write %d cycles (limit %d)"
          % (f["loop"], LOOP_LIMIT, f["span"], f["span_limit"]))
    print("  writes per store and cycle at most %d; copy written %d after its last read, "
          "%d before its next read" % (f["writes_per_cycle"], f["margin_after"], f["margin_before"]))
    print("  test result %d cycles before the first V1 of the iteration after next, "
          "%d after the last V1 of the same parity" % (f["leg_margin"], f["parity_margin"]))
    for text in report.failures:
        print("  FAIL " + text)
    print("  %s" % ("pass" if report.passed else "FAIL"))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Row order and lane schedule check")
    parser.add_argument("--inject", choices=["rotation", "offset", "depth2", "noarray", "latency"],
                        help="break one rule of the six-lane build on purpose")
    args = parser.parse_args(argv)
    depth = 2 if args.inject == "depth2" else QUEUE_DEPTH
    if args.inject:
        print("injected fault: %s" % args.inject)

    six_lane_ok = True
    summary = []
    for code_type in (0, 1):
        for window0 in (True, False):
            _, report = analyse(SixLaneMapping, code_type, window0, args.inject, depth)
            print_report(report)
            six_lane_ok &= report.passed
            summary.append(report)

    # four lanes: measured with unbounded queues, expected to fail the loop
    four_lane_expected = True
    for code_type in (0, 1):
        _, report = analyse(FourLaneMapping, code_type, True, None, depth=None)
        print_report(report)
        f = report.figures
        mapping_ok = not report.mapping_failures
        loop_fails = f["loop"] > LOOP_LIMIT
        if mapping_ok and loop_fails:
            print("  four-lane result: EXPECTED FAILURE (worst write wait %d against %d, loop %d "
                  "against %d)" % (max(f["wait"].values()), QUEUE_DEPTH, f["loop"], LOOP_LIMIT))
        else:
            four_lane_expected = False
            print("  four-lane result: UNEXPECTED (mapping %s, loop %d)"
                  % ("ok" if mapping_ok else "wrong", f["loop"]))

    worst_loop = max(r.figures["loop"] for r in summary)
    worst_span = max(r.figures["span"] for r in summary)
    worst_margin = min(r.figures["margin_before"] for r in summary)
    print("six lanes: worst loop %d, iteration span %d, smallest margin before the next read %d"
          % (worst_loop, worst_span, worst_margin))
    if six_lane_ok and four_lane_expected:
        print("SCHEDULE PASS")
        return 0
    print("SCHEDULE FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
