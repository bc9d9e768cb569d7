#!/usr/bin/env python3
# ============================================================================
# cell_report.py : cells and area by kind at each level
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict, deque

KINDS = [
    ("flops", "Flops"),
    ("clock_gates", "Clock gates"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("hold_buffers", "Hold buffers (HB)"),
    ("buffers", "Other buffers"),
    ("ties", "Tie cells"),
    ("logic", "Logic"),
]
OUTSIDE = [
    ("taps", "Taps"),
    ("fill", "Fill"),
    ("decap", "Decap"),
    ("macros", "Macros"),
]

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# Instances {name: master} and nets {name: (use, [(instance, pin)])}
def read_def(path):
    instances = {}
    nets = {}
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                instances[statement[1]] = statement[2]
            else:
                pins = []
                use = "SIGNAL"
                index = 2
                while index < len(statement):
                    word = statement[index]
                    if word == "(" and statement[index + 1] != "PIN":
                        pins.append((statement[index + 1], statement[index + 2]))
                        index += 4
                        continue
                    if word == "+" and statement[index + 1] == "USE":
                        use = statement[index + 2]
                    if word == "+" and statement[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        break
                    index += 1
                nets[statement[1]] = (use, pins)
            statement = []
    return instances, nets


# Nets of the clock network: those the layout marks as clock, and those that
# buffers, inverters and clock gates drive from them
def clock_nets(instances, nets):
    found = {name for name, (use, pins) in nets.items() if use == "CLOCK"}
    outputs = {}
    loads = defaultdict(list)
    for name, (use, pins) in nets.items():
        for instance, pin in pins:
            master = instances.get(instance, "")
            if re.match(r"(BUF|INV|CKINV)", master):
                if pin == "Y":
                    outputs[instance] = name
                elif pin == "A":
                    loads[name].append(instance)
            elif master.startswith("ICG"):
                if pin == "GCLK":
                    outputs[instance] = name
                elif pin == "CLK":
                    loads[name].append(instance)
    queue = deque(found)
    while queue:
        net = queue.popleft()
        for instance in loads.get(net, []):
            output = outputs.get(instance)
            if output and output not in found:
                found.add(output)
                queue.append(output)
    return found, outputs


def kind_of(name, master, lef_class, clock, outputs):
    if lef_class.startswith("BLOCK"):
        return "macros"
    if lef_class == "CORE WELLTAP":
        return "taps"
    if lef_class == "CORE SPACER":
        return "decap" if master.startswith("DECAP") else "fill"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"(DFF|SDF|DHL|DLL)", master):
        return "flops"
    if master.startswith("ICG"):
        return "clock_gates"
    if master.startswith("HB"):
        return "hold_buffers"
    if re.match(r"(BUF|INV|CKINV)", master) and outputs.get(name) in clock:
        return "clock_tree"
    if master.startswith("BUF"):
        return "buffers"
    if master.startswith("TIE"):
        return "ties"
    return "logic"


def synthesized_cells(path, masters):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    count = 0
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters and not masters[match.group(1)]["class"].startswith("BLOCK"):
                count += 1
    return count


def survey(level, def_path, masters):
    instances, nets = read_def(def_path)
    clock, outputs = clock_nets(instances, nets)
    cells = defaultdict(int)
    area = defaultdict(float)
    unknown = set()
    for name, master in instances.items():
        if master not in masters:
            unknown.add(master)
            continue
        kind = kind_of(name, master, masters[master]["class"], clock, outputs)
        cells[kind] += 1
        area[kind] += masters[master]["area"]
    if unknown:
        fail("%s masters without a LEF: %s" % (level, " ".join(sorted(unknown))))
    functional_cells = sum(cells[kind] for kind, _ in KINDS)
    functional_area = sum(area[kind] for kind, _ in KINDS)
    return {
        "cells": cells,
        "area": area,
        "functional_cells": functional_cells,
        "functional_area": functional_area,
        "total_cells": functional_cells + cells["spares"],
        "total_area": functional_area + area["spares"],
    }


def main():
    parser = argparse.ArgumentParser(description="Cells and area by kind at each level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-signoff", default="")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-signoff", default="")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--lane-limit", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    inputs = [("LEF", path) for path in args.lef]
    inputs += [("lane DEF", args.lane_def), ("lane netlist", args.lane_netlist),
               ("top DEF", args.top_def), ("top netlist", args.top_netlist)]
    inputs += [("lane sign-off report", args.lane_signoff)] if args.lane_signoff else []
    inputs += [("top sign-off report", args.top_signoff)] if args.top_signoff else []
    missing = [(role, path) for role, path in inputs if not os.path.isfile(path)]
    for role, path in missing:
        fail("input %s: %s does not exist" % (role, path))
    if missing:
        print("cell_report: %d input(s) missing" % len(missing))
        return 1

    # The limit holds the lane's cells without the spares.
    limit = args.lane_limit

    masters = read_lefs(args.lef)
    levels = {
        "lane": survey("lane", args.lane_def, masters),
        "top": survey("top", args.top_def, masters),
    }
    levels["lane"]["synthesized"] = synthesized_cells(args.lane_netlist, masters)
    levels["top"]["synthesized"] = synthesized_cells(args.top_netlist, masters)

    # Report
    lines = []
    rows = []
    for level, figures in levels.items():
        cells, area = figures["cells"], figures["area"]
        lines.append("%s (%s)" % ("Lane" if level == "lane" else "Top", args.lane_def if level == "lane" else args.top_def))
        lines.append("%-36s %9s %12s" % ("Kind", "Cells", "Area (um2)"))
        for kind, title in KINDS:
            lines.append("%-36s %9d %12.4f" % (title, cells[kind], area[kind]))
            rows.append([level, kind, cells[kind], "%.5f" % area[kind]])
        lines.append("%-36s %9d %12.4f" % ("Functional cells", figures["functional_cells"], figures["functional_area"]))
        lines.append("%-36s %9d %12.4f" % ("Spare cells", cells["spares"], area["spares"]))
        lines.append("%-36s %9d %12.4f" % ("Cell area with spares", figures["total_cells"], figures["total_area"]))
        rows.append([level, "spares", cells["spares"], "%.5f" % area["spares"]])
        rows.append([level, "functional", figures["functional_cells"], "%.5f" % figures["functional_area"]])
        rows.append([level, "total", figures["total_cells"], "%.5f" % figures["total_area"]])
        lines.append("Not in the cell area:")
        for kind, title in OUTSIDE:
            lines.append("%-36s %9d %12.4f" % ("  " + title, cells[kind], area[kind]))
            rows.append([level, kind, cells[kind], "%.5f" % area[kind]])
        lines.append("")

    lane, top = levels["lane"], levels["top"]
    count = args.lanes
    spares = count * lane["cells"]["spares"] + top["cells"]["spares"]
    synthesized = count * lane["synthesized"] + top["synthesized"]
    placed = count * (lane["total_cells"] + lane["cells"]["taps"]) + \
        top["total_cells"] + top["cells"]["taps"] + top["cells"]["macros"]
    block_area = count * lane["total_area"] + top["total_area"]
    block_spare_area = count * lane["area"]["spares"] + top["area"]["spares"]
    lines.append("Block: top and %d lanes" % count)
    lines.append("%-44s %12s %12s" % ("Figure", "No spares", "With spares"))
    lines.append("%-44s %12d %12d" % ("Instances, synthesized (specification)", synthesized, synthesized + spares))
    lines.append("%-44s %12d %12d" % ("Instances, placed with taps and macros", placed - spares, placed))
    lines.append("%-44s %12.1f %12.1f" % ("Cell area (um2)", block_area - block_spare_area, block_area))
    lines.append("%-44s %12.1f %12.1f" % ("Lane cell area (um2)", lane["functional_area"], lane["total_area"]))
    lines.append("%-44s %12.1f %12.1f" % ("Top cell area (um2)", top["functional_area"], top["total_area"]))
    lines.append("")
    rows.append(["block", "synthesized", synthesized, ""])
    rows.append(["block", "synthesized_with_spares", synthesized + spares, ""])
    rows.append(["block", "placed_with_taps", placed - spares, ""])
    rows.append(["block", "placed_with_taps_and_spares", placed, ""])
    rows.append(["block", "spares", spares, "%.5f" % block_spare_area])
    rows.append(["block", "total", "", "%.5f" % block_area])

    # Checks
    results = []
    if lane["functional_area"] > limit:
        results.append(("FAIL", "lane functional cell area %.2f um2 over the limit of %.2f um2"
                        % (lane["functional_area"], limit)))
    else:
        results.append(("PASS", "lane functional cell area %.2f um2 within the limit of %.2f um2"
                        % (lane["functional_area"], limit)))
    for level, report in (("lane", args.lane_signoff), ("top", args.top_signoff)):
        if not report:
            results.append(("NOTE", "%s cell area not compared, no sign-off report given" % level))
            continue
        try:
            with open(report) as handle:
                figure = json.load(handle)["figures"]["cell_area_um2"]
            if isinstance(figure, dict):
                figure = figure["value"]
            figure = float(figure)
        except (ValueError, KeyError, TypeError) as error:
            results.append(("FAIL", "%s sign-off report %s gives no cell_area_um2 (%s)" % (level, report, error)))
            continue
        difference = levels[level]["total_area"] - figure
        verdict = "PASS" if abs(difference) <= 0.1 else "FAIL"
        results.append((verdict, "%s cell area %.4f um2, sign-off %.4f um2 (%s), difference %.4f um2"
                        % (level, levels[level]["total_area"], figure, report, difference)))

    for verdict, text in results:
        lines.append("%s %s" % (verdict, text))
        if verdict == "FAIL":
            failures.append(text)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.output)[0] + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "kind", "cells", "area_um2"])
        writer.writerows(rows)

    print("\n".join(lines))
    if failures:
        print("cell_report: %d check(s) failed" % len(failures))
        return 1
    print("cell_report: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
