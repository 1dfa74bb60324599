"""Small PNG of the routed layout for the README and run records."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Signal metals M2 to M4 show the logic and the channels, M7 the supply straps. Pins,
# labels and the dense lower layers are left out, so the picture stays readable at 800
# pixels.
COLOURS = {"M2 drawing": 0x3060c0, "M3 drawing": 0xc04040, "M4 drawing": 0x40a040,
           "M7 drawing": 0x606060}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py LAYOUT.gds OUT.png")
    gds, png = sys.argv[1:]
    if not os.path.isfile(gds):
        sys.exit(f"no layout at {gds}")
    properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    view.max_hier()
    shown = 0
    for layer in view.each_layer():
        colour = next((value for key, value in COLOURS.items() if layer.name.endswith(key)), None)
        layer.visible = colour is not None
        if colour is not None:
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = 0
        shown += layer.visible
    if shown == 0:
        sys.exit("no layer of the layer properties matched the layout")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(png, 800, 580)
    print(f"wrote {png} with {shown} layers shown")


if __name__ == "__main__":
    main()
