# ============================================================================
# repair_report.py
# Tables of repair buffers and of parasitic estimates
# ============================================================================

import collections
import csv
import math
import os
import re
import sys

fanout_limit = 8
long_span = 500.0
span_bins = [("< 100 um", 0.0, 100.0), ("100-500 um", 100.0, 500.0), ("> 500 um", 500.0, math.inf)]
slew_thresholds = [0.75, 1.0, 1.5, 2.0, 2.5074]
percentiles = [("p1", 0.01), ("p50", 0.50), ("p90", 0.90), ("p99", 0.99), ("max", 1.0)]


def read_table(path, columns):
    if not os.path.exists(path):
        raise SystemExit(f"ERROR: {path} does not exist")
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = set(columns) - set(reader.fieldnames or [])
        if missing:
            raise SystemExit(f"ERROR: {path} lacks the columns {sorted(missing)}")
        rows = list(reader)
    if not rows:
        raise SystemExit(f"ERROR: {path} holds no rows")
    return rows


def table(title, header, rows, lines):
    widths = [max(len(str(row[index])) for row in [header] + rows if row is not None) for index in range(len(header))]
    ruler = "  ".join("=" * width for width in widths)
    lines += [title, "", ruler]
    lines.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                           for index, (text, width) in enumerate(zip(header, widths))))
    lines.append(ruler)
    for row in rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        lines.append("  ".join(f"{str(text):<{width}}" if index == 0 else f"{str(text):>{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))
    lines += [ruler, ""]


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


# ----------------------------------------------------------------------------
# Repair buffers
# ----------------------------------------------------------------------------

def grouped(nets, buffers, key, title, lines):
    root = {net["net"]: net for net in nets}
    cells = collections.Counter()
    area = collections.Counter()
    power = collections.Counter()
    switching = collections.Counter()
    roots = collections.defaultdict(set)
    for buffer in buffers:
        group = root[buffer["root_net"]][key]
        index = (group, buffer["prefix"])
        cells[index] += 1
        area[index] += float(buffer["area_um2"])
        power[index] += float(buffer["power_w"])
        switching[index] += float(buffer["switching_w"])
        roots[index].add(buffer["root_net"])
        roots[(group, "")].add(buffer["root_net"])

    groups = sorted({group for group, _ in cells}, key=lambda group: -sum(
        power[index] for index in power if index[0] == group))
    rows = []
    for group in groups:
        prefixes = sorted((prefix for name, prefix in cells if name == group),
                          key=lambda prefix: -cells[(group, prefix)])
        for prefix in prefixes:
            index = (group, prefix)
            rows.append([group if prefix == prefixes[0] else "", prefix, len(roots[index]), cells[index],
                         f"{area[index]:.1f}", milliwatts(power[index]), milliwatts(switching[index])])
        if len(prefixes) > 1:
            indexes = [(group, prefix) for prefix in prefixes]
            rows.append(["", "all", len(roots[(group, "")]), sum(cells[index] for index in indexes),
                         f"{sum(area[index] for index in indexes):.1f}",
                         milliwatts(sum(power[index] for index in indexes)),
                         milliwatts(sum(switching[index] for index in indexes))])
        rows.append(None)
    rows.append(["total", "", len(nets), sum(cells.values()), f"{sum(area.values()):.1f}",
                 milliwatts(sum(power.values())), milliwatts(sum(switching.values()))])
    table(title, [key.capitalize(), "Prefix", "Root nets", "Cells", "Area um2", "Power mW", "Switching mW"],
          rows, lines)


def strength(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 0


def need(nets, lines):
    classes = collections.defaultdict(list)
    for net in nets:
        if int(net["sinks"]) > fanout_limit:
            label = f"more than {fanout_limit} sinks"
        elif float(net["span_um"]) > long_span:
            label = f"{fanout_limit} sinks or fewer, span over {long_span:.0f} um"
        else:
            label = f"{fanout_limit} sinks or fewer, span up to {long_span:.0f} um"
        classes[label].append(net)
    rows = []
    for label in sorted(classes):
        members = classes[label]
        loads = sorted(float(net["unbuffered_ff"]) for net in members)
        rows.append([label, len(members), sum(int(net["repair_buffers"]) for net in members),
                     f"{sum(float(net['area_um2']) for net in members):.1f}",
                     milliwatts(sum(float(net["power_w"]) for net in members)),
                     f"{loads[len(loads) // 2]:.1f}", f"{loads[-1]:.1f}"])
    table("Root nets by need of buffering (unbuffered load is sink pins and the wire of their half perimeter)",
          ["Root nets", "Nets", "Cells", "Area um2", "Power mW", "Median load fF", "Max load fF"], rows, lines)

    small = classes[f"{fanout_limit} sinks or fewer, span up to {long_span:.0f} um"]
    drivers = collections.Counter(net["driver_cell"] for net in small)
    rows = [[cell, count, sum(int(net["repair_buffers"]) for net in small if net["driver_cell"] == cell)]
            for cell, count in drivers.most_common(10)]
    table(f"Drivers of the root nets with {fanout_limit} sinks or fewer and span up to {long_span:.0f} um",
          ["Driver cell", "Nets", "Cells"], rows, lines)


def static(nets, lines):
    rows = []
    by_category = collections.defaultdict(list)
    for net in nets:
        if float(net["switching_w"]) == 0.0:
            by_category[net["category"]].append(net)
    for category, members in sorted(by_category.items(), key=lambda item: -len(item[1])):
        rows.append([category, len(members), sum(int(net["repair_buffers"]) for net in members),
                     f"{sum(float(net['area_um2']) for net in members):.1f}",
                     milliwatts(sum(float(net["power_w"]) for net in members))])
    members = [net for group in by_category.values() for net in group]
    rows += [None, ["total", len(members), sum(int(net["repair_buffers"]) for net in members),
                    f"{sum(float(net['area_um2']) for net in members):.1f}",
                    milliwatts(sum(float(net["power_w"]) for net in members))]]
    table("Root nets whose buffers do not switch in the workload", ["Category", "Nets", "Cells", "Area um2",
                                                                    "Power mW"], rows, lines)


def chains(nets, buffers, lines):
    links = collections.Counter(buffer["prefix"] for buffer in buffers if buffer["chain_link"] == "1")
    total = collections.Counter(buffer["prefix"] for buffer in buffers)
    rows = [[prefix, total[prefix], links[prefix]] for prefix in sorted(total, key=lambda prefix: -total[prefix])]
    rows += [None, ["total", sum(total.values()), sum(links.values())]]
    table("Repair buffers whose only load is another buffer", ["Prefix", "Cells", "Chain links"], rows, lines)

    deepest = sorted(nets, key=lambda net: -int(net["levels"]))[:10]
    rows = [[net["net"], net["driver_cell"], net["category"], net["sinks"], net["span_um"], net["repair_buffers"],
             net["levels"], net["chain_links"]] for net in deepest]
    table("Deepest buffer trees", ["Root net", "Driver cell", "Category", "Sinks", "Span um", "Cells", "Levels",
                                   "Chain links"], rows, lines)


def drivers(nets, lines):
    counts = collections.Counter()
    for net in nets:
        final, synthesized = net["driver_cell"], net["synthesized_cell"]
        if final == "port" or synthesized == "added":
            counts["port or added cell"] += 1
            continue
        # A scan twin is the synthesized flop's name with an s before its function.
        twin = final != synthesized and \
            re.sub(r"_\d+$", "", final) == re.sub(r"_\d+$", "", synthesized).replace("sg13g2_", "sg13g2_s", 1)
        if strength(final) > strength(synthesized):
            counts["scan twin, upsized" if twin else "upsized"] += 1
        elif twin:
            counts["scan twin, same strength"] += 1
        elif final != synthesized:
            counts["other master"] += 1
        else:
            counts["as synthesized"] += 1
    rows = [[label, count] for label, count in counts.most_common()]
    table("Root drivers against their synthesized master", ["Driver", "Nets"], rows, lines)


def top(nets, lines):
    ranked = sorted(nets, key=lambda net: -float(net["power_w"]))[:20]
    rows = [[net["net"], net["driver_cell"], net["category"], net["sinks"], net["span_um"], net["repair_buffers"],
             net["prefixes"], milliwatts(float(net["power_w"])), milliwatts(float(net["switching_w"]))]
            for net in ranked]
    table("Top 20 root nets by buffer power", ["Root net", "Driver cell", "Category", "Sinks", "Span um", "Cells",
                                                "Prefixes", "Power mW", "Switching mW"], rows, lines)


# ----------------------------------------------------------------------------
# Estimate against extraction
# ----------------------------------------------------------------------------

def percentile(values, fraction):
    values = sorted(values)
    return values[max(0, math.ceil(fraction * len(values)) - 1)]


def correlation(folder, buffers, lines):
    columns = ["net", "driver", "driver_cell", "loads", "span_um", "cap_ff", "wire_cap_ff", "slew_ns"]
    estimated = {row["net"]: row for row in read_table(os.path.join(folder, "nets_placement.tsv"), columns)}
    extracted = {row["net"]: row for row in read_table(os.path.join(folder, "nets_extracted.tsv"), columns)}
    if set(estimated) != set(extracted):
        differ = len(set(estimated) ^ set(extracted))
        raise SystemExit(f"ERROR: the two sessions timed different nets ({differ} differ)")
    repair = {buffer["buffer"] for buffer in buffers}

    joined = []
    for name, estimate in estimated.items():
        extract = extracted[name]
        driver = estimate["driver"].rsplit("/", 1)[0]
        cap_ratio = float(extract["cap_ff"]) / float(estimate["cap_ff"]) if float(estimate["cap_ff"]) > 0 else None
        slew_ratio = (float(extract["slew_ns"]) / float(estimate["slew_ns"])
                      if float(estimate["slew_ns"]) > 0 and float(extract["slew_ns"]) > 0 else None)
        joined.append({"net": name, "driver": estimate["driver"], "driver_cell": estimate["driver_cell"],
                       "repair": "yes" if driver in repair else "no", "loads": estimate["loads"],
                       "span_um": float(estimate["span_um"]),
                       "cap_estimated_ff": estimate["cap_ff"], "cap_extracted_ff": extract["cap_ff"],
                       "slew_estimated_ns": estimate["slew_ns"], "slew_extracted_ns": extract["slew_ns"],
                       "cap_ratio": cap_ratio, "slew_ratio": slew_ratio})

    output = os.path.join(folder, "nets_compared.tsv")
    with open(output, "w") as file:
        writer = csv.writer(file, delimiter="\t", lineterminator="\n")
        header = list(joined[0])
        writer.writerow(header)
        for row in joined:
            writer.writerow(["" if row[key] is None else
                             (f"{row[key]:.4f}" if isinstance(row[key], float) else row[key]) for key in header])

    for quantity in ("cap", "slew"):
        rows = []
        for repair_label in ("all", "no", "yes"):
            for label, low, high in [("all", 0.0, math.inf)] + span_bins:
                ratios = [row[f"{quantity}_ratio"] for row in joined
                          if row[f"{quantity}_ratio"] is not None and low <= row["span_um"] < high
                          and repair_label in ("all", row["repair"])]
                if not ratios:
                    continue
                rows.append([{"all": "all", "no": "other", "yes": "repair buffer"}[repair_label], label, len(ratios)]
                            + [f"{percentile(ratios, fraction):.3f}" for _, fraction in percentiles])
            rows.append(None)
        rows.pop()
        skipped = sum(1 for row in joined if row[f"{quantity}_ratio"] is None)
        name = "total capacitance" if quantity == "cap" else "worst load slew"
        table(f"Extracted over estimated {name}, slow corner ({skipped} nets without a value left out)",
              ["Driver", "Half perimeter", "Nets"] + [label for label, _ in percentiles], rows, lines)

    rows = []
    for threshold in slew_thresholds:
        rows.append([f"{threshold:g}", sum(float(row["slew_extracted_ns"]) > threshold for row in joined),
                     sum(float(row["slew_estimated_ns"]) > threshold for row in joined),
                     sum(float(row["slew_extracted_ns"]) > threshold and row["repair"] == "yes" for row in joined)])
    table("Nets whose worst load slew exceeds each limit, slow corner",
          ["Slew ns", "Extracted", "Estimated", "Extracted, repair-driven"], rows, lines)

    for source in ("extracted", "placement"):
        path = os.path.join(folder, f"nets_{source}_violations.tsv")
        if not os.path.exists(path):
            raise SystemExit(f"ERROR: {path} does not exist")
        with open(path) as file:
            violations = list(csv.DictReader(file, delimiter="\t"))
        label = "extracted" if source == "extracted" else "estimated"
        for check in ("capacitance", "slew"):
            found = [row for row in violations if row["check"] == check]
            lines.append(f"Liberty max {check} violations, {label}: {len(found)}")
            for row in found[:10]:
                lines.append(f"  {row['pin']}  limit {row['limit']}  value {row['value']}  slack {row['slack']}")
    lines.append("")
    return output


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: repair_report.py FOLDER")
    folder = sys.argv[1]
    nets = read_table(os.path.join(folder, "repair_nets.tsv"),
                      ["net", "driver", "driver_cell", "synthesized_cell", "unit", "category", "sinks", "span_um",
                       "unbuffered_ff", "repair_buffers", "prefixes", "levels", "chain_links", "area_um2", "power_w",
                       "switching_w"])
    buffers = read_table(os.path.join(folder, "repair_buffers.tsv"),
                         ["buffer", "prefix", "stage", "cell", "level", "chain_link", "area_um2", "power_w",
                          "switching_w", "root_net"])
    known = {net["net"] for net in nets}
    strays = [buffer["buffer"] for buffer in buffers if buffer["root_net"] not in known]
    if strays:
        raise SystemExit(f"ERROR: {len(strays)} buffers name a root net that the net table lacks, "
                         f"such as {strays[:5]}")

    lines = []
    grouped(nets, buffers, "category", "Repair buffers by category and prefix", lines)
    grouped(nets, buffers, "unit", "Repair buffers by unit of the root driver and prefix", lines)
    top(nets, lines)
    need(nets, lines)
    static(nets, lines)
    chains(nets, buffers, lines)
    drivers(nets, lines)
    compared = correlation(folder, buffers, lines)

    report = os.path.join(folder, "repair_report.txt")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Wrote {report} and {compared}.")


if __name__ == "__main__":
    main()
