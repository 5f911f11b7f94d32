# ============================================================================
# strip_diodes.py
# Bad input for scripts/antenna_gds.sh: the GDS with every diode taken out
# ============================================================================
#
#   python strip_diodes.py IN.gds OUT.gds
#
# Removes every placement of sg13g2_antennanp from the top cell and keeps
# all wires, so that each net's metal stays and its diodes are gone.

import os
import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_diodes.py IN.gds OUT.gds")
    source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    diode = layout.cell(DIODE)
    if diode is None:
        sys.exit(f"ERROR: {source} has no cell {DIODE}")
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == diode.cell_index():
            instance.delete()
            removed += 1
    if removed == 0:
        sys.exit(f"ERROR: {source} places no {DIODE} in {top.name}")
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    layout.write(target)
    print(f"Removed {removed} placements of {DIODE} from {top.name}; wrote {target}")


if __name__ == "__main__":
    main()
