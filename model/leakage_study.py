#!/usr/bin/env python3
"""Closed-loop runs of the reference model with the taps at set distances from the pilot aliases.

For every run it prints where the residual echo ends against the coupling echo, on the active
carriers, and the sum of the squared leakage L(d_t)^2 over the taps (specification, Transform),
both in dB below the coupling echo.  Three groups: the delays of the model's tests (P = 100, its
own coupling path), delays at the clearances that the specification's table gives for a 0.35 echo,
and long delays far from the aliases, the last two with the same path scaled to 0.35 in amplitude.
The runs use the closed repeater loop of model/test_model.py: 30 symbols, one solve per symbol,
register defaults but P and D, at 32, 48 and 64 taps.  Output: one line per run and a summary of
the residual against the sum; the script fails if any run does not run to its end.
"""

import functools
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import loop_canceller as lc  # noqa: E402
import stimulus as st  # noqa: E402
import test_model as tm  # noqa: E402

SYMBOLS = 30
MODEL_ECHOES = {0: 0.2, 5: -0.15 + 0.1j, 20: 0.08j}  # closed_loop's default coupling path
ACTIVE = np.arange(lc.LAST_CARRIER + 1)

# distances from the aliases that specification, Transform, tabulates for a 0.35 echo, per tap count
TABLE = {32: {15: 19, 20: 41, 25: 82}, 48: {15: 21, 20: 47, 25: 95}, 64: {15: 22, 20: 51, 25: 107}}


def leakage(d):
    m = np.arange(1872)
    return abs(np.sum(np.exp(2j * np.pi * (3 * m - 2808) * d / 8192))) / 1872


def echo_power(echoes):
    """Mean of |H(k)|^2 over the active carriers for the coupling path {offset: gain}."""
    response = np.zeros(ACTIVE.size, dtype=complex)
    for t, g in echoes.items():
        response += g * np.exp(-2j * np.pi * (ACTIVE - 2808) * t / 8192)
    return float(np.mean(np.abs(response) ** 2))


def scaled(echoes, power):
    factor = np.sqrt(power / echo_power(echoes))
    return {t: g * factor for t, g in echoes.items()}


@functools.lru_cache(maxsize=None)
def donor_carrier_power():
    """Mean power per active carrier of the transmitter's symbols, as closed_loop measures the residual."""
    source = st.TmccSource()
    source.queue([0] * 8)
    transmitter = tm.Transmitter(np.random.default_rng(7), source)
    powers = []
    for n in range(4):
        body = transmitter.symbol(n)[1024:]
        spectrum = np.fft.fft(body)[(ACTIVE - 2808) % 8192]
        powers.append(np.mean(np.abs(spectrum) ** 2) / 8192)
    return float(np.mean(powers))


def run(case):
    name, taps, loop_delay, path_delay, echo_db = case
    echoes = MODEL_ECHOES if echo_db is None else scaled(MODEL_ECHOES, 10 ** (echo_db / 10))
    power = echo_power(echoes)
    original = tm.lc.LoopCanceller
    tm.lc.LoopCanceller = functools.partial(original, taps=taps)
    try:
        _, carrier_power, model = tm.closed_loop(loop_delay, path_delay, SYMBOLS, path_true=path_delay,
                                                 echoes=echoes)
    finally:
        tm.lc.LoopCanceller = original
    delays = [(path_delay + loop_delay + t) % 8192 for t in range(taps)]
    distance = min(min(abs(d - a), 8192 - abs(d - a)) for d in delays for a in (0, 2731, 5461))
    leak = sum(leakage(d) ** 2 for d in delays)
    residual_db = 10 * np.log10(power * donor_carrier_power() / np.mean(carrier_power[-3:]))
    sum_db = 10 * np.log10(power / leak)
    return dict(name=name, taps=taps, D=loop_delay, P=path_delay, first=delays[0], last=delays[-1],
                distance=distance, echo_db=10 * np.log10(power), residual_db=residual_db, sum_db=sum_db,
                solves=len(model.completed_solves()), errors=model.errors_word())


def cases():
    for taps in (32, 48, 64):
        for loop_delay in (8, 64, 255):
            yield ('model', taps, loop_delay, 100, None)
    for taps, rows in TABLE.items():
        for row, c in rows.items():
            label = 'table %d dB' % row
            yield (label, taps, 8, c - 8, -9.12)                        # first delay c above 0
            yield (label, taps, 64, 5461 + c - 64, -9.12)              # first delay c above 5461
            yield (label, taps, 8, 2731 - c - (taps - 1) - 8, -9.12)   # last delay c below 2731
            yield (label, taps, 255, 2731 + c - 255, -9.12)            # first delay c above 2731
            yield (label, taps, 255, 8192 - c - (taps - 1) - 255, -9.12)  # last delay c below 8192 (0)
    for taps in (32, 48, 64):
        for path_delay in (1000, 4000, 6800):  # every delay 600 or more samples from 0, 2731 and 5461
            yield ('long delay', taps, 64, path_delay, -9.12)


def main():
    workers = int(os.environ.get('LEAKAGE_JOBS', '8'))
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(run, list(cases()), chunksize=1)
    print('%-13s %4s %4s %5s %11s %5s %7s %9s %8s %8s %6s' % (
        'case', 'taps', 'D', 'P', 'delays', 'clear', 'echo', 'residual', 'sum', 'res-sum', 'solves'))
    failed = 0
    for r in results:
        print('%-13s %4d %4d %5d %5d-%-5d %5d %7.2f %9.2f %8.2f %+8.2f %6d' % (
            r['name'], r['taps'], r['D'], r['P'], r['first'], r['last'], r['distance'], r['echo_db'],
            r['residual_db'], r['sum_db'], r['residual_db'] - r['sum_db'], r['solves']))
        if r['errors'] or r['solves'] != SYMBOLS - 1:
            print('  run did not run to its end: errors 0x%08x, %d solves' % (r['errors'], r['solves']))
            failed += 1
    print('columns: clearance from 0, 2731 and 5461 in samples; echo in dB against the received signal; '
          'residual and sum of L(d_t)^2 in dB below the coupling echo; res-sum > 0 where the residual '
          'ends below the sum')
    for name in sorted(set(r['name'] for r in results)):
        group = [r for r in results if r['name'] == name]
        for taps in (32, 48, 64):
            sub = [r for r in group if r['taps'] == taps]
            if not sub:
                continue
            print('%-13s %d taps: residual %.1f to %.1f dB below the echo, %+.1f to %+.1f dB against the sum'
                  % (name, taps, min(r['residual_db'] for r in sub), max(r['residual_db'] for r in sub),
                     min(r['residual_db'] - r['sum_db'] for r in sub),
                     max(r['residual_db'] - r['sum_db'] for r in sub)))
    difference = [r['residual_db'] - r['sum_db'] for r in results]
    print('all %d runs: residual against the sum from %+.1f to %+.1f dB (negative where the residual ends '
          'above the sum)' % (len(results), min(difference), max(difference)))
    if failed:
        print('%d runs failed' % failed)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
