#!/usr/bin/env python3
# ===========================================================================
# plant_liberty_table.py   One table of a block model arc made later
# ===========================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from plant_liberty_arc import PlantError, shift_values, timing_group  # noqa: E402


# Only the named table of the pin's timing group with the given related pin
# and timing type grows by the delta, in the library's time unit. The other
# tables of the group stay as they are.
def shift_table(text, pin, related, timing_type, table, delta):
    start, end, block, group = timing_group(text, pin, related, timing_type)
    tables = list(re.finditer(rf"\b{table}\(\w+\) \{{[^}}]*\}}", group.group(0)))
    if len(tables) != 1:
        raise PlantError(f"{len(tables)} {table} tables in the {timing_type} group of {pin}, expected one")
    found = tables[0]

    changed, count = shift_values(found.group(0), delta)
    if count != 1:
        raise PlantError(f"{count} value lists in the {table} table of {pin}, expected one")
    inner = group.group(0)
    inner = inner[:found.start()] + changed + inner[found.end():]
    block = block[:group.start()] + inner + block[group.end():]
    return text[:start] + block + text[end:]


def main():
    if len(sys.argv) != 8:
        sys.exit("plant_liberty_table: usage: plant_liberty_table.py IN.lib OUT.lib PIN RELATED_PIN TIMING_TYPE TABLE DELTA")
    source, output, pin, related, timing_type, table, delta = sys.argv[1:]
    try:
        text = shift_table(open(source).read(), pin, related, timing_type, table, float(delta))
    except PlantError as error:
        sys.exit(f"plant_liberty_table: {error}")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"{pin} {timing_type} {table} to {related}: moved by {float(delta):+g}, written to {output}")


if __name__ == "__main__":
    main()
