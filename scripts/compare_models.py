# ============================================================================
# compare_models.py
# Largest changes between two timing models of the block
# ============================================================================

import re
import statistics
import sys

table_kinds = "cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint"
pattern = re.compile(r'pin\s*\(\s*"?([^")]+)"?\s*\)|related_pin\s*:\s*"?([^";]+)"?\s*;'
                     r'|timing_type\s*:\s*"?([^";]+)"?\s*;|(' + table_kinds + r')\s*\(|values\s*\(([^;]*)\)\s*;')


def read_tables(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"ERROR: {error}")
    tables = {}
    pin = related = timing_type = table = None
    for match in pattern.finditer(text):
        if match.group(1):
            pin, related, timing_type = match.group(1), None, None
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            timing_type = match.group(3)
        elif match.group(4):
            table = match.group(4)
        elif table:
            values = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", match.group(5))]
            tables[(pin, related, timing_type, table)] = values
            table = None
    return tables


if len(sys.argv) != 3:
    raise SystemExit("usage: compare_models.py OLD.lib NEW.lib")
old, new = (read_tables(path) for path in sys.argv[1:])
if not old or not new:
    raise SystemExit("ERROR: a model holds no timing table")
if set(old) != set(new):
    raise SystemExit(f"ERROR: the models differ in {len(set(old) ^ set(new))} timing tables")

changes = []
for key, values in old.items():
    if len(values) != len(new[key]):
        raise SystemExit(f"ERROR: table {key} changed its size")
    changes.append((max(abs(a - b) for a, b in zip(values, new[key])), key))
changes.sort(reverse=True)
print(f"{len(changes)} tables, median change {statistics.median(change for change, _ in changes):.3f} ns")
for change, (pin, related, timing_type, table) in changes[:10]:
    print(f"{change:7.3f} ns  {pin} from {related} {timing_type} {table}")
