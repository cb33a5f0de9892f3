import importlib
import os
import sys
from collections import deque
from typing import NamedTuple

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

CHANNELS = 256
STREAMS = 6
STRIP_PLANES = 4
PAD_STREAMS = (4, 5)
SPOTS = 512
HISTORY_ENTRIES = 512
FIFO_RECORDS = 4

ARM_KEY = 0x9E3A71C5
CLEAR_KEY = 0x61D42B8F
BLOCK_ID = 0xB5A00001

# Interlock cause bits
OVERDOSE = 1 << 0
POSITION = 1 << 1
WIDTH = 1 << 2
NOT_ARMED = 1 << 3
TEST = 1 << 4
FAULT = 1 << 5
STICKY = OVERDOSE | POSITION | WIDTH | FAULT

# Opcodes
WRITE_REG = 0
READ_REG = 1
WRITE_CAL = 2
WRITE_PLAN = 3
READ_HIST = 4
ARM = 5
CLEAR = 6

# Reply statuses
OK = 0
BAD_HEADER = 1
BAD_OPCODE = 2
BAD_ADDRESS = 3
LENGTH = 4
ARMED = 5
BIST = 6
BAD_KEY = 7
NOT_READY = 8

# Register addresses
REG_ID = 0
REG_STATUS = 1
REG_BEAM_ON_THRESHOLD = 2
REG_POSITION_TOLERANCE = 3
REG_OVERDOSE_MARGIN = 4
REG_START_WIDTH = 5
REG_START_SPOT = 6
REG_SPOT_COUNT = 7
REG_FRAME_COUNT = 8
REG_DROP_COUNT = 9
REG_ERROR_COUNT = 10
REG_ACK_ERROR_COUNT = 11
REG_HISTORY_POINTER = 12
REGISTERS = 16

WRITABLE_MASKS = {
    REG_BEAM_ON_THRESHOLD: MASK32,
    REG_POSITION_TOLERANCE: 0xFFF,
    REG_OVERDOSE_MARGIN: MASK32,
    REG_START_WIDTH: MASK16,
    REG_START_SPOT: 0x1FF,
}

# Spot acknowledge phases within one frame
ACK_PHASES = ("before_end", "before_dose", "after_dose", "after_fits")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# CORRECTION AND DOSE

def correct(code, word):
    if word is None:
        return None
    pedestal = word & MASK16
    gain = word >> 16 & MASK16
    return signed((code - pedestal) * gain >> 14, 24)


def calibration_word(pedestal, gain):
    return (gain & MASK16) << 16 | pedestal & MASK16


def correct_plane(codes, table):
    return [correct(code, word) for code, word in zip(codes, table)]


def pad_sum(corrected):
    if None in corrected:
        return None
    return signed(sum(corrected), 32)


def frame_dose(sum0, sum1):
    if sum0 is None or sum1 is None:
        return None
    return signed(sum0 + sum1, 33)


# PACKET HEADER

def header_check(word):
    check = 0
    for shift in range(4, 32, 4):
        check ^= word >> shift & 0xF
    return check


def header_passes(word):
    return word >> 28 == 0xA and header_check(word) == word & 0xF


def make_header(opcode, target=0, address=0, count=0, marker=0xA):
    word = (marker & 0xF) << 28 | (opcode & 7) << 25 | (target & 7) << 22
    word |= (address & 0x1FF) << 13 | (count & 0x1FF) << 4
    return word | header_check(word)


class Header(NamedTuple):
    word: int
    marker: int
    opcode: int
    target: int
    address: int
    count: int
    check: int

    @classmethod
    def parse(cls, word):
        return cls(word, word >> 28, word >> 25 & 7, word >> 22 & 7,
                   word >> 13 & 0x1FF, word >> 4 & 0x1FF, word & 0xF)

    def reply(self, status):
        return 0x5 << 28 | self.word & 0x0FFFFFF0 | status


def payload_length(opcode, count):
    if opcode in (WRITE_REG, ARM, CLEAR):
        return 1
    if opcode == WRITE_CAL:
        return CHANNELS
    if opcode == WRITE_PLAN:
        return 2 * (count + 1)
    return 0


def address_in_range(header):
    opcode = header.opcode
    target = header.target
    address = header.address
    count = header.count
    if opcode == WRITE_REG:
        return target == 0 and count == 0 and address in WRITABLE_MASKS
    if opcode == READ_REG:
        return target == 0 and address + count + 1 <= REGISTERS
    if opcode == WRITE_CAL:
        return target < STREAMS and address == 0 and count == CHANNELS - 1
    if opcode == WRITE_PLAN:
        return target == 0 and address == 0
    if opcode == READ_HIST:
        return target in (0, 1) and address + count + 1 <= HISTORY_ENTRIES
    return target == 0 and address == 0 and count == 0


# PLAN AND FITS

class SpotEntry(NamedTuple):
    target_x: int  # Q8.4
    target_y: int  # Q8.4
    width_limit: int  # Q5.3
    dose: int  # units of 2^16 counts

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFF, word >> 12 & 0xFFF, word >> 24 & 0xFF, word >> 32 & MASK32)

    def word(self):
        return (self.dose & MASK32) << 32 | (self.width_limit & 0xFF) << 24 | (self.target_y & 0xFFF) << 12 | self.target_x & 0xFFF


class Fit(NamedTuple):
    mean: int = 0  # Q8.8
    width: int = 0  # Q8.8
    beam_on: bool = False
    sat: bool = False
    bad: bool = False

    @property
    def flags(self):
        return int(self.bad) << 2 | int(self.sat) << 1 | int(self.beam_on)

    @property
    def word(self):
        return (self.width & MASK16) << 16 | self.mean & MASK16


def position_error(fit, target, tolerance):
    return fit.bad or abs(fit.mean - (target << 4)) > tolerance << 4


def width_error(fit, width_limit):
    return fit.sat or fit.width > width_limit << 5


def strip_fit(corrected, beam_on_threshold, start_width, lanes):
    directory = os.path.dirname(os.path.abspath(__file__))
    if directory not in sys.path:
        sys.path.insert(0, directory)
    result = importlib.import_module("fit").fit_frame(corrected, lanes, beam_on_threshold, start_width)
    return Fit(result.mean, result.width, bool(result.flags & 1), bool(result.flags & 2), bool(result.flags & 4))


# STREAM SUPERVISION

class StreamChecker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.running = False
        self.ok = False
        self.firsts = 0
        self.samples = 0
        self.previous_valid = False

    def cycle(self, valid, first, reference=None):
        if not self.running:
            if valid and first and (reference is None or reference == (valid, first)):
                self.running = True
                self.firsts = 1
                self.samples = 0
                self.previous_valid = True
            return False

        error = reference is not None and reference != (valid, first)
        error |= first and not valid
        error |= valid == self.previous_valid
        error |= valid and first != (self.samples == CHANNELS - 1)
        if error:
            self.reset()
            return True

        self.previous_valid = valid
        if valid and first:
            self.firsts = min(self.firsts + 1, 2)
            self.samples = 0
            self.ok = self.firsts == 2
        elif valid:
            self.samples += 1
        return False

    def at_frame_boundary(self):
        return not self.running or (self.samples == CHANNELS - 1 and not self.previous_valid)

    def clean_frame(self):
        if self.at_frame_boundary():
            if self.running:
                self.firsts = 2
                self.ok = True
            else:
                self.running = True
                self.firsts = 1
            self.samples = CHANNELS - 1
            self.previous_valid = False
            return False

        error = False
        for cycle in range(2 * CHANNELS):
            valid = cycle % 2 == 0
            error |= self.cycle(valid, valid and cycle == 0)
        return error


def clean_pattern(frames=1):
    pattern = []
    for _ in range(frames):
        for cycle in range(2 * CHANNELS):
            valid = cycle % 2 == 0
            pattern.append((valid, valid and cycle == 0))
    return pattern


# TRACKER STATE PER FRAME

class Frame:
    def __init__(self, number, spot, entry, generation):
        self.number = number
        self.spot = spot
        self.entry = entry
        self.generation = generation
        self.dose = None
        self.charged = False
        self.spot_dose = 0
        self.spot_done = False
        self.fits = None
        self.record = None


# MONITOR

class Monitor:
    def __init__(self, fit_lanes=4, fit_function=strip_fit):
        self.fit_lanes = fit_lanes
        self.fit_function = fit_function
        self.calibration = [[None] * CHANNELS for _ in range(STREAMS)]
        self.plan = [None] * SPOTS
        self.fit_history = [None] * HISTORY_ENTRIES
        self.dose_history = [None] * HISTORY_ENTRIES
        self.test_mode = False
        self.arm_generation = 0
        self.reset()

    def reset(self):
        self.beam_on_threshold = 65536
        self.position_tolerance = 0x0A0
        self.overdose_margin = 0
        self.start_width = 0x0400
        self.start_spot = 0
        self.spot_count = 0
        self.frame_count = 0
        self.drop_count = 0
        self.error_count = 0
        self.ack_error_count = 0
        self.fit_pointer = 0
        self.dose_pointer = 0

        self.calibration_valid = [False] * STREAMS
        self.plan_valid = False
        self.armed = False
        self.sticky = 0
        self.bist_running = False
        self.bist_done = False

        self.spot_index = 0
        self.spot_dose = 0
        self.spot_done = False
        self.pending = None
        self.held_ack = False

        self.checkers = [StreamChecker() for _ in range(STREAMS)]
        self.fifo = deque()
        self.packet_state = "header"
        self.header = None
        self.status = OK
        self.payload_index = 0
        self.plan_low = 0

    # INTERLOCK

    @property
    def ilk_cause(self):
        cause = self.sticky
        if not self.armed:
            cause |= NOT_ARMED
        if self.test_mode or self.bist_running:
            cause |= TEST
        return cause

    @property
    def ilk_active(self):
        return self.ilk_cause != 0

    @property
    def stream_ok(self):
        return [checker.ok for checker in self.checkers]

    def trip(self, cause):
        if self.armed:
            self.sticky |= cause
            self.armed = False

    def arm_ready(self):
        return (all(self.calibration_valid) and self.plan_valid and all(self.stream_ok)
                and self.sticky == 0 and not self.test_mode and not self.bist_running
                and self.start_spot < self.spot_count)

    def arm(self):
        self.armed = True
        self.arm_generation += 1
        self.spot_index = self.start_spot
        self.spot_dose = 0
        self.spot_done = False
        self.held_ack = False

    def clear(self):
        self.sticky = 0

    # TEST ACCESS

    def set_test_mode(self, value):
        self.test_mode = bool(value)

    def bist_start(self):
        self.calibration_valid = [False] * STREAMS
        self.plan_valid = False
        self.armed = False
        self.bist_running = True
        self.bist_done = False

    def bist_finish(self):
        self.bist_running = False
        self.bist_done = True
        self.calibration = [[None] * CHANNELS for _ in range(STREAMS)]
        self.plan = [None] * SPOTS
        self.fit_history = [None] * HISTORY_ENTRIES
        self.dose_history = [None] * HISTORY_ENTRIES

    # STREAMS

    def stream_cycle(self, valids, firsts):
        reference = (bool(valids[0]), bool(firsts[0]))
        for index, checker in enumerate(self.checkers):
            was_ok = checker.ok
            error = checker.cycle(bool(valids[index]), bool(firsts[index]), reference if index else None)
            if error and was_ok:
                self.trip(FAULT)

    def clean_stream_frame(self):
        for checker in self.checkers:
            was_ok = checker.ok
            if checker.clean_frame() and was_ok:
                self.trip(FAULT)

    # SPOT ACKNOWLEDGE

    def spot_ack(self):
        if self.held_ack or not self.spot_done:
            self.ack_error_count = self.ack_error_count + 1 & MASK16
        elif self.pending is not None:
            self.held_ack = True
        else:
            self.accept_ack()

    def accept_ack(self):
        if self.spot_index == self.spot_count - 1:
            self.armed = False
        else:
            self.spot_index = self.spot_index + 1 & 0x1FF
        self.spot_dose = 0
        self.spot_done = False

    # FRAME EVENTS

    def end_frame(self):
        generation = self.arm_generation if self.armed else None
        entry = self.current_entry() if self.armed else None
        frame = Frame(self.frame_count, self.spot_index, entry, generation)
        self.frame_count = self.frame_count + 1 & MASK32
        self.pending = frame
        return frame

    def current_entry(self):
        word = self.plan[self.spot_index]
        return None if word is None else SpotEntry.from_word(word)

    def add_dose(self, frame, dose):
        frame.dose = dose
        frame.charged = self.armed and frame.generation == self.arm_generation
        if frame.charged:
            self.spot_dose = signed(self.spot_dose + dose, 48)
            high = self.spot_dose >> 16
            if high >= frame.entry.dose:
                self.spot_done = True
            if high > frame.entry.dose + self.overdose_margin:
                self.trip(OVERDOSE)
            frame.spot_dose = self.spot_dose
        frame.spot_done = self.spot_done

        entry = None
        if dose is not None:
            entry = dose & ((1 << 33) - 1)
            entry |= (frame.spot & 0x1FF) << 33
            entry |= self.ilk_cause << 42
            entry |= (frame.number & MASK16) << 48
        self.dose_history[frame.number % HISTORY_ENTRIES] = entry
        self.dose_pointer = (frame.number + 1) % HISTORY_ENTRIES

        if self.pending is frame:
            self.pending = None
        if self.held_ack:
            self.held_ack = False
            self.accept_ack()

    def check_fits(self, frame, fits):
        frame.fits = list(fits)
        if not self.armed or frame.generation != self.arm_generation:
            return
        causes = 0
        for plane, fit in enumerate(frame.fits):
            if fit is None or not fit.beam_on:
                continue
            target = frame.entry.target_x if plane % 2 == 0 else frame.entry.target_y
            if position_error(fit, target, self.position_tolerance):
                causes |= POSITION
            if width_error(fit, frame.entry.width_limit):
                causes |= WIDTH
        if causes:
            self.trip(causes)

    def form_record(self, frame):
        fits = frame.fits
        words = [None] * 5
        if None not in fits:
            flags = 0
            for plane, fit in enumerate(fits):
                flags |= fit.flags << 3 * plane
            words[0] = frame.number & MASK32 | (frame.spot & 0x1FF) << 32 | self.ilk_cause << 41
            words[0] |= int(frame.spot_done) << 47 | flags << 48
            words[1] = fits[1].word << 32 | fits[0].word
            words[2] = fits[3].word << 32 | fits[2].word
        if frame.dose is not None:
            words[3] = frame.dose & MASK64
        words[4] = frame.spot_dose & MASK64

        self.fit_history[2 * frame.number % HISTORY_ENTRIES] = words[1]
        self.fit_history[(2 * frame.number + 1) % HISTORY_ENTRIES] = words[2]
        self.fit_pointer = (2 * frame.number + 2) % HISTORY_ENTRIES

        frame.record = words
        if len(self.fifo) >= FIFO_RECORDS:
            self.drop_count = self.drop_count + 1 & MASK16
        else:
            self.fifo.append(words)
        return words

    def pop_record(self):
        return self.fifo.popleft() if self.fifo else None

    def corrected(self, stream, codes):
        # a stream without a valid table reads 0
        if not self.calibration_valid[stream]:
            return [0] * len(codes)
        return correct_plane(codes, self.calibration[stream])

    def compute_fits(self, codes):
        fits = []
        for plane in range(STRIP_PLANES):
            corrected = self.corrected(plane, codes[plane])
            if None in corrected:
                fits.append(None)
            else:
                fits.append(self.fit_function(corrected, self.beam_on_threshold, self.start_width, self.fit_lanes))
        return fits

    def frame(self, codes, fits=None, acks=()):
        unknown = set(acks) - set(ACK_PHASES)
        if unknown:
            raise ValueError("unknown acknowledge phase %s" % sorted(unknown))
        self.clean_stream_frame()
        if self.bist_running:
            return None

        def acknowledge(phase):
            for _ in range(list(acks).count(phase)):
                self.spot_ack()

        acknowledge("before_end")
        frame = self.end_frame()
        acknowledge("before_dose")
        sums = [pad_sum(self.corrected(stream, codes[stream])) for stream in PAD_STREAMS]
        self.add_dose(frame, frame_dose(*sums))
        acknowledge("after_dose")
        if fits is None:
            fits = self.compute_fits(codes)
        self.check_fits(frame, fits)
        self.form_record(frame)
        acknowledge("after_fits")
        return frame

    # REGISTERS

    def status_word(self):
        word = self.ilk_cause | int(self.armed) << 6
        for stream in range(STREAMS):
            word |= int(self.calibration_valid[stream]) << 7 + stream
            word |= int(self.checkers[stream].ok) << 14 + stream
        word |= int(self.plan_valid) << 13
        word |= int(self.bist_running) << 20
        word |= int(self.spot_done) << 21
        word |= (self.spot_index & 0x1FF) << 22
        return word

    def read_register(self, address):
        values = {
            REG_ID: BLOCK_ID,
            REG_STATUS: self.status_word(),
            REG_BEAM_ON_THRESHOLD: self.beam_on_threshold,
            REG_POSITION_TOLERANCE: self.position_tolerance,
            REG_OVERDOSE_MARGIN: self.overdose_margin,
            REG_START_WIDTH: self.start_width,
            REG_START_SPOT: self.start_spot,
            REG_SPOT_COUNT: self.spot_count,
            REG_FRAME_COUNT: self.frame_count,
            REG_DROP_COUNT: self.drop_count,
            REG_ERROR_COUNT: self.error_count,
            REG_ACK_ERROR_COUNT: self.ack_error_count,
            REG_HISTORY_POINTER: self.fit_pointer | self.dose_pointer << 16,
        }
        return values.get(address, 0)

    def write_register(self, address, value):
        value &= WRITABLE_MASKS[address]
        if address == REG_BEAM_ON_THRESHOLD:
            self.beam_on_threshold = value
        elif address == REG_POSITION_TOLERANCE:
            self.position_tolerance = value
        elif address == REG_OVERDOSE_MARGIN:
            self.overdose_margin = value
        elif address == REG_START_WIDTH:
            self.start_width = value
        else:
            self.start_spot = value

    # PACKET ENGINE

    def header_status(self, header):
        if not header_passes(header.word):
            return BAD_HEADER
        if header.opcode == 7:
            return BAD_OPCODE
        if not address_in_range(header):
            return BAD_ADDRESS
        if self.armed and header.opcode in (WRITE_REG, WRITE_CAL, WRITE_PLAN):
            return ARMED
        if self.bist_running and header.opcode in (WRITE_CAL, WRITE_PLAN, READ_HIST, ARM):
            return BIST
        return OK

    def reply(self, status, data=()):
        if status != OK:
            self.error_count = self.error_count + 1 & MASK16
        self.packet_state = "header"
        words = [self.header.reply(status)] + list(data)
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]

    def read_data(self):
        header = self.header
        data = []
        if header.opcode == READ_REG:
            for address in range(header.address, header.address + header.count + 1):
                data.append(self.read_register(address))
        else:
            history = self.fit_history if header.target == 0 else self.dose_history
            for entry in history[header.address:header.address + header.count + 1]:
                if entry is None:
                    data += [None, None]
                else:
                    data += [entry & MASK32, entry >> 32]
        return data

    def packet_word(self, word, last):
        word &= MASK32
        if self.packet_state == "discard":
            return self.reply(self.status) if last else []

        if self.packet_state == "header":
            self.header = Header.parse(word)
            self.status = self.header_status(self.header)
            self.payload_index = 0
            if self.status != OK:
                if last:
                    return self.reply(self.status)
                self.packet_state = "discard"
                return []
            if payload_length(self.header.opcode, self.header.count) == 0:
                if last:
                    return self.reply(OK, self.read_data())
                self.status = LENGTH
                self.packet_state = "discard"
                return []
            if last:
                return self.reply(LENGTH)
            self.packet_state = "payload"
            return []

        return self.payload_word(word, last)

    def payload_word(self, word, last):
        header = self.header
        index = self.payload_index
        final = index == payload_length(header.opcode, header.count) - 1
        self.payload_index += 1

        if header.opcode == WRITE_CAL:
            if index == 0:
                self.calibration_valid[header.target] = False
            self.calibration[header.target][index] = word
        elif header.opcode == WRITE_PLAN:
            if index == 0:
                self.plan_valid = False
            if index % 2 == 0:
                self.plan_low = word
            else:
                self.plan[index // 2] = word << 32 | self.plan_low

        if last and not final:
            return self.reply(LENGTH)
        if not final:
            return []
        if not last:
            self.status = LENGTH
            self.packet_state = "discard"
            return []

        status = OK
        if header.opcode == WRITE_REG:
            self.write_register(header.address, word)
        elif header.opcode == WRITE_CAL:
            self.calibration_valid[header.target] = True
        elif header.opcode == WRITE_PLAN:
            self.plan_valid = True
            self.spot_count = header.count + 1
        elif header.opcode == ARM:
            if word != ARM_KEY:
                status = BAD_KEY
            elif not self.arm_ready():
                status = NOT_READY
            else:
                self.arm()
        elif header.opcode == CLEAR:
            if word != CLEAR_KEY:
                status = BAD_KEY
            else:
                self.clear()
        return self.reply(status)

    def packet(self, words):
        reply = []
        for index, word in enumerate(words):
            reply += self.packet_word(word, index == len(words) - 1)
        return reply

    # PACKET BUILDERS

    def load_calibration(self, stream, words):
        return self.packet([make_header(WRITE_CAL, stream, 0, CHANNELS - 1)] + list(words))

    def load_plan(self, entries):
        words = [make_header(WRITE_PLAN, 0, 0, len(entries) - 1)]
        for entry in entries:
            word = entry.word() if isinstance(entry, SpotEntry) else entry
            words += [word & MASK32, word >> 32 & MASK32]
        return self.packet(words)

    def write(self, address, value):
        return self.packet([make_header(WRITE_REG, 0, address, 0), value])

    def read(self, address, count=1):
        reply = self.packet([make_header(READ_REG, 0, address, count - 1)])
        return [word for word, _ in reply[1:]]

    def send_arm(self, key=ARM_KEY):
        return self.packet([make_header(ARM), key])

    def send_clear(self, key=CLEAR_KEY):
        return self.packet([make_header(CLEAR), key])


def reply_status(reply):
    return reply[0][0] & 0xF
