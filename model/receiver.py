# Receive path reference model

import math
from collections import deque
from dataclasses import dataclass, replace

import numpy as np

import tables

SYMBOL = 44
REPLAY_BACK = 32
SFD_SEARCH_SYMBOLS = 176
HISTORY_SAMPLES = 2048
OVERRUN_MARGIN = 64
TRACK_LIMIT = 8
STROBE_DELAY = 43 + 24
AGC_RESTART_SYMBOLS = 2
ESTIMATE_SYMBOLS = 4
STRONG_MIN_FILL = 4
MAX_PSDU_BYTES = 4095
BUFFER_WORDS = 512
RESET_STROBE = -1
CUT_MARGIN = 16

SEARCH = 0
ESTIMATE = 1
REPLAY = 2

BARKER_ARRAY = np.array(tables.BARKER, dtype=np.int64)


@dataclass
class Settings:
    run_len: int = 6
    par_level: int = 80
    bnd_shift: int = 1
    window: int = 16
    target_q: int = 139
    gain_min: int = 0
    gain_max: int = 127
    holdoff: int = 2
    deadband: int = 1

    def core_window(self):
        return min(16, max(1, self.window))

    def register_writes(self):
        """Register values in the AHB map (address, data)."""
        return [
            (0x004, (self.run_len & 15) | ((self.par_level & 255) << 8) | ((self.bnd_shift & 3) << 16)),
            (0x008, self.window & 31),
            (0x00C, self.target_q & 1023),
            (0x010, (self.gain_min & 127) | ((self.gain_max & 127) << 8)
             | ((self.holdoff & 15) << 16) | ((self.deadband & 15) << 20)),
        ]


@dataclass
class Timing:
    """Bounds of the replay path's speed and lag, in live samples.

    speed is the replay rate while it catches up (samples emitted per
    sample written); lag is how far behind the writer a demodulator event
    happens once replay has caught up.  config_lag is the delay from a
    register write to the core using it.
    """
    speed: float = 1.8
    lag: float = 4.0
    config_lag: float = 10.0


# The replay emits at most one sample per core cycle: 80 MHz over 44 MS/s.
FAST_TIMING = Timing(80.0 / 44.0, 4.0, 10.0)
SLOW_TIMING = Timing(1.3, 40.0, 60.0)


def ring_distance(a, b):
    d = abs(a - b) % SYMBOL
    return min(d, SYMBOL - d)


def power_of(yi, yq):
    return (yi * yi + yq * yq) >> 6


def sat8(values):
    return np.clip(values, -128, 127)


def dqpsk_dibit(re, im):
    if abs(re) >= abs(im):
        return (0, 0) if re >= 0 else (1, 1)
    return (0, 1) if im > 0 else (1, 0)


FIFO_DEPTH = 16
STALE_LEVEL = 12
FAULT_MISMATCH = 1
FAULT_UNPAIRED = 2


class LaneJoin:
    """Lane capture, FIFOs and I/Q pairing at the sample level.

    Each lane sample time writes at most one word per lane, and the join
    then pops everything it can, because the core drains the FIFOs far
    faster than the lanes fill them.
    """

    def __init__(self):
        self.fifos = (deque(), deque())
        self.previous_valid = [1, 1]
        self.running = [False, False]
        self.tag = [0, 0]
        self.paired = False
        self.sessions = []
        self.discarded = 0
        self.faults = []

    def _capture(self, lane, valid, data):
        fifo = self.fifos[lane]
        start = 0
        if valid and not self.previous_valid[lane]:
            self.running[lane] = True
            self.tag[lane] = 0
            start = 1
        if not valid:
            self.running[lane] = False
        elif self.running[lane]:
            if len(fifo) >= FIFO_DEPTH:
                self.running[lane] = False
            else:
                fifo.append((start, self.tag[lane], data))
                self.tag[lane] = (self.tag[lane] + 1) % 4
        self.previous_valid[lane] = valid

    def _join(self, time):
        lane_i, lane_q = self.fifos
        while True:
            if not self.paired:
                for fifo in self.fifos:
                    while fifo and fifo[0][0] == 0:
                        fifo.popleft()
                        self.discarded += 1
                if lane_i and lane_q:
                    self.paired = True
                    self.sessions.append([])
                    self._pop_pair()
                    continue
                for fifo, other in ((lane_i, lane_q), (lane_q, lane_i)):
                    if fifo and not other and len(fifo) >= STALE_LEVEL:
                        fifo.popleft()
                return
            if lane_i and lane_q:
                head_i = lane_i[0]
                head_q = lane_q[0]
                if head_i[:2] != head_q[:2]:
                    self.faults.append((time, FAULT_MISMATCH))
                    self.paired = False
                    continue
                if head_i[0]:
                    self.sessions.append([])
                self._pop_pair()
                continue
            if (lane_i and not lane_q and len(lane_i) >= STALE_LEVEL) or \
                    (lane_q and not lane_i and len(lane_q) >= STALE_LEVEL):
                self.faults.append((time, FAULT_UNPAIRED))
                self.paired = False
                continue
            return

    def _pop_pair(self):
        word_i = self.fifos[0].popleft()
        word_q = self.fifos[1].popleft()
        self.sessions[-1].append((word_i[2], word_q[2]))

    def run(self, valid_i, data_i, valid_q, data_q):
        for time in range(len(valid_i)):
            self._capture(0, int(valid_i[time]), int(data_i[time]))
            self._capture(1, int(valid_q[time]), int(data_q[time]))
            self._join(time)
        return self.sessions


class OutputBuffer:
    """Output FIFO admission rules and the MAC byte stream."""

    def __init__(self):
        self.mac = []
        self.pending = 0
        self.ready_from = 0.0
        self.open = False
        self.ignore = False
        self.in_frame = False
        self.delivered = 0
        self.frame_info = None
        self.drop_count = 0
        self.ok_count = 0

    def reset(self, ready_from=0.0, cut=None):
        # A ready MAC takes a word within cycles of its write, so drain up to
        # the cut first. Only words it had not taken by then are lost.
        if cut is not None:
            self._drain(cut)
        if self.pending:
            del self.mac[-self.pending:]
        self.pending = 0
        self.in_frame = False
        self.ready_from = ready_from
        self.open = False
        self.ignore = False
        self._admit_status(0.0, tables.STATUS_RESET, 0, 0, 0, 127)

    def _drain(self, time):
        if time >= self.ready_from:
            self.pending = 0

    def _free(self):
        return BUFFER_WORDS - self.pending

    def _write(self, byte, last):
        self.mac.append((last, byte))
        self.pending += 1

    def _status_words(self, word):
        for k in range(4):
            self._write((word >> (8 * k)) & 255, 1 if k == 3 else 0)

    def _admit_status(self, time, code, rate, short, count, gain):
        self._drain(time)
        if self._free() < 4:
            self.drop_count += 1
            return
        self._status_words(status_word(code, rate, short, count, gain))
        if code == tables.STATUS_OK:
            self.ok_count += 1

    def status_only(self, time, code, rate, short, gain):
        self._admit_status(time, code, rate, short, 0, gain)

    def start_frame(self, rate, short, gain):
        self.in_frame = True
        self.open = False
        self.ignore = False
        self.delivered = 0
        self.frame_info = (rate, short, gain)

    def byte(self, time, value):
        if self.ignore:
            return
        self._drain(time)
        if not self.open:
            if self._free() < 5:
                self.drop_count += 1
                self.ignore = True
                return
            self.open = True
        if self._free() - 1 < 4:
            rate, short, gain = self.frame_info
            self._status_words(status_word(tables.STATUS_BUFFER_OVERFLOW, rate, short, self.delivered, gain))
            self.open = False
            self.ignore = True
            return
        self._write(value, 0)
        self.delivered += 1

    def end_frame(self, time, code):
        self.in_frame = False
        rate, short, gain = self.frame_info
        if self.ignore:
            self.ignore = False
            return
        if not self.open:
            # frame that never delivered a byte
            self._admit_status(time, code, rate, short, 0, gain)
            return
        self._drain(time)
        self._status_words(status_word(code, rate, short, self.delivered, gain))
        if code == tables.STATUS_OK:
            self.ok_count += 1
        self.open = False


def status_word(code, rate, short, count, gain):
    return (code & 15) | ((rate & 3) << 4) | ((short & 1) << 6) | ((count & 4095) << 8) | ((gain & 127) << 20)


class Demodulator:
    """Replay, NCO and rotator, demod filter, timing track, DSSS/CCK and PLCP."""

    def __init__(self, fetch, available, first_index, increment):
        self.fetch = fetch
        self.available = available
        self.offset = first_index
        self.increment = increment
        self.rot_i = np.zeros(0, dtype=np.int64)
        self.rot_q = np.zeros(0, dtype=np.int64)
        self.score = 0
        self.step = 0
        self.events = []
        self.adjustments = []
        self.descrambler = [0] * 7
        self.symbols = 0
        self.decisions = []

    # emitted samples and rotation
    def ensure(self, last):
        count = len(self.rot_i)
        if last < count:
            return True
        stop = last + 1
        history_first = count + self.offset
        history_stop = stop + self.offset
        if history_stop > self.available:
            return False
        adc_i, adc_q = self.fetch(history_first, history_stop)
        emitted = np.arange(count, stop, dtype=np.int64)
        index = ((emitted * self.increment) & 0xFFFFFF) >> 14
        cosine = tables.COS_ARRAY[index]
        sine = tables.SIN_ARRAY[index]
        out_i = sat8((adc_i * cosine - adc_q * sine + 256) >> 9)
        out_q = sat8((adc_i * sine + adc_q * cosine + 256) >> 9)
        self.rot_i = np.concatenate((self.rot_i, out_i))
        self.rot_q = np.concatenate((self.rot_q, out_q))
        return True

    def history_index(self, emitted):
        return emitted + self.offset

    def matched(self, emitted):
        taps = emitted - 4 * (10 - np.arange(11))
        return int(np.dot(BARKER_ARRAY, self.rot_i[taps])), int(np.dot(BARKER_ARRAY, self.rot_q[taps]))

    # early-late score; a step decided on one symbol is applied on the next
    def track(self, early, late, emitted):
        assert len(self.rot_i) == emitted
        if self.step:
            self.offset += self.step
            self.adjustments.append((emitted, "skip" if self.step > 0 else "repeat"))
            self.step = 0
        if late > early:
            self.score += 1
        elif early > late:
            self.score -= 1
        if self.score >= TRACK_LIMIT:
            self.step = 1
            self.score = 0
        elif self.score <= -TRACK_LIMIT:
            self.step = -1
            self.score = 0

    def descramble(self, bit):
        out = bit ^ self.descrambler[3] ^ self.descrambler[6]
        self.descrambler = [bit] + self.descrambler[:6]
        return out

    def emit(self, emitted, kind, *payload):
        self.events.append((emitted, self.history_index(emitted), kind) + payload)

    def run(self):
        """Demodulate until the packet ends; returns False if the samples run out."""
        k = 0
        previous = None
        mode = "sfd"
        register = 0
        received = 0
        header = []
        psdu_bits = []
        short = 0
        rate = 0
        byte_total = 0
        bytes_done = 0
        while True:
            boundary = 43 + SYMBOL * k
            if not self.ensure(boundary + 1):
                return False
            z = self.matched(boundary)
            early = power_of(*self.matched(boundary - 1))
            late = power_of(*self.matched(boundary + 1))
            event_at = boundary + 1
            bits = []
            if previous is not None:
                re = z[0] * previous[0] + z[1] * previous[1]
                im = z[1] * previous[0] - z[0] * previous[1]
                if mode in ("sfd", "header_long") or (mode == "psdu" and rate == 0):
                    bits = [1 if re < 0 else 0]
                else:
                    bits = list(dqpsk_dibit(re, im))
                self.decisions.append((k, self.history_index(boundary), mode, re, im))
            self.symbols = k + 1
            finished = False
            for raw in bits:
                bit = self.descramble(raw)
                if mode == "sfd":
                    register = (register >> 1) | (bit << 15)
                    received += 1
                    if received >= 16 and register in (tables.LONG_SFD, tables.SHORT_SFD):
                        short = 1 if register == tables.SHORT_SFD else 0
                        mode = "header_short" if short else "header_long"
                        self.emit(event_at, "sfd", short)
                elif mode in ("header_long", "header_short"):
                    header.append(bit)
                    if len(header) == tables.HEADER_BITS:
                        outcome = self.parse_header(header)
                        if outcome[0] != "ok":
                            self.emit(event_at, "header_error", outcome[1], short)
                            return True
                        rate, byte_total = outcome[1], outcome[2]
                        if byte_total == 0:
                            self.emit(event_at, "empty", rate, short)
                            return True
                        self.emit(event_at, "frame_start", rate, short, byte_total)
                        mode = "psdu"
                else:
                    psdu_bits.append(bit)
                    if len(psdu_bits) == 8:
                        value = sum(b << n for n, b in enumerate(psdu_bits))
                        psdu_bits = []
                        self.emit(event_at, "byte", value)
                        bytes_done += 1
                        if bytes_done == byte_total:
                            self.emit(event_at, "frame_end")
                            finished = True
                            break
            if finished:
                return True
            if mode == "sfd" and k + 1 >= SFD_SEARCH_SYMBOLS:
                self.emit(event_at, "abandon")
                return True
            self.track(early, late, boundary + 2)
            previous = z
            if mode == "psdu" and rate >= 2:
                return self.run_cck(boundary, z, rate, byte_total)
            k += 1

    def parse_header(self, bits):
        check = tables.crc16_bits(bits[:32])
        if check != bits[32:]:
            return ("error", tables.STATUS_HDR_CRC)
        signal = sum(b << n for n, b in enumerate(bits[0:8]))
        service = sum(b << n for n, b in enumerate(bits[8:16]))
        length = sum(b << n for n, b in enumerate(bits[16:32]))
        if signal not in tables.SIGNAL_CODES:
            return ("error", tables.STATUS_HDR_RATE)
        rate = tables.SIGNAL_CODES.index(signal)
        if rate == 0:
            count = length // 8
        elif rate == 1:
            count = length // 4
        elif rate == 2:
            count = (length * 11) // 16
        else:
            count = (length * 11) // 8 - (service >> 7)
        if count > MAX_PSDU_BYTES or count < 0:
            return ("error", tables.STATUS_HDR_RATE)
        return ("ok", rate, count)

    def run_cck(self, last_boundary, reference, rate, byte_total):
        candidates = np.arange(64) if rate == 3 else np.array(tables.CCK_55_INDICES)
        code_i = tables.CCK_CODE_I[candidates]
        code_q = tables.CCK_CODE_Q[candidates]
        bits = []
        bytes_done = 0
        m = 0
        while True:
            base = last_boundary + 4 + 32 * m
            if not self.ensure(base + 29):
                return False
            on_time = base + 4 * np.arange(8)

            # score every candidate codeword
            r_i = self.rot_i[on_time]
            r_q = self.rot_q[on_time]
            z_re = code_i @ r_i + code_q @ r_q
            z_im = code_i @ r_q - code_q @ r_i
            metric = z_re * z_re + z_im * z_im
            best = int(np.argmax(metric))
            index = int(candidates[best])
            win_re = int(z_re[best])
            win_im = int(z_im[best])
            early = self.code_power(on_time - 1, index)
            late = self.code_power(on_time + 1, index)

            # phi1 by DQPSK against the previous symbol
            re = win_re * reference[0] + win_im * reference[1]
            im = win_im * reference[0] - win_re * reference[1]
            d0, d1 = dqpsk_dibit(re, im)
            if m % 2:
                d0 ^= 1
                d1 ^= 1
            p2 = index >> 4
            p3 = (index >> 2) & 3
            p4 = index & 3
            if rate == 3:
                symbol_bits = [d0, d1, p2 >> 1, p2 & 1, p3 >> 1, p3 & 1, p4 >> 1, p4 & 1]
            else:
                symbol_bits = [d0, d1, 1 if p2 == 3 else 0, 1 if p4 == 2 else 0]
            event_at = base + 29
            for raw in symbol_bits:
                bits.append(self.descramble(raw))
                if len(bits) == 8:
                    value = sum(b << n for n, b in enumerate(bits))
                    bits = []
                    self.emit(event_at, "byte", value)
                    bytes_done += 1
                    if bytes_done == byte_total:
                        self.emit(event_at, "frame_end")
                        return True
            self.track(early, late, base + 30)
            reference = (win_re, win_im)
            m += 1

    def code_power(self, positions, index):
        r_i = self.rot_i[positions]
        r_q = self.rot_q[positions]
        c_i = tables.CCK_CODE_I[index]
        c_q = tables.CCK_CODE_Q[index]
        re = int(np.dot(c_i, r_i) + np.dot(c_q, r_q))
        im = int(np.dot(c_i, r_q) - np.dot(c_q, r_i))
        return re * re + im * im


class Receiver:
    """Whole receive path, one paired sample stream per session."""

    def __init__(self, settings=None, timing=FAST_TIMING, mac_ready_from=0.0):
        self.defaults = Settings() if settings is None else settings
        self.timing = timing
        self.buffer = OutputBuffer()
        self.strobes = []
        self.packets = []
        self.session = 0
        self.core_reset(mac_ready_from)

    # core reset: counters, AGC, output buffer
    def core_reset(self, mac_ready_from=0.0):
        self.settings = replace(self.defaults)
        self.gain = 127
        self.holdoff = 2
        self.strobes.append((127, RESET_STROBE))
        self.vga_gain = 127
        cut = self.length if self.session else None
        self.buffer.reset(mac_ready_from, cut)
        self.buffer.drop_count = 0
        self.buffer.ok_count = 0
        self.det_count = 0
        self.abandon_count = 0
        self.header_errors = 0
        self.overruns = 0
        self.sample_count = 0
        self.lane_faults = 0
        self.discarded = 0
        self.paired = 0
        self.cfo = 0
        self.registers_live = dict(acc_peak=0, avg=0, par=0, acc_peak_pos=0, boundary=0, fill=0)
        self.state = SEARCH
        self.frozen = False

    # converter samples of the session, computed as the gain schedule allows
    def _compute_adc(self, stop):
        stop = min(stop, self.length)
        while self.computed < stop:
            start = self.computed
            gain = self.schedule[0][1]
            end = stop
            for begin, code in self.schedule:
                if begin <= start:
                    gain = code
                elif begin < end:
                    end = begin
            self.adc_i[start:end] = tables.vga(self.x_i[start:end], gain)
            self.adc_q[start:end] = tables.vga(self.x_q[start:end], gain)
            self.computed = end

    def fetch(self, start, stop):
        self._compute_adc(stop)
        return self.adc_i[start:stop], self.adc_q[start:stop]

    def _schedule_gain(self, begin, code):
        assert begin >= self.computed, "gain change after samples were converted"
        self.schedule.append((begin, code))

    def _restart(self):
        self.acc = np.zeros(SYMBOL, dtype=np.int64)
        self.slot = 0
        self.fill = 0
        # Make nothing pass the first symbol's threshold, so that its boundary
        # falls back to its own accumulated peak instead of a position found
        # against an empty history.
        self.prev_acc_peak = (1 << 20) - 1
        self.prev_acc_peak_pos = 0

    def run_lanes(self, valid_i, x_i, valid_q, x_q, config_changes=(), core_reset=False, mac_ready_from=0.0):
        """Pair the two lanes' samples and run every session they form."""
        if core_reset:
            self.core_reset(mac_ready_from)
        join = LaneJoin()
        sessions = join.run(valid_i, x_i, valid_q, x_q)
        for session in sessions:
            pairs = np.array(session, dtype=np.int64).reshape(-1, 2)
            self.run_session(pairs[:, 0], pairs[:, 1], config_changes, mac_ready_from=mac_ready_from)
        self.lane_faults += len(join.faults)
        self.discarded += join.discarded
        self.paired = 1 if join.paired else 0
        return sessions

    def run_session(self, x_i, x_q, config_changes=(), core_reset=False, mac_ready_from=0.0):
        """One session of paired analog samples; returns when they run out."""
        if core_reset:
            self.core_reset(mac_ready_from)
        else:
            self.buffer.ready_from = mac_ready_from
        self.session += 1
        self.paired = 1

        # a new session closes a frame that the old one left open
        if self.buffer.in_frame:
            self.buffer.end_frame(0.0, tables.STATUS_LANE_FAULT)
        self.x_i = np.asarray(x_i, dtype=np.int64)
        self.x_q = np.asarray(x_q, dtype=np.int64)
        self.length = len(self.x_i)
        self.adc_i = np.zeros(self.length, dtype=np.int64)
        self.adc_q = np.zeros(self.length, dtype=np.int64)
        self.computed = 0
        self.schedule = [(0, self.vga_gain)]
        self.sample_count += self.length
        self.session_symbols = []

        # session start: tracker, detector and frequency estimate restart
        self._restart()
        self.history = np.zeros((16, SYMBOL), dtype=np.int64)
        self.state = SEARCH
        self.frozen = False
        self.run = 0
        self.prev_peak_pos = None
        self.thetas = []
        self.deltas = []
        self.restart_symbols = set()
        self.resume_symbol = None
        changes = sorted(((math.ceil((sample + self.timing.config_lag) / SYMBOL), settings)
                          for sample, settings in config_changes), key=lambda change: change[0])

        for k in range(self.length // SYMBOL):
            # Take the last load before this position 0. The window is sampled
            # here, so loads that change it and change it back in between
            # restart nothing.
            loaded = None
            while changes and changes[0][0] <= k:
                _, loaded = changes.pop(0)
            if loaded is not None:
                if loaded.core_window() != self.settings.core_window():
                    self.restart_symbols.add(k)
                self.settings = replace(loaded)
            if self.resume_symbol is not None and k >= self.resume_symbol:
                self.resume_symbol = None
                self.state = SEARCH
                self.frozen = False
                self.run = 0
                self.prev_peak_pos = None
                self.restart_symbols.add(k)
            if k in self.restart_symbols:
                self._restart()
            self._symbol(k)

        # the VGA keeps its last gain into the next session
        self.vga_gain = self.schedule[-1][1]

    def _symbol(self, k):
        settings = self.settings
        first = SYMBOL * k
        self._compute_adc(first + SYMBOL)

        # live matched filter over the symbol's 44 samples
        low = first - 40
        pad = max(0, -low)
        window_i = np.concatenate((np.zeros(pad, dtype=np.int64), self.adc_i[max(0, low):first + SYMBOL]))
        window_q = np.concatenate((np.zeros(pad, dtype=np.int64), self.adc_q[max(0, low):first + SYMBOL]))
        y_i = np.zeros(SYMBOL, dtype=np.int64)
        y_q = np.zeros(SYMBOL, dtype=np.int64)
        for j, b in enumerate(tables.BARKER):
            y_i += b * window_i[4 * j:4 * j + SYMBOL]
            y_q += b * window_q[4 * j:4 * j + SYMBOL]
        power = (y_i * y_i + y_q * y_q) >> 6

        # per-symbol peak, earliest position on ties
        peak_pos = int(np.argmax(power))
        peak = int(power[peak_pos])
        peak_i = int(y_i[peak_pos])
        peak_q = int(y_q[peak_pos])

        # accumulate over the window
        window = settings.core_window()
        old = self.history[self.slot] if self.fill >= window else 0
        self.acc = self.acc + power - old
        self.history[self.slot] = power
        self.slot = (self.slot + 1) % window
        self.fill = min(16, self.fill + 1)
        acc_peak_pos = int(np.argmax(self.acc))
        acc_peak = int(self.acc[acc_peak_pos])
        acc_sum = int(self.acc.sum())
        avg = (acc_sum * 1489) >> 16
        par = 255 if avg == 0 else min(255, (16 * acc_peak) // avg)

        # first position over threshold, from half a symbol after the last peak
        start = (self.prev_acc_peak_pos + 22) % SYMBOL
        threshold = self.prev_acc_peak >> settings.bnd_shift
        over = np.nonzero(self.acc > threshold)[0]
        if len(over):
            boundary = int(over[np.argmin((over - start) % SYMBOL)])
        else:
            boundary = acc_peak_pos
        self.prev_acc_peak = acc_peak
        self.prev_acc_peak_pos = acc_peak_pos
        self.registers_live = dict(acc_peak=acc_peak, avg=avg, par=par, acc_peak_pos=acc_peak_pos,
                                   boundary=boundary, fill=self.fill)

        # frequency estimate: folded phase steps, mean of the last four
        theta = tables.cordic_phase(peak_i, peak_q)
        if self.thetas:
            self.deltas = (self.deltas + [tables.fold_delta(theta, self.thetas[-1])])[-4:]
        self.thetas = [theta]
        estimate = (sum(self.deltas) >> 2) if len(self.deltas) == 4 else 0

        # packet detect run rule
        steady = self.prev_peak_pos is not None and ring_distance(peak_pos, self.prev_peak_pos) <= 1
        strong = par > settings.par_level and self.fill >= STRONG_MIN_FILL
        self.run = min(15, self.run + 1) if (steady or strong) else 0
        self.prev_peak_pos = peak_pos
        self.session_symbols.append((peak, peak_pos, acc_peak, par, boundary, self.gain, self.state))
        if self.state == SEARCH:
            if self.run >= settings.run_len:
                self.det_count += 1
                self.state = ESTIMATE
                self.estimate_wait = ESTIMATE_SYMBOLS
                self.detect_symbol = k
                self.boundary_index = first + boundary
        elif self.state == ESTIMATE:
            self.estimate_wait -= 1
            if self.estimate_wait == 0:
                self.cfo = estimate
                self.state = REPLAY
                self.frozen = True
                self._replay(k)

        # AGC step on the per-symbol peak
        if self.holdoff > 0:
            self.holdoff -= 1
        elif not self.frozen:
            measured = tables.power_db_quarter(peak)
            step_db = (settings.target_q - measured + 2) >> 2
            if abs(step_db) > settings.deadband:
                new = min(max(self.gain + step_db, settings.gain_min), settings.gain_max)
                if new != self.gain:
                    self.gain = new
                    self.strobes.append((new, k))
                    self.holdoff = settings.holdoff
                    self._schedule_gain(first + STROBE_DELAY, new)
                    self.restart_symbols.add(k + AGC_RESTART_SYMBOLS)

    def _replay(self, k):
        written = SYMBOL * (k + 1)
        bnd = self.boundary_index
        r0 = bnd - SYMBOL * REPLAY_BACK
        if r0 - 43 < 0:
            r0 = 43 + (bnd - 43) % SYMBOL
        first = r0 - 43
        increment = tables.nco_increment(self.cfo)
        record = dict(session=self.session, detect_symbol=self.detect_symbol, replay_symbol=k, boundary=bnd, r0=r0,
                      cfo=self.cfo, gain=self.gain, events=[], end=None)
        self.packets.append(record)
        if written - first > HISTORY_SAMPLES - OVERRUN_MARGIN:
            self.overruns += 1
            record["end"] = ("overrun", written)
            self.resume_symbol = k + 1
            return
        demod = Demodulator(self.fetch, self.length, first, increment)
        complete = demod.run()
        record["adjustments"] = demod.adjustments
        record["symbols"] = demod.symbols
        record["decisions"] = demod.decisions
        frame = None
        end_time = None
        for emitted, history, kind, *payload in demod.events:
            time = max(written + emitted / self.timing.speed, history + self.timing.lag)
            if time >= self.length:
                # the session ends first (reset or end of stream)
                complete = False
                break
            if time >= self.length - CUT_MARGIN:
                # The lane crossing and the MAC handshake decide whether an
                # event this close to the end still lands, so no case may rely on one.
                record["near_cut"] = time
            record["events"].append((time, kind) + tuple(payload))
            if kind == "sfd":
                continue
            if kind == "header_error":
                self.header_errors += 1
                self.buffer.status_only(time, payload[0], 0, payload[1], self.gain)
                end_time = time
            elif kind == "empty":
                self.buffer.status_only(time, tables.STATUS_OK, payload[0], payload[1], self.gain)
                end_time = time
            elif kind == "frame_start":
                frame = payload
                self.buffer.start_frame(payload[0], payload[1], self.gain)
            elif kind == "byte":
                self.buffer.byte(time, payload[0])
            elif kind == "frame_end":
                self.buffer.end_frame(time, tables.STATUS_OK)
                end_time = time
            elif kind == "abandon":
                self.abandon_count += 1
                end_time = time
        record["frame"] = frame
        if complete and end_time is not None:
            # Restart at the second symbol after the one holding the last
            # replayed sample, which the live path has not reached yet once
            # replay runs close behind it.
            end_index = demod.events[-1][1]
            resume = end_index // SYMBOL + 2
            if SYMBOL * resume <= end_time:
                resume = math.ceil(end_time / SYMBOL)
                record["late_end"] = True
            record["end"] = (demod.events[-1][2], end_time, end_index)
            self.resume_symbol = resume

    def registers(self):
        """Status registers as the AHB map reads them."""
        live = self.registers_live
        searching = 1 if self.state == SEARCH else 0
        active = 1 if self.state in (ESTIMATE, REPLAY) else 0
        return {
            0x000: 0x52584645,
            0x040: self.paired | (searching << 1) | (active << 2) | ((1 if self.frozen else 0) << 3),
            0x044: self.gain,
            0x048: live["acc_peak"],
            0x04C: live["avg"],
            0x050: live["par"] | (live["acc_peak_pos"] << 8) | (live["boundary"] << 16) | (live["fill"] << 24),
            0x054: self.cfo & 0xFFF,
            0x058: self.sample_count & 0xFFFFFFFF,
            0x05C: (self.lane_faults & 0xFFFF) | ((self.discarded & 0xFFFF) << 16),
            0x060: (self.buffer.ok_count & 0xFFFF) | ((self.det_count & 0xFFFF) << 16),
            0x064: (self.header_errors & 255) | ((self.abandon_count & 255) << 8)
            | ((self.overruns & 255) << 16) | ((self.buffer.drop_count & 255) << 24),
        }
