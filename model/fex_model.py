#!/usr/bin/env python3
"""Bit-exact reference model of the Argus-FEX pulse feature extractor."""

import argparse
import collections
import sys
from pathlib import Path
from typing import NamedTuple

HISTORY = 12
THRESH = 64
BLSHIFT = 4

CHANNELS = 24
LANES = 8
PARTITIONS = 4
TEMPLATE_WORDS = 64
BUNCHES = 3564
ORBITS = 16
ORBIT_WINDOW = 8

CASE_LINES = 6144
CASE_ORBIT = 1

HEADER_SYNC = 0xA5C3
TRAILER_SYNC = 0xFC
FRAME_RECORDS = 16
SEQUENCE_MODULUS = 4096
CRC_POLY = 0x1021
CRC_INIT = 0xFFFF


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# lanes and channels

def channel_of(lane, phase):
    return 6 * (lane // 2) + 3 * (lane % 2) + phase


def lane_of(channel):
    return 2 * (channel // 6) + (channel % 6) // 3


def phase_of(channel):
    return channel % 3


def template_location(channel):
    """Partition, lane of the partition and lane channel holding a channel's template."""
    return channel // 6, (channel % 6) // 3, channel % 3


# stamps

class Stamp(NamedTuple):
    orbit: int
    bunch: int
    phase: int


def line_stamp(line, orbit=CASE_ORBIT):
    """Stamp of the samples taken `line` cycles after the first sample of bunch 0."""
    bunches = line // 3
    return Stamp((orbit + bunches // BUNCHES) % ORBITS, bunches % BUNCHES, line % 3)


class Counters:
    """Bunch, orbit and phase counters of the timing unit, one core cycle a step."""

    def __init__(self, orbit=0, bunch=0, phase=0):
        self.orbit, self.bunch, self.phase = orbit, bunch, phase

    def step(self, fast_bcr=0):
        """Return the stamp of the samples taken at this edge and advance to the next."""
        stamp = Stamp(self.orbit, self.bunch, self.phase)
        if fast_bcr:
            self.bunch, self.phase = 0, 0
            self.orbit = (self.orbit + 1) % ORBITS
        elif self.phase < 2:
            self.phase += 1
        else:
            self.phase = 0
            self.bunch += 1
            if self.bunch == BUNCHES:
                self.bunch = 0
                self.orbit = (self.orbit + 1) % ORBITS
        return stamp


# hit records

class Record(NamedTuple):
    channel: int
    orbit: int
    bunch: int
    fine: int
    charge: int
    peak: int
    pileup: int

    def pack(self):
        fields = (
            (self.channel, 5, 59), (self.orbit, 4, 55), (self.bunch, 12, 43),
            (self.fine, 6, 37), (self.charge, 16, 21), (self.peak, 12, 9),
            (self.pileup, 1, 8),
        )
        word = 0
        for value, width, low in fields:
            if not 0 <= value < (1 << width):
                raise ValueError(f"record field out of range: {self}")
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            channel=(word >> 59) & 0x1F,
            orbit=(word >> 55) & 0xF,
            bunch=(word >> 43) & 0xFFF,
            fine=(word >> 37) & 0x3F,
            charge=(word >> 21) & 0xFFFF,
            peak=(word >> 9) & 0xFFF,
            pileup=(word >> 8) & 1,
        )

    def __str__(self):
        return (f"ch {self.channel:2d} orbit {self.orbit:2d} bunch {self.bunch:4d} "
                f"fine {self.fine:2d} charge {self.charge:5d} peak {self.peak:4d} "
                f"pileup {self.pileup}")


def record_problems(word):
    """Reasons why a 64-bit word cannot be a record of the link."""
    problems = []
    record = Record.unpack(word)
    if word >> 64:
        problems.append("wider than 64 bits")
    if word & 0xFF:
        problems.append("bits 7:0 not zero")
    if record.channel >= CHANNELS:
        problems.append(f"channel {record.channel}")
    if record.bunch >= BUNCHES:
        problems.append(f"bunch {record.bunch}")
    return problems


def local_record(word):
    """Partition number and the record as that partition's record port carries it."""
    channel = word >> 59
    return channel // 6, (word & ((1 << 59) - 1)) | ((channel % 6) << 59)


# channel algorithm

class Hit(NamedTuple):
    peak: int
    charge: int
    fine: int
    pileup: int


class Channel:
    def __init__(self, template, history=HISTORY):
        if len(template) < TEMPLATE_WORDS:
            raise ValueError("a template holds 64 words")
        self.template = [word & 0xFFFF for word in template[:TEMPLATE_WORDS]]
        self.history = history
        self.primed = False
        self.corrected = None

    def start(self):
        self.primed = False
        self.corrected = None

    def visit(self, x, thresh=THRESH, blshift=BLSHIFT):
        """Process one sample, return a Hit or None. `corrected` keeps c for inspection."""
        if not 0 <= x <= 0xFFF:
            raise ValueError(f"sample {x} is not a 12-bit value")
        self.corrected = None
        if not self.primed:
            self.bacc = x << 4
            self.veto = 0
            self.amp = 0
            self.k = TEMPLATE_WORDS
            self.uprev = self.cprev = self.dprev = 0
            self.hist = [0] * self.history
            self.primed = True
            return None

        # baseline, tail, derivative
        u = x - (self.bacc >> 4)
        tail = 0
        if 2 <= self.k <= 63:
            tail = (self.amp * self.template[self.k]) >> 15
        c = clamp(u - tail, -4096, 4095)
        d = c - self.cprev

        # detection
        hit = None
        if self.dprev > 0 and d <= 0 and self.cprev > thresh:
            charge = clamp(c + sum(self.hist[:self.history - 1]), 0, 0xFFFF)
            fine = min(63, (64 * self.dprev) // (self.dprev - d))
            hit = Hit(self.cprev, charge, fine, int(2 <= self.k <= 63))
            self.amp = clamp(self.uprev, 0, 4095)
            # k holds the template index of the next visit, which is two samples
            # after the new peak, so word T[2] applies right after a detection
            self.k = 2
            self.hist = [0] * self.history
        else:
            self.k = min(self.k + 1, TEMPLATE_WORDS)
            self.hist = [c] + self.hist[:-1]
        self.uprev, self.cprev, self.dprev = u, c, d

        # veto and baseline
        if c > thresh:
            self.veto = 3
        elif self.veto > 0:
            self.veto -= 1
        else:
            self.bacc = clamp(self.bacc + ((c << 4) >> blshift), 0, 0xFFFF)

        self.corrected = c
        return hit


def run_channel(samples, template, history=HISTORY, thresh=THRESH, blshift=BLSHIFT):
    """Run one channel from unprimed, return [(sample index, Hit)] and the corrected samples."""
    channel = Channel(template, history)
    hits, corrected = [], []
    for index, x in enumerate(samples):
        hit = channel.visit(x, thresh, blshift)
        corrected.append(channel.corrected)
        if hit:
            hits.append((index, hit))
    return hits, corrected


class Block:
    """The 24 channels on eight lanes, with a run start per lane."""

    def __init__(self, templates, history=HISTORY, thresh=THRESH, blshift=BLSHIFT):
        if len(templates) != CHANNELS:
            raise ValueError("one template per channel is needed")
        self.channels = [Channel(templates[ch], history) for ch in range(CHANNELS)]
        self.thresh = thresh
        self.blshift = blshift

    def run(self, lines, orbit=CASE_ORBIT, run_start=0):
        """Process sample lines from bunch 0 on, return [(line, Record)] in detection order.

        `run_start` is the first line processed, for every lane or as a list of eight.
        """
        starts = run_start if isinstance(run_start, (list, tuple)) else [run_start] * LANES
        found = []
        for line, samples in enumerate(lines):
            stamp = line_stamp(line, orbit)
            for lane in range(LANES):
                if line < starts[lane]:
                    continue
                ch = channel_of(lane, stamp.phase)
                hit = self.channels[ch].visit(samples[lane], self.thresh, self.blshift)
                if hit:
                    found.append((line, Record(ch, stamp.orbit, stamp.bunch, hit.fine,
                                               hit.charge, hit.peak, hit.pileup)))
        return found


def run_case(lines, templates, history=HISTORY, thresh=THRESH, blshift=BLSHIFT,
             orbit=CASE_ORBIT, run_start=0):
    """Records of a case as 64-bit words, sorted by (orbit, bunch, channel)."""
    block = Block(templates, history, thresh, blshift)
    found = block.run(lines, orbit, run_start)
    found.sort(key=lambda item: (item[0] // 3, item[1].channel))
    return [record.pack() for _, record in found]


def partition_records(lines, templates, partition, history=HISTORY, thresh=THRESH,
                      blshift=BLSHIFT, orbit=CASE_ORBIT, run_start=0):
    """Records of one partition's record port with local channels, in detection order."""
    block = Block(templates, history, thresh, blshift)
    found = block.run(lines, orbit, run_start)
    return [local_record(record.pack())[1] for _, record in found if record.channel // 6 == partition]


# case files

def read_hex_lines(path):
    words = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        text = text.strip()
        if not text:
            continue
        try:
            words.append(int(text, 16))
        except ValueError:
            raise ValueError(f"{path}:{number}: not a hex word: {text!r}") from None
    return words


def read_smp(path):
    lines = []
    for word in read_hex_lines(path):
        if word >> 96:
            raise ValueError(f"{path}: sample line wider than 96 bits")
        lines.append(tuple((word >> (12 * lane)) & 0xFFF for lane in range(LANES)))
    return lines


def write_smp(path, lines):
    with open(path, "w") as out:
        for samples in lines:
            word = 0
            for lane, x in enumerate(samples):
                if not 0 <= x <= 0xFFF:
                    raise ValueError(f"sample {x} is not a 12-bit value")
                word |= x << (12 * lane)
            out.write(f"{word:024x}\n")


def read_tpl(path):
    words = read_hex_lines(path)
    if len(words) != CHANNELS * TEMPLATE_WORDS:
        raise ValueError(f"{path}: {len(words)} template words, expected {CHANNELS * TEMPLATE_WORDS}")
    return [words[TEMPLATE_WORDS * ch:TEMPLATE_WORDS * (ch + 1)] for ch in range(CHANNELS)]


def write_tpl(path, templates):
    with open(path, "w") as out:
        for template in templates:
            for word in template:
                if not 0 <= word <= 0xFFFF:
                    raise ValueError(f"template word {word} is not a 16-bit value")
                out.write(f"{word:04x}\n")


def read_hit(path):
    words = read_hex_lines(path)
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: record count does not match the number of lines")
    return words[1:]


def write_hit(path, records):
    with open(path, "w") as out:
        out.write(f"{len(records):016x}\n")
        for word in records:
            out.write(f"{word:016x}\n")


def read_case(prefix):
    prefix = str(prefix)
    return read_smp(prefix + ".smp"), read_tpl(prefix + ".tpl")


# link frames

def crc16_update(crc, value, bits=32):
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16(words):
    crc = CRC_INIT
    for word in words:
        crc = crc16_update(crc, word)
    return crc


def crc16_bytes(data):
    crc = CRC_INIT
    for byte in data:
        crc = crc16_update(crc, byte, 8)
    return crc


def header_word(sequence):
    return (HEADER_SYNC << 16) | (sequence % SEQUENCE_MODULUS)


def trailer_word(count, crc):
    return (TRAILER_SYNC << 24) | (count << 16) | crc


def is_header(word):
    return (word >> 12) == (HEADER_SYNC << 4)


def build_frames(records, sequence=0, frame_records=FRAME_RECORDS):
    """Frame records as the framer would with frames of `frame_records` records."""
    words = []
    for first in range(0, len(records), frame_records):
        body = [header_word(sequence)]
        for word in records[first:first + frame_records]:
            body += [word >> 32, word & 0xFFFFFFFF]
        words += body + [trailer_word((len(body) - 1) // 2, crc16(body))]
        sequence += 1
    return words


class Frame(NamedTuple):
    sequence: int
    records: list
    position: int


def is_trailer(word):
    """A trailer's marker byte 8'hFC and the three zero bits after it. Its top five bits are no
    channel of the link (0 to 23), so no record word can carry them."""
    return (word >> 21) == (TRAILER_SYNC << 3)


def parse_frames(words, first_sequence=0):
    """Split link words into frames, return (frames, errors).

    A frame ends at the first word after a complete record (or the header) that carries the
    trailer's marker; its count and CRC are then checked against the frame.
    """
    frames, errors = [], []
    expected_sequence = first_sequence
    position = 0
    while position < len(words):
        word = words[position]
        if not is_header(word):
            errors.append(f"word {position}: {word:08x} where a header was expected")
            position += 1
            while position < len(words) and not is_header(words[position]):
                position += 1
            continue

        start = position
        sequence = word & 0xFFF
        if expected_sequence is not None and sequence != expected_sequence:
            errors.append(f"word {position}: sequence {sequence}, expected {expected_sequence}")
        expected_sequence = (sequence + 1) % SEQUENCE_MODULUS
        crc = crc16_update(CRC_INIT, word)
        records = []
        position += 1

        while True:
            if position >= len(words):
                errors.append(f"word {start}: frame {sequence} has no trailer")
                break
            word = words[position]
            if is_trailer(word):
                if ((word >> 16) & 0x1F) != len(records):
                    errors.append(f"word {position}: frame {sequence} trailer count {(word >> 16) & 0x1F}, "
                                  f"{len(records)} records")
                if (word & 0xFFFF) != crc:
                    errors.append(f"word {position}: frame {sequence} CRC {word & 0xFFFF:04x}, computed {crc:04x}")
                position += 1
                break
            if len(records) == FRAME_RECORDS:
                errors.append(f"word {position}: {word:08x} where the trailer of a full frame was expected")
                break
            if is_header(word) or position + 1 >= len(words):
                errors.append(f"word {position}: {word:08x} where a trailer was expected")
                break
            record = (word << 32) | words[position + 1]
            crc = crc16_update(crc16_update(crc, word), words[position + 1])
            for problem in record_problems(record):
                errors.append(f"word {position}: record {record:016x}: {problem}")
            records.append(record)
            position += 2
        frames.append(Frame(sequence, records, start))
    return frames, errors


# ordering

def bunch_distance(earlier, later):
    """Bunches from stamp `earlier` to stamp `later`, orbits taken modulo 16 in -8 to 7."""
    orbits = (later[0] - earlier[0] + ORBIT_WINDOW) % ORBITS - ORBIT_WINDOW
    return orbits * BUNCHES + later[1] - earlier[1]


def in_order(earlier, later):
    return bunch_distance(earlier, later) >= 0


def order_violations(records):
    """Positions of records that are older than the record before them."""
    stamps = [Record.unpack(word)[1:3] for word in records]
    return [index for index in range(1, len(stamps)) if not in_order(stamps[index - 1], stamps[index])]


def is_stale(orbit, orbit_now):
    """The merge drops a record this many orbits behind."""
    return (orbit_now - orbit) % ORBITS >= ORBIT_WINDOW


# counters

RELEASE = "1.1"
COUNTER_MAX = 0xFFFFFFFF
COUNTERS = ("HITS", "DROPS", "MERGE_DROPS")
SATURATING = {"1.0": (), "1.1": ("DROPS", "MERGE_DROPS")}


def counter_after(name, value, count, clear=False, release=None):
    """A counter one cycle on, with `count` records counted in that cycle. CNT_CLR wins over the count."""
    release = RELEASE if release is None else release
    if release not in SATURATING:
        raise ValueError(f"release {release} is not one of {', '.join(SATURATING)}")
    if name not in COUNTERS:
        raise ValueError(f"{name} is not one of {', '.join(COUNTERS)}")
    if clear:
        return 0
    if name in SATURATING[release]:
        return min(value + count, COUNTER_MAX)
    return (value + count) & COUNTER_MAX


def compare_records(got, expected):
    """Differences between two record lists taken as multisets."""
    missing = collections.Counter(expected) - collections.Counter(got)
    extra = collections.Counter(got) - collections.Counter(expected)
    messages = [f"missing {word:016x}  {Record.unpack(word)}" for word in sorted(missing.elements())]
    messages += [f"extra   {word:016x}  {Record.unpack(word)}" for word in sorted(extra.elements())]
    return messages


# command line

def summary_lines(records):
    per_channel = collections.Counter()
    pileup = collections.Counter()
    for word in records:
        record = Record.unpack(word)
        per_channel[record.channel] += 1
        pileup[record.channel] += record.pileup
    lines = ["channel  records  pileup"]
    for ch in range(CHANNELS):
        lines.append(f"{ch:7d}  {per_channel[ch]:7d}  {pileup[ch]:6d}")
    lines.append(f"  total  {len(records):7d}  {sum(pileup.values()):6d}")
    if records:
        first, last = Record.unpack(records[0]), Record.unpack(records[-1])
        lines.append(f"stamps from orbit {first.orbit} bunch {first.bunch} "
                     f"to orbit {last.orbit} bunch {last.bunch}")
    return lines


def model_records(prefix, options):
    lines, templates = read_case(prefix)
    return run_case(lines, templates, options.history, options.thresh, options.blshift, options.orbit)


def command_run(options):
    if options.partition is None:
        records = model_records(options.case, options)
    else:
        lines, templates = read_case(options.case)
        records = partition_records(lines, templates, options.partition, options.history,
                                    options.thresh, options.blshift, options.orbit)
    if options.out:
        write_hit(options.out, records)
    else:
        for word in records:
            print(f"{word:016x}  {Record.unpack(word)}")
    return 0


def command_check(options):
    records = model_records(options.case, options)
    expected = read_hit(options.case + ".hit")
    messages = compare_records(records, expected)
    if not messages and records != expected:
        messages.append("same records in a different order")
    for message in messages:
        print(message)
    print(f"{options.case}: model {len(records)} records, file {len(expected)}, "
          f"{'match' if not messages else 'MISMATCH'}")
    return 1 if messages else 0


def command_summary(options):
    records = read_hit(options.case + ".hit")
    print(f"{options.case}.hit")
    for line in summary_lines(records):
        print(line)
    return 0


def command_decode(options):
    for word in read_hit(options.file) if options.hit else read_hex_lines(options.file):
        print(f"{word:016x}  {Record.unpack(word)}")
    return 0


def command_frames(options):
    words = read_hex_lines(options.words)
    frames, errors = parse_frames(words, options.sequence)
    records = [word for frame in frames for word in frame.records]
    for index in order_violations(records):
        errors.append(f"record {index} out of order: {Record.unpack(records[index])}")
    if options.expect:
        errors += compare_records(records, read_hit(options.expect))
    for error in errors:
        print(error)
    sizes = collections.Counter(len(frame.records) for frame in frames)
    print(f"{len(words)} words, {len(frames)} frames, {len(records)} records, "
          f"frame sizes {dict(sorted(sizes.items()))}, {len(errors)} errors")
    return 1 if errors else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Argus-FEX reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    def algorithm_options(sub):
        sub.add_argument("--history", type=int, default=HISTORY)
        sub.add_argument("--thresh", type=int, default=THRESH)
        sub.add_argument("--blshift", type=int, default=BLSHIFT)
        sub.add_argument("--orbit", type=int, default=CASE_ORBIT, help="orbit of line 0")

    sub = commands.add_parser("run", help="records of CASE.smp and CASE.tpl")
    sub.add_argument("case", help="case path without extension")
    sub.add_argument("-o", "--out", help="write a .hit file")
    sub.add_argument("--partition", type=int, choices=range(PARTITIONS),
                     help="records of this partition's record port, in detection order")
    algorithm_options(sub)
    sub.set_defaults(handler=command_run)

    sub = commands.add_parser("check", help="compare the model with CASE.hit")
    sub.add_argument("case")
    algorithm_options(sub)
    sub.set_defaults(handler=command_check)

    sub = commands.add_parser("summary", help="records and pileup flags per channel of CASE.hit")
    sub.add_argument("case")
    sub.set_defaults(handler=command_summary)

    sub = commands.add_parser("decode", help="print the fields of records, one hex word a line")
    sub.add_argument("file")
    sub.add_argument("--hit", action="store_true", help="the file starts with a record count")
    sub.set_defaults(handler=command_decode)

    sub = commands.add_parser("frames", help="check link words, one 32-bit hex word a line")
    sub.add_argument("words")
    sub.add_argument("--expect", help=".hit file with the records the link must carry")
    sub.add_argument("--sequence", type=int, default=0, help="sequence number of the first frame")
    sub.set_defaults(handler=command_frames)

    options = parser.parse_args(argv)
    if getattr(options, "case", "").endswith((".smp", ".tpl", ".hit")):
        options.case = options.case[:-4]
    return options.handler(options)


if __name__ == "__main__":
    sys.exit(main())
