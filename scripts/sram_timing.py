# ============================================================================
# sram_timing.py
# SRAM input constraints, read delay and macro clock lead
# ============================================================================

import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

sram_lib = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
cell_lib = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
corners = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ":  ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m55C", "fast_1p32V_m40C"),
}
register = "sg13g2_sdfrbpq_1"

# Slews and loads at which the tables are read; every figure is the worst
# over these ranges
data_slews = (0.10, 0.30)
clock_slews = (0.10, 0.30)
loads = (0.005, 0.020)
samples = 5

# Constraints and clock tree
period = 8.333
setup_uncertainty = 0.25
hold_uncertainty = 0.05
derate = 0.05

# The macro and register clock branches part at the group clock mux, and
# the 5% derates on the parted branches are charged to every path between
# them. Registers lie within the spread of run F11 around their mean
# arrival, against which the flow sets the macro lead. The lead is clock
# tree delay, so at the fast corner it is the slow corner's lead times the
# ratio that run F11's macros show.
clock_derate_cost = {"slow": 0.10, "fast": 0.04}
register_early = {"slow": 0.39, "fast": 0.15}
register_late = {"slow": 0.35, "fast": 0.13}
lead_ratio = {"slow": 1.0, "fast": 0.38}

# The capture register is placed beside the macro, and its wire is taken as
# zero for hold.
read_wire = 0.20

inputs = ["A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN",
          "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]


def span(bounds):
    low, high = bounds
    return [low + (high - low) * step / (samples - 1) for step in range(samples)]


def constraint(library, cell, pin, kind, related):
    """Worst setup or hold of a pin over the slew ranges, or None without an arc."""
    arcs = liberty.timings(cell, pin, kind, related)
    if not arcs:
        return None
    worst = None
    for arc in arcs:
        for table_group in arc.groups:
            if table_group.kind not in ("rise_constraint", "fall_constraint"):
                continue
            table = liberty.Table(library, table_group)
            for clock_slew, data_slew in itertools.product(span(clock_slews), span(data_slews)):
                value = table(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
                worst = value if worst is None else max(worst, value)
    return worst


def delay(library, cell, pin, related, when=None):
    """Least and greatest clock-to-output delay over the clock slews and loads."""
    values = []
    for arc in liberty.timings(cell, pin, "rising_edge", related):
        if when is not None and arc.get("when") not in (None, when):
            continue
        for table_group in arc.groups:
            if table_group.kind not in ("cell_rise", "cell_fall"):
                continue
            table = liberty.Table(library, table_group)
            for clock_slew, load in itertools.product(span(clock_slews), span(loads)):
                values.append(table(input_net_transition=clock_slew, total_output_net_capacitance=load))
    if not values:
        raise SystemExit(f"ERROR: no clock-to-output arc on {pin}")
    return min(values), max(values)


def find_cell(library, name, path):
    found = liberty.cells(library)
    if name not in found:
        raise SystemExit(f"ERROR: {path} has no cell {name}")
    return found[name]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

setup = {}
hold = {}
read = {}
for corner, (sram_corner, _) in corners.items():
    for macro in macros:
        path = os.path.join(sram_lib, f"{macro}_{sram_corner}.lib")
        library = liberty.read(path)
        cell = find_cell(library, macro, path)
        for pin in inputs:
            related = "A_BIST_CLK" if pin.startswith("A_BIST") else "A_CLK"
            setup[corner, macro, pin] = constraint(library, cell, pin, "setup_rising", related)
            hold[corner, macro, pin] = constraint(library, cell, pin, "hold_rising", related)
            if (setup[corner, macro, pin] is None) != (hold[corner, macro, pin] is None):
                raise SystemExit(f"ERROR: {macro} {pin} has setup or hold but not both at {corner}")
        read[corner, macro] = delay(library, cell, "A_DOUT", "A_CLK")

flop = {}
for corner, (_, cell_corner) in corners.items():
    path = os.path.join(cell_lib, f"sg13g2_stdcell_{cell_corner}.lib")
    library = liberty.read(path)
    cell = find_cell(library, register, path)
    flop[corner] = {
        "setup": constraint(library, cell, "D", "setup_rising", "CLK"),
        "hold": constraint(library, cell, "D", "hold_rising", "CLK"),
        "clock_to_q": delay(library, cell, "Q", "CLK"),
    }
    if flop[corner]["setup"] is None or flop[corner]["hold"] is None:
        raise SystemExit(f"ERROR: {register} has no D constraint at {corner}")


def worst(values):
    present = [value for value in values if value is not None]
    return max(present) if present else None


def cell_text(value):
    return "--" if value is None else f"{value:.2f}"


print(f"Worst over data slew {data_slews[0]}-{data_slews[1]} ns, clock slew "
      f"{clock_slews[0]}-{clock_slews[1]} ns, load {loads[0]}-{loads[1]} pF\n")

print("Macro inputs, worst of both macros (ns)")
print(f"{'Pin':<14}" + "".join(f"{corner + ' setup':>12}{corner + ' hold':>12}" for corner in corners))
for pin in inputs:
    row = f"{pin:<14}"
    for corner in corners:
        row += f"{cell_text(worst(setup[corner, macro, pin] for macro in macros)):>12}"
        row += f"{cell_text(worst(hold[corner, macro, pin] for macro in macros)):>12}"
    print(row)

print("\nClock to A_DOUT (ns)")
for corner in corners:
    print(f"{corner:<6}" + "".join(f"{macro[14:20]:>10} {read[corner, macro][0]:.2f} to {read[corner, macro][1]:.2f}"
                                   for macro in macros))

print(f"\n{register} (ns)")
print(f"{'Corner':<8}{'CLK to Q':>16}{'D setup':>10}{'D hold':>10}")
for corner in corners:
    low, high = flop[corner]["clock_to_q"]
    print(f"{corner:<8}{low:>9.2f} to {high:.2f}{flop[corner]['setup']:>10.2f}{flop[corner]['hold']:>10.2f}")

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------

# The lead is counted from the macro clock pin to the registers' mean
# arrival. A register that drives a macro pin directly gives the shortest
# input path, its own clock-to-Q delay.
control = ["A_ADDR", "A_DIN", "A_BM", "A_MEN", "A_WEN", "A_REN"]
bist = ["A_BIST_ADDR", "A_BIST_DIN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]
macro_hold = {corner: worst(hold[corner, macro, pin] for macro in macros for pin in control + bist)
              for corner in ("slow", "fast")}
macro_setup = worst(setup["slow", macro, pin] for macro in macros for pin in control + bist)
read_slow = max(read["slow", macro][1] for macro in macros)

bounds = []
lower_read = ((1 + derate) * (read_slow + read_wire) + flop["slow"]["setup"]
              + clock_derate_cost["slow"] + register_early["slow"] - (period - setup_uncertainty))
bounds.append(("lower", "read path setup", "slow", lower_read))
for corner in ("slow", "fast"):
    value = (macro_hold[corner] + hold_uncertainty + clock_derate_cost[corner] + register_early[corner]
             - (1 - derate) * flop[corner]["clock_to_q"][0])
    bounds.append(("lower", "input hold", corner, value))
for corner in ("slow", "fast"):
    value = ((1 - derate) * min(read[corner, macro][0] for macro in macros)
             - flop[corner]["hold"] - hold_uncertainty - clock_derate_cost[corner] - register_late[corner])
    bounds.append(("upper", "read path hold", corner, value))

print("\nMacro clock lead against the registers' mean arrival (ns), at its corner and as the slow lead")
for side, name, corner, value in bounds:
    print(f"{side:<6} {name + ', ' + corner:<24} {value:6.2f} {value / lead_ratio[corner]:6.2f}")
lower = max(value / lead_ratio[corner] for side, _, corner, value in bounds if side == "lower")
upper = min(value / lead_ratio[corner] for side, _, corner, value in bounds if side == "upper")
print(f"window {lower:.2f} to {upper:.2f} at the slow corner")

if lower > upper:
    print("ERROR: no lead meets every bound")
    sys.exit(1)

# Input paths must fit in the cycle that the lead takes from them.
settings = open("flow/settings_route.tcl").read()
flow_lead = float(re.search(r"set macro_clock_early\s+([\d.]+)", settings).group(1))
place = "inside" if lower <= flow_lead <= upper else "outside"
print(f"flow setting macro_clock_early {flow_lead:.2f} ns, {place} the window")
for lead in (flow_lead, lower, upper):
    budget = (period - setup_uncertainty - clock_derate_cost["slow"] - register_late["slow"]
              - macro_setup - lead) / (1 + derate)
    print(f"lead {lead:.2f}: input paths from register clock to macro pin at most {budget:.2f} at slow")
