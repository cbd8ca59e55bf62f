import sys

import klayout.db as db

# LAYERS
# GDS numbers, li1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # The streamed pins sit on the pin datatype alone, where a parent's wire touches no drawn metal.
    # Each pin shape of the top cell is copied to the drawing datatype.
    copied = 0
    for number in METAL_LAYERS:
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin_layer)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing_layer).insert(shape)
                copied += 1

    if copied == 0:
        sys.exit(f"{source}: no pin shapes on datatype {PIN_DATATYPE} in cell {top.name}")

    # No time stamps
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"Copied {copied} pin shapes of {top.name} to datatype {DRAWING_DATATYPE}: {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: quadrant_gds_pins.py SOURCE.gds TARGET.gds")
    main(sys.argv[1], sys.argv[2])
