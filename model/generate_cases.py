#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import os
import sys

import numpy as np

import loop_canceller as lc
import stimulus as st

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')

KIND_CARRIER, KIND_RX, KIND_REF, KIND_WRITE, KIND_READ = 1, 2, 3, 4, 5
ALL_ONES_128 = (1 << 128) - 1
ALL_ONES_64 = (1 << 64) - 1
ALL_ONES_32 = (1 << 32) - 1

# the crossing lands an access 15 to 18 core cycles after its stimulus cycle, and a queued
# access follows 24 to 35 core cycles after the one before (26 to 37 after a TWIDDLE read that
# ends with OKAY); every case must give the same results over these ranges with some margin
TIMINGS = (lc.AhbTiming(16, 27), lc.AhbTiming(10, 21), lc.AhbTiming(23, 45))


def lands_near(cycle):
    """Stimulus cycle of an access that lands in the given cycle under the nominal timing."""
    return cycle - TIMINGS[0].landing

FINAL_REGISTERS = (lc.CONFIG, lc.CONTROL, lc.LOOP_DELAY, lc.PATH_DELAY, lc.STEP, lc.STATUS,
                   lc.ERRORS, lc.TMCC_MASK, lc.TMCC_LAYERS)

ALL_COHERENT = ((st.QPSK, 1), (st.QAM16, 7), (st.QAM64, 5))


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.flags = 0
        self.tmcc = st.TmccSource()
        self.symbol = 0

    def add(self, cycle, kind, *fields):
        self.events.append((cycle, len(self.events), kind, fields))

    def carrier(self, cycle, index, i, q, start=False, symbol_index=0):
        self.add(cycle, KIND_CARRIER, index, i, q, start, symbol_index)

    def received(self, cycle, i, q):
        self.add(cycle, KIND_RX, i, q)

    def reference(self, cycle, i, q):
        self.add(cycle, KIND_REF, i, q)

    def write(self, cycle, address, data):
        self.add(cycle, KIND_WRITE, address, data)

    def read(self, cycle, address):
        self.add(cycle, KIND_READ, address)

    def setup(self, cycle, loop_delay=None, path_delay=None, step=None, enable=True):
        """Register writes, twiddle table load and read-back, queued from one cycle."""
        if loop_delay is not None:
            self.write(cycle, lc.LOOP_DELAY, loop_delay)
        if path_delay is not None:
            self.write(cycle, lc.PATH_DELAY, path_delay)
        if step is not None:
            self.write(cycle, lc.STEP, step)
        for i, word in enumerate(lc.default_twiddle_table()):
            self.write(cycle, lc.TWIDDLE + 4 * i, word)
        for i in (0, 1, 128, 255):
            self.read(cycle, lc.TWIDDLE + 4 * i)
        self.read(cycle, lc.CONFIG)
        if enable:
            self.write(cycle, lc.CONTROL, 1)

    def samples(self, first, count, spacing=16, level=1500, kind=KIND_RX, values=None):
        for n in range(count):
            if values is not None:
                i, q = values[n]
            else:
                i, q = (int(v) for v in self.rng.integers(-level, level + 1, 2))
            self.add(first + spacing * n, kind, i, q)

    def emit_symbol(self, cycle, carriers, spacing=2, symbol_index=None, late=None):
        """Carriers in ascending order, the first with the symbol start.

        Carriers above index late[0] wait until cycle late[1]. Returns the last carrier's cycle.
        """
        carriers = sorted(carriers)
        index = self.symbol % 4 if symbol_index is None else symbol_index
        for n, (k, i, q) in enumerate(carriers):
            if late is not None and k > late[0]:
                cycle = max(cycle, late[1])
                late = None
            self.carrier(cycle, k, i, q, start=(n == 0), symbol_index=index)
            last = cycle
            cycle += spacing + int(self.rng.integers(0, 2))
        self.symbol = index + 1
        return last

    def tmcc_symbols(self, cycle, count, gap=8):
        for _ in range(count):
            cycle = self.emit_symbol(cycle, self.tmcc.symbol()) + gap
        return cycle

    def acquire(self, cycle, layers=ALL_COHERENT):
        """66 symbols carrying a frame header, then the symbol whose start finds it."""
        self.tmcc.queue(st.frame_bits(layers))
        return self.tmcc_symbols(cycle, 67)

    def pilot_symbol(self, cycle, pilots, last=True, tmcc=True, late=None, symbol_index=None):
        """A symbol with the full pilot set of its symbol number; returns its last carrier's cycle."""
        n = self.symbol % 4 if symbol_index is None else symbol_index
        carriers = [(k,) + st.carrier_value(k, (pilots[0][k], pilots[1][k])) for k in st.pilot_indices(n)]
        if tmcc and self.tmcc.pending():
            carriers += self.tmcc.symbol()
        if last:
            carriers.append((lc.LAST_CARRIER, st.PILOT_LEVEL, 0))
        return self.emit_symbol(cycle, carriers, symbol_index=n, late=late)


def simulate(case, timing):
    model = lc.LoopCanceller(timing=timing)
    reads = []
    last = 0
    for cycle, _, kind, fields in sorted(case.events):
        last = cycle
        if kind == KIND_CARRIER:
            model.carrier(cycle, *fields)
        elif kind == KIND_RX:
            model.received(cycle, *fields)
        elif kind == KIND_REF:
            model.reference(cycle, *fields)
        elif kind == KIND_WRITE:
            model.ahb_write(cycle, *fields)
        elif kind == KIND_READ:
            reads.append(model.ahb_read(cycle, *fields))
    model.run_to_idle(1 << 31)
    end = max(model.now, model.ahb_free, last)
    model.advance(end)
    regs = [(address, model.register_value(address)) for address in FINAL_REGISTERS]
    return {
        'cancel': list(model.cancelled),
        'taps': model.tap_words(),
        'solves': model.completed_solves(),
        'reads': [r['value'] for r in reads],
        'regs': regs,
        'last_event': last,
        'end': end,
        'model': model,
    }


def check_timing(case, results):
    base = results[0]
    for other, timing in zip(results[1:], TIMINGS[1:]):
        for key in ('cancel', 'taps', 'solves', 'reads', 'regs'):
            if base[key] != other[key]:
                raise RuntimeError('%s: %s depends on the crossing timing (landing %d, occupancy %d)'
                                   % (case.name, key, timing.landing, timing.occupancy))


def stim_words(case, reads):
    words = []
    read_values = iter(reads)
    for cycle, _, kind, fields in sorted(case.events):
        word = cycle << 96 | kind << 92
        if kind == KIND_CARRIER:
            index, i, q, start, symbol_index = fields
            word |= int(start) << 91 | (symbol_index & 3) << 89 | index << 76
            word |= (i & 0xFFFF) << 60 | (q & 0xFFFF) << 44
        elif kind in (KIND_RX, KIND_REF):
            i, q = fields
            word |= (i & 0xFFF) << 12 | (q & 0xFFF)
        elif kind == KIND_WRITE:
            address, data = fields
            word |= address << 32 | data
        elif kind == KIND_READ:
            word |= fields[0] << 32 | next(read_values)
        words.append(word)
    return words


def case_files(case, result):
    cancel = [c << 32 | (i & 0xFFF) << 12 | (q & 0xFFF) for c, i, q in result['cancel']]
    solves = [c_last << 32 | landing for c_last, landing in result['solves']]
    regs = [address << 32 | value for address, value in result['regs']]
    run_after = result['end'] - result['last_event'] + 64
    return {
        'stim.hex': ['%032x' % w for w in stim_words(case, result['reads'])] + ['%032x' % ALL_ONES_128],
        'cancel.hex': ['%016x' % w for w in cancel] + ['%016x' % ALL_ONES_64],
        'taps.hex': ['%08x' % w for w in result['taps']] + ['%08x' % ALL_ONES_32],
        'solves.hex': ['%016x' % w for w in solves] + ['%016x' % ALL_ONES_64],
        'regs.hex': ['%016x' % w for w in regs] + ['%016x' % ALL_ONES_64],
        'config.hex': ['%08x' % lc.TAPS, '%08x' % run_after, '%08x' % case.flags],
    }


def build(name):
    case = CASE_BUILDERS[name]()
    results = [simulate(case, timing) for timing in TIMINGS]
    check_timing(case, results)
    for check in getattr(case, 'checks', []):
        check(results[0])
    return case, results[0], case_files(case, results[0])


def write_case(name, folder):
    case, result, files = build(name)
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    for filename, lines in files.items():
        with open(os.path.join(path, filename), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    return case, result


def compare_case(name, folder):
    """Differences between a case on disk and a fresh generation, as a list of messages."""
    _, _, files = build(name)
    problems = []
    for filename, lines in files.items():
        path = os.path.join(folder, name, filename)
        if not os.path.exists(path):
            problems.append('%s: missing' % path)
            continue
        with open(path) as handle:
            stored = handle.read().split()
        if stored != lines:
            first = next((n for n, (a, b) in enumerate(zip(stored, lines)) if a != b),
                         min(len(stored), len(lines)))
            problems.append('%s: differs from line %d' % (path, first + 1))
    return problems


def summary(case, result):
    events = len(case.events)
    return '%-16s %6d events, cycles 0 to %d, %d cancelled samples, %d solves' % (
        case.name, events, result['end'], len(result['cancel']), len(result['solves']))


# cases

def workload():
    case = Case('workload', 101)
    case.flags = 1
    loop_delay, path_delay, step = 20, 100, 2
    case.setup(8, loop_delay, path_delay, step)

    end = 196000
    case.samples(0, end // 16)
    case.samples(256 + 5, (end - 256) // 16, kind=KIND_REF)

    cycle = case.acquire(300)
    echoes = {path_delay + loop_delay + 2: 0.25, path_delay + loop_delay + 7: -0.1 + 0.15j,
              path_delay + loop_delay + 30: 0.05j}
    pilots = st.echo_pilots(echoes, noise=40, rng=case.rng)

    c_last = case.pilot_symbol(12000, pilots)
    first = c_last + 4
    for n, address in enumerate((lc.STATUS, lc.TMCC_MASK, lc.TMCC_LAYERS, lc.LOOP_DELAY, lc.PATH_DELAY,
                                 lc.STEP, lc.ERRORS, lc.CONTROL)):
        case.read(first + 1872 * (2 + 3 * n) + 936, address)
    for t in (0, 2, 7, 30, 31):
        case.read(first + 1872 * (t + 1) + 936, lc.TAP + 4 * t)

    c_last = case.pilot_symbol(50000, pilots, late=(lc.LAST_PILOT, 104000))
    for t in range(lc.TAPS):
        case.read(103200, lc.TAP + 4 * t)
    first = c_last + 4
    for t in (1, 2, 7, 20, 30):
        case.read(first + 1872 * (t + 1) + 936, lc.TAP + 4 * t)
    case.read(first + 1872 * 40, lc.STATUS)
    case.pilot_symbol(150000, pilots, last=False)

    def expect(result):
        model = result['model']
        if model.errors_word() != 0:
            raise RuntimeError('workload: unexpected errors 0x%08x' % model.errors_word())
        if len(result['solves']) != 2 or model.mask != 0x1FFF:
            raise RuntimeError('workload: %d solves, mask 0x%x' % (len(result['solves']), model.mask))
        if not any(result['taps']):
            raise RuntimeError('workload: taps stayed zero')
    case.checks = [expect]
    return case


def timed_symbol(case, carriers, anchors, cycle, symbol_index=None):
    """Carriers in ascending order, two cycles apart, except those anchored to a cycle."""
    index = case.symbol % 4 if symbol_index is None else symbol_index
    last = None
    for n, (k, i, q) in enumerate(sorted(carriers)):
        if k in anchors:
            if last is not None and anchors[k] < last + 2:
                raise RuntimeError('%s: carrier %d cannot reach cycle %d' % (case.name, k, anchors[k]))
            cycle = anchors[k]
        case.carrier(cycle, k, i, q, start=(n == 0), symbol_index=index)
        last = cycle
        cycle += 2
    case.symbol = index + 1
    return last


def preamble(case, loop_delay, path_delay, step, echoes, noise=40):
    """Setup, TMCC acquisition and four symbols of pilots, the last one requesting a solve."""
    case.setup(8, loop_delay, path_delay, step)
    cycle = max(case.acquire(300) + 100, 10000)
    pilots = st.echo_pilots(echoes, noise=noise, rng=case.rng)
    for n in range(4):
        cycle = case.pilot_symbol(cycle, pilots, last=(n == 3)) + 50
    return cycle - 50, pilots


def expect_errors(name, word):
    def check(result):
        got = result['model'].errors_word()
        if got != word:
            raise RuntimeError('%s: errors 0x%08x, expected 0x%08x' % (name, got, word))
    return check


def pairing(name, seed, ref_offset, ref_first):
    case = Case(name, 202)
    c_last, _ = preamble(case, 24, 300, 1, {300 + 24 + 0: 0.3, 300 + 24 + 1: -0.2 + 0.1j,
                                            300 + 24 + 9: 0.1 - 0.15j, 300 + 24 + 30: 0.12j})
    end = c_last + 4 + lc.PASS_CYCLES * lc.TAPS + 4000
    values = np.random.default_rng(seed)
    count = end // 16
    rx = [tuple(int(v) for v in values.integers(-1800, 1801, 2)) for _ in range(count)]
    ref = [tuple(int(v) for v in values.integers(-1800, 1801, 2)) for _ in range(count)]
    case.samples(0, count, values=rx)
    first = (ref_first + 15) // 16
    case.samples(16 * first + ref_offset, count - first, kind=KIND_REF, values=ref)
    for t in (0, 1, 9, 30):
        case.read(c_last + 4 + lc.PASS_CYCLES * (t + 1) + 936, lc.TAP + 4 * t)
    case.checks = [expect_errors(name, 0)]
    return case


def pairing_phase_a():
    return pairing('pairing_phase_a', 303, 0, 272)


def pairing_phase_b():
    return pairing('pairing_phase_b', 303, -9, 272)


def reference_late():
    return pairing('reference_late', 303, 3, 5000)


def filter_limits():
    case = Case('filter_limits', 404)
    case.setup(8, 8, 8184, 0)
    cycle = max(case.acquire(300) + 100, 10000)
    k = np.arange(lc.LAST_CARRIER + 1)
    response = 16000 * (np.exp(-2j * np.pi * (k - 2808) * 8192 / 8192)
                        - np.exp(-2j * np.pi * (k - 2808) * 8203 / 8192)
                        + 0.3j * np.exp(-2j * np.pi * (k - 2808) * 8230 / 8192))
    pilots = (np.round(response.real).astype(int), np.round(response.imag).astype(int))
    for n in range(4):
        cycle = case.pilot_symbol(cycle, pilots, last=(n == 3)) + 50
    c_last = cycle - 50
    solve_end = c_last + 4 + lc.PASS_CYCLES * lc.TAPS + 8

    extreme = np.random.default_rng(405)
    rx_cycles = list(range(0, solve_end + 30000, 16))
    rx_extra = []
    ref_cycles = list(range(256 + 6, solve_end + 30000, 16))
    ref_extra = []

    # overruns while the solve runs
    for base in (30000, 30400, 31000):
        rx_extra.append(base + 10)
        ref_extra.append(base + 6 + 5)

    # loop-delay write between the reads of two reference samples (cycles x + 2 and x + 18), then back
    quiet = solve_end + 3000
    x = ref_cycles[(quiet - 262) // 16]
    case.write(lands_near(x + 9), lc.LOOP_DELAY, 200)
    x = ref_cycles[(quiet + 2400 - 262) // 16]
    case.write(lands_near(x + 9), lc.LOOP_DELAY, 37)

    # error counters read and cleared, then more overruns
    case.read(quiet + 4000, lc.ERRORS)
    case.write(quiet + 4400, lc.ERRORS, 0)
    for base in (quiet + 5000, quiet + 5600):
        rx_extra.append(base + 3)
        ref_extra.append(base + 6 + 15)

    # saturated taps read back
    for t in (0, 1, 11, 29):
        case.read(quiet - 1500 + 40 * t, lc.TAP + 4 * t)

    # tap clear while samples stream, landing in the slots of one frame (a + 5 to a + 20)
    a = rx_cycles[(quiet + 8000) // 16]
    case.write(lands_near(a + 12), lc.CONTROL, 3)
    case.read(a + 800, lc.TAP)

    for c in sorted(rx_cycles + rx_extra):
        level = 2047 if c > solve_end else 1200
        i, q = (int(v) for v in extreme.choice([-level - 1, -level // 2, level // 2, level], 2))
        case.received(c, i, q)
    for c in sorted(ref_cycles + ref_extra):
        level = 2047 if c > solve_end else 1200
        i, q = (int(v) for v in extreme.choice([-level - 1, level], 2))
        case.reference(c, i, q)

    def check(result):
        model = result['model']
        cancel = result['cancel']
        values = [v for _, i, q in cancel for v in (i, q)]
        if values.count(2047) < 20 or values.count(-2048) < 20:
            raise RuntimeError('filter_limits: outputs do not saturate')
        reads = result['reads']
        taps_read = reads[-6:-2]
        parts = [part for word in taps_read for part in (word & 0xFFF, word >> 16)]
        if 0x7FF not in parts or 0x800 not in parts:
            raise RuntimeError('filter_limits: no tap saturated both ways')
        if any(result['taps']):
            raise RuntimeError('filter_limits: taps not cleared')
        if model.errors['rx_overrun'] != 2 or model.errors['ref_overrun'] != 2:
            raise RuntimeError('filter_limits: errors %s' % model.errors)
    case.checks = [check]
    return case


def solve_collisions():
    case = Case('solve_collisions', 505)
    loop_delay, path_delay = 16, 50
    c_last, pilots = preamble(case, loop_delay, path_delay, 0,
                              {66 + 3: 0.2, 66 + 17: -0.1 + 0.2j, 66 + 33: 0.05}, noise=200)
    first = c_last + 4
    end = first + 2 * lc.PASS_CYCLES * lc.TAPS + 40000
    case.samples(0, end // 16)
    case.samples(256 + 11, (end - 256) // 16, kind=KIND_REF)

    # the next symbol's pilots while solve 1 reads the history
    n = case.symbol % 4
    carriers = [(k,) + st.carrier_value(k, (int(pilots[0][k]) + 3000, int(pilots[1][k]) - 2000))
                for k in st.pilot_indices(n)]
    carriers += case.tmcc.symbol()
    carriers.append((lc.LAST_CARRIER, st.PILOT_LEVEL, 0))

    def read_cycle(m, t):
        return first + lc.PASS_CYCLES * t + 8 * (m // 8) + m % 4

    anchors = {}
    # second half written two cycles after pass 5 read its word
    m = 8 * 40 + n + 4
    anchors[3 * m] = read_cycle(m, 5) + 2 - 4
    # a write meeting the read of its own word in pass 10 is deferred
    m = 8 * 90 + n
    anchors[3 * m] = read_cycle(m, 10) - 4
    # first half written one cycle before pass 14 reads it
    m = 8 * 130 + n
    anchors[3 * m] = read_cycle(m, 14) - 1 - 4
    # second half written just after pass 18 read its word
    m = 8 * 200 + n + 4
    anchors[3 * m] = read_cycle(m, 18) + 1 - 4
    anchors[lc.LAST_CARRIER] = read_cycle(0, 22) + 900
    special = {k: st.carrier_value(k, (-30000, 25000)) for k in anchors if k != lc.LAST_CARRIER}
    carriers = [(k,) + special[k] if k in special else (k, i, q) for k, i, q in carriers]
    first_carrier = min(carriers)[0]
    anchors[first_carrier] = read_cycle(0, 3)
    timed_symbol(case, carriers, anchors, read_cycle(0, 3))

    # step, loop and path delay written during solve 1
    x = 256 + 11 + 16 * ((read_cycle(0, 30) - 267) // 16)
    case.write(lands_near(x + 9), lc.LOOP_DELAY, 40)
    case.write(x + 400, lc.STEP, 1)
    case.write(x + 800, lc.PATH_DELAY, 60)
    case.read(x + 1200, lc.STEP)
    case.read(read_cycle(0, 32) + 900, lc.STATUS)
    for t in (4, 5, 9, 10, 13, 14, 17, 18, 29, 30, 31):
        case.read(first + lc.PASS_CYCLES * (t + 1) + 936, lc.TAP + 4 * t)

    # solve 2 with the new settings, disabled after 20 passes
    solve1_end = first + lc.PASS_CYCLES * lc.TAPS + 8
    c_last2 = case.pilot_symbol(solve1_end + 300, pilots)
    first2 = c_last2 + 4
    case.write(first2 + lc.PASS_CYCLES * 20 + 900, lc.CONTROL, 0)
    case.read(first2 + lc.PASS_CYCLES * 22, lc.STATUS)
    for t in (0, 19, 20, 21):
        case.read(first2 + lc.PASS_CYCLES * 23 + 200 + 40 * t, lc.TAP + 4 * t)
    case.write(first2 + lc.PASS_CYCLES * 26, lc.CONTROL, 1)

    def check(result):
        model = result['model']
        if [s.aborted for s in model.solves] != [False, True]:
            raise RuntimeError('solve_collisions: solves %s' % [(s.request, s.end, s.aborted) for s in model.solves])
        if model.errors_word() != 1 << 8:
            raise RuntimeError('solve_collisions: errors 0x%08x' % model.errors_word())

    def read_rule(name, offset):
        # the taps must tell the stated read rule from a plausible wrong one
        def check_rule(result):
            original = lc.Solve.read_cycle
            lc.Solve.read_cycle = lambda self, m, t: original(self, m, t) + offset(m)
            try:
                other = simulate(case, TIMINGS[0])
            finally:
                lc.Solve.read_cycle = original
            if other['taps'] == result['taps']:
                raise RuntimeError('solve_collisions: taps do not show %s' % name)
        return check_rule
    case.checks = [check, read_rule('per-word visibility', lambda m: 4 * ((m // 4) % 2)),
                   read_rule('the deferred write', lambda m: 2)]
    return case


def tmcc_change():
    case = Case('tmcc_change', 606)
    case.setup(8, 8, 200, 0)

    # a carrier before any symbol start
    case.carrier(280, 100, 500, 0)

    case.tmcc.queue(st.frame_bits(ALL_COHERENT))
    cycle = 300
    for n in range(67):
        carriers = case.tmcc.symbol()
        if n == 10:
            cycle = case.emit_symbol(cycle, carriers[:3]) + 2
            case.carrier(cycle, 60, 100, 100)
            case.carrier(cycle + 2, 5617, 100, 100)
            case.carrier(cycle + 4, 8191, 100, 100)
            case.carrier(cycle + 6, 233, 100, 100)
            for k, i, q in carriers[3:]:
                cycle += 2
                if k == 233:
                    continue
                case.carrier(cycle + 6, k, i, q)
            cycle += 16
            continue
        if n == 30:
            cycle = case.emit_symbol(cycle, carriers, symbol_index=(case.symbol + 2) % 4) + 8
            continue
        cycle = case.emit_symbol(cycle, carriers) + 8
    case.read(cycle + 100, lc.TMCC_MASK)
    case.read(cycle + 100, lc.TMCC_LAYERS)
    case.read(cycle + 100, lc.ERRORS)

    rng = np.random.default_rng(607)
    pilots = (rng.integers(-12000, 12000, lc.LAST_CARRIER + 1), rng.integers(-12000, 12000, lc.LAST_CARRIER + 1))
    cycle = max(cycle + 400, 10000)
    for n in range(4):
        cycle = case.pilot_symbol(cycle, pilots, last=False) + 50

    # layer B turns differential
    case.tmcc.streams = [[] for _ in range(13)]
    case.tmcc.queue(st.frame_bits(((st.QPSK, 1), (st.DQPSK, 7), (st.QAM64, 5)), sync=lc.SYNC_WORD_INVERTED))
    cycle = case.tmcc_symbols(cycle, 66)
    found = cycle
    cycle = case.pilot_symbol(cycle, pilots, last=True)
    case.read(found + 200, lc.TMCC_MASK)
    case.read(found + 200, lc.TMCC_LAYERS)
    case.samples(0, (cycle + 100000) // 16)
    case.samples(256 + 2, (cycle + 100000 - 256) // 16, kind=KIND_REF)
    case.read(cycle + 4 + lc.PASS_CYCLES * 2, lc.STATUS)

    def check(result):
        model = result['model']
        if model.mask != 0x1F01 or len(result['solves']) != 1:
            raise RuntimeError('tmcc_change: mask 0x%04x, %d solves' % (model.mask, len(result['solves'])))
        if model.errors['carrier_order'] != 6:
            raise RuntimeError('tmcc_change: %d carrier order errors' % model.errors['carrier_order'])
        s = model.solves[0]
        if s.snapshot[3] != 0x1F01:
            raise RuntimeError('tmcc_change: solve took mask 0x%04x' % s.snapshot[3])
    case.checks = [check]
    return case


CASE_BUILDERS = {
    'workload': workload,
    'solve_collisions': solve_collisions,
    'pairing_phase_a': pairing_phase_a,
    'pairing_phase_b': pairing_phase_b,
    'reference_late': reference_late,
    'filter_limits': filter_limits,
    'tmcc_change': tmcc_change,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cases', nargs='*', help='cases to write (default all)')
    parser.add_argument('--out', default=CASES_DIR)
    parser.add_argument('--check', action='store_true', help='compare the cases on disk instead')
    args = parser.parse_args()
    names = args.cases or list(CASE_BUILDERS)
    failed = 0
    for name in names:
        if args.check:
            problems = compare_case(name, args.out)
            for problem in problems:
                print(problem)
            failed += bool(problems)
            print('%s: %s' % (name, 'differs' if problems else 'matches'))
        else:
            case, result = write_case(name, args.out)
            print(summary(case, result))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
