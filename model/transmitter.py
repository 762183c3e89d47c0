# 802.11b transmitter and channel

import math

import numpy as np

import tables

SAMPLES_PER_CHIP = 4
SAMPLE_RATE_HZ = 44e6
CARRIER_HZ = 2.437e9

# Chip amplitude that puts the per-symbol peak exactly on the default AGC
# target (139 quarter dB) at gain 127: 121 * a^2 / 64 = 10^(139/40).
LEVEL_0DB_AMPLITUDE = math.sqrt(10 ** (139 / 40) * 64 / 121)

# Rate index -> bits per PSDU symbol and chips per symbol
RATE_BITS = (1, 2, 4, 8)
RATE_CHIPS = (11, 11, 8, 8)


def psdu_length_field(byte_count, rate):
    """LENGTH in microseconds and the length extension bit."""
    if rate == 0:
        return 8 * byte_count, 0
    if rate == 1:
        return 4 * byte_count, 0
    if rate == 2:
        return -(-16 * byte_count // 11), 0
    length = -(-8 * byte_count // 11)
    return length, (length * 11) // 8 - byte_count


def scramble(bits, seed):
    """Scrambler x^7 + x^4 + 1; state (z1..z7) holds past output bits."""
    state = list(seed)
    out = []
    for bit in bits:
        value = bit ^ state[3] ^ state[6]
        out.append(value)
        state = [value] + state[:6]
    return out


class Frame:
    """One PPDU: bit fields and the chip sequence."""

    def __init__(self, psdu, rate, short_preamble=False, signal=None, corrupt_crc=False, service=None):
        self.psdu = bytes(psdu)
        self.rate = rate
        self.short_preamble = short_preamble
        length, extension = psdu_length_field(len(self.psdu), rate)
        if service is None:
            service = (0x04 if rate >= 2 else 0x00) | (extension << 7)
        self.signal = tables.SIGNAL_CODES[rate] if signal is None else signal
        self.service = service
        self.length = length

        # assemble the bit stream
        if short_preamble:
            sync = [0] * tables.SHORT_SYNC_BITS
            sfd = tables.lsb_first(tables.SHORT_SFD, 16)
            seed = tables.SHORT_SEED
        else:
            sync = [1] * tables.LONG_SYNC_BITS
            sfd = tables.lsb_first(tables.LONG_SFD, 16)
            seed = tables.LONG_SEED
        header = (tables.lsb_first(self.signal, 8) + tables.lsb_first(service, 8)
                  + tables.lsb_first(length, 16))
        check = tables.crc16_bits(header)
        if corrupt_crc:
            check[5] ^= 1
        header = header + check
        payload = []
        for byte in self.psdu:
            payload += tables.lsb_first(byte, 8)
        self.preamble_bits = len(sync) + len(sfd)
        self.bits = sync + sfd + header + payload
        self.scrambled = scramble(self.bits, seed)
        self.chips = self._modulate()

    def _modulate(self):
        """Chip sequence as complex values (unit magnitude)."""
        unit = (1, 1j, -1, -1j)
        bits = self.scrambled
        chips = []
        quadrant = 0
        position = 0

        # preamble and header at 1 Mb/s DBPSK, short header at 2 Mb/s DQPSK
        barker_bits = self.preamble_bits + (0 if self.short_preamble else tables.HEADER_BITS)
        while position < barker_bits:
            quadrant = (quadrant + 2 * bits[position]) % 4
            chips += [b * unit[quadrant] for b in tables.BARKER]
            position += 1
        if self.short_preamble:
            for _ in range(tables.HEADER_BITS // 2):
                quadrant = (quadrant + tables.DQPSK_QUADRANT[(bits[position], bits[position + 1])]) % 4
                chips += [b * unit[quadrant] for b in tables.BARKER]
                position += 2

        # PSDU at the signalled rate
        symbol = 0
        while position < len(bits):
            if self.rate == 0:
                quadrant = (quadrant + 2 * bits[position]) % 4
                chips += [b * unit[quadrant] for b in tables.BARKER]
                position += 1
                continue
            if self.rate == 1:
                quadrant = (quadrant + tables.DQPSK_QUADRANT[(bits[position], bits[position + 1])]) % 4
                chips += [b * unit[quadrant] for b in tables.BARKER]
                position += 2
                continue

            # CCK: phi1 by DQPSK with 180 degrees more on odd symbols
            d = bits[position:position + RATE_BITS[self.rate]]
            step = tables.DQPSK_QUADRANT[(d[0], d[1])] + (2 if symbol % 2 else 0)
            quadrant = (quadrant + step) % 4
            if self.rate == 3:
                p2 = tables.QPSK_QUADRANT[(d[2], d[3])]
                p3 = tables.QPSK_QUADRANT[(d[4], d[5])]
                p4 = tables.QPSK_QUADRANT[(d[6], d[7])]
            else:
                p2 = 1 + 2 * d[2]
                p3 = 0
                p4 = 2 * d[3]
            code = tables.cck_quadrants(p2, p3, p4)
            chips += [unit[(quadrant + q) % 4] for q in code]
            position += RATE_BITS[self.rate]
            symbol += 1
        return np.array(chips, dtype=np.complex128)

    def duration_samples(self):
        return len(self.chips) * SAMPLES_PER_CHIP


def chip_pulse(t):
    """Raised-cosine chip pulse, roll-off 1.0, cut at +/-1.5 chips where it is zero."""
    t = np.asarray(t, dtype=np.float64)
    denominator = 1 - 4 * t * t
    near_half = np.abs(denominator) < 1e-9
    safe = np.where(near_half, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * t) / safe
    value = np.where(near_half, 0.5, value)
    return np.where(np.abs(t) < 1.5, value, 0.0)


class Channel:
    """Places frames on the receiver's sample grid and adds the impairments."""

    def __init__(self, total_samples, seed):
        self.total = total_samples
        self.signal = np.zeros(total_samples, dtype=np.complex128)
        self.rng = np.random.default_rng(seed)

    def add_frame(self, frame, start, level_db=0.0, cfo_hz=0.0, ppm=0.0, delay=0.0, phase=0.0):
        """Frame whose first chip peaks at sample start + delay.

        ppm > 0 means a transmitter clock that runs fast, so chips arrive
        closer together on the receiver's grid.  The chip pulse is evaluated
        at every receiver sample instant, which is exact resampling.
        """
        ratio = 1 + ppm * 1e-6
        chips = frame.chips
        last = start + int(math.ceil((len(chips) + 2) * SAMPLES_PER_CHIP / ratio)) + 8
        first = max(0, start - 8)
        last = min(self.total, last)
        index = np.arange(first, last)
        t = (index - start - delay) * ratio / SAMPLES_PER_CHIP
        waveform = np.zeros(len(index), dtype=np.complex128)
        nearest = np.ceil(t - 1.5).astype(np.int64)
        for offset in range(3):
            chip_index = nearest + offset
            valid = (chip_index >= 0) & (chip_index < len(chips))
            values = np.where(valid, chips[np.clip(chip_index, 0, len(chips) - 1)], 0)
            waveform += values * chip_pulse(t - chip_index)
        amplitude = LEVEL_0DB_AMPLITUDE * 10 ** (level_db / 20)
        rotation = np.exp(1j * (2 * np.pi * cfo_hz * index / SAMPLE_RATE_HZ + phase))
        self.signal[first:last] += amplitude * waveform * rotation
        return last

    def add_noise(self, noise_db, start=0, stop=None):
        """Complex AWGN, power noise_db relative to the 0 dB chip power."""
        stop = self.total if stop is None else stop
        sigma = LEVEL_0DB_AMPLITUDE * 10 ** (noise_db / 20) / math.sqrt(2)
        count = stop - start
        self.signal[start:stop] += sigma * (self.rng.standard_normal(count)
                                            + 1j * self.rng.standard_normal(count))

    def samples(self):
        """Analog samples as 16-bit integers (I, Q)."""
        i = np.clip(np.floor(self.signal.real + 0.5), -32768, 32767).astype(np.int64)
        q = np.clip(np.floor(self.signal.imag + 0.5), -32768, 32767).astype(np.int64)
        return i, q


def carrier_offset_for_ppm(ppm):
    return ppm * 1e-6 * CARRIER_HZ
