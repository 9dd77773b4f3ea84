# Shared parts of the project's checks

import os
import pathlib
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"


class CheckFailure(Exception):
    """A check that cannot run: it fails, with this message."""


def pdk_root():
    path = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    if not path.is_dir():
        raise CheckFailure(f"PDK not found at {path}")
    return path


def progress(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckFailure(f"{what} not found: {path}")
    return path


def run(command, log, timeout, cwd=None, env=None, echo=None):
    """Run a tool, keep its output in a log, and return that output.

    Lines that start with one of the prefixes in echo are shown as they come.
    A non-zero exit or a time-out raises CheckFailure.
    """
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    progress(f"running {pathlib.Path(str(command[0])).name}, log {log}")
    lines = []

    # Copy the output to the log from a thread, so that the time-out holds
    # while the tool is silent
    def copy(stream, handle):
        for line in stream:
            handle.write(line)
            handle.flush()
            lines.append(line.rstrip("\n"))
            if echo and line.startswith(echo):
                print("  " + line.rstrip("\n"), flush=True)

    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        process = subprocess.Popen([str(part) for part in command], cwd=cwd, env=env,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        reader = threading.Thread(target=copy, args=(process.stdout, handle))
        reader.start()
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            reader.join()
            raise CheckFailure(f"{pathlib.Path(str(command[0])).name} timed out after {timeout} s (log {log})")
        reader.join()
    if code != 0:
        tail = "\n".join("    " + line for line in lines[-15:])
        raise CheckFailure(f"{pathlib.Path(str(command[0])).name} exited with {code} (log {log}):\n{tail}")
    return lines


class Tally:
    """Items of a check, a table of their figures and the closing count."""

    def __init__(self, title, columns):
        self.title = title
        self.columns = columns
        self.rows = []
        self.notes = []
        self.passed = 0
        self.failed = 0

    def add(self, cells, passed):
        self.rows.append([str(cell) for cell in cells] + ["pass" if passed else "FAIL"])
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def fail(self, item, message):
        self.notes.append(f"FAIL {item}: {message}")
        self.failed += 1

    def note(self, message):
        self.notes.append(f"note: {message}")

    def report(self):
        print()
        print(self.title)
        if self.rows:
            header = self.columns + ["result"]
            widths = [max(len(row[index]) for row in self.rows + [header])
                      for index in range(len(header))]
            print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
            print("  ".join("-" * width for width in widths))
            for row in self.rows:
                print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        for line in self.notes:
            print(line)
        print()


def finish(tallies):
    """Print each table, then the closing count, and exit non-zero on any failure."""
    passed = sum(tally.passed for tally in tallies)
    failed = sum(tally.failed for tally in tallies)
    for tally in tallies:
        tally.report()
    if passed + failed == 0:
        print("no item was checked")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


# Flow databases, in the order the flow writes them
STAGES = ["3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "3_6_place_repair_timing", "3_place",
          "4_1_cts", "4_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "5_route", "6_1_fill", "6_final"]


def results_dir(level):
    """The flow's results of a level, those of its closing ECO once they are newer."""
    folder = ROOT / "build" / "flow" / level / "results" / "ihp-sg13g2" / level
    base, eco = folder / "base", folder / "eco"
    if (eco / "6_final.odb").is_file() and (not (base / "6_final.odb").is_file()
                                            or (eco / "6_final.odb").stat().st_mtime >= (base / "6_final.odb").stat().st_mtime):
        return eco
    return base


def flow_database(level, first="3_3_place_gp"):
    """The furthest database of a level that is not older than the stages before it.

    A database older than an earlier stage's is left from a previous run and is passed over.
    """
    folder = results_dir(level)
    base = folder.parent / "base"
    found = None
    for stage in STAGES[STAGES.index(first):]:
        path = folder / f"{stage}.odb"
        if not path.is_file():
            path = base / f"{stage}.odb"
        if not path.is_file():
            continue
        if found is not None and path.stat().st_mtime < found[0].stat().st_mtime:
            continue
        found = (path, stage)
    if found is None:
        raise CheckFailure(f"no database of {level} from {first} on in {folder}")
    return found
