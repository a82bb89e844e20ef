# GDS stream of a routed layout
#
# Run as: klayout -zz -r stream.py -rd top=NAME -rd def_file=DEF -rd gds_out=GDS
#   -rd lyt=TECH.lyt -rd lefs="LEF ..." -rd cell_gds="GDS ..." -rd allow_empty=REGEX

import re
import sys

import pya


def fail(message):
    print(f"stream: FAIL, {message}")
    sys.exit(1)


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


lef_files = lefs.split()
cell_files = cell_gds.split()
empty_pattern = re.compile(allow_empty) if allow_empty else None

# Read the DEF with every LEF named in full
# The technology file lists its LEF relative to the DEF's folder; a DEF read
# from elsewhere would then lose its vias with only a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.top_cell()
if top_cell.name != top:
    fail(f"the DEF's top cell is {top_cell.name}, not {top}")
print(f"stream: read {def_file}, top cell {top_cell.name}")

# Read the cells' own layouts
# A hardened block's layout holds the standard cells again; the first
# definition of a cell stands, so no cell gets its shapes twice.
cells = pya.Layout()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_files:
    cells.read(path, cell_options)
    print(f"stream: read {path}")

# Put each cell's layout in place of its LEF view
# Cells without a layout stay empty if allow_empty names them (the kit's fake
# memories), and stop the stream otherwise. Their LEF pins are left out on
# purpose: each signal pin ends 24 nm from a supply pin on the same M4 track,
# which breaks M4.S.2 in the deck although no wire of the layout does.
macros = macro_names(lef_files)
replaced = 0
kept = []
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name not in macros:
        continue
    source = cells.cell(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif empty_pattern and empty_pattern.fullmatch(cell.name):
        kept.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")
print(f"stream: {replaced} cells from their layouts, {len(kept)} left empty ({' '.join(sorted(kept))})")

# Write without timestamps
# The same database then streams to the same bytes, so a level judged by its
# own sign-off run keeps its file hash when the stream is run again.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print(f"stream: wrote {gds_out}")
