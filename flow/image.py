"""Layout picture of a placed level from its DEF and LEFs, rendered by KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

definition, image, width, layers = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4].split(",")
lefs = sys.argv[5:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (1001/0)"
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# Cell outlines, placement blockages and the named metal layers are shown,
# every other layer stays hidden.
colours = {
    "OUTLINE": 0x4060c0,
    "PLACEMENT_BLK": 0xe0a000,
    "M4": 0x50a050,
    "M5": 0xc04040,
    "M8": 0x8040c0,
    "M9": 0x208080,
}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info and info.name else ""
    base = name.split(".")[0]
    shown = base in ("OUTLINE", "PLACEMENT_BLK") or (base in layers and base in colours)
    node.visible = bool(shown)
    if shown:
        node.fill_color = colours[base]
        node.frame_color = colours[base]
        node.dither_pattern = 1 if name in ("OUTLINE",) else 0
    view.set_layer_properties(iterator, node)
    iterator.next()

box = layout.top_cell().bbox().to_dtype(layout.dbu)
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(image, width, height)
