"""Write the antenna check's test layouts from the kit's inverter.

An sg13g2_inv_1 whose input A carries a Metal2 plate through a Via1 and
nothing else, so no diffusion joins the net. Over the inverter's two gate
fingers (0.24 um2 in all), a plate of 2 x 175 um gives a cumulative ratio of
about 1,450 against the kit's 200 (the check must fail), and one of 2 x 10 um
about 85 (it must pass). In a third layout the inverter's own output
diffusion joins the plate, but only through Metal3: the kit's deck then
gives the gate the diode limits, and the strict deck must still fail it. The
layouts are written at run time
into the given folder; nothing of the kit is kept in the repository.

    klayout -b -r tests/cases/checks/antenna_case.py -rd folder=FOLDER
"""

import os
import pathlib

import pya as db

# Plate length (um) and whether the output joins the net through Metal3
CASES = {"antenna_bad": (175.0, False), "antenna_late": (175.0, True), "antenna_good": (10.0, False)}


def main():
    folder = pathlib.Path(globals()["folder"])
    folder.mkdir(parents=True, exist_ok=True)
    cells = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
    for name, (length, late) in CASES.items():
        layout = db.Layout()
        layout.read(str(cells))
        inverter = layout.cell("sg13g2_inv_1")
        top = layout.create_cell("antenna_case")
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
        for cell in [cell for cell in layout.top_cells() if cell.name != "antenna_case"]:
            cell.prune_cell()
        # Via1 inside the input pin's Metal1 (310..625 x 1520..1850 nm), and a
        # Metal2 plate from it
        via1 = layout.layer(19, 0)
        metal2 = layout.layer(10, 0)
        top.shapes(via1).insert(db.Box(372, 1590, 562, 1780))
        # The plate runs west, clear of the output pin
        top.shapes(metal2).insert(db.Box(650 - int(length * 1000), 1500, 650, 3500))
        if late:
            # Output pin Metal1 (855..1085 x 610..3175 nm): Via1, a Metal2
            # stub apart from the plate, and a Metal3 bridge over both
            via2 = layout.layer(29, 0)
            metal3 = layout.layer(30, 0)
            top.shapes(via1).insert(db.Box(875, 2800, 1065, 2990))
            top.shapes(metal2).insert(db.Box(800, 2700, 1150, 3100))
            top.shapes(via2).insert(db.Box(880, 2810, 1070, 3000))
            top.shapes(via2).insert(db.Box(400, 2810, 590, 3000))
            top.shapes(metal3).insert(db.Box(350, 2750, 1120, 3050))
        layout.write(str(folder / f"{name}.gds"))
        print(f"wrote {folder / name}.gds with a Metal2 plate of 2 x {length:g} um")


main()
