# ==========================================================================
# layout_png.py : picture of a placed or routed DEF
# ==========================================================================
# klayout -zz -r scripts/layout_png.py -rd layout=X.def -rd lefs="a.lef b.lef" -rd png=X.png
import pya

lefs = lefs.split()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_regions = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell and macro outlines only, so the picture shows the placement
keep = ("OUTLINE",)
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = any(name in props.source for name in keep)
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
width = int(width) if "width" in globals() else 1600
box = view.cellview(0).cell.bbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"layout_png: wrote {png} ({width} x {height})")
