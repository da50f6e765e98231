# ============================================================================
# picture.py : small PNG of a placed or routed dcmp_top DEF
# ============================================================================
#
# klayout -zz -r flow/dcmp_top/picture.py -rd layout=X.def -rd lefs="a.lef b.lef" -rd png=X.png

import pya

width_px = int(globals().get("size", "1600"))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Layer colours: macros' outlines, cells, supply straps and the keep-out
colours = {
    "OUTLINE": "#000000", "Metal1": "#2080ff", "Metal2": "#20a020", "Metal3": "#c08000",
    "Metal4": "#a020a0", "Metal5": "#00a0a0", "TopMetal1": "#e03030", "TopMetal2": "#806000",
}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    label = view.cellview(0).layout().get_info(layer.layer_index()).name or ""
    for key, colour in colours.items():
        if label.startswith(key):
            layer.fill_color = int(colour[1:], 16)
            layer.frame_color = int(colour[1:], 16)
            layer.dither_pattern = 2
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
box = view.cellview(0).cell.dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(png, width_px, height_px)
print(f"picture: {png} {width_px} x {height_px}")
