import re
import sys
from pathlib import Path

source, target, pin, related, delay_ps = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])
text = Path(source).read_text()


def group_end(start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


# time unit of the view
unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    sys.exit(f"{source}: no time_unit of 1ps or 1ns")
step = delay_ps if unit.group(1) == "ps" else delay_ps / 1000

# the pin's edge arc from the related pin
match = re.search(rf'pin\("{re.escape(pin)}"\)\s*\{{', text)
if not match:
    sys.exit(f"{source}: no pin {pin}")
pin_end = group_end(match.end() - 1)
arc = None
for timing in re.finditer(r"timing\(\)\s*\{", text[match.end():pin_end]):
    start = match.end() + timing.start()
    end = group_end(match.end() + timing.end() - 1)
    body = text[start:end]
    if re.search(rf'related_pin\s*:\s*"{re.escape(related)}"', body) and re.search(r"timing_type\s*:\s*(rising|falling)_edge", body):
        arc = (start, end)
        break
if not arc:
    sys.exit(f"{source}: no edge arc from {related} to {pin}")

# every delay value of the arc, slews unchanged
start, end = arc
body = text[start:end]
tables = 0


def slower(table):
    global tables
    tables += 1
    values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + step:.5f}", table.group(2))
    return table.group(1) + values + table.group(3)


body = re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\()([^)]*)(\))', slower, body)
if tables != 2:
    sys.exit(f"{source}: the arc from {related} to {pin} has {tables} delay tables, not 2")
Path(target).write_text(text[:start] + body + text[end:])
print(f"{target}: {related} to {pin} slowed by {delay_ps:g} ps")
