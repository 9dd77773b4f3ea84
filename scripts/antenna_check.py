"""Antenna ratios of a level's GDS with the kit's antenna deck made strict.

The kit's antenna deck gives a gate the diode limits once any diffusion
joins its net on some layer, so a partition's driver that only the
partition's upper metal joins protects the top's lower wires to a gate
while they are etched. Sign-off's antenna check, and OpenROAD's
check_antennas on a partition's abstract, pass such a gate too. This check
runs a copy of the kit's deck, written at run time into the work folder,
that counts a layer's area only while no diffusion has joined the net up to
that layer, and counts no net as protected by a diode as a whole. Nothing
of the kit is kept in the repository.

Each gate over the kit's cumulative ratio (Ant.b, 200) is listed with its
worst cumulative ratio. The sign-off command's own guidance for this strict
deck lets a ratio up to 220 stand (its help, section closing, ihp-sg13g2),
so a gate up to the tolerance passes as marginal and one above it fails.
Any item of another antenna rule fails.
"""

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from checklib import BUILD, ROOT, CheckFailure, Tally, finish, need_file, pdk_root, progress, run  # noqa: E402

LEVELS = ("corr_channel", "corr_top")
TOLERANCE = 220.0

# The strict copy: no net counts as protected by a diode as a whole, and a
# layer's area counts only while no diffusion has joined the gate's net
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def strict_deck(work):
    folder = pdk_root() / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"
    text = need_file(folder / "antenna.drc", "the kit's antenna deck").read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise CheckFailure(f"the kit's antenna deck holds {text.count(old)} copies of {old!r}, not one")
        text = text.replace(old, new)
    pattern = re.compile(r"^ *script_dir = .*$", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        raise CheckFailure("the kit's antenna deck does not set script_dir once")
    text = pattern.sub(f"script_dir = '{folder}'", text)
    deck = work / "antenna_strict.drc"
    deck.write_text("# Written by scripts/antenna_check.py from the kit's antenna.drc\n" + text)
    limits = need_file(folder / "sg13g2_tech_default.json", "the kit's rule values").read_text()
    found = re.search(r'"Ant_b":\s*([0-9.]+)', limits)
    if not found:
        raise CheckFailure("no Ant_b in the kit's rule values")
    return deck, float(found.group(1))


def level_gds(level):
    folder = ROOT / "build" / "flow" / level / "results" / "ihp-sg13g2" / level / "eco"
    return need_file(folder / "6_final.gds", f"{level}'s final GDS")


def read_items(report):
    """Each gate shape with its rule, cell and cumulative ratios."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckFailure(f"cannot read {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CheckFailure(f"{report} has no categories or items")
    known = {category.find("name").text for category in categories.iter("category")}
    if not any(name.startswith("Ant.b") for name in known):
        raise CheckFailure(f"{report} lists no Ant.b rule, so the deck did not run its ratio checks")
    found = []
    for item in items:
        rule = item.find("category").text.strip("'")
        cell = item.find("cell").text
        shape = None
        ratios = {}
        for value in item.find("values"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: "):
                shape = text[len("polygon: "):]
            else:
                raise CheckFailure(f"unparsed value {text!r} in {report}")
        if shape is None:
            raise CheckFailure(f"an item of {rule} in {report} has no shape")
        found.append((rule, cell, shape, ratios))
    return found


def check_level(name, gds, topcell, deck, limit, threads, timeout, work):
    work.mkdir(parents=True, exist_ok=True)
    report = work / f"{name}.lyrdb"
    report.unlink(missing_ok=True)
    run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
         "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={work / (name + '_deck.log')}"],
        work / f"{name}.log", timeout)
    need_file(report, "the deck's report")
    items = read_items(report)

    tally = Tally(f"Gates over the cumulative antenna ratio in {gds.name}, strict deck (limit {limit:g}, "
                  f"tolerance {TOLERANCE:g})",
                  ["cell", "gate shape (um)", "rules", "worst cumulative ratio", "finding"])
    gates = {}
    for rule, cell, shape, ratios in items:
        gates.setdefault((cell, shape), []).append((rule, ratios))
    for (cell, shape), found in sorted(gates.items(), key=lambda entry: -max(
            max([value for key, value in ratios.items() if key.startswith("sum_") or key == "m1_ratio"] or [0.0])
            for rule, ratios in entry[1])):
        rules = sorted({rule for rule, ratios in found})
        worst = max(max([value for key, value in ratios.items() if key.startswith("sum_") or key == "m1_ratio"]
                        or [0.0]) for rule, ratios in found)
        other = [rule for rule in rules if not rule.startswith("Ant.b")]
        if other:
            finding, passed = "another antenna rule", False
        elif worst <= TOLERANCE:
            finding, passed = "marginal, within the tolerance", True
        else:
            finding, passed = "over the tolerance", False
        tally.add([cell, shape, " ".join(rules), f"{worst:.1f}", finding], passed)
    if not gates:
        tally.add([topcell, "-", "-", "-", "no gate over any antenna rule"], True)
    cells = sorted({cell for cell, shape in gates if cell != topcell})
    if cells:
        tally.note(f"a gate listed in {', '.join(cells)} stands in every placement of that cell")
    tally.note(f"deck {deck}, report {report}")
    return tally


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=LEVELS, action="append", help="a level's final GDS (default: both)")
    parser.add_argument("--gds", type=pathlib.Path, help="another GDS, with --topcell")
    parser.add_argument("--topcell", help="the top cell of --gds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each run of the deck")
    parser.add_argument("--work", type=pathlib.Path, default=BUILD / "antenna")
    args = parser.parse_args()

    tallies = []
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        deck, limit = strict_deck(args.work)
        progress(f"strict deck written to {deck}, Ant.b limit {limit:g}")
        if args.gds:
            if not args.topcell:
                raise CheckFailure("--gds needs --topcell")
            runs = [(args.gds.stem, need_file(args.gds, "the GDS"), args.topcell)]
        else:
            runs = [(level, level_gds(level), level) for level in (args.level or LEVELS)]
        for name, gds, topcell in runs:
            progress(f"{name}: {gds}")
            tallies.append(check_level(name, gds, topcell, deck, limit, args.threads, args.timeout, args.work))
    except CheckFailure as error:
        tally = Tally("Antenna check", [])
        tally.fail("antenna", str(error))
        tallies.append(tally)
    finish(tallies)


if __name__ == "__main__":
    main()
