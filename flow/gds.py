#!/usr/bin/env python3
"""GDS of the final DEF, with the cells' layouts merged in by KLayout."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def technology_options(tech_file, lef_files):
    """Reader options for LEF and DEF from the platform's KLayout technology."""
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology's LEF paths count from the DEF's folder, so they are
    # replaced by absolute ones to keep the vias wherever the DEF lies.
    lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    return options


def layer_map(tech_file):
    """Layer map of the technology's LEF and DEF reader, as name to (layer, datatype)."""
    text = ElementTree.parse(tech_file).find("reader-options/lefdef/layer-map").text
    return dict((name, (int(layer), int(datatype)))
                for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.def_file, technology_options(arguments.tech, arguments.lef))
    top = layout.top_cell()
    print(f"gds: {arguments.def_file} read, top cell {top.name}")

    # The reader's own layers that the map leaves out (blockages, regions)
    # have no place in the GDS.
    names = layer_map(arguments.tech)
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in names.values():
            layout.delete_layer(index)

    # The placed cells come in as their LEF outlines and pins. Each is
    # emptied and takes the layout of the same name from the GDS files.
    macros = set()
    for path in arguments.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    library = db.Layout()
    for path in arguments.gds:
        library.read(path)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    merged = 0
    empty = []
    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        if cell.name not in macros:
            continue
        if library.has_cell(cell.name):
            cell.clear()
            mapping = db.CellMapping()
            mapping.for_single_cell_full(layout, index, library, library.cell_by_name(cell.name))
            layout.copy_tree_shapes(library, mapping)
            merged += 1
        elif allowed is not None and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        print("gds: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1
    print(f"gds: {merged} cell layouts merged, {len(empty)} left as outlines with pins: {' '.join(sorted(empty))}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(arguments.output, options)
    print(f"gds: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
