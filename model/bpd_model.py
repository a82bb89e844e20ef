#!/usr/bin/env python3
"""Foamflower-BPD partition reference model

Usage: python3 model/bpd_model.py --trace CASE_DIR W [--partition P] [--decisions] [--variable V]
"""

import argparse
import os
import sys
import zlib
from dataclasses import dataclass, field

# Code and window geometry
ROWS = 12
LANES = 6
BLOCK = ROWS * LANES
ROUNDS = 6
ROUND_VARS = 3 * BLOCK
WINDOW_CHECKS = ROUNDS * BLOCK
WINDOW_VARS = ROUNDS * ROUND_VARS
FIRST_WINDOW_VARS = WINDOW_VARS + BLOCK
EDGES = 8
EDGE_NAMES = ("A1", "A2", "A3", "B1", "B2", "B3", "M0", "M1")
ABSENT = -1

# Fixed point
MU_MAX = 31
MAG_MAX = 63
DATA_CLIP = 162
MEAS_CLIP = 193
CAP_MAX = 28
WEIGHT_MASK = (1 << 20) - 1

# Code polynomials as (x exponent, y exponent), in edge order
POLY_A = ((3, 0), (0, 1), (0, 2))
POLY_B = ((0, 3), (1, 0), (2, 0))


def transpose(terms):
    return tuple(((-a) % ROWS, (-b) % LANES) for a, b in terms)


# H_X = [A | B] and H_Z = [B^T | A^T]: edges A1 to A3 reach the left block
EDGE_TERMS = {
    0: POLY_A + POLY_B,
    1: transpose(POLY_B) + transpose(POLY_A),
}
TYPE_NAMES = {0: "X", 1: "Z"}


def check_qubits(code_type, i, j):
    """Data qubits of check (i, j) as (block, i, j), in edge order A1 to B3."""
    qubits = []
    for k, (a, b) in enumerate(EDGE_TERMS[code_type]):
        qubits.append((0 if k < 3 else 1, (i + a) % ROWS, (j + b) % LANES))
    return qubits


def qubit_index(block, i, j):
    return BLOCK * block + LANES * i + j


def data_var(r, block, i, j):
    return ROUND_VARS * r + qubit_index(block, i, j)


def meas_var(r, c):
    if r == -1:
        return WINDOW_VARS + c
    return ROUND_VARS * r + 2 * BLOCK + c


def is_data_var(v):
    return v < WINDOW_VARS and v % ROUND_VARS < 2 * BLOCK


def describe_var(v):
    if v >= WINDOW_VARS:
        c = v - WINDOW_VARS
        return "m(-1,%d,%d)" % divmod(c, LANES)
    r, rest = divmod(v, ROUND_VARS)
    block, c = divmod(rest, BLOCK)
    i, j = divmod(c, LANES)
    if block == 2:
        return "m(%d,%d,%d)" % (r, i, j)
    return "D(%d,%s(%d,%d))" % (r, "LR"[block], i, j)


# Registers
REG_ID, REG_CONTROL, REG_PRIOR, REG_DECODE, REG_CAP = 0, 1, 2, 3, 4
REG_LEG_LENGTH, REG_SOLUTIONS, REG_STRENGTH, REG_SEED = 5, 6, 7, 8
REG_WINDOWS, REG_LAST_RESULT, REG_UNSOLVED = 16, 20, 22

REGISTER_RESET = {
    REG_CONTROL: 0x00000001,
    REG_PRIOR: 0x00140014,
    REG_DECODE: 0x00000001,
    REG_CAP: 28,
    REG_LEG_LENGTH: 8,
    REG_SOLUTIONS: 1,
    REG_STRENGTH: 0x00070408,
    REG_SEED: 0x0000ACE1,
}
REGISTER_MASK = {
    REG_CONTROL: 0x00000001,
    REG_PRIOR: 0x00FF00FF,
    REG_DECODE: 0x00000007,
    REG_CAP: 0x0000001F,
    REG_LEG_LENGTH: 0x0000001F,
    REG_SOLUTIONS: 0x0000000F,
    REG_STRENGTH: 0x000F1F1F,
    REG_SEED: 0x0000FFFF,
}


def signed5(value):
    value &= 0x1F
    return value - 32 if value & 0x10 else value


@dataclass
class Config:
    """Window configuration, copied from the registers when a window starts."""
    enable: int = 1
    lambda_d: int = 20
    lambda_m: int = 20
    offset: int = 1
    cap: int = 28
    leg_length: int = 8
    solutions: int = 1
    strength0: int = 8
    base: int = 4
    mask: int = 7
    seed: int = 0xACE1

    @classmethod
    def from_registers(cls, regs):
        prior = regs[REG_PRIOR]
        strength = regs[REG_STRENGTH]
        cap = regs[REG_CAP] & 0x1F
        return cls(
            enable=regs[REG_CONTROL] & 1,
            lambda_d=min(prior & 0xFF, DATA_CLIP),
            lambda_m=min((prior >> 16) & 0xFF, MEAS_CLIP),
            offset=regs[REG_DECODE] & 7,
            cap=min(max(cap, 1), CAP_MAX),
            leg_length=max(regs[REG_LEG_LENGTH] & 0x1F, 1),
            solutions=max(regs[REG_SOLUTIONS] & 0xF, 1),
            strength0=signed5(strength),
            base=(strength >> 8) & 0x1F,
            mask=(strength >> 16) & 0xF,
            seed=regs[REG_SEED] & 0xFFFF,
        )


class RegisterFile:
    def __init__(self):
        self.values = dict(REGISTER_RESET)

    def write(self, addr, data):
        if addr in REGISTER_MASK:
            self.values[addr] = data & REGISTER_MASK[addr]

    def config(self):
        return Config.from_registers(self.values)


# Strength function

def lfsr_step(s):
    return (s >> 1) ^ (0xB400 if s & 1 else 0)


def leg_seed(seed, leg):
    s = seed
    for _ in range(leg):
        s = lfsr_step(s)
    return s


def mix(s, v):
    a = s ^ v ^ ((v << 5) & 0xFFFF)
    b = a ^ (a >> 7)
    c = b ^ ((b << 9) & 0xFFFF)
    d = c ^ (c >> 13)
    low = (d & 0xF) ^ ((d >> 8) & 0xF)
    high = ((d >> 4) & 0xF) ^ ((d >> 12) & 0xF)
    return (low + high) & 0xF


def leg_strengths(config, leg, num_vars):
    if leg == 0:
        return [config.strength0] * num_vars
    s = leg_seed(config.seed, leg)
    return [signed5(config.base + (mix(s, v) & config.mask)) for v in range(num_vars)]


# Tanner graph of one window

class WindowGraph:
    def __init__(self, code_type, window0):
        self.code_type = code_type
        self.window0 = window0
        self.num_vars = FIRST_WINDOW_VARS if window0 else WINDOW_VARS
        self.check_vars = []
        for r in range(ROUNDS):
            for c in range(BLOCK):
                i, j = divmod(c, LANES)
                row = [data_var(r, b, qi, qj) for b, qi, qj in check_qubits(code_type, i, j)]
                row.append(meas_var(r, c))
                if r > 0:
                    row.append(meas_var(r - 1, c))
                elif window0:
                    row.append(meas_var(-1, c))
                else:
                    row.append(ABSENT)
                self.check_vars.append(row)

        self.var_edges = [[] for _ in range(self.num_vars)]
        for check, row in enumerate(self.check_vars):
            for e, v in enumerate(row):
                if v != ABSENT:
                    self.var_edges[v].append((check, e))
        self.is_data = [is_data_var(v) for v in range(self.num_vars)]


_GRAPHS = {}


def window_graph(code_type, window0):
    key = (code_type, bool(window0))
    if key not in _GRAPHS:
        _GRAPHS[key] = WindowGraph(code_type, window0)
    return _GRAPHS[key]


# Decoder state of one window

def offset_out(m, offset):
    return min(max(m - offset, 0), MU_MAX)


class WindowDecoder:
    """Flooding offset min-sum with a memory term, as the partition runs it."""

    def __init__(self, graph, detectors, config):
        self.graph = graph
        self.config = config
        self.det = [(detectors[r] >> c) & 1 for r in range(ROUNDS) for c in range(BLOCK)]
        n = graph.num_vars
        self.prior = [config.lambda_d if graph.is_data[v] else config.lambda_m for v in range(n)]
        self.clip = [DATA_CLIP if graph.is_data[v] else MEAS_CLIP for v in range(n)]
        self.memory = list(self.prior)
        self.posterior = list(self.prior)
        self.messages = [[0] * EDGES for _ in graph.check_vars]

    def iterate(self, strengths):
        """Run one iteration and return (decision bits, M values)."""
        graph = self.graph
        offset = self.config.offset
        posterior = self.posterior
        n = graph.num_vars
        old_sum = [0] * n
        new_sum = [0] * n
        new_messages = []

        # check update
        for check, row in enumerate(graph.check_vars):
            old = self.messages[check]
            parity = self.det[check]
            signs = [0] * EDGES
            min1 = min2 = MAG_MAX + 1
            idx = 0
            for e in range(EDGES):
                v = row[e]
                if v == ABSENT:
                    mag, sgn = MAG_MAX, 0
                else:
                    nu = posterior[v] - old[e]
                    assert -512 <= nu <= 511
                    sgn = 1 if nu < 0 else 0
                    mag = min(abs(nu), MAG_MAX)
                signs[e] = sgn
                parity ^= sgn
                if mag < min1:
                    min2, min1, idx = min1, mag, e
                elif mag < min2:
                    min2 = mag
            out1 = offset_out(min1, offset)
            out2 = offset_out(min2, offset)
            new = [0] * EDGES
            for e in range(EDGES):
                v = row[e]
                if v == ABSENT:
                    continue
                mag = out2 if e == idx else out1
                new[e] = -mag if parity ^ signs[e] else mag
                old_sum[v] += old[e]
                new_sum[v] += new[e]
            new_messages.append(new)
        self.messages = new_messages

        # variable update
        decision = [0] * n
        marginal = [0] * n
        for v in range(n):
            m = posterior[v] + new_sum[v] - old_sum[v]
            assert -256 <= m <= 255
            marginal[v] = m
            decision[v] = 1 if m < 0 else 0
            lam = self.prior[v]
            memory = lam + ((strengths[v] * (m - lam) + 8) >> 4)
            memory = max(-self.clip[v], min(self.clip[v], memory))
            self.memory[v] = memory
            posterior[v] = memory + new_sum[v]
            assert -256 <= posterior[v] <= 255
        return decision, marginal

    def satisfies(self, decision):
        for check, row in enumerate(self.graph.check_vars):
            parity = self.det[check]
            for v in row:
                if v != ABSENT:
                    parity ^= decision[v]
            if parity:
                return False
        return True

    def weight(self, decision):
        data = meas = 0
        for v, bit in enumerate(decision):
            if bit:
                if self.graph.is_data[v]:
                    data += 1
                else:
                    meas += 1
        return self.config.lambda_d * data + self.config.lambda_m * meas


def pack_bits(bits):
    return int("".join("1" if b else "0" for b in reversed(bits)) or "0", 2)


def decision_hash(decision):
    """CRC-32 of the decision bits packed from v = 0 upward into 171 bytes, little-endian."""
    return zlib.crc32(decision.to_bytes(FIRST_WINDOW_VARS // 8, "little"))


def frame_update(decision):
    frame = 0
    for r in range(3):
        frame ^= (decision >> (ROUND_VARS * r)) & ((1 << (2 * BLOCK)) - 1)
    return frame


def round2_measurements(decision):
    return (decision >> (ROUND_VARS * 2 + 2 * BLOCK)) & ((1 << BLOCK) - 1)


@dataclass
class IterationRecord:
    """One decision d(u) with the leg rule state around it."""
    iteration: int
    leg: int             # s(u): strengths of the completions of iteration u
    tag: int             # l(u) = s(u-1)
    advance: str         # why s(u) differs from s(u-1): "solution", "length" or ""
    decision: int        # d(u), bit v
    weight: int
    tested: bool = False
    passed: bool = False
    counted: bool = False
    count: int = 0       # solutions counted up to this test
    aborted: bool = False
    messages: list = None
    marginal: list = None
    posterior: list = None


@dataclass
class WindowResult:
    code_type: int
    window0: bool
    solved: bool
    solutions: int
    iterations: int
    weight: int
    decision: int
    best_iteration: int
    frame: int
    fold: int
    trace: list = field(default_factory=list)


def decode_window(detectors, config, code_type, window0, keep_values=False):
    """Decode one window.

    detectors holds six 72-bit words, round 0 first, check c at bit c, with the fold already in
    round 0. Returns a WindowResult whose trace has one IterationRecord per decision d(0), d(1), ...
    The iteration cut by a stop is kept in the trace with aborted set.
    """
    graph = window_graph(code_type, window0)
    decoder = WindowDecoder(graph, detectors, config)
    num_vars = graph.num_vars
    cap = config.cap
    strengths = {}

    def strengths_of(leg):
        if leg not in strengths:
            strengths[leg] = leg_strengths(config, leg, num_vars)
        return strengths[leg]

    trace = [IterationRecord(0, 0, 0, "", 0, 0)]
    if keep_values:
        trace[0].posterior = list(decoder.posterior)
    applied = {0: 0}
    counted_legs = set()
    count = 0
    best = None
    leg = 0          # s(u) for the next iteration to run
    advance = ""
    stop = None

    def test(u):
        nonlocal count, best
        record = trace[u]
        bits = [(record.decision >> v) & 1 for v in range(num_vars)]
        record.tested = True
        record.passed = decoder.satisfies(bits)
        if record.passed and record.tag not in counted_legs:
            record.counted = True
            counted_legs.add(record.tag)
            count += 1
            if best is None or record.weight < best.weight:
                best = record
        record.count = count
        return record

    for u in range(1, cap + 1):
        # test of d(u-1) during the reads of iteration u
        tested = test(u - 1)
        if count == config.solutions:
            stop = u - 1

        # completions of iteration u with leg s(u)
        decision, marginal = decoder.iterate(strengths_of(leg))
        packed = pack_bits(decision)
        record = IterationRecord(u, leg, trace[u - 1].leg, advance, packed, decoder.weight(decision))
        if keep_values:
            record.messages = [list(m) for m in decoder.messages]
            record.marginal = marginal
            record.posterior = list(decoder.posterior)
        trace.append(record)
        if stop is not None:
            record.aborted = True
            break
        applied[leg] = applied.get(leg, 0) + 1

        # leg for the completions of iteration u+1
        if tested.counted and tested.tag == leg:
            leg, advance = leg + 1, "solution"
        elif applied[leg] >= config.leg_length:
            leg, advance = leg + 1, "length"
        else:
            advance = ""

    if stop is None:
        # read-only pass tests d(N)
        test(cap)
        stop = cap

    if best is not None:
        chosen = best
    else:
        chosen = trace[cap]
    return WindowResult(
        code_type=code_type,
        window0=bool(window0),
        solved=best is not None,
        solutions=count,
        iterations=stop,
        weight=chosen.weight,
        decision=chosen.decision,
        best_iteration=chosen.iteration,
        frame=frame_update(chosen.decision),
        fold=round2_measurements(chosen.decision),
        trace=trace,
    )


# Correction packet

def packet_header(result, window, partition=0):
    header = partition & 0xF
    header |= int(result.solved) << 4
    header |= (window & 0xFFFF) << 8
    header |= (result.iterations & 0xFF) << 24
    header |= (result.solutions & 0xF) << 32
    header |= (result.weight & WEIGHT_MASK) << 36
    return header


def packet_words(result, window, partition=0):
    mask = (1 << 64) - 1
    return [
        packet_header(result, window, partition),
        result.frame & mask,
        (result.frame >> 64) & mask,
        (result.frame >> 128) & 0xFFFF,
    ]


# Stream processing

def window_detectors(rounds, window, fold):
    """Detectors of a window from the raw rounds (rounds[0] is raw round -1)."""
    first = 3 * window
    detectors = []
    for r in range(ROUNDS):
        raw = rounds[first + r + 1]
        previous = rounds[first + r]
        detectors.append(raw ^ previous ^ (fold if r == 0 else 0))
    return detectors


def window_count(num_rounds):
    return max(0, (num_rounds - 1 - ROUNDS) // 3 + 1)


@dataclass
class WindowOutcome:
    window: int
    detectors: list
    result: WindowResult
    packet: list


def run_stream(rounds, config, code_type, partition=0, keep_values=False, last_window=None, skipped=()):
    """Decode every complete window of a raw round stream, as the partition does after a reset.

    Windows whose numbers are in skipped become ready while decoding is disabled. They give no
    outcome, and the next decoded window is decoded as a first window with nothing folded in.
    """
    outcomes = []
    if not config.enable:
        return outcomes
    fold = 0
    first = True
    total = window_count(len(rounds))
    if last_window is not None:
        total = min(total, last_window + 1)
    for w in range(total):
        if w in skipped:
            fold = 0
            first = True
            continue
        detectors = window_detectors(rounds, w, fold)
        result = decode_window(detectors, config, code_type, first, keep_values)
        outcomes.append(WindowOutcome(w, detectors, result, packet_words(result, w, partition)))
        fold = result.fold
        first = False
    return outcomes


# Status counters

def status_counts(outcomes):
    """WINDOWS and UNSOLVED after each decoded window, as (windows, unsolved) pairs.

    A skipped window gives no outcome, so it changes neither count. Both wrap at 32 bits.
    """
    counts = []
    windows = unsolved = 0
    for outcome in outcomes:
        windows = (windows + 1) & 0xFFFFFFFF
        if not outcome.result.solved:
            unsolved = (unsolved + 1) & 0xFFFFFFFF
        counts.append((windows, unsolved))
    return counts


def stream_packets(rounds, config, code_type, partition=0, skipped=()):
    return [outcome.packet for outcome in run_stream(rounds, config, code_type, partition, skipped=skipped)]


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(token, 16) for token in line.split())
    return words


def case_skipped(case_dir, partition=None):
    """Skipped window numbers of a case, of one partition for a cluster case."""
    path = os.path.join(case_dir, "skip.hex")
    if not os.path.exists(path):
        return set()
    words = read_hex(path)
    if partition is None:
        return set(words)
    return {word & 0xFFFF for word in words if word >> 16 == partition}


def load_case(case_dir, partition=None):
    """Return (code_type, config, rounds) of a partition case or of one partition of a cluster case."""
    meta = read_hex(os.path.join(case_dir, "meta.hex"))
    if len(meta) == 5:
        code_type = meta[0]
        regs = RegisterFile()
        for word in read_hex(os.path.join(case_dir, "config.hex")):
            regs.write((word >> 32) & 0xFF, word & 0xFFFFFFFF)
        rounds = read_hex(os.path.join(case_dir, "rounds.hex"))
        return code_type, regs.config(), rounds
    if partition is None:
        raise SystemExit("%s is a cluster case: give --partition P" % case_dir)
    code_type = partition % 2
    regs = RegisterFile()
    if meta[0]:
        for word in read_hex(os.path.join(case_dir, "config.hex")):
            if (word >> 40) & 0xFF == partition:
                regs.write((word >> 32) & 0xFF, word & 0xFFFFFFFF)
    lines = read_hex(os.path.join(case_dir, "rounds.hex")) if meta[1] else []
    rounds = lines[partition::8]
    return code_type, regs.config(), rounds


def round_words(decision, window0):
    """Decision as hex words per round: L block, R block, measurements."""
    words = []
    for r in range(ROUNDS):
        base = ROUND_VARS * r
        words.append(["%018x" % ((decision >> (base + BLOCK * b)) & ((1 << BLOCK) - 1)) for b in range(3)])
    if window0:
        words.append(["%018x" % ((decision >> WINDOW_VARS) & ((1 << BLOCK) - 1))])
    return words


def print_trace(case_dir, window, partition=None, decisions=False, variable=None, out=sys.stdout):
    code_type, config, rounds = load_case(case_dir, partition)
    skipped = case_skipped(case_dir, partition)
    outcomes = run_stream(rounds, config, code_type, partition or 0, variable is not None,
                          last_window=window, skipped=skipped)
    if window in skipped:
        raise SystemExit("%s skips window %d" % (case_dir, window))
    if not outcomes or outcomes[-1].window != window:
        raise SystemExit("%s has %d windows" % (case_dir, window_count(len(rounds))))
    outcome = outcomes[-1]
    result = outcome.result
    print("case %s window %d: %s type, first window %s, %d detectors set"
          % (case_dir, window, TYPE_NAMES[code_type], "yes" if result.window0 else "no",
             sum(bin(d).count("1") for d in outcome.detectors)), file=out)
    print("config: priors %d/%d offset %d cap %d leg length %d solutions %d strength0 %d base %d "
          "mask %d seed %04x" % (config.lambda_d, config.lambda_m, config.offset, config.cap,
                                 config.leg_length, config.solutions, config.strength0,
                                 config.base, config.mask, config.seed), file=out)
    for r, word in enumerate(outcome.detectors):
        print("detectors round %d: %018x" % (r, word), file=out)
    print("iter  leg  tag  advance   test     counted  count  weight  hash", file=out)
    for record in result.trace:
        if record.aborted:
            test = "aborted"
        elif record.tested:
            test = "pass" if record.passed else "fail"
        else:
            test = "-"
        print("%4d  %3d  %3d  %-8s  %-7s  %-7s  %5s  %6d  %08x"
              % (record.iteration, record.leg, record.tag, record.advance or "-", test,
                 "yes" if record.counted else "no", record.count if record.tested else "-",
                 record.weight, decision_hash(record.decision)), file=out)
        if variable is not None and record.messages is not None:
            edges = window_graph(code_type, result.window0).var_edges[variable]
            print("      %s M %d next B %d messages %s"
                  % (describe_var(variable), record.marginal[variable], record.posterior[variable],
                     " ".join("%s:%d" % (EDGE_NAMES[e], record.messages[c][e]) for c, e in edges)),
                  file=out)
        if decisions:
            for r, words in enumerate(round_words(record.decision, result.window0)):
                label = "m(-1)" if r == ROUNDS else "r%d" % r
                print("      %-5s %s" % (label, " ".join(words)), file=out)
    print("result: solved %d solutions %d iterations %d weight %d best d(%d)"
          % (result.solved, result.solutions, result.iterations, result.weight,
             result.best_iteration), file=out)
    print("frame %036x fold %018x" % (result.frame, result.fold), file=out)
    print("packet " + " ".join("%016x" % word for word in outcome.packet), file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Foamflower-BPD partition reference model")
    parser.add_argument("--trace", nargs=2, metavar=("CASE_DIR", "W"), required=True,
                        help="print the iterations of window W of a case")
    parser.add_argument("--partition", type=int, help="partition of a cluster case")
    parser.add_argument("--decisions", action="store_true",
                        help="also print each decision as L, R and measurement words per round")
    parser.add_argument("--variable", type=int, metavar="V",
                        help="also print M, the next B and the messages of variable index V")
    args = parser.parse_args(argv)
    print_trace(args.trace[0], int(args.trace[1]), args.partition, args.decisions, args.variable)
    return 0


if __name__ == "__main__":
    sys.exit(main())
