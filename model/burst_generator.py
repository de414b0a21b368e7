from dataclasses import dataclass, field
import math

import numpy as np

import golmud_cfo_model as model

LEVEL = 40.0
GAP_SYMBOLS = 192


def random_pilot_memory(rng):
    return [int(word) for word in rng.integers(0, 1 << 32, size=model.PILOT_MEMORY_WORDS, dtype=np.uint64)]


def qpsk(rng, count):
    return LEVEL * ((1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count)))


def qam16(rng, count):
    step = LEVEL / math.sqrt(5.0)
    levels = np.array([-3.0, -1.0, 1.0, 3.0]) * step
    return levels[rng.integers(0, 4, count)] + 1j * levels[rng.integers(0, 4, count)]


def levels(symbols, modulation):
    """Constellation levels of sent symbols per component: -1 or 1 for QPSK, -3 to 3 odd for 16-QAM."""
    step = LEVEL if modulation == "qpsk" else LEVEL / math.sqrt(5.0)
    values = np.asarray(symbols, dtype=complex) / step
    return np.rint(values.real).astype(np.int64), np.rint(values.imag).astype(np.int64)


def noise_sigma(snr_db):
    """Per-component noise deviation for a symbol SNR (Es/N0) in dB."""
    return LEVEL / math.sqrt(10.0 ** (snr_db / 10.0))


@dataclass
class BurstInfo:
    first: int
    pilot_start: int
    payload_start: int
    end: int
    offset_hz: float
    phase_x: float
    phase_y: float
    pilots: int
    slot: int
    length: int
    lag: int
    repeats: int
    payload: tuple = ()
    modulation: str = "qpsk"


@dataclass
class Stream:
    """Dual-polarization complex stream built piece by piece, symbol by symbol."""

    rng: np.random.Generator
    idle_snr_db: float = 20.0
    x: list = field(default_factory=list)
    y: list = field(default_factory=list)
    silent: list = field(default_factory=list)
    bursts: list = field(default_factory=list)

    @property
    def length(self):
        return sum(len(part) for part in self.x)

    def add(self, x, y, silent=False):
        self.x.append(np.asarray(x, dtype=complex))
        self.y.append(np.asarray(y, dtype=complex))
        self.silent.append(np.full(len(x), silent))

    def add_idle(self, count, zeros=False):
        if count <= 0:
            return
        if zeros:
            self.add(np.zeros(count), np.zeros(count), silent=True)
            return
        sigma = noise_sigma(self.idle_snr_db)
        self.add(self.complex_noise(count, sigma), self.complex_noise(count, sigma))

    def complex_noise(self, count, sigma):
        return sigma * (self.rng.standard_normal(count) + 1j * self.rng.standard_normal(count))

    def align(self, multiple, zeros=False):
        self.add_idle(-self.length % multiple, zeros)

    def add_burst(self, pilot_memory, lag=16, repeats=4, pilots=256, slot=0, length=1, offset_hz=0.0,
                  snr_db=20.0, phase_x=None, phase_y=None, modulation="qpsk", broken_tail=0, preamble_level=LEVEL):
        rng = self.rng
        phase_x = rng.uniform(0, 2 * math.pi) if phase_x is None else phase_x
        phase_y = rng.uniform(0, 2 * math.pi) if phase_y is None else phase_y

        # fields
        pattern = [qpsk(rng, lag) * (preamble_level / LEVEL), qpsk(rng, lag) * (preamble_level / LEVEL)]
        preamble = [np.tile(pattern[p], repeats) for p in range(2)]
        if broken_tail:
            for part in preamble:
                part[-broken_tail:] = qpsk(rng, broken_tail)
        signs = model.pilot_signs(model.pilot_sequence_words(pilot_memory, slot, pilots))
        pilot = [LEVEL * (signs[:, 2 * p] + 1j * signs[:, 2 * p + 1]) for p in range(2)]
        gap = [qpsk(rng, GAP_SYMBOLS), qpsk(rng, GAP_SYMBOLS)]
        source = qam16 if modulation == "qam16" else qpsk
        payload = [source(rng, 32 * length), source(rng, 32 * length)]
        x = np.concatenate([preamble[0], pilot[0], gap[0], payload[0]])
        y = np.concatenate([preamble[1], pilot[1], gap[1], payload[1]])

        # channel
        first = self.length
        index = np.arange(len(x))
        rotation = 2 * math.pi * offset_hz / model.SYMBOL_RATE_HZ * index
        sigma = noise_sigma(snr_db)
        x = x * np.exp(1j * (rotation + phase_x)) + self.complex_noise(len(x), sigma)
        y = y * np.exp(1j * (rotation + phase_y)) + self.complex_noise(len(y), sigma)
        self.add(x, y)

        pilot_start = first + lag * repeats
        info = BurstInfo(first, pilot_start, pilot_start + pilots + GAP_SYMBOLS, self.length,
                         offset_hz, phase_x, phase_y, pilots, slot, length, lag, repeats, tuple(payload), modulation)
        self.bursts.append(info)
        return info

    def beats(self):
        """(valid [beats], data int8 [beats, 8, 4]); all-zero idle beats are marked invalid."""
        self.align(8, zeros=True)
        x, y = np.concatenate(self.x), np.concatenate(self.y)
        silent = np.concatenate(self.silent)
        fields = np.stack([x.real, x.imag, y.real, y.imag], axis=1)
        data = np.clip(np.round(fields), -128, 127).astype(np.int8)
        valid = ~silent.reshape(-1, 8).all(axis=1)
        return valid, data.reshape(-1, 8, 4)
