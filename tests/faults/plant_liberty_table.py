#!/usr/bin/env python3
# ===========================================================================
# plant_liberty_table.py   One table of a block model arc made later
# ===========================================================================

import re
import sys


def fail(message):
    sys.exit(f"plant_liberty_table: {message}")


# Only the named table of the pin's timing group with the given related pin
# and timing type grows by the delta, in the library's time unit. The other
# tables of the group stay as they are.
def shift_table(text, pin, related, timing_type, table, delta):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"pin {pin} not found")
    end = text.find("pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]
    groups = [match for match in re.finditer(r"timing\(\) \{(.*?)\n      \}", block, re.S)
              if f'related_pin : "{related}";' in match.group(1)
              and f"timing_type : {timing_type};" in match.group(1)]
    if len(groups) != 1:
        fail(f"{len(groups)} {timing_type} groups of {pin} related to {related}, expected one")
    group = groups[0]

    tables = list(re.finditer(rf"\b{table}\(\w+\) \{{[^}}]*\}}", group.group(0)))
    if len(tables) != 1:
        fail(f"{len(tables)} {table} tables in the {timing_type} group of {pin}, expected one")
    found = tables[0]

    def later(match):
        values = [float(value) + delta for value in match.group(1).split(",")]
        return 'values("' + ",".join(f"{value:.5f}" for value in values) + '")'

    changed, count = re.subn(r'values\("([^"]*)"\)', later, found.group(0))
    if count != 1:
        fail(f"{count} value lists in the {table} table of {pin}, expected one")
    inner = group.group(0)
    inner = inner[:found.start()] + changed + inner[found.end():]
    block = block[:group.start()] + inner + block[group.end():]
    return text[:start] + block + text[end:]


def main():
    if len(sys.argv) != 8:
        fail("usage: plant_liberty_table.py IN.lib OUT.lib PIN RELATED_PIN TIMING_TYPE TABLE DELTA")
    source, output, pin, related, timing_type, table, delta = sys.argv[1:]
    text = shift_table(open(source).read(), pin, related, timing_type, table, float(delta))
    with open(output, "w") as handle:
        handle.write(text)
    print(f"{pin} {timing_type} {table} to {related}: moved by {float(delta):+g}, written to {output}")


if __name__ == "__main__":
    main()
