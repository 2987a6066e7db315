"""Received REGs: PDCCH on a few channel taps per antenna, over noise, through a 12-bit ADC."""

import cmath
import math
from dataclasses import dataclass

from pdcch_model import DATA_RES, DMRS_RES, NUM_ANTENNAS, cce_regs, pilots, reg_position

SUBCARRIER_SPACING_HZ = 30e3
ADC_MIN = -2048
ADC_MAX = 2047


def adc(value):
    return max(ADC_MIN, min(ADC_MAX, round(value)))


@dataclass
class Antenna:
    taps: list
    noise: float

    def response(self, subcarrier):
        return sum(gain * cmath.exp(-2j * math.pi * subcarrier * SUBCARRIER_SPACING_HZ * delay)
                   for delay, gain in self.taps)


def random_antennas(rng, noise, gains=(1.0, 1.0, 1.0, 1.0), delays_ns=(0, 30, 70), powers=(1.0, 0.5, 0.25)):
    antennas = []
    for antenna in range(NUM_ANTENNAS):
        taps = []
        for delay, power in zip(delays_ns, powers):
            scale = math.sqrt(power / 2)
            taps.append((delay * 1e-9, complex(rng.gauss(0, scale), rng.gauss(0, scale))))
        # Rayleigh taps can fade deeply, so set each antenna's total tap power to its stated gain.
        total = math.sqrt(sum(abs(gain) ** 2 for _, gain in taps))
        taps = [(delay, gain * gains[antenna] / total) for delay, gain in taps]
        antennas.append(Antenna(taps, noise[antenna]))
    return antennas


class SlotSignal:
    def __init__(self, config, rng, antennas):
        self.config = config
        self.rng = rng
        self.antennas = antennas
        self.transmitted = {}
        self.blockers = set()

    def add_pdcch(self, coreset_index, level, k, amplitude):
        cs = self.config.coresets[coreset_index]
        for j in range(k * level, k * level + level):
            for n in cce_regs(cs, j):
                prb, symbol = reg_position(cs, n)
                assert (symbol, prb) not in self.transmitted, f"two PDCCHs share symbol {symbol} PRB {prb}"
                triple = pilots(self.config.slot_number, symbol, cs.nid, cs.dmrs_rb, prb)
                values = [0j] * 12
                for (a, b), re_index in zip(triple, DMRS_RES):
                    values[re_index] = amplitude * complex(a, b)
                for re_index in DATA_RES:
                    values[re_index] = amplitude * complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1)))
                self.transmitted[(symbol, prb)] = values

    def add_blocker(self, antenna, symbol, prb):
        self.blockers.add((antenna, symbol, prb))

    def receive(self, antenna_index, symbol, prb):
        if (antenna_index, symbol, prb) in self.blockers:
            return [(self.rng.randint(ADC_MIN, ADC_MAX), self.rng.randint(ADC_MIN, ADC_MAX)) for _ in range(12)]
        antenna = self.antennas[antenna_index]
        values = self.transmitted.get((symbol, prb))
        res = []
        for k in range(12):
            y = complex(self.rng.gauss(0, antenna.noise), self.rng.gauss(0, antenna.noise))
            if values is not None:
                y += values[k] * antenna.response(12 * prb + k)
            res.append((adc(y.real), adc(y.imag)))
        return res
