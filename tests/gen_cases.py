#!/usr/bin/env python3
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import evb_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
CYCLE_LIMIT = 1500
DRAIN_CYCLES = 300
COARSE_MODULUS = 1 << model.COARSE_BITS
ENERGY_MAX = (1 << model.ENERGY_BITS) - 1


# STREAM BUILDING
class Stream:
    def __init__(self, rng, first_coarse, length=CYCLE_LIMIT):
        self.rng = rng
        self.first_coarse = first_coarse
        self.cycles = [model.PortCycle() for _ in range(length)]

    def coarse(self, cycle):
        return (self.first_coarse + cycle) % COARSE_MODULUS

    def base_time(self, cycle, fine_limit=64):
        return self.coarse(cycle) << model.FINE_BITS | self.rng.randrange(fine_limit)

    def energy(self):
        return self.rng.randint(20, ENERGY_MAX)

    def hit(self, cycle, pixel, time, energy=None):
        port = self.cycles[cycle]
        if port.has_hit(pixel):
            return
        port.set_hit(pixel, time, self.energy() if energy is None else energy)

    def last_hit(self):
        return max(cycle for cycle, port in enumerate(self.cycles) if port.valid)

    def finish(self, noise):
        length = self.last_hit() + 1 + DRAIN_CYCLES
        if length > CYCLE_LIMIT:
            raise ValueError(f"stream needs {length} cycles, limit {CYCLE_LIMIT}")
        del self.cycles[length:]

        # Pixels without a hit get random fields, to catch a design that reads them
        if noise:
            for port in self.cycles:
                for pixel in range(model.PIXELS):
                    if not port.has_hit(pixel):
                        port.times[pixel] = self.rng.randrange(model.TIME_MODULUS)
                        port.energies[pixel] = self.rng.randrange(ENERGY_MAX + 1)
        return self.cycles


def band_pixels(band):
    return list(range(band * model.BAND_PIXELS, (band + 1) * model.BAND_PIXELS))


def cluster(rng, start, size, allowed=None):
    allowed = set(range(model.PIXELS)) if allowed is None else set(allowed)
    pixels = [start]
    while len(pixels) < size:
        border = sorted({other for pixel in pixels for other in model.neighbours(pixel)} & allowed - set(pixels))
        if not border:
            break
        pixels.append(rng.choice(border))
    return pixels


def spread(stream, cycle, pixels, base, jitter, lag_weights):
    rng = stream.rng
    for index, pixel in enumerate(pixels):
        lag = 0 if index == 0 else rng.choices(range(len(lag_weights)), lag_weights)[0]
        stream.hit(cycle + lag, pixel, base + rng.randint(*jitter))


# MIXED DEFAULT
def single_band_event(stream, cycle):
    rng = stream.rng
    band = rng.randrange(model.BANDS)
    pixels = cluster(rng, rng.choice(band_pixels(band)), rng.randint(1, 6), band_pixels(band))
    spread(stream, cycle, pixels, stream.base_time(cycle), (0, 400), [6, 3, 2, 1])
    return cycle + 4


def tile_event(stream, cycle):
    rng = stream.rng
    pixels = cluster(rng, rng.randrange(model.PIXELS), rng.randint(3, 14))
    spread(stream, cycle, pixels, stream.base_time(cycle), (0, 500), [6, 3, 2, 1])
    return cycle + 4


def staggered_event(stream, cycle):
    rng = stream.rng
    bands = rng.sample(range(model.BANDS), 3)
    base = stream.base_time(cycle)
    for step, band in enumerate(bands[: rng.randint(2, 3)]):
        for pixel in rng.sample(band_pixels(band), rng.randint(1, 3)):
            stream.hit(cycle + step, pixel, base + rng.randint(0, 300))
    return cycle + 3


# A second event 4 to 9 cycles after the first meets the hold-off. Its hits
# are discarded until the tenth cycle, when a new window opens.
def burst(stream, cycle):
    rng = stream.rng
    tile_event(stream, cycle)
    second = cycle + rng.randint(4, 9)
    for offset in range(second, cycle + 13):
        for pixel in rng.sample(range(model.PIXELS), rng.randint(1, 4)):
            stream.hit(offset, pixel, stream.base_time(offset, 256))
    return cycle + 13


def repeated_hits(stream, cycle):
    rng = stream.rng
    pixels = cluster(rng, rng.randrange(model.PIXELS), 5)
    base = stream.base_time(cycle)
    stream.hit(cycle, pixels[0], base)
    stream.hit(cycle + 2, pixels[0], base + 40)
    stream.hit(cycle + 1, pixels[1], base + 1500)
    stream.hit(cycle + 3, pixels[1], base + 100)
    for pixel in pixels[2:]:
        stream.hit(cycle + rng.randint(0, 3), pixel, base + rng.randint(0, 300))
    return cycle + 4


# Hits on both sides of the reference, at and one tick past the default
# half-width of 1024 ticks.
def check_edges(stream, cycle):
    rng = stream.rng
    pixels = sorted(rng.sample(range(model.PIXELS), 7))
    reference = stream.coarse(cycle) << model.FINE_BITS
    offsets = [rng.randrange(256), -6, -1024, -1025, 1024, 1025, -rng.randint(1, 255)]
    for pixel, offset in zip(pixels, offsets):
        stream.hit(cycle, pixel, reference + offset)
    return cycle + 1


def tie_event(stream, cycle):
    rng = stream.rng
    low, high = sorted(rng.sample(range(model.BANDS), 2))
    first = rng.choice(band_pixels(low)[8:])
    second = rng.choice(band_pixels(high)[:8])
    base = stream.base_time(cycle)
    stream.hit(cycle, first, base)
    stream.hit(cycle, second, base)
    for pixel in rng.sample(range(model.PIXELS), 4):
        stream.hit(cycle + rng.randint(0, 2), pixel, base + rng.randint(1, 200))
    return cycle + 3


def full_energy_event(stream, cycle):
    base = stream.base_time(cycle)
    for pixel in range(model.PIXELS):
        stream.hit(cycle, pixel, base + stream.rng.randint(0, 255), ENERGY_MAX)
    return cycle + 1


def wrap_events(stream, cycle):
    rng = stream.rng
    top = model.TIME_MODULUS

    # event time rounds past zero
    offsets = [-2, 1, 2, 3, 4, 5]
    for pixel, offset in zip(cluster(rng, rng.randrange(model.PIXELS), 6), offsets):
        stream.hit(cycle, pixel, top + offset)

    # early hit across the wrap, 6 ticks before a reference of coarse 0
    cycle += 15
    pixels = sorted(rng.sample(range(model.PIXELS), 4))
    stream.hit(cycle, pixels[0], rng.randrange(256))
    stream.hit(cycle, pixels[1], top - 6)
    stream.hit(cycle, pixels[2], top - 300)
    stream.hit(cycle + 1, pixels[3], 256 + rng.randrange(256))
    return cycle + 2


WRAP_CYCLE = 619                    # coarse count 1023


def mixed_default(rng):
    stream = Stream(rng, first_coarse=COARSE_MODULUS - 1 - WRAP_CYCLE)
    kinds = [single_band_event, staggered_event, tile_event, burst, repeated_hits,
             check_edges, staggered_event, tie_event, single_band_event, tile_event]
    cycle = 2
    index = 0
    wrapped = False
    energy_done = False
    while cycle < CYCLE_LIMIT - DRAIN_CYCLES - 30:
        if not wrapped and cycle > WRAP_CYCLE - 30:
            last = wrap_events(stream, max(cycle, WRAP_CYCLE))
            wrapped = True
        elif not energy_done and cycle > 900:
            last = full_energy_event(stream, cycle)
            energy_done = True
        else:
            last = kinds[index % len(kinds)](stream, cycle)
            index += 1
        cycle = last + rng.randint(10, 16)
    return stream.finish(noise=False), model.Config()


# MIXED ISOLATION
EDGE_ROWS = [(1, 2), (3, 4), (5, 6)]


def enabled_pixels(config, pixels):
    return [pixel for pixel in pixels if config.enables[pixel]]


def dark_count(stream, cycle, config):
    pixel = stream.rng.choice(enabled_pixels(config, range(model.PIXELS)))
    stream.hit(cycle, pixel, stream.base_time(cycle))
    return cycle


def edge_pair(stream, cycle, config):
    rng = stream.rng
    while True:
        upper, lower = rng.choice(EDGE_ROWS)
        column = rng.randrange(model.COLUMNS)
        other = column + rng.choice([-1, 0, 1])
        if not 0 <= other < model.COLUMNS:
            continue
        first = upper * model.COLUMNS + column
        second = lower * model.COLUMNS + other
        if config.enables[first] and config.enables[second]:
            break
    pair = [first, second] if rng.random() < 0.5 else [second, first]
    base = stream.base_time(cycle, 32)
    stream.hit(cycle, pair[0], base + rng.randint(0, 60))
    stream.hit(cycle + rng.randint(0, 1), pair[1], base + rng.randint(0, 60))
    return cycle + 1


def isolated_cluster(stream, cycle, config):
    rng = stream.rng
    pixels = cluster(rng, rng.randrange(model.PIXELS), rng.randint(2, 9))
    base = stream.base_time(cycle, 48)
    spread(stream, cycle, pixels, base, (0, 300), [3, 1])
    taken = set(pixels) | {other for pixel in pixels for other in model.neighbours(pixel)}
    lonely = [pixel for pixel in range(model.PIXELS) if pixel not in taken]
    if lonely:
        stream.hit(cycle + rng.randint(0, 1), rng.choice(lonely), base + rng.randint(0, 100))
    return cycle + 1


def disabled_hits(stream, cycle, config):
    rng = stream.rng
    disabled = [pixel for pixel in range(model.PIXELS) if not config.enables[pixel]]
    quiet = rng.choice(disabled)

    # alone, no window and no discard
    stream.hit(cycle, quiet, stream.base_time(cycle))

    # below an enabled pixel in the opening cycle, with a coarse count that
    # would move the reference out of reach
    cycle += 12
    leader = rng.choice([pixel for pixel in disabled if pixel < 56])
    partner = next(pixel for pixel in range(leader + 1, model.PIXELS) if config.enables[pixel]
                   and any(config.enables[other] and other > leader for other in model.neighbours(pixel)))
    helper = next(other for other in model.neighbours(partner) if config.enables[other] and other > leader)
    base = stream.base_time(cycle, 32)
    stream.hit(cycle, leader, base + 3 * 256)
    stream.hit(cycle, partner, base)
    stream.hit(cycle, helper, base + rng.randint(0, 40))

    # only neighbour disabled
    cycle += 12
    around = [pixel for pixel in range(model.PIXELS) if config.enables[pixel]
              and any(not config.enables[other] for other in model.neighbours(pixel))]
    lonely = rng.choice(around)
    blocked = next(other for other in model.neighbours(lonely) if not config.enables[other])
    base = stream.base_time(cycle, 32)
    stream.hit(cycle, lonely, base)
    stream.hit(cycle, blocked, base + 10)
    return cycle


# Trimmed times at and one tick past the half-width on both sides. The block
# of pixels straddles a band edge when its upper row is odd.
def trim_edges(stream, cycle, config):
    rng = stream.rng
    while True:
        row = rng.randrange(model.ROWS - 1)
        column = rng.randrange(model.COLUMNS - 2)
        corner = row * model.COLUMNS + column
        block = [corner, corner + 1, corner + 8, corner + 9, corner + 2]
        if all(config.enables[pixel] for pixel in block):
            break
    reference = stream.coarse(cycle) << model.FINE_BITS
    ticks = config.window_ticks
    fine = max(0, min(255, 60 - config.trims[corner]))
    stream.hit(cycle, corner, reference + fine)
    for pixel, target in zip(block[1:], [ticks, -ticks, ticks + 1, -ticks - 1]):
        stream.hit(cycle, pixel, reference + target - config.trims[pixel])
    return cycle


def row_ends(stream, cycle, config):
    rng = stream.rng
    row = rng.randrange(model.ROWS - 1)
    first = row * model.COLUMNS + 7
    second = first + 1
    base = stream.base_time(cycle, 32)
    stream.hit(cycle, first, base)
    stream.hit(cycle, second, base + 5)
    return cycle


def short_window_burst(stream, cycle, config):
    rng = stream.rng
    pixels = cluster(rng, rng.randrange(model.PIXELS), 6)
    base = stream.base_time(cycle, 32)
    for pixel in pixels[:3]:
        stream.hit(cycle, pixel, base + rng.randint(0, 80))
    for offset, pixel in enumerate(pixels[3:], start=1):
        stream.hit(cycle + offset, pixel, base + rng.randint(0, 80))
    for pixel in cluster(rng, rng.randrange(model.PIXELS), 4):
        stream.hit(cycle + 10, pixel, stream.base_time(cycle + 10, 32) + rng.randint(0, 80))
    return cycle + 10


def mixed_isolation(rng):
    config = model.Config(window_length_code=1, window_ticks=300, isolation_reject=True)
    config.trims = [rng.randint(-128, 127) for _ in range(model.PIXELS)]
    for pixel in rng.sample(range(8, 56), 5):
        config.enables[pixel] = False

    stream = Stream(rng, first_coarse=COARSE_MODULUS - 700)
    kinds = [dark_count, edge_pair, isolated_cluster, edge_pair, dark_count, short_window_burst, trim_edges,
             edge_pair, row_ends, isolated_cluster, disabled_hits, edge_pair, dark_count, trim_edges]
    cycle = 2
    index = 0
    while cycle < CYCLE_LIMIT - DRAIN_CYCLES - 40:
        last = kinds[index % len(kinds)](stream, cycle, config)
        index += 1
        cycle = last + rng.randint(10, 14)
    return stream.finish(noise=True), config


# FULL TILE
# Every pixel hits in 604 cycles, so the last window (opening 600, W = 4)
# closes on the last hit and no hit is discarded after it.
FULL_TILE_CYCLES = 604


def full_tile(rng):
    stream = Stream(rng, first_coarse=900)
    for cycle in range(FULL_TILE_CYCLES):
        for pixel in range(model.PIXELS):
            stream.hit(cycle, pixel, stream.base_time(cycle, 256))
    return stream.finish(noise=False), model.Config()


# CASE CHECKS
def time_spread(event):
    times = [hit.time for hit in event.slots.values()]
    return any(time >= model.TIME_MODULUS - 2048 for time in times) and any(time < 2048 for time in times)


def staggered(event):
    first = {}
    for hit in event.slots.values():
        band = hit.pixel // model.BAND_PIXELS
        first[band] = min(first.get(band, hit.cycle), hit.cycle)
    return len(first) > 1 and max(first.values()) - min(first.values()) == 1


def tied_across_bands(event):
    merged = event.merged
    band = model.BAND_PIXELS
    return any(a.time == b.time and a.pixel // band != b.pixel // band for a, b in zip(merged, merged[1:]))


def across_edge_only(event):
    for pixel in event.qualified:
        partners = [other for other in model.neighbours(pixel) if other in event.passed]
        band = pixel // model.BAND_PIXELS
        if partners and all(other // model.BAND_PIXELS != band for other in partners):
            return True
    return False


def check_edge_hit(event, ticks):
    reference = event.window.reference << model.FINE_BITS
    offsets = {model.signed_difference(hit.time, reference) for hit in event.slots.values()}
    return {ticks, -ticks, ticks + 1, -ticks - 1} <= offsets


def require(condition, text):
    if not condition:
        raise AssertionError(text)


def check_case(name, cycles, config, result):
    events = result.events
    last_hit = max(cycle for cycle, port in enumerate(cycles) if port.valid)
    require(len(cycles) <= CYCLE_LIMIT, f"{name}: {len(cycles)} cycles")
    require(len(cycles) - 1 - last_hit >= DRAIN_CYCLES, f"{name}: drain too short")
    require(result.held_discards == [0] * model.BANDS, f"{name}: hits discarded after the last close")
    require(result.records, f"{name}: no records")
    openings = [event.window.opening for event in events]
    gaps = [b - a for a, b in zip(openings, openings[1:])]

    if name == "mixed_default":
        require(len(result.records) >= 60, f"{name}: {len(result.records)} records")
        require(any(staggered(event) for event in events), f"{name}: no staggered start")
        require(model.WINDOW_SPACING in gaps, f"{name}: hold-off never reached")
        require(result.status.discarded > 0, f"{name}: nothing discarded")
        require(any(event.repeats for event in events), f"{name}: no repeated hit")
        require(any(check_edge_hit(event, config.window_ticks) for event in events), f"{name}: no hits at the check edges")
        require(any(time_spread(event) for event in events), f"{name}: no window across the wrap")
        require(any(event.record.event_time < event.merged[0].time for event in events if event.record),
                f"{name}: event time never rounds past zero")
        require(any(tied_across_bands(event) for event in events), f"{name}: no tie across bands")
        require(any(record.total_energy == 64 * ENERGY_MAX for record in result.records), f"{name}: no full-scale energy")

    if name == "mixed_isolation":
        disabled_valid = sum(1 for port in cycles for pixel in range(model.PIXELS)
                             if port.has_hit(pixel) and not config.enables[pixel])
        require(result.status.rejected >= 10, f"{name}: {result.status.rejected} rejected")
        require(len(result.records) >= 30, f"{name}: {len(result.records)} records")
        require(any(across_edge_only(event) for event in events), f"{name}: no adjacency across a band edge")
        require(any(check_edge_hit(event, config.window_ticks) for event in events), f"{name}: no hits at the check edges")
        require(min(config.trims) < 0 < max(config.trims), f"{name}: trims of one sign")
        require(disabled_valid >= 3, f"{name}: disabled pixels never hit")
        require(result.status.discarded > 0, f"{name}: nothing discarded")

    if name == "full_tile":
        require(len(result.records) == FULL_TILE_CYCLES // 10 + 1, f"{name}: {len(result.records)} records")
        require(all(record.hit_count == 64 for record in result.records), f"{name}: partial event")


# OUTPUT
CASE_BUILDERS = [("mixed_default", 1, mixed_default), ("mixed_isolation", 2, mixed_isolation), ("full_tile", 3, full_tile)]


def build_cases():
    files = {}
    summaries = []
    for name, seed, builder in CASE_BUILDERS:
        cycles, config = builder(random.Random(seed))
        result = model.run(cycles, config)
        check_case(name, cycles, config, result)
        files[f"{name}.hits"] = model.file_text([model.pack_port_cycle(port) for port in cycles], model.HIT_PORT_BITS)
        files[f"{name}.ring"] = model.file_text([model.ring_image(config)], model.RING_BITS)
        files[f"{name}.records"] = model.file_text([record.bits() for record in result.records], model.RECORD_BITS)
        files[f"{name}.status"] = model.file_text([model.top_segment(config, result.status)], model.TOP_SEGMENT_BITS)
        summaries.append(f"{name}: {len(cycles)} cycles, {len(result.events)} windows, {len(result.records)} records, "
                         f"{result.status.rejected} rejected, {result.status.discarded} discarded")
    return files, summaries


def main():
    files, summaries = build_cases()
    CASES.mkdir(parents=True, exist_ok=True)
    for filename, text in files.items():
        (CASES / filename).write_text(text)
    print("\n".join(summaries))
    return 0


if __name__ == "__main__":
    sys.exit(main())
