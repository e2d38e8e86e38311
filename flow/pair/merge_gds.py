import sys

import klayout.db as db

# THE PAIR'S GDS FOR THE TOP'S MERGE
# The top's GDS merge adds each cell of a file that it reads to the cell of the same name,
# so the standard cells and vias that both the pair's GDS and the top's carry stood twice,
# with every shape doubled. Standard cells are left empty here, so that the library's GDS
# alone fills them, and the pair's via cells take the pair's name in front of their own.
source, target, prefix = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
emptied = 0
renamed = 0
for cell in layout.each_cell():
    if "_ASAP7_75t_" in cell.name:
        cell.clear()
        emptied += 1
    elif cell.name.startswith("VIA"):
        cell.name = prefix + "_" + cell.name
        renamed += 1
if emptied == 0 or renamed == 0:
    sys.exit(f"ERROR: {source} has {emptied} standard cells and {renamed} via cells")
layout.write(target)
print(f"{target}: {emptied} standard cells left to the library, {renamed} via cells renamed")
