# GDS merge of a routed DEF

import glob
import os
import sys

import pya

design = os.environ["DESIGN"]
def_file = os.path.abspath(os.environ["DEF_FILE"])
gds_file = os.path.abspath(os.environ["GDS_FILE"])
via_count_file = os.environ["VIA_COUNT_FILE"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_tags = ["R", "L", "SL"]
macro_masters = ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128"]


def note(text):
    print("gds: " + text, flush=True)


def fail(text):
    note("error: " + text)
    sys.exit(1)


# Take the reader options and layer map from the platform's technology,
# with every LEF named by its full path. The technology's own paths count
# from the DEF's folder, and a missing LEF drops vias with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in vt_tags]
lefs += [os.path.join(platform, "lef", master + ".lef") for master in macro_masters]
lefs += [os.path.abspath(lef) for lef in os.environ.get("BLOCK_LEFS", "").split()]
block_gds = [os.path.abspath(path) for path in os.environ.get("BLOCK_GDS", "").split()]
for lef in lefs:
    if not os.path.isfile(lef):
        fail("no LEF " + lef)
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

# Read the routed DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail("no cell %s in %s" % (design, def_file))
note("read %s with %d LEF files" % (def_file, len(lefs)))

# Count the DEF's vias: placements of via cells in the top cell
cell_names = set()
for path in glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")):
    if "SRAM" in os.path.basename(path):
        continue
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        cell_names.add(cell.name)
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    count = instance.size() if instance.is_regular_array() else 1
    placed[name] = placed.get(name, 0) + count

# Name the hardened blocks by the top cell of each block's GDS
block_names = []
for path in block_gds:
    if not os.path.isfile(path):
        fail("no block GDS " + path)
    probe = pya.Layout()
    probe.read(path)
    tops = probe.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    block_names.append(tops[0].name)
via_placements = sum(count for name, count in placed.items()
                     if name not in cell_names and name not in macro_masters and name not in block_names)
with open(via_count_file) as handle:
    expected_vias = int(handle.read().split()[0])
note("%d via placements in the DEF's top cell, %d in the database" % (via_placements, expected_vias))
if via_placements != expected_vias:
    fail("the GDS would carry %d vias, the database has %d" % (via_placements, expected_vias))

# Replace each cell's LEF view by its layout from the kit's GDS
used = {instance.cell.name for instance in top.each_inst()}
replaced = 0
for tag in vt_tags:
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag))
    for name in sorted(used):
        source = library.cell(name)
        target = layout.cell(name)
        if source is None or target is None:
            continue
        target.clear()
        target.copy_tree(source)
        replaced += 1

# Keep the SRAMs as black boxes with their LEF pins, since the platform
# has no layout of them
standard = [name for name in used if name in cell_names]
if replaced != len(standard):
    fail("replaced %d cells, the DEF uses %d of the kit's" % (replaced, len(standard)))
boxes = sorted(name for name in used if name in macro_masters)
note("replaced %d cells from the kit's GDS; black boxes: %s" % (replaced, ", ".join(boxes) or "none"))

# Put each block's own layout in place of its LEF view. Cells that the
# block shares with the top by name (the kit's cells and vias) keep the
# top's copy, which comes from the same kit.
for path, name in zip(block_gds, block_names):
    placeholder = layout.cell(name)
    if placeholder is None:
        fail("the DEF places no %s" % name)
    placeholder.name = name + "__lef"

    # Check that every shared cell other than the kit's is drawn alike
    block_layout = pya.Layout()
    block_layout.read(path)
    for cell in block_layout.each_cell():
        own = layout.cell(cell.name)
        if own is None or cell.name in cell_names or cell.name == name:
            continue
        if own.bbox() != cell.bbox() or own.hierarchy_levels() != cell.hierarchy_levels():
            fail("cell %s differs between the top and %s" % (cell.name, path))
        for index in block_layout.layer_indexes():
            info = block_layout.get_info(index)
            own_index = layout.find_layer(info)
            own_count = own.shapes(own_index).size() if own_index is not None else 0
            if own_count != cell.shapes(index).size():
                fail("cell %s has other shapes on %s in %s" % (cell.name, info, path))
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, merge)
    merged = layout.cell(name)
    if merged is None or merged.is_empty():
        fail("no layout of %s in %s" % (name, path))
    count = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == placeholder.cell_index():
            instance.cell_index = merged.cell_index()
            count += 1
    layout.delete_cell(placeholder.cell_index())
    note("merged %s from %s into %d instances" % (name, path, count))

# Drop cells that nothing references any more
layout.cleanup()

# Write and read back, then count the via shapes once more
layout.write(gds_file)
check = pya.Layout()
check.read(gds_file)
check_top = check.cell(design)
if check_top is None:
    fail("no top cell %s in %s" % (design, gds_file))
written_vias = 0
for instance in check_top.each_inst():
    name = instance.cell.name
    if name in cell_names or name in macro_masters or name in block_names:
        continue
    written_vias += instance.size() if instance.is_regular_array() else 1
if written_vias != expected_vias:
    fail("the written GDS has %d via placements, the database %d" % (written_vias, expected_vias))
note("wrote %s: %d via placements, %d cells" % (gds_file, written_vias, check.cells()))
