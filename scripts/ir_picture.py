# IR drop map per rail

import argparse
import math
import os
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import raster  # noqa: E402

COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")
RAMP = [(49, 54, 149), (69, 117, 180), (116, 173, 209), (171, 217, 233), (254, 224, 144),
        (253, 174, 97), (244, 109, 67), (215, 48, 39), (165, 0, 38)]
EMPTY = (235, 235, 235)
INK = (30, 30, 30)


def fail(message):
    print("ir picture: FAIL %s" % message)
    sys.exit(1)


def read_voltages(path):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    with open(path) as stream:
        header = stream.readline().rstrip("\r\n").split(",")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail("%s lacks column %s" % (path, ", ".join(missing)))
        position = [header.index(name) for name in COLUMNS]
        names, x, y, voltage = [], [], [], []
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\r\n").split(",")
            if len(fields) != len(header):
                fail("%s line %d has %d fields, not %d" % (path, number, len(fields), len(header)))
            try:
                x.append(float(fields[position[2]]))
                y.append(float(fields[position[3]]))
                voltage.append(float(fields[position[4]]))
            except ValueError:
                fail("%s line %d does not parse: %s" % (path, number, line.strip()[:80]))
            names.append((fields[position[0]].replace("\\", ""), fields[position[1]]))
    if not voltage:
        fail("%s has no nodes" % path)
    return names, numpy.array(x), numpy.array(y), numpy.array(voltage)


def ramp_colour(values):
    """Map values in 0..1 onto the colour ramp."""
    anchors = numpy.array(RAMP, dtype=float)
    position = numpy.clip(values, 0, 1) * (len(RAMP) - 1)
    lower = numpy.minimum(position.astype(int), len(RAMP) - 2)
    fraction = (position - lower)[..., None]
    return anchors[lower] * (1 - fraction) + anchors[lower + 1] * fraction


def draw_rail(rail, path, nominal, limit_percent, die, bin_size, pixels, scale_top, title, out):
    start = time.time()
    names, x, y, voltage = read_voltages(path)
    drop = (nominal - voltage) if rail == "VDD" else voltage
    drop_mv = drop * 1000.0
    limit_mv = nominal * limit_percent * 10.0
    outside = (x < 0) | (y < 0) | (x > die[0]) | (y > die[1])
    if outside.any():
        fail("%s has %d nodes off the %.1f x %.1f um die" % (path, outside.sum(), die[0], die[1]))

    # print the rail's figures
    worst = int(drop_mv.argmax())
    over = int((drop_mv > limit_mv).sum())
    print("ir picture: %s %d nodes from %s" % (rail, len(drop_mv), path))
    print("ir picture: %s worst %.2f mV (%.2f%%) at %s/%s (%.2f, %.2f um)"
          % (rail, drop_mv[worst], drop_mv[worst] / nominal / 10.0, names[worst][0], names[worst][1],
             x[worst], y[worst]))
    print("ir picture: %s mean %.2f mV (%.2f%%)" % (rail, drop_mv.mean(), drop_mv.mean() / nominal / 10.0))
    print("ir picture: %s %d nodes (%.2f%%) over the %g%% limit of %.1f mV"
          % (rail, over, 100.0 * over / len(drop_mv), limit_percent, limit_mv))

    # worst drop per bin
    columns = int(math.ceil(die[0] / bin_size))
    rows = int(math.ceil(die[1] / bin_size))
    column = numpy.minimum((x / bin_size).astype(int), columns - 1)
    row = numpy.minimum(((die[1] - y) / bin_size).astype(int), rows - 1)
    worst_bin = numpy.full(rows * columns, -1.0)
    numpy.maximum.at(worst_bin, row * columns + column, drop_mv)
    worst_bin = worst_bin.reshape(rows, columns)

    # colour the bins and ring those over the limit
    # A macro has a single supply node, so its bin is grown by two bins before the ring is drawn
    # to keep a lone hot bin visible.
    top = max(scale_top, math.ceil(drop_mv.max() / 10.0) * 10.0)
    map_image = ramp_colour(worst_bin / top)
    map_image[worst_bin < 0] = EMPTY
    map_image = numpy.repeat(numpy.repeat(map_image, pixels, axis=0), pixels, axis=1)
    over_bins = worst_bin > limit_mv
    grown = numpy.pad(over_bins, 2, constant_values=False)
    grown = numpy.logical_or.reduce([grown[2 + dy:rows + 2 + dy, 2 + dx:columns + 2 + dx]
                                     for dy in range(-2, 3) for dx in range(-2, 3)])
    over_pixels = numpy.repeat(numpy.repeat(grown, pixels, axis=0), pixels, axis=1)
    padded = numpy.pad(over_pixels, 1, constant_values=False)
    inner = padded[:-2, 1:-1] & padded[2:, 1:-1] & padded[1:-1, :-2] & padded[1:-1, 2:]
    map_image[over_pixels & ~inner] = INK

    # cross on the worst node
    centre_x = int(column[worst] * pixels + pixels // 2)
    centre_y = int(row[worst] * pixels + pixels // 2)
    for offset in range(-8, 9):
        for dx, dy in ((offset, offset), (offset, -offset)):
            if 0 <= centre_y + dy < map_image.shape[0] and 0 <= centre_x + dx < map_image.shape[1]:
                map_image[centre_y + dy, centre_x + dx] = INK

    # lay out the map, the colour bar and the text
    map_height, map_width = map_image.shape[:2]
    text_line = raster.CHARACTER_HEIGHT + 4
    margin = 6
    bar_left = margin + map_width + 12
    bar_width = 14
    width = bar_left + bar_width + 6 + raster.text_width("100 mV") + margin
    heading = 2 * text_line + 8
    footer = 3 * text_line + 4
    height = heading + map_height + footer
    canvas = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    raster.draw_text(canvas, margin, 4, title, INK, 2)
    canvas[heading:heading + map_height, margin:margin + map_width] = map_image.round().astype(numpy.uint8)
    raster.outline_rectangle(canvas, margin - 1, heading - 1, margin + map_width + 1,
                             heading + map_height + 1, INK)

    # colour bar with ticks and the limit
    levels = numpy.linspace(1, 0, map_height)[:, None] * numpy.ones((1, bar_width))
    canvas[heading:heading + map_height, bar_left:bar_left + bar_width] = ramp_colour(levels).round()
    raster.outline_rectangle(canvas, bar_left - 1, heading - 1, bar_left + bar_width + 1,
                             heading + map_height + 1, INK)
    step = 10.0 if top <= 60 else 20.0
    value = 0.0
    while value <= top + 1e-9:
        tick = heading + int(round((1 - value / top) * (map_height - 1)))
        raster.fill_rectangle(canvas, bar_left + bar_width, tick, bar_left + bar_width + 4, tick + 1, INK)
        raster.draw_text(canvas, bar_left + bar_width + 6, tick - 3, "%.0f" % value, INK)
        value += step
    limit_row = heading + int(round((1 - limit_mv / top) * (map_height - 1)))
    raster.fill_rectangle(canvas, bar_left - 4, limit_row - 1, bar_left + bar_width + 4, limit_row + 1, INK)
    raster.draw_text(canvas, bar_left + bar_width + 6 + raster.text_width("00 "), limit_row - 3,
                     "%g%%" % limit_percent, INK)
    raster.draw_text(canvas, bar_left, heading - text_line, "mV", INK)

    # figures under the map
    lines = ["worst %.1f mV (%.2f%%) at %s (cross)" % (drop_mv[worst], drop_mv[worst] / nominal / 10.0, names[worst][0]),
             "mean %.2f mV, %d of %d nodes over %g%% (%.1f mV), ringed"
             % (drop_mv.mean(), over, len(drop_mv), limit_percent, limit_mv),
             "worst node per %g um bin, grey bins hold no node" % bin_size]
    for index, text in enumerate(lines):
        raster.draw_text(canvas, margin, heading + map_height + 6 + index * text_line, text[:(width - margin) // 6], INK)

    raster.write_png(out, canvas)
    print("ir picture: %s wrote %s (%d x %d) in %.0f s" % (rail, out, width, height, time.time() - start))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--stem", required=True, help="pictures are written to STEM_vdd.png and STEM_vss.png")
    parser.add_argument("--name", default="", help="run named in the titles")
    parser.add_argument("--nominal", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of nominal")
    parser.add_argument("--die", type=float, nargs=2, default=(368.4, 245.6))
    parser.add_argument("--bin", type=float, default=2.0, help="microns")
    parser.add_argument("--pixels", type=int, default=3, help="pixels a bin")
    parser.add_argument("--top", type=float, default=50.0, help="top of the colour scale in mV")
    arguments = parser.parse_args()

    # check both rails before drawing either
    paths = {rail: os.path.join(arguments.dir, rail + ".voltage.csv") for rail in ("VDD", "VSS")}
    for path in paths.values():
        if not os.path.isfile(path):
            fail("missing %s" % path)

    for rail, path in paths.items():
        title = "%s drop%s" % (rail, ", " + arguments.name if arguments.name else "")
        draw_rail(rail, path, arguments.nominal, arguments.limit, arguments.die, arguments.bin,
                  arguments.pixels, arguments.top, title, "%s_%s.png" % (arguments.stem, rail.lower()))
    print("ir picture: done")


if __name__ == "__main__":
    main()
