# Layout picture by unit

import argparse
import math
import os
import re
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import raster  # noqa: E402

# units, their instance prefixes and colours
UNITS = [
    ("ingest", ("u_data_side.u_ingest.", "u_data_side.u_strip_reader."), (31, 119, 180)),
    ("syndrome memory", ("u_syndrome_memory.", "g_syndrome_bank["), (227, 119, 194)),
    ("scheduler", ("u_scheduler.",), (44, 160, 44)),
    ("decoders", ("g_decoder[",), (255, 127, 14)),
    ("correction", ("u_correction.",), (214, 39, 40)),
    ("release", ("u_data_side.u_release.",), (148, 103, 189)),
    ("data banks", ("g_data_bank[", "u_data_side.u_bank_arbiter."), (23, 190, 207)),
    ("registers", ("u_registers.",), (140, 86, 75)),
]
PORT_UNITS = [("in_", "ingest"), ("out_", "release"), ("s_axi_", "registers")]
UNASSIGNED_COLOUR = (150, 150, 150)
BACKGROUND = (255, 255, 255)
MACRO_FILL = (238, 238, 238)
OUTLINE = (40, 40, 40)

# Scan pins join flops of different units along the chains, so they take no part in the vote.
SKIPPED_PINS = {"SI", "SE"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
GRID_LAYERS = {"M5": 0.15, "M6": 0.15, "M8": 0.4, "M9": 0.4}

PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+(.*)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                    name = None
    return sizes


def read_def(path):
    units_per_micron = 1000.0
    die = None
    components = []
    nets = []
    stripes = []
    section = None
    statement = ""
    special_net = None
    net_connections = None
    reading = False

    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units_per_micron = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                    die = [value / units_per_micron for value in numbers[:4]]
                elif text.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                if section == "NETS" and net_connections is not None:
                    nets.append(net_connections)
                section = None
                continue

            # components, one statement each up to its semicolon
            if section == "COMPONENTS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                placement = PLACEMENT.search(statement)
                statement = ""
                if placement is None:
                    raise SystemExit("unit picture: unplaced component %s" % words[1])
                components.append((words[1].replace("\\", ""), words[2],
                                   int(placement.group(1)) / units_per_micron,
                                   int(placement.group(2)) / units_per_micron, placement.group(3)))

            # supply straps of the upper grid
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    special_net = text.split()[1]
                stripe = STRIPE.search(text)
                if stripe and stripe.group(1) in GRID_LAYERS and int(stripe.group(2)) > 0:
                    points = POINT.findall(stripe.group(3))
                    if len(points) >= 2:
                        x0, y0 = points[0]
                        x1 = x0 if points[1][0] == "*" else points[1][0]
                        y1 = y0 if points[1][1] == "*" else points[1][1]
                        stripes.append((special_net, stripe.group(1),
                                        int(x0) / units_per_micron, int(y0) / units_per_micron,
                                        int(x1) / units_per_micron, int(y1) / units_per_micron))

            # net connections, read up to the first property so that route points are skipped
            elif section == "NETS":
                if text.startswith("- "):
                    if net_connections is not None:
                        nets.append(net_connections)
                    net_connections = []
                    text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
                    reading = True
                elif not reading:
                    continue
                if text.startswith("+") or " + " in text:
                    text = text.split("+", 1)[0]
                    reading = False
                for instance, pin in CONNECTION.findall(text):
                    net_connections.append((instance.replace("\\", ""), pin))

    if die is None:
        raise SystemExit("unit picture: no DIEAREA in %s" % path)
    return die, components, nets, stripes


def unit_of_name(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return -1


def unit_of_port(name):
    for prefix, unit in PORT_UNITS:
        if name.startswith(prefix):
            return [entry[0] for entry in UNITS].index(unit)
    return -1


def propagate(labels, pin_net, pin_node, net_count):
    """Give every unlabelled node the majority unit of its labelled neighbours, round by round."""
    unit_count = len(UNITS)
    degree = numpy.bincount(pin_net, minlength=net_count).astype(float)
    weight = numpy.where(degree > 1, 1.0 / numpy.maximum(degree - 1, 1), 0.0)
    rounds = 0
    while True:
        rounds += 1
        pin_label = labels[pin_node]
        known = pin_label >= 0
        scores = numpy.zeros((len(labels), unit_count))
        for unit in range(unit_count):
            votes = numpy.bincount(pin_net[known & (pin_label == unit)],
                                   weights=weight[pin_net[known & (pin_label == unit)]],
                                   minlength=net_count)
            scores[:, unit] = numpy.bincount(pin_node, weights=votes[pin_net], minlength=len(labels))
        candidates = (labels < 0) & (scores.sum(axis=1) > 0)
        if not candidates.any():
            return rounds - 1
        labels[candidates] = scores[candidates].argmax(axis=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--scale", type=float, default=2.5, help="pixels a micron")
    arguments = parser.parse_args()
    start = time.time()

    # read views and layout
    sizes = read_lef_sizes(arguments.lef)
    die, components, nets, stripes = read_def(arguments.def_file)
    print("unit picture: read %d components, %d nets, %d straps in %.0f s"
          % (len(components), len(nets), len(stripes), time.time() - start))

    # number the cells, then the ports
    cells = [entry for entry in components if not PHYSICAL_CELLS.match(entry[1])]
    missing = sorted({entry[1] for entry in cells if entry[1] not in sizes})
    if missing:
        raise SystemExit("unit picture: no LEF size for %s" % ", ".join(missing[:5]))
    index_of = {entry[0]: index for index, entry in enumerate(cells)}
    labels = numpy.array([unit_of_name(entry[0]) for entry in cells], dtype=numpy.int64)
    port_labels = []
    pin_net, pin_node = [], []
    for net_index, connections in enumerate(nets):
        for instance, pin in connections:
            if instance == "PIN":
                node = len(cells) + len(port_labels)
                port_labels.append(unit_of_port(pin))
            elif instance in index_of and pin not in SKIPPED_PINS:
                node = index_of[instance]
            else:
                continue
            pin_net.append(net_index)
            pin_node.append(node)
    labels = numpy.concatenate([labels, numpy.array(port_labels, dtype=numpy.int64)])
    named = labels[:len(cells)] >= 0

    # vote the unnamed cells into units
    rounds = propagate(labels, numpy.array(pin_net), numpy.array(pin_node), len(nets))
    labels = labels[:len(cells)]
    is_macro = numpy.array([sizes[entry[1]][0] * sizes[entry[1]][1] > 100.0 for entry in cells])
    logic = ~is_macro
    print("unit picture: %d cells, %d named by their instance, %d assigned by vote in %d rounds"
          % (logic.sum(), (named & logic).sum(), ((~named) & logic & (labels >= 0)).sum(), rounds))

    # cell outlines in microns
    x0 = numpy.array([entry[2] for entry in cells])
    y0 = numpy.array([entry[3] for entry in cells])
    turned = numpy.array([entry[4] in ("E", "W", "FE", "FW") for entry in cells])
    width = numpy.array([sizes[entry[1]][0] for entry in cells])
    height = numpy.array([sizes[entry[1]][1] for entry in cells])
    width, height = numpy.where(turned, height, width), numpy.where(turned, width, height)

    # report the share of every unit by cell area
    area = width * height
    logic_area = area[logic].sum()
    shares = []
    for unit, (name, _, _) in enumerate(UNITS):
        shares.append(100.0 * area[logic & (labels == unit)].sum() / logic_area)
        print("unit picture: %-16s %6d cells %5.1f%% of cell area"
              % (name, (logic & (labels == unit)).sum(), shares[-1]))
    unassigned_cells = (logic & (labels < 0)).sum()
    unassigned_share = 100.0 * area[logic & (labels < 0)].sum() / logic_area
    print("unit picture: unassigned       %6d cells %5.1f%% of cell area (%.1f%% of cells)"
          % (unassigned_cells, unassigned_share, 100.0 * unassigned_cells / logic.sum()))

    # accumulate cell area per unit and pixel
    scale = arguments.scale
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    columns, rows = int(math.ceil(die_width * scale)), int(math.ceil(die_height * scale))
    planes = len(UNITS) + 1
    coverage = numpy.zeros(planes * rows * columns)
    left = (x0[logic] - die[0]) * scale
    right = left + width[logic] * scale
    top = (die[3] - y0[logic] - height[logic]) * scale
    bottom = top + height[logic] * scale
    plane = numpy.where(labels[logic] >= 0, labels[logic], len(UNITS))
    span_x = int(math.ceil((right - left).max())) + 1
    span_y = int(math.ceil((bottom - top).max())) + 1
    for step_x in range(span_x):
        column = numpy.floor(left).astype(int) + step_x
        overlap_x = numpy.clip(numpy.minimum(right, column + 1) - numpy.maximum(left, column), 0, 1)
        for step_y in range(span_y):
            row = numpy.floor(top).astype(int) + step_y
            overlap_y = numpy.clip(numpy.minimum(bottom, row + 1) - numpy.maximum(top, row), 0, 1)
            keep = (overlap_x * overlap_y > 0) & (column < columns) & (row < rows)
            flat = (plane[keep] * rows + row[keep]) * columns + column[keep]
            coverage += numpy.bincount(flat, weights=(overlap_x * overlap_y)[keep],
                                       minlength=planes * rows * columns)
    coverage = coverage.reshape(planes, rows, columns)

    # colour each pixel by its mix of units, faded where few cells stand
    palette = numpy.array([entry[2] for entry in UNITS] + [UNASSIGNED_COLOUR], dtype=float)
    total = coverage.sum(axis=0)
    mix = numpy.tensordot(coverage, palette, axes=(0, 0)) / numpy.maximum(total, 1e-9)[:, :, None]
    strength = numpy.clip(total / 0.5, 0, 1)[:, :, None]
    image = mix * strength + numpy.array(BACKGROUND, dtype=float) * (1 - strength)

    # draw the upper grid thinly over the cells
    for _, layer, sx0, sy0, sx1, sy1 in stripes:
        alpha = GRID_LAYERS[layer]
        c0 = int((min(sx0, sx1) - die[0]) * scale)
        c1 = max(int((max(sx0, sx1) - die[0]) * scale), c0 + 1)
        r0 = int((die[3] - max(sy0, sy1)) * scale)
        r1 = max(int((die[3] - min(sy0, sy1)) * scale), r0 + 1)
        image[r0:r1, c0:c1] = image[r0:r1, c0:c1] * (1 - alpha) + numpy.array(OUTLINE) * alpha
    image = image.round().astype(numpy.uint8)

    # outline and label the macros
    label_pattern = re.compile(r"^g_(data|syndrome)_bank\[(\d+)\]")
    for index in numpy.flatnonzero(is_macro):
        c0 = int(round((x0[index] - die[0]) * scale))
        c1 = int(round((x0[index] + width[index] - die[0]) * scale))
        r0 = int(round((die[3] - y0[index] - height[index]) * scale))
        r1 = int(round((die[3] - y0[index]) * scale))
        raster.fill_rectangle(image, c0, r0, c1, r1, MACRO_FILL)
        raster.outline_rectangle(image, c0, r0, c1, r1, OUTLINE, 2)
        match = label_pattern.match(cells[index][0])
        if match:
            text = ("D" if match.group(1) == "data" else "S") + match.group(2)
            text_scale = 2 if raster.text_width(text, 2) + 4 <= c1 - c0 else 1
            raster.draw_text(image, (c0 + c1 - raster.text_width(text, text_scale)) // 2 + text_scale // 2,
                             (r0 + r1) // 2 - 4 * text_scale, text, OUTLINE, text_scale)

    # legend below the die
    text_scale = 2
    line = raster.CHARACTER_HEIGHT * text_scale + 6
    entries = ["%s %.0f%%" % (name, share) for (name, _, _), share in zip(UNITS, shares)]
    entries.append("unassigned %.0f%%" % unassigned_share)
    colours = [entry[2] for entry in UNITS] + [UNASSIGNED_COLOUR]
    per_column = 3
    column_width = columns // 3
    legend_rows = int(math.ceil(len(entries) / float(per_column)))
    notes = ["D0-D13 data macros, S0-S9 syndrome macros",
             "grey lines: M5/M6 and M8/M9 supply straps, routing hidden"]
    heading = [arguments.title] if arguments.title else []
    legend_height = (len(heading) + legend_rows + len(notes)) * line + 12
    canvas = numpy.full((rows + legend_height, columns, 3), 255, dtype=numpy.uint8)
    canvas[:rows] = image
    raster.outline_rectangle(canvas, 0, 0, columns, rows, OUTLINE, 1)
    y = rows + 8
    for text in heading:
        raster.draw_text(canvas, 8, y, text, OUTLINE, text_scale)
        y += line
    for index, (text, colour) in enumerate(zip(entries, colours)):
        x = 8 + (index % per_column) * column_width
        row_y = y + (index // per_column) * line
        raster.fill_rectangle(canvas, x, row_y, x + 2 * line - 8, row_y + line - 6, colour)
        raster.draw_text(canvas, x + 2 * line, row_y, text, OUTLINE, text_scale)
    y += legend_rows * line
    for text in notes:
        raster.draw_text(canvas, 8, y, text, OUTLINE, text_scale)
        y += line

    raster.write_png(arguments.out, canvas)
    print("unit picture: wrote %s (%d x %d) in %.0f s"
          % (arguments.out, canvas.shape[1], canvas.shape[0], time.time() - start))


if __name__ == "__main__":
    main()
