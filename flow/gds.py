# klayout -zz -r flow/gds.py -rd def=DEF -rd lefs=A.lef,B.lef -rd gds=A.gds,B.gds -rd out=OUT.gds
import os

import pya


def fail(text):
    # KLayout takes SystemExit as a normal end, so the exit status is set directly.
    print("gds: " + text, flush=True)
    os._exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
def_file = globals()["def"]
lef_files = [os.path.abspath(path) for path in lefs.split(",")]
gds_files = [os.path.abspath(path) for path in gds.split(",")]

# CELL LAYOUTS
# The kit's cells, the SRAMs and any hardened block come from their own GDS, so the
# LEF views only place them.
macro_layouts = []
for path in gds_files:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)

# DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_layouts = macro_layouts
config.read_lef_with_def = False

merged = pya.Layout()
merged.read(def_file, options)
top = merged.top_cells()
if len(top) != 1:
    fail("%d top cells in %s" % (len(top), def_file))
top = top[0]

# CHECK
# Every cell placed in the top must have drawn content, or the layout lost a view.
empty = []
for index in top.each_child_cell():
    cell = merged.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    fail("%d cells without layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# OUTPUT
# Only the top cell's tree is written.
result = pya.Layout()
result.dbu = merged.dbu
result.create_cell(top.name).copy_tree(top)

# Without time stamps, the same layout gives the same file, so that a signed-off
# partition's GDS still matches after its views are rebuilt.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out, save)
print("gds: wrote %s, top cell %s, %d cells" % (out, top.name, result.cells()), flush=True)
