#!/usr/bin/env python3
import sys

S18_MIN = -131072
S18_MAX = 131071
FRAME_CYCLES = 25
NUM_TILES = 8
NUM_STATIONS = 3
HITS_PER_STREAM = 8
BUFFER_CROSSINGS = 32
A_MIN = 1
A_MAX = 28
A_RESET = 2
MINIMUM_RESET = 0
MINIMUM_MAX = 255
JUDGE_CYCLE = 81

# saturation statistics, keyed by step
saturations = {}
recip_clamps = {"low": 0, "high": 0}
score_clamps = {"sp": 0, "su": 0, "time": 0}
_step = ["idle"]


# FIELDS

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def seed_fields(word):
    return signed(field(word, 15, 13), 13), signed(field(word, 4, 11), 11), field(word, 0, 4)


def hit_fields(word):
    return (signed(field(word, 19, 13), 13), signed(field(word, 10, 9), 9),
            signed(field(word, 4, 6), 6), field(word, 0, 4))


def make_seed(pos, bend, quality):
    return (unsigned(pos, 13) << 15) | (unsigned(bend, 11) << 4) | unsigned(quality, 4)


def make_hit(pos, bend, time, quality):
    return ((unsigned(pos, 13) << 19) | (unsigned(bend, 9) << 10)
            | (unsigned(time, 6) << 4) | unsigned(quality, 4))


# ARITHMETIC

def S18(x):
    if x > S18_MAX:
        saturations[_step[0]] = saturations.get(_step[0], 0) + 1
        return S18_MAX
    if x < S18_MIN:
        saturations[_step[0]] = saturations.get(_step[0], 0) + 1
        return S18_MIN
    return x


def asr(x, k):
    return x >> k


def mulr(a, b, k):
    return S18((a * b + (1 << (k - 1))) >> k)


RECIP_TABLE = [0] * 128 + [((1 << 17) + m) // (2 * m) for m in range(128, 256)]


def recip(x):
    if x < 128:
        recip_clamps["low"] += 1
        x = 128
    e = x.bit_length() - 1
    m = x >> (e - 7)
    if e <= 15:
        r = RECIP_TABLE[m] << (15 - e)
    else:
        r = RECIP_TABLE[m] >> 1
    if r > S18_MAX:
        recip_clamps["high"] += 1
        r = S18_MAX
    return r


# COVARIANCE STORAGE

Q, P, B, V = 0, 1, 2, 3
PAIRS = [(i, j) for i in range(4) for j in range(i, 4)]
PAIR_INDEX = {pair: n for n, pair in enumerate(PAIRS)}


def cov(matrix, i, j):
    return matrix[PAIR_INDEX[(i, j) if i <= j else (j, i)]]


def covariance(entries):
    return [entries[pair] for pair in PAIRS]


# SEED

def seed_start(seed_word):
    pos, bend, _ = seed_fields(seed_word)
    x = [bend << 2, pos << 4, bend << 2, 4096]
    matrix = [0] * 10
    matrix[PAIR_INDEX[(Q, Q)]] = 4096
    matrix[PAIR_INDEX[(P, P)]] = 1024
    matrix[PAIR_INDEX[(B, B)]] = 4096
    matrix[PAIR_INDEX[(V, V)]] = 2048
    return x, matrix


def curvature_bin(seed_word):
    _, bend, _ = seed_fields(seed_word)
    return min(3, abs(bend << 2) >> 10)


# PREDICTION

def predict_state(x):
    _step[0] = "predict state"
    q, p, b, v = x
    return [q, S18(p + b + asr(q, 1)), S18(b + asr(q, 2)), v]


def predict_covariance(matrix):
    _step[0] = "predict covariance"
    product = [[0] * 4 for _ in range(4)]
    for j in range(4):
        pq, pp, pb, pv = (cov(matrix, i, j) for i in range(4))
        product[Q][j] = pq
        product[P][j] = S18(pp + pb + asr(pq, 1))
        product[B][j] = S18(pb + asr(pq, 2))
        product[V][j] = pv

    result = [0] * 10
    for i in range(4):
        mq, mp, mb, mv = product[i]
        row = [mq, S18(mp + mb + asr(mq, 1)), S18(mb + asr(mq, 2)), mv]
        for j in range(i, 4):
            result[PAIR_INDEX[(i, j)]] = row[j]
    return result


def add_process_noise(matrix, noise):
    _step[0] = "process noise"
    result = list(matrix)
    for k, index in enumerate((Q, P, B, V)):
        n = PAIR_INDEX[(index, index)]
        result[n] = S18(result[n] + noise[k])
    return result


def predict(x, matrix, noise):
    return predict_state(x), add_process_noise(predict_covariance(matrix), noise)


# UPDATE WEIGHTS AND GAINS

def update(matrix, vp, vt, x_pred):
    _step[0] = "position gain"
    g = {}
    g["Sp"] = S18(cov(matrix, P, P) + vp)
    g["wp"] = recip(g["Sp"])
    g["Kp"] = [mulr(cov(matrix, i, P), g["wp"], 12) for i in range(4)]

    _step[0] = "position covariance"
    after_p = [0] * 10
    for (i, j), n in PAIR_INDEX.items():
        after_p[n] = S18(matrix[n] - mulr(g["Kp"][i], cov(matrix, P, j), 12))
    g["P2"] = after_p

    _step[0] = "time gain"
    g["St"] = S18(asr(cov(after_p, V, V), 8) + vt)
    g["wt"] = recip(g["St"])
    g["wtl"] = asr(g["wt"], 4)
    g["Kt"] = [mulr(cov(after_p, i, V), g["wtl"], 12) for i in range(4)]

    _step[0] = "time covariance"
    after_t = [0] * 10
    for (i, j), n in PAIR_INDEX.items():
        after_t[n] = S18(after_p[n] - mulr(g["Kt"][i], asr(cov(after_p, V, j), 4), 12))
    g["P3"] = after_t

    _step[0] = "folded gain"
    g["c"] = asr(g["Kp"][V], 4)
    g["rho"] = mulr(g["wt"], g["Sp"], 12)
    g["G"] = [S18(g["Kp"][i] - mulr(g["c"], g["Kt"][i], 12)) for i in range(4)]
    g["tpred"] = S18(asr(x_pred[V] - 4096, 4))
    return g


# CHI-SQUARE

def residuals(hit_word, x_pred, gains):
    _step[0] = "residual"
    pos, _, time, _ = hit_fields(hit_word)
    rp = S18((pos << 4) - x_pred[P])
    rt = S18((time << 2) - gains["tpred"])
    return rp, rt


def in_window(rp, rt, win_p, win_t):
    return abs(rp) <= win_p and abs(rt) <= win_t


class UndefinedArithmetic(ValueError):
    pass


def score(rp, rt, gains):
    _step[0] = "score"
    u = S18(rt - mulr(gains["c"], rp, 12))
    sp = (rp * rp) >> 6
    su = (u * u) >> 6
    if sp > 65535:
        score_clamps["sp"] += 1
        sp = 65535
    if su > 65535:
        score_clamps["su"] += 1
        su = 65535
    time_part = max(0, (gains["rho"] * su + 2048) >> 12)
    if time_part > 65535:
        score_clamps["time"] += 1
        time_part = 65535
    return sp + time_part


def choose_hit(hits, x_pred, gains, win_p, win_t):
    best = None
    in_window_count = 0
    for ref, (valid, word) in enumerate(hits):
        if not valid:
            continue
        rp, rt = residuals(word, x_pred, gains)
        if not in_window(rp, rt, win_p, win_t):
            continue
        in_window_count += 1
        value = score(rp, rt, gains)
        if best is None or value < best[0]:
            best = (value, ref, rp, rt)
    return best, in_window_count


# STATE UPDATE

def update_state(x_pred, gains, rp, rt):
    _step[0] = "state update"
    return [S18(x_pred[i] + mulr(gains["G"][i], rp, 12) + mulr(gains["Kt"][i], rt, 12))
            for i in range(4)]


def station_chi2(value, wp):
    _step[0] = "chi-square"
    return min(4095, mulr(min(value, S18_MAX), wp, 16))


# TRACK

def track_quality(n_hits, chi2):
    return (n_hits << 6) | (63 - min(63, chi2 >> 4))


def pack_track(x, chi2, refs):
    n_hits = sum(1 for ref in refs if ref)
    word = track_quality(n_hits, chi2)
    for value in x:
        word = (word << 18) | unsigned(value, 18)
    word = (word << 12) | chi2
    for ref in reversed(refs):
        word = (word << 5) | ref
    return word


class FitResult:
    def __init__(self):
        self.track = None
        self.window_hits = 0
        self.stations = []


def fit_seed(seed_valid, seed_word, snapshot, hits):
    """snapshot: per station (win_p, win_t, noise[4], vp, vt); hits: per station 16 (valid, word)."""
    result = FitResult()
    if not seed_valid:
        return result
    x, matrix = seed_start(seed_word)
    chi2_total = 0
    refs = []
    for s in range(NUM_STATIONS):
        win_p, win_t, noise, vp, vt = snapshot[s]
        x_pred, p_pred = predict(x, matrix, noise)
        gains = update(p_pred, vp, vt, x_pred)
        best, count = choose_hit(hits[s], x_pred, gains, win_p, win_t)
        result.window_hits += count
        trace = {"x_pred": x_pred, "P_pred": p_pred, "gains": gains, "best": best}
        if best is None:
            x, matrix = x_pred, p_pred
            refs.append(0)
        else:
            value, ref, rp, rt = best
            x = update_state(x_pred, gains, rp, rt)
            matrix = gains["P3"]
            chi2 = station_chi2(value, gains["wp"])
            trace["chi2"] = chi2
            chi2_total += chi2
            refs.append(16 | ref)
        result.stations.append(trace)
    n_hits = sum(1 for ref in refs if ref)
    if n_hits >= 2:
        result.track = pack_track(x, min(4095, chi2_total), refs)
    _step[0] = "idle"
    return result


# TILE TABLES AND RING NODE

def tile_address(address):
    """Returns (table, station, bin, term) for a table address, else None."""
    if address < 0x018:
        return ("win_t" if address & 1 else "win_p", address >> 3, (address >> 1) & 3, 0)
    if 0x020 <= address < 0x050:
        offset = address - 0x020
        return ("noise", offset >> 4, (offset >> 2) & 3, offset & 3)
    if 0x060 <= address < 0x066:
        offset = address - 0x060
        return ("vt" if offset & 1 else "vp", offset >> 1, 0, 0)
    return None


NOISE_RESET = (16, 64, 32, 16)
TILE_COUNTERS = {0x080: "seeds_taken", 0x081: "window_hits", 0x082: "tracks_sent"}


class Tile:
    def __init__(self):
        self.win_p = [[1024] * 4 for _ in range(NUM_STATIONS)]
        self.win_t = [[64] * 4 for _ in range(NUM_STATIONS)]
        self.noise = [[list(NOISE_RESET) for _ in range(4)] for _ in range(NUM_STATIONS)]
        self.vp = [256] * NUM_STATIONS
        self.vt = [64] * NUM_STATIONS
        self.counters = {name: 0 for name in TILE_COUNTERS.values()}

    def snapshot(self, bin):
        return [(self.win_p[s][bin], self.win_t[s][bin], tuple(self.noise[s][bin]),
                 self.vp[s], self.vt[s]) for s in range(NUM_STATIONS)]

    def write(self, address, data):
        location = tile_address(address)
        if location is None:
            return 1
        table, s, bin, term = location
        if table == "win_p":
            self.win_p[s][bin] = unsigned(data, 12)
        elif table == "win_t":
            self.win_t[s][bin] = unsigned(data, 12)
        elif table == "noise":
            self.noise[s][bin][term] = signed(data, 18)
        elif table == "vp":
            self.vp[s] = signed(data, 18)
        else:
            self.vt[s] = signed(data, 18)
        return 0

    def read(self, address):
        if address in TILE_COUNTERS:
            return 0, unsigned(self.counters[TILE_COUNTERS[address]], 32)
        location = tile_address(address)
        if location is None:
            return 1, 0
        table, s, bin, term = location
        value = {"win_p": lambda: self.win_p[s][bin], "win_t": lambda: self.win_t[s][bin],
                 "noise": lambda: self.noise[s][bin][term], "vp": lambda: self.vp[s],
                 "vt": lambda: self.vt[s]}[table]()
        return 0, unsigned(value, 32)

    def take_seed(self, seed_valid, seed_word, hits):
        bin = curvature_bin(seed_word) if seed_valid else 0
        result = fit_seed(seed_valid, seed_word, self.snapshot(bin), hits)
        if seed_valid:
            self.counters["seeds_taken"] += 1
            self.counters["window_hits"] += result.window_hits
        if result.track is not None:
            self.counters["tracks_sent"] += 1
        return result


# RING WORDS

def ring_word(op, node, address, data, done=0, status=0):
    return ((op << 47) | (done << 46) | (status << 45) | (unsigned(node, 4) << 41)
            | (unsigned(address, 9) << 32) | unsigned(data, 32))


def ring_fields(word):
    return {"op": field(word, 47, 1), "done": field(word, 46, 1), "status": field(word, 45, 1),
            "node": field(word, 41, 4), "address": field(word, 32, 9), "data": field(word, 0, 32)}


def answer(word, status, data):
    w = ring_fields(word)
    return ring_word(w["op"], w["node"], w["address"], data, done=1, status=status)


def tile_ring_request(tile, word):
    w = ring_fields(word)
    if w["op"] == 0:
        if w["address"] in TILE_COUNTERS:
            return answer(word, 1, w["data"])
        return answer(word, tile.write(w["address"], w["data"]), w["data"])
    status, data = tile.read(w["address"])
    return answer(word, status, data)


# MERGE

def shares_hit(track_a, track_b):
    for station in range(NUM_STATIONS):
        ref_a = field(track_a, 5 * station, 5)
        ref_b = field(track_b, 5 * station, 5)
        if ref_a & 16 and ref_a == ref_b:
            return True
    return False


def rank_key(candidate):
    tile, track = candidate
    return (-field(track, 99, 8), abs(signed(field(track, 81, 18), 18)), tile)


def merge(candidates):
    """candidates: (tile, track) of the valid tracks. Returns (sent, removed count)."""
    ordered = sorted(candidates, key=rank_key)
    survivors = []
    removed = 0
    for n, candidate in enumerate(ordered):
        if any(shares_hit(candidate[1], better[1]) for better in ordered[:n]):
            removed += 1
        else:
            survivors.append(candidate)
    return survivors[:4], removed


def judge(candidates, minimum):
    """Drops the tracks below the minimum quality before the merge.
    Returns (sent, removed count, below count)."""
    passing = [c for c in candidates if field(c[1], 99, 8) >= minimum]
    sent, removed = merge(passing)
    return sent, removed, len(candidates) - len(passing)


# BLOCK

TOP_COUNTERS = {0x010: "hits_received_0", 0x011: "hits_received_1", 0x012: "hits_received_2",
                0x013: "hits_received_3", 0x014: "hits_received_4", 0x015: "hits_received_5",
                0x018: "hits_dropped_0", 0x019: "hits_dropped_1", 0x01A: "hits_dropped_2",
                0x01B: "hits_dropped_3", 0x01C: "hits_dropped_4", 0x01D: "hits_dropped_5",
                0x020: "seeds_received", 0x021: "seeds_ignored", 0x022: "bx_mismatches",
                0x023: "duplicates_removed", 0x024: "tracks_sent"}

# from release 1.2, outside TOP_COUNTERS so that the counter reads of the older cases stay as they are
MINIMUM_ADDRESS = 0x001
BELOW_ADDRESS = 0x025
BELOW_COUNTER = "below_minimum"

# stream order of the top ports: own1, own2, own3, nbr1, nbr2, nbr3
OWN_STREAM = (0, 1, 2)
NEIGHBOUR_STREAM = (3, 4, 5)

QUIET_BEFORE = 50
QUIET_AFTER = 400
DRAIN_CYCLES = 300


class StimLine:
    __slots__ = ("bx_start", "seeds", "hits")

    def __init__(self):
        self.bx_start = 0
        self.seeds = [(0, 0), (0, 0)]
        self.hits = [(0, 0)] * 6


class BlockTrack:
    def __init__(self, frame_cycle, rank, tile, track):
        self.frame_cycle = frame_cycle
        self.rank = rank
        self.tile = tile
        self.track = track


class Block:
    def __init__(self):
        self.tracks = []
        self.frame_results = {}
        self.reset_compute()

    def reset_compute(self):
        """rst_n: every compute-side state to its reset value. Frames not yet judged are lost."""
        self.tiles = [Tile() for _ in range(NUM_TILES)]
        self.a_value = A_RESET
        self.minimum = MINIMUM_RESET
        self.counters = {name: 0 for name in TOP_COUNTERS.values()}
        self.counters[BELOW_COUNTER] = 0
        self.first_cycle = None
        self.hits = {}
        self.unjudged = []
        self.last_activity = -1

    # ring
    def top_ring_request(self, word, cycle):
        w = ring_fields(word)
        address = w["address"]
        if w["op"] == 0:
            if address == 0x000 and A_MIN <= w["data"] <= A_MAX:
                self.a_value = w["data"]
                return answer(word, 0, w["data"])
            if address == MINIMUM_ADDRESS and w["data"] <= MINIMUM_MAX:
                self.minimum = w["data"]
                return answer(word, 0, w["data"])
            return answer(word, 1, w["data"])
        if address == 0x000:
            return answer(word, 0, self.a_value)
        if address == MINIMUM_ADDRESS:
            return answer(word, 0, self.minimum)
        if address in TOP_COUNTERS:
            self.check_drained(cycle)
            return answer(word, 0, unsigned(self.counters[TOP_COUNTERS[address]], 32))
        if address == BELOW_ADDRESS:
            self.check_drained(cycle)
            return answer(word, 0, unsigned(self.counters[BELOW_COUNTER], 32))
        return answer(word, 1, 0)

    def check_drained(self, cycle):
        if cycle < self.last_activity + DRAIN_CYCLES:
            raise ValueError("counter read at cycle %d while traffic is in flight" % cycle)

    def ring_request(self, word, cycle=0):
        w = ring_fields(word)
        if w["done"]:
            return word
        node = w["node"]
        if node == 0:
            return self.top_ring_request(word, cycle)
        if node <= NUM_TILES:
            if w["op"] == 1 and w["address"] in TILE_COUNTERS:
                self.check_drained(cycle)
            return tile_ring_request(self.tiles[node - 1], ring_word(
                w["op"], 0, w["address"], w["data"]))
        return ring_word(w["op"], node - (NUM_TILES + 1), w["address"], w["data"])

    # feeder
    def frame_of(self, cycle):
        return (cycle - self.first_cycle) // FRAME_CYCLES, (cycle - self.first_cycle) % FRAME_CYCLES

    def take_hits(self, line, cycle):
        crossing, _ = self.frame_of(cycle)
        stored = self.hits.setdefault(crossing, [[] for _ in range(6)])
        for stream, (valid, word) in enumerate(line.hits):
            if not valid:
                continue
            self.last_activity = cycle
            self.counters["hits_received_%d" % stream] += 1
            if len(stored[stream]) < HITS_PER_STREAM:
                stored[stream].append(word)
            else:
                self.counters["hits_dropped_%d" % stream] += 1
        self.hits.pop(crossing - BUFFER_CROSSINGS, None)

    def take_seeds(self, line, cycle, slots):
        _, frame_cycle = self.frame_of(cycle)
        for lane, (valid, word) in enumerate(line.seeds):
            if not valid:
                continue
            self.last_activity = cycle
            if frame_cycle < 4:
                self.counters["seeds_received"] += 1
                slots[4 * lane + frame_cycle] = (1, word)
            else:
                self.counters["seeds_ignored"] += 1

    def station_hits(self, crossing, s):
        stored = self.hits.get(crossing, [[] for _ in range(6)]) if crossing >= 0 else [[] for _ in range(6)]
        own = stored[OWN_STREAM[s]]
        neighbour = stored[NEIGHBOUR_STREAM[s]]
        return ([(1, w) for w in own] + [(0, 0)] * (8 - len(own))
                + [(1, w) for w in neighbour] + [(0, 0)] * (8 - len(neighbour)))

    def run_frame(self, frame, slots, cycle):
        frame_cycle = self.first_cycle + frame * FRAME_CYCLES
        crossing = frame - self.a_value
        hits = [self.station_hits(crossing, s) for s in range(NUM_STATIONS)]
        candidates = []
        results = []
        for tile in range(NUM_TILES):
            valid, word = slots[tile]
            result = self.tiles[tile].take_seed(valid, word, hits)
            results.append(result)
            if result.track is not None:
                candidates.append((tile, result.track))
        self.frame_results[frame] = {"crossing": crossing, "slots": list(slots),
                                     "results": results, "candidates": candidates}
        self.unjudged.append((frame, frame_cycle))
        self.last_activity = cycle

    # The merge takes the minimum that the register holds in the judging cycle of the seed
    # frame, so the tracks wait here for the ring requests up to that cycle.
    def judge_frames(self, cycle=None):
        while self.unjudged and (cycle is None or self.unjudged[0][1] + JUDGE_CYCLE <= cycle):
            frame, frame_cycle = self.unjudged.pop(0)
            info = self.frame_results[frame]
            sent, removed, below = judge(info["candidates"], self.minimum)
            self.counters["duplicates_removed"] += removed
            self.counters["tracks_sent"] += len(sent)
            self.counters[BELOW_COUNTER] += below
            for rank, (tile, track) in enumerate(sent):
                self.tracks.append(BlockTrack(frame_cycle, rank, tile, track))
            info.update({"sent": sent, "removed": removed, "below": below, "minimum": self.minimum})

    def run(self, stim, requests, unfenced=()):
        """stim: list of StimLine; requests: list of (cycle, word). Returns responses.
        Requests at the cycles in unfenced need no quiet window, because the case makes
        the frames around them give the same tracks whichever frame the request reaches."""
        responses = []
        pending = list(requests)
        seed_frames = []
        slots = None
        for cycle, line in enumerate(stim):
            self.judge_frames(cycle)
            while pending and pending[0][0] <= cycle:
                request_cycle, word = pending.pop(0)
                responses.append(self.ring_request(word, request_cycle))

            if self.first_cycle is None:
                if not line.bx_start:
                    continue
                self.first_cycle = cycle
            frame, frame_cycle = self.frame_of(cycle)
            if line.bx_start != (frame_cycle == 0):
                self.counters["bx_mismatches"] += 1

            self.take_hits(line, cycle)
            if frame_cycle == 0:
                slots = [(0, 0)] * NUM_TILES
            self.take_seeds(line, cycle, slots)
            if frame_cycle == 3 and any(valid for valid, _ in slots):
                seed_frames.append(self.first_cycle + frame * FRAME_CYCLES)
                self.run_frame(frame, slots, cycle)

        if pending:
            raise ValueError("%d ring requests after the last stimulus cycle" % len(pending))
        self.judge_frames()
        self.check_quiet_windows([r for r in requests if r[0] not in unfenced], seed_frames)
        return responses

    def check_quiet_windows(self, requests, seed_frames):
        for cycle, word in requests:
            if cycle == 0:
                continue
            for start in seed_frames:
                if cycle - QUIET_BEFORE <= start <= cycle + QUIET_AFTER:
                    raise ValueError("seed frame at cycle %d inside the quiet window of the "
                                     "ring request at cycle %d" % (start, cycle))


# SELF-TEST

def self_test():
    failures = []

    def check(name, value, expected):
        if value != expected:
            failures.append("%s = %r, expected %r" % (name, value, expected))

    # saturation and shifts
    check("S18(131072)", S18(131072), 131071)
    check("S18(-131073)", S18(-131073), -131072)
    check("asr(-17, 4)", asr(-17, 4), -2)
    check("asr(-1, 4)", asr(-1, 4), -1)

    # rounding half up on negative products
    check("mulr(-3, 2048, 12)", mulr(-3, 2048, 12), -1)
    check("mulr(-5, 2048, 12)", mulr(-5, 2048, 12), -2)
    check("mulr(-1, 1, 1)", mulr(-1, 1, 1), 0)
    check("mulr(100000, 100000, 12)", mulr(100000, 100000, 12), 131071)

    # reciprocal
    check("recip(4096)", recip(4096), 4096)
    check("recip(100)", recip(100), 131071)
    check("recip(-5)", recip(-5), 131071)
    check("recip(6000)", recip(6000), 2800)
    check("recip(131071)", recip(131071), 128)

    # one prediction from seed pos 100, bend 200, reset process noise
    x, matrix = seed_start(make_seed(100, 200, 5))
    check("seed state", x, [800, 1600, 800, 4096])
    check("curvature bin", curvature_bin(make_seed(100, 200, 5)), 0)
    check("curvature bin 3", curvature_bin(make_seed(0, -900, 0)), 3)
    x_pred, p_pred = predict(x, matrix, NOISE_RESET)
    check("predicted state", x_pred, [800, 2800, 1000, 4096])
    check("predicted covariance", p_pred, covariance({
        (Q, Q): 4112, (Q, P): 2048, (Q, B): 1024, (Q, V): 0, (P, P): 6208, (P, B): 4608,
        (P, V): 0, (B, B): 4384, (B, V): 0, (V, V): 2064}))

    # first position gain of that prediction
    gains = update(p_pred, 256, 64, x_pred)
    check("Sp", gains["Sp"], 6464)
    check("wp", gains["wp"], 2592)
    check("Kp_p", gains["Kp"][P], 3929)
    check("tpred", gains["tpred"], 0)
    check("c", gains["c"], 0)

    # score of a hit two position units and four time units off
    rp, rt = residuals(make_hit(177, 0, 4, 0), x_pred, gains)
    check("residuals", (rp, rt), (32, 16))
    check("rho", gains["rho"], 131071)
    check("score", score(rp, rt, gains), 144)

    # track quality
    check("track quality", track_quality(3, 100), 0xC0 | 57)

    # minimum quality: a dropped track removes no other track and counts only as below
    def plain_track(quality, refs, q=0):
        word = (quality << 99) | (unsigned(q, 18) << 81)
        for station, ref in enumerate(refs):
            word |= ref << (5 * station)
        return word

    candidates = [(0, plain_track(200, (17, 0, 20))), (1, plain_track(150, (17, 18, 0))),
                  (2, plain_track(190, (19, 21, 0))), (3, plain_track(150, (0, 23, 22)))]
    sent, removed, below = judge(candidates, 0)
    check("judge at 0", ([t for t, _ in sent], removed, below), ([0, 2, 3], 1, 0))
    sent, removed, below = judge(candidates, 180)
    check("judge at 180", ([t for t, _ in sent], removed, below), ([0, 2], 0, 2))
    sent, removed, below = judge(candidates, 151)
    check("judge at 151", ([t for t, _ in sent], removed, below), ([0, 2], 0, 2))
    sent, removed, below = judge(candidates, 150)
    check("judge at 150", ([t for t, _ in sent], removed, below), ([0, 2, 3], 1, 0))
    check("judge above all", judge(candidates, 255)[1:], (0, 4))

    # node 0 registers of release 1.2
    block = Block()
    status = lambda word: ring_fields(word)["status"]
    data = lambda word: ring_fields(word)["data"]
    check("write 0x001 = 255", status(block.ring_request(ring_word(0, 0, 0x001, 255))), 0)
    check("write 0x001 = 256", status(block.ring_request(ring_word(0, 0, 0x001, 256))), 1)
    check("write 0x001 = 0xFFFFFFFF", status(block.ring_request(ring_word(0, 0, 0x001, 0xFFFFFFFF))), 1)
    check("read 0x001", data(block.ring_request(ring_word(1, 0, 0x001, 0))), 255)
    check("write 0x025", status(block.ring_request(ring_word(0, 0, 0x025, 3))), 1)
    check("read 0x025", [status(block.ring_request(ring_word(1, 0, 0x025, 0), 1000)),
                         data(block.ring_request(ring_word(1, 0, 0x025, 0), 1000))], [0, 0])
    check("read 0x100", status(block.ring_request(ring_word(1, 0, 0x100, 0))), 1)
    check("tile write 0x001", status(block.ring_request(ring_word(0, 1, 0x001, 77))), 0)
    check("tile win_t", block.tiles[0].win_t[0][0], 77)
    check("tile read 0x025", data(block.ring_request(ring_word(1, 3, 0x025, 0))), 64)
    block.counters[BELOW_COUNTER] = 5
    block.reset_compute()
    check("minimum after rst_n", (block.minimum, block.counters[BELOW_COUNTER]), (0, 0))

    # A two-station track from hits on the predictions, in the seed frame at cycle 50
    # (A = 2). A write of a minimum above its quality answered in cycle 50 + 80 drops it, one
    # answered in cycle 50 + 81 does not.
    seed = make_seed(100, 200, 5)
    tile = Tile()
    x, matrix = seed_start(seed)
    hit_words = []
    for s in range(2):
        win_p, win_t, noise, vp, vt = tile.snapshot(curvature_bin(seed))[s]
        x_pred, p_pred = predict(x, matrix, noise)
        gains = update(p_pred, vp, vt, x_pred)
        hit_words.append(make_hit(x_pred[P] >> 4, 0, gains["tpred"] >> 2, 0))
        rp, rt = residuals(hit_words[-1], x_pred, gains)
        x, matrix = update_state(x_pred, gains, rp, rt), gains["P3"]
    stim = [StimLine() for _ in range(260)]
    for cycle in range(0, 260, FRAME_CYCLES):
        stim[cycle].bx_start = 1
    for s, word in enumerate(hit_words):
        stim[s].hits = [(1, word) if stream == s else (0, 0) for stream in range(6)]
    stim[50].seeds = [(1, seed), (0, 0)]
    outcomes = []
    for cycle in (50 + 80, 50 + 81):
        block = Block()
        block.run(stim, [(cycle, ring_word(0, 0, 0x001, 200))], unfenced={cycle})
        outcomes.append((len(block.tracks), block.counters[BELOW_COUNTER],
                         block.counters["tracks_sent"]))
    check("write answered in cycle 80", outcomes[0], (0, 1, 0))
    check("write answered in cycle 81", outcomes[1], (1, 0, 1))
    quality = field(block.tracks[0].track, 99, 8) if block.tracks else None
    check("two-station quality", quality is not None and 128 <= quality < 200, True)

    for line in failures:
        print("FAIL " + line)
    print("self-test: %d checks failed" % len(failures) if failures else "self-test: pass")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: kf_model.py --self-test", file=sys.stderr)
    sys.exit(2)
