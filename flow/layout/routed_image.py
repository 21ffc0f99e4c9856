# Picture of the routed block, drawn by KLayout from its GDS
# Run as: klayout -zz -r flow/layout/routed_image.py -rd gds_file=... -rd png_file=...
import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()

# Signal metals bottom to top, then the met5 straps, as GDS layer/datatype
styles = [
    ("68/20", "#8fb3e0", 0),
    ("69/20", "#e0a060", 0),
    ("70/20", "#70b070", 0),
    ("71/20", "#c070c0", 0),
    ("72/20", "#505050", 9),
]
for source, color, dither in styles:
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = int(color[1:], 16)
    layer.frame_color = int(color[1:], 16)
    layer.dither_pattern = dither
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
