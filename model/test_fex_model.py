#!/usr/bin/env python3
"""Checks of the reference model, for pytest or for a plain run."""

import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fex_model as fex

CASE_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("pulses", "pileup", "limits", "baseline")

EXPONENTIAL = [round(32768 * 0.8 ** k) for k in range(64)]

# pulse 1 of 1000 at sample 10 and pulse 2 of 300 at sample 14, both 0.5 before the peak and 0.8 after
TWO_PULSES = [0] * 9 + [500, 1000, 800, 640, 662, 710, 568, 454, 364, 291, 233, 186, 149, 119, 95, 76]

# 50, 200, 400, 300, 180, then 0.6 a sample
SHAPED_PULSE = [0] * 5 + [50, 200, 400, 300, 180, 108, 65, 39, 23, 14, 8, 5, 3, 2, 1, 1] + [0] * 8
SHAPED_TEMPLATE = [round(32768 * value / 400) for value in (400, 300, 180)] + \
    [round(32768 * 180 / 400 * 0.6 ** k) for k in range(1, 62)]


def visit_all(channel, samples, thresh=fex.THRESH):
    hits, corrected, amp = [], [], []
    for index, x in enumerate(samples):
        hit = channel.visit(x, thresh)
        corrected.append(channel.corrected)
        if hit:
            hits.append((index, hit))
            amp.append(channel.amp)
    return hits, corrected, amp


# worked cases

def test_worked_case_pileup_charge():
    hits, corrected = fex.run_channel(TWO_PULSES, EXPONENTIAL)
    assert [index for index, _ in hits] == [11, 15]
    assert hits[0][1] == fex.Hit(peak=1000, charge=2300, fine=45, pileup=0)
    assert hits[1][1] == fex.Hit(peak=301, charge=693, fine=45, pileup=1)
    residue = [corrected[n] - added for n, added in zip(range(12, 16), (0, 150, 300, 240))]
    assert residue == [0, 1, 1, 1]
    assert hits[1][1].charge == 690 + sum(residue) == sum(corrected[12:16])

    # without a tail the second charge is the bare 690
    bare = [0] * 9 + [500, 1000, 800, 0, 150, 300, 240, 0, 0, 0, 0]
    hits, _ = fex.run_channel(bare, [0] * 64)
    assert hits == [(11, fex.Hit(1000, 2300, 45, 0)), (15, fex.Hit(300, 690, 45, 1))]


def test_worked_case_exponential_tail():
    channel = fex.Channel(EXPONENTIAL)
    hits, corrected, amp = visit_all(channel, TWO_PULSES, thresh=50)
    assert [index for index, _ in hits] == [11, 15]
    assert amp == [1000, 710]
    assert corrected[12:18] == [0, 151, 301, 241, 0, 1]
    assert max(abs(c) for c in corrected[16:]) <= 1


def test_worked_case_template_shaped_pulse():
    hits, corrected = fex.run_channel(SHAPED_PULSE, SHAPED_TEMPLATE)
    assert hits == [(8, fex.Hit(peak=397, charge=941, fine=42, pileup=0))]
    assert corrected[5:9] == [50, 197, 397, 297]
    assert hits[0][1].charge == sum(corrected[1:9])

    # the leading 50 is below THRESH 64 and lifts the baseline by 3, above it the sum is the raw 950
    hits, corrected = fex.run_channel(SHAPED_PULSE, SHAPED_TEMPLATE, thresh=40)
    assert hits == [(8, fex.Hit(peak=400, charge=950, fine=42, pileup=0))]
    assert max(abs(c) for c in corrected[9:]) <= 1


# channel details

def test_priming_and_idle():
    channel = fex.Channel(EXPONENTIAL)
    assert channel.visit(1234) is None and channel.corrected is None
    for _ in range(100):
        assert channel.visit(1234) is None
        assert channel.corrected == 0
    assert channel.bacc == 1234 << 4 and channel.k == 64


def test_tail_index_after_detection():
    template = [0xFFFF, 0xFFFF, 16384, 8192] + [0] * 60
    samples = [0, 0, 0, 1000, 0, 0, 0, 0, 0]
    channel = fex.Channel(template)
    hits, corrected, amp = visit_all(channel, samples)
    assert [index for index, _ in hits] == [4]
    assert amp == [1000]
    assert corrected[4:8] == [0, -500, -250, 0]


def test_threshold_edge():
    for height, expected in ((64, 0), (65, 1)):
        hits, _ = fex.run_channel([100] * 4 + [100 + height] + [100] * 4, [0] * 64)
        assert len(hits) == expected


def test_flat_top_fine_time():
    hits, _ = fex.run_channel([0, 0, 500, 500, 500, 0, 0], [0] * 64)
    assert hits == [(3, fex.Hit(peak=500, charge=1000, fine=63, pileup=0))]


def test_limits():
    template = [0, 0] + [0xFFFF] * 8 + [0] * 54
    samples = [0, 0, 4000] + [0] * 9 + [4095, 0, 0]
    hits, corrected = fex.run_channel(samples, template)
    assert corrected[4:10] == [-4096] * 6
    assert hits[1] == (13, fex.Hit(peak=4095, charge=0, fine=42, pileup=1))
    assert corrected[12] - corrected[11] == 8191


def test_history_window():
    ramp = [0] + [100 * n for n in range(1, 15)] + [900, 0, 0]
    hits, _ = fex.run_channel(ramp, [0] * 64, history=8)
    assert hits == [(15, fex.Hit(peak=1400, charge=900 + sum(range(800, 1401, 100)), fine=10, pileup=0))]
    hits, _ = fex.run_channel(ramp, [0] * 64, history=4)
    assert hits[0][1].charge == 900 + 1400 + 1300 + 1200


# stamps, lanes, records

def test_lane_mapping():
    channels = sorted(fex.channel_of(lane, phase) for lane in range(8) for phase in range(3))
    assert channels == list(range(24))
    for ch in range(24):
        assert fex.channel_of(fex.lane_of(ch), fex.phase_of(ch)) == ch
    assert fex.template_location(17) == (2, 1, 2)


def test_stamps():
    assert fex.line_stamp(0) == (1, 0, 0)
    assert fex.line_stamp(3 * 3564 - 1) == (1, 3563, 2)
    assert fex.line_stamp(3 * 3564) == (2, 0, 0)
    assert fex.line_stamp(15 * 3 * 3564) == (0, 0, 0)

    counters = fex.Counters(orbit=0, bunch=1234, phase=1)
    counters.step(fast_bcr=1)
    for line in range(3 * 3564 + 10):
        assert counters.step() == fex.line_stamp(line)

    counters = fex.Counters()
    counters.step(1)
    counters.step(1)
    assert counters.step() == (2, 0, 0)


def test_record_layout():
    record = fex.Record(channel=23, orbit=9, bunch=3563, fine=63, charge=65535, peak=4095, pileup=1)
    word = record.pack()
    assert word >> 59 == 23 and (word >> 55) & 0xF == 9 and (word >> 43) & 0xFFF == 3563
    assert word & 0xFF == 0 and (word >> 8) & 1 == 1
    assert fex.Record.unpack(word) == record
    assert fex.local_record(word) == (3, word & ~(0x1F << 59) | (5 << 59))
    try:
        record._replace(bunch=4096).pack()
    except ValueError:
        pass
    else:
        raise AssertionError("an out-of-range field was packed")


# link

def test_crc():
    assert fex.crc16_bytes(b"123456789") == 0x29B1
    assert fex.crc16([0x31323334, 0x35363738]) == fex.crc16_bytes(b"12345678")
    assert fex.crc16([]) == 0xFFFF


def random_records(count, seed):
    rng = random.Random(seed)
    records = []
    for _ in range(count):
        records.append(fex.Record(rng.randrange(24), rng.randrange(16), rng.randrange(3564),
                                  rng.randrange(64), rng.randrange(65536), rng.randrange(4096),
                                  rng.randrange(2)).pack())
    return records


def test_frames_round_trip():
    records = random_records(37, 1)
    # channel 7, orbit 8, bunch 32: a first word of the form {8'h3C, 3'b000, count 1}, which is
    # a record's and never a trailer's, and the highest channel
    records[1] = fex.Record(7, 8, 32, 0, 0, 100, 0).pack()
    assert (records[1] >> 48) == (0x3C << 8) | 1 and not fex.is_trailer(records[1] >> 32)
    records[2] = fex.Record(fex.CHANNELS - 1, 15, 3563, 63, 65535, 4095, 1).pack()
    words = fex.build_frames(records, sequence=4094)
    frames, errors = fex.parse_frames(words, first_sequence=4094)
    assert errors == []
    assert [frame.sequence for frame in frames] == [4094, 4095, 0]
    assert [len(frame.records) for frame in frames] == [16, 16, 5]
    assert [word for frame in frames for word in frame.records] == records

    empty = [fex.header_word(0), fex.trailer_word(0, fex.crc16([fex.header_word(0)]))]
    frames, errors = fex.parse_frames(empty)
    assert errors == [] and frames[0].records == []


def test_no_record_word_is_a_trailer():
    # the trailer's marker needs channel bits 11111, and the link's channels end at 23 (10111)
    for channel in range(fex.CHANNELS):
        for orbit in range(fex.ORBITS):
            for bunch in (0, 1, 543, 544, 2047, 2048, fex.BUNCHES - 1):
                first = fex.Record(channel, orbit, bunch, 63, 65535, 4095, 1).pack() >> 32
                assert not fex.is_trailer(first)
    assert fex.is_trailer(fex.trailer_word(16, 0x1234))


def test_frames_reject_bad_streams():
    records = random_records(20, 2)
    words = fex.build_frames(records)

    flipped = list(words)
    flipped[5] ^= 1 << 12
    assert any("CRC" in error for error in fex.parse_frames(flipped)[1])

    assert fex.parse_frames(words[:-1])[1]
    assert fex.parse_frames(words, first_sequence=1)[1]
    assert fex.parse_frames(words[:17] + words[19:])[1]

    wrong_count = list(words)
    wrong_count[33] += 1 << 16
    assert fex.parse_frames(wrong_count)[1]


def test_order_rule():
    stamps = [(14, 3000), (14, 3000), (15, 10), (0, 5), (7, 0)]
    records = [fex.Record(0, orbit, bunch, 0, 0, 100, 0).pack() for orbit, bunch in stamps]
    assert fex.order_violations(records) == []
    assert fex.order_violations(records[::-1]) == [1, 2, 3]
    assert fex.order_violations([records[0], fex.Record(0, 14, 2999, 0, 0, 100, 0).pack()]) == [1]
    assert fex.in_order((3, 0), (10, 0)) and not fex.in_order((3, 0), (11, 0))
    assert not fex.is_stale(9, 0) and fex.is_stale(8, 0) and fex.is_stale(1, 9)


def test_counters():
    top = fex.COUNTER_MAX
    assert fex.RELEASE == "1.1"

    # release 1.1: drop counters stop at the limit, also in a merge step of several records
    assert fex.counter_after("DROPS", top - 2, 1) == top - 1
    assert fex.counter_after("DROPS", top - 1, 1) == top
    assert fex.counter_after("DROPS", top, 1) == top
    assert fex.counter_after("MERGE_DROPS", top - 2, 4) == top
    assert fex.counter_after("MERGE_DROPS", top - 4, 4) == top
    assert fex.counter_after("MERGE_DROPS", 7, 3) == 10
    assert fex.counter_after("HITS", top - 1, 3) == 1

    # release 1.0: every counter wraps, also with 1.0 as the model's setting
    for name in fex.COUNTERS:
        assert fex.counter_after(name, top - 1, 3, release="1.0") == 1
        assert fex.counter_after(name, 7, 3, release="1.0") == 10
    fex.RELEASE = "1.0"
    try:
        assert fex.counter_after("MERGE_DROPS", top, 2) == 1
    finally:
        fex.RELEASE = "1.1"

    # the clear wins over a count at the limit in both releases
    for release in fex.SATURATING:
        for name in fex.COUNTERS:
            assert fex.counter_after(name, top, 4, clear=True, release=release) == 0

    # a run of single drops and merge steps from just below the limit
    drops, merge = top - 3, top - 5
    for count in (1, 1, 1, 1, 1):
        drops = fex.counter_after("DROPS", drops, count)
    for count in (4, 3, 2):
        merge = fex.counter_after("MERGE_DROPS", merge, count)
    assert (drops, merge) == (top, top)

    for bad in (lambda: fex.counter_after("DROPS", 0, 1, release="1.2"), lambda: fex.counter_after("LEVEL", 0, 1)):
        try:
            bad()
        except ValueError:
            continue
        raise AssertionError("a wrong release or counter name was taken")


# case files

def test_case_files():
    missing = [name for name in CASE_NAMES if not (CASE_FOLDER / f"{name}.hit").exists()]
    assert not missing, f"case files missing: {missing}"
    for name in CASE_NAMES:
        prefix = CASE_FOLDER / name
        smp = (CASE_FOLDER / f"{name}.smp").read_text().splitlines()
        tpl = (CASE_FOLDER / f"{name}.tpl").read_text().splitlines()
        hit = (CASE_FOLDER / f"{name}.hit").read_text().splitlines()
        assert len(smp) == 6144 and all(len(line) == 24 for line in smp), name
        assert len(tpl) == 1536 and all(len(line) == 4 for line in tpl), name
        assert all(len(line) == 16 for line in hit), name

        lines, templates = fex.read_case(prefix)
        expected = fex.read_hit(f"{prefix}.hit")
        assert lines[:300] == [lines[0], lines[1], lines[2]] * 100, name
        assert fex.run_case(lines, templates) == expected, name
        assert fex.order_violations(expected) == [], name
        assert all(not fex.record_problems(word) for word in expected), name


def test_partition_order():
    lines, templates = fex.read_case(CASE_FOLDER / "limits")
    records = fex.read_hit(CASE_FOLDER / "limits.hit")
    for partition in range(4):
        local = fex.partition_records(lines, templates, partition)
        stamps = [(word >> 43) & 0xFFFF for word in local]
        assert stamps == sorted(stamps)
        assert all(word >> 59 < 6 for word in local)
        assert sorted(local) == sorted(fex.local_record(word)[1] for word in records
                                       if word >> 59 >= 6 * partition and word >> 59 < 6 * partition + 6)
    first_burst = [word >> 59 for word in fex.partition_records(lines, templates, 1) if (word >> 43) & 0xFFF == 1701]
    assert first_burst == [0, 3, 1, 4, 2, 5]


def test_case_comparison_catches_a_changed_record():
    expected = fex.read_hit(CASE_FOLDER / "pulses.hit")
    changed = list(expected)
    changed[7] ^= 1 << 21
    assert len(fex.compare_records(changed, expected)) == 2
    assert fex.compare_records(expected[::-1], expected) == []


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
