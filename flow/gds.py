"""Streams the final DEF to GDS with the cells' and memories' own layouts.

klayout -zz -r flow/gds.py -rd def_path=FINAL.def -rd gds_path=FINAL.gds
"""

import re
import subprocess
import sys

import klayout.db as db


# KLayout ends with 0 on a SystemExit that carries a message, so failures exit by code.
def fail(text):
    sys.stderr.write(f"gds: {text}\n")
    sys.stderr.flush()
    sys.exit(1)


names = ["tech_lef", "cell_lef", "sram_lefs", "cell_gds", "sram_gds", "layer_map", "design"]
script = "source flow/settings.tcl\n" + "".join(f"puts [join ${name} \\t]\n" for name in names)
lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
views = {name: line.split("\t") for name, line in zip(names, lines)}
if len(views) != len(names):
    fail("the settings did not give every view")

libraries = []
for path in views["cell_gds"] + views["sram_gds"]:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = views["layer_map"][0]
config.lef_files = views["tech_lef"] + views["cell_lef"] + views["sram_lefs"]
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layouts = libraries
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False

layout = db.Layout()
layout.read(def_path, options)

top = layout.top_cells()
if len(top) != 1 or top[0].name != views["design"][0]:
    fail(f"expected the one top cell {views['design'][0]}, found {[cell.name for cell in top]}")

# The reader puts the DEF's fill into a cell of its own, on the fill datatype of the layer map, and
# sign-off takes fill only in the top cell, so that cell is flattened into the top.
fill_cell = layout.cell(f"{views['design'][0]}_DEF_FILL")
if fill_cell is not None:
    for instance in [instance for instance in top[0].each_inst() if instance.cell_index == fill_cell.cell_index()]:
        instance.flatten()
    layout.delete_cell(fill_cell.cell_index())

with open(def_path) as handle:
    section = re.search(r"^FILLS \d+ ;\n(.*?)^END FILLS$", handle.read(), re.M | re.S)
expected = len(re.findall(r"\b(?:RECT|POLYGON)\b", section.group(1))) if section else 0
drawn_fill = sum(top[0].shapes(index).size() for index in layout.layer_indexes()
                 if layout.get_info(index).datatype == 22)
if drawn_fill != expected:
    fail(f"the DEF holds {expected} fill shapes, and the top cell {drawn_fill} on the fill datatype")

# Every placed master must come from a layout library, not from its LEF abstract.
drawn = {cell.name for library in libraries for cell in library.each_cell()}
masters = {instance.cell.name for instance in top[0].each_inst() if not instance.cell.name.startswith("VIA_")}
abstract = sorted(masters - drawn)
if abstract:
    fail(f"no layout for {len(abstract)} masters, such as {abstract[:5]}")

layout.write(gds_path)
print(f"gds: wrote {gds_path} with {layout.cells()} cells and {drawn_fill} fill shapes")
