"""Small picture of a placed DEF, drawn with KLayout from the kit's LEFs."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    def_path, image_path = sys.argv[1], sys.argv[2]
    lefs = sys.argv[3:]
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    options.lefdef_config = config

    view = lay.LayoutView()
    index = view.load_layout(def_path, options, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # The LEF views carry no cell outline, so each placed instance is drawn
    # as its box on a layer of its kind.
    kinds = {"macro": (101, 0x2f6f4f, 0x8fd0a8), "pad": (102, 0x6060a0, 0xc0c0e8), "cell": (100, 0x3060c0, 0x3060c0)}
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("RM_IHPSG13"):
            kind = "macro"
        elif name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            kind = "pad"
        elif name.startswith("sg13g2_"):
            kind = "cell"
        else:
            continue
        top.shapes(layers[kind]).insert(instance.bbox())

    view.clear_layers()
    for kind, (number, frame, fill) in kinds.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    outline = lay.LayerPropertiesNode()
    outline.source = f"OUTLINE@{index + 1}"
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 700, 700)

if __name__ == "__main__":
    main()
