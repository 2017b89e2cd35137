#!/usr/bin/env python3
# Test case writer

import argparse
import random
import sys
from pathlib import Path

from pf_compile import Pattern, Range, Source, compile_source, format_source
from pf_model import (END_OF_RECORDS, NUM_RULE_WORDS, NUM_TRANS, Tables,
                      check_tables, flow_records, pack_record, parse_traffic,
                      read_hex, run_traffic, traffic_words, walk_as_engine,
                      write_hex, classify)

GENERATOR = "model/make_cases.py"
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

TCP = 6
UDP = 17

# base rule set by port group
BASE_PATTERNS = {
    1: [
        (1001, b"GET /admin"),
        (1002, b"/etc/passwd"),
        (1003, b"passwd"),
        (1004, b"cat /etc/passwd"),
        (1005, b"cmd.exe"),
        (1006, b"cmd.exe"),
        (1007, b".exe"),
        (1008, b"cmd.exe /c"),
        (1009, b"/bin/sh"),
        (1010, b"/bin/bash"),
        (1011, b"../../"),
        (1012, b"/admin.php"),
        (1013, b"admin"),
        (1014, b"/cmd.php"),
        (1015, b"/etc/shadow"),
        (1016, b"shadow"),
        (1017, b"whoami"),
        (1018, b"/tmp/"),
        (1019, b"GET /../"),
        (1020, b"index.php"),
    ],
    2: [
        (2001, b"\x00\x00\xff\x00\x01"),
        (2002, b"\xff\x00\x01"),
        (2003, b"\x03www"),
        (2004, b"\x01\x00\x00\x01"),
        (2005, b"\x00\x00\x00\x00\x00\x00\x00\x00"),
    ],
    3: [
        (3001, b"USER root"),
        (3002, b"USER admin"),
        (3003, b"USER "),
        (3004, b"root"),
        (3005, b"RETR /etc/passwd"),
        (3006, b"RETR ../"),
        (3007, b"passwd"),
        (3008, b"/bin/sh"),
    ],
    0: [
        (101, b"\x90\x90\x90\x90"),
        (102, b"\x90\x90\x90\x90\x90\x90\x90\x90"),
        (103, b"\x90\x90\xeb"),
        (104, b"/bin/sh"),
        (105, b"cmd.exe"),
        (106, b"whoami"),
    ],
}

# the disabled entry and entry 5 check enable and first-match order
BASE_RANGES = [
    Range(0, TCP, 0, 65535, 3, enabled=False),
    Range(1, TCP, 80, 80, 1),
    Range(2, TCP, 8080, 8090, 1),
    Range(3, UDP, 53, 53, 2),
    Range(4, TCP, 21, 23, 3),
    Range(5, TCP, 0, 1023, 0),
]

# frequent short matches on common bytes
DENSE_SINGLE = b"etaoinshr \x00\xff/.0123456789ADEST"
DENSE_PATTERNS = {
    0: [(200 + n, bytes([byte])) for n, byte in enumerate(DENSE_SINGLE)] + [
        (300, b"\x00"), (301, b"\x00"), (302, b"e"),
        (310, b"th"), (311, b"he"), (312, b"the"), (313, b"e "), (314, b"in"), (315, b"er"),
        (316, b"\x00\x00"), (317, b"\xff\xff"), (318, b"  "), (319, b"00"), (320, b"\x00\x00\x00\x00"),
    ],
    1: [(400 + n, bytes([byte])) for n, byte in enumerate(b"etaoin \x00")] + [
        (420, b"ee"), (421, b"tt"), (422, b"\x00\x00"), (423, b"the"),
    ],
}

DENSE_RANGES = [
    Range(0, TCP, 80, 80, 1),
]

# header choices for the model traffic: (weight, protocol, low port, high port)
HEADERS = [
    (4, TCP, 80, 80), (3, TCP, 8080, 8090), (1, TCP, 8079, 8079), (1, TCP, 8091, 8091),
    (3, UDP, 53, 53), (1, TCP, 53, 53), (1, UDP, 80, 80),
    (3, TCP, 21, 23), (1, TCP, 20, 20), (1, TCP, 24, 24), (1, TCP, 443, 443),
    (1, TCP, 1024, 65535), (1, UDP, 1024, 65535), (1, 1, 0, 0), (1, 47, 0, 65535),
]


def make_source(patterns, ranges, default_group):
    source = Source(default_group=default_group)
    source.ranges = list(ranges)
    for group, entries in patterns.items():
        source.patterns += [Pattern(group, rule, data) for rule, data in entries]
    return source


def wrap_origins(source):
    """Move both table origins so that the longest rule list and the longest
    transition run each cross the end of their table."""
    _, summary = compile_source(source)
    rules, pointer = max(summary.rule_lists.items(), key=lambda item: len(item[0]))
    run, base = max(summary.trans_runs.items(), key=lambda item: len(item[0]))
    if len(rules) < 2 or len(run) < 2:
        raise SystemExit("no rule list or transition run is long enough to wrap")
    source.rule_origin = (source.rule_origin - pointer - 1) % NUM_RULE_WORDS
    source.trans_origin = (source.trans_origin - base - 1) % NUM_TRANS
    return source


def write_tables(name, source):
    folder = CASES / name
    print(f"{name}: compiling {len(source.patterns)} patterns")
    tables, summary = compile_source(source)

    folder.mkdir(parents=True, exist_ok=True)
    tables.save(folder, GENERATOR)
    (folder / "patterns.txt").write_text(format_source(source, GENERATOR))

    # read the files back
    loaded = Tables.load(folder)
    if loaded != tables or check_tables(loaded):
        raise SystemExit(f"{name}: written tables do not read back")
    print(f"{name}: {summary.states} states (banks {'/'.join(map(str, summary.bank_states))}), "
          f"{summary.entries} transition entries, {summary.classes} classes, {summary.rule_words} rule words")
    return tables


def make_payload(rng, length, alphabet, planted, end_pattern):
    payload = bytearray()
    for _ in range(length):
        payload.append(rng.choice(alphabet) if rng.random() < 0.6 else rng.randrange(256))
    for pattern in planted:
        if len(pattern) <= length:
            start = rng.randrange(length - len(pattern) + 1)
            payload[start:start + len(pattern)] = pattern
    if end_pattern is not None and len(end_pattern) <= length:
        payload[length - len(end_pattern):] = end_pattern
    return bytes(payload)


def model_traffic(tables, count, seed):
    rng = random.Random(seed)
    by_group = {group: [data for _, data in entries] for group, entries in BASE_PATTERNS.items()}
    everything = [data for entries in by_group.values() for data in entries]
    alphabet = sorted(set(b"".join(everything)))
    tags = rng.sample(range(0x10000), count)
    flows = []
    for tag in tags:
        _, proto, low, high = rng.choices(HEADERS, weights=[h[0] for h in HEADERS])[0]
        dport = rng.randint(low, high)
        own = by_group.get(classify(tables, proto, dport), everything)
        length = rng.randint(1, 200)

        # plant patterns, mostly of the flow's own group
        planted = [rng.choice(own if rng.random() < 0.8 else everything) for _ in range(rng.randint(0, 4))]
        fitting = [data for data in own if len(data) <= length]
        end_pattern = rng.choice(fitting) if fitting and rng.random() < 0.3 else None
        flows.append((tag, proto, dport, make_payload(rng, length, alphabet, planted, end_pattern)))
    return flows


def write_traffic(name, tables, flows):
    folder = CASES / name
    expected = [flow_records(tables, tag, proto, dport, payload) for tag, proto, dport, payload in flows]

    # check the engine's view and the cluster model against the walk
    for (tag, proto, dport, payload), records in zip(flows, expected):
        root = tables.roots[classify(tables, proto, dport)]
        if walk_as_engine(tables, root, payload, tag) != records:
            raise SystemExit(f"{name}: flow {tag} differs between the walk and the engine view")
    if run_traffic(tables, flows) != expected:
        raise SystemExit(f"{name}: the cluster model differs from the walk")
    reported = {rule for records in expected for rule, _, _ in records}
    missing = sorted({rule for entries in BASE_PATTERNS.values() for rule, _ in entries} - reported)
    if missing:
        raise SystemExit(f"{name}: rules {missing} are never reported")

    write_hex(folder / "traffic.hex", traffic_words(flows), 16, GENERATOR)
    words = [pack_record(*record) for records in expected for record in records] + [END_OF_RECORDS]
    write_hex(folder / "expected.hex", words, 12, GENERATOR)

    # read the traffic back
    if parse_traffic(read_hex(folder / "traffic.hex", 16)) != flows:
        raise SystemExit(f"{name}: traffic.hex does not read back")
    ending = sum(1 for (_, _, _, payload), records in zip(flows, expected)
                 if records and records[-1][2] == len(payload) - 1)
    print(f"{name}: {len(flows)} flows, {sum(len(p) for *_, p in flows)} bytes, "
          f"{len(words) - 1} records, {sum(1 for r in expected if r)} flows with records, "
          f"{ending} ending on a match")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    base = wrap_origins(make_source(BASE_PATTERNS, BASE_RANGES, 0))
    tables = write_tables("base", base)

    write_tables("model", base)
    write_traffic("model", tables, model_traffic(tables, 150, arguments.seed))

    dense = wrap_origins(make_source(DENSE_PATTERNS, DENSE_RANGES, 0))
    write_tables("dense", dense)

    size = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
    print(f"cases written, {size} bytes in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
