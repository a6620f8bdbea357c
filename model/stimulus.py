"""Carrier, TMCC and pilot sources shared by the case generator and the model's tests."""

import numpy as np

import loop_canceller as lc

PILOT_LEVEL = 5461

QPSK, QAM16, QAM64, DQPSK = 1, 2, 3, 0


def frame_bits(layers, sync=lc.SYNC_WORD, fill_seed=0):
    """TMCC frame B1 to B204 for layers ((modulation, segments), ...) A, B and C."""
    bits = [int(b) for b in format(sync, '016b')]
    bits += [0, 0, 0]
    bits += [0, 0, 1, 1, 1, 1, 0, 0]
    parameters = []
    for modulation, segments in layers:
        parameters += [int(b) for b in format(modulation, '03b')]
        parameters += [0, 1, 0, 0, 1, 0]
        parameters += [int(b) for b in format(segments, '04b')]
    bits += parameters
    bits += [0] + parameters
    bits += [1] * 15
    rng = np.random.default_rng(fill_seed)
    bits += [int(b) for b in rng.integers(0, 2, 204 - len(bits))]
    assert len(bits) == 204
    return bits


class TmccSource:
    """DBPSK TMCC carriers of the 13 frequency positions, one bit per position and symbol."""

    def __init__(self):
        self.signs = [0] * 52
        self.streams = [[] for _ in range(13)]

    def queue(self, bits, positions=range(13)):
        for p in positions:
            self.streams[p].extend(bits)

    def pending(self, p=0):
        return len(self.streams[p])

    def symbol(self, level=PILOT_LEVEL, flips=()):
        """Carriers (index, i, q) of one symbol; flips lists TMCC carrier indices sent inverted."""
        carriers = []
        for p in range(13):
            if not self.streams[p]:
                continue
            bit = self.streams[p].pop(0)
            for n, k in enumerate(lc.TMCC_CARRIERS[p]):
                slot = 4 * p + n
                self.signs[slot] ^= bit
                sign = self.signs[slot] ^ (1 if k in flips else 0)
                carriers.append((k, -level if sign else level, 0))
        return carriers


def pilot_indices(n):
    return list(range(3 * (n % 4), lc.LAST_PILOT + 1, 12))


def carrier_value(k, stripped):
    """Carrier value that the extractor stores as the given stripped value."""
    i, q = stripped
    if lc.PRBS[k]:
        i, q = -i, -q
    return (int(np.clip(i, -32768, 32767)), int(np.clip(q, -32768, 32767)))


def echo_pilots(echoes, noise=0.0, rng=None, level=PILOT_LEVEL):
    """Stripped pilot value at every carrier for a unit channel plus echoes {delay: gain}."""
    k = np.arange(lc.LAST_CARRIER + 1)
    response = np.ones(k.size, dtype=complex)
    for delay, gain in echoes.items():
        response += gain * np.exp(-2j * np.pi * (k - 2808) * delay / 8192)
    values = level * response
    if noise:
        values += noise * (rng.standard_normal(k.size) + 1j * rng.standard_normal(k.size))
    return np.round(values.real).astype(int), np.round(values.imag).astype(int)
