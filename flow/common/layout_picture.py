# ===========================================================================
# layout_picture.py   Small PNG of a placed or routed level
# ===========================================================================

# Run as: klayout -zz -r layout_picture.py -rd def=X.def -rd lefs="A.lef B.lef"
#         -rd png=OUT.png [-rd width=600] [-rd height=900] [-rd layers="OUTLINE M9"]
# Shows only the named layers: cell and macro outlines, placement
# blockages, regions and the top supply straps by default.

import pya

# Layer: colour and KLayout dither pattern (1 hollow, 2 solid, 5 to 12 hatched)
shown = {"OUTLINE": ("#303030", 1), "PLACEMENT_BLK": ("#c04040", 9), "REGIONS": ("#2040ff", 1), "M9": ("#e8c060", 5)}
metals = {"M2": ("#4060c0", 5), "M3": ("#40a040", 5), "M4": ("#c08040", 5), "M5": ("#c04040", 5),
          "M6": ("#8040c0", 5), "M7": ("#40a0a0", 5)}
if "layers" in globals() and layers:
    shown = {name: shown.get(name, metals.get(name, ("#606060", 1))) for name in layers.split()}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

found = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.source.split("@")[0].split(" ")[0]
    layout = view.cellview(0).layout()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    layer_name = info.name if info else ""
    if layer_name in shown:
        node.visible = True
        colour, pattern = shown[layer_name]
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = 2 if layer_name == "REGIONS" else 1
        found += 1
    else:
        node.visible = False
    view.set_layer_properties(iterator, node)
    iterator.next()

if found == 0:
    raise RuntimeError("layout_picture: none of the layers %s is in the layout" % " ".join(shown))

view.zoom_fit()
view.save_image(png, int(globals().get("width", 600)), int(globals().get("height", 900)))
