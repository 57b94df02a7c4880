# Layout picture of the routed GDS
import os
import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["GDS"], os.environ["LAYER_PROPERTIES"], True)
view.max_hier()

# The kit's SRAM views have no shapes, and the viewer would draw each one as a
# label over its neighbours, so they are dropped and stay white
layout = view.cellview(0).layout()
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.bbox().empty()])

# Up to M3, so cells and macros show through the grid
for layer in view.each_layer():
    if layer.layer_index() >= 0:
        info = layout.get_info(layer.layer_index())
        layer.visible = info.layer < 40

view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("WIDTH", "1000")), int(os.environ.get("HEIGHT", "500")))
