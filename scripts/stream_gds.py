"""Stream a routed DEF to GDS with the layouts of its cells, pads and SRAMs."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given absolute, since a technology file's paths count
    # from the DEF's folder and a miss costs only a warning and the vias.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = True
    config.produce_inst_names = True
    config.macro_resolution_mode = 1
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.dbu = 0.001

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_path}")

    # The LEF views are emptied so that the cells' own layouts replace them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)

    errors = 0
    for cell in output.each_cell():
        if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT"):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors streaming {args.def_path}")

    output.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in output.each_cell())} cells")


if __name__ == "__main__":
    main()
