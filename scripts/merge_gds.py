# ----------------------------------------------------------------------------
# merge_gds.py: final DEF streamed to GDS with cell layouts
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/merge_gds.py -rd def=D -rd out=O -rd lyt=T
#   -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd empty="REGEX"
# A placed cell that no GDS holds stays as its LEF abstract, and its name
# must match the empty pattern.

import re
import sys

import pya

settings = globals()
lef_files = settings.get("lefs", "").split()
gds_files = settings.get("gds", "").split()
empty_cells = re.compile(settings.get("empty") or "$^")


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Cells that the LEF files define; the DEF reader also makes cells of vias
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# The technology's layer map and LEF/DEF options, with the LEF files given
# by full path, since the technology's own paths count from the DEF's folder
technology = pya.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()
top_name = top.name
placed = {layout.cell(index).name for index in top.called_cells()} & macros

# Each GDS overwrites the abstract of every cell that it holds
held = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    held.update(cell.name for cell in library.each_cell())
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, merge)

missing = sorted(placed - held)
refused = [name for name in missing if not empty_cells.fullmatch(name)]
if refused:
    fail("no layout for " + ", ".join(refused))
for name in missing:
    print(f"merge_gds: {name} stays a black box")

# Library cells that the design does not place are dropped
for cell in [cell for cell in layout.top_cells() if cell.name != top_name]:
    layout.prune_cell(cell.cell_index(), -1)
if len(layout.top_cells()) != 1:
    fail("the layout has more than one top cell")

# No timestamps, so that a rebuild from the same layout gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(settings["out"], options)
print(f"merge_gds: {settings['out']}, top {top_name}, {len(placed)} placed cells")
