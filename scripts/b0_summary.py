# B0 ECO summary

import argparse
import hashlib
import json
import math
import os
import re
import sys
import textwrap
import time

FLAVOURS = [("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")]
FLAVOUR_OF_SUFFIX = {suffix: name for name, suffix in FLAVOURS}
MASTER = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_KINDS = [("tap", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")),
                  ("decap", re.compile(r"^DECAP"))]
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "PROPERTY", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "MASKSHIFT"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

KINDS = [
    ("resized", "resized in place", False),
    ("swapped", "Vt swapped in place", False),
    ("resized_moved", "resized or swapped, and moved", True),
    ("inserted", "inserted", True),
    ("moved", "moved only", True),
    ("removed", "removed", False),
]
MOVE_LIMIT_PCT = 3.0
SLVT_LIMIT_PCT = 28.0
PAGE_WIDTH = 110


class SummaryError(Exception):
    pass


def log(text):
    print("b0 summary: " + text, flush=True)


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SummaryError("no LEF %s" % path)
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    masters[name]["size"] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1].rstrip(";") == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise SummaryError("no MACRO in the LEFs %s" % " ".join(paths))
    return masters


def parse_component(statement, path, number):
    words = statement.replace(";", " ; ").split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise SummaryError("%s:%d: unparsed component: %s" % (path, number, statement.strip()[:120]))
    name, master = words[1], words[2]
    place = None
    index = 3
    while words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            raise SummaryError("%s:%d: unparsed component %s near '%s'" % (path, number, name, words[index]))
        key = words[index + 1]
        index += 2
        if key in PLACEMENTS:
            if words[index] != "(" or words[index + 3] != ")":
                raise SummaryError("%s:%d: unparsed placement of %s" % (path, number, name))
            place = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
            index += 5
        elif key == "UNPLACED":
            raise SummaryError("%s:%d: component %s is unplaced" % (path, number, name))
        elif key in COMPONENT_OPTIONS:
            while words[index] not in ("+", ";"):
                index += 1
        else:
            raise SummaryError("%s:%d: unknown option + %s of component %s" % (path, number, key, name))
    if place is None:
        raise SummaryError("%s:%d: component %s has no placement" % (path, number, name))
    return name, master, place


def read_def(path):
    if not os.path.isfile(path):
        raise SummaryError("no DEF %s" % path)
    start = time.time()
    units = None
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = ""
    statement_line = 0
    net_name = None
    connections = None
    routing = None
    reading_connections = False
    ended = False

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # header and section starts
            if section is None:
                words = text.split()
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and len(words) >= 2 and words[1] == "DESIGN":
                    ended = True
                continue
            if text == "END " + section:
                if statement:
                    raise SummaryError("%s:%d: %s ends inside a statement" % (path, number, section))
                section = None
                continue

            # components, one statement each up to its semicolon
            if section == "COMPONENTS":
                if not statement:
                    statement_line = number
                statement += " " + text
                if not text.endswith(";"):
                    continue
                name, master, place = parse_component(statement, path, statement_line)
                if name in components:
                    raise SummaryError("%s:%d: component %s twice" % (path, statement_line, name))
                components[name] = (master, place)
                statement = ""

            # nets, with the connections up to the first option and a digest of the wiring after it
            elif section == "NETS":
                if not statement:
                    words = text.split()
                    if words[0] != "-" or len(words) < 2:
                        raise SummaryError("%s:%d: unparsed net: %s" % (path, number, text[:120]))
                    statement_line = number
                    net_name = words[1]
                    connections = []
                    routing = hashlib.blake2b(digest_size=16)
                    reading_connections = True
                    text = text.split(None, 2)[2] if len(words) > 2 else ""
                    statement = "-"
                body = text
                if body.endswith(";"):
                    body = body[:-1]
                if reading_connections:
                    head, plus, rest = body.partition("+")
                    connections.extend(CONNECTION.findall(head))
                    leftover = CONNECTION.sub("", head).strip()
                    if leftover:
                        raise SummaryError("%s:%d: unparsed connection of net %s: %s"
                                           % (path, number, net_name, leftover[:80]))
                    if plus:
                        reading_connections = False
                        routing.update(rest.encode())
                else:
                    routing.update(b" " + body.encode())
                if text.endswith(";"):
                    if net_name in nets:
                        raise SummaryError("%s:%d: net %s twice" % (path, statement_line, net_name))
                    nets[net_name] = (frozenset(connections), routing.digest())
                    statement = ""

    # a cut or damaged file
    if section is not None:
        raise SummaryError("%s: ends inside %s" % (path, section))
    if not ended:
        raise SummaryError("%s: no END DESIGN, so the file is cut short" % path)
    if units is None:
        raise SummaryError("%s: no UNITS DISTANCE MICRONS" % path)
    for name, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in declared:
            raise SummaryError("%s: no %s section" % (path, name))
        if declared[name] != found:
            raise SummaryError("%s: %s declares %d and holds %d" % (path, name, declared[name], found))
    if not components:
        raise SummaryError("%s: no components" % path)
    log("read %s: %d components, %d nets in %.0f s" % (path, len(components), len(nets), time.time() - start))
    return {"path": path, "units": units, "components": components, "nets": nets}


def cell_kind(master, masters):
    for kind, pattern in PHYSICAL_KINDS:
        if pattern.match(master):
            return kind
    match = MASTER.match(master)
    if match:
        return FLAVOUR_OF_SUFFIX[match.group(2)]
    if masters[master]["class"].startswith("BLOCK"):
        return "macro"
    raise SummaryError("cell %s has no flavour suffix and is no macro" % master)


def vt_mix(layout, masters):
    counts = {}
    areas = {}
    for master, _ in layout["components"].values():
        if master not in masters or masters[master]["size"] is None:
            raise SummaryError("%s: no LEF size for cell %s" % (layout["path"], master))
        kind = cell_kind(master, masters)
        width, height = masters[master]["size"]
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + width * height
    logic = sum(counts.get(name, 0) for name, _ in FLAVOURS)
    if logic == 0:
        raise SummaryError("%s: no logic cells" % layout["path"])
    return counts, areas, logic


def compare(a0, b0, masters):
    touched = []
    scale_a0, scale_b0 = a0["units"], b0["units"]
    for name, (master, place) in a0["components"].items():
        if cell_kind(master, masters) in ("tap", "fill", "decap"):
            continue
        if name not in b0["components"]:
            touched.append(("removed", name, master, place, "", None))
            continue
        new_master, new_place = b0["components"][name]
        moved = (place[0] / scale_a0, place[1] / scale_a0, place[2]) != \
            (new_place[0] / scale_b0, new_place[1] / scale_b0, new_place[2])
        if new_master != master:
            old_match, new_match = MASTER.match(master), MASTER.match(new_master)
            swap = old_match and new_match and old_match.group(1) == new_match.group(1)
            kind = "resized_moved" if moved else ("swapped" if swap else "resized")
        elif moved:
            kind = "moved"
        else:
            continue
        touched.append((kind, name, master, place, new_master, new_place))
    for name, (master, place) in b0["components"].items():
        if name not in a0["components"] and cell_kind(master, masters) not in ("tap", "fill", "decap"):
            touched.append(("inserted", name, "", None, master, place))
    return touched


def compare_nets(a0, b0, touched, masters):
    resized = {entry[1] for entry in touched if entry[0] in ("resized", "swapped", "resized_moved")}
    moved = {entry[1] for entry in touched if entry[0] in ("resized_moved", "moved")}
    counts = {"added": 0, "removed": 0, "reconnected": 0, "driver": 0, "moved_pin": 0, "rerouted": 0}
    for name, (connections, routing) in b0["nets"].items():
        if name not in a0["nets"]:
            counts["added"] += 1
            continue
        old_connections, old_routing = a0["nets"][name]
        if connections != old_connections:
            counts["reconnected"] += 1
        elif any(instance in resized and pin in masters[b0["components"][instance][0]]["outputs"]
                 for instance, pin in connections):
            counts["driver"] += 1
        elif any(instance in moved for instance, _ in connections):
            counts["moved_pin"] += 1
        elif routing != old_routing:
            counts["rerouted"] += 1
    counts["removed"] = sum(1 for name in a0["nets"] if name not in b0["nets"])
    return counts


# Sign-off figures
SLEW_ITEM = re.compile(r"^slew/(\w+)/(\w+)$")
SLEW_TEXT = re.compile(r"^(\d+) pins? over; worst (\S+) ([-+0-9.eE]+) ns \(at most ([-+0-9.eE]+)\)")
SLACK_FIGURE = re.compile(r"^(setup|hold)_slack_(\w+)_([A-Z]+)_ns$")


def read_report(path):
    if not os.path.isfile(path):
        raise SummaryError("no sign-off report %s" % path)
    try:
        with open(path) as stream:
            report = json.load(stream)
    except ValueError as error:
        raise SummaryError("%s does not parse: %s" % (path, error))
    figures = report.get("figures")
    checks = report.get("checks")
    if not isinstance(figures, dict) or not isinstance(checks, dict):
        raise SummaryError("%s has no figures or no checks" % path)

    # worst slack of each kind, with its mode and corner
    if not report.get("verdict"):
        raise SummaryError("%s has no verdict, so its run did not end" % path)
    ran = sorted(name for name, check in checks.items() if isinstance(check, dict) and check.get("status"))
    result = {"verdict": report["verdict"],
              "scope": "a whole run" if not report.get("not_run") else "a run of the %s checks only" % (
                  " and ".join(ran) if len(ran) < 3 else ", ".join(ran[:-1]) + " and " + ran[-1])}
    for kind in ("setup", "hold"):
        slacks = [(value, mode, corner) for key, value in figures.items()
                  for match in [SLACK_FIGURE.match(key)] if match and match.group(1) == kind
                  for mode, corner in [(match.group(2), match.group(3))]]
        if not slacks:
            raise SummaryError("%s has no %s slack figures, so its run left out the slack check" % (path, kind))
        result[kind] = min(slacks, key=lambda entry: entry[0])

    # worst slew over the modes and corners, and the count over the limit at that corner
    electrical = checks.get("electrical")
    if not isinstance(electrical, dict) or electrical.get("status") not in ("pass", "fail", "open"):
        raise SummaryError("%s has no finished electrical check" % path)
    slews = []
    for item in electrical.get("items", []):
        match = SLEW_ITEM.match(item.get("name", ""))
        if not match:
            continue
        text = SLEW_TEXT.match(item.get("text", ""))
        if not text:
            raise SummaryError("%s: unparsed slew item %s: %s"
                               % (path, item.get("name"), item.get("text", "")[:120]))
        slews.append((float(text.group(3)), int(text.group(1)), text.group(2), float(text.group(4)),
                      match.group(1), match.group(2)))
    if not slews:
        raise SummaryError("%s has no slew items in its electrical check" % path)
    result["slew"] = max(slews, key=lambda entry: entry[0])
    return result


def number(value, digits=0):
    return "{:,.{}f}".format(value, digits)


def percent(part, whole):
    return "%.2f%%" % (100.0 * part / whole)


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines + [""]


def write_page(arguments, mixes, touched, nets, electrical, a0_instances):
    a0_label = "%s, %s" % (arguments.a0_run, arguments.a0_commit)
    b0_label = "%s, %s" % (arguments.b0_run, arguments.b0_commit)
    by_kind = {kind: sum(1 for entry in touched if entry[0] == kind) for kind, _, _ in KINDS}
    against = sum(by_kind[kind] for kind, _, counts in KINDS if counts)
    share = 100.0 * against / a0_instances
    verdict = "within" if share <= MOVE_LIMIT_PCT else "over"
    (a0_counts, a0_areas, a0_logic), (b0_counts, b0_areas, b0_logic) = mixes
    b0_slvt = 100.0 * b0_counts.get("SLVT", 0) / b0_logic
    touched_name = os.path.basename(arguments.touched)

    lines = [
        "Mannheim-FEC B0 ECO summary",
        "===========================",
        "",
        "B0 is the A0 database after the hold-and-slew ECO, which may resize cells, swap their threshold "
        "voltage and insert buffers, with the clock tree, macros and pins frozen. This page compares the "
        "routed layout of A0 (run ``%s``, commit %s) with that of B0 (run ``%s``, commit %s), cell by cell, "
        "from their DEFs and the kit's LEFs. It is generated by ``scripts/b0_summary.py``, which "
        "``make b0-summary`` runs, so you change the script rather than the page."
        % (arguments.a0_run, arguments.a0_commit, arguments.b0_run, arguments.b0_commit),
        "",
        "Threshold voltage mix",
        "---------------------",
        "",
        "Logic cells are counted by flavour from the suffix of their cell name. Taps, fill and decap cells "
        "carry no logic and are counted apart, and the macros too.",
        "",
    ]
    rows = []
    for name, _ in FLAVOURS:
        rows.append([name,
                     "%s (%.1f%%)" % (number(a0_counts.get(name, 0)), 100.0 * a0_counts.get(name, 0) / a0_logic),
                     number(a0_areas.get(name, 0.0), 1),
                     "%s (%.1f%%)" % (number(b0_counts.get(name, 0)), 100.0 * b0_counts.get(name, 0) / b0_logic),
                     number(b0_areas.get(name, 0.0), 1)])
    rows.append(["logic cells", number(a0_logic), number(sum(a0_areas.get(name, 0.0) for name, _ in FLAVOURS), 1),
                 number(b0_logic), number(sum(b0_areas.get(name, 0.0) for name, _ in FLAVOURS), 1)])
    for kind, label in (("tap", "taps"), ("fill", "fill cells"), ("decap", "decap cells"), ("macro", "macros")):
        rows.append([label, number(a0_counts.get(kind, 0)), number(a0_areas.get(kind, 0.0), 1),
                     number(b0_counts.get(kind, 0)), number(b0_areas.get(kind, 0.0), 1)])
    lines += table(["cells", "A0 cells (%s)" % a0_label, "A0 area (um2)", "B0 cells (%s)" % b0_label,
                    "B0 area (um2)"], rows)
    lines += [
        "The specification allows at most %.0f%% of the cells to be SLVT. B0 has %.1f%% (%s, %s of %s "
        "logic cells)." % (SLVT_LIMIT_PCT, b0_slvt, b0_label, number(b0_counts.get("SLVT", 0)), number(b0_logic)),
        "",
        "Touched instances",
        "-----------------",
        "",
        "An instance is matched by its name in both layouts. It has moved when its place or orientation "
        "differs, and it has been swapped when only the flavour suffix of its cell changed. Physical cells "
        "are left out, because fill is placed again after the ECO. Shares are of the %s logic cells and "
        "macros of A0 (%s)." % (number(a0_instances), a0_label),
        "",
    ]
    rows = [[label, number(by_kind[kind]), percent(by_kind[kind], a0_instances), "yes" if counts else "no"]
            for kind, label, counts in KINDS]
    rows.append(["touched in all", number(len(touched)), percent(len(touched), a0_instances), ""])
    lines += table(["kind", "instances (%s against %s)" % (arguments.b0_run, arguments.a0_run), "share of A0",
                    "counts against the bound"], rows)
    lines += [
        "The specification allows the ECO to add or move at most %.0f%% of the instances of A0, counted "
        "together. B0 adds %s and moves %s, %.2f%% of A0's instances, which is %s the bound (%s against "
        "%s). Resized and swapped cells that keep their place count as touched only."
        % (MOVE_LIMIT_PCT, number(by_kind["inserted"]), number(by_kind["resized_moved"] + by_kind["moved"]),
           share, verdict, arguments.b0_run, arguments.a0_run),
        "",
        "Every touched instance is listed in ``%s`` beside this page, with its kind, its cells and its "
        "places in both layouts." % touched_name,
        "",
        "Repaired nets",
        "-------------",
        "",
        "Signal nets are compared by name, by their pins and by a digest of their wiring. Each net is "
        "counted once, in the first row that it matches. The supply nets are not compared.",
        "",
    ]
    repaired = nets["added"] + nets["reconnected"] + nets["driver"]
    rows = [
        ["added (outputs of inserted cells)", number(nets["added"])],
        ["pins changed", number(nets["reconnected"])],
        ["driver resized or swapped", number(nets["driver"])],
        ["repaired in all", number(repaired)],
        ["pin of a moved cell, otherwise unchanged", number(nets["moved_pin"])],
        ["rerouted with the same pins", number(nets["rerouted"])],
        ["removed", number(nets["removed"])],
    ]
    lines += table(["nets", "count (%s against %s)" % (arguments.b0_run, arguments.a0_run)], rows)

    lines += ["Slack and slew", "--------------", ""]
    if electrical is None:
        lines += [
            "No sign-off report was read, so worst slack and slew are not shown here. You can name the "
            "report.json of a sign-off run of each revision with ``A0_REPORT`` and ``B0_REPORT``.",
            "",
        ]
    else:
        a0_report, b0_report = electrical
        lines += [
            "The figures are the sign-off command's own, read from the report of each revision's sign-off "
            "run. On A0 that is the run ``%s`` (``%s``), %s with the verdict SIGNOFF %s. On B0 it is the run "
            "``%s`` (``%s``), %s with the verdict SIGNOFF %s. A0 is judged with 5 ps of hold uncertainty and a "
            "150 ps slew limit, B0 with 10 ps and 100 ps. Each figure is the worst over both modes and every "
            "corner that the run timed. Timing through the macros rests on their typical-only views, so these "
            "figures are estimates."
            % (arguments.a0_report_run, arguments.a0_report, a0_report["scope"], a0_report["verdict"],
               arguments.b0_report_run, arguments.b0_report, b0_report["scope"], b0_report["verdict"]),
            "",
        ]
        rows = []
        for kind in ("setup", "hold"):
            rows.append(["worst %s slack (ps)" % kind] + [
                "%+.1f (%s at %s)" % (report[kind][0] * 1000.0, report[kind][1], report[kind][2])
                for report in (a0_report, b0_report)])
        rows.append(["worst slew (ps)"] + [
            "%.1f at %s (%s at %s)" % (report["slew"][0] * 1000.0, report["slew"][2].replace("\\", ""),
                                       report["slew"][4], report["slew"][5])
            for report in (a0_report, b0_report)])
        rows.append(["pins over the slew limit there"] + [
            "%d over %.0f ps" % (report["slew"][1], report["slew"][3] * 1000.0)
            for report in (a0_report, b0_report)])
        lines += table(["figure", "A0 (%s)" % a0_label, "B0 (%s)" % b0_label], rows)

    text = []
    for line in lines:
        if line and not line.startswith((" ", ".")) and len(line) > PAGE_WIDTH:
            text.extend(textwrap.wrap(line, PAGE_WIDTH, break_on_hyphens=False))
        else:
            text.append(line.rstrip())
    with open(arguments.out + ".part", "w") as stream:
        stream.write("\n".join(text).rstrip() + "\n")
    os.replace(arguments.out + ".part", arguments.out)
    log("wrote %s" % arguments.out)


def write_touched(arguments, touched, a0, b0):
    labels = {kind: label for kind, label, _ in KINDS}
    order = {kind: index for index, (kind, _, _) in enumerate(KINDS)}

    def place_text(place, units):
        if place is None:
            return ["", "", ""]
        return ["%.3f" % (place[0] / units), "%.3f" % (place[1] / units), place[2]]

    with open(arguments.touched + ".part", "w") as stream:
        stream.write("# Generated by scripts/b0_summary.py (make b0-summary) from %s (%s, %s) and %s (%s, %s)\n"
                     % (a0["path"], arguments.a0_run, arguments.a0_commit,
                        b0["path"], arguments.b0_run, arguments.b0_commit))
        stream.write("\t".join(["kind", "instance", "A0 cell", "A0 x (um)", "A0 y (um)", "A0 orient",
                                "B0 cell", "B0 x (um)", "B0 y (um)", "B0 orient", "moved (um)"]) + "\n")
        for kind, name, master, place, new_master, new_place in sorted(
                touched, key=lambda entry: (order[entry[0]], entry[1])):
            distance = ""
            if place is not None and new_place is not None:
                distance = "%.3f" % math.hypot(new_place[0] / b0["units"] - place[0] / a0["units"],
                                               new_place[1] / b0["units"] - place[1] / a0["units"])
            row = [labels[kind], name.replace("\\", ""), master] + place_text(place, a0["units"]) + \
                [new_master] + place_text(new_place, b0["units"]) + [distance]
            stream.write("\t".join(row) + "\n")
    os.replace(arguments.touched + ".part", arguments.touched)
    log("wrote %s (%d instances)" % (arguments.touched, len(touched)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0-def", required=True)
    parser.add_argument("--b0-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--a0-run", required=True)
    parser.add_argument("--b0-run", required=True)
    parser.add_argument("--a0-commit", required=True)
    parser.add_argument("--b0-commit", required=True)
    parser.add_argument("--a0-report", default="")
    parser.add_argument("--b0-report", default="")
    parser.add_argument("--a0-report-run", default="")
    parser.add_argument("--b0-report-run", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--touched", required=True)
    arguments = parser.parse_args()

    try:
        for label in ("a0_run", "b0_run", "a0_commit", "b0_commit"):
            if not getattr(arguments, label).strip():
                raise SummaryError("no %s given (--%s, or %s to make)"
                                   % (label.replace("_", " ").replace("a0", "A0").replace("b0", "B0"),
                                      label.replace("_", "-"), label.upper()))

        if bool(arguments.a0_report) != bool(arguments.b0_report):
            raise SummaryError("name the sign-off reports of both revisions or of neither")
        for label in ("a0", "b0"):
            if getattr(arguments, label + "_report") and not getattr(arguments, label + "_report_run").strip():
                raise SummaryError("no sign-off run named for the %s report (--%s-report-run, or %s_REPORT_RUN "
                                   "to make)" % (label.upper(), label, label.upper()))

        # read views and layouts
        masters = read_lefs(arguments.lef)
        a0 = read_def(arguments.a0_def)
        b0 = read_def(arguments.b0_def)

        # count cells by flavour
        mixes = (vt_mix(a0, masters), vt_mix(b0, masters))
        for label, (counts, _, logic) in zip(("A0", "B0"), mixes):
            log("%s: %d logic cells, %s" % (label, logic, ", ".join(
                "%s %d" % (kind, counts[kind]) for kind in sorted(counts))))
        a0_instances = mixes[0][2] + mixes[0][0].get("macro", 0)

        # compare instances and nets
        touched = compare(a0, b0, masters)
        nets = compare_nets(a0, b0, touched, masters)
        for kind, label, _ in KINDS:
            log("%-30s %6d" % (label, sum(1 for entry in touched if entry[0] == kind)))
        log("nets: " + ", ".join("%s %d" % item for item in sorted(nets.items())))
        if not touched and not any(nets.values()):
            raise SummaryError("%s and %s hold the same cells and nets" % (arguments.a0_def, arguments.b0_def))

        # read the sign-off figures
        electrical = None
        if arguments.a0_report:
            electrical = (read_report(arguments.a0_report), read_report(arguments.b0_report))
            for label, report in zip(("A0", "B0"), electrical):
                log("%s report: setup %+.1f ps, hold %+.1f ps, worst slew %.1f ps" % (
                    label, report["setup"][0] * 1000.0, report["hold"][0] * 1000.0, report["slew"][0] * 1000.0))

        # write the page and the list
        write_touched(arguments, touched, a0, b0)
        write_page(arguments, mixes, touched, nets, electrical, a0_instances)
    except (SummaryError, OSError) as error:
        print("b0 summary: FAIL (%s)" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
