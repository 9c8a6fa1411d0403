"""Write the system testbench cases under tests/cases from the reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pms_model import (LINES, MASK64, OP_BITSWAP, OP_SRA, SYNC_INDEX, Page, Pms, bits_taken,
                       header, patch_beat, read_header, xorshift64)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 0x9E3779B97F4A7C15

FLAG_CRC = 1
FLAG_VECTOR = 2
FLAG_SYNC = 4


class Random:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state = xorshift64(self.state)
        return self.state

    def integer(self, low, high):
        return low + self.next() % (high - low + 1)

    def choice(self, items):
        return items[self.integer(0, len(items) - 1)]


def strobe_of(superframe, index):
    return (superframe - 1) * 257 + index + 1


def band_bits(patches, last_tone):
    total = 0
    for first, last, b, _ in patches:
        top = min(last, last_tone)
        if top >= first:
            total += bits_taken(b) * (top - first + 1)
    return total


def step_up(b):
    return {0: 1, 1: 3}.get(b, b + 1)


def step_down(b):
    return {1: 0, 2: 0, 3: 2}.get(b, b - 1)


def tile_patches(rng, start, end, count):
    cuts = set()
    while len(cuts) < count - 1:
        cuts.add(rng.integer(start + 1, end))
    edges = [start] + sorted(cuts) + [end + 1]
    patches = []
    for first, stop in zip(edges, edges[1:]):
        gain = rng.choice([0, 1, 4095] + [rng.integer(1, 4095)] * 5)
        patches.append([first, stop - 1, rng.integer(0, 15), gain])
    return patches


def fit_length(rng, patches, target, last_tone):
    """Change b of whole patches, then split one, until the band holds target bits."""
    while True:
        diff = target - band_bits(patches, last_tone)
        if diff == 0:
            return [tuple(patch) for patch in patches]
        width = [max(0, min(p[1], last_tone) - p[0] + 1) for p in patches]
        if diff > 0:
            movable = [n for n, p in enumerate(patches) if p[2] < 15 and width[n]]
        else:
            movable = [n for n, p in enumerate(patches) if p[2] > 0 and width[n]]
        whole = [n for n in movable if width[n] <= abs(diff)]
        if whole:
            n = rng.choice(whole)
            patches[n][2] = step_up(patches[n][2]) if diff > 0 else step_down(patches[n][2])
            continue
        n = rng.choice(movable)
        first, last, b, gain = patches[n]
        piece = [first, first + abs(diff) - 1, step_up(b) if diff > 0 else step_down(b), gain]
        patches[n:n + 1] = [piece, [first + abs(diff), last, b, gain]]


def page_patches(rng, target, last_tone, count, above=None):
    start = rng.integer(0, min(5, last_tone + 1 - (target + 13) // 14))
    patches = fit_length(rng, tile_patches(rng, start, last_tone, count), target, last_tone)
    if above is not None:
        patches.append(above)
    return patches


def command_beats(opcode, line, count, patches):
    beats = [header(opcode, line, count, len(patches))]
    beats += [patch_beat(*patch) for patch in patches]
    return beats


def page_after(pms, line, patches):
    state = pms.lines[line]
    page = state.page.copy() if state.page is not None else Page()
    for first, last, b, gain in patches:
        for tone in range(first, last + 1):
            page.b[tone] = b
            page.g[tone] = gain
    return page


def bitswap_patches(rng, pms, line):
    page = pms.lines[line].page
    top = pms.last_tone
    ups = [t for t in range(top + 1) if page.b[t] < 15]
    downs = [t for t in range(top + 1) if page.b[t] > 0]
    while True:
        up = rng.choice(ups)
        down = rng.choice(downs)
        if up != down:
            break
    patches = [(up, up, step_up(page.b[up]), rng.integer(1, 4095)),
               (down, down, step_down(page.b[down]), rng.integer(1, 4095))]

    # gain change over a run of equal b between the two tones
    low, high = sorted((up, down))
    run_start = low + 1
    if high - run_start >= 2:
        run_end = run_start
        while run_end + 1 < high and page.b[run_end + 1] == page.b[run_start]:
            run_end += 1
        patches.append((run_start, run_end, page.b[run_start], rng.integer(0, 4095)))
    patches.sort()
    length = pms.lines[line].length
    assert page_after(pms, line, patches).frame_length(top) == length
    return patches


def sra_patches(rng, pms, ranges):
    top = pms.last_tone
    cuts = sorted(rng.integer(0, top) for _ in range(2 * ranges))
    patches = []
    previous = -1
    for first, last in zip(cuts[0::2], cuts[1::2]):
        if first <= previous:
            continue
        patches.append((first, last, rng.integer(0, 15), rng.integer(0, 4095)))
        previous = last
    return patches


class Case:
    def __init__(self, name, last_tone, strobes):
        self.name = name
        self.last_tone = last_tone
        self.strobes = strobes
        self.setup = 5000
        self.pilots = [0] * LINES
        self.commands = {}
        self.beat_changes = {}
        self.flags = [0] * (strobes + 1)
        self.gaps = [0] * (strobes + 1)
        self.data_period = None

    def add_command(self, period, build):
        self.commands.setdefault(period, []).append(build)

    def run(self):
        pms = Pms()
        assert pms.write_last_tone(self.last_tone)
        for line, pilot in enumerate(self.pilots):
            pms.write_pilot(line, pilot)
        sources = [(SEED + line) & MASK64 for line in range(LINES)]

        schedule = []
        crcs = []
        vectors = []
        line_bits = []
        table = []
        command_words = []
        sent = []
        for period in range(self.strobes + 1):
            flags = self.flags[period]
            symbol_word = pms.symbol_register()
            if period:
                symbol = pms.strobe(compute=bool(flags & (FLAG_CRC | FLAG_VECTOR)))
                symbol_word = pms.symbol_register()
                if symbol.sync:
                    flags |= FLAG_SYNC
                if flags & FLAG_CRC:
                    crcs += symbol.crcs()
                else:
                    crcs += [0] * LINES
                if flags & FLAG_VECTOR:
                    vectors += [symbol.vector(tone) for tone in range(self.last_tone + 1)]

            builds = self.commands.get(period, [])
            for build in builds:
                beats = build(pms)
                command = pms.send_command(beats)
                table.append([len(command_words), len(beats), command])
                command_words += beats
                sent.append(command)

            counts = []
            for line, state in enumerate(pms.lines):
                count = 0
                if pms.index != SYNC_INDEX:
                    count = -(-state.frame.length // 64)
                if self.data_period is not None and not self.data_period(period):
                    count = 0
                count = max(0, count + self.beat_changes.get((period, line), 0))
                counts.append(count)
                for _ in range(count):
                    sources[line] = xorshift64(sources[line])
                    pms.send_beat(line, sources[line])
            line_bits += [pms.line_bits(line) for line in range(LINES)]
            schedule += [self.gaps[period], symbol_word, flags, len(builds)] + counts

        check_reject_spacing(pms, table)

        table_words = []
        for first, length, command in table:
            codes = [o[1] for o in pms.outcomes if o[0] is command and o[1] != "commit"]
            code = codes[0]
            commit = pms.commit_strobe(command)
            if code == 0 and commit == 0:
                commit = 0xFFFFFFFF
            table_words += [first, length, (code << 4) | command.line, commit]

        params = [self.last_tone, self.strobes, len(table), len(command_words),
                  len(vectors) // (self.last_tone + 1), self.setup, SEED >> 32, SEED & 0xFFFFFFFF]
        params += self.pilots
        params += [pms.line_bits(line) for line in range(LINES)]
        params += [pms.line_active(), pms.line_pending(), pms.cmd_status]
        params += [state.drop_count for state in pms.lines]
        params += [state.underrun_count for state in pms.lines]
        params += [pms.symbol_register()]

        folder = os.path.join(ROOT, "tests", "cases", self.name)
        os.makedirs(folder, exist_ok=True)
        write_hex(folder, "params.hex", params, 8)
        write_hex(folder, "schedule.hex", schedule, 8)
        write_hex(folder, "commands.hex", command_words, 16)
        write_hex(folder, "command_table.hex", table_words, 8)
        write_hex(folder, "line_bits.hex", line_bits, 8)
        write_hex(folder, "crc.hex", crcs, 8)
        write_hex(folder, "vectors.hex", vectors, 128)
        return pms, table


# a testbench checks CMD_STATUS after every reject event, so rejects must come in sending order
# and far enough apart, although the model cannot time the page builds
REJECT_APART = 8
BUILD_REJECT_CLEAR = 64


def check_reject_spacing(pms, table):
    found = [o[0] for o in pms.outcomes if o[1] not in (0, "commit")]
    sent = [command for _, _, command in table if command in found]
    assert found == sent, "rejects out of sending order"
    times = [event[0] for event in pms.events if event[1] == "reject"]
    for n in range(1, len(found)):
        at_build = found[n - 1].code == 0
        if at_build and found[n].code == 0:
            continue
        need = BUILD_REJECT_CLEAR if at_build else REJECT_APART
        assert times[n] - times[n - 1] >= need, \
            "reject %d only %d periods after the one before" % (n, times[n] - times[n - 1])


def write_hex(folder, name, words, digits):
    with open(os.path.join(folder, name), "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


# short case

def short_case():
    rng = Random(0x5DEECE66D)
    last_tone = 64
    case = Case("short", last_tone, strobe_of(4, 3))
    case.pilots = [rng.integer(0, 0xFFFF) for _ in range(LINES)]
    case.gaps = [0, 0] + [640] * (case.strobes - 1)
    case.flags = [0] + [FLAG_CRC] * case.strobes
    vector_symbols = [(2, s) for s in list(range(10)) + [81, 91, 254, 255, 256]]
    vector_symbols += [(3, s) for s in list(range(9)) + [15, 63, 127, 254, 255, 256]]
    vector_symbols += [(4, s) for s in range(3)]
    for superframe, index in vector_symbols:
        case.flags[strobe_of(superframe, index)] |= FLAG_VECTOR

    targets = [640, 900, 1, 63, 64, 65] + [rng.integer(100, 400) for _ in range(10)]
    first_counts = [1, 1, 2, 3, 4, 5, 8, 16, 1, 2, 7, 32, 40, 200, 256, 9]
    for line in range(LINES):
        above = (rng.integer(65, 200), 4095, rng.integer(1, 15), rng.integer(1, 4095))
        patches = page_patches(rng, targets[line], last_tone, rng.integer(3, 9), above)
        case.add_command(0, lambda pms, b=command_beats(OP_SRA, line, first_counts[line],
                                                        patches): b)

    # rejects, each for a line without a waiting command
    def fixed(beats):
        return lambda pms: beats

    def wider_bitswap(pms, line=5):
        page = pms.lines[line].page
        tone = next(t for t in range(last_tone + 1) if page.b[t] < 15)
        return command_beats(OP_BITSWAP, line, 1, [(tone, tone, step_up(page.b[tone]), 7)])

    # rejects found on receipt first, then the two found when the page is built
    period = strobe_of(2, 10)
    case.add_command(period, fixed(command_beats(OP_SRA, 7, 0, [(10, 20, 4, 9)])))
    case.add_command(period + 8, fixed(command_beats(OP_SRA, 8, 257, [(10, 20, 4, 9)])))
    case.add_command(period + 16, fixed([(0xF << 60) | (9 << 56), patch_beat(0, 3, 2, 1), 0]))
    late = command_beats(OP_SRA, 10, 1, [(0, 3, 2, 1)]) + [patch_beat(4, 7, 2, 1)]
    case.add_command(period + 24, fixed(late))
    early = [header(OP_SRA, 11, 1, 3), patch_beat(0, 3, 2, 1)]
    case.add_command(period + 32, fixed(early))
    case.add_command(period + 40, fixed([read_header(12, 6, 0, 0)]))
    case.add_command(strobe_of(3, 20), wider_bitswap)
    case.add_command(strobe_of(3, 84), fixed(command_beats(OP_SRA, 6, 1, [(10, 20, 4, 9), (5, 8, 4, 9)])))

    # second page of lines 0 to 11
    second = [(OP_BITSWAP, 1), (OP_SRA, 2), (OP_SRA, 5), (OP_SRA, 256), (OP_SRA, 3),
              (OP_BITSWAP, 7), (OP_SRA, 16), (OP_SRA, 64), (OP_SRA, 1), (OP_SRA, 1),
              (OP_SRA, 128), (OP_SRA, 1)]
    for line, (opcode, count) in enumerate(second):
        def build(pms, line=line, opcode=opcode, count=count):
            if opcode == OP_BITSWAP:
                patches = bitswap_patches(rng, pms, line)
            elif line == 8:
                patches = []
            elif line == 9:
                patches = [(0, last_tone, 0, 100)]
            else:
                patches = sra_patches(rng, pms, rng.integer(1, 3))
            return command_beats(opcode, line, count, patches)
        case.add_command(strobe_of(2, 55) + line, build)

    # line 4 waits for its own commit
    case.add_command(strobe_of(2, 70), lambda pms: command_beats(
        OP_SRA, 4, 1, sra_patches(rng, pms, 2)))

    case.add_command(strobe_of(3, 140), lambda pms: command_beats(
        OP_SRA, 12, 2, sra_patches(rng, pms, 2)))
    case.add_command(strobe_of(3, 141), lambda pms: command_beats(
        OP_BITSWAP, 13, 1, bitswap_patches(rng, pms, 13)))
    case.add_command(strobe_of(3, 150), lambda pms: command_beats(
        OP_SRA, 14, 2, sra_patches(rng, pms, 3)))

    # dropped beats and short frames
    case.beat_changes[(strobe_of(1, 5), 0)] = 3
    case.beat_changes[(strobe_of(2, 70), 2)] = 2
    case.beat_changes[(strobe_of(2, 80), 3)] = -1
    case.beat_changes[(strobe_of(2, 90), 6)] = -1000
    case.beat_changes[(strobe_of(3, 20), 9)] = 2
    case.beat_changes[(strobe_of(3, 254), 7)] = -1
    case.beat_changes[(strobe_of(3, 255), 1)] = -2
    return case


# long case

def long_case():
    rng = Random(0x2545F4914F6CDD1D)
    last_tone = 4095
    case = Case("long", last_tone, strobe_of(2, 7))
    case.pilots = [rng.integer(0, 0xFFFF) for _ in range(LINES)]
    checked = [strobe_of(1, 256)] + [strobe_of(2, s) for s in range(5)]
    for strobe in checked:
        case.flags[strobe] = FLAG_CRC
    for strobe in (strobe_of(2, 0), strobe_of(2, 4)):
        case.flags[strobe] |= FLAG_VECTOR

    def data_period(period):
        index = (period - 1) % 257 if period else SYNC_INDEX
        if index <= 254:
            return period + 1 in checked
        if index == 255:
            return period + 2 in checked
        return False

    case.data_period = data_period
    for strobe in range(2, case.strobes + 1):
        slow = (strobe - 1) in checked or data_period(strobe - 1)
        case.gaps[strobe] = 16640 if slow else 200

    targets = [32768, 32768, 32767, 32704, 32000, 31000, 30000, 28672,
               27000, 25000, 22000, 20000, 16384, 12000, 8000, 64]
    for line in range(LINES):
        # many patches, so that every line maps many gains at each constellation size
        patches = page_patches(rng, targets[line], last_tone, rng.integer(48, 128))
        case.add_command(0, lambda pms, b=command_beats(OP_SRA, line, 1 + line % 4, patches): b)

    period = strobe_of(2, 4)
    case.add_command(period, lambda pms: command_beats(OP_SRA, 3, 1, [(0, 4095, 15, 100)]))

    def wider_bitswap(pms, line=5):
        page = pms.lines[line].page
        tone = next(t for t in range(last_tone + 1) if page.b[t] < 15)
        return command_beats(OP_BITSWAP, line, 1, [(tone, tone, step_up(page.b[tone]), 7)])

    case.add_command(period + 1, wider_bitswap)
    return case


def main():
    for case in (short_case(), long_case()):
        pms, table = case.run()
        print("%s: %d strobes, %d commands, L %s" % (
            case.name, case.strobes, len(table), [s.length for s in pms.lines]))


if __name__ == "__main__":
    main()
