# ===========================================================================
# def_wire_ends.py   Wire ends restated for the stream
# ===========================================================================

# The router ends some wires with a segment a few nanometres long and an
# explicit extension of 0 at its last point. The sign-off's trace of the
# database gives those ends the layer's default extension, but KLayout's DEF
# reader ends the metal at the point, so the stream lacked the last 9 nm of
# nine M2 wires. The explicit 0 is dropped where the last segment is shorter
# than half the narrowest wire, and the stream then matches the database.

import re
import sys

HALF_WIDTH = 9

source, target = sys.argv[1:3]
text = open(source).read()

horizontal = re.compile(r"\( (\d+) \* \)(\s+)\( (\d+) \* 0 \)")
vertical = re.compile(r"\( \* (\d+) \)(\s+)\( \* (\d+) 0 \)")
changed = 0


def restate(match, template):
    global changed
    first, space, last = match.groups()
    if abs(int(first) - int(last)) >= HALF_WIDTH:
        return match.group(0)
    changed += 1
    return template.format(first, space, last)


start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
nets = horizontal.sub(lambda match: restate(match, "( {0} * ){1}( {2} * )"), nets)
nets = vertical.sub(lambda match: restate(match, "( * {0} ){1}( * {2} )"), nets)
open(target, "w").write(text[:start] + nets + text[end:])
print(f"def_wire_ends: {changed} wire ends restated")
