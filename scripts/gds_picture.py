# ----------------------------------------------------------------------------
# gds_picture.py    PNG of a routed GDS: signal and grid layers M2 to M7
# ----------------------------------------------------------------------------

# Run as: $PYTHON_EXE scripts/gds_picture.py GDS PICTURE [WIDTH]
# Layer numbers are the ASAP7 platform's layer map. M1 and the cell layers are left out,
# since at this scale they only gray the picture, and so are M8 and M9, whose mesh covers
# everything. Macros without a layout show as the gaps in M2 and M3.

import sys

import klayout.lay as lay

LAYERS = [
    ("M2", 20, 0x3060ff),
    ("M3", 30, 0x20c040),
    ("M4", 40, 0xe0d020),
    ("M5", 50, 0xff8020),
    ("M6", 60, 0xff3030),
    ("M7", 70, 0xe040e0),
]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: gds_picture.py GDS PICTURE [WIDTH]")
    gds, picture = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 2000

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    index = view.load_layout(gds, False)
    view.clear_layers()
    for name, layer, color in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@%d" % (layer, index + 1)
        props.name = name
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    cell = view.active_cellview().cell
    if cell is None:
        sys.exit("gds_picture: no top cell in " + gds)
    box = cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print("gds_picture: %s, %d x %d pixels, %.1f x %.1f um" % (picture, width, height, box.width(), box.height()))


if __name__ == "__main__":
    main()
