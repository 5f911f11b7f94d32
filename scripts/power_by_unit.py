# ============================================================================
# power_by_unit.py
# Sign-off power by unit and cell kind
# ============================================================================

import collections
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells_by_unit
from repair_report import milliwatts, table

power_columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
kind_columns = ["instance", "master", "kind", "stage", "change"]
quantities = ["internal_w", "switching_w", "leakage_w", "total_w"]

# Kind, matrix heading
kinds = [("synthesized logic", "Logic"), ("synthesized flops", "Flops"), ("macros", "Macros"),
         ("clock tree", "Clock"), ("electrical repair", "Electrical"), ("hold repair", "Hold"),
         ("setup repair", "Setup"), ("port buffers", "Ports"), ("tie cells", "Tie"),
         ("antenna diodes", "Diodes"), ("fill", "Fill"), ("tap and endcap", "Tap")]
added_kinds = {"clock tree", "electrical repair", "hold repair", "setup repair", "port buffers", "tie cells",
               "antenna diodes"}
physical_kinds = {"fill", "tap and endcap"}
changes = {"as synthesized", "resized", "scan swap"}
no_unit = "none (fill)"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def read_rows(path, columns, check):
    if not os.path.exists(path):
        raise SystemExit(f"ERROR: {path} does not exist")
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != columns:
            raise SystemExit(f"ERROR: {path} starts with {header}, not {columns}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            problem = check(fields) if len(fields) == len(columns) and fields[0] else "wrong field count"
            if problem:
                raise SystemExit(f"ERROR: {path} line {number}: {problem}: {line.rstrip()[:100]!r}")
            if fields[0] in rows:
                raise SystemExit(f"ERROR: {path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = fields
    if not rows:
        raise SystemExit(f"ERROR: {path} holds no rows")
    return rows


def check_power(fields):
    try:
        values = [float(field) for field in fields[2:]]
    except ValueError:
        return "not a number"
    if not all(math.isfinite(value) for value in values):
        return "not a finite number"
    return ""


def check_kind(fields):
    _, _, kind, _, change = fields
    known = kind in ("synthesized", "macro") or kind in added_kinds or kind in physical_kinds
    if not known and not kind.startswith("unclassified "):
        return f"unknown kind {kind!r}"
    if (kind == "synthesized") != (change in changes) or (kind != "synthesized" and change):
        return f"change {change!r} does not fit kind {kind!r}"
    return ""


def first(names, count=5):
    return ", ".join(sorted(names)[:count])


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Named synthesized cells and macros seed the units, which spread to the
# cells that feed them. A cell that drives no load, such as an antenna diode,
# takes the majority unit of the other loads on its nets, or failing those
# the unit of their driver.
def assign_units(netlist, masters, kind_rows):
    named = {}
    for name, _, _ in netlist.cells:
        if kind_rows[name][2] in ("synthesized", "macro"):
            unit = cells_by_unit.named_unit(name, None)
            if unit is not None:
                named[name] = unit
    units, unreached = cells_by_unit.propagate(netlist, masters, named)

    drivers = {}
    loads = collections.defaultdict(list)
    inputs = {}
    for name, master, connections in netlist.cells:
        inputs[name] = []
        for pin, nets in connections.items():
            for net in nets:
                if pin in masters[master].outputs:
                    drivers[net] = name
                else:
                    loads[net].append(name)
                    inputs[name].append(net)
    ending = {}
    for name in unreached:
        votes = collections.Counter(units[load] for net in inputs[name] for load in loads[net]
                                    if load != name and load in units)
        if not votes:
            votes.update(units[drivers[net]] for net in inputs[name] if drivers.get(net) in units)
        if not votes:
            votes[cells_by_unit.glue] += 1
        best = max(votes.values())
        ending[name] = min(unit for unit, count in votes.items() if count == best)
    units.update(ending)
    return units, len(named), len(ending)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: power_by_unit.py NETLIST INSTANCE_POWER INSTANCE_KINDS")
    netlist_path, power_path, kinds_path = sys.argv[1:]
    for path in (netlist_path, power_path, kinds_path):
        if not os.path.exists(path):
            raise SystemExit(f"ERROR: {path} does not exist")

    power = read_rows(power_path, power_columns, check_power)
    kind_rows = read_rows(kinds_path, kind_columns, check_kind)
    masters = cells_by_unit.read_masters()
    netlist = cells_by_unit.Netlist(netlist_path)
    cells = {name: master for name, master, _ in netlist.cells}

    # Same instances in the three files
    def require(names, label, source, target):
        if names:
            raise SystemExit(f"ERROR: {len(names)} {label} of {source} are missing from {target}, "
                             f"such as {first(names)}")

    require([name for name in power if name not in kind_rows], "instances", power_path, kinds_path)
    require([name for name in kind_rows if name not in power], "instances", kinds_path, power_path)
    require([name for name in power if name not in cells and kind_rows[name][2] not in physical_kinds],
            "instances", power_path, netlist_path)
    require([name for name in cells if name not in power], "cells", netlist_path, power_path)
    differ = [name for name, row in power.items()
              if row[1] != kind_rows[name][1] or row[1] != cells.get(name, row[1])]
    if differ:
        raise SystemExit(f"ERROR: {len(differ)} instances have other masters in the three files, "
                         f"such as {first(differ)}")

    units, named, ending = assign_units(netlist, masters, kind_rows)

    # Power by unit and kind
    values = collections.defaultdict(lambda: [[] for _ in quantities])
    for name, row in power.items():
        kind = kind_rows[name][2]
        if kind == "synthesized":
            kind = "synthesized flops" if masters[row[1]].flop else "synthesized logic"
        elif kind == "macro":
            kind = "macros"
        unit = no_unit if kind in physical_kinds else cells_by_unit.display_unit(units[name])
        for index, value in enumerate(row[2:]):
            values[(unit, kind)][index].append(float(value))

    def totals(keys):
        sums = [math.fsum(math.fsum(values[key][index]) for key in keys) for index in range(len(quantities))]
        return sums, sum(len(values[key][0]) for key in keys)

    grand = [math.fsum(float(row[2 + index]) for row in power.values()) for index in range(len(quantities))]
    if not math.isclose(math.fsum(grand[:3]), grand[3], rel_tol=1e-6):
        raise SystemExit(f"ERROR: in {power_path} internal, switching and leakage power add up to "
                         f"{math.fsum(grand[:3]):.6e} W, the total column to {grand[3]:.6e} W")

    kind_order = [kind for kind, _ in kinds]
    kind_order[-2:-2] = sorted({kind for _, kind in values if kind not in kind_order})
    unit_names = {unit for unit, _ in values}
    unit_order = sorted(unit_names - {cells_by_unit.glue, no_unit},
                        key=lambda unit: -totals([key for key in values if key[0] == unit])[0][3])
    unit_order += [unit for unit in (cells_by_unit.glue, no_unit) if unit in unit_names]
    present = [kind for kind in kind_order if any(key[1] == kind for key in values)]
    headings = dict(kinds)

    def power_row(label, keys):
        sums, count = totals(keys)
        share = 100 * sums[3] / grand[3] if grand[3] else 0.0
        return [label, f"{count:,}"] + [milliwatts(value) for value in sums] + [f"{share:.1f}"], sums, count

    lines = [f"Sign-off power of {power_path}",
             f"Netlist {netlist_path}, kinds {kinds_path}",
             f"{len(power):,} instances, {len(cells):,} of them in the netlist. {named:,} named cells seed the units, "
             f"{ending:,} cells that drive no load take the unit of the other loads on their nets, and the rest take "
             f"the unit of their loads.", ""]
    header = ["Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"]
    checks = []
    for title, first_heading, groups in (
            ("Power by unit", "Unit", [(unit, [key for key in values if key[0] == unit]) for unit in unit_order]),
            ("Power by cell kind", "Kind", [(kind, [key for key in values if key[1] == kind]) for kind in present])):
        rows = []
        parts = []
        for label, keys in groups:
            row, sums, count = power_row(label, keys)
            rows.append(row)
            parts.append((sums, count))
        row, _, _ = power_row("total", list(values))
        rows += [None, row]
        table(title, [first_heading] + header, rows, lines)
        checks.append((title, [math.fsum(sums[index] for sums, _ in parts) for index in range(len(quantities))],
                       sum(count for _, count in parts)))

    rows = []
    matrix = []
    matrix_count = 0
    for unit in unit_order:
        sums = [totals([(unit, kind)])[0][3] if (unit, kind) in values else 0.0 for kind in present]
        matrix.extend(sums)
        matrix_count += sum(totals([(unit, kind)])[1] for kind in present if (unit, kind) in values)
        rows.append([unit] + [f"{value * 1e3:.3f}" if (unit, kind) in values else "-"
                              for value, kind in zip(sums, present)]
                    + [f"{math.fsum(sums) * 1e3:.3f}"])
    rows += [None, ["total"] + [f"{totals([key for key in values if key[1] == kind])[0][3] * 1e3:.3f}"
                                for kind in present] + [f"{grand[3] * 1e3:.3f}"]]
    table("Total power by unit and cell kind (mW)", ["Unit"] + [headings.get(kind, kind) for kind in present]
          + ["Total"], rows, lines)
    checks.append(("Unit and kind matrix", [math.nan, math.nan, math.nan, math.fsum(matrix)], matrix_count))

    # Tables against the instance list
    for title, sums, count in checks:
        if count != len(power):
            raise SystemExit(f"ERROR: {title} counts {count} instances, {power_path} lists {len(power)}")
        for quantity, value, expected in zip(quantities, sums, grand):
            if not math.isnan(value) and not math.isclose(value, expected, rel_tol=1e-12, abs_tol=1e-18):
                raise SystemExit(f"ERROR: {title} adds up to {value:.9e} W of {quantity}, "
                                 f"{power_path} to {expected:.9e} W")
    print("\n".join(lines))
    print(f"The three tables add up to the {len(power):,} instances of {power_path}: "
          f"{grand[3] * 1e3:.4f} mW in total.")


if __name__ == "__main__":
    main()
