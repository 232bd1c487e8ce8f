#!/usr/bin/env python3
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))
import evb_model as model  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# HELPERS
def time(coarse, fine):
    return (coarse << 8 | fine) % model.TIME_MODULUS


def stream(hits, length=None):
    length = max(hits) + 1 if length is None else length
    cycles = [model.PortCycle() for _ in range(length)]
    for cycle, pixels in hits.items():
        for pixel, (stamp, energy) in pixels.items():
            cycles[cycle].set_hit(pixel, stamp, energy)
    return cycles


def run(hits, config=None, candidates=4, changes=()):
    return model.run(stream(hits), config or model.Config(), changes, candidates)


def windows(result):
    return [(event.window.opening, event.window.close) for event in result.events]


# COINCIDENCE CHECK
# Reference 101 gives 25856. Pixel 5 at 100/250 is 25850 (d = -6), pixel 9 at
# +6, pixel 10 at +7 and pixel 11 at -7.
CHECK_HITS = {0: {0: (time(101, 0), 100), 5: (time(100, 250), 200), 9: (time(101, 6), 300),
                  10: (time(101, 7), 400), 11: (time(100, 249), 500)}}


@test
def two_sided_check_at_six():
    result = run(CHECK_HITS, model.Config(window_ticks=6))
    event = result.events[0]
    record = result.records[0]
    assert event.window.reference == 101
    assert event.passed == {0, 5, 9}, event.passed
    assert record.hit_count == 3
    assert record.first_pixel == 5
    assert record.candidates_used == 3
    assert record.event_time == 25856, record.event_time
    assert record.row_sums == [300, 300, 0, 0, 0, 0, 0, 0]
    assert record.column_sums == [100, 300, 0, 0, 0, 200, 0, 0]
    assert record.total_energy == 600


@test
def two_sided_check_at_five():
    result = run(CHECK_HITS, model.Config(window_ticks=5))
    record = result.records[0]
    assert result.events[0].passed == {0}
    assert record.hit_count == 1
    assert record.first_pixel == 0
    assert record.event_time == 25856


@test
def early_hit_in_average():
    hits = {0: {0: CHECK_HITS[0][0], 5: CHECK_HITS[0][5]}}
    record = run(hits, model.Config(window_ticks=6)).records[0]
    assert record.first_pixel == 5
    assert record.event_time == 25853, record.event_time


# EVENT TIME
@test
def rounding_at_halves():
    cases = [
        ([1000, 1001], 1001),
        ([1000, 1003], 1002),
        ([1000, 1000, 1000, 1002], 1001),
        ([1000, 1000, 1000, 1001], 1000),
        ([1000, 1000, 1001], 1000),
        ([1000, 1001, 1001], 1001),
        ([1000, 1000, 1001, 1001, 1001, 1001], 1001),
        ([1000, 1000, 1000, 1001, 1001, 1001], 1001),
        ([1000, 1000, 1000, 1000, 1001, 1001], 1000),
    ]
    for times, expected in cases:
        candidates = [model.Candidate(pixel, stamp) for pixel, stamp in enumerate(times)]
        assert model.event_time(candidates) == expected, (times, model.event_time(candidates))


@test
def rounding_in_a_run():
    hits = {0: {0: (time(40, 10), 1), 1: (time(40, 11), 1)}}
    assert run(hits).records[0].event_time == time(40, 11)


# MODULAR ORDER
@test
def order_across_wrap():
    late = model.Candidate(0, 3)
    early = model.Candidate(1, model.TIME_MODULUS - 2)
    assert model.compare_candidates(early, late) < 0
    assert model.compare_candidates(late, early) > 0
    assert model.earliest([late, early], 4) == [early, late]


@test
def event_across_wrap():
    hits = {0: {0: (3, 10), 1: (model.TIME_MODULUS - 2, 20), 2: (model.TIME_MODULUS - 144, 30)}}
    result = run(hits)
    record = result.records[0]
    assert result.events[0].window.reference == 0
    assert [candidate.pixel for candidate in result.events[0].merged] == [2, 1, 0]
    assert record.first_pixel == 2
    # t0 = 2^18 - 144, S = 142 + 147 = 289, (289 + 1) // 3 = 96
    assert record.event_time == model.TIME_MODULUS - 48, record.event_time


@test
def event_time_past_zero():
    hits = {0: {0: (model.TIME_MODULUS - 3, 1), 1: (2, 1)}}
    assert run(hits).records[0].event_time == 0


# WINDOW CONTROLLER
@test
def openings_ten_apart():
    hits = {cycle: {0: (time(cycle, 0), 1)} for cycle in range(34)}
    result = run(hits)
    assert windows(result) == [(0, 3), (10, 13), (20, 23), (30, 33)], windows(result)
    assert [event.repeats for event in result.events] == [3, 3, 3, 3]
    assert result.status.discarded == 18


# With W = 8 the first window closes at 7. After the change to W = 1 the next
# opening waits for the close spacing (17, not 10). Back at W = 8 the opening
# spacing rules (37) and the close follows at 44.
@test
def window_length_eight_to_one():
    hits = {cycle: {0: (time(cycle, 0), 1)} for cycle in range(55)}
    changes = [(5, model.Config(window_length_code=0)), (30, model.Config(window_length_code=7))]
    result = run(hits, model.Config(window_length_code=7), changes=changes)
    assert windows(result) == [(0, 7), (17, 17), (27, 27), (37, 44), (47, 54)], windows(result)
    assert [event.bands[0].discarded for event in result.events] == [0, 9, 9, 9, 2]
    assert result.status.discarded == 29
    assert result.held_discards == [0, 0, 0, 0]
    assert len(result.records) == 5


@test
def single_cycle_window():
    hits = {0: {3: (time(5, 0), 1)}, 1: {4: (time(5, 1), 1)}}
    result = run(hits, model.Config(window_length_code=0))
    assert windows(result) == [(0, 0)]
    assert result.records[0].hit_count == 1
    assert result.held_discards == [1, 0, 0, 0]


@test
def staggered_bands():
    hits = {0: {40: (time(7, 20), 5)}, 1: {2: (time(7, 30), 6)}}
    result = run(hits)
    assert windows(result) == [(0, 3)]
    assert result.events[0].window.reference == 7
    assert result.records[0].hit_count == 2


@test
def reference_from_lowest_band():
    hits = {0: {50: (time(300, 0), 1), 10: (time(299, 255), 1)}}
    result = run(hits, model.Config(window_ticks=255))
    assert result.events[0].window.reference == 299
    assert result.events[0].passed == {10}


# PRESENCE, TRIMS AND ENABLES
@test
def trims_and_disabled_reference():
    config = model.Config(window_ticks=10)
    config.enables[2] = False
    config.trims[4] = -30
    config.trims[5] = 5
    hits = {0: {2: (time(200, 0), 1), 4: (time(100, 20), 7), 5: (time(100, 100), 8)}}
    result = run(hits, config)
    record = result.records[0]
    assert result.events[0].window.reference == 100
    assert record.hit_count == 1
    assert record.first_pixel == 4
    assert record.event_time == time(99, 246)
    assert record.total_energy == 7


@test
def disabled_pixel_alone():
    config = model.Config()
    config.enables[2] = False
    result = run({0: {2: (time(1, 0), 1)}, 20: {2: (time(21, 0), 1)}}, config)
    assert result.events == []
    assert result.held_discards == [0, 0, 0, 0]


@test
def trim_wraps_time():
    config = model.Config()
    config.trims[1] = 12
    hits = {0: {0: (time(1023, 250), 1), 1: (time(1023, 250), 1)}}
    record = run(hits, config).records[0]
    assert record.first_pixel == 0
    assert record.event_time == 0, record.event_time


# SLOTS
@test
def first_hit_kept():
    hits = {
        0: {0: (time(100, 0), 100)},
        1: {1: (time(110, 0), 50)},
        2: {0: (time(100, 5), 900)},
        3: {1: (time(100, 10), 60)},
    }
    result = run(hits)
    record = result.records[0]
    assert result.events[0].repeats == 2
    assert result.events[0].passed == {0}
    assert record.hit_count == 1
    assert record.total_energy == 100
    assert record.event_time == time(100, 0)
    assert result.status.discarded == 0


# ADJACENCY
@test
def adjacency_across_band_edges():
    config = model.Config(isolation_reject=True)
    hits = {
        0: {15: (time(1, 0), 11), 22: (time(1, 5), 12)},
        20: {7: (time(21, 0), 1), 8: (time(21, 0), 1)},
        40: {15: (time(41, 0), 1), 16: (time(41, 0), 1)},
        60: {31: (time(61, 0), 13), 39: (time(61, 2), 14)},
        80: {0: (time(81, 0), 1), 9: (time(91, 0), 1)},
    }
    result = run(hits, config)
    assert len(result.events) == 5
    assert [event.qualified for event in result.events] == [{15, 22}, set(), set(), {31, 39}, set()]
    first, second = result.records
    assert (first.sequence, second.sequence) == (0, 1)
    assert first.row_sums[1:3] == [11, 12]
    assert second.row_sums[3:5] == [13, 14]
    assert result.status.rejected == 3


@test
def zero_hit_events():
    config = model.Config(isolation_reject=True)
    hits = {
        0: {27: (time(1, 0), 1)},
        20: {27: (time(21, 0), 2), 28: (time(21, 9), 3)},
        40: {63: (time(41, 0), 4)},
        60: {0: (time(61, 0), 5), 1: (time(61, 1), 6)},
    }
    result = run(hits, config)
    assert [record.sequence for record in result.records] == [0, 1]
    assert [record.hit_count for record in result.records] == [2, 2]
    assert all(record.rows()[0] >> 18 & 1 for record in result.records)
    assert result.status.rejected == 2
    assert result.status.next_sequence == 2

    plain = run(hits)
    assert [record.sequence for record in plain.records] == [0, 1, 2, 3]
    assert plain.status.rejected == 0


# SORTER AND MERGE
@test
def tie_between_bands():
    base = time(60, 100)
    hits = {0: {3: (base, 1), 16: (base, 1), 40: (base + 5, 1)}}
    result = run(hits)
    record = result.records[0]
    assert [candidate.pixel for candidate in result.events[0].merged] == [3, 16, 40]
    assert result.events[0].bands[1].candidates[0].pixel == 0
    assert record.first_pixel == 3
    assert record.event_time == base + 2


@test
def tie_in_all_bands():
    base = time(60, 100)
    hits = {0: {20: (base, 1), 50: (base, 1), 33: (base, 1), 6: (base, 1)}}
    result = run(hits, candidates=3)
    assert [candidate.pixel for candidate in result.events[0].merged] == [6, 20, 33]
    assert result.records[0].candidates_used == 3


@test
def candidates_kept():
    base = time(200, 0)
    offsets = [50, 0, 10, 30, 20, 40]
    hits = {0: {pixel: (base + offset, 1) for pixel, offset in enumerate(offsets)}}
    expected = {3: (10, [1, 2, 4]), 4: (15, [1, 2, 4, 3]), 6: (25, [1, 2, 4, 3, 5, 0])}
    for candidates, (offset, pixels) in expected.items():
        result = run(hits, candidates=candidates)
        record = result.records[0]
        assert [candidate.pixel for candidate in result.events[0].merged] == pixels
        assert record.candidates_used == candidates
        assert record.event_time == base + offset, (candidates, record.event_time)
        assert record.hit_count == 6


# DISCARDED HITS
@test
def discarded_hit_counting():
    config = model.Config()
    config.enables[63] = False
    hits = {
        0: {0: (time(0, 0), 1)},
        2: {1: (time(2, 0), 1)},
        5: {1: (time(5, 0), 1), 20: (time(5, 0), 1), 40: (time(5, 0), 1)},
        6: {63: (time(6, 0), 1)},
        7: {0: (time(7, 0), 1), 62: (time(7, 0), 1)},
        9: {47: (time(9, 0), 1)},
        10: {0: (time(10, 0), 1)},
        11: {0: (time(11, 0), 1)},
    }
    result = run(hits, config)
    assert windows(result) == [(0, 3), (10, 13)]
    assert [band.discarded for band in result.events[0].bands] == [0, 0, 0, 0]
    assert [band.discarded for band in result.events[1].bands] == [2, 1, 2, 1]
    assert result.events[1].repeats == 1
    assert result.status.discarded == 6


@test
def discard_saturation():
    assert model.saturating_add(250, 10, model.DISCARD_LIMIT) == 255
    hits = {cycle: {pixel: (time(cycle, pixel), 1) for pixel in range(64)} for cycle in range(1794)}
    result = run(hits)
    reported = sum(band.discarded for event in result.events for band in event.bands)
    assert reported == 179 * 6 * 64
    assert result.status.discarded == 0xFFFF


# RECORD AND FILE LAYOUTS
@test
def record_layout():
    record = model.Record(
        sequence=0x2A5, hit_count=64, dropped=True, isolation_reject=True,
        row_sums=[0x1FFF, 0, 0, 0, 0, 0, 0, 1], column_sums=[0x1FFF, 0, 0, 0, 0, 0, 0, 0x1FFF],
        total_energy=0xFFFF, event_time=0x3FFFF, first_pixel=63, candidates_used=4,
    )
    words = [0xFF0702A5, 0x1F, 0, 0x80000, 0x1FFF, 0, 0xF8000000, 0xFFFFFF, 0x4FFFFFF]
    assert record.words() == words, [hex(word) for word in record.words()]
    line = model.hex_line(record.bits(), model.RECORD_BITS)
    assert len(line) == 72
    assert line == "".join(f"{word:08x}" for word in reversed(words))


@test
def band_result_layout():
    result = model.BandResult(255, 16, [1, 2], [3] * 8, [model.Candidate(15, 0x3FFFF)] * 4)
    value = result.pack(4)
    assert value < 1 << 220
    assert value & 1 == 1
    assert value >> 1 & 0xFF == 255
    assert value >> 9 & 0x1F == 16
    assert value >> 14 & 0x1FFF == 1 and value >> 27 & 0x1FFF == 2
    assert value >> (40 + 77) & 0x7FF == 3
    assert value >> 197 == 1 | 15 << 1 | 0x3FFFF << 5


@test
def hit_line_layout():
    port = model.PortCycle()
    port.set_hit(0, 0x3FFFF, 0x3FF)
    port.set_hit(63, 1, 2)
    value = model.pack_port_cycle(port)
    assert value & ((1 << 64) - 1) == 1 | 1 << 63
    assert value >> 64 & 0x3FFFF == 0x3FFFF
    assert value >> (64 + 18 * 63) & 0x3FFFF == 1
    assert value >> 1216 & 0x3FF == 0x3FF
    assert value >> 1846 == 2
    assert len(model.hex_line(value, model.HIT_PORT_BITS)) == 464
    assert model.unpack_port_cycle(value) == port


@test
def ring_layout():
    config = model.Config(window_length_code=5, window_ticks=0xABC, isolation_reject=True)
    config.trims[0] = -1
    config.trims[48] = 0x35
    config.enables[63] = False
    image = model.ring_image(config)
    assert image & 0xFFFF == 5 | 0xABC << 3 | 1 << 15
    assert image >> 16 & ((1 << 67) - 1) == 0
    assert image >> 515 & 0xFF == 0xFF
    assert image >> 83 & 0xFF == 0x35
    assert not image >> 226 & 1
    assert image >> 658 == 1
    assert len(model.hex_line(image, model.RING_BITS)) == 165
    assert model.config_from_ring(image) == config


@test
def status_layout():
    status = model.Status(next_sequence=3, rejected=2, discarded=0xFFFF)
    value = model.top_segment(model.Config(), status)
    assert value & 0xFFFF == 3 | 1024 << 3
    assert value >> 16 & 1 == 1
    assert value >> 17 & 0x3FF == 3
    assert value >> 27 & 0xFF == 0
    assert value >> 51 & 0xFFFF == 2
    assert value >> 67 == 0xFFFF
    assert len(model.hex_line(value, model.TOP_SEGMENT_BITS)) == 21


@test
def package_candidates():
    assert 3 <= model.read_candidates() <= 6
    assert model.parse_candidates("localparam int CANDIDATES = 5;  // K") == 5
    assert model.parse_candidates("// localparam int CANDIDATES = 6;\nlocalparam int CANDIDATES = 3;") == 3
    for text in ["localparam int PIXELS = 64;", "localparam int CANDIDATES = 7;"]:
        try:
            model.parse_candidates(text)
        except ValueError:
            continue
        raise AssertionError(f"accepted {text!r}")


# GENERATED CASES
CASE_NAMES = ["mixed_default", "mixed_isolation", "full_tile"]
SUFFIXES = ["hits", "ring", "records", "status"]


@test
def cases_up_to_date():
    import gen_cases
    files, _ = gen_cases.build_cases()
    assert sorted(files) == sorted(f"{name}.{suffix}" for name in CASE_NAMES for suffix in SUFFIXES)
    for filename, text in files.items():
        path = ROOT / "tests" / "cases" / filename
        assert path.exists(), f"{filename} missing"
        assert path.read_text() == text, f"{filename} differs from the generator"


@test
def cases_reproduce_from_files():
    for name in CASE_NAMES:
        stem = ROOT / "tests" / "cases" / name
        for suffix in SUFFIXES:
            first = (stem.parent / f"{name}.{suffix}").read_text().splitlines()[0]
            assert first == model.FILE_HEADER, f"{name}.{suffix}: {first!r}"
        cycles, config = model.read_case(stem)
        result = model.run(cycles, config)
        records = model.read_hex_lines(f"{stem}.records")
        assert records == [record.bits() for record in result.records], name
        assert model.read_hex_lines(f"{stem}.status") == [model.top_segment(config, result.status)], name


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            print(traceback.format_exc(limit=-1).rstrip())
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
