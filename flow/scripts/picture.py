import os
import re

import pya

# placement picture: cell outlines, supply straps and ports, from a DEF
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                                     "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs + [os.path.abspath(name) for name in macro_lefs.split()]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1

# fill=0 leaves out fill, decap and taps, whose outlines cover every row;
# their instances can be deleted only in an editable view
without_fill = globals().get("fill") == "0"
view = pya.LayoutView(without_fill)
view.load_layout(def_file, options, True)
view.max_hier()
if without_fill:
    cellview = view.active_cellview()
    layout = cellview.layout()
    physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
    for inst in [inst for inst in cellview.cell.each_inst() if physical.match(layout.cell(inst.cell_index).name)]:
        inst.delete()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")

shown = {"OUTLINE": (0x4060a0, 1), "M5": (0xc08020, 1), "M6": (0xb04040, 1), "M7": (0x40a040, 1),
         "M5.PIN": (0x000000, 0), "M4.PIN": (0x000000, 0)}

# a routed picture adds the signal layers under the straps
if globals().get("routes") == "1":
    shown.update({"M2": (0x6080c0, 1), "M3": (0x60a060, 1), "M4": (0xa060a0, 1)})


# top_layer=MN draws nothing above MN
def level_of(name):
    metal = re.match(r"M(\d)", name)
    return int(metal.group(1)) if metal else 0


top_layer = globals().get("top_layer")
if top_layer:
    shown = {name: style for name, style in shown.items() if level_of(name) <= level_of(top_layer)}

layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source.split()[0].split("@")[0]
    name = next((key for key in shown if props.source.startswith(key + " ") or name == key), None)
    props.visible = name is not None
    if name:
        colour, pattern = shown[name]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(image_file, int(width), int(height))
