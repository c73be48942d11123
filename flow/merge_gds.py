"""Merge the standard-cell layouts into the routed DEF and write the GDS."""

import os
import sys

import klayout.db as db

definition, output, *lefs = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the LEF views and the kit's layer map
# The technology file names its LEF relative to the DEF's folder, so the
# list is given in full here to keep the signal vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
print(f"read {definition}: {len(list(top.each_inst()))} instances")

# Replace each cell abstract with its drawn layout
cells = db.Layout()
for flavour in ("R", "L", "SL"):
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
# The memories have no drawn layout in the kit and keep their abstract, and
# the vias that the DEF reader made are left as they are.
replaced = 0
missing = []
for cell in layout.each_cell():
    if not cell.name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {missing[0]}")

layout.write(output)
print(f"wrote {output} with {replaced} cell layouts merged")
