"""GDS merge of a routed DEF"""

import argparse
import pathlib
import re
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent


def platform_files():
    """Return the platform's LEF and GDS files and its KLayout technology."""
    program = (
        f"source {ROOT / 'flow' / 'platform.tcl'}\n"
        "puts [list $tech_lef]\nputs $cell_lefs\nputs $macro_lefs\nputs $cell_gds\nputs [list $klayout_tech]\n"
    )
    lines = subprocess.run(["tclsh"], input=program, capture_output=True, text=True, check=True).stdout.splitlines()
    tech_lef, cell_lefs, macro_lefs, cell_gds, klayout_tech = (line.split() for line in lines)
    return tech_lef + cell_lefs + macro_lefs, cell_gds, klayout_tech[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--gds", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    arguments = parser.parse_args()

    lefs, cell_gds, klayout_tech = platform_files()
    gds_files = cell_gds + arguments.gds

    # Read the DEF with the platform's layer map. The technology's own LEF
    # paths count from the DEF's folder, so name every LEF in full.
    technology = db.Technology()
    technology.load(klayout_tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(pathlib.Path(path).resolve()) for path in lefs + arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")
    print(f"gds: read {arguments.def_file}")

    # Empty the cells that have a layout, and read the layouts in their place
    drawn = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for path in gds_files:
        layout.read(path)
        print(f"gds: merged {path}")

    # Stop at a used cell without a layout, unless it may stay a black box
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    # Write the top cell and what it calls, with the cells kept as instances
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.clear_cells()
    save_options.add_cell(top.cell_index())
    layout.write(arguments.out, save_options)
    print(f"gds: wrote {arguments.out} with {len(top.called_cells())} cells below {arguments.top}")


if __name__ == "__main__":
    main()
