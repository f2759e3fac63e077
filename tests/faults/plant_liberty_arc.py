#!/usr/bin/env python3
# ===========================================================================
# plant_liberty_arc.py   One block model arc made later
# ===========================================================================

import re
import sys


class PlantError(Exception):
    pass


# The pin's block and, inside it, its one timing group with the given
# related pin and timing type
def timing_group(text, pin, related, timing_type):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise PlantError(f"pin {pin} not found")
    end = text.find("pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]
    groups = [match for match in re.finditer(r"timing\(\) \{(.*?)\n      \}", block, re.S)
              if f'related_pin : "{related}";' in match.group(1)
              and f"timing_type : {timing_type};" in match.group(1)]
    if len(groups) != 1:
        raise PlantError(f"{len(groups)} {timing_type} groups of {pin} related to {related}, expected one")
    return start, end, block, groups[0]


# Every value list in the text grows by the delta
def shift_values(text, delta):
    def later(match):
        values = [float(value) + delta for value in match.group(1).split(",")]
        return 'values("' + ",".join(f"{value:.5f}" for value in values) + '")'

    return re.subn(r'values\("([^"]*)"\)', later, text)


# Every value of the pin's timing group with the given related pin and
# timing type grows by the delta, in the library's time unit.
def shift_arc(text, pin, related, timing_type, delta):
    start, end, block, group = timing_group(text, pin, related, timing_type)
    changed, count = shift_values(group.group(0), delta)
    if count == 0:
        raise PlantError(f"no values in the {timing_type} group of {pin}")
    block = block[:group.start()] + changed + block[group.end():]
    return text[:start] + block + text[end:], count


def main():
    if len(sys.argv) != 7:
        sys.exit("plant_liberty_arc: usage: plant_liberty_arc.py IN.lib OUT.lib PIN RELATED_PIN TIMING_TYPE DELTA")
    source, output, pin, related, timing_type, delta = sys.argv[1:]
    try:
        text, count = shift_arc(open(source).read(), pin, related, timing_type, float(delta))
    except PlantError as error:
        sys.exit(f"plant_liberty_arc: {error}")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"{pin} {timing_type} to {related}: {count} tables moved by {float(delta):+g}, written to {output}")


if __name__ == "__main__":
    main()
