# ============================================================================
# shift_group_activity.py
# Shift activity split by the group that pulses
# ============================================================================

import sys

source, phase_name, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
groups = 4

# The bench changes its inputs only at the start of a test-clock period, and
# the zero-delay netlist switches at that period's edges, so every change
# belongs to the group whose phase the bench holds in that period. Each
# group's file keeps the changes of its own periods. A change there flips the
# value that the file last gave, so that every toggle is counted even where
# the changes of other periods are left out.

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

vcd = open(source)
header = []
phase_code = None
scope = []
for line in vcd:
    header.append(line)
    words = line.split()
    if words[:1] == ["$scope"]:
        scope.append(words[2])
    elif words[:1] == ["$upscope"]:
        scope.pop()
    elif words[:1] == ["$var"] and ".".join(scope + [words[4]]) == phase_name:
        phase_code = words[3]
    elif words[:1] == ["$enddefinitions"]:
        break
if phase_code is None:
    sys.exit(f"{source} has no signal {phase_name}")

outputs = [open(f"{prefix}{group}.vcd", "w") for group in range(groups)]
for output in outputs:
    output.writelines(header)

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

real = {}
given = [{} for group in range(groups)]
widths = {}
phase = None
first = True
toggles = [0] * groups


def value_of(text):
    return int(text, 2) if text not in ("x", "z") else 0


def flush(time, changes):
    global phase, first
    for code, text in changes:
        if code == phase_code:
            phase = value_of(text)
    if first:
        for output in outputs:
            output.write(f"#{time}\n")
            for code, text in changes:
                output.write(f"b{text} {code}\n" if code in widths else f"{text}{code}\n")
        for code, text in changes:
            real[code] = value_of(text)
            for group in range(groups):
                given[group][code] = real[code]
        first = False
        return
    if phase is None or not 0 <= phase < groups:
        sys.exit(f"{phase_name} is {phase} at {time}")
    lines = []
    for code, text in changes:
        new = value_of(text)
        old = real.get(code, 0)
        real[code] = new
        if code == phase_code or new == old:
            continue
        flipped = given[phase].get(code, 0) ^ old ^ new
        given[phase][code] = flipped
        toggles[phase] += bin(old ^ new).count("1")
        lines.append(f"b{flipped:b} {code}\n" if code in widths else f"{flipped}{code}\n")
    for group, output in enumerate(outputs):
        if group == phase and lines:
            output.write(f"#{time}\n")
            output.writelines(lines)


time = None
changes = []
last = None
for line in vcd:
    line = line.strip()
    if not line or line.startswith("$"):
        continue
    if line.startswith("#"):
        if time is not None:
            flush(time, changes)
        time = int(line[1:])
        last = time
        changes = []
    elif line[0] in "bB":
        text, code = line[1:].split()
        widths[code] = len(text)
        changes.append((code, text))
    elif line[0] in "01xz":
        changes.append((line[1:], line[0]))
    else:
        sys.exit(f"unread line in {source}: {line}")
if time is None:
    sys.exit(f"{source} has no value changes")
flush(time, changes)

# Every file ends at the window's end, so each averages over the same time.
for output in outputs:
    output.write(f"#{last}\n")
    output.close()
for group in range(groups):
    print(f"Group {group}: {toggles[group]} toggles in {prefix}{group}.vcd")
