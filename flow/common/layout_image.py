# PNG of a placed DEF: cell outlines, macros and the power grid
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(layers)

# cell outlines in grey under the layers of the kit's colour table
outline = pya.LayerPropertiesNode()
outline.source = "1000/0"
outline.fill_color = 0xc8c8c8
outline.frame_color = 0x808080
outline.dither_pattern = 0
view.insert_layer(view.begin_layers(), outline)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(image, 1000, 1500)
