#!/usr/bin/env python3
# Floorplan and scan target check
#
# Run inside OpenROAD: openroad -python -exit scripts/check_floorplan.py -- ARGS

import argparse
import os
import re
import sys

import odb

PARTITION_SPACING_MAX = 40.0
UTILIZATION_TOLERANCE = 0.02

# Plan targets, by level
MACROS = {
    "corr_channel": [
        # master, instance path pattern, edge the macro stands on, orientation, side its pins face
        ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"_i([./]|$)", "west", "R90", "east"),
        ("RM_IHPSG13_2P_256x32_c2_bm_bist", r"_q([./]|$)", "east", "R270", "west"),
        ("RM_IHPSG13_1P_256x32_c2_bm_bist", r".", "north", "R0", "south"),
    ],
    "corr_top": [
        ("RM_IHPSG13_1P_512x32_c2_bm_bist", r".", "south", None, "north"),
        ("RM_IHPSG13_1P_512x32_c2_bm_bist", r".", "south", None, "north"),
    ],
}
PIN_SIDES = {
    "corr_channel": [(r".*", "south")],
    "corr_top": [
        (r"clk_core|rst_n|adc_clk|adc_data\[\d+\]", "west"),
        (r"clk_fab|fab_rst_n|cfg_.*|wav_.*", "north"),
        (r"scan_.*|test_mode", "south"),
    ],
}
PROJECT_MEMORIES = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
SUPPLY_PIN_LAYER = {"corr_channel": "TopMetal1", "corr_top": "TopMetal2"}
ROUTING_LAYERS = {"corr_channel": ("Metal2", "Metal5"), "corr_top": ("Metal2", "TopMetal1")}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("pass " if passed else "FAIL ") + message, flush=True)
        if not passed:
            self.failures += 1


def read_config(path, values=None):
    """Read the plain assignments of a flow config, following its includes."""
    values = {} if values is None else values
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"include\s+(.*)", line)
            if match:
                included = re.sub(r"\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)", folder + "/", match.group(1))
                read_config(included, values)
                continue
            match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def load(args, config):
    """Return the floorplan block and the placed block."""
    if args.def_file:
        database = odb.dbDatabase.create()
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        odb.read_lef(database, os.path.join(platform, "sg13g2_tech.lef"))
        odb.read_lef(database, os.path.join(platform, "sg13g2_stdcell.lef"))
        for name in PROJECT_MEMORIES:
            odb.read_lef(database, os.path.join(srams, name + ".lef"))
        odb.read_def(database.getTech(), args.def_file)
        block = database.getChip().getBlock()
        return block, block
    blocks = []
    for stage in ("2_floorplan", "3_place", "3_3_place_gp"):
        path = os.path.join(args.results, stage + ".odb")
        if os.path.exists(path):
            database = odb.dbDatabase.create()
            odb.read_db(database, path)
            blocks.append((stage, database.getChip().getBlock()))
    stages = dict(blocks)
    if "2_floorplan" not in stages or len(stages) < 2:
        sys.exit(f"check_floorplan: no floorplan and placed database in {args.results}")
    placed = stages.get("3_place", stages.get("3_3_place_gp"))
    return stages["2_floorplan"], placed


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def check_utilization(report, block, target):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_filler(master):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = used / core_area
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {100 * utilization:.1f}% (target {100 * target:.0f}% "
                 f"+/- {100 * UTILIZATION_TOLERANCE:.0f})")


def edge_of(block, box, tolerance):
    """Name the core edges that a box touches."""
    core = block.getCoreArea()
    edges = []
    if box.xMin() - core.xMin() <= tolerance:
        edges.append("west")
    if core.xMax() - box.xMax() <= tolerance:
        edges.append("east")
    if box.yMin() - core.yMin() <= tolerance:
        edges.append("south")
    if core.yMax() - box.yMax() <= tolerance:
        edges.append("north")
    return edges


def pin_side(inst):
    """Name the side of a macro that its signal pins lie on."""
    box = inst.getBBox()
    sums = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for _, rect in iterm.getGeometries():
            distances = {
                "west": rect.xMin() - box.xMin(),
                "east": box.xMax() - rect.xMax(),
                "south": rect.yMin() - box.yMin(),
                "north": box.yMax() - rect.yMax(),
            }
            sums[min(distances, key=distances.get)] += 1
    return max(sums, key=sums.get)


def check_macros(report, block, level, halo):
    insts = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    remaining = list(insts)
    tolerance = round(halo * block.getDbUnitsPerMicron())
    for master, pattern, edge, orient, facing in MACROS[level]:
        found = [inst for inst in remaining if inst.getMaster().getName() == master and re.search(pattern, inst.getName())]
        if not found:
            report.check(False, f"macro {master} matching {pattern} is missing")
            continue
        inst = found[0]
        remaining.remove(inst)
        name = inst.getName()
        edges = edge_of(block, inst.getBBox(), tolerance)
        report.check(edge in edges, f"macro {name} stands on the {edge} edge (touches {', '.join(edges) or 'none'})")
        if orient:
            report.check(inst.getOrient() == orient, f"macro {name} orientation {inst.getOrient()} (target {orient})")
        side = pin_side(inst)
        report.check(side == facing, f"macro {name} pins face {side} (target {facing})")
    if level == "corr_top":
        check_partitions(report, block, [inst for inst in remaining if inst.getMaster().getName() == "corr_channel"])


def check_partitions(report, block, partitions):
    report.check(len(partitions) == 4, f"{len(partitions)} channel partitions (target 4)")
    partitions.sort(key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in partitions]
    report.check(names == sorted(names), f"partitions west to east: {' '.join(names)}")
    for inst in partitions:
        report.check(inst.getOrient() == "R0", f"partition {inst.getName()} orientation {inst.getOrient()} (target R0)")
        report.check("north" in edge_of(block, inst.getBBox(), 0), f"partition {inst.getName()} stands on the north edge")
    for west, east in zip(partitions, partitions[1:]):
        gap = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        report.check(0 <= gap <= PARTITION_SPACING_MAX,
                     f"channel between {west.getName()} and {east.getName()} {gap:.1f} um (at most {PARTITION_SPACING_MAX:.0f})")
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report.check(abs(aspect - 2.0) <= 0.02, f"die aspect {aspect:.3f} (target 2:1)")


def check_keepouts(report, block, halo, halo_x):
    """No standard cell may lie within the halo round a macro."""
    margin = round(halo * block.getDbUnitsPerMicron()) - 1
    margin_x = round(halo_x * block.getDbUnitsPerMicron()) - 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    for macro in macros:
        box = macro.getBBox()
        intruders = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() == "BLOCK" or not inst.isPlaced() or is_filler(master):
                continue
            cell = inst.getBBox()
            if (cell.xMax() > box.xMin() - margin_x and cell.xMin() < box.xMax() + margin_x
                    and cell.yMax() > box.yMin() - margin and cell.yMin() < box.yMax() + margin):
                intruders.append(inst.getName())
        report.check(not intruders, f"keep-out of {halo_x:g} um beside and {halo:g} um above and below {macro.getName()}"
                     + (f": {len(intruders)} cells inside, first {intruders[0]}" if intruders else ""))


def check_pins(report, block, level):
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for pattern, side in PIN_SIDES[level] if re.fullmatch(pattern, name)), None)
        box = bterm.getBBox()
        sides = []
        if box.xMin() <= die.xMin():
            sides.append("west")
        if box.xMax() >= die.xMax():
            sides.append("east")
        if box.yMin() <= die.yMin():
            sides.append("south")
        if box.yMax() >= die.yMax():
            sides.append("north")
        if side not in sides:
            wrong.append(f"{name} on {','.join(sides) or 'no edge'}")
    report.check(not wrong, "every port on its edge" + (f": {len(wrong)} wrong, {'; '.join(wrong[:5])}" if wrong else ""))
    clock = block.findBTerm("clk_core")
    if clock is None:
        report.check(False, "port clk_core is missing")
        return
    box = clock.getBBox()
    if level == "corr_channel":
        offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
        report.check(offset <= 0.02 * die.dx(), f"clk_core {microns(block, offset):.1f} um from the middle of the south edge")
    else:
        west = [bterm for bterm in block.getBTerms() if bterm.getBBox().xMin() <= die.xMin()]
        lowest = min(west, key=lambda bterm: bterm.getBBox().yMin())
        report.check(lowest.getName() == "clk_core", f"clk_core is the west pin nearest the SW corner ({lowest.getName()} is)")


def check_supply_pins(report, block, level):
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
    target = SUPPLY_PIN_LAYER[level]
    report.check(layers == {target}, f"supply pins on {', '.join(sorted(layers)) or 'no layer'} (target {target})")


def check_layers(report, block, config, level):
    low, high = ROUTING_LAYERS[level]
    report.check(config.get("MIN_ROUTING_LAYER") == low and config.get("MAX_ROUTING_LAYER") == high,
                 f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')} (target {low} to {high})")
    tech = block.getTech()
    ceiling = tech.findLayer(high).getRoutingLevel()
    above = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > ceiling:
                    above.add(bterm.getName())
    report.check(not above, f"signal pins at or below {high}" + (f": {', '.join(sorted(above)[:5])}" if above else ""))


def is_flop(master):
    """A flop has a clock and a Q output; clock gates and macros do not count."""
    return (master.getType() != "BLOCK" and master.findMTerm("CLK") is not None
            and master.findMTerm("Q") is not None)


def driver_sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate|dllrq)", master.getName()) is not None


def scan_targets(net, seen):
    """Follow a net through buffers to the scan inputs and ports that it reaches."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in driver_sinks(net):
        inst = iterm.getInst()
        master = inst.getMaster()
        if iterm.getMTerm().getName() == "SCD":
            found.append(("flop", inst))
        elif is_buffer(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet():
                found.extend(scan_targets(output.getNet(), seen))
    return found


def check_chains(report, block, config):
    count = int(config.get("SCAN_CHAINS", "0"))
    first = int(config.get("SCAN_FIRST_CHAIN", "0"))
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if inst.findITerm("SCD") is None]
    report.check(not plain, f"every flop is a scan flop" + (f": {len(plain)} are not, first {plain[0]}" if plain else ""))
    scan_flops = {inst.getName() for inst in flops if inst.findITerm("SCD") is not None}

    # Check the enables
    enable = block.findBTerm("scan_en")
    loose = []
    for name in sorted(scan_flops):
        net = block.findInst(name).findITerm("SCE").getNet()
        reached = net is not None and reaches_port(net, "scan_en", set())
        if not reached:
            loose.append(name)
    report.check(enable is not None and not loose,
                 "every scan enable on scan_en" + (f": {len(loose)} are not, first {loose[0]}" if loose else ""))

    # Trace each chain from its input port
    visited = {}
    lengths = []
    for index in range(first, first + count):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            report.check(False, f"chain {index}: port scan_in[{index}] is missing or unconnected")
            continue
        net = port.getNet()
        length = 0
        end = None
        while True:
            targets = scan_targets(net, set())
            flops_next = [target for kind, target in targets if kind == "flop"]
            ports = [target for kind, target in targets if kind == "port" and target.startswith("scan_out")]
            if len(flops_next) == 1 and not ports:
                inst = flops_next[0]
                if inst.getName() in visited:
                    end = f"a loop at {inst.getName()}"
                    break
                visited[inst.getName()] = index
                length += 1
                net = inst.findITerm("Q").getNet()
                if net is None:
                    end = f"an unconnected Q on {inst.getName()}"
                    break
                continue
            if ports and not flops_next:
                end = ports[0]
            else:
                end = f"{len(flops_next)} scan inputs and {len(ports)} scan outputs after {length} flops"
            break
        lengths.append(length)
        report.check(end == f"scan_out[{index}]", f"chain {index}: scan_in[{index}] through {length} flops to {end}")
        if length:
            report.check(not re.search(r"stage1", inst.getName()),
                         f"chain {index} ends on {inst.getName()}, not on a synchronizer's first stage")
    stray = sorted(scan_flops - set(visited))
    report.check(not stray, f"every scan flop on a chain" + (f": {len(stray)} are not, first {stray[0]}" if stray else ""))
    if lengths:
        report.check(max(lengths) - min(lengths) <= max(1, max(lengths) // 100),
                     f"chain lengths {', '.join(str(length) for length in lengths)} are balanced")


def reaches_port(net, port, seen):
    """Follow a net back through buffers to a port."""
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if is_buffer(inst.getMaster()) and inst.getName() not in seen:
                seen.add(inst.getName())
                source = next(term for term in inst.getITerms()
                              if term.isInputSignal() and term.getMTerm().getName() in ("A", "D"))
                if source.getNet() and reaches_port(source.getNet(), port, seen):
                    return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--results", help="the level's flow results folder")
    parser.add_argument("--def", dest="def_file", help="a placed DEF to check instead")
    args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

    config = read_config(args.config)
    level = config["DESIGN_NAME"]
    halo = float(config.get("MACRO_HALO", "0"))
    print(f"Checking {level} against its floorplan and scan targets", flush=True)
    floorplan, placed = load(args, config)
    report = Report()

    if level == "corr_channel":
        check_utilization(report, floorplan, float(config["CORE_UTILIZATION_TARGET"]))
    check_macros(report, placed, level, halo)
    check_keepouts(report, placed, halo, float(config.get("MACRO_HALO_X", halo)))
    check_pins(report, placed, level)
    check_supply_pins(report, placed, level)
    check_layers(report, placed, config, level)
    check_chains(report, placed, config)

    print(f"{report.failures} failures", flush=True)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
