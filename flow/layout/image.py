# Picture of the placed design, drawn by KLayout from its DEF
import os
import pya

options = pya.LoadLayoutOptions()
kit_cells = os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_fd_sc_hd"
options.lefdef_config.lef_files = [
    kit_cells + "/techlef/sky130_fd_sc_hd__nom.tlef",
    kit_cells + "/lef/sky130_fd_sc_hd.lef",
    os.path.abspath(os.environ["TECH_DIR"] + "/sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

# The die outline would hide the cells, so only the cells keep theirs
layout = view.active_cellview().layout()
top = view.active_cellview().cell
outline = layout.find_layer(pya.LayerInfo(15, 0, "OUTLINE"))
top.shapes(outline).clear()

# Cell outlines, macro bodies, keep-outs, supply straps and pins, bottom to top
styles = [
    ("15/0", "#6d8fc7", "#6d8fc7", 0),
    ("12/3", "#f0b060", "#a05a00", 0),
    ("16/0", "#e06060", "#e06060", 5),
    ("14/0", "#a040c0", "#a040c0", 9),
    ("8/2", "#000000", "#000000", 0),
    ("10/2", "#000000", "#000000", 0),
]
for source, fill, frame, dither in styles:
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = int(fill[1:], 16)
    layer.frame_color = int(frame[1:], 16)
    layer.dither_pattern = dither
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
