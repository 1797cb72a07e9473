#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def tcl_value(settings, name):
    match = re.search(r"^set %s (.+?)\s*(;#.*)?$" % re.escape(name), settings, re.M)
    if not match:
        sys.exit("gds_merge: %s not found in the settings" % name)
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    settings = open(args.settings).read()

    # LEF FILES
    # The same views as the layout flow, by the names in its settings.
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    macros = tcl_value(settings, "macro_masters").strip("{}").split()
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in macros]
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in lefs + cell_gds:
        if not os.path.isfile(path):
            sys.exit("gds_merge: missing %s" % path)

    # READER
    # Layer names and numbers come from the platform's technology file. Cells
    # take their layouts from the kit's GDS only, so the SRAMs, which have
    # none, stay empty cells under their own names.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = cell_gds
    config.produce_obstructions = False
    config.produce_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CHECKS
    # Every instance in the DEF must have a cell with a layout, except the SRAMs.
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() and cell.name not in macros:
            empty.append(cell.name)
    if empty:
        sys.exit("gds_merge: cells without layout: %s" % ", ".join(sorted(empty)[:20]))

    layout.write(args.out)
    print("gds_merge: %s, top %s, %d cells, SRAMs left empty: %s"
          % (args.out, top.name, layout.cells(), " ".join(macros)))


if __name__ == "__main__":
    main()
