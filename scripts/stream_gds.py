# ------------------------------------------------------------------------------
# stream_gds.py  GDS stream of the final DEF
# ------------------------------------------------------------------------------
# Run by KLayout, with the files given by -rd: def_file, gds_file, tech_file
# (the platform's .lyt), settings_file (flow/settings.tcl) and cell_files.

import os
import re
import subprocess
import sys

import pya

DEF_FILE = def_file  # noqa: F821
GDS_FILE = gds_file  # noqa: F821
TECH_FILE = tech_file  # noqa: F821
SETTINGS = settings_file  # noqa: F821
CELL_FILES = cell_files.split()  # noqa: F821

# SRAM macros have no layout in the kit and stay as their LEF outline
EMPTY_ALLOWED = re.compile(r"^(fakeram|fakeregfile)")


def settings_value(expression):
    """A value from the flow's Tcl settings, as one line per word."""
    script = f"set ::env(FLOW_HOME) {{{os.environ['FLOW_HOME']}}}\n" \
             f"source {{{SETTINGS}}}\nputs [join {expression} \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


# ------------------------------------------------------------------------------
# DEF with the LEF of every cell and macro
# ------------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, so the
# LEF are given here by full path; without them the vias go missing.
technology = pya.Technology()
technology.load(TECH_FILE)
options = technology.load_layout_options
lefs = settings_value("[concat [list $tech_lef] $cell_lefs $macro_lefs]")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(DEF_FILE, options)
top_name = layout.top_cell().name

# ------------------------------------------------------------------------------
# Cell layouts from the kit
# ------------------------------------------------------------------------------
# The cells that the DEF reader drew from LEF are emptied, and the kit's GDS
# then fills them under the same names, so every cell stays an instance.
top_index = layout.top_cell().cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in CELL_FILES:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(layout.cell(top_name))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1

streamed.write(GDS_FILE)
print(f"stream: wrote {GDS_FILE}, {streamed.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
