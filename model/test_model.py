#!/usr/bin/env python3
"""Tests of the reference model: units against plain formulas, a closed repeater loop, case files."""

import os
import shutil
import sys
import tempfile
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import loop_canceller as lc  # noqa: E402
import stimulus as st  # noqa: E402
import generate_cases as gc  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def sext14(value):
    value &= 0x3FFF
    return value - 0x4000 if value & 0x2000 else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def reference_delta(entries, mask, table, delay, step):
    """One tap update from the formulas of the specification, one entry at a time."""
    a_re = a_im = 0
    for m, (h_i, h_q) in entries.items():
        if not mask >> lc.segment_of_carrier(3 * m) & 1:
            continue
        phi = ((3 * m - 2808) * delay) % 8192
        word = table[(phi >> 3) & 255]
        c, s, f = sext14(word), sext14(word >> 16), phi & 7
        c2 = sat(c - ((f * s * 201) >> 18), 14)
        s2 = sat(s + ((f * c * 201) >> 18), 14)
        t_re, t_im = [(c2, s2), (-s2, c2), (-c2, -s2), (s2, -c2)][phi >> 11]
        a_re += h_i * t_re - h_q * t_im
        a_im += h_i * t_im + h_q * t_re
    return ((a_re + (1 << (25 + step))) >> (26 + step), (a_im + (1 << (25 + step))) >> (26 + step))


def loaded_model(loop_delay=8, path_delay=0, step=3, **options):
    """A model with its registers and twiddle table written before cycle 256."""
    model = lc.LoopCanceller(**options)
    model.loop_delay, model.path_delay, model.step = loop_delay, path_delay, step
    model.twiddle_table = lc.default_twiddle_table()
    model.enable = 1
    return model


def feed_symbol(model, cycle, carriers, symbol_index, spacing=2):
    for n, (k, i, q) in enumerate(sorted(carriers)):
        model.carrier(cycle, k, i, q, start=(n == 0), symbol_index=symbol_index)
        cycle += spacing
    return cycle


def feed_tmcc(model, source, cycle, count, symbol):
    for _ in range(count):
        cycle = feed_symbol(model, cycle, source.symbol(), symbol % 4) + 8
        symbol += 1
    return cycle, symbol


# units

@test
def prbs_states():
    expected = [0o3777, 0o3345, 0o2240, 0o1611, 0o0431, 0o3466, 0o0413, 0o3475, 0o1523, 0o2722,
                0o1422, 0o3645, 0o0234]
    states = lc.PRBS_POSITION_STATES[:13]
    expect(states == expected, 'states %s' % [oct(s) for s in states])
    print('  PRBS states at the 13 positions match, W(0..11) = %s' % ''.join(str(b) for b in lc.PRBS[:12]))


@test
def twiddle_accuracy():
    phi = np.arange(8192)
    t_re, t_im = lc.twiddle(lc.default_twiddle_table(), phi)
    error = np.abs(t_re + 1j * t_im - 8191 * np.exp(2j * np.pi * phi / 8192))
    expect(error.max() < 4, 'largest error %.2f' % error.max())
    print('  corrected twiddle against 8191 exp(j 2 pi phi / 8192): largest error %.2f LSB' % error.max())


@test
def solver_against_formulas():
    rng = np.random.default_rng(5)
    table = lc.default_twiddle_table()
    h_i = rng.integers(-32768, 32768, lc.ENTRIES)
    h_q = rng.integers(-32768, 32768, lc.ENTRIES)
    entries = {m: (int(h_i[m]), int(h_q[m])) for m in range(lc.ENTRIES)}
    mask = 0x1FFF & ~(1 << 4)
    entry_mask = ((mask >> lc.ENTRY_SEGMENT) & 1).astype(bool)
    for delay, step in ((108, 3), (0, 0), (4151, 7), (8191, 15)):
        a = lc.pass_sum(h_i, h_q, entry_mask, table, delay)
        got = (lc.tap_delta(a[0], step), lc.tap_delta(a[1], step))
        want = reference_delta(entries, mask, table, delay, step)
        expect(got == want, 'delay %d step %d: %s against %s' % (delay, step, got, want))
    print('  vectorized pass equals the entry-by-entry formula at 4 delays and steps')


@test
def register_reset_values():
    model = lc.LoopCanceller()
    model.advance(300)
    got = {a: model.register_value(a) for a in gc.FINAL_REGISTERS}
    want = {lc.CONFIG: lc.TAPS // 16 << 8 | lc.TAPS, lc.CONTROL: 0, lc.LOOP_DELAY: 8, lc.PATH_DELAY: 0, lc.STEP: 3,
            lc.STATUS: 1, lc.ERRORS: 0, lc.TMCC_MASK: 0, lc.TMCC_LAYERS: 0}
    expect(got == want, str(got))
    expect(model.tap_words() == [0] * lc.TAPS, 'taps not zero')
    print('  reset values of the 9 registers and %d taps match' % lc.TAPS)


# tmcc

@test
def tmcc_acquisition_and_loss():
    model = lc.LoopCanceller()
    source = st.TmccSource()
    layers = ((st.QPSK, 1), (st.DQPSK, 7), (st.QAM64, 5))
    source.queue(st.frame_bits(layers))
    cycle, symbol = feed_tmcc(model, source, 300, 66, 0)
    model.advance(cycle)
    expect(model.mask == 0, 'mask set before the frame was complete')
    start = cycle
    feed_symbol(model, start, source.symbol(), symbol % 4)
    model.advance(start)
    expect(model.mask == 0, 'mask changed at the end of cycle c')
    model.advance(start + 1)
    coherent = 1 | (0x1F << 8)
    expect(model.mask == coherent, 'mask 0x%04x' % model.mask)
    expect(model.layers == (1 | 1 << 3 | 0 << 8 | 7 << 11 | 3 << 16 | 5 << 19 | 1 << 31),
           'layers 0x%08x' % model.layers)
    print('  frame found on symbol 67, mask 0x%04x and TMCC_LAYERS 0x%08x land at the end of cycle c + 1'
          % (model.mask, model.layers))

    source.streams = [[0] * 300 for _ in range(13)]
    cycle = start + 200
    symbol += 1
    for n in range(205):
        cycle = feed_symbol(model, cycle, source.symbol(), symbol % 4) + 8
        symbol += 1
        model.advance(cycle)
        if n == 203:
            expect(model.mask == coherent, 'mask cleared after %d bits' % (n + 1))
    cycle = feed_symbol(model, cycle, source.symbol(), symbol % 4) + 8
    model.advance(cycle)
    expect(model.mask == 0, 'mask 0x%04x after 205 bits without a frame' % model.mask)
    print('  mask kept for 204 bits without a frame and cleared by the 205th')


@test
def majority_vote():
    model = lc.LoopCanceller()
    source = st.TmccSource()
    source.queue(st.frame_bits(gc.ALL_COHERENT))
    cycle, symbol = 300, 0
    for n in range(67):
        flips = (133,) if n % 3 == 0 else ()
        cycle = feed_symbol(model, cycle, source.symbol(flips=flips), symbol % 4) + 8
        symbol += 1
    model.advance(cycle)
    expect(model.mask == 0x1FFF, 'one wrong carrier in four broke the frame, mask 0x%04x' % model.mask)

    model = lc.LoopCanceller()
    source = st.TmccSource()
    source.queue(st.frame_bits(gc.ALL_COHERENT))
    cycle, symbol = 300, 0
    for n in range(67):
        flips = (70, 133) if n == 2 else ()
        cycle = feed_symbol(model, cycle, source.symbol(flips=flips), symbol % 4) + 8
        symbol += 1
    model.advance(cycle)
    expect(model.mask == 0x1FFF & ~(1 << 11), 'a tie did not break segment 11, mask 0x%04x' % model.mask)
    print('  one wrong carrier per segment is outvoted, and a 2 to 2 tie decides 0')


@test
def carrier_order_errors():
    model = lc.LoopCanceller()
    model.carrier(100, 0, 1, 1, start=True, symbol_index=0)
    model.carrier(300, 12, 1, 1)
    model.carrier(310, 0, 1, 1, start=True, symbol_index=2)
    model.carrier(312, 24, 1, 1)
    model.carrier(314, 12, 1, 1)
    model.carrier(316, 24, 1, 1)
    model.carrier(318, 5617, 1, 1)
    model.carrier(320, 3, 1, 1, start=True, symbol_index=3)
    model.carrier(330, 6, 1, 1, start=True, symbol_index=1)
    model.carrier(340, 9, 1, 1, start=True, symbol_index=2)
    model.advance(400)
    expect(model.errors['carrier_order'] == 5, 'counted %d' % model.errors['carrier_order'])
    print('  before ready ignored, then 5 order errors counted (no start, two not ascending, index 5617, wrong symbol index)')


# pilots and solver

def acquired_model(**options):
    model = loaded_model(**options)
    source = st.TmccSource()
    source.queue(st.frame_bits(gc.ALL_COHERENT))
    cycle, symbol = feed_tmcc(model, source, 300, 67, 0)
    model.advance(cycle)
    return model, source, cycle, symbol


@test
def mask_change_zeroes_layer():
    rng = np.random.default_rng(11)
    model, source, cycle, symbol = acquired_model(loop_delay=30, path_delay=77, step=0)
    pilots = (rng.integers(-9000, 9000, lc.LAST_CARRIER + 1), rng.integers(-9000, 9000, lc.LAST_CARRIER + 1))
    for _ in range(4):
        n = symbol % 4
        carriers = [(k,) + st.carrier_value(k, (pilots[0][k], pilots[1][k])) for k in st.pilot_indices(n)]
        cycle = feed_symbol(model, cycle, carriers, n) + 20
        symbol += 1
    model.advance(cycle)
    entries = {m: (int(model.hist_i[m]), int(model.hist_q[m])) for m in range(lc.ENTRIES)}
    expect(all(entries[k // 3] == (pilots[0][k], pilots[1][k]) for k in range(0, lc.LAST_PILOT + 1, 3)),
           'history does not hold the stripped pilots')

    source.queue(st.frame_bits(((st.QPSK, 1), (st.DQPSK, 7), (st.QAM64, 5))))
    source.streams = [s[-204:] for s in source.streams]
    cycle, symbol = feed_tmcc(model, source, cycle, 66, symbol)
    model.advance(cycle)
    expect(model.mask == 0x1FFF, 'mask changed early')
    cycle = feed_symbol(model, cycle, source.symbol() + [(lc.LAST_CARRIER, 5461, 0)], symbol % 4)
    c_last = cycle - 2
    model.run_to_idle(1 << 31)
    mask = model.mask
    expect(mask == 0x1FFF & ~(0x7F << 1), 'mask 0x%04x' % mask)
    table = model.twiddle_table
    masked = [reference_delta(entries, mask, table, 107 + t, 0) for t in range(lc.TAPS)]
    unmasked = [reference_delta(entries, 0x1FFF, table, 107 + t, 0) for t in range(lc.TAPS)]
    got = [(int(a), int(b)) for a, b in zip(model.tap_re, model.tap_im)]
    want = [(sat(a, 12), sat(b, 12)) for a, b in masked]
    expect(got == want, 'taps differ from the masked reference')
    differing = sum(a != b for a, b in zip(masked, unmasked))
    expect(differing > lc.TAPS * 5 // 6, 'layer B made no difference')
    expect(model.completed_solves()[0][0] == c_last, 'solve not started by the last carrier')
    print('  layer B turned to DQPSK: mask 0x%04x, all %d taps equal the reference without its '
          'entries, %d of %d differ from one with them' % (mask, lc.TAPS, differing, lc.TAPS))


def visibility_run(write_offset, half):
    """A solve with one pilot landing write_offset cycles after pass 0 reads its word (None: no pilot)."""
    model, source, cycle, symbol = acquired_model(loop_delay=8, path_delay=0, step=0)
    cycle = feed_symbol(model, cycle, [(5616, 5461, 0)], symbol % 4)
    c_last = cycle - 2
    symbol += 1
    start = c_last + 4
    n = symbol % 4
    m = 8 * 100 + n + 4 * half
    k = 3 * m
    read = start + 8 * (m // 8) + (m % 4)
    accepted = read + (write_offset or 0) - 4
    model.carrier(accepted - 2, 3 * n, 0, 0, start=True, symbol_index=n)
    if write_offset is not None:
        model.carrier(accepted, k, *st.carrier_value(k, (30000, -20000)))
    model.run_to_idle(1 << 31)
    landed = [w[0] - read for w in model.write_log if w[1] == m]
    return model, landed[0] if landed else None


@test
def per_word_visibility():
    landed = {}
    for half in (0, 1):
        taps = {}
        for offset in (None, -1, 1, 2):
            model, landed[(half, offset)] = visibility_run(offset, half)
            taps[offset] = model.tap_words()
        expect(taps[-1][0] != taps[None][0], 'half %d: a write before the read was not seen' % half)
        expect(taps[1][0] == taps[2][0] == taps[None][0], 'half %d: a write after the read was seen' % half)
        expect(taps[-1][1:] == taps[1][1:] == taps[2][1:], 'half %d: a later pass missed the write' % half)
    print('  pass 0 sees a pilot written before the read of its word and not one written 1 or 2 cycles '
          'after it, in either half of the word, and pass 1 sees both')


@test
def pilot_write_deferral():
    model, landed = visibility_run(0, 0)
    expect(landed == 1, 'a pilot write meeting a read of its bank landed %+d cycles from the read' % landed)
    baseline, _ = visibility_run(None, 0)
    after, _ = visibility_run(2, 0)
    expect(model.tap_words()[0] == baseline.tap_words()[0], 'the deferred write was seen by pass 0')
    expect(model.tap_words()[1:] == after.tap_words()[1:], 'the deferred write was lost')
    print('  a pilot write meeting a read of its bank lands one cycle later, unseen by that pass and '
          'seen by the next')


# echo filter

def reference_filter(rx, refs, taps, loop_delay):
    """Cancelled samples from the pairing rule j = W - 1 + 2 - D - t."""
    out = []
    estimates = {}
    ref_cycles = [c for c, _ in refs]
    for k, (a, (i, q)) in enumerate(rx):
        est = estimates.get(k, 0)
        out.append((a + 3, sat((i * 1024 - int(est.real) + 512) >> 10, 12),
                    sat((q * 1024 - int(est.imag) + 512) >> 10, 12)))
        w = sum(1 for c in ref_cycles if c <= a)
        total = 0
        for t, tap in enumerate(taps):
            j = w - 1 + 2 - loop_delay - t
            if j >= 0:
                total += tap * complex(*refs[j][1])
        estimates[k + 2] = total
    return out


@test
def filter_pairing():
    rng = np.random.default_rng(3)
    taps = rng.integers(-2048, 2048, lc.TAPS) + 1j * rng.integers(-2048, 2048, lc.TAPS)
    taps = np.round(taps / 8)
    count = 400
    rx_values = [tuple(int(v) for v in rng.integers(-2048, 2048, 2)) for _ in range(count)]
    ref_values = [tuple(int(v) for v in rng.integers(-2048, 2048, 2)) for _ in range(count + 40)]
    outputs = []
    for loop_delay, phase in ((8, 0), (8, -15), (8, 7), (100, 0), (255, -4), (255, 15)):
        model = lc.LoopCanceller()
        model.loop_delay = loop_delay
        model.tap_re[:] = taps.real.astype(int)
        model.tap_im[:] = taps.imag.astype(int)
        rx = [(400 + 16 * n + n // 7, rx_values[n]) for n in range(count)]
        refs = [(400 + phase + 16 * n + n // 7, ref_values[n]) for n in range(count)]
        for c, (i, q) in rx:
            model.received(c, i, q)
        for c, (i, q) in refs:
            model.reference(c, i, q)
        model.run_to_idle(1 << 31)
        want = reference_filter(rx, refs, taps, loop_delay)
        expect(model.cancelled == want, 'D %d phase %d: model differs from the pairing rule' % (loop_delay, phase))
        outputs.append(model.cancelled)
    expect(outputs[0] != outputs[2], 'the phase made no difference where it should')
    print('  400 samples at D = 8, 100, 255 and 6 strobe phases equal the pairing rule j = W + 1 - D - t')


@test
def sample_overruns():
    model = lc.LoopCanceller()
    for c in (300, 310, 316, 331, 340):
        model.received(c, 5, 5)
    for c in (200, 300, 301, 316, 320, 332):
        model.reference(c, 5, 5)
    model.run_to_idle(1 << 31)
    expect(model.errors['rx_overrun'] == 2 and model.errors['ref_overrun'] == 2,
           'counted %s' % model.errors)
    expect([c for c, _, _ in model.cancelled] == [303, 319, 343], 'outputs %s' % model.cancelled)
    print('  2 received and 2 reference strobes within 16 cycles dropped and counted')


# closed loop

SYMBOL = 8192 + 1024
GAIN = 4.0


class Transmitter:
    """ISDB-T Mode 3 symbols, 8192 points, guard 1/8, pilots scaled 4/3."""

    def __init__(self, rng, source):
        self.rng = rng
        self.source = source
        self.data = np.array([k for k in range(lc.LAST_CARRIER + 1) if k not in lc.TMCC_SLOT])

    def symbol(self, n):
        carriers = np.zeros(lc.LAST_CARRIER + 1, dtype=complex)
        qpsk = self.rng.integers(0, 2, (2, self.data.size)) * 2 - 1
        carriers[self.data] = (qpsk[0] + 1j * qpsk[1]) / np.sqrt(2)
        pilots = np.array(st.pilot_indices(n) + [lc.LAST_CARRIER])
        carriers[pilots] = 4 / 3 * (1 - 2 * lc.PRBS[pilots])
        for k, i, _ in self.source.symbol(level=1):
            carriers[k] = 4 / 3 * i
        bins = np.zeros(8192, dtype=complex)
        bins[(np.arange(lc.LAST_CARRIER + 1) - 2808) % 8192] = carriers
        body = GAIN * 8192 * np.fft.ifft(bins)
        return np.concatenate([body[-1024:], body])


def demodulate(samples):
    spectrum = np.fft.fft(samples[1024:]) * 4096 / (GAIN * 8192)
    return spectrum[(np.arange(lc.LAST_CARRIER + 1) - 2808) % 8192]


def closed_loop(loop_delay, path_register, symbols, path_true=100, echoes=None, seed=1, step=3):
    """Repeater loop: the reference is the cancelled output path_true samples later, and the
    received signal holds the reference through the coupling filter at delays D + t."""
    echoes = echoes or {0: 0.2, 5: -0.15 + 0.1j, 20: 0.08j}
    rng = np.random.default_rng(seed)
    model = loaded_model(loop_delay=loop_delay, path_delay=path_register, step=step)
    source = st.TmccSource()
    source.queue(st.frame_bits(gc.ALL_COHERENT))
    source.queue(st.frame_bits(gc.ALL_COHERENT, sync=lc.SYNC_WORD_INVERTED) * 2)
    cycle, symbol = feed_tmcc(model, source, 300, 67, 0)
    model.advance(cycle)
    expect(model.mask == 0x1FFF, 'TMCC not acquired')

    transmitter = Transmitter(rng, source)
    first = 20000
    total = symbols * SYMBOL
    donor = np.concatenate([transmitter.symbol(symbol + n) for n in range(symbols)])
    donor = np.round(donor.real) + 1j * np.round(donor.imag)
    ref = np.zeros(total, dtype=complex)
    cancel = np.zeros(total, dtype=complex)
    block = path_true
    reach = max(echoes) + loop_delay
    taps = np.zeros(reach + 1, dtype=complex)
    for t, g in echoes.items():
        taps[loop_delay + t] = g
    outputs = 0
    n0 = 0
    while n0 < total:
        n1 = min(n0 + block, (n0 // SYMBOL + 1) * SYMBOL)
        for n in range(n0, n1):
            if n >= path_true:
                ref[n] = cancel[n - path_true]
        lo = max(0, n0 - reach)
        echo = np.convolve(ref[lo:n1], taps)[n0 - lo:n1 - lo]
        rx = donor[n0:n1] + echo
        rx_i = np.clip(np.round(rx.real), -2048, 2047).astype(int)
        rx_q = np.clip(np.round(rx.imag), -2048, 2047).astype(int)
        for n in range(n0, n1):
            c = first + 16 * n
            model.reference(c, int(ref[n].real), int(ref[n].imag))
            model.received(c, int(rx_i[n - n0]), int(rx_q[n - n0]))
        model.advance(first + 16 * (n1 - 1) + 3)
        for _, i, q in model.cancelled[outputs:]:
            cancel[outputs] = i + 1j * q
            outputs += 1
        if n1 % SYMBOL == 0:
            s = n1 // SYMBOL - 1
            carriers = demodulate(cancel[s * SYMBOL:n1])
            sym = symbol + s
            wanted = st.pilot_indices(sym) + sorted(lc.TMCC_SLOT) + [lc.LAST_CARRIER]
            values = [(k, int(np.clip(np.round(carriers[k].real), -32768, 32767)),
                       int(np.clip(np.round(carriers[k].imag), -32768, 32767))) for k in sorted(wanted)]
            feed_symbol(model, first + 16 * n1 + 1000, values, sym % 4)
        n0 = n1
    expect(outputs == total, 'lost samples')
    residual = (cancel - donor).reshape(symbols, SYMBOL)
    power = np.mean(np.abs(residual) ** 2, axis=1)
    spectrum = np.fft.fft(residual[:, 1024:], axis=1)[:, (np.arange(lc.LAST_CARRIER + 1) - 2808) % 8192]
    carrier_power = np.mean(np.abs(spectrum) ** 2, axis=1) / 8192
    return power, carrier_power, model


def convergence(loop_delay):
    begin = time.time()
    symbols = 30
    power, carrier_power, model = closed_loop(loop_delay, 100, symbols)
    fall = 10 * np.log10(power[0] / np.mean(power[-3:]))
    in_band = 10 * np.log10(carrier_power[0] / np.mean(carrier_power[-3:]))
    print('  D = %d, P = 100: residual echo power %.1f in symbol 0 and %.2f in the last three, '
          'fell by %.1f dB (%.1f dB on the carriers) over %d symbols and %d solves (%.0f s)'
          % (loop_delay, power[0], np.mean(power[-3:]), fall, in_band, symbols,
             len(model.completed_solves()), time.time() - begin))
    expect(model.errors_word() == 0, 'errors 0x%08x' % model.errors_word())
    expect(fall > 15, 'residual echo fell by only %.1f dB' % fall)


@test
def closed_loop_delay_8():
    convergence(8)


@test
def closed_loop_delay_64():
    convergence(64)


@test
def closed_loop_delay_255():
    convergence(255)


@test
def closed_loop_wrong_path_delay():
    begin = time.time()
    symbols = 20
    power, _, model = closed_loop(64, 0, symbols)
    fall = 10 * np.log10(power[0] / np.mean(power[-3:]))
    print('  D = 64, P register 0 against a true 100: residual echo power %.1f in symbol 0 and %.1f in '
          'the last three, a change of %.1f dB over %d symbols (%.0f s)'
          % (power[0], np.mean(power[-3:]), fall, symbols, time.time() - begin))
    expect(fall < 3, 'converged although P was wrong')


# case files

@test
def case_check_detects_change():
    folder = tempfile.mkdtemp()
    try:
        gc.write_case('workload', folder)
        expect(gc.compare_case('workload', folder) == [], 'a fresh case does not match itself')
        path = os.path.join(folder, 'workload', 'cancel.hex')
        lines = open(path).read().split()
        value = int(lines[5000], 16)
        lines[5000] = '%016x' % (value ^ 1)
        open(path, 'w').write('\n'.join(lines) + '\n')
        problems = gc.compare_case('workload', folder)
        expect(problems and 'line 5001' in problems[0], 'a changed word was not found: %s' % problems)
        print('  one changed bit in cancel.hex is reported: %s' % problems[0].split(': ', 1)[1])
    finally:
        shutil.rmtree(folder)


def main():
    names = sys.argv[1:]
    passed = failed = 0
    for function in TESTS:
        if names and function.__name__ not in names:
            continue
        print(function.__name__)
        begin = time.time()
        try:
            function()
            passed += 1
            status = 'pass'
        except Exception as error:
            failed += 1
            status = 'FAIL'
            if isinstance(error, Failure):
                print('  %s' % error)
            else:
                traceback.print_exc()
        print('  %s (%.1f s)' % (status, time.time() - begin))
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed or passed == 0 else 0


if __name__ == '__main__':
    sys.exit(main())
