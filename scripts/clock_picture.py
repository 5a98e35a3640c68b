import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

STEPS = 10
BACKGROUND = 0x282828
DIE_COLOUR = 0x808080
TEXT_COLOUR = 0xf0f0f0


# Blue at the early end, white at the mean, red at the late end
def colour(step):
    share = step / STEPS
    if share < 0:
        level = int(255 * (1 + share))
        return (level << 16) | (level << 8) | 255
    level = int(255 * (1 - share))
    return (255 << 16) | (level << 8) | level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--title", nargs="+", help="lines above the picture, naming the clock, corner and layout")
    parser.add_argument("--die-um", nargs=2, type=float, default=[2205.6, 1470.42])
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    parser.add_argument("--span-ns", type=float, default=0.35, help="offset from the mean at full colour")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CLOCK ARRIVALS
    with open(args.sinks) as source:
        rows = [row for row in csv.DictReader(source, delimiter="\t")
                if row["clock"] == args.clock and not row["master"].startswith("RM_") and "dllrq" not in row["master"]]
    if not rows:
        sys.exit(f"FAIL no {args.clock} registers in {args.sinks}")
    points = [(float(row["x"]), float(row["y"]), (float(row["early"]) + float(row["late"])) / 2) for row in rows]
    mean = sum(point[2] for point in points) / len(points)

    # REGISTERS BY COLOUR STEP
    # Arrivals beyond the span take the end colour. Each step is a layer of its own, and the
    # steps far from the mean are drawn last to keep the early and late registers in sight.
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("arrivals")
    steps = sorted(range(-STEPS, STEPS + 1), key=abs)
    layers = {step: layout.layer(step + STEPS + 1, 0) for step in steps}
    die_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    pixel = 1 / args.scale
    half = 1.5 * pixel
    for x, y, arrival in points:
        step = max(-STEPS, min(STEPS, round((arrival - mean) / args.span_ns * STEPS)))
        top.shapes(layers[step]).insert(db.DBox(x - half, y - half, x + half, y + half))
    die_width, die_height = args.die_um
    top.shapes(die_layer).insert(db.DBox(0, 0, die_width, die_height))

    # COLOUR BAR
    bar_top = -12 * pixel
    bar_bottom = bar_top - 14 * pixel
    step_width = die_width / (2 * STEPS + 1)
    for step in steps:
        left = (step + STEPS) * step_width
        top.shapes(layers[step]).insert(db.DBox(left, bar_bottom, left + step_width, bar_top))

    # LABELS
    def label(text, x, y, halign, valign):
        shape = db.DText(text, db.DTrans(db.DVector(x, y)))
        shape.halign = halign
        shape.valign = valign
        top.shapes(text_layer).insert(shape)

    label_y = bar_bottom - 6 * pixel
    label(f"{mean - args.span_ns:.3f} ns or earlier", 0, label_y, db.HAlign.HAlignLeft, db.VAlign.VAlignTop)
    label(f"mean {mean:.3f} ns", die_width / 2, label_y, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
    label(f"{mean + args.span_ns:.3f} ns or later", die_width, label_y, db.HAlign.HAlignRight, db.VAlign.VAlignTop)
    title = args.title or [f"{args.clock} arrivals"]
    label("\n".join(title), 0, die_height + 12 * pixel, db.HAlign.HAlignLeft, db.VAlign.VAlignBottom)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    # Pattern 1 is hollow, so the die is an outline only. The text layer takes the background
    # colour because the view marks each text's origin with a dot in the layer's own colour.
    def show(layer, rgb, pattern=0, frame=0):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = rgb
        node.frame_color = rgb
        node.dither_pattern = pattern
        node.width = frame
        view.insert_layer(view.end_layers(), node)

    show(die_layer, DIE_COLOUR, pattern=1, frame=1)
    for step in steps:
        show(layers[step], colour(step))
    show(text_layer, BACKGROUND)
    view.max_hier()

    # The image is drawn at half resolution, which doubles the size of the built-in font, to keep
    # the labels legible where a document shows the picture at half its width.
    line = 28 * pixel
    area = db.DBox(-12 * pixel, label_y - line - 4 * pixel, die_width + 12 * pixel,
                   die_height + 12 * pixel + line * (len(title) + 1))
    width = int(round(area.width() * args.scale))
    height = int(round(area.height() * args.scale))
    view.save_image_with_options(args.out, width, height, 0, 1, 0.5, area, False)
    print(f"{args.out}: {len(points)} {args.clock} registers, mean {mean:.3f} ns, full colour at "
          f"{args.span_ns:.2f} ns either side")


if __name__ == "__main__":
    main()
