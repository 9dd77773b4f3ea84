#!/usr/bin/env python3
# Flat timing, crossings, divider alignment and clock insertion

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from checklib import (BUILD, ROOT, STAGES, CheckFailure, Tally, finish, flow_database, need_file,  # noqa: E402
                      pdk_root, progress, results_dir, run)

REPORTS = ("flat", "crossing", "alignment", "clocks")
FAMILY = ("clk_core", "clk_half", "clk_smp")
ALIGNMENT_LIMIT_NS = 0.7
INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.7
SRAMS = {
    "corr_channel": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
    "corr_top": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
}
CELL_LIBERTY = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SIGNOFF_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Lines that a tool may print besides its progress; any other line fails the check
ACCEPTED_LINES = [
    re.compile(r"PROGRESS "),
    re.compile(r"ESTIMATED "),
    re.compile(r"\[INFO [A-Z]+-\d+\] "),
    # clk_half and clk_fab meet only in the two FIFOs, whose paths a
    # set_max_delay -ignore_clock_latency bounds, so no common period is needed
    re.compile(r"Warning 1010: No common period was found between clocks clk_half and clk_fab\.$"),
]


class Report(Tally):
    """A table of figures that also lists every failing endpoint below it."""

    def __init__(self, title, columns, miss_columns):
        super().__init__(title, columns)
        self.miss_columns = miss_columns
        self.misses = []

    def miss(self, cells):
        self.misses.append([str(cell) for cell in cells])

    def report(self):
        super().report()
        if not self.misses:
            return
        print(f"Failing endpoints of the table above ({len(self.misses)})")
        widths = [max(len(row[index]) for row in self.misses + [self.miss_columns])
                  for index in range(len(self.miss_columns))]
        print("  ".join(text.ljust(width) for text, width in zip(self.miss_columns, widths)).rstrip())
        print("  ".join("-" * width for width in widths))
        for row in self.misses:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print()


def check_log(lines, log):
    """Fail on any line of a tool's output that the check does not expect."""
    for line in lines:
        if line.strip() and not any(pattern.match(line) for pattern in ACCEPTED_LINES):
            raise CheckFailure(f"unexpected line in {log}: {line}")


def read_result(path):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckFailure(f"cannot read the session's result {path}: {error}")


def liberty(corner, levels):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    files = [need_file(platform / "lib" / CELL_LIBERTY[corner], "cell Liberty")]
    for level in levels:
        for sram in SRAMS[level]:
            files.append(need_file(pdk_root() / "libs.ref" / "sg13g2_sram" / "lib" / f"{sram}_{SRAM_CORNER[corner]}.lib",
                                   "SRAM Liberty"))
    return files


def level_inputs(level, corners, work, timeout, given=None):
    """Netlist and per-corner parasitics of a level, and where they came from.

    Sign-off's own layout and extraction are taken where they are newer than
    the flow's final database. Otherwise the flow's final database and
    extraction, and before routing the furthest placed database with
    estimated parasitics.
    A database given on the command line is read like a placed one.
    """
    final = results_dir(level) / "6_final.odb"
    signoff = ROOT / "build" / "signoff" / level
    signoff_database = signoff / "layout" / "final.odb"
    spefs = {corner: signoff / "parasitics" / f"{SIGNOFF_CORNER[corner]}.spef" for corner in corners}
    from_signoff = given is None and final.is_file() and signoff_database.is_file() \
        and all(path.is_file() for path in spefs.values()) \
        and min(path.stat().st_mtime for path in [signoff_database, *spefs.values()]) >= final.stat().st_mtime

    if from_signoff:
        database, stage = signoff_database, "6_final"
    elif given is not None:
        database = need_file(given, f"{level} database")
        stage = database.stem
    else:
        database, stage = flow_database(level)
    clock_tree = stage in STAGES and STAGES.index(stage) >= STAGES.index("4_1_cts")
    folder = work / level
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / f"{level}.v"
    flow_spef = results_dir(level) / "6_final.spef"
    estimate = None
    if from_signoff:
        parasitics = "sign-off's extraction, one per corner"
        spef = None
    elif stage == "6_final" and flow_spef.is_file() and flow_spef.stat().st_mtime >= database.stat().st_mtime:
        parasitics = "the flow's extraction, one RC corner for both"
        spef = flow_spef
    else:
        estimate = folder / f"{level}.spef"
        parasitics = "estimated from placement, one RC set for both corners"
        spef = estimate
    copy = folder / f"{level}.odb"
    shutil.copyfile(database, copy)
    views = []
    if level == "corr_top":
        views = [need_file(ROOT / "build" / "flow" / "views" / "corr_channel_slow.lib", "partition view")]
    environment = dict(os.environ, CHECK_DATABASE=str(copy), CHECK_NETLIST=str(target),
                       CHECK_LIBERTY=" ".join(str(path) for path in liberty("slow", [level]) + views),
                       CHECK_ESTIMATE=str(estimate or ""),
                       CHECK_SET_RC=str(need_file(pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                  / "platforms" / "ihp-sg13g2" / "setRC.tcl", "setRC.tcl")))
    log = folder / "prepare.log"
    check_log(run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                   ROOT / "scripts" / "timing_prepare.tcl"], log, timeout, env=environ(environment)), log)
    need_file(target, f"{level} netlist")
    if estimate:
        need_file(estimate, f"{level} estimated parasitics")
    copy.unlink()
    return {"netlist": target, "spef": spefs if from_signoff else {corner: spef for corner in corners},
            "stage": stage, "clock_tree": clock_tree, "parasitics": parasitics}


def environ(values):
    return {key: str(value) for key, value in values.items()}


def partition_instances(netlist):
    text = pathlib.Path(netlist).read_text()
    return re.findall(r"^\s*corr_channel\s+\\?(\S+)\s*\(", text, flags=re.M)


def session(mode, corner, levels, extra_sdc, work, timeout):
    """One sta session for a mode and a corner; its figures as a dictionary."""
    top, channel = levels["corr_top"], levels["corr_channel"]
    instances = partition_instances(top["netlist"])
    if len(instances) != 4:
        raise CheckFailure(f"{len(instances)} corr_channel instances in {top['netlist']}, not 4")
    sdc = need_file(ROOT / "constraints" / f"corr_top.{mode}.sdc", "constraints")
    if extra_sdc:
        combined = work / f"{mode}_{corner}.sdc"
        combined.write_text(f"source {sdc}\nsource {pathlib.Path(extra_sdc).absolute()}\n")
        sdc = combined
    output = work / f"{mode}_{corner}.json"
    partition_spef = []
    for instance in instances:
        partition_spef += [instance, channel["spef"][corner]]
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner,
                       CHECK_LIBERTY=" ".join(str(path) for path in liberty(corner, ["corr_channel", "corr_top"])),
                       CHECK_NETLISTS=f"{channel['netlist']} {top['netlist']}", CHECK_TOP="corr_top",
                       CHECK_SPEF=top["spef"][corner], CHECK_PARTITION_SPEF=" ".join(map(str, partition_spef)),
                       CHECK_CLOCK_TREE=int(top["clock_tree"] and channel["clock_tree"]), CHECK_SDC=sdc,
                       CHECK_MACROS=" ".join(sorted({name for names in SRAMS.values() for name in names})),
                       CHECK_OUTPUT=output)
    log = work / f"{mode}_{corner}.log"
    check_log(run(["sta", "-no_init", "-no_splash", "-exit", ROOT / "scripts" / "timing_session.tcl"],
                  log, timeout, env=environ(environment), echo=("PROGRESS", "Error")), log)
    return read_result(output)


def exceptions(paths):
    """Multicycle paths, false paths and clock groups in the constraints, each with the comment above it."""
    found = []
    for path in paths:
        previous = ""
        command = ""
        for line in pathlib.Path(path).read_text().splitlines():
            stripped = line.strip()
            command += stripped.rstrip("\\") + " "
            if stripped.endswith("\\"):
                continue
            words = command.split()
            if words and words[0] in ("set_multicycle_path", "set_false_path", "set_clock_groups"):
                reason = previous[1:].strip() if previous.startswith("#") else ""
                found.append((pathlib.Path(path).name, words[0], command.strip(), reason))
            if stripped:
                previous = stripped
            command = ""
    return found


def main():
    parser = argparse.ArgumentParser(description="Timing reports across the hierarchy")
    parser.add_argument("--reports", default=",".join(REPORTS), help="any of " + ", ".join(REPORTS))
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--extra-sdc", help="constraints read after each mode's own")
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's database in place of the flow's, taken as placed")
    parser.add_argument("--work", default=str(BUILD / "timing"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    reports = args.reports.split(",")
    corners = args.corners.split(",")
    modes = args.modes.split(",")
    for report in reports:
        if report not in REPORTS:
            parser.error(f"unknown report {report}")
    if any(report in reports for report in ("crossing", "alignment", "clocks")) and "func" not in modes:
        modes.append("func")

    path_columns = ["slack", "endpoint", "startpoint"]
    tallies = {
        "flat": Report("Flat timing across the hierarchy (worst slack, ns)",
                       ["mode", "corner", "check", "endpoints", "failing", "TNS", "worst", "worst endpoint"],
                       ["mode", "corner", "check"] + path_columns),
        "crossing": Report("Crossings among clk_core, clk_half and clk_smp (func mode, ns)",
                           ["corner", "launch", "capture", "endpoints", "setup", "hold", "cut"],
                           ["corner", "launch", "capture", "check"] + path_columns),
        "alignment": Report(f"Divided clock edges against clk_core at crossing registers (ns, limit "
                            f"{ALIGNMENT_LIMIT_NS})", ["corner", "clock", "registers", "pairs", "worst offset",
                                                       "register", "partner"],
                            ["corner", "clock", "offset", "register", "partner"]),
        "clocks": Report(f"Clock insertion (limit {INSERTION_LIMIT_NS} ns) and skew (limit {SKEW_LIMIT_NS} ns), "
                         f"func mode", ["corner", "clock", "sinks", "insertion", "latest sink", "skew"],
                         ["corner", "clock", "limit", "arrival", "sink"]),
        "exceptions": Tally("Timing exceptions that name clk_core, clk_half or clk_smp (func mode)",
                            ["file", "command", "clocks", "reason"]),
    }
    measured = [tallies[report] for report in reports]
    chosen = list(measured)

    # Judge the written exceptions, which need no timing session
    if "crossing" in reports:
        chosen.insert(chosen.index(tallies["crossing"]) + 1, tallies["exceptions"])
        judge_exceptions(tallies["exceptions"], args.extra_sdc)

    try:
        results, levels = collect(args, corners, modes)
        sources = ", ".join(f"{name} at {level['stage']} ({level['parasitics']})" for name, level in levels.items())
        for tally in measured:
            tally.note(f"read {sources}")
        if "flat" in reports:
            judge_flat(tallies["flat"], results)
        if "crossing" in reports:
            judge_crossing(tallies["crossing"], results, corners)
        clock_tree = all(level["clock_tree"] for level in levels.values())
        if "alignment" in reports:
            judge_alignment(tallies["alignment"], results, corners, clock_tree)
        if "clocks" in reports:
            judge_clocks(tallies["clocks"], results, corners, clock_tree)
    except CheckFailure as error:
        for tally in measured:
            tally.fail("timing", str(error))
    except Exception as error:
        for tally in measured:
            tally.fail("timing", f"the check stopped on {type(error).__name__}: {error}")
    finish(chosen)


def collect(args, corners, modes):
    work = pathlib.Path(args.work).absolute()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            raise CheckFailure(f"{tool} not on PATH")

    # Prepare each level's netlist and parasitics
    given = dict(item.split("=", 1) for item in args.database)
    levels = {}
    for level in ("corr_channel", "corr_top"):
        levels[level] = level_inputs(level, corners, work, args.timeout, given.get(level))
        progress(f"{level}: stage {levels[level]['stage']}, {levels[level]['parasitics']}")

    # Run one session for each mode and corner, side by side
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {(mode, corner): pool.submit(session, mode, corner, levels, args.extra_sdc, work, args.timeout)
                   for mode in modes for corner in corners}
        for key, future in futures.items():
            results[key] = future.result()
    return results, levels


def list_misses(tally, labels, figures):
    """Put every failing endpoint of one check below the table; return how many there are."""
    misses = figures["misses"]
    if len(misses) != figures["failing"]:
        raise CheckFailure(f"{' '.join(labels)}: {figures['failing']} failing endpoints counted, "
                           f"{len(misses)} listed")
    for path in misses:
        tally.miss(labels + [f"{path['slack']:.3f}", path["endpoint"], path["startpoint"]])
    return len(misses)


def judge_flat(tally, results):
    for (mode, corner), result in sorted(results.items()):
        for check, side in (("setup", "setup"), ("hold", "hold")):
            figures = result[side]
            if not figures.get("endpoints"):
                tally.add([mode, corner, check, 0, "-", "-", "-", "no timed endpoint"], False)
                continue
            worst = figures["worst"]
            failing = list_misses(tally, [mode, corner, check], figures)
            tally.add([mode, corner, check, figures["endpoints"], failing, f"{figures['tns']:.3f}",
                       f"{worst['slack']:.3f}", worst["endpoint"]], failing == 0 and worst["slack"] >= 0)
        for reference in result["references"]:
            tally.note(f"{mode} {corner}: {reference['clock']} port budgets count from {reference['pin']} at "
                       f"{reference['arrival']:.3f} ns, nearest the mean {reference['mean']:.3f} ns of the top's "
                       f"{reference['registers']} own registers (over all {reference['flat_registers']}, "
                       f"partitions included, the mean is {reference['flat_mean']:.3f} ns and at_mean_arrival "
                       f"gave {reference['sdc_pin']} at {reference['sdc_arrival']:.3f} ns)")


def judge_crossing(tally, results, corners):
    for corner in corners:
        crossings = results[("func", corner)]["crossings"]
        if len(crossings) != len(FAMILY) * (len(FAMILY) - 1):
            tally.fail(f"crossings at {corner}", f"{len(crossings)} clock pairs found, not 6")
        for entry in crossings:
            setup, hold = entry["setup"], entry["hold"]
            setup_text = f"{setup['worst']['slack']:.3f}" if setup.get("endpoints") else "-"
            hold_text = f"{hold['worst']['slack']:.3f}" if hold.get("endpoints") else "-"
            labels = [corner, entry["launch"], entry["capture"]]
            failing = list_misses(tally, labels + ["setup"], setup) + list_misses(tally, labels + ["hold"], hold)
            for endpoint in entry["cut_endpoints"]:
                tally.miss(labels + ["cut", "-", endpoint, "-"])
            passed = entry["cut"] == 0 and failing == 0 and all(
                side.get("endpoints", 0) == 0 or side["worst"]["slack"] >= 0 for side in (setup, hold))
            tally.add([corner, entry["launch"], entry["capture"], setup.get("endpoints", 0), setup_text, hold_text,
                       entry["cut"]], passed)



def judge_exceptions(tally, extra_sdc):
    """Every multicycle with a written reason, and no false path or clock group inside the family."""
    sources = [ROOT / "constraints" / "corr_top.func.sdc"] + ([pathlib.Path(extra_sdc)] if extra_sdc else [])
    multicycles = 0
    for name, command, text, reason in exceptions(sources):
        named = [clock for clock in FAMILY if re.search(rf"\b{clock}\b", text)]
        if command == "set_multicycle_path":
            multicycles += 1
            tally.add([name, command, " ".join(named) or "-", reason or "none written"], bool(reason))
        elif len(named) >= 2 or (command == "set_clock_groups" and named):
            tally.add([name, command, " ".join(named), "a false path inside the family"], False)
    if not multicycles:
        tally.note("no multicycle path in the func constraints")


def judge_alignment(tally, results, corners, clock_tree):
    if not clock_tree:
        tally.fail("alignment", "no clock tree at both levels, so clock edges cannot be measured")
        return
    for corner in corners:
        entries = results[("func", corner)]["alignment"]
        for clock in FAMILY[1:]:
            pairs = [entry for entry in entries if entry["clock"] == clock]
            if not pairs:
                tally.add([corner, clock, 0, 0, "-", "-", "-"], False)
                continue
            worst = max(pairs, key=lambda entry: abs(entry["offset"]))
            registers = len({entry["register"] for entry in pairs})
            for entry in sorted(pairs, key=lambda entry: -abs(entry["offset"])):
                if abs(entry["offset"]) > ALIGNMENT_LIMIT_NS:
                    tally.miss([corner, clock, f"{entry['offset']:+.3f}", entry["register"], entry["partner"]])
            tally.add([corner, clock, registers, len(pairs), f"{worst['offset']:+.3f}", worst["register"],
                       worst["partner"]], abs(worst["offset"]) <= ALIGNMENT_LIMIT_NS)
        for entry in results[("func", corner)]["crossings"]:
            if entry["capped_endpoints"]:
                tally.note(f"{corner}: {entry['capped_endpoints']} endpoints from {entry['launch']} to "
                           f"{entry['capture']} have more start points than were listed")


def judge_clocks(tally, results, corners, clock_tree):
    if not clock_tree:
        tally.fail("clocks", "no clock tree at both levels, so insertion and skew cannot be measured")
        return
    for corner in corners:
        domains = results[("func", corner)]["clocks"]
        if not domains:
            tally.fail(f"clocks at {corner}", "no clock reaches a register")
        for domain in domains:
            skew = domain["latest"] - domain["earliest"]
            for pin, arrival in sorted(domain["arrivals"], key=lambda sink: -sink[1]):
                if arrival > INSERTION_LIMIT_NS:
                    tally.miss([corner, domain["clock"], "insertion", f"{arrival:.3f}", pin])
                elif skew > SKEW_LIMIT_NS and arrival - domain["earliest"] > SKEW_LIMIT_NS:
                    tally.miss([corner, domain["clock"], f"skew from {domain['earliest_pin']}", f"{arrival:.3f}", pin])
            tally.add([corner, domain["clock"], domain["sinks"], f"{domain['latest']:.3f}", domain["latest_pin"],
                       f"{skew:.3f}"], domain["latest"] <= INSERTION_LIMIT_NS and skew <= SKEW_LIMIT_NS)
            for sink in domain["apart"]:
                over = sink["arrival"] > INSERTION_LIMIT_NS
                tally.note(f"{corner}: {sink['pin']} feeds a clock source and is left out of the {domain['clock']} "
                           f"skew (arrival {sink['arrival']:.3f} ns)" + (", over the insertion limit" if over else ""))
                if over:
                    tally.failed += 1
                    tally.miss([corner, domain["clock"], "insertion", f"{sink['arrival']:.3f}", sink["pin"]])


if __name__ == "__main__":
    main()
