"""Reference model of Mweelrea-PMS at the level of symbols and frames."""

import struct
import zlib

LINES = 16
TONES = 4096
MAX_FRAME_BITS = 32768
SYNC_INDEX = 256
MASK64 = (1 << 64) - 1

OP_BITSWAP = 1
OP_SRA = 2
OP_READ = 3

REJECT_OPCODE = 1
REJECT_FRAMING = 2
REJECT_ORDER = 3
REJECT_COUNT = 4
REJECT_LENGTH = 5
REJECT_BITSWAP = 6
REJECT_PORT = 7


class Unspecified(Exception):
    """Input for which the interface gives no outcome."""


class TimingDependent(Exception):
    """Outcome that depends on cycle timing the model does not track."""


# tone arithmetic

def bits_taken(b):
    if b == 0:
        return 0
    if b == 1:
        return 1
    return b - 1


def axis_level(nbits, k):
    if nbits == 0:
        return 0
    return (2 * k + 1 - (1 << nbits)) << (8 - nbits)


def scale(level, gain):
    return (level * gain) >> 5


def trellis_step(state, u):
    parity = state & 1
    f = u ^ parity
    s3 = (state >> 3) & 1
    s2 = (state >> 2) & 1
    s1 = (state >> 1) & 1
    new_state = (f << 3) | (s3 << 2) | ((s2 ^ f) << 1) | s1
    return parity, new_state


def coded_word(b, data, state):
    """Return (w, new_state) for b >= 1 and its data bits (d0 in bit 0)."""
    if b == 1:
        return data & 1, state
    parity, new_state = trellis_step(state, data & 1)
    return parity | (data << 1), new_state


def split_word(b, w):
    n_i = (b + 1) // 2
    n_q = b // 2
    k_i = w & ((1 << n_i) - 1)
    k_q = w >> n_i
    return axis_level(n_i, k_i), axis_level(n_q, k_q)


def pack(i_value, q_value):
    return ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)


def map_data_symbol(page, frame_bits, valid_bits, last_tone):
    """Map one line's data frame; returns one packed I/Q word per tone."""
    words = [0] * (last_tone + 1)
    if page is None:
        return words
    frame_bits &= (1 << valid_bits) - 1
    pointer = 0
    state = 0
    for tone in range(last_tone + 1):
        b = page.b[tone]
        if b == 0:
            continue
        taken = bits_taken(b)
        data = (frame_bits >> pointer) & ((1 << taken) - 1)
        pointer += taken
        w, state = coded_word(b, data, state)
        level_i, level_q = split_word(b, w)
        gain = page.g[tone]
        words[tone] = pack(scale(level_i, gain), scale(level_q, gain))
    return words


def map_sync_symbol(page, pilot, invert, last_tone):
    words = [0] * (last_tone + 1)
    if page is None:
        return words
    level = -128 if (pilot ^ invert) else 128
    for tone in range(last_tone + 1):
        if page.b[tone] > 0:
            value = scale(level, page.g[tone])
            words[tone] = pack(value, value)
    return words


def xorshift64(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


def crc32_words(words):
    return zlib.crc32(struct.pack("<%dI" % len(words), *words))


# pages and commands

class Page:
    def __init__(self):
        self.b = [0] * TONES
        self.g = [0] * TONES

    def copy(self):
        other = Page()
        other.b = list(self.b)
        other.g = list(self.g)
        return other

    def frame_length(self, last_tone):
        return sum(bits_taken(b) for b in self.b[:last_tone + 1])

    def word(self, index):
        value = 0
        for i in range(8):
            tone = 8 * index + i
            value |= ((self.b[tone] << 12) | self.g[tone]) << (16 * i)
        return value


def header(opcode, line, count, patches):
    return (opcode << 60) | (line << 56) | (count << 47) | (patches << 38)


def patch_beat(first, last, b, gain):
    return first | (last << 12) | (b << 24) | (gain << 28)


def read_header(line, port, bank, address):
    return (OP_READ << 60) | (line << 56) | (port << 53) | (bank << 51) | (address << 37)


def patch_fields(beat):
    return beat & 0xFFF, (beat >> 12) & 0xFFF, (beat >> 24) & 0xF, (beat >> 28) & 0xFFF


class Command:
    def __init__(self, beats):
        self.beats = list(beats)
        head = self.beats[0]
        self.opcode = head >> 60
        self.line = (head >> 56) & 0xF
        self.count = (head >> 47) & 0x1FF
        self.patch_count = (head >> 38) & 0x1FF
        self.port = (head >> 53) & 0x7
        self.bank = (head >> 51) & 0x3
        self.address = (head >> 37) & 0x3FFF
        self.code = self._check()
        self.order_fault = self._order_fault()

    def _check(self):
        # faults found on receipt, lowest code first: opcode, framing, port, count, patch count
        if self.opcode not in (OP_BITSWAP, OP_SRA, OP_READ):
            return REJECT_OPCODE
        if self.opcode == OP_READ:
            if len(self.beats) != 1:
                return REJECT_FRAMING
            if self.port > 4:
                return REJECT_PORT
            return 0
        if len(self.beats) != 1 + self.patch_count:
            return REJECT_FRAMING
        if not 1 <= self.count <= 256:
            return REJECT_COUNT
        if self.patch_count > 256:
            return REJECT_ORDER
        return 0

    def _order_fault(self):
        # found only when the page is built
        previous_last = -1
        for beat in self.beats[1:]:
            first, last, _, _ = patch_fields(beat)
            if first > last or first <= previous_last:
                return True
            previous_last = last
        return False

    def patches(self):
        return [patch_fields(beat) for beat in self.beats[1:]]


# line state

class Frame:
    def __init__(self, number, length, page, page_index):
        self.number = number
        self.length = length
        self.page = page
        self.page_index = page_index
        self.bits = 0
        self.filled = 0
        self.settled = False


class Line:
    def __init__(self):
        self.page = None
        self.page_index = 0
        self.length = 0
        self.pilot_seq = 0
        self.armed = None
        self.flagged = None
        self.frame_starts = 0
        self.switched = False
        self.sync_page = None
        self.sync_pilot = 0
        self.sync_invert = 0
        self.drop_count = 0
        self.underrun_count = 0
        self.frame = Frame(0, 0, None, 0)


class Armed:
    def __init__(self, command, page, length, page_index):
        self.command = command
        self.page = page
        self.length = length
        self.page_index = page_index


class Symbol:
    def __init__(self, strobe, index, superframe):
        self.strobe = strobe
        self.index = index
        self.superframe = superframe
        self.sync = index == SYNC_INDEX
        self.words = None

    def vector(self, tone):
        value = 0
        for line in range(LINES):
            value |= self.words[line][tone] << (32 * line)
        return value

    def crcs(self):
        return [crc32_words(words) for words in self.words]


class Pms:
    # arms closer than this many periods before the settling of frame 255 are
    # refused, because the build time is not modelled
    ARM_GUARD = 50

    def __init__(self, last_tone=4095):
        self.last_tone = last_tone
        self.lines = [Line() for _ in range(LINES)]
        self.index = SYNC_INDEX
        self.superframe = 0
        self.strobes = 0
        self.queue = []
        self.events = []
        self.cmd_status = 0
        self.outcomes = []

    # registers

    def write_last_tone(self, value):
        if value < 64 or value > 4095 or self.line_active() or self.line_pending():
            return False
        self.last_tone = value
        return True

    def write_pilot(self, line, value):
        self.lines[line].pilot_seq = value & 0xFFFF

    def symbol_register(self):
        return (self.superframe << 16) | self.index

    def line_active(self):
        return sum(1 << n for n, line in enumerate(self.lines) if line.page is not None)

    def line_pending(self):
        mask = 0
        for n, line in enumerate(self.lines):
            if line.armed is not None or line.flagged is not None:
                mask |= 1 << n
        for command in self.queue:
            mask |= 1 << command.line
        return mask

    def line_bits(self, line):
        state = self.lines[line]
        return (state.page_index << 16) | state.frame.length

    # commands

    def send_command(self, beats):
        command = Command(beats)
        if command.code:
            # a waiting command holds a staging memory, and with a build in progress the link can be closed
            if self.queue:
                raise TimingDependent("reject for line %d behind a waiting command"
                                      % command.line)
            self._reject(command, command.code)
        elif command.opcode == OP_READ:
            self.outcomes.append((command, 0))
            self.events.append((self.strobes, "read_done", command.line))
        else:
            self.queue.append(command)
            self._build_ready()
        return command

    def _reject(self, command, code):
        self.cmd_status = (code << 4) | command.line
        self.outcomes.append((command, code))
        self.events.append((self.strobes, "reject", command.line))

    def _line_busy(self, line):
        state = self.lines[line]
        return state.armed is not None or state.flagged is not None

    def _build_ready(self):
        while self.queue and not self._line_busy(self.queue[0].line):
            self._build(self.queue.pop(0))

    def _build(self, command):
        state = self.lines[command.line]
        if command.order_fault:
            self._reject(command, REJECT_ORDER)
            return
        page = state.page.copy() if state.page is not None else Page()
        for first, last, b, gain in command.patches():
            for tone in range(first, last + 1):
                page.b[tone] = b
                page.g[tone] = gain
        length = page.frame_length(self.last_tone)
        if length > MAX_FRAME_BITS:
            self._reject(command, REJECT_LENGTH)
            return
        if command.opcode == OP_BITSWAP and length != state.length:
            self._reject(command, REJECT_BITSWAP)
            return
        distance = (254 - self.index) % 257
        if self.index != 254 and distance < self.ARM_GUARD:
            raise TimingDependent("arm of line %d in the period of symbol %d"
                                  % (command.line, self.index))
        if self.index == 254:
            raise TimingDependent("arm of line %d while frame 255 fills" % command.line)
        state.armed = Armed(command, page, length, 1 - state.page_index)
        self.outcomes.append((command, 0))

    # bearer link

    def send_beat(self, line, data):
        state = self.lines[line]
        frame = state.frame
        if frame.length == 0 or frame.filled == frame.length:
            state.drop_count = min(state.drop_count + 1, 0xFFFF)
            if frame.length:
                self.events.append((self.strobes, "overrun", line))
            return
        taken = min(64, frame.length - frame.filled)
        frame.bits |= (data & ((1 << taken) - 1)) << frame.filled
        frame.filled += taken
        if frame.filled == frame.length and frame.number == 255:
            self._settle(line)

    # symbol timing

    def _settle(self, line):
        state = self.lines[line]
        frame = state.frame
        frame.settled = True
        state.sync_page = frame.page
        state.sync_pilot = (state.pilot_seq >> (self.superframe % 16)) & 1
        state.sync_invert = 1 if state.armed is not None else 0
        if state.armed is not None:
            state.flagged = state.armed
            state.armed = None
            state.frame_starts = 0
            state.switched = False

    def strobe(self, compute=True):
        self.strobes += 1
        if self.index == SYNC_INDEX:
            self.index = 0
            self.superframe = (self.superframe + 1) % 65536
        else:
            self.index += 1
        symbol = Symbol(self.strobes, self.index, self.superframe)

        closed = [None] * LINES
        if self.index <= 255:
            for line, state in enumerate(self.lines):
                frame = state.frame
                if frame.filled < frame.length:
                    state.underrun_count = min(state.underrun_count + 1, 0xFFFF)
                    self.events.append((self.strobes, "underrun", line))
                if frame.number == 255 and not frame.settled:
                    self._settle(line)
                closed[line] = frame

        if compute:
            if symbol.sync:
                symbol.words = [map_sync_symbol(state.sync_page, state.sync_pilot,
                                                state.sync_invert, self.last_tone)
                                for state in self.lines]
            else:
                symbol.words = [map_data_symbol(frame.page, frame.bits, frame.filled,
                                                self.last_tone)
                                for frame in closed]

        for line, state in enumerate(self.lines):
            if closed[line] is not None and state.flagged is not None and state.switched:
                self.outcomes.append((state.flagged.command, "commit", self.strobes))
                self.events.append((self.strobes, "commit", line))
                state.flagged = None
                state.switched = False
        self._build_ready()

        if self.index <= 254:
            number = self.index + 1
        elif self.index == 255:
            number = 0
        else:
            number = None
        if number is not None:
            for line, state in enumerate(self.lines):
                if state.flagged is not None:
                    state.frame_starts += 1
                    if state.frame_starts == state.flagged.command.count:
                        state.page = state.flagged.page
                        state.length = state.flagged.length
                        state.page_index = state.flagged.page_index
                        state.switched = True
                state.frame = Frame(number, state.length, state.page, state.page_index)
                if state.length == 0 and number == 255:
                    self._settle(line)
        return symbol

    def commit_strobe(self, command):
        for outcome in self.outcomes:
            if outcome[0] is command and outcome[1] == "commit":
                return outcome[2]
        return 0
