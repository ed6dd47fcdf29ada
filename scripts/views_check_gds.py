import os
import sys

import klayout.db as db

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

path = sys.argv[1]
failures = []
if not os.path.isfile(path):
    failures.append(f"{path} is missing")
else:
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        failures.append(f"{path} does not read: {error}")
        layout = None
    if layout is not None:
        tops = [cell.name for cell in layout.top_cells()]
        print(f"GDS {path}: top cells {tops}, {layout.cells()} cells")
        if tops != ["corvus_rce"]:
            failures.append(f"top cells {tops}, not corvus_rce alone")

        # A cell with neither shapes nor children came from no GDS, so it would stream as an empty box.
        empty = [cell.name for cell in layout.each_cell() if cell.is_empty() or cell.bbox().empty()]
        if empty:
            failures.append(f"{len(empty)} empty cells, first {empty[0]}")

        sram = layout.cell(SRAM)
        top = layout.cell("corvus_rce")
        if sram is None or top is None:
            failures.append(f"no {SRAM} cell" if sram is None else "no corvus_rce cell")
        else:
            count = sum(1 for instance in top.each_inst() if instance.cell_index == sram.cell_index())
            print(f"GDS {SRAM}: {count} instances, {sram.child_cells()} child cells, bbox {sram.dbbox()}")
            if count != 8:
                failures.append(f"{count} instances of {SRAM}, not 8")

for failure in failures:
    print(f"FAIL views: {failure}")
print(f"views GDS check: {len(failures)} failed" if failures else "views GDS check: passed")
sys.exit(1 if failures else 0)
