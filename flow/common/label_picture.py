#!/usr/bin/python3
# ------------------------------------------------------------------------------
# label_picture.py   outlines and labels over a layout picture
# ------------------------------------------------------------------------------

import argparse
import sys

from PIL import Image, ImageDraw, ImageEnhance, ImageFont, features

# Outline colour by kind
COLOURS = {
    "block":   (255, 255, 255),
    "fence":   (255, 214, 0),
    "region":  (255, 140, 0),
    "field":   (0, 230, 255),
    "cluster": (255, 70, 255),
}

# The layout is dimmed to this brightness so that the outlines stand out.
BRIGHTNESS = 0.5

LABEL_BACKGROUND = (0, 0, 0, 190)


def read_shapes(path):
    area = None
    shapes = []
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "area":
                area = (fields[1], *map(float, fields[2:6]))
            else:
                shapes.append((fields[0], fields[1], *map(float, fields[2:6])))
    if area is None:
        sys.exit(f"label_picture.py: {path} has no area line")
    return area, shapes


def text_image(text, font, colour, padding):
    left, top, right, bottom = font.getbbox(text)
    image = Image.new("RGBA", (right - left + 2 * padding, bottom - top + 2 * padding), LABEL_BACKGROUND)
    ImageDraw.Draw(image).text((padding - left, padding - top), text, font=font, fill=colour)
    return image


def main():
    parser = argparse.ArgumentParser(description="Draw labelled outlines over a layout picture.")
    parser.add_argument("--layout", required=True, help="picture saved by layout_picture.tcl")
    parser.add_argument("--shapes", required=True, help="outline list written with it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Without FreeType the built-in font has one small size only.
    if not features.check("freetype2"):
        sys.exit("label_picture.py: Pillow is built without FreeType, labels cannot be sized")

    (design, area_x0, area_y0, area_x1, area_y1), shapes = read_shapes(args.shapes)
    layout = Image.open(args.layout).convert("RGB")
    width, height = layout.size
    scale_x = width / (area_x1 - area_x0)
    scale_y = height / (area_y1 - area_y0)
    centre_x = (area_x0 + area_x1) / 2

    def pixel_box(x0, y0, x1, y1):
        return (round((x0 - area_x0) * scale_x), round((area_y1 - y1) * scale_y),
                round((x1 - area_x0) * scale_x), round((area_y1 - y0) * scale_y))

    # Sizes follow the picture's long side, 22 px of text at 2,000 px.
    long_side = max(width, height)
    line = max(2, round(long_side / 700))
    padding = max(2, round(long_side / 500))
    font = ImageFont.load_default(size=round(long_side / 90))
    block_sizes = range(round(long_side / 70), max(10, round(long_side / 160)) - 1, -1)
    block_fonts = [ImageFont.load_default(size=size) for size in block_sizes]

    picture = ImageEnhance.Brightness(layout).enhance(BRIGHTNESS).convert("RGBA")
    draw = ImageDraw.Draw(picture)

    # Outlines, each on a black edge
    for kind, label, *box in shapes:
        left, top, right, bottom = pixel_box(*box)
        draw.rectangle((left - 1, top - 1, right + 1, bottom + 1), outline=(0, 0, 0), width=line + 2)
        draw.rectangle((left, top, right, bottom), outline=COLOURS[kind], width=line)

    # Labels
    skipped = []
    for kind, label, *box in shapes:
        left, top, right, bottom = pixel_box(*box)
        colour = COLOURS[kind]

        if kind in ("block", "field", "region"):
            # A label too wide for its box is turned to run up it, and one
            # that fits neither way is set smaller or left out.
            image = None
            for choice in (block_fonts if kind == "block" else [font, *block_fonts[-1:]]):
                flat = text_image(label, choice, colour, padding)
                if flat.width <= right - left - 2 * line:
                    image = flat
                    break
                if flat.width <= bottom - top - 2 * line and flat.height <= right - left - 2 * line:
                    image = flat.rotate(90, expand=True)
                    break
            if image is None:
                skipped.append(label)
                continue
            x = (left + right - image.width) // 2
            y = (top + bottom - image.height) // 2

        elif kind == "fence":
            # Above the north end, on the side that faces the die's centre
            image = text_image(label, font, colour, padding)
            x = left if (box[0] + box[2]) / 2 < centre_x else right - image.width
            y = top - image.height - line

        else:
            # Above the cluster, or below it at the top of the picture
            image = text_image(label, font, colour, padding)
            x = left
            y = top - image.height - line
            if y < 0:
                y = bottom + line

        picture.alpha_composite(image, (max(0, min(x, width - image.width)), max(0, y)))

    # A palette of 256 colours keeps the file near a third of its size. The
    # outline colours are added to it exactly, because the few pixels that
    # they cover would otherwise be merged into the layout's colours.
    picture = picture.convert("RGB")
    outline_colours = [*COLOURS.values(), (0, 0, 0)]
    palette = picture.quantize(256 - len(outline_colours), method=Image.Quantize.MEDIANCUT).getpalette()
    palette = palette[:3 * (256 - len(outline_colours))] + [value for colour in outline_colours for value in colour]
    palette_image = Image.new("P", (1, 1))
    palette_image.putpalette(palette)
    picture.quantize(palette=palette_image, dither=Image.Dither.NONE).save(args.out)

    counts = {kind: sum(1 for shape in shapes if shape[0] == kind) for kind in COLOURS}
    print(f"label_picture.py: {args.out}, {width} x {height} px, {design}, "
          + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    if counts["cluster"] == 0:
        print(f"label_picture.py: no spare clusters in {design}")
    for label in skipped:
        print(f"label_picture.py: label '{label}' does not fit its outline, left out")


if __name__ == "__main__":
    main()
