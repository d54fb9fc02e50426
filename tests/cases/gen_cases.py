import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import vse_model as model  # noqa: E402

CASES = os.path.dirname(os.path.abspath(__file__))

# CASE FILE
# One 128-bit word a line. A kind word, kind in [127:120], starts each item: CASE (K, queries,
# predicates, lines), LINE (ID, then 8 beats), PRED (4 words of mask [63:0] and match [127:64],
# then the enables), JOB (index, tag, entry, predicate, alternative predicate, weak check, held
# lane plus one, either check, then 9 query beats, 4 LANE items of header and info pairs, and
# EXPECT with K records, or 2K for an either check: those of the predicate, then those of the
# alternative) and END.
# The info word holds the score [23:0] and whether the line passes [32], passes the
# alternative [33] or is no line [34].
KIND_CASE = 0x01
KIND_LINE = 0x02
KIND_PRED = 0x03
KIND_JOB = 0x04
KIND_LANE = 0x05
KIND_EXPECT = 0x06
KIND_END = 0xFF

ALL_PASS = {"enables": [False] * 4, "mask": [0] * 4, "match": [0] * 4}
MASK64 = (1 << 64) - 1


def kind_word(kind, fields=0):
    return kind << 120 | fields


def predicate(terms):
    """terms: list of (term, mask, match)."""
    result = {"enables": [False] * 4, "mask": [0] * 4, "match": [0] * 4}
    for term, mask, match in terms:
        result["enables"][term] = True
        result["mask"][term] = mask & MASK64
        result["match"][term] = match & MASK64
    return result


def random_predicate(rng, wide=True):
    terms = []
    for term in rng.sample(range(4), rng.randint(1, 3)):
        bits = rng.sample(range(64 if wide else 32), rng.randint(1, 3))
        mask = sum(1 << b for b in bits)
        match = sum(1 << b for b in bits if rng.random() < 0.5)
        terms.append((term, mask, match))
    return predicate(terms)


def random_vector(rng, low=-128, high=127):
    return [rng.randint(low, high) for _ in range(model.DIM)]


class Case:
    def __init__(self, name, seed, junk=False):
        self.name = name
        self.junk = junk
        self.rng = random.Random(seed)
        self.lines = {}
        self.predicates = []
        self.jobs = []

    # BUILDING
    def new_id(self, high=False):
        while True:
            line_id = self.rng.getrandbits(32)
            if high:
                line_id |= 1 << 31
            if line_id != model.NULL_ID and line_id not in self.lines:
                return line_id

    def line(self, vector, attr=None, bound=None, query=None, slack=None, line_id=None):
        if line_id is None:
            line_id = self.new_id()
        if line_id in self.lines:
            raise ValueError(f"line ID {line_id:#x} used twice")
        if attr is None:
            attr = self.rng.getrandbits(64)
        if bound is None:
            value = model.score(query, vector)
            if slack is None:
                slack = self.rng.choice([0, 0, 1, self.rng.randint(2, 4000)])
            bound = min(model.SCORE_MAX, value + slack)
        entry = {"id": line_id, "attr": attr, "bound": bound, "vector": vector}
        self.lines[line_id] = entry
        return entry

    def random_lines(self, count, query, **options):
        return [self.line(random_vector(self.rng), query=query, **options) for _ in range(count)]

    def pred(self, value):
        self.predicates.append(value)
        return len(self.predicates) - 1

    def job(self, query, tag, entry, pred, shards, alt=None, held=None, either=False):
        """shards: four lists of line dicts; None in a list is a header without a line.

        held: a lane whose headers the run holds back until the other lanes' lines are in.
        either: the records must be exactly those of pred or exactly those of alt."""
        if len(shards) != model.LANES:
            raise ValueError("a job needs four shards")
        self.jobs.append({"query": query, "tag": tag, "entry": entry, "pred": pred,
                          "alt": alt, "shards": shards, "held": held, "either": either})
        return len(self.jobs) - 1

    # CHECKS OF THE CASE ITSELF
    def check_job(self, job):
        seen = set()
        for shard in job["shards"]:
            for entry in shard:
                if entry is None:
                    continue
                if entry["id"] in seen:
                    raise ValueError(f"{self.name}: line ID {entry['id']:#x} twice in one query")
                seen.add(entry["id"])
                if model.score(job["query"], entry["vector"]) > entry["bound"]:
                    raise ValueError(f"{self.name}: line {entry['id']:#x} scores above its bound")

    # OUTPUT
    def headers(self, shard):
        real = [entry for entry in shard if entry is not None]
        if not real and not shard:
            return [(model.header_word(None, last=True, no_line=True), None)]
        words = []
        final = len(shard) - 1
        for index, entry in enumerate(shard):
            last = index == final
            if entry is None:
                words.append((model.header_word(None, last=last, no_line=True), None))
            else:
                words.append((model.header_word(entry, last=last), entry))
        return words

    def info_word(self, job, entry):
        if entry is None:
            return 1 << 34
        value = model.score(job["query"], entry["vector"])
        word = model.to_unsigned(value, model.SCORE_W)
        if model.passes(entry["attr"], self.predicates[job["pred"]]):
            word |= 1 << 32
        alt = job["alt"] if job["alt"] is not None else job["pred"]
        if model.passes(entry["attr"], self.predicates[alt]):
            word |= 1 << 33
        return word

    def expected(self, job):
        shards = [[entry for entry in shard if entry is not None] for shard in job["shards"]]
        results = model.scan_query(job["query"], self.predicates[job["pred"]], shards, model.K)
        records = model.result_records(results, job["tag"])
        if job["either"]:
            results = model.scan_query(job["query"], self.predicates[job["alt"]], shards, model.K)
            records += model.result_records(results, job["tag"])
        return records

    def write(self):
        words = [kind_word(KIND_CASE, model.K | len(self.jobs) << 16 | len(self.predicates) << 32
                           | len(self.lines) << 48)]
        for line_id in sorted(self.lines):
            words.append(kind_word(KIND_LINE, line_id))
            words.extend(model.vector_beats(self.lines[line_id]["vector"]))
        for index, value in enumerate(self.predicates):
            words.append(kind_word(KIND_PRED, index))
            for term in range(4):
                words.append(value["mask"][term] | value["match"][term] << 64)
            words.append(sum(1 << t for t in range(4) if value["enables"][t]))
        for index, job in enumerate(self.jobs):
            self.check_job(job)
            alt = job["alt"] if job["alt"] is not None else job["pred"]
            weak = job["alt"] is not None and not job["either"]
            held = 0 if job["held"] is None else job["held"] + 1
            words.append(kind_word(KIND_JOB, index | job["tag"] << 16 | job["entry"] << 24
                                   | job["pred"] << 32 | alt << 40 | int(weak) << 48 | held << 52
                                   | int(job["either"]) << 49))
            beats = model.query_beats(job["query"], job["tag"], job["entry"])
            if self.junk:
                beats[0] |= self.rng.getrandbits(119) << 9
            words.extend(beats)
            for lane, shard in enumerate(job["shards"]):
                pairs = self.headers(shard)
                words.append(kind_word(KIND_LANE, lane | len(pairs) << 32))
                for header, entry in pairs:
                    if self.junk:
                        header |= self.rng.getrandbits(6) << 122
                    words.append(header)
                    words.append(self.info_word(job, entry))
            records = self.expected(job)
            words.append(kind_word(KIND_EXPECT, len(records)))
            words.extend(records)
        words.append(kind_word(KIND_END))
        path = os.path.join(CASES, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write("// Generated by tests/cases/gen_cases.py; do not edit.\n")
            for word in words:
                handle.write(f"{word:032x}\n")
        return len(words)


# QUERIES AND VECTORS OF CHOSEN SIGN
def aligned_vector(rng, query, sign, low=40, high=127):
    vector = []
    for element in query:
        magnitude = rng.randint(low, high)
        direction = 1 if element >= 0 else -1
        vector.append(max(-128, min(127, sign * direction * magnitude)))
    return vector


def shard_split(rng, lines, lanes=model.LANES):
    shards = [[] for _ in range(lanes)]
    for entry in lines:
        shards[rng.randrange(lanes)].append(entry)
    return shards


# LINES OF A CHOSEN SCORE
def tuning_query(rng, low=100):
    """A query of large elements, with element 0 at 1 so that any score in reach can be met."""
    query = [rng.choice([-1, 1]) * rng.randint(low, 127) for _ in range(model.DIM)]
    query[0] = 1
    return query


def vector_with_score(rng, query, target):
    """A vector whose score against query is exactly target."""
    order = sorted(range(1, model.DIM), key=lambda d: -abs(query[d]))
    for _ in range(100):
        vector = [rng.randint(-8, 8) for _ in range(model.DIM)]
        residual = target - model.score(query, vector)
        for d in order:
            step = round(residual / query[d])
            value = max(-128, min(127, vector[d] + step))
            residual -= (value - vector[d]) * query[d]
            vector[d] = value
        if -128 <= vector[0] + residual <= 127:
            vector[0] += residual
            if model.score(query, vector) != target:
                raise ValueError("vector_with_score missed its target")
            return vector
    raise ValueError(f"no vector scores {target}")


def level_keys(rng, group, count, clusters=1):
    """Scores and IDs whose list keys are equal above a 4-bit group and random at it and below.

    The key is the score, then the inverted ID, so groups 0 to 7 are ID nibbles and groups 8 to
    13 score nibbles. A compare of two such keys is decided at that group almost every time."""
    keys = []
    taken = set()
    for _ in range(clusters):
        base_score = rng.randrange(-0x180000, 0x180000)
        base_id = rng.getrandbits(32)
        found = 0
        while found < count // clusters:
            value = base_score
            line_id = base_id
            if group >= 8:
                bits = 4 * (group - 7)
                value = model.to_signed(model.to_unsigned(value, model.SCORE_W) & ~((1 << bits) - 1)
                                        | rng.getrandbits(bits), model.SCORE_W)
                line_id = rng.getrandbits(32)
                if not -1600000 <= value <= 1600000:
                    continue
            else:
                bits = 4 * (group + 1)
                line_id = line_id & ~((1 << bits) - 1) | rng.getrandbits(bits)
            if line_id in taken or line_id == model.NULL_ID:
                continue
            taken.add(line_id)
            keys.append((value, line_id))
            found += 1
    return keys


# RUNS
def case_workload():
    case = Case("workload", 101)
    rng = case.rng
    odd = case.pred(predicate([(0, 1, 1)]))
    everything = case.pred(ALL_PASS)
    mixed = case.pred(predicate([(0, 0x3, 0x1), (2, 1 << 40, 1 << 40)]))

    query = random_vector(rng)
    headers_only = [case.line(random_vector(rng), attr=rng.getrandbits(64) & ~1, query=query)
                    for _ in range(300)]
    case.job(query, 0x11, 0, odd, [headers_only, [], [], []])

    query = random_vector(rng)
    scored = case.random_lines(256, query, bound=model.SCORE_MAX)
    case.job(query, 0x22, 1, everything, [scored, [], [], []])

    for tag in range(4):
        query = random_vector(rng)
        shards = [case.random_lines(72, query) for _ in range(model.LANES)]
        case.job(query, 0x30 + tag, 2, mixed, shards)
    return case


def case_random():
    case = Case("random", 202, junk=True)
    rng = case.rng
    preds = [case.pred(ALL_PASS if entry == 1 else random_predicate(rng)) for entry in range(4)]
    for index in range(24):
        query = random_vector(rng)
        entry = rng.randrange(4)
        shared = random_vector(rng)
        falling = rng.random() < 0.4
        shards = []
        for lane in range(model.LANES):
            count = rng.choice([0, rng.randint(1, 6), rng.randint(16, 56)])
            shard = case.random_lines(count, query, slack=rng.randint(0, 300) if falling else None)
            if falling:
                shard.sort(key=lambda entry: -model.score(query, entry["vector"]))
            if shard and rng.random() < 0.3:
                shard.insert(rng.randrange(len(shard) + 1), None)
            if rng.random() < 0.3:
                shard.append(case.line(list(shared), query=query, slack=0))
            shards.append(shard)
        case.job(query, rng.getrandbits(7), entry, preds[entry], shards)
    return case


def case_slot_reuse():
    case = Case("slot_reuse", 303)
    rng = case.rng
    everything = case.pred(ALL_PASS)

    def negative_job(tag):
        query = random_vector(rng)
        lines = [case.line(aligned_vector(rng, query, -1, 1, 60), query=query,
                           slack=rng.randint(0, 40)) for _ in range(48)]
        return case.job(query, tag, 0, everything, shard_split(rng, lines))

    def high_job(tag):
        query = random_vector(rng)
        lines = [case.line(aligned_vector(rng, query, 1, 60, 127), query=query, slack=0)
                 for _ in range(40)]
        return case.job(query, tag, 0, everything, shard_split(rng, lines))

    def low_job(tag):
        query = random_vector(rng)
        lines = case.random_lines(40, query, slack=rng.randint(0, 100))
        return case.job(query, tag, 0, everything, shard_split(rng, lines))

    def tiny_job(tag):
        query = random_vector(rng)
        lines = case.random_lines(rng.randint(0, 3), query)
        return case.job(query, tag, 0, everything, shard_split(rng, lines))

    negative_job(0x01)
    for tag in range(15):
        tiny_job(0x40 + tag)
    high_job(0x02)
    for tag in range(15):
        tiny_job(0x50 + tag)
    low_job(0x03)
    high_job(0x04)
    negative_job(0x05)
    low_job(0x06)
    return case


def case_predicate():
    case = Case("predicate", 404)
    rng = case.rng
    first = case.pred(predicate([(0, 0x3, 0x1), (1, 0x30, 0x30)]))
    second = case.pred(predicate([(2, 0xC0, 0x40)]))
    zero = case.pred(predicate([(0, 0x0000_0003_0000_0010, 0x0000_0001_0000_0010),
                                (3, 0x8000_0000_0000_0000, 0x8000_0000_0000_0000)]))
    third = case.pred(predicate([(0, 0xF, 0x5), (1, 0x300, 0x300)]))
    rewritten = case.pred(predicate([(0, 0xF, 0xA), (1, 0x300, 0x300)]))

    def job(entry, pred, alt=None, count=20):
        query = random_vector(rng)
        shards = [case.random_lines(count, query) for _ in range(model.LANES)]
        return case.job(query, rng.getrandbits(7), entry, pred, shards, alt=alt)

    job(1, first)
    job(1, first)
    job(2, second)
    job(0, zero)
    job(3, third, alt=rewritten)
    job(3, third, alt=rewritten)
    job(3, rewritten)
    job(0, zero, count=12)

    # one term alone with a mask in every byte: a near miss in each byte on every lane, and
    # fewer passing lines than K, so that every decision shows in the records
    for term in range(4):
        mask = 0
        for chunk in range(8):
            for bit in rng.sample(range(8), rng.randint(1, 3)):
                mask |= 1 << (8 * chunk + bit)
        match = mask & rng.getrandbits(64)
        single = case.pred(predicate([(term, mask, match)]))
        query = random_vector(rng)
        shards = []
        for lane in range(model.LANES):
            shard = []
            for chunk in range(8):
                bits = [bit for bit in range(8 * chunk, 8 * chunk + 8) if mask >> bit & 1]
                attr = (rng.getrandbits(64) & ~mask | match) ^ 1 << rng.choice(bits)
                shard.append(case.line(random_vector(rng), attr=attr, query=query))
            for _ in range(2):
                shard.append(case.line(random_vector(rng), attr=rng.getrandbits(64) & ~mask | match,
                                       query=query))
            rng.shuffle(shard)
            shards.append(shard)
        case.job(query, rng.getrandbits(7), term, single, shards)

    # entry 0 rewritten while its query waits for a slot behind 16 queries of entry 1. The old
    # and new words differ in one register word, so a mix of words is one or the other.
    everything = case.pred(ALL_PASS)
    for _ in range(16):
        query = random_vector(rng)
        shards = [case.random_lines(rng.randint(0, 3), query) for _ in range(model.LANES)]
        case.job(query, rng.getrandbits(7), 1, everything, shards)
    old = case.pred(predicate([(0, 0xFF, 0x5A), (2, 0x300, 0x100)]))
    new = case.pred(predicate([(0, 0xFF, 0xA5), (2, 0x300, 0x100)]))
    query = random_vector(rng)
    shards = []
    for lane in range(model.LANES):
        shard = []
        for _ in range(24):
            attr = rng.getrandbits(64) & ~0x3FF | rng.choice([0x5A, 0xA5, 0x5A, 0xA5, 0x33])
            shard.append(case.line(random_vector(rng), attr=attr, query=query))
        shards.append(shard)
    case.job(query, rng.getrandbits(7), 0, new, shards, alt=old, either=True)
    return case


def case_core_reset():
    case = Case("core_reset", 505)
    rng = case.rng
    first = case.pred(predicate([(0, 0x1, 0x1)]))
    second = case.pred(predicate([(0, 0x6, 0x2)]))
    everything = case.pred(ALL_PASS)

    def job(entry, pred, count):
        query = random_vector(rng)
        shards = [case.random_lines(count, query) for _ in range(model.LANES)]
        return case.job(query, rng.getrandbits(7), entry, pred, shards)

    job(1, first, 48)
    job(1, everything, 16)
    job(1, everything, 16)
    job(2, second, 40)
    job(0, everything, 16)
    job(0, everything, 12)
    job(0, everything, 12)
    job(0, everything, 12)
    job(0, everything, 12)
    return case


def case_reg_reset():
    case = Case("reg_reset", 606)
    rng = case.rng
    preds = [case.pred(random_predicate(rng)), case.pred(random_predicate(rng))]
    for index in range(8):
        query = random_vector(rng)
        entry = index % 2
        shards = [case.random_lines(rng.randint(10, 24), query) for _ in range(model.LANES)]
        case.job(query, rng.getrandbits(7), entry, preds[entry], shards)
    return case


def case_ties():
    case = Case("ties", 707)
    rng = case.rng
    everything = case.pred(ALL_PASS)
    few = case.pred(predicate([(1, 1 << 63 | 1, 1 << 63 | 1)]))

    # equal scores across lanes, exact bounds, lower IDs arriving late
    query = random_vector(rng)
    vectors = [random_vector(rng) for _ in range(8)]
    shards = [[] for _ in range(model.LANES)]
    for copy in range(6):
        for vector in vectors:
            lane = rng.randrange(model.LANES)
            line_id = case.new_id(high=rng.random() < 0.5)
            shards[lane].append(case.line(list(vector), query=query, slack=0, line_id=line_id))
    for shard in shards:
        shard.sort(key=lambda entry: -entry["id"])
    case.job(query, 0x01, 0, everything, shards)

    # fewer than K passing lines
    query = random_vector(rng)
    shards = []
    for lane in range(model.LANES):
        shard = case.random_lines(15, query, attr=0)
        for entry in rng.sample(shard, 2 if lane < 3 else 1):
            entry["attr"] = 1 << 63 | 1 | rng.getrandbits(20) << 8
        shards.append(shard)
    case.job(query, 0x02, 1, few, shards)

    # empty shards on two lanes
    query = random_vector(rng)
    case.job(query, 0x03, 0, everything,
             [case.random_lines(30, query), [], case.random_lines(5, query), []])

    # every shard empty
    case.job(random_vector(rng), 0x04, 0, everything, [[], [], [], []])

    # headers without a line inside and at the end of a shard
    query = random_vector(rng)
    shards = []
    for lane in range(model.LANES):
        shard = case.random_lines(8, query)
        shard.insert(3, None)
        if lane % 2:
            shard.append(None)
        shards.append(shard)
    case.job(query, 0x05, 0, everything, shards)

    # exactly K lines, then K + 1 with a tie at the K-th place
    query = random_vector(rng)
    case.job(query, 0x06, 0, everything, shard_split(rng, case.random_lines(model.K, query)))
    query = random_vector(rng)
    lines = case.random_lines(model.K - 1, query, slack=0)
    values = sorted(model.score(query, entry["vector"]) for entry in lines)
    tie = next(entry for entry in lines if model.score(query, entry["vector"]) == values[0])
    lines.append(case.line(list(tie["vector"]), query=query, slack=0,
                           line_id=tie["id"] ^ 0x1 if tie["id"] ^ 0x1 not in case.lines else None))
    lines.append(case.line(list(tie["vector"]), query=query, slack=0))
    case.job(query, 0x07, 0, everything, shard_split(rng, lines))

    # extreme scores and IDs
    low = [-128] * model.DIM
    query = list(low)
    extremes = [
        case.line(list(low), query=query, slack=0, line_id=0),
        case.line([127] * model.DIM, query=query, slack=0, line_id=0xFFFFFFFE),
        case.line(list(low), query=query, slack=0, line_id=0x80000000),
        case.line([0] * model.DIM, query=query, slack=0),
    ]
    case.job(query, 0x7F, 0, everything, [extremes[:2], extremes[2:3], extremes[3:], []])

    # list keys decided at one 4-bit group, for every group and lane: the focus lane holds every
    # line that can be returned, in random order, so that its own list shows in the records
    for group in range(14):
        for focus in range(model.LANES):
            query = tuning_query(rng)
            if group == 0:
                keys = level_keys(rng, group, 48, clusters=3)
            else:
                keys = level_keys(rng, group, 40)
            shards = [[] for _ in range(model.LANES)]
            for value, line_id in keys:
                vector = vector_with_score(rng, query, value)
                shards[focus].append(case.line(vector, bound=model.SCORE_MAX, line_id=line_id))
            rng.shuffle(shards[focus])
            for lane in range(model.LANES):
                if lane != focus:
                    for _ in range(2):
                        value = -1500000 + rng.randrange(1000)
                        vector = vector_with_score(rng, query, value)
                        shards[lane].append(case.line(vector, bound=value))
            case.job(query, rng.getrandbits(7), 0, everything, shards)
    return case


def case_full_slots():
    case = Case("full_slots", 808)
    rng = case.rng
    everything = case.pred(ALL_PASS)
    for index in range(18):
        query = random_vector(rng)
        shards = [case.random_lines(rng.randint(0, 4), query) for _ in range(model.LANES)]
        case.job(query, index, 0, everything, shards)

    # 15 slots in use, then queries whose beats come with gaps into the last free slot
    for index in range(15):
        query = random_vector(rng)
        shards = [case.random_lines(rng.randint(0, 3), query) for _ in range(model.LANES)]
        case.job(query, 0x20 + index, 0, everything, shards)
    for index in range(4):
        query = random_vector(rng)
        shards = [case.random_lines(rng.randint(4, 12), query) for _ in range(model.LANES)]
        case.job(query, 0x40 + index, 0, everything, shards)
    return case


def case_result_stall():
    case = Case("result_stall", 909)
    rng = case.rng
    preds = [case.pred(ALL_PASS), case.pred(random_predicate(rng, wide=False))]
    for index in range(6):
        query = random_vector(rng)
        entry = index % 2
        shards = [case.random_lines(rng.randint(20, 32), query) for _ in range(model.LANES)]
        case.job(query, 0x20 + index, entry, preds[entry], shards)
    return case


def case_threshold():
    case = Case("threshold", 1010)
    rng = case.rng
    everything = case.pred(ALL_PASS)

    # rising scores dealt round robin, low decoys in the second half of each shard
    query = random_vector(rng)
    vectors = [random_vector(rng) for _ in range(4 * 80)]
    vectors.sort(key=lambda vector: model.score(query, vector))
    decoys, rising = vectors[:4 * 20], vectors[4 * 20:]
    shards = [[] for _ in range(model.LANES)]
    for index, vector in enumerate(rising):
        shards[index % model.LANES].append(case.line(vector, query=query, slack=0))
    for index, vector in enumerate(decoys):
        lane = index % model.LANES
        position = rng.randint(len(shards[lane]) // 2, len(shards[lane]))
        shards[lane].insert(position, case.line(vector, query=query, slack=rng.randint(0, 200)))
    case.job(query, 0x31, 0, everything, shards)

    # lane 0 sets the threshold, the other lanes start late and lie below it
    query = random_vector(rng)
    vectors = [random_vector(rng) for _ in range(160)]
    vectors.sort(key=lambda vector: model.score(query, vector))
    shards = [[case.line(vector, query=query, slack=0) for vector in vectors[100:]]]
    for lane in range(1, model.LANES):
        shards.append([case.line(vector, query=query, slack=rng.randint(0, 100))
                       for vector in vectors[lane - 1:100:3]])
    case.job(query, 0x32, 0, everything, shards)

    # exact thresholds: three lanes make the K-th score exactly target, then the held lane sees
    # bounds of target less one, which it must skip, and target, which it must fetch. The two
    # targets are complements, so every threshold bit is seen at 0 and at 1 on every lane.
    for target in (0x155555, -0x155556):
        for held in range(model.LANES):
            query = tuning_query(rng)
            others = [lane for lane in range(model.LANES) if lane != held]
            values = [target + 37 * index for index in range(model.K)]
            values += [target - 4000 - index for index in range(3)]
            rng.shuffle(values)
            shards = [[] for _ in range(model.LANES)]
            for index, value in enumerate(values):
                shards[others[index % len(others)]].append(
                    case.line(vector_with_score(rng, query, value), bound=model.SCORE_MAX))
            for bound in (target - 1, target, target - 1, target):
                value = bound - 1000 - rng.randrange(500)
                shards[held].append(case.line(vector_with_score(rng, query, value), bound=bound))
            last = vector_with_score(rng, query, target - 3000)
            shards[held].append(case.line(last, bound=model.SCORE_MAX))
            case.job(query, rng.getrandbits(7), 0, everything, shards, held=held)
    return case


def case_backpressure():
    case = Case("backpressure", 1111, junk=True)
    rng = case.rng
    preds = [case.pred(random_predicate(rng)), case.pred(ALL_PASS)]
    for index in range(10):
        query = random_vector(rng)
        entry = index % 2
        shards = [case.random_lines(rng.randint(4, 20), query, slack=rng.randint(0, 300))
                  for _ in range(model.LANES)]
        if index % 2:
            for shard in shards:
                shard.sort(key=lambda entry: -model.score(query, entry["vector"]))
        case.job(query, rng.getrandbits(7), entry, preds[entry], shards)

    # many survivors on lane 0, for a long vector request stall
    query = random_vector(rng)
    shards = [case.random_lines(48, query, bound=model.SCORE_MAX)]
    shards += [case.random_lines(rng.randint(2, 6), query) for _ in range(model.LANES - 1)]
    case.job(query, rng.getrandbits(7), 1, preds[1], shards)
    return case


def case_list_order():
    case = Case("list_order", 1212)
    rng = case.rng
    everything = case.pred(ALL_PASS)

    # one lane takes K + 1 lines, the others none. The first three arrive in falling order and the
    # next K - 3 each rank above all lines before them, which moves the second and third lines to
    # the last two places of the full lane list. The last line ranks between those two, so it must
    # enter and push the third line out. The run holds it until the other lines are scored, and with
    # exact bounds the lane's own K-th score decides whether it is fetched.
    for exact in (False, True):
        for focus in range(model.LANES):
            query = random_vector(rng)
            vectors = []
            values = set()
            while len(vectors) < model.K + 1:
                vector = random_vector(rng)
                value = model.score(query, vector)
                if value not in values:
                    values.add(value)
                    vectors.append(vector)
            vectors.sort(key=lambda vector: -model.score(query, vector))
            rising = vectors[:model.K - 3][::-1]
            first, second, last, third = vectors[model.K - 3:]
            options = {"slack": 0} if exact else {"bound": model.SCORE_MAX}
            shards = [[] for _ in range(model.LANES)]
            shards[focus] = [case.line(vector, query=query, **options)
                             for vector in [first, second, third] + rising + [last]]
            case.job(query, rng.getrandbits(7), 0, everything, shards)
    return case


def main():
    builders = [case_workload, case_random, case_slot_reuse, case_predicate, case_core_reset,
                case_reg_reset, case_ties, case_full_slots, case_result_stall, case_threshold,
                case_backpressure, case_list_order]
    for build in builders:
        case = build()
        count = case.write()
        print(f"{case.name}: {len(case.jobs)} queries, {len(case.lines)} lines, {count} words")


if __name__ == "__main__":
    main()
