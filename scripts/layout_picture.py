import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    definition, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    # LEF VIEWS
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
             if name.startswith("asap7sc7p5t_28") or name == "fakeram7_256x32.lef"]
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(definition, options, True)
    view.max_hier()

    # Supply mesh and routing hidden, so cells, macros and pins stay readable
    hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        if node.source_name in hidden or node.source_name.split(".")[0] in hidden:
            node.visible = False
        layers.next()

    box = view.active_cellview().cell.dbbox()
    height = max(120, int(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(picture, width, height)

main()
