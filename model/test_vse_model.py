import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vse_model as model

ALL_PASS = {"enables": [False] * 4, "mask": [0] * 4, "match": [0] * 4}
FIRST_DIM = [1] + [0] * 127


def line(line_id, value, attr=0, bound=model.SCORE_MAX):
    return {"id": line_id, "attr": attr, "bound": bound, "vector": [value] + [0] * 127}


def test_score_range():
    assert model.score([-128] * 128, [-128] * 128) == 2097152
    assert model.score([-128] * 128, [127] * 128) == -2080768
    assert model.score(list(range(-64, 64)), [1] * 128) == -64


def test_predicate_terms_ored():
    predicate = {
        "enables": [True, False, True, False],
        "mask": [0xF0, 0xFF, 1 << 63, 0],
        "match": [0x30, 0x00, 1 << 63, 0],
    }
    assert model.passes(0x3A, predicate)
    assert model.passes(1 << 63, predicate)
    assert not model.passes(0x00, predicate)
    assert not model.passes(0x4A, predicate)
    assert model.passes(0, ALL_PASS)


def test_equal_scores_lower_id_first():
    shards = [
        [line(40, 9), line(12, 7)],
        [line(11, 9)],
        [line(0x80000000, 9)],
        [line(5, 7), line(3, 2)],
    ]
    results = model.scan_query(FIRST_DIM, ALL_PASS, shards, k=5)
    assert results == [(9, 11), (9, 40), (9, 0x80000000), (7, 5), (7, 12)]


def test_fewer_than_k_pass():
    odd = {"enables": [True, False, False, False], "mask": [1, 0, 0, 0], "match": [1, 0, 0, 0]}
    shards = [[line(1, -5, attr=1), line(2, 50, attr=0)], [line(3, 4, attr=3)], [], []]
    results = model.scan_query(FIRST_DIM, odd, shards, k=24)
    assert len(results) == 24
    assert results[:2] == [(4, 3), (-5, 1)]
    assert results[2:] == [(-(1 << 23), 0xFFFFFFFF)] * 22
    records = model.result_records(results, tag=9)
    assert [word >> 63 for word in records] == [0] * 23 + [1]
    assert records[-1] == 0x800000 | 0xFFFFFFFF << 24 | 9 << 56 | 1 << 63


def test_empty_shard():
    assert model.shard_headers([]) == [1 << 120 | 1 << 121]
    assert model.scan_query(FIRST_DIM, ALL_PASS, [[], [], [], []], k=3) == [model.NULL_RECORD] * 3
    shards = [[], [line(8, -1)], [], []]
    assert model.scan_query(FIRST_DIM, ALL_PASS, shards, k=2) == [(-1, 8), model.NULL_RECORD]


def test_bound_violation_allowance():
    # line 6 scores 90 with bound 10, so the engine may skip it
    shards = [[line(6, 90, bound=10), line(7, 50, bound=50)], [line(8, 20, bound=30)], [], []]
    exact = model.scan_query(FIRST_DIM, ALL_PASS, shards, k=2)
    assert exact == [(90, 6), (50, 7)]
    assert model.result_allowed(exact, FIRST_DIM, ALL_PASS, shards, k=2)
    assert model.result_allowed([(50, 7), (20, 8)], FIRST_DIM, ALL_PASS, shards, k=2)
    assert not model.result_allowed([(90, 6), (20, 8)], FIRST_DIM, ALL_PASS, shards, k=2)
    assert not model.result_allowed([(50, 7), model.NULL_RECORD], FIRST_DIM, ALL_PASS, shards, k=2)


def test_well_formed_set():
    shards = [[line(1, 3)], [line(2, 8)], [], []]
    assert model.result_well_formed([(3, 1), model.NULL_RECORD], FIRST_DIM, shards, k=2)
    assert not model.result_well_formed([(3, 1), (8, 2)], FIRST_DIM, shards, k=2)
    assert not model.result_well_formed([(4, 1), model.NULL_RECORD], FIRST_DIM, shards, k=2)
    assert not model.result_well_formed([model.NULL_RECORD, (3, 1)], FIRST_DIM, shards, k=2)


def test_port_packing():
    query = [(d % 7) - 3 for d in range(128)]
    beats = model.query_beats(query, tag=0x41, entry=2)
    assert beats[0] == 0x41 | 2 << 7
    assert beats[1] & 0xFF == 0xFD
    assert beats[8] >> 120 == 0xFE
    words = model.query_store_words(query)
    assert words[1] & 0xFF == 0x01
    assert words[1] >> 248 == 0xFD
    header = model.header_word(
        {"id": 0xDEADBEEF, "attr": 0x0123456789ABCDEF, "bound": -2, "vector": query}, last=True)
    assert header == 0xDEADBEEF | 0x0123456789ABCDEF << 32 | 0xFFFFFE << 96 | 1 << 120
    record = model.result_records([(-2080768, 77)], tag=127)[0]
    assert model.decode_record(record) == {"score": -2080768, "id": 77, "tag": 127, "last": True}


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"ok   {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
