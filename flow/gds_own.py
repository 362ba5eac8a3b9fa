"""Copy of a merged GDS with the named blocks' cells emptied, so that it holds the top's own layout."""
import sys

import klayout.db as db

source, target, *blocks = sys.argv[1:]
layout = db.Layout()
layout.read(source)
for name in blocks:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"{source} has no cell {name}")
    cell.prune_subcells()
    cell.clear()
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(target, options)
print(f"wrote {target}: {layout.top_cell().name} with {', '.join(blocks)} empty")
