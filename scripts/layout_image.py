# Picture of a placed level

import os

import pya

# Read the layout with every macro drawn from its LEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
# Only the LEF files named, not every LEF beside the DEF
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.abspath(def_file), options, True)
view.max_hier()

# Show cell and macro outlines, fences and the TopMetal2 straps
# Pattern 1 is the hollow one, so a macro shows as its frame and a placed
# area as the density of its cells' frames.
styles = {"OUTLINE": 0x2050B0, "REGIONS": 0x20A040, "TopMetal2": 0xE0B080}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = layer.current().source_name
    properties.visible = name in styles
    if name in styles:
        properties.fill_color = styles[name]
        properties.frame_color = styles[name]
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

# Write the image at the die's aspect
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
width = int(image_width)
height = int(round(width * box.height() / box.width()))
view.save_image(image, width, height)
print(f"layout_image: {image}, {width} x {height} px")
