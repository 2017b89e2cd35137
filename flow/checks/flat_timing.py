#!/usr/bin/env python3
"""Flat timing and clock skew across a level and its hardened blocks"""

import argparse
import concurrent.futures
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")]
FLAVOURS = ["LVT", "RVT", "SLVT"]
CORNER_TAGS = {"slow": "SS", "fast": "FF"}


def liberty_files(library_dir, corner, macros):
    tag = CORNER_TAGS[corner]
    files = []
    for flavour in FLAVOURS:
        for group, date in GROUPS:
            name = f"asap7sc7p5t_{group}_{flavour}_{tag}_nldm_{date}.lib"
            path = os.path.join(library_dir, name)
            files.append(path if os.path.exists(path) else path + ".gz")
    # The SRAMs have one view for every corner
    files += [os.path.join(library_dir, f"{name}.lib") for name in macros]
    return files


def pairs(entries, what):
    """Read NAME=VALUE entries into a dict."""
    found = {}
    for entry in entries:
        name, sep, value = entry.partition("=")
        if not sep or not value:
            sys.exit(f"FLAT TIMING FAIL: cannot read the {what} '{entry}'")
        found[name] = value
    return found


def run_session(settings, log_path, timeout):
    environment = dict(os.environ, **settings)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "flat_timing.tcl")]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            log.write(f"timed out after {timeout} s\n")
            return None, f"timed out after {timeout} s"
        log.write(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE, the level's parasitics")
    parser.add_argument("--block", action="append", default=[],
                        help="PATTERN:CORNER=FILE, the parasitics of every block instance that PATTERN matches")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--scan-enable", action="append", default=[],
                        help="MODE=PORT, a shift mode, in which every scan input must be timed")
    parser.add_argument("--corner", action="append", default=None, help="slow, fast (default both)")
    parser.add_argument("--macro", action="append", default=[], help="SRAM macro whose one typical Liberty view is read at every corner")
    parser.add_argument("--library-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    corners = args.corner or ["slow", "fast"]
    modes = pairs(args.mode, "mode")
    spefs = pairs(args.spef, "parasitics")
    scan_enables = pairs(args.scan_enable, "scan enable")
    blocks = {}
    for entry in args.block:
        pattern, sep, rest = entry.partition(":")
        corner, sep2, spef = rest.partition("=")
        if not sep or not sep2:
            sys.exit(f"FLAT TIMING FAIL: cannot read the block entry '{entry}'")
        blocks.setdefault(corner, []).append(f"{pattern}={spef}")
    missing = [corner for corner in corners if corner not in spefs or corner not in CORNER_TAGS]
    if missing:
        sys.exit(f"FLAT TIMING FAIL: no parasitics or no corner named {' '.join(missing)}")
    os.makedirs(args.workdir, exist_ok=True)

    # Start one session for each mode and corner
    sessions = {}
    for mode, sdc in modes.items():
        for corner in corners:
            settings = {
                "FLAT_TOP": args.top,
                "FLAT_NETLISTS": " ".join(args.netlist),
                "FLAT_LIBS": " ".join(liberty_files(args.library_dir, corner, args.macro)),
                "FLAT_SPEF": spefs[corner],
                "FLAT_BLOCKS": " ".join(blocks.get(corner, [])),
                "FLAT_SDC": sdc,
                "FLAT_MODE": mode,
                "FLAT_CORNER": corner,
                "FLAT_REPORT": os.path.join(args.workdir, f"{mode}_{corner}.rpt"),
                "FLAT_SKEW": os.path.join(HERE, "clock_skew.tcl"),
                "FLAT_SKEW_LIMIT_PS": str(args.skew_limit),
                "FLAT_SCAN_ENABLE": scan_enables.get(mode, ""),
                "FLAT_TYPICAL_MACROS": " ".join(args.macro),
            }
            sessions[(mode, corner)] = settings
            block_count = len(blocks.get(corner, []))
            print(f"flat timing: {args.top} {mode} {corner}, {spefs[corner]}"
                  f"{f' and {block_count} block pattern(s)' if block_count else ''}", flush=True)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, settings, os.path.join(args.workdir, f"{mode}_{corner}.log"),
                               args.timeout): (mode, corner) for (mode, corner), settings in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            code, output = future.result()
            results[(mode, corner)] = (code, output)
            print(f"flat timing: {mode} {corner} session ended with code {code}", flush=True)

    # Read each session's lines
    timing_faults = []
    skew_faults = []
    slacks = {}
    skews = []
    for (mode, corner), (code, output) in sorted(results.items()):
        ended = False
        annotated = False
        seen = set()
        if code != 0:
            last = output.strip().splitlines()[-1] if output.strip() else "no output"
            timing_faults.append(f"{mode} {corner}: the session failed ({last})")
            skew_faults.append(f"{mode} {corner}: no session")
            continue
        for line in output.splitlines():
            words = line.split()
            if not words or words[0] not in ("FLAT", "SKEW"):
                continue
            if words[0] == "FLAT":
                kind = words[1]
                if kind == "progress:":
                    continue
                if kind == "error":
                    timing_faults.append(f"{mode} {corner}: {' '.join(words[2:])}")
                elif kind == "unannotated":
                    print(f"flat timing: {mode} {corner}: no parasitics on {' '.join(words[2:])}")
                elif kind == "annotation" and len(words) == 6:
                    annotated = True
                    if int(words[4]) != 0:
                        timing_faults.append(f"{mode} {corner}: {words[4]} loaded nets have no parasitics")
                elif kind in ("setup", "hold") and len(words) == 7:
                    slack, total, failing = float(words[4]), float(words[5]), int(words[6])
                    slacks[(kind, mode, corner)] = (slack, total, failing)
                    seen.add(kind)
                    if slack < 0:
                        timing_faults.append(f"{mode} {corner}: {kind} slack {slack:.1f} ps, "
                                             f"{failing} failing endpoints")
                elif kind == "end":
                    ended = True
                else:
                    timing_faults.append(f"{mode} {corner}: cannot read '{line}'")
            else:
                kind = words[1]
                if kind == "part" and len(words) == 10:
                    print(f"clock skew: {mode} {corner} {words[4]} in {words[5]}: {words[6]} sinks, "
                          f"{words[7]} to {words[9]} ps, mean {words[8]}")
                elif kind == "clock" and len(words) == 11:
                    spread = float(words[8])
                    skews.append((mode, corner, words[4], spread, words[9], words[10]))
                    seen.add("skew")
                    if spread > args.skew_limit:
                        skew_faults.append(f"{mode} {corner}: {words[4]} skew {spread:.1f} ps over "
                                           f"{args.skew_limit:g} ps, from {words[9]} to {words[10]}")
                elif kind == "unclocked" and len(words) == 5:
                    if int(words[4]):
                        timing_faults.append(f"{mode} {corner}: {words[4]} register clock pins carry no clock")
                        skew_faults.append(f"{mode} {corner}: {words[4]} register clock pins carry no clock")
                elif kind == "limit":
                    pass
                else:
                    skew_faults.append(f"{mode} {corner}: cannot read '{line}'")
        if not ended or not annotated or not {"setup", "hold"} <= seen:
            timing_faults.append(f"{mode} {corner}: the session ended without its slack")
        if "skew" not in seen:
            skew_faults.append(f"{mode} {corner}: no clock reached a register")

    # Print the tables
    print("flat timing: worst slack in ps (total negative slack in ps, failing endpoints)")
    print(f"{'mode':8}{'corner':8}{'setup':>26}{'hold':>26}")
    for mode in modes:
        for corner in corners:
            cells = []
            for kind in ("setup", "hold"):
                if (kind, mode, corner) in slacks:
                    slack, total, failing = slacks[(kind, mode, corner)]
                    cells.append(f"{slack:10.1f} ({total:.1f}, {failing})")
                else:
                    cells.append("missing")
            print(f"{mode:8}{corner:8}{cells[0]:>26}{cells[1]:>26}")
    print(f"clock skew: spread of the late arrival at every register and macro clock pin, limit {args.skew_limit:g} ps")
    for mode, corner, clock, spread, earliest, latest in skews:
        print(f"clock skew: {mode} {corner} {clock} {spread:.1f} ps, from {earliest} to {latest}")

    for fault in timing_faults:
        print(f"FAIL  timing {fault}")
    for fault in skew_faults:
        print(f"FAIL  skew {fault}")
    print(f"FLAT TIMING {'FAIL' if timing_faults else 'PASS'}: {len(results)} sessions, {len(timing_faults)} fault(s)")
    print(f"CLOCK SKEW {'FAIL' if skew_faults else 'PASS'}: {len(skews)} clock(s) measured, {len(skew_faults)} fault(s)")
    sys.exit(1 if timing_faults or skew_faults else 0)


if __name__ == "__main__":
    main()
