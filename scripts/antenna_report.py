# ----------------------------------------------------------------------------
# antenna_report.py  Summary of a strict antenna report
# ----------------------------------------------------------------------------
# Usage: antenna_report.py REPORT.lyrdb TOPCELL SUMMARY GATES.tsv
#
# Exits 1 when an antenna's cumulative metal ratio exceeds ANTENNA_RATIO_MAX
# (220), when any other antenna rule has a result, or when the report is
# missing, incomplete or holds a line that is not understood.

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_TAGS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]

EXPECTED_CATEGORIES = (
    ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
    + ["Ant.b_" + metal for metal in METALS]
    + ["Ant.e_" + metal for metal in METALS]
    + ["Ant.d_" + via for via in VIAS]
    + ["Ant.f_" + via for via in VIAS]
)

VALUE_PATTERN = re.compile(r"^\[#(\w+)\] float: (\S+)$")
SHAPE_PATTERN = re.compile(r"^(polygon|box): \(([-0-9.,;/ e]+)\)$")
LIMIT_PATTERN = re.compile(r"= ([0-9]+(?:\.[0-9]+)?)\.?$")

WORST_LISTED = 25


class ReportError(Exception):
    pass


def parse_shape(text):
    match = SHAPE_PATTERN.match(text)
    if not match:
        raise ReportError("shape not understood: " + text)
    xs, ys = [], []
    for point in re.split(r"[;/]", match.group(2)):
        x, y = point.split(",")
        xs.append(float(x))
        ys.append(float(y))
    return (min(xs), min(ys), max(xs), max(ys))


def read_report(path, top):
    if not os.path.isfile(path):
        raise ReportError("report missing: " + path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReportError("report not readable: %s" % error)

    if root.tag != "report-database":
        raise ReportError("not a KLayout report database: " + path)
    if root.findtext("top-cell") != top:
        raise ReportError("report is for top cell %r, not %r" % (root.findtext("top-cell"), top))

    # Rules that the deck declared
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            descriptions[name] = category.findtext("description") or ""
    missing = [name for name in EXPECTED_CATEGORIES if name not in descriptions]
    if missing:
        raise ReportError("report lacks rules: " + " ".join(missing))

    limits = set()
    for metal in METALS:
        match = LIMIT_PATTERN.search(descriptions["Ant.b_" + metal])
        if not match:
            raise ReportError("no ratio limit in rule Ant.b_" + metal)
        limits.add(float(match.group(1)))
    if len(limits) != 1:
        raise ReportError("Ant.b rules differ in their limit: %s" % sorted(limits))

    items = root.find("items")
    if items is None:
        raise ReportError("report has no item list")

    results = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in descriptions:
            raise ReportError("item in undeclared rule %r" % category)
        cell = item.findtext("cell") or ""
        values = item.find("values")
        if values is None:
            raise ReportError("item without values in " + category)

        shape = None
        tags = {}
        for value in values.findall("value"):
            text = (value.text or "").strip()
            match = VALUE_PATTERN.match(text)
            if match:
                tags[match.group(1)] = float(match.group(2))
            elif shape is None:
                shape = (text, parse_shape(text))
            else:
                raise ReportError("value not understood in %s: %s" % (category, text))
        if shape is None:
            raise ReportError("item without a shape in " + category)
        results.append((category, cell, shape, tags))

    return limits.pop(), results


def summarize(limit, ratio_max, results):
    """Gates that see the same metal on every layer make one antenna."""
    antennas = {}
    other = {}
    for category, cell, shape, tags in results:
        if not category.startswith("Ant.b_"):
            other[category] = other.get(category, 0) + 1
            continue

        level = METALS.index(category[len("Ant.b_"):])
        sum_tag = METAL_SUMS[level]
        missing = [tag for tag in [sum_tag] + METAL_TAGS + VIA_TAGS if tag not in tags]
        if missing:
            raise ReportError("item in %s lacks %s" % (category, " ".join(missing)))

        key = tuple(tags[tag] for tag in METAL_TAGS + VIA_TAGS)
        layers = dict((tag, tags[tag]) for tag in METAL_TAGS)
        antenna = antennas.setdefault(key, {"ratio": 0.0, "first": level, "gates": {}, "layers": layers})
        antenna["ratio"] = max(antenna["ratio"], tags[sum_tag])
        antenna["first"] = min(antenna["first"], level)
        antenna["gates"][(cell, shape[0])] = (cell, shape[1])

    ranked = sorted(antennas.values(), key=lambda antenna: (-antenna["ratio"], min(antenna["gates"])))
    over_limit = [antenna for antenna in ranked if antenna["ratio"] > limit]
    over_max = [antenna for antenna in ranked if antenna["ratio"] > ratio_max]
    return ranked, over_limit, over_max, other


def centre(box):
    left, bottom, right, upper = box
    return (left + right) / 2, (bottom + upper) / 2


def write_outputs(summary_path, gates_path, top, report, limit, ratio_max, results, summary):
    ranked, over_limit, over_max, other = summary

    counts = {}
    for category, _, _, _ in results:
        counts[category] = counts.get(category, 0) + 1

    lines = []
    lines.append("Strict antenna check of %s in %s" % (top, report))
    lines.append("")
    lines.append("%-16s %8s" % ("Rule", "Results"))
    for name in EXPECTED_CATEGORIES:
        if counts.get(name):
            lines.append("%-16s %8d" % (name, counts[name]))
    lines.append("")
    lines.append("%-40s %6d" % ("Antennas with a metal ratio result", len(ranked)))
    lines.append("%-40s %6d" % ("Gates on them", sum(len(antenna["gates"]) for antenna in ranked)))
    lines.append("%-40s %6d" % ("Antennas over the limit of %g" % limit, len(over_limit)))
    lines.append("%-40s %6d" % ("Antennas over %g" % ratio_max, len(over_max)))
    lines.append("%-40s %6d" % ("Results of other antenna rules", sum(other.values())))
    lines.append("")

    if ranked:
        lines.append("Worst antennas (cumulative metal area over gate area, first gate's location)")
        header = "%4s %9s  %-9s %5s %10s %10s  " % ("", "ratio", "from", "gates", "x um", "y um")
        header += " ".join("%8s" % tag.replace("_ratio", "") for tag in METAL_TAGS)
        lines.append(header)
        for index, antenna in enumerate(ranked[:WORST_LISTED]):
            cell, box = antenna["gates"][min(antenna["gates"])]
            x, y = centre(box)
            row = "%4d %9.1f  %-9s %5d %10.3f %10.3f  " % (
                index + 1, antenna["ratio"], METALS[antenna["first"]], len(antenna["gates"]), x, y)
            row += " ".join("%8.1f" % antenna["layers"][tag] for tag in METAL_TAGS)
            if cell != top:
                row += "  in cell " + cell
            lines.append(row)
        lines.append("")

    if over_max or other:
        reasons = []
        if over_max:
            reasons.append("antennas over %g: %d" % (ratio_max, len(over_max)))
        if other:
            reasons.append("results in " + " ".join(sorted(other)))
        lines.append("FAIL  " + ", ".join(reasons))
    else:
        lines.append("PASS  no antenna over %g, no other antenna result" % ratio_max)

    with open(summary_path, "w") as summary_file:
        summary_file.write("\n".join(lines) + "\n")

    with open(gates_path, "w") as gates_file:
        gates_file.write("\t".join(["antenna", "ratio", "from", "x", "y", "cell"] + METAL_TAGS) + "\n")
        for index, antenna in enumerate(ranked):
            for cell, box in sorted(antenna["gates"].values()):
                x, y = centre(box)
                fields = [str(index + 1), "%.2f" % antenna["ratio"], METALS[antenna["first"]], "%.3f" % x, "%.3f" % y, cell]
                fields += ["%.2f" % antenna["layers"][tag] for tag in METAL_TAGS]
                gates_file.write("\t".join(fields) + "\n")

    return 1 if (over_max or other) else 0


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: antenna_report.py REPORT.lyrdb TOPCELL SUMMARY GATES.tsv")
    report, top, summary_path, gates_path = sys.argv[1:]
    ratio_max = float(os.environ.get("ANTENNA_RATIO_MAX", "220"))

    try:
        limit, results = read_report(report, top)
        summary = summarize(limit, ratio_max, results)
    except (ReportError, ValueError) as error:
        with open(summary_path, "w") as summary_file:
            summary_file.write("FAIL  %s\n" % error)
        print("FAIL  %s" % error)
        return 1

    status = write_outputs(summary_path, gates_path, top, report, limit, ratio_max, results, summary)
    with open(summary_path) as summary_file:
        sys.stdout.write(summary_file.read())
    return status


if __name__ == "__main__":
    sys.exit(main())
