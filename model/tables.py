# Shared tables and integer functions

import math

import numpy as np

# Barker sequence, b[0] sent first
BARKER = (1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1)

# PLCP constants, sent LSB first
LONG_SFD = 0xF3A0
SHORT_SFD = 0x05CF
LONG_SYNC_BITS = 128
SHORT_SYNC_BITS = 56
HEADER_BITS = 48

# SIGNAL field per rate (index = status rate field)
SIGNAL_CODES = (0x0A, 0x14, 0x37, 0x6E)
RATE_NAMES = ("1M", "2M", "5.5M", "11M")

# Scrambler seeds as (z1, ..., z7).  The receiver never depends on them
# because its descrambler synchronizes itself within seven bits.
LONG_SEED = (1, 1, 0, 1, 1, 0, 0)
SHORT_SEED = (0, 0, 1, 1, 0, 1, 1)

# Status record codes
STATUS_OK = 0
STATUS_HDR_CRC = 1
STATUS_HDR_RATE = 2
STATUS_LANE_FAULT = 3
STATUS_REPLAY_OVERRUN = 4
STATUS_BUFFER_OVERFLOW = 5
STATUS_RESET = 6

# AGC exponent and mantissa tables in quarter dB
AGC_E = tuple(math.floor(40 * math.log10(2) * e + 0.5) for e in range(16))
AGC_T = tuple(math.floor(40 * math.log10(1 + m / 32) + 0.5) for m in range(32))
assert AGC_E == (0, 12, 24, 36, 48, 60, 72, 84, 96, 108, 120, 132, 144, 157, 169, 181)
assert AGC_T == (0, 1, 1, 2, 2, 3, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7,
                 7, 7, 8, 8, 8, 9, 9, 9, 10, 10, 10, 11, 11, 11, 11, 12)


def power_db_quarter(power):
    """Peak power in quarter dB, as the AGC measures it."""
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    if exponent >= 5:
        mantissa = (power >> (exponent - 5)) & 31
    else:
        mantissa = (power << (5 - exponent)) & 31
    return AGC_E[exponent] + AGC_T[mantissa]


# CORDIC arc tangents in 1/8 of a 12-bit phase step (32768 per turn)
CORDIC_ATAN = tuple(round(math.atan(2.0 ** -i) * 32768 / (2 * math.pi)) for i in range(14))
assert CORDIC_ATAN == (4096, 2418, 1278, 649, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)


def cordic_phase(x, y):
    """Phase of (x, y) as a 12-bit value, 4096 per turn, from 12-bit inputs."""
    if x == 0 and y == 0:
        return 0
    base = 0
    if x < 0:
        x = -x
        y = -y
        base = 16384
    x = x << 2
    y = y << 2
    z = 0
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
        # keep within the 16-bit working registers
        assert -32768 <= x <= 32767 and -32768 <= y <= 32767
    theta15 = (base + z) % 32768
    return ((theta15 + 4) >> 3) % 4096


def wrap_signed(value, bits):
    """Two's complement wrap to a signed field."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fold_delta(theta, previous):
    """Phase step folded to +/-90 degrees, 12-bit phase units."""
    delta = wrap_signed(theta - previous, 12)
    if delta > 1024:
        delta -= 2048
    elif delta < -1024:
        delta += 2048
    return delta


def nco_increment(estimate):
    """24-bit NCO step per sample for a 12-bit per-symbol phase estimate."""
    return (-((estimate * 5958) >> 6)) % (1 << 24)


# NCO sine and cosine, 10-bit index, amplitude 511
def sine_tables():
    cos_table = [math.floor(511 * math.cos(2 * math.pi * k / 1024) + 0.5) for k in range(1024)]
    sin_table = [math.floor(511 * math.sin(2 * math.pi * k / 1024) + 0.5) for k in range(1024)]
    return cos_table, sin_table


COS_TABLE, SIN_TABLE = sine_tables()
COS_ARRAY = np.array(COS_TABLE, dtype=np.int64)
SIN_ARRAY = np.array(SIN_TABLE, dtype=np.int64)

# VGA gain, 1 dB per code, code 127 is unity (65536)
GLIN = tuple(math.floor(65536 * 10 ** ((g - 127) / 20) + 0.5) for g in range(128))
GLIN_ARRAY = np.array(GLIN, dtype=np.int64)


def vga(x16, gain):
    """Converter output for analog samples x16 (array) at gain code gain."""
    return np.clip((np.asarray(x16, dtype=np.int64) * GLIN[gain] + 32768) >> 16, -128, 127)


# CCK codewords with phi1 = 0, as chip quadrants (0..3 = 0, 90, 180, 270 degrees).
# Chip c0 is sent first.  Index = p2q*16 + p3q*4 + p4q.
def cck_quadrants(p2, p3, p4):
    return ((p2 + p3 + p4) % 4, (p3 + p4) % 4, (p2 + p4) % 4, (p4 + 2) % 4,
            (p2 + p3) % 4, p3 % 4, (p2 + 2) % 4, 0)


CCK_QUADRANTS = tuple(cck_quadrants(index >> 4, (index >> 2) & 3, index & 3) for index in range(64))
QUADRANT_UNIT = ((1, 0), (0, 1), (-1, 0), (0, -1))
CCK_CODE_I = np.array([[QUADRANT_UNIT[q][0] for q in row] for row in CCK_QUADRANTS], dtype=np.int64)
CCK_CODE_Q = np.array([[QUADRANT_UNIT[q][1] for q in row] for row in CCK_QUADRANTS], dtype=np.int64)

# 5.5 Mb/s candidates: p3q = 0, p2q in {1, 3}, p4q in {0, 2}, ascending index
CCK_55_INDICES = tuple(sorted(p2 * 16 + p4 for p2 in (1, 3) for p4 in (0, 2)))

# DQPSK phase steps in quadrants for the dibit (d0, d1)
DQPSK_QUADRANT = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}
QUADRANT_DIBIT = {q: d for d, q in DQPSK_QUADRANT.items()}

# CCK phi2..phi4 quadrants for a bit pair (d_even, d_odd)
QPSK_QUADRANT = {(0, 0): 0, (0, 1): 1, (1, 0): 2, (1, 1): 3}


def crc16_remainder(bits):
    """CCITT remainder over bits in transmission order, preset to all ones."""
    register = 0xFFFF
    for bit in bits:
        feedback = bit ^ (register >> 15)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return register


def crc16_bits(bits):
    """Header check sequence bits, x^15 first: the ones complement of the remainder."""
    value = crc16_remainder(bits) ^ 0xFFFF
    return [(value >> (15 - k)) & 1 for k in range(16)]


def lsb_first(value, width):
    return [(value >> k) & 1 for k in range(width)]
