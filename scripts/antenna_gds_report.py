# ============================================================================
# antenna_gds_report.py
# Verdict of scripts/antenna_gds.sh from the deck's report and log
# ============================================================================
#
#   python antenna_gds_report.py REPORT.lyrdb DECK.log [MARKERS.txt]
#
# Prints each rule with markers, the first markers' places (um) and the
# ratio each judged, and fails on any marker, on a missing or unreadable
# report, and on a log that does not reach the deck's last rule. MARKERS.txt
# receives every marker as "rule x y ratio" once the report has been read,
# for the flow's antenna stage.

import sys

import klayout.db  # noqa: F401 (binds the geometry types that report values return)
import klayout.rdb as rdb


# The cumulative ratio that each rule of the deck judges
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO = {}
for layer, total in zip(LAYERS, SUMS):
    RATIO[f"Ant.b_{layer}"] = RATIO[f"Ant.e_{layer}"] = total
for via, total in zip(VIAS, VIA_SUMS):
    RATIO[f"Ant.d_{via}"] = RATIO[f"Ant.f_{via}"] = total


def fail(message):
    print(f"ANTENNA GDS FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: antenna_gds_report.py REPORT.lyrdb DECK.log [MARKERS.txt]")
    report, log = sys.argv[1:3]
    listing = sys.argv[3] if len(sys.argv) == 4 else None
    try:
        with open(log, encoding="utf-8", errors="replace") as file:
            text = file.read()
    except OSError as error:
        fail(f"no log: {error}")
    # The deck logs each rule as it starts; Ant.i is its last.
    for line in ("Executing rules Ant.b and Ant.e", "Executing rule Ant.i"):
        if line not in text:
            fail(f"the log lacks '{line}': the deck did not run to its end")
    for line in text.splitlines():
        if "ERROR" in line or "Error" in line:
            fail(f"the log reports an error: {line.strip()}")

    database = rdb.ReportDatabase("antenna")
    try:
        database.load(report)
    except Exception as error:  # KLayout raises its own types
        fail(f"the report {report} cannot be read: {error}")

    counts = {}
    places = {}
    rows = []
    for item in database.each_item():
        name = database.category_by_id(item.category_id()).path()
        counts[name] = counts.get(name, 0) + 1
        # The deck writes each gate's ratios as named values; the one that
        # the rule judged is the cumulative sum up to its layer.
        centre = None
        ratios = {}
        for value in item.each_value():
            if value.is_polygon() or value.is_box():
                box = value.polygon().bbox() if value.is_polygon() else value.box()
                centre = box.center()
            elif value.is_float():
                ratios[database.tag_name(value.tag_id)] = value.float()
        if centre is None:
            fail(f"a marker of {name} has no shape")
        judged = RATIO.get(name.strip("'"), "")
        ratio = ratios.get(judged, float("nan"))
        rows.append(f"{name.strip(chr(39))} {centre.x:.3f} {centre.y:.3f} {ratio:.1f}")
        if len(places.get(name, [])) < 10:
            figure = f", {judged} {ratio:.1f}" if judged in ratios else ""
            places.setdefault(name, []).append(f"gate at ({centre.x:.3f}, {centre.y:.3f}){figure}")

    categories = sum(1 for _ in database.each_category())
    if categories == 0:
        fail(f"the report {report} holds no rule")
    if listing:
        with open(listing, "w", encoding="utf-8") as file:
            file.write("".join(row + "\n" for row in rows))
    markers = sum(counts.values())
    for name in sorted(counts):
        print(f"{name}: {counts[name]} markers")
        for place in places[name]:
            print(f"  {place}")
    print(f"{categories} rules read, {markers} markers")
    if markers:
        fail(f"{markers} markers")
    print("ANTENNA GDS PASS: no marker")


if __name__ == "__main__":
    main()
