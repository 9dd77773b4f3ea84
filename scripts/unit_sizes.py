#!/usr/bin/env python3
# Cells and area of the synthesized top by unit

import argparse
import collections
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from checklib import ROOT, CheckFailure, progress  # noqa: E402

TOP = "corr_top"
PARTITION = "corr_channel"
ANONYMOUS = re.compile(r"^_\d+_$")


def liberty_cells(paths):
    """{cell: (area, set of output pins)} from Liberty files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                cells[cell] = [0.0, set()]
                pin = None
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and pin is None:
                cells[cell][0] = float(match.group(1))
                continue
            if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
                cells[cell][1].add(pin)
    return {name: (area, outputs) for name, (area, outputs) in cells.items()}


def read_netlist(path):
    """Instances of a flat Verilog netlist: [(master, name, {pin: [nets]})]."""
    text = pathlib.Path(path).read_text()
    module = re.search(rf"^module {TOP}\b.*?^endmodule", text, flags=re.M | re.S)
    if not module:
        raise CheckFailure(f"no module {TOP} in {path}")
    instances = []
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(module.group(0)):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body, flags=re.S):
            pins[pin] = [net.strip() for net in re.split(r"[{},]", nets) if net.strip()]
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def module_tree(folders):
    """{instance path: module} below the top, from the RTL's instantiations."""
    children = collections.defaultdict(list)
    for folder in folders:
        for path in sorted(pathlib.Path(folder).glob("*.sv")):
            text = re.sub(r"//.*", "", path.read_text())
            for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.M | re.S):
                for child, instance in re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", body,
                                                  flags=re.M | re.S):
                    children[module].append((instance, child))
    paths = {}

    def visit(module, prefix):
        for instance, child in children.get(module, []):
            path = f"{prefix}.{instance}" if prefix else instance
            if path not in paths:
                paths[path] = child
                visit(child, path)

    visit(TOP, "")
    return paths


def unit_of(name, depth):
    """The instance path of a named cell's unit, cut to a depth; the top's own cells are the top."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:-1][:depth]) or TOP


def attribute(instances, cells, depth):
    """Each cell's unit, from its name or else from the named cells around it.

    An unnamed cell takes the unit of the named cells that its output reaches
    first, and failing a single one, that of the named cells that reach it.
    """
    drivers = {}
    loads = collections.defaultdict(list)
    owner = {}
    for index, (master, name, pins) in enumerate(instances):
        outputs = cells.get(master, (0.0, set()))[1]
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    drivers[net] = index
                else:
                    loads[net].append(index)
        if master == PARTITION:
            owner[index] = None
        elif not ANONYMOUS.match(name):
            owner[index] = unit_of(name, depth)

    def reach(start, step):
        """Units of the named cells first met from start, walking forward or backward through unnamed cells."""
        found = set()
        seen = {start}
        waiting = [start]
        while waiting:
            index = waiting.pop()
            for neighbour in step(index):
                if neighbour in seen:
                    continue
                seen.add(neighbour)
                if neighbour in owner:
                    if owner[neighbour]:
                        found.add(owner[neighbour])
                else:
                    waiting.append(neighbour)
        return found

    def forward(index):
        master, _, pins = instances[index]
        outputs = cells.get(master, (0.0, set()))[1]
        return [load for pin, nets in pins.items() if pin in outputs for net in nets for load in loads[net]]

    def backward(index):
        master, _, pins = instances[index]
        outputs = cells.get(master, (0.0, set()))[1]
        return [drivers[net] for pin, nets in pins.items() if pin not in outputs for net in nets if net in drivers]

    how = collections.Counter()
    units = {}
    for index, (master, name, pins) in enumerate(instances):
        if index in owner:
            units[index] = owner[index]
            if master != PARTITION and not master.startswith("RM_IHPSG13"):
                how["by name"] += 1
            continue
        ahead = reach(index, forward)
        if len(ahead) == 1:
            units[index] = ahead.pop()
            how["by the registers it feeds"] += 1
            continue
        behind = reach(index, backward)
        both = ahead & behind if ahead else behind
        if len(both) == 1:
            units[index] = both.pop()
            how["by the registers that feed it"] += 1
        else:
            units[index] = "shared"
            how["shared by several units"] += 1
    return units, how


def main():
    parser = argparse.ArgumentParser(description="Cells and area of the synthesized top by unit")
    parser.add_argument("--netlist", type=pathlib.Path,
                        default=ROOT / "build" / "flow" / TOP / "results" / "ihp-sg13g2" / TOP / "base" / "1_2_yosys.v")
    parser.add_argument("--views", type=pathlib.Path, default=ROOT / "build" / "flow" / "views")
    parser.add_argument("--depth", type=int, default=3, help="instance levels that make a unit")
    parser.add_argument("--least", type=float, default=1.0,
                        help="a unit with a smaller share of the cells (%%) joins its parent")
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "build" / "reports" / "unit_sizes.rst")
    args = parser.parse_args()

    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    sram = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    libraries = [platform / "sg13g2_stdcell_slow_1p08V_125C.lib", args.views / f"{PARTITION}_slow.lib"]
    libraries += sorted(sram.glob("RM_IHPSG13_*_slow_1p08V_125C.lib"))
    for path in libraries + [args.netlist]:
        if not path.is_file():
            sys.exit(f"not found: {path}")
    progress(f"reading {args.netlist}")
    cells = liberty_cells(libraries)
    instances = read_netlist(args.netlist)
    unknown = sorted({master for master, _, _ in instances if master not in cells})
    if unknown:
        sys.exit(f"cells without a Liberty model: {', '.join(unknown)}")

    # Attribute every cell, then fold small units into their parents
    progress(f"attributing {len(instances)} instances")
    units, how = attribute(instances, cells, args.depth)
    counted = [(index, units[index]) for index, (master, _, _) in enumerate(instances) if master != PARTITION]
    total = len(counted)
    sizes = collections.Counter(unit for _, unit in counted)
    merged = {}
    for unit in sizes:
        target = unit
        while "." in target and 100.0 * sizes[target] / total < args.least:
            target = target.rsplit(".", 1)[0]
        merged[unit] = target

    rows = collections.defaultdict(lambda: {"cells": 0, "area": 0.0, "flops": 0, "buffers": 0, "macros": 0,
                                            "macro_area": 0.0})
    for index, unit in counted:
        master = instances[index][0]
        row = rows[merged[unit]]
        if master.startswith("RM_IHPSG13"):
            row["macros"] += 1
            row["macro_area"] += cells[master][0]
            continue
        row["cells"] += 1
        row["area"] += cells[master][0]
        row["flops"] += master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf")
        row["buffers"] += master.startswith("sg13g2_buf")
    modules = module_tree([ROOT / "rtl" / "top", ROOT / "rtl" / "common"])

    # Write the table
    order = sorted(rows, key=lambda unit: (unit in (TOP, "shared"), unit == "shared", -rows[unit]["cells"]))
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 34 26 10 10 10 10", "",
             "   * - Unit", "     - Module", "     - Cells", "     - Flip-flops", "     - Buffers",
             "     - Cell area (um2)"]
    for unit in order:
        row = rows[unit]
        module = TOP if unit == TOP else modules.get(unit, "several" if unit == "shared" else "")
        label = {TOP: "the top's own cells", "shared": "logic shared by several units"}.get(unit, f"``{unit}``")
        area = f"{row['area']:,.0f}" + (f", and {row['macros']} SRAMs of {row['macro_area']:,.0f}"
                                         if row["macros"] else "")
        lines += [f"   * - {label}", f"     - ``{module}``" if module and unit != "shared" else "     - several",
                  f"     - {row['cells']:,}", f"     - {row['flops']:,}", f"     - {row['buffers']:,}",
                  f"     - {area}"]
    sums = {key: sum(row[key] for row in rows.values()) for key in ("cells", "flops", "buffers")}
    area = sum(row["area"] for row in rows.values())
    buffer_area = sum(cells[master][0] for master, _, _ in instances if master.startswith("sg13g2_buf"))
    lines += ["   * - total", "     -", f"     - {sums['cells']:,}", f"     - {sums['flops']:,}",
              f"     - {sums['buffers']:,}", f"     - {area:,.0f}"]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()
    for reason, count in how.most_common():
        print(f"{count:6d} cells attributed {reason}")
    print(f"{sums['buffers']:,} buffers of {buffer_area:,.0f} um2 in all")
    print(f"{len(instances) - total} partition instances left out; table written to {args.output}")


if __name__ == "__main__":
    main()
