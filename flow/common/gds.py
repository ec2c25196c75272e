# GDS merge
import os
import pya

views = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
design = os.environ["GDS_DESIGN"]
extra_lefs = os.environ.get("GDS_LEF", "").split()
extra_gds = os.environ.get("GDS_IN", "").split()
srams = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
print("gds: reading", def_file)


def fail(message):
    print("gds: FAIL " + message, flush=True)
    os._exit(1)


# Read the DEF with the views that the layout was made with, named by full path, because the
# technology file would look for them beside the DEF
technology = pya.Technology()
technology.load(views + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = views + "/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [views + "/lef/sg13g2_tech.lef", views + "/lef/sg13g2_stdcell.lef"] \
    + [views + "/lef/" + sram + ".lef" for sram in srams] + [os.path.abspath(lef) for lef in extra_lefs]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail("no cell %s in %s" % (design, def_file))

# Empty every cell but the top and the DEF's vias, then read the drawn cells in their place
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.append(cell.name)
drawn = [views + "/gds/sg13g2_stdcell.gds"] + [views + "/gds/" + sram + ".gds" for sram in srams] + extra_gds
for path in drawn:
    print("gds: merging", path)
    layout.read(path)

# Keep the top's tree alone, and stop on any placed cell that no drawn view filled. Some
# SRAM leaf cells are empty in the kit's own drawing, so only the DEF's masters count.
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name in abstracts]
if empty:
    fail("%d cells have no drawn view: %s" % (len(empty), " ".join(sorted(empty)[:20])))
merged.write(gds_file)
print("gds: wrote %s with %d cells" % (gds_file, merged.cells()))
