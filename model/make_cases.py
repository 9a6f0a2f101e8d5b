#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kf_model as km

FRAME = km.FRAME_CYCLES

# TRUTH MODEL
# Positions and bends are in state units (p = pos << 4, b = bend << 2), slowness in Q12.

SEED_POS_NOISE = 1.5         # hit position units
SEED_BEND_NOISE = 10.0       # seed bend units
CURVATURE_SPREAD = 40.0      # q - b at the seed, state units
SCATTER = (4.0, 8.0, 5.7)    # per station kick of q, p, b (state units)
VELOCITY_SPREAD = 40.0       # v - 4096, Q12
SLOW_FRACTION = 0.03
HIT_POS_NOISE = 1.0          # hit position units
HIT_TIME_NOISE = 4.0         # hit time units
HIT_EFFICIENCY = 0.97
NEIGHBOUR_FRACTION = 0.25
BACKGROUND_NEAR = 0.4        # background hits placed near a track

# tables loaded at the start of every block case and tile case
VT_LOAD = 256
WIN_P_LOAD = (640, 512, 512)


class Truth:
    def __init__(self, p, b, q, v):
        self.start = (p, b, q, v)
        self.points = []


def clamp(value, low, high):
    return max(low, min(high, value))


def make_truth(rng):
    p = rng.uniform(-2600, 2600) * 16
    bend = rng.uniform(-1000, 1000)
    b = bend * 4
    q = b + rng.gauss(0, CURVATURE_SPREAD)
    v = 4096 + rng.gauss(0, VELOCITY_SPREAD)
    if rng.random() < SLOW_FRACTION:
        v += rng.uniform(100, 700)
    truth = Truth(p, b, q, v)
    for _ in range(km.NUM_STATIONS):
        p = p + b + q / 2
        b = b + q / 4
        q += rng.gauss(0, SCATTER[0])
        p += rng.gauss(0, SCATTER[1])
        b += rng.gauss(0, SCATTER[2])
        truth.points.append((p, b, q, v))
    return truth


def seed_word(rng, truth):
    p, b, _, _ = truth.start
    pos = clamp(round(p / 16 + rng.gauss(0, SEED_POS_NOISE)), -4096, 4095)
    bend = clamp(round(b / 4 + rng.gauss(0, SEED_BEND_NOISE)), -1024, 1023)
    return km.make_seed(pos, bend, rng.randrange(1, 16))


def truth_hit(rng, truth, station):
    if rng.random() > HIT_EFFICIENCY:
        return None
    p, b, q, v = truth.points[station]
    pos = round(p / 16 + rng.gauss(0, HIT_POS_NOISE))
    if not -4096 <= pos <= 4095:
        return None
    time = clamp(round((v - 4096) / 64 + rng.gauss(0, HIT_TIME_NOISE)), -32, 31)
    bend = clamp(round(b / 8), -256, 255)
    return km.make_hit(pos, bend, time, rng.randrange(16))


def background_hit(rng, tracks, station):
    if tracks and rng.random() < BACKGROUND_NEAR:
        p, _, _, _ = rng.choice(tracks).points[station]
        pos = clamp(round(p / 16 + rng.uniform(-60, 60)), -4096, 4095)
    else:
        pos = rng.randrange(-4096, 4096)
    return km.make_hit(pos, rng.randrange(-256, 256), rng.randrange(-24, 25), rng.randrange(16))


# CROSSING CONTENT

class Crossing:
    def __init__(self):
        self.tracks = []
        self.streams = [[] for _ in range(6)]
        self.truth_refs = {}      # (track number, station) -> (stream, position in stream)


def fill_crossing(rng, tracks, hits_per_stream=(8, 8), extra=0):
    crossing = Crossing()
    crossing.tracks = tracks
    for s in range(km.NUM_STATIONS):
        true_hits = [[], []]
        for number, truth in enumerate(tracks):
            word = truth_hit(rng, truth, s)
            if word is None:
                continue
            side = 1 if rng.random() < NEIGHBOUR_FRACTION else 0
            true_hits[side].append((number, word))
        for side in range(2):
            stream = s + 3 * side
            target = rng.randint(*hits_per_stream) + extra
            limit = target if extra else 8
            entries = true_hits[side][:limit]
            while len(entries) < target:
                entries.append((None, background_hit(rng, tracks, s)))
            rng.shuffle(entries)
            for position, (number, word) in enumerate(entries):
                crossing.streams[stream].append(word)
                if number is not None:
                    crossing.truth_refs[(number, s)] = (stream, position)
    return crossing


def truth_ref(crossing, number, station):
    location = crossing.truth_refs.get((number, station))
    if location is None or location[1] >= 8:
        return 0
    stream, position = location
    return 16 | (8 if stream >= 3 else 0) | position


def crossing_seeds(rng, crossing, count, duplicates=0.1):
    """Returns a list of (track number, seed word) of the given length."""
    seeds = []
    for number in range(count):
        if number and rng.random() < duplicates:
            source = rng.randrange(len(crossing.tracks))
        else:
            source = number % len(crossing.tracks)
        seeds.append((source, seed_word(rng, crossing.tracks[source])))
    return seeds


# STATISTICS

class Statistics:
    def __init__(self):
        self.seeds = 0
        self.tracks = 0
        self.sent = 0
        self.n_hits = [0, 0, 0, 0]
        self.mantissas = set()
        self.truth_stations = 0
        self.truth_found = 0
        self.removed = 0
        self.c_nonzero = 0
        self.rho_saturated = 0
        self.stations = 0

    def add_fit(self, result, refs):
        self.seeds += 1
        if result.track is not None:
            self.tracks += 1
        found = 0
        for s, trace in enumerate(result.stations):
            self.stations += 1
            self.mantissas.add(mantissa(trace["gains"]["Sp"]))
            self.mantissas.add(mantissa(trace["gains"]["St"]))
            if trace["gains"]["c"] != 0:
                self.c_nonzero += 1
            if trace["gains"]["rho"] == km.S18_MAX:
                self.rho_saturated += 1
            chosen = 16 | trace["best"][1] if trace["best"] else 0
            if chosen:
                found += 1
            if refs is not None and refs[s]:
                self.truth_stations += 1
                if chosen == refs[s]:
                    self.truth_found += 1
        self.n_hits[found] += 1


TOTALS = Statistics()


def hexline(value, digits):
    if value < 0 or value >> (4 * digits):
        raise ValueError("value does not fit in %d digits" % digits)
    return "%0*x\n" % (digits, value)


def write_file(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.writelines(lines)


# TILE CASES

class TileCase:
    def __init__(self, name):
        self.name = name
        self.slots = []           # (seed valid, seed word, hits[3][16], truth refs or None)
        self.writes = []          # (slot, address, data)
        self.stats = Statistics()
        self.physical = True

    def add_slot(self, valid, word, hits, refs=None):
        self.slots.append((valid, word, hits, refs))

    def write(self, slot, address, data):
        self.writes.append((slot, address, km.unsigned(data, 32)))

    def finish(self, root):
        tile = km.Tile()
        expect = []
        pending = sorted(self.writes, key=lambda w: w[0])
        for number, (valid, word, hits, refs) in enumerate(self.slots):
            while pending and pending[0][0] <= number:
                _, address, data = pending.pop(0)
                tile.write(address, data)
            result = tile.take_seed(valid, word, hits)
            if valid:
                self.stats.add_fit(result, refs)
                if self.physical:
                    TOTALS.add_fit(result, refs)
            track = result.track
            expect.append(hexline(((1 << 107) | track) if track is not None else 0, 27))
        if pending:
            raise ValueError("writes after the last slot")

        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        slot_lines = []
        for valid, word, hits, _ in self.slots:
            value = (valid << 28) | word
            for s in range(km.NUM_STATIONS):
                for hit_valid, hit_word in hits[s]:
                    value = (value << 33) | (hit_valid << 32) | hit_word
            slot_lines.append(hexline(value, 404))
        write_file(folder, "tile_slots.hex", slot_lines)
        write_file(folder, "tile_writes.hex",
                   [hexline((slot << 41) | (address << 32) | data, 15)
                    for slot, address, data in self.writes])
        write_file(folder, "tile_expect.hex", expect)
        write_file(folder, "tile_count.hex",
                   [hexline(len(self.slots), 8), hexline(len(self.writes), 8),
                    hexline(tile.counters["window_hits"], 8)])
        return folder


def tile_hits_from_crossing(rng, crossing, holes=0.0):
    hits = []
    for s in range(km.NUM_STATIONS):
        station = []
        for stream in (s, s + 3):
            words = crossing.streams[stream][:8]
            for position in range(8):
                if position < len(words) and rng.random() >= holes:
                    station.append((1, words[position]))
                else:
                    station.append((0, rng.getrandbits(32) if rng.random() < 0.5 else 0))
        hits.append(station)
    return hits


def station_list(crossing, s):
    own = crossing.streams[s][:8]
    neighbour = crossing.streams[s + 3][:8]
    return ([(1, w) for w in own] + [(0, 0)] * (8 - len(own))
            + [(1, w) for w in neighbour] + [(0, 0)] * (8 - len(neighbour)))


# BLOCK CASES

def table_loads(requests, tiles=range(km.NUM_TILES)):
    for tile in tiles:
        for s in range(km.NUM_STATIONS):
            requests.append((0, km.ring_word(0, tile + 1, 0x061 + 2 * s, VT_LOAD)))
            for bin in range(4):
                requests.append((0, km.ring_word(0, tile + 1, 8 * s + 2 * bin, WIN_P_LOAD[s])))


def varied_loads(rng, requests):
    """Variances and position and time process noise of each tile, station and bin, spread
    so that the reciprocal inputs of the eight tiles cover every mantissa."""
    for tile in range(km.NUM_TILES):
        for s in range(km.NUM_STATIONS):
            requests.append((0, km.ring_word(0, tile + 1, 0x060 + 2 * s, rng.randint(0, 6000))))
            requests.append((0, km.ring_word(0, tile + 1, 0x061 + 2 * s, rng.randint(100, 700))))
            for bin in range(4):
                requests.append((0, km.ring_word(0, tile + 1, 0x021 + 16 * s + 4 * bin, rng.randint(0, 3000))))
                requests.append((0, km.ring_word(0, tile + 1, 0x023 + 16 * s + 4 * bin, rng.randint(0, 6000))))


# Table values of the extreme tiles, negative ones included
EXTREMES = {
    "win_p": (1024, 2047, 4095),
    "win_t": (64, 200, 2047, 4095),
    "noise": (-131072, -100000, -4000, -64, 0, 64, 4000, 100000, 131071),
    "vp": (-131072, -20000, -6000, -300, 0, 256, 20000, 131071),
    "vt": (-131072, -20000, -300, -64, 0, 1, 256, 131071),
}


def extreme_loads(rng, requests, tile):
    """Every table of one tile from the extreme values. The time windows of bins 1 and 2
    stay at their reset value for the ring node check of the normal test."""
    node = tile + 1
    for s in range(km.NUM_STATIONS):
        requests.append((0, km.ring_word(0, node, 0x060 + 2 * s, rng.choice(EXTREMES["vp"]))))
        requests.append((0, km.ring_word(0, node, 0x061 + 2 * s, rng.choice(EXTREMES["vt"]))))
        for bin in range(4):
            requests.append((0, km.ring_word(0, node, 8 * s + 2 * bin, rng.choice(EXTREMES["win_p"]))))
            if bin in (0, 3):
                requests.append((0, km.ring_word(0, node, 8 * s + 2 * bin + 1, rng.choice(EXTREMES["win_t"]))))
            for term in range(4):
                requests.append((0, km.ring_word(0, node, 0x020 + 16 * s + 4 * bin + term,
                                                 rng.choice(EXTREMES["noise"]))))


def saturating_loads(requests, tile):
    """Full-scale position process noise at station 1 and a window that takes no hit there,
    so that the station 2 prediction of p starts from a saturated P_pp and its first sum
    passes the upper clamp."""
    for bin in range(4):
        requests.append((0, km.ring_word(0, tile + 1, 0x021 + 4 * bin, km.S18_MAX)))
        requests.append((0, km.ring_word(0, tile + 1, 2 * bin, 0)))


def tile_loads(case):
    for s in range(km.NUM_STATIONS):
        case.write(0, 0x061 + 2 * s, VT_LOAD)
        for bin in range(4):
            case.write(0, 8 * s + 2 * bin, WIN_P_LOAD[s])


def loaded_snapshot(bin):
    tile = km.Tile()
    for s in range(km.NUM_STATIONS):
        tile.write(0x061 + 2 * s, VT_LOAD)
        for b in range(4):
            tile.write(8 * s + 2 * b, WIN_P_LOAD[s])
    return tile.snapshot(bin)


ALL_TOP_COUNTERS = sorted(km.TOP_COUNTERS)


def minimum_write(word):
    w = km.ring_fields(word)
    return w["op"] == 0 and w["node"] == 0 and w["address"] == km.MINIMUM_ADDRESS


class BlockCase:
    def __init__(self, name, rng, a_value=2, first_bx=0, minimum=None):
        self.name = name
        self.rng = rng
        self.a_value = a_value
        self.first_bx = first_bx
        self.lines = []
        self.requests = []
        self.bx_changes = {}
        self.garbage = False
        self.seed_truth = {}      # (frame, tile) -> truth refs
        self.last_seed_frame = 0
        self.stats = Statistics()
        self.top_counter_reads = ALL_TOP_COUNTERS
        self.tile_counter_reads = True
        self.unfenced = {}        # request cycle -> the latest cycle at which the request may land
        self.either = set()       # cycles of writes of the minimum that may land on either side of a judging cycle
        self.free = set()         # cycles of requests that change nothing and need no quiet window
        self.quality = minimum is not None
        self.requests.append((0, km.ring_word(0, 0, 0x000, a_value)))
        if self.quality:
            self.requests.append((0, km.ring_word(0, 0, km.MINIMUM_ADDRESS, minimum)))
        table_loads(self.requests)
        self.requests.append((0, km.ring_word(1, 0, 0x000, 0)))
        self.requests.append((0, km.ring_word(1, 1, 0x061, 0)))
        self.requests.append((0, km.ring_word(1, 8, 0x010, 0)))
        if self.quality:
            self.requests.append((0, km.ring_word(1, 0, km.MINIMUM_ADDRESS, 0)))

    def vary_tables(self, extreme_tiles=()):
        # own random stream, so that the traffic of the case stays as it was
        rng = random.Random(zlib.crc32(("tables " + self.name).encode()))
        varied_loads(rng, self.requests)
        for tile in extreme_tiles:
            extreme_loads(rng, self.requests, tile)

    def line(self, cycle):
        while len(self.lines) <= cycle:
            self.lines.append(km.StimLine())
        return self.lines[cycle]

    def frame_start(self, frame):
        return self.first_bx + FRAME * frame

    def place_hits(self, crossing_number, crossing, cycles=None):
        start = self.frame_start(crossing_number)
        for stream, words in enumerate(crossing.streams):
            if cycles is None:
                offsets = sorted(self.rng.sample(range(FRAME), len(words)))
            else:
                offsets = cycles[stream]
            for offset, word in zip(offsets, words):
                line = self.line(start + offset)
                hits = list(line.hits)
                if hits[stream][0]:
                    raise ValueError("two hits in one cycle on stream %d" % stream)
                hits[stream] = (1, word)
                line.hits = hits

    def place_seeds(self, frame, seeds, crossing=None):
        """seeds: list of (tile, word, track number or None)."""
        start = self.frame_start(frame)
        self.line(start + 3)
        for tile, word, number in seeds:
            lane, slot = divmod(tile, 4)
            line = self.line(start + slot)
            if line.seeds[lane][0]:
                raise ValueError("slot used twice")
            pair = list(line.seeds)
            pair[lane] = (1, word)
            line.seeds = pair
            refs = None
            if crossing is not None and number is not None:
                refs = [truth_ref(crossing, number, s) for s in range(km.NUM_STATIONS)]
            self.seed_truth[(frame, tile)] = refs
        self.last_seed_frame = max(self.last_seed_frame, frame)

    def request(self, cycle, word):
        self.requests.append((cycle, word))

    def counter_reads(self, cycle):
        for address in self.top_counter_reads:
            self.request(cycle, km.ring_word(1, 0, address, 0))
        if self.quality:
            self.request(cycle, km.ring_word(1, 0, km.BELOW_ADDRESS, 0))
            self.request(cycle, km.ring_word(1, 0, km.MINIMUM_ADDRESS, 0))
        if self.tile_counter_reads:
            for tile in range(km.NUM_TILES):
                for address in sorted(km.TILE_COUNTERS):
                    self.request(cycle, km.ring_word(1, tile + 1, address, 0))

    def finish(self, root):
        read_cycle = self.frame_start(self.last_seed_frame) + 400
        self.counter_reads(read_cycle)
        late = sum(1 for cycle, _ in self.requests if cycle > 0)
        end = read_cycle + 20 * late + 1000
        end = self.frame_start((end - self.first_bx) // FRAME + 1)
        self.line(end - 1)
        for cycle in range(self.first_bx, len(self.lines)):
            self.lines[cycle].bx_start = 1 if (cycle - self.first_bx) % FRAME == 0 else 0
        for cycle, value in self.bx_changes.items():
            self.line(cycle).bx_start = value
        if self.garbage:
            for line in self.lines:
                line.hits = [(v, d) if v or self.rng.random() < 0.7 else (0, self.rng.getrandbits(32))
                             for v, d in line.hits]
                line.seeds = [(v, d) if v or self.rng.random() < 0.7 else (0, self.rng.getrandbits(28))
                              for v, d in line.seeds]

        if any(self.requests[n][0] > self.requests[n + 1][0] for n in range(len(self.requests) - 1)):
            raise ValueError("%s: ring requests out of cycle order" % self.name)
        block = km.Block()
        unfenced = set(self.unfenced) | set(self.either) | self.free
        if self.either:
            moved, exempt = self.either_landing(0)
            responses = block.run(self.lines, moved, unfenced | exempt)
        else:
            responses = block.run(self.lines, self.requests, unfenced)
        if self.unfenced:
            # the bridge's delay must not matter: the same result with the request landing late
            late = km.Block()
            moved = sorted(((self.unfenced.get(cycle, cycle), word) for cycle, word in self.requests),
                           key=lambda request: request[0])
            late_responses = late.run(self.lines, moved, set(self.unfenced.values()))
            if (late_responses != responses or late.counters != block.counters
                    or [(t.frame_cycle, t.rank, t.track) for t in late.tracks]
                    != [(t.frame_cycle, t.rank, t.track) for t in block.tracks]):
                raise ValueError("%s: an unfenced request changes the result with its landing frame"
                                 % self.name)
        for frame, info in sorted(block.frame_results.items()):
            for tile, result in enumerate(info["results"]):
                if info["slots"][tile][0]:
                    refs = self.seed_truth.get((frame, tile))
                    self.stats.add_fit(result, refs)
                    TOTALS.add_fit(result, refs)
            self.stats.removed += info["removed"]
            self.stats.sent += len(info["sent"])
        self.block = block

        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        stim = []
        for line in self.lines:
            value = line.bx_start
            for valid, word in reversed(line.seeds):
                value = (value << 29) | (valid << 28) | word
            for stream in (5, 4, 3, 2, 1, 0):
                valid, word = line.hits[stream]
                value = (value << 33) | (valid << 32) | word
            stim.append(hexline(value, 65))
        write_file(folder, "top_stim.hex", stim)
        write_file(folder, "top_ring.hex",
                   [hexline((cycle << 48) | word, 20) for cycle, word in self.requests])
        write_file(folder, "top_ring_expect.hex", [hexline(word, 12) for word in responses])
        tracks = [(t.frame_cycle, t.rank, t.track) for t in block.tracks]
        if self.either:
            tracks, either_lines = self.either_expectations(block, responses, unfenced)
            if either_lines:
                write_file(folder, "top_either.hex", either_lines)
        write_file(folder, "top_expect.hex",
                   [hexline((frame_cycle << 111) | (rank << 107) | track, 36)
                    for frame_cycle, rank, track in tracks])
        write_file(folder, "top_count.hex",
                   [hexline(len(self.lines), 8), hexline(len(tracks), 8),
                    hexline(len(self.requests), 8)])
        self.responses = responses
        return folder


    def either_landing(self, which):
        """The requests with those in either moved to their earliest (0) or latest (1) answer
        by node 0. A later request in the ring's queue moves along with them, which only
        requests in free may do. Returns the requests and the cycles that they moved to."""
        moved = []
        exempt = set()
        latest_issue = -RING_CYCLES
        for cycle, word in self.requests:
            if cycle in self.either and minimum_write(word):
                if latest_issue > cycle:
                    raise ValueError("%s: the write of the minimum at cycle %d may wait in the ring's queue"
                                     % (self.name, cycle))
                moved_cycle = cycle + ANSWER_AFTER_GATE[which]
                exempt.add(moved_cycle)
            else:
                moved_cycle = max(cycle, moved[-1][0] if moved else 0)
                if moved_cycle != cycle:
                    if cycle not in self.free:
                        raise ValueError("%s: a write of the minimum delays the request at cycle %d"
                                         % (self.name, cycle))
                    exempt.add(moved_cycle)
            if cycle > 0:
                latest_issue = max(cycle, latest_issue) + RING_CYCLES
            moved.append((moved_cycle, word))
        return moved, exempt

    def either_expectations(self, block, responses, unfenced):
        """The model runs once with every write in either answered as early as the ring allows
        and once as late. A seed frame judged between the two answers of a write may send
        either result, and no other frame may change. Each such frame then expects its tracks
        with the new minimum, followed by those with the old one."""
        moved, exempt = self.either_landing(1)
        old = km.Block()
        old_responses = old.run(self.lines, moved, unfenced | exempt)

        def by_frame(source):
            frames = {}
            for t in source.tracks:
                frames.setdefault(t.frame_cycle, []).append((t.frame_cycle, t.rank, t.track))
            return frames

        new_frames = by_frame(block)
        old_frames = by_frame(old)
        either_frames = {}
        for cycle in sorted(self.either):
            judged = [frame for frame in block.frame_results
                      if cycle + ANSWER_AFTER_GATE[0] < self.frame_start(frame) + km.JUDGE_CYCLE
                      <= cycle + ANSWER_AFTER_GATE[1]]
            if len(judged) > 1:
                raise ValueError("%s: the write at cycle %d may reach one of several frames" % (self.name, cycle))
            frame_cycle = self.frame_start(judged[0]) if judged else None
            if judged and new_frames.get(frame_cycle, []) != old_frames.get(frame_cycle, []):
                either_frames[frame_cycle] = (cycle, judged[0])
        for frame_cycle in sorted(set(new_frames) | set(old_frames)):
            if frame_cycle not in either_frames and new_frames.get(frame_cycle, []) != old_frames.get(frame_cycle, []):
                raise ValueError("%s: the seed frame at cycle %d changes with the landing of a write"
                                 % (self.name, frame_cycle))
        counters = {0x023: "duplicates_removed", 0x024: "tracks_sent", km.BELOW_ADDRESS: km.BELOW_COUNTER}
        for (cycle, word), new_word, old_word in zip(self.requests, responses, old_responses):
            w = km.ring_fields(word)
            if new_word != old_word and not (w["op"] == 1 and w["node"] == 0 and w["address"] in counters):
                raise ValueError("%s: the response to %012x changes with the landing of a write"
                                 % (self.name, word))

        tracks = []
        first_line = {}
        for frame_cycle in sorted(set(new_frames) | set(old_frames)):
            first_line[frame_cycle] = len(tracks)
            tracks += new_frames.get(frame_cycle, [])
            if frame_cycle in either_frames:
                tracks += old_frames.get(frame_cycle, [])
        lines = []
        for frame_cycle, (cycle, frame) in sorted(either_frames.items()):
            line = next(n for n, (c, word) in enumerate(self.requests) if c == cycle and minimum_write(word))
            new_info = block.frame_results[frame]
            old_info = old.frame_results[frame]
            value = ((line << 80) | (frame_cycle << 48) | (first_line[frame_cycle] << 32)
                     | (len(new_info["sent"]) << 28) | (len(old_info["sent"]) << 24)
                     | (new_info["removed"] << 20) | (old_info["removed"] << 16)
                     | (new_info["below"] << 12) | (old_info["below"] << 8))
            lines.append(hexline(value, 24))
        print("%-16s %d writes of the minimum near a judging cycle, %d of them may reach either frame"
              % (self.name, len(self.either), len(lines)))
        return tracks, lines


def random_crossing(rng, tracks=8, hits=(8, 8), extra=0):
    return fill_crossing(rng, [make_truth(rng) for _ in range(tracks)], hits, extra)


def seeds_for_tiles(rng, crossing, tiles):
    seeds = crossing_seeds(rng, crossing, len(tiles))
    return [(tile, word, number) for tile, (number, word) in zip(tiles, seeds)]


# CASES: WORKLOAD AND SLOTS

def case_workload(rng):
    case = BlockCase("workload", rng, a_value=2)
    case.garbage = True
    case.vary_tables()
    crossings = 200
    for n in range(crossings):
        crossing = random_crossing(rng, 8, (8, 8))
        case.place_hits(n, crossing)
        tiles = list(range(8))
        rng.shuffle(tiles)
        case.place_seeds(n + 2, seeds_for_tiles(rng, crossing, tiles), crossing)
    return case


def case_slots(rng):
    case = BlockCase("slots", rng, a_value=2)
    saturating_loads(case.requests, 7)
    for n in range(64):
        crossing = random_crossing(rng, 1, (2, 6))
        case.place_hits(n, crossing)
        case.place_seeds(n + 2, seeds_for_tiles(rng, crossing, [n % 8]), crossing)
    return case


def case_seed_delay_28(rng):
    case = BlockCase("seed_delay_28", rng, a_value=28)
    case.vary_tables()
    for n in range(120):
        crossing = random_crossing(rng, 8, (8, 8))
        case.place_hits(n, crossing)
        if n + 28 < 140:
            tiles = list(range(8))
            case.place_seeds(n + 28, seeds_for_tiles(rng, crossing, tiles), crossing)
    for n in range(120, 140):
        case.place_hits(n, random_crossing(rng, 8, (8, 8)))
    return case


def case_seed_patterns(rng):
    case = BlockCase("seed_patterns", rng, a_value=2)
    case.garbage = True
    case.vary_tables()
    patterns = list(range(1, 256))
    rng.shuffle(patterns)
    patterns = [0, 0x1F, 0] + patterns + [0xFF, 0x80, 0x01]
    for n, pattern in enumerate(patterns):
        crossing = random_crossing(rng, max(1, bin(pattern).count("1")), (4, 8))
        case.place_hits(n, crossing)
        tiles = [t for t in range(8) if pattern >> t & 1]
        case.place_seeds(n + 2, seeds_for_tiles(rng, crossing, tiles), crossing)
    case.patterns = patterns
    return case


# CASES: HIT TIMING

def case_hit_burst(rng):
    case = BlockCase("hit_burst", rng, a_value=2)
    case.vary_tables(extreme_tiles=(2,))
    crossings = 72
    for n in range(crossings):
        crossing = random_crossing(rng, 8, (8, 8))
        # Bursts of eight in eight cycles sweep every offset of the frame, and
        # odd crossings end at cycle 24 so that the next burst runs on across bx_start.
        cycles = []
        for stream in range(6):
            if n % 2:
                start = FRAME - 8
            elif n % 4 == 0:
                start = 0
            else:
                start = (n // 4 + 3 * stream) % (FRAME - 7)
            cycles.append(list(range(start, start + len(crossing.streams[stream]))))
        case.place_hits(n, crossing, cycles)
        case.place_seeds(n + 2, seeds_for_tiles(rng, crossing, list(range(8))), crossing)
    return case


def case_extra_hits(rng):
    case = BlockCase("extra_hits", rng, a_value=2)
    case.vary_tables(extreme_tiles=(5,))
    for n in range(48):
        crossing = random_crossing(rng, 8, (8, 8), extra=rng.choice((0, 1, 2, 4)))
        case.place_hits(n, crossing)
        seeds = seeds_for_tiles(rng, crossing, list(range(8)))
        if n % 6 == 1:
            # a bend of -1024 has magnitude 1024 and curvature bin 3
            tile, word, number = seeds[n % 8]
            pos, _, quality = km.seed_fields(word)
            seeds[n % 8] = (tile, km.make_seed(pos, -1024, quality), number)
        case.place_seeds(n + 2, seeds, crossing)
    return case


def case_bx_start(rng):
    case = BlockCase("bx_start", rng, a_value=2, first_bx=37)
    case.vary_tables()
    # The rule for traffic ahead of the first bx_start is left out of the counter reads.
    case.top_counter_reads = [0x022, 0x023, 0x024]
    for cycle in range(0, 37, 3):
        line = case.line(cycle)
        line.hits = [(1, rng.getrandbits(32))] * 6
        line.seeds = [(1, rng.getrandbits(28)), (1, rng.getrandbits(28))]
    for n in range(60):
        crossing = random_crossing(rng, 4, (4, 8))
        case.place_hits(n, crossing)
        tiles = rng.sample(range(8), 4)
        case.place_seeds(n + 2, seeds_for_tiles(rng, crossing, tiles), crossing)
    start = case.frame_start
    case.bx_changes = {
        start(10): 0,                      # missing
        start(20) - 1: 1, start(20): 0,    # early by one cycle
        start(30): 0, start(30) + 1: 1,    # late by one cycle
        start(40) + 12: 1,                 # extra pulse
        start(45) + 1: 1,                  # double pulse
        start(50) + 24: 1, start(51): 0, start(52): 0, start(53) + 5: 1,
    }
    case.expected_mismatches = 1 + 2 + 2 + 1 + 1 + 4
    return case


# CASES: RING UNDER TRAFFIC

def case_table_writes(rng):
    case = BlockCase("table_writes", rng, a_value=2)
    start = case.frame_start
    quiet = []

    def window(cycle):
        first = (cycle - km.QUIET_BEFORE - case.first_bx) // FRAME
        last = (cycle + km.QUIET_AFTER - case.first_bx) // FRAME + 1
        quiet.append((first, last))

    event_frames = (30, 70, 110, 150)
    events = {}
    events[event_frames[0]] = [
        km.ring_word(0, 4, 0x000 + 2 * 0, 160),          # tile 3 win_p station 1 bin 0
        km.ring_word(0, 4, 0x002, 160),
        km.ring_word(0, 6, 0x063, 900),                  # tile 5 Vt station 2
        km.ring_word(0, 2, 0x025, 4000),                 # tile 1 Qn_pp station 1 bin 1
        km.ring_word(1, 4, 0x000, 0),
        km.ring_word(1, 6, 0x063, 0),
    ]
    events[event_frames[1]] = [
        km.ring_word(0, 0, 0x000, 5),
        km.ring_word(0, 0, 0x000, 0),                    # out of range
        km.ring_word(0, 0, 0x000, 29),                   # out of range
        km.ring_word(1, 0, 0x000, 0),
    ]
    events[event_frames[2]] = [
        km.ring_word(0, 0, 0x024, 7),                    # read-only counter
        km.ring_word(0, 3, 0x081, 7),                    # read-only tile counter
        km.ring_word(0, 3, 0x070, 7),                    # unmapped
        km.ring_word(0, 0, 0x100, 7),                    # unmapped
        km.ring_word(1, 12, 0x000, 0),                   # no such node
        km.ring_word(0, 8, 0x02F, -5),                   # tile 7 Qn_vv station 1 bin 3
        km.ring_word(1, 8, 0x02F, 0),
        km.ring_word(0, 8, 0x017, 40),                   # tile 7 win_t station 3 bin 3
        km.ring_word(1, 8, 0x017, 0),
    ]
    events[event_frames[3]] = [
        km.ring_word(0, 0, 0x000, 1),
        km.ring_word(1, 0, 0x000, 0),
        km.ring_word(0, 1, 0x010, 8),                    # tile 0 win_p station 3 bin 0
    ]
    a_after = {event_frames[1]: 5, event_frames[3]: 1}
    for frame, words in events.items():
        cycle = start(frame) + 7
        for word in words:
            case.request(cycle, word)
        window(cycle)

    # A rises from 1 to 2 under seeds, so that two seed frames read one crossing. The
    # crossing of the write's frame repeats the one before it, so the tracks are the same
    # whichever frame the write reaches. Its own station 1 hits, and those of the next
    # crossing, arrive in a burst that waits out the station 1 read window of the buffer.
    double = 175
    burst = 14
    cycle = start(double) + 7
    case.request(cycle, km.ring_word(0, 0, 0x000, 2))
    case.unfenced[cycle] = start(double + 1) + 10
    a_after[double + 1] = 2

    frames = 190
    crossings = {}
    for n in range(frames):
        crossing = random_crossing(rng, 8, (8, 8))
        if n == double:
            crossing = crossings[n - 1]   # drawn all the same, so that later crossings keep their hits
        crossings[n] = crossing
        if n in (double, double + 1):
            cycles = [sorted(rng.sample(range(FRAME), len(words))) for words in crossing.streams]
            cycles[0] = list(range(burst, burst + len(crossing.streams[0])))
            case.place_hits(n, crossing, cycles)
        else:
            case.place_hits(n, crossing)
    a_value = 2
    for f in range(frames):
        if f in a_after:
            a_value = a_after[f]
        if any(first <= f <= last for first, last in quiet):
            continue
        n = f - a_value
        if n < 0 or n >= frames:
            continue
        tiles = rng.sample(range(8), rng.randint(4, 8))
        case.place_seeds(f, seeds_for_tiles(rng, crossings[n], tiles), crossings[n])
    return case


# CASES: MINIMUM TRACK QUALITY

# With the ring idle, the ring_clk edge that issues a request comes at most one ring cycle
# after its gate, the bridge takes it one ring cycle later, and node 0 answers it in the
# fifth or sixth clk cycle after that edge (ring cycle of 20.04 clk cycles).
RING_CYCLES = 20.05
ANSWER_AFTER_GATE = (25, 46)


def duplicate_seeds(rng, crossing, tiles, duplicates=0.4):
    seeds = crossing_seeds(rng, crossing, len(tiles), duplicates)
    return [(tile, word, number) for tile, (number, word) in zip(tiles, seeds)]


def case_quality_cut(rng):
    # Fewer muons than seeds, so that tracks below the minimum share hits with better ones.
    case = BlockCase("quality_cut", rng, a_value=2, minimum=254)
    case.vary_tables()
    for n in range(120):
        crossing = random_crossing(rng, rng.randint(3, 8), (6, 8))
        case.place_hits(n, crossing)
        tiles = list(range(8))
        rng.shuffle(tiles)
        case.place_seeds(n + 2, duplicate_seeds(rng, crossing, tiles), crossing)
    return case


def case_quality_all(rng):
    # Seeds whose track would reach quality 255 are drawn again, so the minimum of 255 is
    # above every track.
    case = BlockCase("quality_all", rng, a_value=2, minimum=255)
    for n in range(40):
        crossing = random_crossing(rng, 8, (8, 8))
        hits = [station_list(crossing, s) for s in range(km.NUM_STATIONS)]
        case.place_hits(n, crossing)
        seeds = []
        for tile, word, number in duplicate_seeds(rng, crossing, list(range(8))):
            for _ in range(50):
                result = km.fit_seed(1, word, loaded_snapshot(km.curvature_bin(word)), hits)
                if result.track is None or km.field(result.track, 99, 8) < 255:
                    seeds.append((tile, word, number))
                    break
                word = seed_word(rng, crossing.tracks[number])
        case.place_seeds(n + 2, seeds, crossing)
    return case


def case_quality_window(rng):
    # Every frame has seeds, and seven frames in eight get a write of the minimum whose gate
    # offset sweeps up and down the range, so that the ring edges meet the window of either
    # landing at least three times whatever the ring clock's phase. The write before each
    # eighth frame is read back. The values swing between high and low, and the seeds of each
    # frame near a write are drawn until the two minimums send different tracks.
    case = BlockCase("quality_window", rng, a_value=2, minimum=0)
    frames = 200
    high = (255, 254)
    low = (0, 192, 250, 0)
    offsets = list(range(33, 59)) + list(range(57, 33, -1))
    minimums = {}
    value = 0
    k = 0
    for frame in range(6, frames - 4):
        if frame % 8 == 7:
            continue
        previous = value
        value = high[k // 2 % len(high)] if k % 2 == 0 else low[k // 2 % len(low)]
        cycle = case.frame_start(frame) + offsets[k % len(offsets)]
        case.request(cycle, km.ring_word(0, 0, km.MINIMUM_ADDRESS, value))
        case.either.add(cycle)
        if frame % 8 == 6:
            case.request(cycle, km.ring_word(1, 0, km.MINIMUM_ADDRESS, 0))
            case.free.add(cycle)
        minimums[frame] = (value, previous)
        k += 1

    def tells_apart(crossing, seeds, values):
        hits = [station_list(crossing, s) for s in range(km.NUM_STATIONS)]
        candidates = []
        for tile, word, _ in seeds:
            track = km.fit_seed(1, word, loaded_snapshot(km.curvature_bin(word)), hits).track
            if track is not None:
                candidates.append((tile, track))
        return km.judge(candidates, values[0])[0] != km.judge(candidates, values[1])[0]

    for n in range(frames):
        crossing = random_crossing(rng, 8, (8, 8))
        case.place_hits(n, crossing)
        tiles = rng.sample(range(8), rng.randint(3, 8))
        seeds = seeds_for_tiles(rng, crossing, tiles)
        if n + 2 in minimums:
            for _ in range(200):
                if tells_apart(crossing, seeds, minimums[n + 2]):
                    break
                seeds = seeds_for_tiles(rng, crossing, rng.sample(range(8), rng.randint(3, 8)))
            else:
                raise SystemExit("quality_window: no seeds tell the minimums apart in frame %d" % (n + 2))
        case.place_seeds(n + 2, seeds, crossing)
    return case


def case_quality_registers(rng):
    case = BlockCase("quality_registers", rng, a_value=2, minimum=253)
    start = case.frame_start
    events = {
        20: [km.ring_word(0, 0, km.MINIMUM_ADDRESS, 256),          # out of range
             km.ring_word(0, 0, km.MINIMUM_ADDRESS, 0xFFFFFFFF),   # out of range
             km.ring_word(1, 0, km.MINIMUM_ADDRESS, 0),
             km.ring_word(0, 0, km.BELOW_ADDRESS, 7),              # read-only counter
             km.ring_word(1, 0, 0x100, 0)],                        # unmapped
        45: [km.ring_word(0, 0, km.MINIMUM_ADDRESS, 192),
             km.ring_word(1, 0, km.MINIMUM_ADDRESS, 0),
             km.ring_word(0, 3, 0x001, 20),                        # tile 2 win_t station 1 bin 0
             km.ring_word(1, 3, 0x001, 0),
             km.ring_word(0, 5, 0x025, 3000),                      # tile 4 Qn_pp station 1 bin 1
             km.ring_word(1, 5, 0x025, 0),
             km.ring_word(1, 8, 0x001, 0),
             km.ring_word(1, 8, 0x025, 0)],
        70: [km.ring_word(0, 0, km.MINIMUM_ADDRESS, 255),
             km.ring_word(1, 0, km.MINIMUM_ADDRESS, 0)],
        95: [km.ring_word(0, 0, km.MINIMUM_ADDRESS, 0),
             km.ring_word(1, 0, km.MINIMUM_ADDRESS, 0)],
        # counters in a pause of the traffic, then a new minimum
        125: [km.ring_word(1, 0, km.BELOW_ADDRESS, 0),
              km.ring_word(1, 0, 0x023, 0),
              km.ring_word(1, 0, 0x024, 0),
              km.ring_word(0, 0, km.MINIMUM_ADDRESS, 254),
              km.ring_word(1, 0, km.MINIMUM_ADDRESS, 0)],
    }
    pause = range(110, 130)
    quiet = []
    for frame, words in events.items():
        cycle = start(frame) + 7
        for word in words:
            case.request(cycle, word)
        quiet.append(((cycle - km.QUIET_BEFORE - case.first_bx) // FRAME,
                      (cycle + km.QUIET_AFTER - case.first_bx) // FRAME + 1))
    frames = 160
    for n in range(frames):
        if n in pause:
            continue
        crossing = random_crossing(rng, rng.randint(4, 8), (6, 8))
        case.place_hits(n, crossing)
        f = n + 2
        if f >= frames or f in pause or any(first <= f <= last for first, last in quiet):
            continue
        case.place_seeds(f, duplicate_seeds(rng, crossing, rng.sample(range(8), rng.randint(4, 8))), crossing)
    return case


def case_quality_workload(rng):
    case = BlockCase("quality_workload", rng, a_value=2, minimum=255)
    case.garbage = True
    case.vary_tables()
    for n in range(200):
        crossing = random_crossing(rng, 8, (8, 8))
        case.place_hits(n, crossing)
        tiles = list(range(8))
        rng.shuffle(tiles)
        case.place_seeds(n + 2, seeds_for_tiles(rng, crossing, tiles), crossing)
    return case


def quality_coverage(block):
    """Tracks below the minimum, those of them that share a hit with a passing track, and
    the seed frames that send some tracks and drop others."""
    below = shared = partial = 0
    for info in block.frame_results.values():
        passing = [t for _, t in info["candidates"] if km.field(t, 99, 8) >= info["minimum"]]
        dropped = [t for _, t in info["candidates"] if km.field(t, 99, 8) < info["minimum"]]
        below += len(dropped)
        shared += sum(1 for t in dropped if any(km.shares_hit(t, p) for p in passing))
        partial += 1 if dropped and info["sent"] else 0
    return below, shared, partial


# CASES: CONSTRUCTED HITS

def prediction(x, matrix, snapshot, s):
    win_p, win_t, noise, vp, vt = snapshot[s]
    x_pred, p_pred = km.predict(x, matrix, noise)
    gains = km.update(p_pred, vp, vt, x_pred)
    gains["P1"] = p_pred
    return x_pred, gains, win_p, win_t


def hit_at(rp, rt, x_pred, gains):
    """Hit word whose residuals are close to (rp, rt); returns the word and its exact residuals."""
    pos = clamp(round((x_pred[km.P] + rp) / 16), -4096, 4095)
    time = clamp(round((gains["tpred"] + rt) / 4), -32, 31)
    word = km.make_hit(pos, 0, time, 0)
    return word, km.residuals(word, x_pred, gains)


def window16_station(rng, x_pred, gains, win_p, win_t):
    best = None
    while best is None:
        word, (rp, rt) = hit_at(rng.uniform(-0.3, 0.3) * win_p, rng.uniform(-0.2, 0.2) * win_t,
                                x_pred, gains)
        if km.in_window(rp, rt, win_p, win_t):
            best = (word, km.score(rp, rt, gains))
    others = []
    while len(others) < 15:
        word, (rp, rt) = hit_at(rng.uniform(-1, 1) * win_p, rng.uniform(-1, 1) * win_t,
                                x_pred, gains)
        if km.in_window(rp, rt, win_p, win_t) and km.score(rp, rt, gains) > best[1]:
            others.append(word)
    station = [(1, w) for w in others] + [(1, best[0])]
    chosen, count = km.choose_hit(station, x_pred, gains, win_p, win_t)
    assert chosen[1] == 15 and count == 16
    return station, chosen


def window16_seed(rng):
    truth = make_truth(rng)
    word = seed_word(rng, truth)
    snapshot = loaded_snapshot(km.curvature_bin(word))
    x, matrix = km.seed_start(word)
    hits = []
    for s in range(km.NUM_STATIONS):
        x_pred, gains, win_p, win_t = prediction(x, matrix, snapshot, s)
        station, (value, ref, rp, rt) = window16_station(rng, x_pred, gains, win_p, win_t)
        hits.append(station)
        x = km.update_state(x_pred, gains, rp, rt)
        matrix = gains["P3"]
    return word, hits


def crossing_from_station_lists(hits):
    crossing = Crossing()
    for s in range(km.NUM_STATIONS):
        crossing.streams[s] = [w for v, w in hits[s][:8] if v]
        crossing.streams[s + 3] = [w for v, w in hits[s][8:] if v]
    return crossing


def case_window16(rng):
    case = BlockCase("window16", rng, a_value=2)
    for n in range(24):
        word, hits = window16_seed(rng)
        crossing = crossing_from_station_lists(hits)
        case.place_hits(n, crossing)
        case.place_seeds(n + 2, [((n * 3) % 8, word, None)])
        case.seed_truth[(n + 2, (n * 3) % 8)] = [31, 31, 31]
    return case


def time_weight_station(rng, x_pred, gains, win_p, win_t):
    """Two hits in the window: the one nearer in position comes first and loses on time."""
    while True:
        near, (rp_a, rt_a) = hit_at(rng.uniform(-40, 40), rng.choice((-1, 1)) * rng.uniform(12, 40),
                                    x_pred, gains)
        far, (rp_b, rt_b) = hit_at(rng.choice((-1, 1)) * rng.uniform(48, 300), rng.uniform(-3, 3),
                                   x_pred, gains)
        if not (km.in_window(rp_a, rt_a, win_p, win_t) and km.in_window(rp_b, rt_b, win_p, win_t)):
            continue
        plain = [(rp * rp >> 6) + (rt * rt >> 6) for rp, rt in ((rp_a, rt_a), (rp_b, rt_b))]
        weighted = [km.score(rp_a, rt_a, gains), km.score(rp_b, rt_b, gains)]
        if rp_a * rp_a < rp_b * rp_b and plain[0] < plain[1] and weighted[1] < weighted[0]:
            return [(1, near), (1, far)], (weighted[1], 1, rp_b, rt_b)


def case_time_weight(rng):
    return pair_case(rng, "time_weight", time_weight_station)


def pair_case(rng, name, station_maker):
    case = BlockCase(name, rng, a_value=2)
    for n in range(24):
        word = seed_word(rng, make_truth(rng))
        snapshot = loaded_snapshot(km.curvature_bin(word))
        x, matrix = km.seed_start(word)
        hits = []
        for s in range(km.NUM_STATIONS):
            x_pred, gains, win_p, win_t = prediction(x, matrix, snapshot, s)
            pair, (value, ref, rp, rt) = station_maker(rng, x_pred, gains, win_p, win_t)
            side = (n + s) % 2
            station = [(0, 0)] * 16
            station[8 * side + 2] = pair[0]
            station[8 * side + 5] = pair[1]
            chosen, _ = km.choose_hit(station, x_pred, gains, win_p, win_t)
            assert chosen[1] == 8 * side + 5
            hits.append(station)
            x = km.update_state(x_pred, gains, chosen[2], chosen[3])
            matrix = gains["P3"]
        crossing = Crossing()
        for s in range(km.NUM_STATIONS):
            for side in range(2):
                entries = hits[s][8 * side:8 * side + 8]
                last = max([k for k, (v, _) in enumerate(entries) if v] + [-1])
                # The feeder numbers hits by arrival, so empty positions get background hits far away.
                crossing.streams[s + 3 * side] = [
                    w if v else km.make_hit(-4000 if x[km.P] > 0 else 4000, 0, 0, 0)
                    for v, w in entries[:last + 1]]
        case.place_hits(n, crossing)
        tile = (5 * n) % 8
        case.place_seeds(n + 2, [(tile, word, None)])
    return case


# CASE: SHARED HITS

def chain_crossing(rng):
    """Seeds A, B, C whose paths cross: A and B at station 2, B and C at station 3."""
    pos_b = rng.randrange(-1500, 1500)
    bend_b = rng.randrange(-300, 300)
    delta_a = rng.randrange(160, 240)
    delta_c = rng.randrange(160, 240)
    # On a path with hits on its prediction, p at station s is 16 pos + k bend, k = 6, 13, 21.
    words = [km.make_seed(pos_b + round(13 * delta_a / 16), bend_b - delta_a, 7),
             km.make_seed(pos_b, bend_b, 7),
             km.make_seed(pos_b - round(21 * delta_c / 16), bend_b + delta_c, 7)]
    snapshots = [loaded_snapshot(km.curvature_bin(w)) for w in words]
    states = [km.seed_start(w) for w in words]
    streams = [[] for _ in range(6)]
    for s in range(km.NUM_STATIONS):
        predictions = [prediction(x, m, snap, s) for (x, m), snap in zip(states, snapshots)]
        a, b, c = (p[0][km.P] / 16 for p in predictions)
        times = [round(p[1]["tpred"] / 4) for p in predictions]
        jitter = [rng.uniform(-8, 8) for _ in range(3)]
        if s == 0:
            places = [(a + jitter[0], times[0]), (b + jitter[1], times[1]), (c + jitter[2], times[2])]
        elif s == 1:
            places = [((a + b) / 2 + jitter[0], times[1]), (c + jitter[2], times[2])]
        else:
            places = [(a + jitter[0], times[0]), ((b + c) / 2 + jitter[1], times[1])]
        station_words = [km.make_hit(round(p), 0, t, 0) for p, t in places]
        streams[s] = station_words
        hits = [(1, w) for w in station_words] + [(0, 0)] * (16 - len(station_words))
        new_states = []
        for x_pred, gains, win_p, win_t in predictions:
            chosen, _ = km.choose_hit(hits, x_pred, gains, win_p, win_t)
            if chosen is None:
                return None
            new_states.append((km.update_state(x_pred, gains, chosen[2], chosen[3]), gains["P3"]))
        states = new_states
    crossing = Crossing()
    crossing.streams = streams
    return words, crossing


def chain_outcome(words, crossing, tiles):
    hits = [station_list(crossing, s) for s in range(km.NUM_STATIONS)]
    tracks = []
    for tile, word in zip(tiles, words):
        result = km.fit_seed(1, word, loaded_snapshot(km.curvature_bin(word)), hits)
        if result.track is None:
            return None
        tracks.append((tile, result.track))
    share = [km.shares_hit(tracks[a][1], tracks[b][1]) for a, b in ((0, 1), (1, 2), (0, 2))]
    if share != [True, True, False]:
        return None
    order = [tracks.index(c) for c in sorted(tracks, key=km.rank_key)]
    return order


def case_shared_hits(rng):
    case = BlockCase("shared_hits", rng, a_value=2)
    # every rank order of A, B, C
    wanted = [(0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)]
    found = {}
    for _ in range(5000):
        built = chain_crossing(rng)
        if built is None:
            continue
        order = chain_outcome(built[0], built[1], (0, 6, 7))
        if order is not None and tuple(order) not in found:
            found[tuple(order)] = built
        if all(order in found for order in wanted):
            break
    missing = [order for order in wanted if order not in found]
    if missing:
        raise SystemExit("shared_hits: no chain found with rank order %s" % missing)
    n = 0
    for order in wanted:
        words, crossing = found[order]
        for tiles in ((0, 6, 7), (7, 6, 0)):
            case.place_hits(n, crossing)
            case.place_seeds(n + 2, [(t, w, None) for t, w in zip(tiles, words)])
            n += 1

    # identical seeds: equal rank up to the tile number
    for pairs in (((2, 5),), ((0, 1), (4, 7)), ((3, 6),)):
        tracks = [make_truth(rng) for _ in pairs]
        crossing = fill_crossing(rng, tracks, (3, 6))
        seeds = []
        for number, pair in enumerate(pairs):
            word = seed_word(rng, tracks[number])
            seeds += [(tile, word, number) for tile in pair]
        case.place_hits(n, crossing)
        case.place_seeds(n + 2, seeds, crossing)
        n += 1
    return case


# TILE-LEVEL CASES

def random_tile_slot(rng, case, holes=0.1, invalid=0.05):
    crossing = random_crossing(rng, rng.randint(1, 6), (3, 8))
    number = 0
    word = seed_word(rng, crossing.tracks[number])
    hits = tile_hits_from_crossing(rng, crossing, holes)
    refs = []
    for s in range(km.NUM_STATIONS):
        ref = truth_ref(crossing, number, s)
        if ref and not hits[s][ref & 15][0]:
            ref = 0
        refs.append(ref)
    valid = 0 if rng.random() < invalid else 1
    if not valid:
        word = rng.getrandbits(28) if rng.random() < 0.5 else word
    case.add_slot(valid, word, hits, refs)


def case_tile_workload(rng):
    case = TileCase("tile_workload")
    tile_loads(case)
    for _ in range(300):
        random_tile_slot(rng, case)
    return case


def random_write(rng, slot):
    kind = rng.randrange(5)
    s = rng.randrange(3)
    bin = rng.randrange(4)
    if kind == 0:
        return slot, 8 * s + 2 * bin, rng.choice((96, 200, 400, 900, 2000))
    if kind == 1:
        return slot, 8 * s + 2 * bin + 1, rng.choice((8, 24, 48, 128, 400))
    if kind == 2:
        return slot, 0x020 + 16 * s + 4 * bin + rng.randrange(4), rng.choice((0, 8, 300, 2000, 20000, -4))
    if kind == 3:
        return slot, 0x060 + 2 * s, rng.choice((64, 128, 1024, 6000))
    return slot, 0x061 + 2 * s, rng.choice((128, 256, 600, 3000))


def fit_track(tile, slot):
    valid, word, hits, _ = slot
    return km.fit_seed(valid, word, tile.snapshot(km.curvature_bin(word)), hits).track


def case_tile_writes(rng):
    case = TileCase("tile_writes")
    tile_loads(case)
    slots = 240
    writes = []
    for slot in range(8, slots, 6):
        writes.append(random_write(rng, slot))
        if slot % 30 == 2:
            writes.append((slot, rng.choice((0x018, 0x050, 0x066, 0x080, 0x081, 0x082, 0x1FF)),
                           rng.getrandbits(18)))
    # back-to-back slots and one slot with two writes to one entry
    writes += [(100, 0x000, 64), (101, 0x000, 4000), (102, 0x000, 300),
               (150, 0x021, 50000), (150, 0x021, 16)]
    writes.sort(key=lambda w: w[0])
    for slot, address, data in writes:
        case.write(slot, address, data)

    # A slot that gets a write takes a seed whose track changes with it, so
    # a write applied one slot late or early shows in the tracks.
    tile = km.Tile()
    pending = list(case.writes)
    sensitive = 0
    for number in range(slots):
        before = tile
        if pending and pending[0][0] <= number:
            tile = copy.deepcopy(tile)
            while pending and pending[0][0] <= number:
                _, address, data = pending.pop(0)
                tile.write(address, data)
        for attempt in range(300):
            slot_case = TileCase("scratch")
            random_tile_slot(rng, slot_case, holes=0.0, invalid=0.02)
            candidate = slot_case.slots[0]
            if number == 0 or before is tile or fit_track(before, candidate) != fit_track(tile, candidate):
                break
        else:
            candidate = slot_case.slots[0]
        if number and before is not tile and fit_track(before, candidate) != fit_track(tile, candidate):
            sensitive += 1
        case.slots.append(candidate)
    case.sensitive = sensitive
    return case


def limit_writes(rng, case, first, last, extremes):
    for slot in range(first, last, 5):
        for _ in range(rng.randint(1, 6)):
            table = rng.choice(sorted(extremes))
            s = rng.randrange(3)
            bin = rng.randrange(4)
            if table == "win_p":
                address = 8 * s + 2 * bin
            elif table == "win_t":
                address = 8 * s + 2 * bin + 1
            elif table == "noise":
                address = 0x020 + 16 * s + 4 * bin + rng.randrange(4)
            else:
                address = 0x060 + 2 * s + (table == "vt")
            case.write(slot, address, rng.choice(extremes[table]))


def limit_slots(rng, case, count):
    for _ in range(count):
        scratch = TileCase("scratch")
        random_tile_slot(rng, scratch, holes=0.2, invalid=0.02)
        hits = scratch.slots[0][2]
        for s in range(km.NUM_STATIONS):
            for j in range(16):
                if rng.random() < 0.3:
                    hits[s][j] = (1, rng.getrandbits(32))
        case.slots.append(scratch.slots[0])


def case_tile_limits(rng):
    case = TileCase("tile_limits")
    case.physical = False

    # first part: non-negative variances and process noise
    extremes = {
        "win_p": (0, 512, 1024, 2047, 4095, 4095),
        "win_t": (0, 64, 200, 2047, 4095, 4095),
        "noise": (0, 16, 64, 4000, 65535, 100000, 131071),
        "vp": (0, 1, 127, 256, 256, 20000, 131071),
        "vt": (0, 1, 127, 256, 256, 20000, 131071),
    }
    limit_writes(rng, case, 0, 200, extremes)
    limit_slots(rng, case, 200)

    # second part: negative values too, which give negative sums, weights and rho
    extremes = {
        "win_p": (0, 1024, 2047, 4095),
        "win_t": (0, 200, 2047, 4095),
        "noise": (-131072, -100000, -4000, -64, 0, 64, 4000, 131071),
        "vp": (-131072, -20000, -6000, -300, 0, 256, 20000, 131071),
        "vt": (-131072, -20000, -300, -64, 0, 256, 131071),
    }
    limit_writes(rng, case, 200, 350, extremes)
    limit_slots(rng, case, 150)
    return case


def case_tile_window16(rng):
    case = TileCase("tile_window16")
    tile_loads(case)
    for _ in range(64):
        word, hits = window16_seed(rng)
        case.add_slot(1, word, hits, [31, 31, 31])
    return case


# DIRECTED TILE SLOTS
# A slot is built station by station on a model tile that holds the tables
# written so far, so that a table value can be chosen from the prediction it
# acts on. Every station gets a hit near its prediction, so that its gains and
# weights reach the track.

def in_range(address, value):
    if address < 0x018:
        return 0 <= value <= 4095
    return km.S18_MIN <= value <= km.S18_MAX


def set_table(case, tile, slot, address, value):
    if not in_range(address, value):
        raise ValueError("table value %d out of range for address 0x%03x" % (value, address))
    case.write(slot, address, value)
    tile.write(address, km.unsigned(value, 32))


def loaded_tile(case):
    tile = km.Tile()
    for _, address, data in case.writes:
        tile.write(address, data)
    return tile


def station_prediction(tile, bin, s, x, matrix):
    win_p, win_t, noise, vp, vt = tile.snapshot(bin)[s]
    x_pred, p_pred = km.predict(x, matrix, noise)
    gains = km.update(p_pred, vp, vt, x_pred)
    return x_pred, p_pred, gains, win_p, win_t


def near_station(rng, x_pred, gains, win_p, win_t, rp, rt, others):
    """16 hits: one at about (rp, rt) from the prediction, a few random ones, the rest invalid."""
    station = [(0, rng.getrandbits(32) if rng.random() < 0.5 else 0) for _ in range(16)]
    positions = rng.sample(range(16), others + 1)
    word, _ = hit_at(rp, rt, x_pred, gains)
    station[positions[0]] = (1, word)
    for position in positions[1:]:
        station[position] = (1, rng.getrandbits(32))
    chosen, _ = km.choose_hit(station, x_pred, gains, win_p, win_t)
    return station, chosen


def steered_seed(rng, tile, choose):
    """choose(s, x, matrix, bin) writes the tables of station s from the state before it and
    returns the rough residuals (rp, rt) of its hit and the number of random hits beside it.
    Returns the seed word and hits, or None when a station finds no hit."""
    word = seed_word(rng, make_truth(rng))
    bin = km.curvature_bin(word)
    x, matrix = km.seed_start(word)
    hits = []
    for s in range(km.NUM_STATIONS):
        rp, rt, others = choose(s, x, matrix, bin)
        x_pred, _, gains, win_p, win_t = station_prediction(tile, bin, s, x, matrix)
        station, chosen = near_station(rng, x_pred, gains, win_p, win_t, rp, rt, others)
        if chosen is None:
            return None
        hits.append(station)
        x = km.update_state(x_pred, gains, chosen[2], chosen[3])
        matrix = gains["P3"]
    return word, hits


def directed_slot(rng, case, tile, choose, accept, attempts=500):
    """Adds a slot from steered_seed once accept(word, hits) holds, undoing the writes of a miss."""
    for _ in range(attempts):
        saved = copy.deepcopy(tile.__dict__)
        count = len(case.writes)
        built = steered_seed(rng, tile, choose)
        if built is not None and accept(*built):
            case.add_slot(1, built[0], built[1])
            return built
        tile.__dict__.update(saved)
        del case.writes[count:]
    raise SystemExit("%s: no seed found for slot %d" % (case.name, len(case.slots)))


def chi2_products(tile, word, hits):
    """Station chi-square products before the clamp to 4095."""
    result = km.fit_seed(1, word, tile.snapshot(km.curvature_bin(word)), hits)
    return [km.mulr(min(t["best"][0], km.S18_MAX), t["gains"]["wp"], 16) for t in result.stations]


def track_with_wrapped_bb(tile, word, hits):
    """The track of a seed if the station 2 prediction of bb wrapped below -2^17 instead of
    saturating (with hits found at every station)."""
    snapshot = tile.snapshot(km.curvature_bin(word))
    x, matrix = km.seed_start(word)
    chi2 = 0
    refs = []
    for s in range(km.NUM_STATIONS):
        win_p, win_t, noise, vp, vt = snapshot[s]
        x_pred, p_pred = km.predict(x, matrix, noise)
        if s == 1:
            qq, qb, bb = (km.cov(matrix, *pair) for pair in ((km.Q, km.Q), (km.Q, km.B), (km.B, km.B)))
            total = km.S18(bb + km.asr(qb, 2)) + km.asr(km.S18(qb + km.asr(qq, 2)), 2)
            if total < km.S18_MIN:
                p_pred[km.PAIR_INDEX[(km.B, km.B)]] = km.S18(km.signed(total, 18) + noise[2])
        gains = km.update(p_pred, vp, vt, x_pred)
        best, _ = km.choose_hit(hits[s], x_pred, gains, win_p, win_t)
        if best is None:
            return None
        x = km.update_state(x_pred, gains, best[2], best[3])
        matrix = gains["P3"]
        chi2 += km.station_chi2(best[0], gains["wp"])
        refs.append(16 | best[1])
    return km.pack_track(x, min(4095, chi2), refs)


def near_hit(s, x, matrix, bin):
    return 0, 0, 2


def mantissa(x):
    x = max(x, 128)
    return (x >> (x.bit_length() - 8)) - 128


def with_mantissa(rng, m, above):
    """A reciprocal input of mantissa m at or above 2^above, with a random exponent."""
    shift = rng.randint(max(0, above - 7), 9)
    return ((128 + m) << shift) | rng.getrandbits(shift)


def case_tile_reciprocal(rng):
    case = TileCase("tile_reciprocal")
    case.physical = False
    tile_loads(case)
    tile = loaded_tile(case)
    weight_p = list(range(128))
    weight_t = list(range(128))
    rng.shuffle(weight_p)
    rng.shuffle(weight_t)
    seen = set()

    # Sp = P'_pp + Vp and St = asr(P''_vv, 8) + Vt, where P''_vv = P'_vv
    def choose(s, x, matrix, bin):
        _, p_pred, _, _, _ = station_prediction(tile, bin, s, x, matrix)
        values = []
        for todo, base in ((weight_p, km.cov(p_pred, km.P, km.P)),
                           (weight_t, km.asr(km.cov(p_pred, km.V, km.V), 8))):
            m = todo.pop() if todo else rng.randrange(128)
            values.append(with_mantissa(rng, m, max(0, base).bit_length()) - base)
        set_table(case, tile, len(case.slots), 0x060 + 2 * s, values[0])
        set_table(case, tile, len(case.slots), 0x061 + 2 * s, values[1])
        return rng.uniform(-24, 24), rng.uniform(-40, 40), 2

    while weight_p or weight_t:
        word, hits = directed_slot(rng, case, tile, choose, lambda word, hits: True)
        result = km.fit_seed(1, word, tile.snapshot(km.curvature_bin(word)), hits)
        for trace in result.stations:
            seen.add(mantissa(trace["gains"]["Sp"]))
            seen.add(mantissa(trace["gains"]["St"]))
    if len(seen) != 128:
        raise SystemExit("tile_reciprocal: %d of 128 reciprocal mantissas" % len(seen))
    return case


def case_tile_saturation(rng):
    case = TileCase("tile_saturation")
    case.physical = False
    tile_loads(case)
    tile = loaded_tile(case)
    loaded = loaded_tile(case)
    changed = set()

    def write(address, value):
        set_table(case, tile, len(case.slots), address, value)
        changed.add(address)

    # the entries of a directed slot go back to their load values for the next one
    def restore():
        for address in sorted(changed):
            if tile.read(address) != loaded.read(address):
                set_table(case, tile, len(case.slots), address, km.signed(loaded.read(address)[1], 32))
        changed.clear()

    # Station 3 chi-square products just above 2^15, from a small Sp and a far
    # hit. Stations 1 and 2 add little, so the sum stays below 4095 if bit 15 is lost.
    def choose_chi2(s, x, matrix, bin):
        if s < 2:
            return 0, 0, 0
        _, p_pred, _, _, _ = station_prediction(tile, bin, s, x, matrix)
        write(0x064, rng.randint(128, 400) - km.cov(p_pred, km.P, km.P))
        write(0x010 + 2 * bin, 4095)
        x_pred, _, gains, win_p, win_t = station_prediction(tile, bin, s, x, matrix)
        centre = x_pred[km.P] // 16
        time = clamp(round(gains["tpred"] / 4), -32, 31)
        candidates = []
        for pos in range(max(-4096, centre - 260), min(4096, centre + 260)):
            rp, rt = km.residuals(km.make_hit(pos, 0, time, 0), x_pred, gains)
            if not km.in_window(rp, rt, win_p, win_t):
                continue
            product = km.mulr(min(km.score(rp, rt, gains), km.S18_MAX), gains["wp"], 16)
            if 32768 <= product < 32768 + 2048:
                candidates.append((rp, rt))
        if not candidates:
            # a hit far outside the time window drops this attempt
            return 0, 10000, 0
        rp, rt = rng.choice(candidates)
        return rp, rt, 0

    def accept_chi2(word, hits):
        products = chi2_products(tile, word, hits)
        return 32768 <= products[2] < 32768 + 2048 and products[0] + products[1] < 1024

    for _ in range(6):
        directed_slot(rng, case, tile, choose_chi2, accept_chi2)
        restore()

    # Large negative qq and bb process noise at station 1 take the station 2
    # prediction of bb below -2^17. Only seeds whose track would change if that
    # sum wrapped instead of saturating are kept.
    def choose_negative(s, x, matrix, bin):
        variance = (-131072, -20000, 0, 256, 6000, 20000, 131071)
        if s == 0:
            write(0x020 + 4 * bin, rng.choice((-131072, -120000, -100000)))
            write(0x021 + 4 * bin, rng.choice((-131072, -60000, -4000, 0, 4000, 60000, 131071)))
            write(0x022 + 4 * bin, rng.choice((-131072, -120000, -100000)))
        if s == 1:
            write(0x031 + 4 * bin, rng.choice((-131072, -60000, 0, 64, 60000, 131071)))
        write(0x060 + 2 * s, rng.choice(variance))
        return rng.uniform(-24, 24), rng.uniform(-20, 20), 0

    def wrap_shows(word, hits):
        slot = (1, word, hits, None)
        return fit_track(tile, slot) != track_with_wrapped_bb(tile, word, hits)

    for _ in range(8):
        directed_slot(rng, case, tile, choose_negative, wrap_shows)
        restore()

    # Station 3 vv noise with bit 6 set, a small St and a late hit: the time
    # gain, and so v, changes with that bit.
    def choose_noise(s, x, matrix, bin):
        if s < 2:
            return rng.uniform(-24, 24), rng.uniform(-20, 20), 2
        write(0x043 + 4 * bin, 64 | rng.getrandbits(6) | (rng.getrandbits(3) << 7))
        write(0x011 + 2 * bin, 4095)
        _, p_pred, _, _, _ = station_prediction(tile, bin, s, x, matrix)
        write(0x065, rng.randint(128, 200) - km.asr(km.cov(p_pred, km.V, km.V), 8))
        return rng.uniform(-16, 16), rng.choice((-1, 1)) * rng.uniform(80, 120), 0

    def noise_bit_shows(word, hits):
        bin = km.curvature_bin(word)
        other = copy.deepcopy(tile)
        other.write(0x043 + 4 * bin, tile.read(0x043 + 4 * bin)[1] ^ 64)
        slot = (1, word, hits, None)
        return fit_track(tile, slot) != fit_track(other, slot)

    for _ in range(8):
        directed_slot(rng, case, tile, choose_noise, noise_bit_shows)
        restore()

    # ordinary slots after the last restore
    for _ in range(4):
        directed_slot(rng, case, tile, near_hit, lambda word, hits: True)
    return case


# MAIN

BLOCK_CASES = [case_workload, case_slots, case_window16, case_shared_hits, case_seed_patterns,
               case_bx_start, case_table_writes, case_hit_burst, case_extra_hits,
               case_seed_delay_28, case_time_weight, case_quality_cut, case_quality_all,
               case_quality_window, case_quality_registers, case_quality_workload]
TILE_CASES = [case_tile_workload, case_tile_writes, case_tile_window16, case_tile_limits,
              case_tile_reciprocal, case_tile_saturation]


def folder_size(folder):
    return sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))


def report(case, folder):
    s = case.stats
    line = "%-16s %7d bytes  seeds %5d  tracks %5d" % (case.name, folder_size(folder), s.seeds, s.tracks)
    if isinstance(case, BlockCase):
        line += "  sent %5d  removed %4d  cycles %6d  requests %4d" % (
            s.sent, s.removed, len(case.lines), len(case.requests))
    else:
        line += "  slots %4d  writes %3d" % (len(case.slots), len(case.writes))
    if s.truth_stations:
        line += "  true hit chosen %.1f%%" % (100.0 * s.truth_found / s.truth_stations)
    print(line)
    if s.mantissas:
        print("%-16s reciprocal mantissas %d of 128" % ("", len(s.mantissas)))


ARITHMETIC_TOTALS = {}
BLOCK_MANTISSAS = set()


def reset_arithmetic_counts():
    km.saturations.clear()
    for counts in (km.recip_clamps, km.score_clamps):
        for key in counts:
            counts[key] = 0


def add_arithmetic_counts():
    for prefix, counts in (("S18 ", km.saturations), ("recip ", km.recip_clamps),
                           ("score ", km.score_clamps)):
        for key, value in counts.items():
            ARITHMETIC_TOTALS[prefix + key] = ARITHMETIC_TOTALS.get(prefix + key, 0) + value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    for builder in BLOCK_CASES + TILE_CASES:
        name = builder.__name__[len("case_"):]
        if args.only and name not in args.only:
            continue
        rng = random.Random(zlib.crc32(name.encode()))
        case = builder(rng)
        reset_arithmetic_counts()
        folder = case.finish(args.output)
        if name == "tile_limits":
            print("%-16s saturations %s, recip %s, score %s" % (
                "", dict(km.saturations), dict(km.recip_clamps), dict(km.score_clamps)))
        else:
            add_arithmetic_counts()
        report(case, folder)
        if isinstance(case, BlockCase):
            BLOCK_MANTISSAS.update(case.stats.mantissas)
        if name == "tile_writes":
            print("%-16s %d slots after a write see a changed track" % ("", case.sensitive))
        if isinstance(case, BlockCase) and case.quality:
            below, shared, partial = quality_coverage(case.block)
            print("%-16s below the minimum %d, sharing a hit with a passing track %d, "
                  "frames cut part way %d" % ("", below, shared, partial))
            if below != case.block.counters[km.BELOW_COUNTER]:
                raise SystemExit("%s: below count %d, counter %d" % (name, below,
                                 case.block.counters[km.BELOW_COUNTER]))
            if name == "quality_cut" and (shared < 10 or partial < 20):
                raise SystemExit("quality_cut: too few shared or part-way cuts")
            if name == "quality_all" and (case.block.tracks or below == 0):
                raise SystemExit("quality_all: a track passes the minimum")
        if name == "bx_start":
            mismatches = case.block.counters["bx_mismatches"]
            if mismatches != case.expected_mismatches:
                raise SystemExit("bx_start: %d mismatches, %d intended"
                                 % (mismatches, case.expected_mismatches))

    t = TOTALS
    print("valid seeds %d, tracks %d (%.1f%%), stations found per seed 0/1/2/3: %s"
          % (t.seeds, t.tracks, 100.0 * t.tracks / max(1, t.seeds), t.n_hits))
    print("true hit chosen at %.1f%% of stations with a true hit" % (
        100.0 * t.truth_found / max(1, t.truth_stations)))
    print("stations %d, rho saturated %d, c non-zero %d" % (t.stations, t.rho_saturated, t.c_nonzero))
    print("reciprocal mantissas of the block cases: %d of 128" % len(BLOCK_MANTISSAS))
    print("saturations and clamps in the expected values: %s" % dict(sorted(ARITHMETIC_TOTALS.items())))


if __name__ == "__main__":
    main()
