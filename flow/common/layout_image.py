# PNG of a placed or routed DEF: cell outlines, macros, the power grid or wires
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

# For a routed layout, the kit's colour table gives way to a few routing
# layers of our own, thinly stippled, so that the wiring does not hide the
# floorplan.
if wires:
    colours = dict(pair.split(":") for pair in wires.split(","))
    layout = view.cellview(0).layout()
    view.clear_layers()
    view.insert_layer(view.end_layers(), outline)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in colours:
            wire = pya.LayerPropertiesNode()
            wire.source = "%d/%d" % (info.layer, info.datatype)
            wire.fill_color = int(colours[info.name], 16)
            wire.frame_color = int(colours[info.name], 16)
            wire.dither_pattern = 5
            view.insert_layer(view.end_layers(), wire)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(image, 1000, 1500)
