#!/usr/bin/env python3
# Crossing report among clk_core, clk_half and clk_smp

import argparse
import concurrent.futures
import contextlib
import json
import os
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from checklib import ROOT, CheckFailure, Tally, finish, need_file, progress, results_dir, run  # noqa: E402
from timing_checks import liberty, partition_instances  # noqa: E402

FAMILY = ("clk_core", "clk_half", "clk_smp")
LEVELS = ("corr_channel", "corr_top")
PARTITIONS = tuple(f"u_channel{index}" for index in range(4))
START_LIMIT = 256
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# Capacitance of each corner against the nominal extraction, as sign-off
# scales its own
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


class Tee:
    """Writes to the terminal and to a report file at once."""

    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def add_input_arguments(parser, work):
    parser.add_argument("--channel", type=pathlib.Path, default=None,
                        help="final results folder of corr_channel (6_final.odb, 6_final.spef)")
    parser.add_argument("--top", type=pathlib.Path, default=None, help="final results folder of corr_top")
    parser.add_argument("--signoff", type=pathlib.Path, default=ROOT / "build" / "signoff",
                        help="sign-off output folder, whose extraction is read where it is of the same database")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--extra-sdc", type=pathlib.Path, help="constraints read after the func constraints")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "reports" / work)
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "build" / "reports" / f"{work}_report.txt")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)


def same_database(exported, database):
    """Whether sign-off's layout folder was exported from this database, and after it was written."""
    script = exported / "export.tcl"
    netlist = exported / "final.v"
    if not script.is_file() or not netlist.is_file():
        return False
    match = re.search(r'set ::so::odb "([^"]*)"', script.read_text())
    if not match or not match.group(1):
        return False
    source = pathlib.Path(match.group(1))
    return source.resolve() == database.resolve() and netlist.stat().st_mtime >= database.stat().st_mtime


def scaled_spef(source, target, factor):
    """Copy a SPEF file with its capacitance unit scaled, which scales every capacitance in it."""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                writer.write(f"*C_UNIT {float(match.group(1)) * factor:g} {match.group(2)}\n")
                break
            writer.write(line)
            if line.startswith("*D_NET"):
                raise CheckFailure(f"{source} has no *C_UNIT line in its header")
        else:
            raise CheckFailure(f"{source} ends before its *C_UNIT line")
        shutil.copyfileobj(reader, writer, 1 << 24)


def level_sources(level, results, signoff, corners, work, timeout):
    """Netlist and parasitics of each corner for one level's final database.

    Sign-off's own netlist and extraction are read where sign-off exported
    exactly this database. Otherwise the netlist is written from the database
    and the flow's nominal extraction is scaled to each corner.
    """
    database = need_file(results / "6_final.odb", f"{level} final database")
    exported = signoff / level / "layout"
    spefs = {corner: signoff / level / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef" for corner in corners}
    if same_database(exported, database) and all(path.is_file() for path in spefs.values()):
        return {"database": database, "netlist": exported / "final.v", "spef": spefs,
                "parasitics": f"sign-off's extraction in {signoff / level / 'parasitics'}"}

    folder = work / level
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{level}.v"
    environment = dict(os.environ, CHECK_DATABASE=str(database), CHECK_NETLIST=str(netlist),
                       CHECK_LIBERTY=" ".join(str(path) for path in liberty("slow", [level])), CHECK_ESTIMATE="")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", ROOT / "scripts" / "timing_prepare.tcl"],
        folder / "netlist.log", timeout, env=environment)
    nominal = need_file(results / "6_final.spef", f"{level} extraction")
    spefs = {}
    for corner in corners:
        spefs[corner] = folder / f"{corner}.spef"
        scaled_spef(nominal, spefs[corner], CAPACITANCE_SCALE[corner])
    scales = ", ".join(f"{corner} x{CAPACITANCE_SCALE[corner]}" for corner in corners)
    return {"database": database, "netlist": netlist, "spef": spefs,
            "parasitics": f"the flow's extraction {nominal}, capacitance scaled ({scales})"}


def flat_sources(args, corners):
    """Both levels' netlists and parasitics, and the func constraints to read."""
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            raise CheckFailure(f"{tool} not on PATH")
    folders = {"corr_channel": args.channel or results_dir("corr_channel"),
               "corr_top": args.top or results_dir("corr_top")}
    sources = {}
    for level in LEVELS:
        sources[level] = level_sources(level, folders[level].absolute(), args.signoff.absolute(), corners,
                                       args.work, args.timeout)
        progress(f"{level}: {sources[level]['netlist']}, {sources[level]['parasitics']}")
    sdc = [need_file(ROOT / "constraints" / "corr_top.func.sdc", "func constraints")]
    if args.extra_sdc:
        sdc.append(need_file(args.extra_sdc, "extra constraints").absolute())
    return sources, sdc


def flat_session(script, corner, sources, sdc, work, timeout):
    """One sta session on the flat design at one corner; its results as a dictionary."""
    top, channel = sources["corr_top"], sources["corr_channel"]
    instances = partition_instances(top["netlist"])
    if sorted(instances) != list(PARTITIONS):
        raise CheckFailure(f"partition instances {instances} in {top['netlist']}, not {', '.join(PARTITIONS)}")
    partition_spef = []
    for instance in instances:
        partition_spef += [instance, str(channel["spef"][corner])]
    output = work / f"{corner}.json"
    environment = dict(os.environ, REPORT_CORNER=corner, REPORT_TOP="corr_top", REPORT_START_LIMIT=str(START_LIMIT),
                       REPORT_LIBERTY=" ".join(str(path) for path in liberty(corner, list(LEVELS))),
                       REPORT_NETLISTS=f"{channel['netlist']} {top['netlist']}",
                       REPORT_SPEF=str(top["spef"][corner]), REPORT_PARTITION_SPEF=" ".join(partition_spef),
                       REPORT_SDC=" ".join(str(path) for path in sdc), REPORT_OUTPUT=str(output))
    run(["sta", "-no_init", "-no_splash", "-exit", ROOT / "scripts" / script], work / f"{corner}.log", timeout,
        env=environment, echo=("PROGRESS", "Error"))
    return json.loads(output.read_text())


def run_sessions(script, args, corners):
    """Sources and one session per corner, side by side."""
    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)
    sources, sdc = flat_sources(args, corners)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {corner: pool.submit(flat_session, script, corner, sources, sdc, args.work, args.timeout)
                   for corner in corners}
        results = {corner: future.result() for corner, future in futures.items()}
    return sources, sdc, results


def level_of(name):
    match = re.match(r"(u_channel\d+)/", name)
    return match.group(1) if match else "top"


def side_name(side):
    return "setup" if side == "max" else "hold"


def group_paths(entries):
    """Paths by clock pair and by the levels of their ends.

    The result is {(launch, capture, from, to): {side: {(start, end): slack}}}.
    """
    groups = {}
    for entry in entries:
        for start, end, slack in entry["pairs"]:
            key = (entry["launch"], entry["capture"], level_of(start), level_of(end))
            groups.setdefault(key, {"max": {}, "min": {}})[entry["side"]][(start, end)] = float(slack)
    return groups


def expected_groups(found):
    """Every group found, repeated for each partition, since all four are the same netlist."""
    expected = set()
    for launch, capture, start, end in found:
        if start in PARTITIONS or end in PARTITIONS:
            for partition in PARTITIONS:
                expected.add((launch, capture, partition if start in PARTITIONS else start,
                              partition if end in PARTITIONS else end))
        else:
            expected.add((launch, capture, start, end))
    return sorted(expected, key=lambda key: (FAMILY.index(key[0]), FAMILY.index(key[1]), key[2], key[3]))


def slack_text(paths):
    return f"{min(paths.values()):+.3f}" if paths else "-"


def written_exceptions(path):
    """Multicycles, false paths and clock groups of an SDC file, each with the comment of its paragraph.

    A paragraph is a run of lines without a blank one, and its comment is
    the comment lines above the command within it.
    """
    found = []
    comment = []
    command = ""
    for line in pathlib.Path(path).read_text().splitlines():
        stripped = line.strip()
        if not stripped:
            comment = []
            continue
        if stripped.startswith("#") and not command:
            comment.append(stripped.lstrip("#").strip())
            continue
        command += stripped.rstrip("\\") + " "
        if stripped.endswith("\\"):
            continue
        words = command.split()
        if words[0] in ("set_multicycle_path", "set_false_path", "set_clock_groups"):
            found.append((pathlib.Path(path).name, words[0], command.strip(), " ".join(comment)))
        command = ""
    return found


def judge_written(tally, files):
    """Multicycles with their written reasons; no false path or clock group naming two of the family."""
    multicycles = 0
    for name, command, text, reason in [entry for path in files for entry in written_exceptions(path)]:
        named = [clock for clock in FAMILY if re.search(rf"\b{clock}\b", text)]
        written = reason if len(reason) <= 70 else reason[:67] + "..."
        if command == "set_multicycle_path":
            multicycles += 1
            tally.add([name, command, " ".join(named) or "-", written or "none written", "a multicycle"],
                      bool(reason))
        else:
            inside = len(named) >= 2 or (command == "set_clock_groups" and named)
            tally.add([name, command, " ".join(named) or "-", written or "none written",
                       "names two clocks of the family" if inside else "names no two clocks of the family"],
                      not inside)
    return multicycles


def main():
    parser = argparse.ArgumentParser(description="Crossing report among clk_core, clk_half and clk_smp")
    add_input_arguments(parser, "crossing")
    args = parser.parse_args()
    corners = args.corners.split(",")
    for corner in corners:
        if corner not in ("slow", "fast"):
            parser.error(f"corner {corner}: the report times slow and fast")
    args.work = args.work.absolute()
    args.output.parent.mkdir(parents=True, exist_ok=True)
    tallies, outcome = report_crossings(args, corners)
    progress(f"report written to {args.output}")
    with open(args.output, "w") as report, contextlib.redirect_stdout(Tee(sys.stdout, report)):
        print(outcome)
        finish(tallies)


def report_crossings(args, corners):
    columns = ["launch", "capture", "partition", "from", "to", "endpoints", "paths"]
    for corner in corners:
        columns += [f"setup {corner}", f"hold {corner}"]
    columns.append("cut")
    groups_tally = Tally("Paths among clk_core, clk_half and clk_smp in func, by clock pair and level (slack, ns)",
                         columns)
    pairs_tally = Tally("Worst slack of each clock pair, every level together (ns)",
                        ["launch", "capture", "endpoints", "paths"]
                        + [f"{side} {corner}" for corner in corners for side in ("setup", "hold")])
    edges_tally = Tally("Edge pair of each clock pair from its worst path (ns)",
                        ["launch", "capture", "corner", "setup launch", "setup capture", "hold launch",
                         "hold capture", "expected setup"])
    written_tally = Tally("Multicycles, false paths and clock groups written in the constraints",
                          ["file", "command", "clocks named", "written reason", "finding"])
    held_tally = Tally("False paths and clock groups of the func constraints, with the clock pairs of the paths "
                       "they name", ["corner", "command", "objects", "clock pairs", "finding"])
    untimed_tally = Tally("Endpoints left untimed (check_setup -unconstrained_endpoints)",
                          ["corner", "endpoint", "family clocks in its fan-in"])
    tallies = [groups_tally, pairs_tally, edges_tally, written_tally, held_tally, untimed_tally]

    # Read the exceptions as written, which needs no timing session
    files = sorted((ROOT / "constraints").glob("*.sdc")) + ([args.extra_sdc] if args.extra_sdc else [])
    multicycles = judge_written(written_tally, files)
    written_tally.note(f"read {', '.join(str(path) for path in files)}")
    if not multicycles:
        written_tally.note("no set_multicycle_path in these files, so every crossing keeps the default edge pair")

    try:
        sources, sdc, results = run_sessions("crossing_session.tcl", args, corners)
    except CheckFailure as error:
        groups_tally.fail("sessions", str(error))
        return tallies, "The crossing sessions did not run."
    for level, source in sources.items():
        groups_tally.note(f"{level}: {source['database']}, netlist {source['netlist']}, {source['parasitics']}")
    groups_tally.note(f"constraints: {', '.join(str(path) for path in sdc)}, one sta session per corner")
    groups_tally.note("shift defines none of the three clocks, since every register then runs on scan_clk, so "
                      "only func has crossings")

    judge_groups(groups_tally, pairs_tally, results, corners)
    judge_edges(edges_tally, results, corners)
    judge_held(held_tally, results, corners)
    judge_untimed(untimed_tally, results, corners)

    # State the outcome in a sentence
    if sum(tally.failed for tally in tallies):
        return tallies, ("Not every path among clk_core, clk_half and clk_smp is timed as synchronous with "
                         "positive slack.")
    return tallies, ("Every path among clk_core, clk_half and clk_smp is timed as synchronous at its default edge "
                     "pair, no false path or clock group covers any of them, no multicycle path is set, and every "
                     "one meets setup and hold at " + " and ".join(corners) + ".")


def judge_groups(groups_tally, pairs_tally, results, corners):
    before = {corner: group_paths(results[corner]["before"]) for corner in corners}
    after = {corner: group_paths(results[corner]["after"]) for corner in corners}
    found = set()
    for corner in corners:
        found |= set(before[corner]) | set(after[corner])

    # One row per group, every partition expected to have the same groups
    for key in expected_groups(found):
        launch, capture, start, end = key
        partition = end if end in PARTITIONS else start
        cells = []
        passed = True
        cut = 0
        counted = after[corners[0]].get(key, {"max": {}, "min": {}})["max"]
        ends = {end_pin for _, end_pin in counted}
        for corner in corners:
            timed = after[corner].get(key, {"max": {}, "min": {}})
            listed = before[corner].get(key, {"max": {}, "min": {}})
            for side in ("max", "min"):
                cut = max(cut, len(set(listed[side]) - set(timed[side])))
                if not timed[side]:
                    passed = False
                elif min(timed[side].values()) < 0:
                    passed = False
            cells += [slack_text(timed["max"]), slack_text(timed["min"])]
        if cut:
            passed = False
        groups_tally.add([launch, capture, partition, start, end, len(ends), len(counted)] + cells + [cut], passed)

    # One row per clock pair, and its worst paths by name
    for launch in FAMILY:
        for capture in FAMILY:
            if launch == capture:
                continue
            cells = []
            worst = []
            counted = {}
            for corner in corners:
                merged = {"max": {}, "min": {}}
                for key, paths in after[corner].items():
                    if key[:2] == (launch, capture):
                        for side in ("max", "min"):
                            merged[side].update(paths[side])
                if corner == corners[0]:
                    counted = merged["max"]
                for side in ("max", "min"):
                    cells.append(slack_text(merged[side]))
                    if merged[side]:
                        (start, end), slack = min(merged[side].items(), key=lambda item: item[1])
                        worst.append(f"{launch} to {capture}, {side_name(side)} at {corner}: {slack:+.3f} ns, "
                                     f"{start} to {end}")
            listed = any(key[:2] == (launch, capture) for corner in corners for key in before[corner])
            if not counted and not listed:
                pairs_tally.note(f"{launch} to {capture}: no path between these clocks in the netlist")
                continue
            ends = {end for _, end in counted}
            pairs_tally.add([launch, capture, len(ends), len(counted)] + cells,
                            bool(counted) and all(cell != "-" and float(cell) >= 0 for cell in cells))
            for line in worst:
                pairs_tally.note(line)

    for corner in corners:
        for entry in results[corner]["after"] + results[corner]["before"]:
            if entry["capped"]:
                groups_tally.note(f"{corner}: {entry['capped']} endpoints from {entry['launch']} to "
                                  f"{entry['capture']} ({side_name(entry['side'])}) have {START_LIMIT} start points or "
                                  f"more, of which {START_LIMIT} were listed")


def judge_edges(tally, results, corners):
    """Each clock pair's worst paths at the default edge pair.

    That is the nearest later rising edge for setup and the same edge for hold.
    """
    for corner in corners:
        periods = {clock: float(period) for clock, period in results[corner]["periods"].items()}
        by_pair = {}
        for entry in results[corner]["after"]:
            by_pair.setdefault((entry["launch"], entry["capture"]), {})[entry["side"]] = entry["edges"]
        for (launch, capture), sides in by_pair.items():
            setup, hold = sides.get("max", []), sides.get("min", [])
            if len(setup) < 2 and len(hold) < 2:
                continue
            expected = min(periods[launch], periods[capture])
            passed = True
            cells = []
            for edges, relation in ((setup, expected), (hold, 0.0)):
                if len(edges) < 2:
                    cells += ["-", "-"]
                    passed = False
                    continue
                cells += edges[:2]
                if abs(float(edges[1]) - float(edges[0]) - relation) > 0.001:
                    passed = False
            tally.add([launch, capture, corner] + cells + [f"{expected:.4f}"], passed)
    tally.note("the expected setup edge pair is the nearest later rising edge, which is the shorter of the two "
               "periods since all three clocks rise together; hold is checked on the same edge")


def judge_held(tally, results, corners):
    """No false path or clock group in the func constraints names a path between two clocks of the family."""
    for corner in corners:
        held = results[corner]["held"]
        if not held:
            tally.note(f"{corner}: the func constraints hold no false path and no clock group")
        for entry in held:
            crossing = []
            for pair in entry["pairs"]:
                launch, capture = pair.split(",")
                if launch in FAMILY and capture in FAMILY and launch != capture:
                    crossing.append(pair.replace(",", " to "))
            pairs = ", ".join(sorted(pair.replace(",", " to ") for pair in entry["pairs"])) or "no path"
            text = entry["text"] if len(entry["text"]) <= 90 else entry["text"][:87] + "..."
            tally.add([corner, entry["command"], text, pairs,
                       "covers " + ", ".join(crossing) if crossing else "covers no crossing"], not crossing)


def judge_untimed(tally, results, corners):
    for corner in corners:
        untimed = results[corner]["untimed"]
        crossing = [entry for entry in untimed if entry["clocks"]]
        tally.note(f"{corner}: {len(untimed)} unconstrained endpoints in all, {len(crossing)} fed by the family")
        for entry in untimed:
            if entry["clocks"]:
                tally.add([corner, entry["pin"], " ".join(entry["clocks"])], False)
        if not untimed and "unconstrained" in results[corner]["check_setup"].lower():
            tally.fail(f"check_setup at {corner}", "reports unconstrained endpoints that the session could not read")


if __name__ == "__main__":
    main()
