#!/usr/bin/env python3
# Divider edge alignment at the crossing registers

import argparse
import contextlib
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from checklib import CheckFailure, Tally, finish, progress  # noqa: E402
from crossing_report import PARTITIONS, Tee, add_input_arguments, generated_by, level_of, run_sessions  # noqa: E402

DIVIDED = ("clk_half", "clk_smp")

# The specification's limit on a divided clock edge against the clk_core
# edge at the partner register, at the slow and the fast corner
ALIGNMENT_LIMIT_NS = 0.7


def main():
    parser = argparse.ArgumentParser(description="Divided clock edges against clk_core at the crossing registers")
    add_input_arguments(parser, "alignment")
    args = parser.parse_args()
    corners = args.corners.split(",")
    for corner in corners:
        if corner not in ("slow", "fast"):
            parser.error(f"corner {corner}: the report measures slow and fast")
    args.work = args.work.absolute()
    args.output.parent.mkdir(parents=True, exist_ok=True)
    tallies = report_alignment(args, corners)
    progress(f"report written to {args.output}")
    with open(args.output, "w") as report, contextlib.redirect_stdout(Tee(sys.stdout, report)):
        generated_by("alignment_report.py", args)
        finish(tallies)


def worst(pairs):
    return max(pairs, key=lambda pair: abs(pair["offset"]))


def report_alignment(args, corners):
    levels_tally = Tally(f"Divided clock edge minus the clk_core edge at the partner register, by the partner's level "
                         f"(ns, limit {ALIGNMENT_LIMIT_NS})",
                         ["corner", "clock", "level", "registers", "partners", "pairs", "earliest", "latest",
                          "worst", "worst register", "partner"])
    summary_tally = Tally(f"Worst offset of each divided clock, every level together (ns, limit {ALIGNMENT_LIMIT_NS})",
                          ["clock"] + [f"worst {corner}" for corner in corners] + ["pairs"])
    tallies = [levels_tally, summary_tally]
    try:
        sources, sdc, results = run_sessions("alignment_session.tcl", args, corners)
    except CheckFailure as error:
        levels_tally.fail("sessions", str(error))
        return tallies
    for level, source in sources.items():
        levels_tally.note(f"{level}: {source['database']}, netlist {source['netlist']}, {source['parasitics']}")
    levels_tally.note(f"constraints: {', '.join(str(path) for path in sdc)}, one sta session per corner")
    levels_tally.note("each edge is the rising edge's latency from the clock port at the register's clock pin, "
                      "midway between its earliest and latest arrival; a positive offset is a divided edge that "
                      "comes after the clk_core edge")

    # Group the pairs by clock and by the partner's level
    grouped = {}
    for corner in corners:
        result = results[corner]
        if result["skipped"]:
            levels_tally.fail(f"pairs at {corner}", f"{result['skipped']} crossing paths without a register at "
                                                    f"both ends or without an edge to measure")
        if result["capped"]:
            levels_tally.note(f"{corner}: {result['capped']} endpoints have more start points than were listed")
        for pair in result["pairs"]:
            pair["offset"] = float(pair["offset"])
            grouped.setdefault((corner, pair["clock"], level_of(pair["partner"])), []).append(pair)

    # Every partition is expected wherever one of them appears
    expected = set(grouped)
    for corner, clock, level in list(grouped):
        if level in PARTITIONS:
            expected |= {(corner, clock, partition) for partition in PARTITIONS}
    for corner in corners:
        for clock in DIVIDED:
            if not any(key[:2] == (corner, clock) for key in expected):
                expected.add((corner, clock, "any"))

    for key in sorted(expected, key=lambda key: (corners.index(key[0]), DIVIDED.index(key[1]), key[2])):
        corner, clock, level = key
        pairs = grouped.get(key, [])
        if not pairs:
            levels_tally.add([corner, clock, level, 0, 0, 0, "-", "-", "-", "no crossing register", "-"], False)
            continue
        offsets = [pair["offset"] for pair in pairs]
        pick = worst(pairs)
        levels_tally.add([corner, clock, level, len({pair["register"] for pair in pairs}),
                          len({pair["partner"] for pair in pairs}), len(pairs), f"{min(offsets):+.3f}",
                          f"{max(offsets):+.3f}", f"{pick['offset']:+.3f}", pick["register"], pick["partner"]],
                         abs(pick["offset"]) <= ALIGNMENT_LIMIT_NS)

    for clock in DIVIDED:
        cells = []
        passed = True
        count = 0
        for corner in corners:
            pairs = [pair for key, found in grouped.items() if key[:2] == (corner, clock) for pair in found]
            if not pairs:
                cells.append("-")
                passed = False
                continue
            pick = worst(pairs)
            count = max(count, len(pairs))
            cells.append(f"{pick['offset']:+.3f}")
            passed = passed and abs(pick["offset"]) <= ALIGNMENT_LIMIT_NS
            summary_tally.note(f"{clock} at {corner}: {pick['offset']:+.3f} ns, {pick['register']} "
                               f"({pick['register_arrival']} ns) against {pick['partner']} "
                               f"({pick['partner_arrival']} ns)")
        summary_tally.add([clock] + cells + [count], passed)
    return tallies


if __name__ == "__main__":
    main()
