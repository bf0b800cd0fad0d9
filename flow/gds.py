# GDS of the routed layout: the DEF's wiring on the kit's layers, with the cells' and macros' own GDS

import subprocess
import sys

import pya


def kit_value(name):
    """A variable of the kit set-up, as a list of words."""
    script = f"source {{{kit_setup}}}; puts ${name}"
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.split()


kit_root = kit_value("KIT_ROOT")[0]
macros = kit_value("MACROS")
cell_gds = [f"{kit_root}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
cell_gds += [f"{kit_root}/libs.ref/sg13g2_sram/gds/{macro}.gds" for macro in macros]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{kit_root}/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = kit_value("TECH_LEF") + kit_value("SC_LEF") + kit_value("ADDITIONAL_LEFS")
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_gds

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Every cell that the DEF places must have come with its layout, since a cell that the GDS
# files lack is left empty without an error
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} placed cells have no layout, such as {' '.join(sorted(empty)[:5])}", file=sys.stderr)
    sys.exit(1)

layout.write(gds)
print(f"gds: {top.name} with {top.child_instances()} instances of {len(list(top.each_child_cell()))} cells written to {gds}")
