#!/usr/bin/env python3
import argparse
import sys

FRAME = 25
NUM_STATIONS = 3
NUM_MULT_RANGE = (6, 16)

# UNIT LATENCIES
# These follow the pipeline of the tile core. A value written at the end of
# cycle w can be read from cycle w + 1 to w + FRAME.
BANK_WRITE = 3        # issue cycle (operand select) to the cycle its product or post-add is written
RECIP_WRITE = 2       # recip input cycle to the cycle its result is written, and readable
PREDICT_WRITE = 2     # first predict stage to the cycle the predicted covariance is written
LANE_RHO = 2          # pair k reads rho in cycle H + k + 2
LANE_FOUND = 9        # "hit found" of a station readable from H + 9
LANE_BEST = 12        # chosen hit readable from H + 12
LANE_BEST_HOLD = 29   # ... until H + 29, when the next stream replaces it
LANE_FOUND_HOLD = 26  # "hit found" readable until H + 26
STREAM = 8            # hit pairs a station

# DATAFLOW OF ONE STATION
# The recursion of the arithmetic specification, one line a step:
# (result, kind, operands). kind "mul" is a bank product, "sub" is
# S18(a - mulr(b, c)), "add" a sum with a table value, "shift" an arithmetic
# shift and "recip" the reciprocal.
# Covariance names are entry pairs of q, p, b, v (i <= j).
TERMS = "qpbv"
PAIRS = [a + b for n, a in enumerate(TERMS) for b in TERMS[n:]]


def pair(i, j):
    return i + j if TERMS.index(i) <= TERMS.index(j) else j + i


def station_dataflow():
    flow = []
    flow.append(("Sp", "add", ["P'pp"]))
    flow.append(("wp", "recip", ["Sp"]))
    for i in TERMS:
        flow.append(("Kp" + i, "mul", ["P'" + pair(i, "p"), "wp"]))
    for ij in PAIRS:
        flow.append(("P''" + ij, "sub", ["P'" + ij, "Kp" + ij[0], "P'" + pair("p", ij[1])]))
    flow.append(("St", "add", ["P''vv"]))
    flow.append(("wt", "recip", ["St"]))
    for i in TERMS:
        flow.append(("Kt" + i, "mul", ["P''" + pair(i, "v"), "wt"]))
    for ij in PAIRS:
        flow.append(("P'''" + ij, "sub", ["P''" + ij, "Kt" + ij[0], "P''" + pair("v", ij[1])]))
    flow.append(("c", "shift", ["Kpv"]))
    flow.append(("rho", "mul", ["wt", "Sp"]))
    for i in TERMS:
        flow.append(("G" + i, "sub", ["Kp" + i, "c", "Kt" + i]))
    flow.append(("u", "sub", ["rt", "c", "rp"]))
    for i in TERMS:
        flow.append(("xG" + i, "mul", ["G" + i, "rp"]))
        flow.append(("xK" + i, "mul", ["Kt" + i, "rt"]))
    flow.append(("chi2", "mul", ["score", "wp"]))
    return flow


def predict_zero(zero):
    """Zero pattern of F P F^T + Qn from the zero pattern of P."""
    def z(i, j):
        return zero[pair(i, j)]
    product = {}
    for j in TERMS:
        product["q" + j] = z("q", j)
        product["p" + j] = z("p", j) and z("b", j) and z("q", j)
        product["b" + j] = z("b", j) and z("q", j)
        product["v" + j] = z("v", j)
    result = {}
    for i in TERMS:
        row = {"q": product[i + "q"],
               "p": product[i + "p"] and product[i + "b"] and product[i + "q"],
               "b": product[i + "b"] and product[i + "q"],
               "v": product[i + "v"]}
        for j in TERMS[TERMS.index(i):]:
            result[i + j] = row[j] and i != j
    return result


def live_products():
    """Bank products that are not zero by construction, per station.

    The seed covariance is diagonal and F never couples v to q, p, b, so the
    covariance stays block-diagonal: every product with a structurally zero
    operand is zero and its subtraction leaves the operand unchanged.
    """
    zero = {ij: ij[0] != ij[1] for ij in PAIRS}
    stations = []
    for _ in range(NUM_STATIONS):
        known = {"P'" + ij: zero_value for ij, zero_value in predict_zero(zero).items()}
        live = []
        for name, kind, operands in station_dataflow():
            operand_zero = [known.get(operand, False) for operand in operands]
            if kind == "mul":
                known[name] = any(operand_zero)
                if not known[name]:
                    live.append(name)
            elif kind == "sub":
                product_zero = operand_zero[1] or operand_zero[2]
                known[name] = operand_zero[0] and product_zero
                if not product_zero:
                    live.append(name)
            elif kind == "shift":
                known[name] = operand_zero[0]
            else:
                known[name] = False
        stations.append(live)
        zero = {ij: known["P'''" + ij] and known["P'" + ij] for ij in PAIRS}
    # the covariance update of the last station feeds no prediction
    stations[-1] = [name for name in stations[-1] if not name.startswith("P''")]
    return stations


# BANK PRODUCTS OF THE CORE
# (name, dataflow step, operand a, operand b, operand c of the post-add)
PRODUCTS = [
    ("kp_q", "Kpq", "P'qp", "wp", None),
    ("kp_p", "Kpp", "P'pp", "wp", None),
    ("kp_b", "Kpb", "P'pb", "wp", None),
    ("pu_qq", "P''qq", "Kp_q", "P'qp", "P'qq"),
    ("pu_qp", "P''qp", "Kp_q", "P'pp", "P'qp"),
    ("pu_qb", "P''qb", "Kp_q", "P'pb", "P'qb"),
    ("pu_pp", "P''pp", "Kp_p", "P'pp", "P'pp"),
    ("pu_pb", "P''pb", "Kp_p", "P'pb", "P'pb"),
    ("pu_bb", "P''bb", "Kp_b", "P'pb", "P'bb"),
    ("kt_v", "Ktv", "P'vv", "wtl", None),
    ("pu_vv", "P'''vv", "Kt_v", "P'vv>>4", "P'vv"),
    ("rho", "rho", "wt", "Sp", None),
    ("x_q", "xGq", "Kp_q", "rp", "x'q"),
    ("x_p", "xGp", "Kp_p", "rp", "x'p"),
    ("x_b", "xGb", "Kp_b", "rp", "x'b"),
    ("x_v", "xKv", "Kt_v", "rt", "x'v"),
    ("chi2", "chi2", "score", "wp", None),
]
PRODUCT_INDEX = {name: n for n, (name, *_rest) in enumerate(PRODUCTS)}
STATE_PRODUCTS = ["x_q", "x_p", "x_b", "x_v"]
COVARIANCE_UPDATES = ["pu_qq", "pu_qp", "pu_qb", "pu_pp", "pu_pb", "pu_bb", "pu_vv"]


def station_products(station):
    if station == NUM_STATIONS - 1:
        return [p for p in PRODUCTS if p[0] not in COVARIANCE_UPDATES]
    return PRODUCTS


class Bank:
    def __init__(self, num_mult):
        self.num_mult = num_mult
        self.busy = {}
        self.sources = [set() for _ in range(num_mult)]

    def free(self, cycle):
        phase = cycle % FRAME
        return [m for m in range(self.num_mult) if (phase, m) not in self.busy]

    def take(self, cycle, label, sources):
        free = self.free(cycle)
        if not free:
            return None
        best = max(free, key=lambda m: (len(self.sources[m] & sources), -m))
        self.busy[(cycle % FRAME, best)] = label
        self.sources[best] |= sources
        return best


class Unit:
    """A unit used once a frame per station at a phase of its own."""

    def __init__(self):
        self.busy = {}

    def first_free(self, cycle, label):
        while cycle % FRAME in self.busy:
            cycle += 1
        self.busy[cycle % FRAME] = label
        return cycle


def operand_sources(station, name):
    _, _, a, b, c = PRODUCTS[PRODUCT_INDEX[name]]
    return {"%s %d:%s" % (port, station, value) for port, value in zip("abc", (a, b, c)) if value}


class Schedule:
    def __init__(self, num_mult, hit):
        self.num_mult = num_mult
        self.hit = list(hit)
        self.bank = Bank(num_mult)
        self.recip = Unit()
        self.predict = Unit()
        self.issue = {}
        self.mult = {}
        self.time = {}
        self.events = []

    def place(self, station, name, earliest):
        cycle = earliest
        while True:
            m = self.bank.take(cycle, (station, name), operand_sources(station, name))
            if m is not None:
                break
            cycle += 1
        self.issue[(station, name)] = cycle
        self.mult[(station, name)] = m
        return cycle

    def place_group(self, station, names, earliest):
        cycle = earliest
        while len(self.bank.free(cycle)) < len(names):
            cycle += 1
        for name in names:
            self.place(station, name, cycle)
        return cycle

    def valid(self, station, name):
        return self.issue[(station, name)] + BANK_WRITE + 1

    def run(self):
        """Places every step for the given hit offsets; returns the offsets they need."""
        hit = self.hit
        t = self.time

        # state path first: chosen-hit products at the earliest cycle
        for s in range(NUM_STATIONS):
            names = STATE_PRODUCTS + (["chi2"] if s == NUM_STATIONS - 1 else [])
            t[("x", s)] = self.place_group(s, names, hit[s] + LANE_BEST)
        for s in range(NUM_STATIONS - 1):
            t[("chi2", s)] = self.place(s, "chi2", hit[s] + LANE_BEST)
        t[("chi2", NUM_STATIONS - 1)] = t[("x", NUM_STATIONS - 1)]

        need = [1] * NUM_STATIONS
        for s in range(NUM_STATIONS):
            # predicted covariance
            if s == 0:
                covariance_valid = 1
            else:
                ready = max(hit[s - 1] + LANE_FOUND,
                            max(self.valid(s - 1, n) for n in
                                ("pu_qq", "pu_qp", "pu_qb", "pu_pp", "pu_pb", "pu_bb", "pu_vv")))
                t[("predict", s)] = self.predict.first_free(ready, s)
                covariance_valid = t[("predict", s)] + PREDICT_WRITE + 1
            t[("sp", s)] = covariance_valid
            sp_valid = t[("sp", s)] + 1

            # reciprocals: time weight first, rho waits for it
            t[("recip_st", s)] = self.recip.first_free(sp_valid, ("st", s))
            t[("recip_sp", s)] = self.recip.first_free(sp_valid, ("sp", s))
            wt_valid = t[("recip_st", s)] + RECIP_WRITE
            wp_valid = t[("recip_sp", s)] + RECIP_WRITE

            self.place(s, "rho", wt_valid)
            self.place(s, "kt_v", wt_valid)
            for name in ("kp_p", "kp_q", "kp_b"):
                self.place(s, name, wp_valid)
            if s < NUM_STATIONS - 1:
                self.place(s, "pu_vv", self.valid(s, "kt_v"))
                for name, gain in (("pu_pp", "kp_p"), ("pu_pb", "kp_p"), ("pu_qp", "kp_q"),
                                   ("pu_qq", "kp_q"), ("pu_qb", "kp_q"), ("pu_bb", "kp_b")):
                    self.place(s, name, self.valid(s, gain))

            # what the hit stream of this station needs
            need[s] = max(need[s], self.valid(s, "rho") - LANE_RHO)
            if s > 0:
                need[s] = max(need[s], t[("x", s - 1)] + BANK_WRITE + 2,
                              t[("chi2", s - 1)] + BANK_WRITE)

            # chosen-hit products need the gains
            gains = max(self.valid(s, n) for n in ("kp_q", "kp_p", "kp_b", "kt_v"))
            if gains > t[("x", s)]:
                need[s] = max(need[s], hit[s] + gains - t[("x", s)])
            if wp_valid > t[("chi2", s)]:
                need[s] = max(need[s], hit[s] + wp_valid - t[("chi2", s)])
        return need

    def finish(self):
        t = self.time
        hit = self.hit
        last = NUM_STATIONS - 1
        self.track_write = t[("x", last)] + BANK_WRITE
        self.track_offset = self.track_write + 2
        for s in range(NUM_STATIONS):
            t[("x_write", s)] = t[("x", s)] + BANK_WRITE
            if s < last:
                t[("state", s + 1)] = t[("x", s)] + BANK_WRITE + 1
                t[("context", s + 1)] = t[("chi2", s)] + BANK_WRITE
        t[("state", 0)] = 0
        t[("context", 0)] = 0

        # table copies: station s reads its tables from noise stage to its last hit pair
        self.table_copy = {}
        for s in range(1, NUM_STATIONS):
            first = t[("predict", s)] + PREDICT_WRITE
            last_read = hit[s] + STREAM - 1
            choices = [w for w in range(1, FRAME + 1) if w + 1 <= first and last_read <= w + FRAME]
            if not choices:
                raise SystemExit("no table copy cycle for station %d" % (s + 1))
            self.table_copy[s] = choices[-1]
        self.check_lifetimes()

    def check_lifetimes(self):
        """Every station register must hold its value from its write to its last read."""
        t = self.time
        hit = self.hit
        problems = []

        def hold(label, write, reads, bypass=False):
            for read in reads:
                if not write + (0 if bypass else 1) <= read <= write + FRAME:
                    problems.append("%s written in %d, read in %d" % (label, write, read))

        for s in range(NUM_STATIONS):
            x_issue = t[("x", s)]
            covariance_write = 0 if s == 0 else t[("predict", s)] + PREDICT_WRITE
            reads = [t[("sp", s)]]
            for name in ["kp_q", "kp_p", "kp_b", "kt_v"] + (
                    COVARIANCE_UPDATES if s < NUM_STATIONS - 1 else []):
                reads.append(self.issue[(s, name)])
                reads.append(self.issue[(s, name)] + BANK_WRITE)
            if s < NUM_STATIONS - 1:
                reads.append(t[("predict", s + 1)])
            hold("station %d covariance" % (s + 1), covariance_write, reads)
            hold("station %d Sp, St" % (s + 1), t[("sp", s)],
                 [t[("recip_sp", s)], t[("recip_st", s)], self.issue[(s, "rho")]])
            hold("station %d wp" % (s + 1), t[("recip_sp", s)] + RECIP_WRITE,
                 [self.issue[(s, n)] for n in ("kp_q", "kp_p", "kp_b", "chi2")], bypass=True)
            hold("station %d wt" % (s + 1), t[("recip_st", s)] + RECIP_WRITE,
                 [self.issue[(s, n)] for n in ("kt_v", "rho")], bypass=True)
            for gain, users in (("kp_q", ("pu_qq", "pu_qp", "pu_qb", "x_q")),
                                ("kp_p", ("pu_pp", "pu_pb", "x_p")),
                                ("kp_b", ("pu_bb", "x_b")), ("kt_v", ("pu_vv", "x_v"))):
                hold("station %d %s" % (s + 1, gain), self.issue[(s, gain)] + BANK_WRITE,
                     [self.issue[(s, n)] for n in users if (s, n) in self.issue])
            hold("station %d rho" % (s + 1), self.issue[(s, "rho")] + BANK_WRITE,
                 [hit[s] + LANE_RHO + k for k in range(STREAM)])
            hold("station %d state" % (s + 1), t[("state", s)] if s else 0,
                 [hit[s] + k for k in range(STREAM)] + [x_issue + BANK_WRITE])
            hold("station %d context" % (s + 1), t[("context", s)],
                 [hit[s] + 1 + k for k in range(STREAM)]
                 + ([t[("context", s + 1)]] if s < NUM_STATIONS - 1 else [self.track_write]))
            best_reads = [x_issue, self.issue[(s, "chi2")], x_issue + BANK_WRITE]
            found_reads = [x_issue + BANK_WRITE, self.issue[(s, "chi2")] + BANK_WRITE]
            if s < NUM_STATIONS - 1:
                best_reads.append(t[("context", s + 1)])
                found_reads.append(t[("predict", s + 1)])
                updated = [self.issue[(s, n)] + BANK_WRITE for n in
                           ("pu_qq", "pu_qp", "pu_qb", "pu_pp", "pu_pb", "pu_bb", "pu_vv")]
                for write in updated:
                    hold("station %d updated covariance" % (s + 1), write, [t[("predict", s + 1)]])
                hold("station %d updated state" % (s + 1), t[("x_write", s)], [t[("state", s + 1)]])
            for read in best_reads:
                if not hit[s] + LANE_BEST <= read <= hit[s] + LANE_BEST_HOLD:
                    problems.append("station %d chosen hit read in %d" % (s + 1, read))
            for read in found_reads:
                if not hit[s] + LANE_FOUND <= read <= hit[s] + LANE_FOUND_HOLD:
                    problems.append("station %d hit found read in %d" % (s + 1, read))
            tables = [t[("sp", s)]] + [hit[s] + k for k in range(STREAM)]
            if s == 0:
                hold("station 1 tables", 0, tables)
            else:
                hold("station %d tables" % (s + 1), self.table_copy[s],
                     tables + [t[("predict", s)] + PREDICT_WRITE])
                hold("station %d table copy" % (s + 1), 0, [self.table_copy[s]])
        if problems:
            raise SystemExit("schedule broken:\n  " + "\n  ".join(problems))


def build(num_mult):
    hit = [1] * NUM_STATIONS
    for _ in range(200):
        schedule = Schedule(num_mult, hit)
        need = schedule.run()
        if need == hit:
            schedule.finish()
            return schedule
        hit = [max(a, b) for a, b in zip(hit, need)]
        for s in range(1, NUM_STATIONS):
            hit[s] = max(hit[s], hit[s - 1] + 1)
    raise SystemExit("schedule does not settle")


# OUTPUT

def vector(width, values, labels):
    lines = []
    for n in reversed(range(len(values))):
        comma = "," if n else ""
        lines.append("    %d'd%d%s  // %s" % (width, values[n], comma, labels[n]))
    return "{\n" + "\n".join(lines) + "\n}"


def header(schedule, command):
    t = schedule.time
    n_products = len(PRODUCTS) * NUM_STATIONS
    phases, mults, writes, labels, used = [], [], [], [], []
    for s in range(NUM_STATIONS):
        for name, *_rest in PRODUCTS:
            if (s, name) not in schedule.issue:
                phases.append(0)
                writes.append(0)
                mults.append(0)
                used.append(0)
                labels.append("station %d %s, not issued" % (s + 1, name))
                continue
            issue = schedule.issue[(s, name)]
            phases.append(issue % FRAME)
            writes.append((issue + BANK_WRITE) % FRAME)
            mults.append(schedule.mult[(s, name)])
            used.append(1)
            labels.append("station %d %s, cycle %d" % (s + 1, name, issue))

    def per_station(key, stations=range(NUM_STATIONS)):
        values = [t[(key, s)] % FRAME if s in stations else 0 for s in range(NUM_STATIONS)]
        return vector(5, values, ["station %d" % (s + 1) for s in range(NUM_STATIONS)])

    recip_sp_write = [(t[("recip_sp", s)] + RECIP_WRITE) % FRAME for s in range(NUM_STATIONS)]
    recip_st_write = [(t[("recip_st", s)] + RECIP_WRITE) % FRAME for s in range(NUM_STATIONS)]
    predict_write = [(t[("predict", s)] + PREDICT_WRITE) % FRAME if s else 0
                     for s in range(NUM_STATIONS)]
    station_labels = ["station %d" % (s + 1) for s in range(NUM_STATIONS)]
    text = []
    text.append("// Generated by model/schedule.py (%s), do not edit." % command)
    text.append("")
    text.append("// OFFSETS FROM THE FRAME MARKER")
    for s in range(NUM_STATIONS):
        text.append("localparam HIT_OFFSET_%d = %d;" % (s + 1, schedule.hit[s]))
    text.append("localparam TRACK_OFFSET = %d;" % schedule.track_offset)
    text.append("")
    text.append("// BANK")
    text.append("localparam NUM_MULT = %d;" % schedule.num_mult)
    text.append("localparam NUM_PRODUCTS = %d;  // index 17 * station + product" % n_products)
    text.append("localparam [NUM_PRODUCTS-1:0] PRODUCT_USED = %s;" % vector(1, used, labels))
    text.append("localparam [5*NUM_PRODUCTS-1:0] PRODUCT_PHASE = %s;" % vector(5, phases, labels))
    text.append("localparam [5*NUM_PRODUCTS-1:0] PRODUCT_WRITE = %s;" % vector(5, writes, labels))
    text.append("localparam [4*NUM_PRODUCTS-1:0] PRODUCT_MULT = %s;" % vector(4, mults, labels))
    text.append("")
    text.append("// UNIT PHASES, STATION 1 AT THE LOW END")
    text.append("localparam [14:0] LANE_PHASE = %s;" % vector(
        5, [h % FRAME for h in schedule.hit], station_labels))
    text.append("localparam [14:0] SP_PHASE = %s;" % per_station("sp"))
    text.append("localparam [14:0] RECIP_SP_PHASE = %s;" % per_station("recip_sp"))
    text.append("localparam [14:0] RECIP_ST_PHASE = %s;" % per_station("recip_st"))
    text.append("localparam [14:0] RECIP_SP_WRITE = %s;" % vector(5, recip_sp_write, station_labels))
    text.append("localparam [14:0] RECIP_ST_WRITE = %s;" % vector(5, recip_st_write, station_labels))
    text.append("localparam [14:0] PREDICT_PHASE = %s;  // station 1 unused" % per_station(
        "predict", range(1, NUM_STATIONS)))
    text.append("localparam [14:0] PREDICT_WRITE = %s;  // station 1 unused" % vector(
        5, predict_write, station_labels))
    text.append("localparam [14:0] STATE_PHASE = %s;  // station 1 unused" % per_station(
        "state", range(1, NUM_STATIONS)))
    text.append("localparam [14:0] CONTEXT_PHASE = %s;  // station 1 unused" % per_station(
        "context", range(1, NUM_STATIONS)))
    text.append("localparam [14:0] TABLE_PHASE = %s;  // station 1 unused" % vector(
        5, [schedule.table_copy[s] % FRAME if s else 0 for s in range(NUM_STATIONS)],
        station_labels))
    text.append("localparam [4:0] TRACK_PHASE = 5'd%d;" % (schedule.track_write % FRAME))
    return "\n".join(text) + "\n"


def cycle_table(schedule):
    t = schedule.time
    hit = schedule.hit
    rows = {}

    def add(cycle, station, text):
        rows.setdefault((station, cycle), []).append(text)

    for s in range(NUM_STATIONS):
        if s == 0:
            add(0, s, "seed taken, predicted state and covariance, table snapshot")
        else:
            add(t[("predict", s)], s, "covariance select (hit found %d) and predict stage 1" % s)
            add(t[("predict", s)] + 1, s, "predict stage 2")
            add(t[("predict", s)] + 2, s, "process noise, predicted covariance written")
        add(t[("sp", s)], s, "Sp, St")
        add(t[("recip_st", s)], s, "recip St in")
        add(t[("recip_sp", s)], s, "recip Sp in")
        add(t[("recip_st", s)] + RECIP_WRITE, s, "wt written")
        add(t[("recip_sp", s)] + RECIP_WRITE, s, "wp written")
        for name, *_rest in station_products(s):
            issue = schedule.issue[(s, name)]
            m = schedule.mult[(s, name)]
            add(issue, s, "issue %s on multiplier %d" % (name, m))
            add(issue + BANK_WRITE, s, "%s written" % name)
        for k in range(STREAM):
            add(hit[s] + k, s, "hit pair %d in the hit register" % k)
        add(hit[s] + LANE_FOUND, s, "hit found known")
        add(hit[s] + LANE_BEST, s, "chosen hit known")
        if s < NUM_STATIONS - 1:
            add(t[("state", s + 1)], s, "state predicted for station %d" % (s + 2))
            add(t[("context", s + 1)], s, "context moves to station %d" % (s + 2))
            add(schedule.table_copy[s + 1], s, "station %d tables copied" % (s + 2))
    add(schedule.track_write, NUM_STATIONS - 1, "track register written (valid M+%d)"
        % (schedule.track_write + 1))

    lines = []
    for s in range(NUM_STATIONS):
        lines.append("Station %d (hit offset %d)" % (s + 1, hit[s]))
        lines.append("%6s %6s  %s" % ("cycle", "phase", "steps"))
        for (station, cycle) in sorted(rows):
            if station == s:
                for text in rows[(station, cycle)]:
                    lines.append("%6d %6d  %s" % (cycle, cycle % FRAME, text))
        lines.append("")
    lines.append("Bank occupancy by phase (station number, '.' free)")
    for m in range(schedule.num_mult):
        cells = []
        for phase in range(FRAME):
            label = schedule.bank.busy.get((phase, m))
            cells.append(str(label[0] + 1) if label else ".")
        lines.append("multiplier %d  %s" % (m, " ".join(cells)))
    lines.append("")
    for m in range(schedule.num_mult):
        lines.append("multiplier %d operand sources: %s" % (
            m, ", ".join(sorted(schedule.bank.sources[m]))))
    return "\n".join(lines) + "\n"


def summary(schedule, live):
    t = schedule.time
    hit = schedule.hit
    used = len(schedule.issue)
    lines = []
    full = sum(1 for _name, kind, _ops in station_dataflow() if kind == "mul")
    full += sum(1 for name, kind, _ops in station_dataflow() if kind == "sub" and name != "u")
    lines.append("bank products a seed: %d in the recursion, %d neither structurally zero nor unused"
                 % (full * NUM_STATIONS, sum(len(s) for s in live)))
    busy = sorted({m for (_phase, m) in schedule.bank.busy})
    lines.append("NUM_MULT %d: %d of %d slots a frame used (%.0f%%), %d multipliers carry products" % (
        schedule.num_mult, used, FRAME * schedule.num_mult, 100.0 * used / (FRAME * schedule.num_mult),
        len(busy)))
    lines.append("hit offsets H_1..H_3: %s" % ", ".join(str(h) for h in hit))
    lines.append("track offset R: %d (track register written in M+%d)" % (
        schedule.track_offset, schedule.track_write))
    for s in range(1, NUM_STATIONS):
        lines.append("station %d: hit found %d, covariance select %d, Sp %d, rho written %d, "
                     "needed %d; state loop H_%d - H_%d = %d" % (
                         s + 1, hit[s - 1] + LANE_FOUND, t[("predict", s)], t[("sp", s)],
                         schedule.issue[(s, "rho")] + BANK_WRITE, hit[s] + LANE_RHO, s + 1, s,
                         hit[s] - hit[s - 1]))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Write the tile core schedule header for a bank size and print the latency.")
    parser.add_argument("--num-mult", type=int, default=8)
    parser.add_argument("--header", default="rtl/kf_tile_schedule.vh")
    parser.add_argument("--table", help="write the cycle by cycle schedule to this file")
    args = parser.parse_args()
    if not NUM_MULT_RANGE[0] <= args.num_mult <= NUM_MULT_RANGE[1]:
        raise SystemExit("NUM_MULT must be %d to %d" % NUM_MULT_RANGE)

    live = live_products()
    for s, names in enumerate(live):
        implemented = [step for _name, step, *_rest in station_products(s)]
        if sorted(names) != sorted(implemented):
            raise SystemExit("station %d: live products %s differ from the core's %s"
                             % (s + 1, sorted(names), sorted(implemented)))

    schedule = build(args.num_mult)
    command = "--num-mult %d" % args.num_mult
    with open(args.header, "w") as handle:
        handle.write(header(schedule, command))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(summary(schedule, live) + "\n\n" + cycle_table(schedule))
    print(summary(schedule, live))
    return 0


if __name__ == "__main__":
    sys.exit(main())
