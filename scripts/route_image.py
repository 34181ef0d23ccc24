"""Small picture of a routed DEF: macros, pads and the wires of each metal."""
import sys

import klayout.db as db
import klayout.lay as lay

# DEF layer names and their colors
WIRES = [
    ("Metal2", 0xd04040),
    ("Metal3", 0x40a040),
    ("Metal4", 0x4060d0),
    ("Metal5", 0xc0a020),
    ("TopMetal1", 0x909090),
    ("TopMetal2", 0x606060),
]


def main():
    def_path, image_path = sys.argv[1], sys.argv[2]
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = sys.argv[3:]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    options.lefdef_config = config

    view = lay.LayoutView()
    index = view.load_layout(def_path, options, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # Macros and pads are drawn as boxes, the standard cells are left out so
    # that the wiring shows.
    boxes = layout.layer(101, 0)
    for instance in top.each_inst():
        if instance.cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "bondpad")):
            top.shapes(boxes).insert(instance.bbox())

    view.clear_layers()
    node = lay.LayerPropertiesNode()
    node.source = f"101/0@{index + 1}"
    node.frame_color = 0x2f6f4f
    node.fill_color = 0xb8dcc6
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    for name, color in WIRES:
        for info in layout.layer_infos():
            if info.name == name:
                node = lay.LayerPropertiesNode()
                node.source = f"{info.layer}/{info.datatype}@{index + 1}"
                node.frame_color = color
                node.fill_color = color
                node.dither_pattern = 0
                view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 700, 700)


if __name__ == "__main__":
    main()
