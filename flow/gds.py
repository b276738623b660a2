import fnmatch
import os
import sys

import klayout.db as db

# PLATFORM
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["R", "L"]
technology_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
memories = ["fakeram7_256x32", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"]
memory_lefs = [os.path.join(platform, "lef", f"{memory}.lef") for memory in memories]

# The kit ships no layout for the memories, so they stay empty cells that the checks take as their LEF pins
empty_cells = ["fakeram*", "fakeregfile*"]

definition, stream = sys.argv[1:3]

# DESIGN
# The LEF files are named in full, because the technology file's own paths count from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [technology_lef] + cell_lefs + memory_lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(definition, options)
top = layout.top_cell()

# CELLS
libraries = []
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

lef_masters = set()
for path in cell_lefs + memory_lefs:
    with open(path) as lef:
        lef_masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in lef_masters:
        continue
    cell.clear()
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_cells):
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is None:
        missing.append(cell.name)
        continue
    cell.copy_tree(source)

if missing:
    sys.exit(f"no layout for the cells {', '.join(sorted(missing))}")

layout.write(stream)
print(f"wrote {stream}: top cell {top.name}, {len(lef_masters & {cell.name for cell in layout.each_cell()})} masters")
