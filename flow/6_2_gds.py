#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, keeping every cell as an instance."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--top", default="smr")
    args = parser.parse_args()

    platform = args.platform
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeram7_64x256.lef")]
    cell_gds = [os.path.join(platform, "gds", name) for name in (
        "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds")]
    for path in lefs + cell_gds + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")

    # cell layouts
    libraries = []
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    known = {cell.name for library in libraries for cell in library.each_cell()}

    # layout
    # the platform's layer map puts pins on datatype 251, labels on 2 and drawn metal on 0
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # cells
    # the memories have no layout in the kit and stay empty black boxes
    missing = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if "_ASAP7_75t_" in cell.name and (cell.name not in known or cell.is_empty()):
            missing.add(cell.name)
    if missing:
        sys.exit(f"cells without layout: {' '.join(sorted(missing)[:20])}")

    # pins
    # each block pin is drawn on its metal too, so that a wire from the top that lands on the pin shape
    # meets metal and not only the pin marker
    copied = 0
    for info in layout.layer_infos():
        if info.datatype != 251:
            continue
        source = layout.layer(info)
        target = layout.layer(db.LayerInfo(info.layer, 0))
        shapes = top.shapes(source)
        top.shapes(target).insert(shapes)
        copied += shapes.size()

    # no time stamp in the library header, so that the same DEF gives the same stream
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out}: {layout.cells()} cells, {copied} pin shapes drawn on their metal")


if __name__ == "__main__":
    main()
