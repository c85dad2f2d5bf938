# Hand-off copies of the final GDS and netlist under the view cell's name

import argparse
import re
import sys

import klayout.db as kdb


def rename_gds(source, target, cell):
    layout = kdb.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"view_files: {source} has the top cells {[top.name for top in tops]}, expected one")
    design = tops[0].name
    if layout.cell(cell) is not None:
        sys.exit(f"view_files: {source} already holds a cell named {cell}")
    layout.rename_cell(tops[0].cell_index(), cell)
    layout.write(target)
    return design


def rename_netlist(source, target, design, cell):
    with open(source) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+([^\s(;]+)", text, re.M)
    if modules != [design]:
        sys.exit(f"view_files: {source} has the modules {modules}, expected {design} alone")
    text = re.sub(rf"^(\s*module\s+){re.escape(design)}(?=[\s(;])", rf"\g<1>{cell}", text, count=1, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Copy the final GDS and netlist under the view cell's name.")
    parser.add_argument("--cell", required=True, help="cell name of the hand-off views")
    parser.add_argument("gds", help="final GDS")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("out_gds", help="hand-off GDS to write")
    parser.add_argument("out_netlist", help="hand-off netlist to write")
    arguments = parser.parse_args()

    design = rename_gds(arguments.gds, arguments.out_gds, arguments.cell)
    rename_netlist(arguments.netlist, arguments.out_netlist, design, arguments.cell)
    print(f"view_files: top cell {design} written as {arguments.cell} to {arguments.out_gds} and {arguments.out_netlist}")


if __name__ == "__main__":
    main()
