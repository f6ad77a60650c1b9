# Layout picture for the run record: klayout -b -r flow/scripts/picture.py -rd def=X -rd png=Y [-rd routed=1]
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    platform + "/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
] + sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef"))
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()

# cell outlines, macro supply pins, blockages and bond pads
styles = {"OUTLINE": (0x606060, 1), "Metal4.PIN": (0x4080d0, 0), "PLACEMENT_BLK": (0xd02020, 5), "TopMetal2.PIN": (0xe0a000, 0)}
# signal routing, lightly, once there is any
if globals().get("routed", "0") == "1":
    styles.update({"Metal2": (0xc0d8f0, 1), "Metal3": (0xa8e0a8, 1), "Metal4": (0xf0c8a0, 1), "Metal5": (0xe0b0e0, 1)})
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    key = props.source.split(" ")[0]
    props.visible = key in styles
    if key in styles:
        props.frame_color, props.dither_pattern = styles[key]
        props.fill_color = props.frame_color
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(globals()["png"], 1400, 1400)
