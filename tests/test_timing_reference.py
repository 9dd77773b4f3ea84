#!/usr/bin/env python3
# Flat timing check on bad inputs

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from checklib import BUILD, Tally, finish, progress, results_dir  # noqa: E402

SCRIPT = ROOT / "scripts" / "timing_checks.py"
BAD_BUDGET = ROOT / "tests" / "cases" / "checks" / "timing_port_hold.sdc"
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
OUTPUTS = ["scan_out", "cfg_ready", "wav_data", "wav_last", "wav_valid"]


def check(arguments, work, jobs):
    """Run the flat check in shift mode; its exit code and printed lines."""
    command = [sys.executable, str(SCRIPT), "--reports", "flat", "--modes", "shift", "--jobs", str(jobs),
               "--work", str(work)] + arguments
    progress("running " + " ".join(command[1:]))
    finished = subprocess.run(command, capture_output=True, text=True)
    (work.parent / f"{work.name}.out").write_text(finished.stdout + finished.stderr)
    return finished.returncode, finished.stdout.splitlines()


def session(work, corner):
    return json.loads((work / f"shift_{corner}.json").read_text())


def output_ports(work):
    """The data outputs that the shift constraints time, from the top's netlist as the check wrote it."""
    ports = []
    for line in (work / "corr_top" / "corr_top.v").read_text().splitlines():
        match = re.match(r"\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
        if match and match.group(3) in OUTPUTS:
            if match.group(1) is None:
                ports.append(match.group(3))
            else:
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                ports += [f"{match.group(3)}[{bit}]" for bit in range(low, high + 1)]
    return sorted(ports)


def failing_rows(lines):
    """The rows of every table of failing endpoints that the check printed."""
    rows = []
    inside = False
    for line in lines:
        if line.startswith("Failing endpoints of the table above"):
            inside = True
        elif not line.strip():
            inside = False
        elif inside and not line.startswith(("mode ", "-")):
            rows.append(line.split())
    return rows


def signoff_mean(clock, corner):
    """Sign-off's mean arrival of a clock in shift, if its run read the current layout."""
    report = ROOT / "build" / "signoff" / "corr_top" / "report.json"
    layout = results_dir("corr_top") / "6_final.odb"
    if not report.is_file() or not layout.is_file() or report.stat().st_mtime < layout.stat().st_mtime:
        return None
    figures = json.loads(report.read_text())["figures"]
    return figures.get(f"clock_arrival_{clock}_shift_{CORNER_NAMES[corner]}_ns")


def main():
    parser = argparse.ArgumentParser(description="Runs the flat timing check on good and bad inputs")
    parser.add_argument("--work", default=str(BUILD / "timing_test"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    tally = Tally("Flat timing check on good and bad inputs", ["case", "expected", "seen"])

    # Measure the reference on the layout as it is
    good = work / "good"
    _, lines = check([], good, args.jobs)
    references = {}
    for corner in ("slow", "fast"):
        try:
            found = session(good, corner)["references"]
        except (OSError, ValueError, KeyError) as error:
            tally.add([f"reference at {corner}", "a reference for scan_clk", f"no result: {error}"], False)
            continue
        reference = next((entry for entry in found if entry["clock"] == "scan_clk"), None)
        if reference is None:
            tally.add([f"reference at {corner}", "a reference for scan_clk", "none"], False)
            continue
        references[corner] = reference
        own = not reference["pin"].startswith("u_channel") and reference["registers"] < reference["flat_registers"]
        tally.add([f"reference at {corner}", "a top register, partitions' registers left out",
                   f"{reference['pin']}, mean of {reference['registers']} of {reference['flat_registers']}"], own)

        # Compare the mean with sign-off's, when both read the same extraction
        expected = signoff_mean("scan_clk", corner)
        same_input = any("corr_top at 6_final (sign-off's extraction" in line for line in lines)
        if expected is None or not same_input:
            tally.add([f"mean at {corner}", "sign-off's mean arrival", "not compared: no sign-off run on this "
                       "layout, or the check read other parasitics"], False)
        else:
            tally.add([f"mean at {corner}", f"{expected:.4f} ns within 1 ps", f"{reference['mean']:.4f} ns"],
                      abs(reference["mean"] - expected) <= 0.001)

    # Ask 5 ns of hold at every output
    bad = work / "bad_budget"
    code, lines = check(["--extra-sdc", str(BAD_BUDGET)], bad, args.jobs)
    tally.add(["5 ns output hold budget", "exit non-zero", f"exit {code}"], code != 0)
    rows = failing_rows(lines)
    try:
        expected = output_ports(bad)
    except OSError as error:
        expected = []
        tally.fail("outputs", f"the top's netlist could not be read: {error}")
    for corner in ("slow", "fast"):
        try:
            result = session(bad, corner)
        except (OSError, ValueError) as error:
            tally.add([f"5 ns output hold budget at {corner}", "a result", str(error)], False)
            continue
        reference = next((entry for entry in result["references"] if entry["clock"] == "scan_clk"), {})
        same = corner in references and reference.get("pin") == references[corner]["pin"] \
            and reference.get("arrival") == references[corner]["arrival"]
        tally.add([f"reference at {corner} with the bad budget", "unchanged", reference.get("pin", "none")], same)
        misses = {miss["endpoint"]: miss["slack"] for miss in result["hold"]["misses"]
                  if miss["endpoint"] in expected}
        shown = {row[4] for row in rows if row[:3] == ["shift", corner, "hold"] and row[4] in misses}
        worst = min(misses.values(), default=0.0)
        tally.add([f"5 ns output hold budget at {corner}", f"all {len(expected)} outputs fail and are listed",
                   f"{len(misses)} fail, {len(shown)} listed, worst {worst:.3f} ns"],
                  bool(expected) and len(misses) == len(expected) and len(shown) == len(expected))

    # Point the check at a database that does not exist
    code, lines = check(["--database", f"corr_top={work / 'missing.odb'}"], work / "missing", args.jobs)
    tally.add(["missing database", "exit non-zero, named", f"exit {code}"],
              code != 0 and any("not found" in line for line in lines))

    # Give a session too little time
    code, lines = check(["--corners", "fast", "--timeout", "20"], work / "timeout", args.jobs)
    tally.add(["20 s time-out", "exit non-zero, named", f"exit {code}"],
              code != 0 and any("timed out" in line for line in lines))

    # Stop the timer in the middle of the constraints
    stop = work / "stop.sdc"
    stop.write_text('error "stopped on purpose"\n')
    code, lines = check(["--corners", "fast", "--extra-sdc", str(stop)], work / "stop", args.jobs)
    tally.add(["timer stops with an error", "exit non-zero, named", f"exit {code}"],
              code != 0 and any("sta exited with" in line for line in lines))

    # Print a line that the check does not know
    stray = work / "stray.sdc"
    stray.write_text('puts "Warning: a line that no check expects"\n')
    code, lines = check(["--corners", "fast", "--extra-sdc", str(stray)], work / "stray", args.jobs)
    tally.add(["unknown line in the log", "exit non-zero, named", f"exit {code}"],
              code != 0 and any("unexpected line" in line for line in lines))

    finish([tally])


if __name__ == "__main__":
    main()
