# Reference model checks

import re
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

from pf_compile import (CapacityError, Pattern, Source, compile_source,  # noqa: E402
                        parse_source)
from pf_model import (END_OF_RECORDS, Cluster, Tables, check_tables,  # noqa: E402
                      classify, flow_records, pack_node, pack_record,
                      parse_traffic, read_hex, walk, walk_as_engine)

CASES = REPO / "tests" / "cases"
FLOW = 0x1234


def compiled(*patterns, trans_origin=0, rule_origin=0):
    source = Source(trans_origin=trans_origin, rule_origin=rule_origin)
    source.patterns = [Pattern(group, rule, data) for group, rule, data in patterns]
    tables, _ = compile_source(source)
    return tables


def both_walks(tables, payload, group=0):
    root = tables.roots[group]
    records, _ = walk(tables, root, payload, FLOW)
    assert walk_as_engine(tables, root, payload, FLOW) == records
    return records


# walk

def test_pattern_found_at_its_last_byte():
    tables = compiled((0, 7, b"abc"))
    assert both_walks(tables, b"xxabcx") == [(7, FLOW, 4)]
    assert both_walks(tables, b"ababcabc") == [(7, FLOW, 4), (7, FLOW, 7)]
    assert both_walks(tables, b"abxc") == []


def test_suffix_pattern_also_reported():
    tables = compiled((0, 1, b"/etc/passwd"), (0, 2, b"passwd"))
    assert both_walks(tables, b"GET /etc/passwd HTTP") == [(1, FLOW, 14), (2, FLOW, 14)]
    assert both_walks(tables, b"passwd") == [(2, FLOW, 5)]


def test_pattern_on_last_byte_of_flow():
    tables = compiled((0, 7, b"abc"))
    root = tables.roots[0]
    assert walk_as_engine(tables, root, b"xxabc", FLOW) == [(7, FLOW, 4)]
    assert walk_as_engine(tables, root, b"abc", FLOW) == [(7, FLOW, 2)]


def test_single_byte_pattern_reports_every_byte():
    tables = compiled((0, 5, b"a"))
    assert both_walks(tables, b"a") == [(5, FLOW, 0)]
    assert both_walks(tables, b"aba") == [(5, FLOW, 0), (5, FLOW, 2)]


def test_root_flag_ignored_at_first_byte():
    tables = compiled((0, 7, b"abc"))
    root = tables.roots[0]

    # mark the root as a match state with its own rule list
    tables.rules[200] = 99 | 1 << 16
    tables.node[root] |= pack_node(0, 0, 0, 1, 200, 0)
    assert any("root" in fault for fault in check_tables(tables))
    assert walk_as_engine(tables, root, b"abc", FLOW) == [(7, FLOW, 2)]
    assert walk(tables, root, b"abc", FLOW)[0] == [(7, FLOW, 2)]


def test_groups_have_own_roots():
    tables = compiled((1, 11, b"abc"), (2, 22, b"bc"))
    assert both_walks(tables, b"abc", group=1) == [(11, FLOW, 2)]
    assert both_walks(tables, b"abc", group=2) == [(22, FLOW, 2)]
    assert both_walks(tables, b"abc", group=3) == []


def test_rule_list_and_run_wrap():
    patterns = [(0, 1, b"abcd"), (0, 2, b"bcd"), (0, 3, b"cd"), (0, 4, b"d")]
    for rule_origin in (0, 254, 255):
        for trans_origin in (0, 2046, 2047):
            tables = compiled(*patterns, trans_origin=trans_origin, rule_origin=rule_origin)
            assert both_walks(tables, b"xabcd") == [(1, FLOW, 4), (2, FLOW, 4), (3, FLOW, 4), (4, FLOW, 4)]


def test_offset_wraps_at_16_bits():
    tables = compiled((0, 3, b"q"))
    payload = bytes(65536) + b"q"
    assert walk(tables, tables.roots[0], payload, FLOW)[0] == [(3, FLOW, 0)]


# header classification

def test_first_enabled_range_wins_else_default():
    tables = Tables()
    tables.range_entry(0, 0, 6, 0, 65535, 9)
    tables.range_entry(1, 1, 6, 80, 80, 5)
    tables.range_entry(2, 1, 6, 0, 1023, 6)
    tables.range_entry(3, 1, 17, 53, 53, 7)
    tables.range_entry(7, 1, 6, 1000, 2000, 8)
    tables.default_group = 4
    cases = {(6, 80): 5, (6, 79): 6, (6, 0): 6, (6, 1023): 6, (6, 1024): 8, (6, 2000): 8,
             (6, 2001): 4, (17, 53): 7, (17, 80): 4, (6, 53): 6, (1, 0): 4}
    for (proto, dport), group in cases.items():
        assert classify(tables, proto, dport) == group, (proto, dport)


# compiler limits

def chain(length, alphabet):
    return bytes(alphabet[(7 * n + n // len(alphabet)) % len(alphabet)] for n in range(length))


@pytest.mark.parametrize("patterns, message", [
    ([(0, n, bytes([n])) for n in range(33)], "34 byte classes"),
    ([(0, n, bytes(b"abcd"[n >> 2 * k & 3] for k in range(5))) for n in range(1024)], "1366 states"),
    ([(0, n, bytes([0x41 + n])) for n in range(30)] + [(0, 99, chain(80, bytes(range(0x41, 0x5F))))],
     "transition entries"),
    ([(0, n, b"same") for n in range(257)], "257 entries"),
])
def test_capacity_error(patterns, message):
    with pytest.raises(CapacityError, match=message):
        compiled(*patterns)


def test_bad_source_lines_rejected():
    with pytest.raises(ValueError, match="line 2"):
        parse_source("0 1 abc\n0 x abc\n")
    with pytest.raises(ValueError, match="empty"):
        compiled((0, 1, b""))


# cluster

def test_allocation_fewest_busy_then_lowest_engine():
    tables = compiled((0, 7, b"abc"))
    cluster = Cluster(tables, engines=3, contexts=2)
    placed = [cluster.header(tag, 6, 80) for tag in range(6)]
    assert placed == [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1)]
    assert cluster.header(6, 6, 80) is None

    # a flow with records keeps its context until they have left
    assert cluster.beat(1, b"abc", True)
    assert cluster.walk_beat(1) == [(7, 1, 2)]
    assert cluster.header(6, 6, 80) is None
    assert cluster.take_record(1) == (7, 1, 2)
    assert cluster.released == [(1, 0, 1)]
    assert cluster.header(6, 6, 80) == (1, 0)


def test_stopped_engine_and_live_tag():
    tables = compiled((0, 7, b"abc"))
    cluster = Cluster(tables, engines=3, contexts=2, run_en=0b110)
    assert cluster.header(5, 6, 80) == (1, 0)
    assert cluster.header(5, 6, 80) is None
    assert cluster.header(6, 6, 80) == (2, 0)
    assert cluster.beat(5, b"x", True)
    cluster.walk_beat(5)
    assert cluster.header(5, 6, 80) == (1, 0)


def test_default_contexts_from_package():
    text = (Path(__file__).resolve().parents[1] / "rtl" / "lib" / "pf_pkg.sv").read_text()
    declared = re.search(r"localparam int NUM_CONTEXTS = (\d+);", text)
    assert declared
    assert Cluster(Tables()).num_contexts == int(declared[1])


def test_credits_and_unknown_beats():
    tables = compiled((0, 7, b"cmd.exe"))
    cluster = Cluster(tables)
    cluster.header(9, 6, 80)
    beats = [b"xxxxxcmd", b".exe" + b"x" * 4, b"x" * 8, b"x" * 8, b"xx"]
    assert all(cluster.beat(9, data, False) for data in beats[:4])
    assert not cluster.beat(9, beats[4], True)
    assert cluster.walk_beat(9) == []
    assert cluster.beat(9, beats[4], True)
    assert cluster.walk_beat(9) == [(7, 9, 11)]

    assert cluster.beat(77, b"x" * 8, True)
    assert cluster.unknown_beats == 1 and cluster.error_unknown


def test_parity_error_flagged_and_walk_goes_on():
    tables = compiled((0, 7, b"abc"))
    tables.classmap[ord("b") >> 2] ^= 1 << 20
    assert check_tables(tables) == [f"class-map word {ord('b') >> 2} has odd parity"]
    cluster = Cluster(tables, engines=2)
    cluster.header(3, 6, 80)
    cluster.header(4, 6, 80)
    cluster.beat(4, b"abc", True)
    assert cluster.walk_beat(4) == [(7, 4, 2)]
    assert cluster.error_parity == 0b10


# generated cases

CASE_NAMES = sorted(path.name for path in CASES.iterdir() if path.is_dir())


def test_cases_present():
    assert {"base", "model", "dense"} <= set(CASE_NAMES)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_tables_match_compiler(name):
    folder = CASES / name
    for path in folder.iterdir():
        first = path.read_text().splitlines()[0]
        assert "Generated by model/make_cases.py" in first, path
    tables, _ = compile_source(parse_source((folder / "patterns.txt").read_text()))
    loaded = Tables.load(folder)
    assert loaded == tables
    assert check_tables(loaded) == []


@pytest.mark.parametrize("name", [n for n in CASE_NAMES if (CASES / n / "traffic.hex").exists()])
def test_case_expected_records(name):
    folder = CASES / name
    tables = Tables.load(folder)
    flows = parse_traffic(read_hex(folder / "traffic.hex", 16))
    assert len({tag for tag, *_ in flows}) == len(flows)
    words = [pack_record(*record) for flow in flows for record in flow_records(tables, *flow)]
    assert read_hex(folder / "expected.hex", 12) == words + [END_OF_RECORDS]
