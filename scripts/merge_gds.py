# Streams a routed DEF to GDS with the kit's cell and SRAM layouts in place of their LEF views.
# klayout -zz -rd def=DEF -rd gds_out=GDS -rd map=MAP -rd lefs="LEF ..." -rd layouts="GDS ..." -rd top=NAME -r merge_gds.py
import sys
import pya

def_file = globals()["def"]
lefs = lefs.split()
layouts = layouts.split()
for path in [def_file, map] + lefs + layouts:
    try:
        open(path).close()
    except OSError as error:
        print(f"merge_gds: {error}")
        sys.exit(1)

# DEF WITH LEF VIEWS
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()

# The DEF's fill comes in a cell of its own, and goes into the design's top cell.
for instance in list(design.each_inst()):
    if instance.cell.name == f"{design.name}_DEF_FILL":
        instance.flatten()
macros = set()
for path in lefs:
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
used = {layout.cell(index).name for index in design.called_cells()} & macros

# DRAWN LAYOUTS
# Each cell of the same name is overwritten by its drawn layout; what the design does not use
# is dropped again.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in layouts:
    with_names = pya.Layout()
    with_names.read(path)
    drawn |= {cell.name for cell in with_names.each_cell()}
    layout.read(path, overwrite)
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

missing = sorted(name for name in used if name not in drawn)
if missing:
    print(f"merge_gds: no drawn layout for {' '.join(missing[:10])}")
    sys.exit(1)

design.name = top
layout.write(gds_out)
print(f"merge_gds: wrote {gds_out}: {len(used)} cells under {top}, all drawn")
