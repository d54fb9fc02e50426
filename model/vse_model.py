import argparse
import sys
from collections import Counter

# SIZES
K = 16
LANES = 4
DIM = 128
BEATS = 8
DIMS_PER_BEAT = 16
TERMS = 4
SCORE_W = 24
ID_W = 32
TAG_W = 7
SCORE_MIN = -(1 << (SCORE_W - 1))
SCORE_MAX = (1 << (SCORE_W - 1)) - 1
NULL_ID = (1 << ID_W) - 1
NULL_RECORD = (SCORE_MIN, NULL_ID)
ATTR_MASK = (1 << 64) - 1


# FIELD PACKING
def to_unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit {width} signed bits")
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def check_vector(vector):
    if len(vector) != DIM:
        raise ValueError(f"vector has {len(vector)} dimensions, not {DIM}")
    for element in vector:
        if not -128 <= element <= 127:
            raise ValueError(f"element {element} is not int8")


def pack_bytes(elements):
    word = 0
    for position, element in enumerate(elements):
        word |= to_unsigned(element, 8) << (8 * position)
    return word


# FUNCTION
def score(query, vector):
    check_vector(query)
    check_vector(vector)
    return sum(q * v for q, v in zip(query, vector))


def passes(attr, predicate):
    enabled = [t for t in range(TERMS) if predicate["enables"][t]]
    if not enabled:
        return True
    for term in enabled:
        if attr & predicate["mask"][term] & ATTR_MASK == predicate["match"][term]:
            return True
    return False


def rank_key(record):
    return (-record[0], record[1])


def best(records, k):
    ranked = sorted(records, key=rank_key)[:k]
    return ranked + [NULL_RECORD] * (k - len(ranked))


def passing_lines(query, predicate, shards):
    found = []
    for shard in shards:
        for line in shard:
            if passes(line["attr"], predicate):
                found.append((score(query, line["vector"]), line["id"], line))
    return found


def scan_query(query, predicate, shards, k=K):
    # Bounds are ignored here: every passing line is ranked.
    found = passing_lines(query, predicate, shards)
    return best([(value, line_id) for value, line_id, _ in found], k)


def result_well_formed(results, query, shards, k=K):
    """True when results are k ranked records of real lines with their true scores."""
    if len(results) != k or results != sorted(results, key=rank_key):
        return False
    lines = Counter((score(query, line["vector"]), line["id"]) for shard in shards for line in shard)
    real = [record for record in results if record != NULL_RECORD]
    if results[len(real):] != [NULL_RECORD] * (k - len(real)):
        return False
    return not Counter(real) - lines


def result_allowed(results, query, predicate, shards, k=K):
    """True when results is what the engine may return for this query.

    The engine returns the k best of all passing lines less some lines whose
    score exceeds their bound, because it may skip those. With every bound
    kept this is exactly scan_query.
    """
    if len(results) != k:
        return False
    if results != sorted(results, key=rank_key):
        return False
    found = passing_lines(query, predicate, shards)
    available = Counter((value, line_id) for value, line_id, _ in found)
    real = [record for record in results if record != NULL_RECORD]
    if Counter(real) - available:
        return False
    if results[len(real):] != [NULL_RECORD] * (k - len(real)):
        return False
    missing = available - Counter(real)
    for value, line_id, line in found:
        record = (value, line_id)
        if not missing[record]:
            continue
        ranks_inside = len(real) < k or rank_key(record) < rank_key(real[-1])
        if ranks_inside and value <= line["bound"]:
            return False
    return True


# PACKING
def header_word(line, last=False, no_line=False):
    word = 0
    if line is not None:
        word |= line["id"] & NULL_ID
        word |= (line["attr"] & ATTR_MASK) << 32
        word |= to_unsigned(line["bound"], SCORE_W) << 96
    elif not no_line:
        raise ValueError("a header without a line must have no_line set")
    word |= int(last) << 120
    word |= int(no_line) << 121
    return word


def shard_headers(shard):
    if not shard:
        return [header_word(None, last=True, no_line=True)]
    final = len(shard) - 1
    return [header_word(line, last=index == final) for index, line in enumerate(shard)]


def vector_beats(vector):
    check_vector(vector)
    return [pack_bytes(vector[DIMS_PER_BEAT * b:DIMS_PER_BEAT * (b + 1)]) for b in range(BEATS)]


def query_beats(query, tag, entry):
    if not 0 <= tag < (1 << TAG_W):
        raise ValueError(f"tag {tag} out of range")
    if not 0 <= entry < 4:
        raise ValueError(f"predicate entry {entry} out of range")
    return [tag | entry << 7] + vector_beats(query)


def query_store_words(query):
    beats = vector_beats(query)
    return [beats[2 * w] | beats[2 * w + 1] << 128 for w in range(4)]


def result_records(results, tag):
    final = len(results) - 1
    records = []
    for index, (value, line_id) in enumerate(results):
        word = to_unsigned(value, SCORE_W)
        word |= (line_id & NULL_ID) << 24
        word |= (tag & ((1 << TAG_W) - 1)) << 56
        word |= int(index == final) << 63
        records.append(word)
    return records


def decode_record(word):
    return {
        "score": to_signed(word, SCORE_W),
        "id": (word >> 24) & NULL_ID,
        "tag": (word >> 56) & ((1 << TAG_W) - 1),
        "last": bool(word >> 63),
    }


# SELF TEST
def selftest():
    checks = []

    def check(name, condition):
        checks.append((name, bool(condition)))

    extreme = [-128] * DIM
    check("largest score", score(extreme, extreme) == 2097152)
    check("smallest score", score(extreme, [127] * DIM) == -2080768)

    none_enabled = {"enables": [False] * 4, "mask": [0] * 4, "match": [0] * 4}
    bit_five = {"enables": [False, True, False, False], "mask": [0, 0x20, 0, 0], "match": [0, 0x20, 0, 0]}
    check("no term passes all", passes(0x1234, none_enabled))
    check("term match", passes(0x20, bit_five) and not passes(0x1F, bit_five))

    unit = [1] + [0] * (DIM - 1)
    lines = [{"id": i, "attr": 0, "bound": 100, "vector": [v] + [0] * (DIM - 1)}
             for i, v in ((7, 5), (3, 5), (9, 6))]
    shards = [lines[:2], [lines[2]], [], []]
    check("ties by lower id", scan_query(unit, none_enabled, shards, k=4) == [(6, 9), (5, 3), (5, 7), NULL_RECORD])

    records = result_records([(-3, 0x12345678), NULL_RECORD], 0x55)
    check("record fields", decode_record(records[0]) == {"score": -3, "id": 0x12345678, "tag": 0x55, "last": False})
    check("null record last", records[1] == (0x800000 | NULL_ID << 24 | 0x55 << 56 | 1 << 63))

    beat = vector_beats([-1] + list(range(1, DIM)))[0]
    check("beat byte order", beat & 0xFFFF == 0x01FF)
    check("query beat 0", query_beats(unit, 0x7F, 3)[0] == 0x1FF)
    check("header fields", header_word({"id": 1, "attr": 2, "bound": -1, "vector": unit}, last=True)
          == 1 | 2 << 32 | 0xFFFFFF << 96 | 1 << 120)

    failed = [name for name, ok in checks if not ok]
    for name, ok in checks:
        print(f"{'ok  ' if ok else 'FAIL'} {name}")
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Reference model of the vector scan engine")
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
