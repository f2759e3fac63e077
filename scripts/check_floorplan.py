#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py   Floorplan and scan targets of the placed block
# =============================================================================

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # Plain Python has no database reader, so the script runs again inside
    # OpenROAD's interpreter.
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)]
    os.execvp("openroad", command + sys.argv[1:])

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
TOP_LAYER = 7

# First match wins, so dmd_clk and the reset pins find their edge before h*.
PIN_EDGES = [
    ("adc_", "west"),
    ("out_", "east"),
    ("dmd_", "east"),
    ("scan_", "south"),
    ("test_mode", "south"),
    ("occ_", "south"),
    ("h", "north"),
]

MACRO_PINS_FACING = [
    ("u_front.u_history.u_hist", "east"),
    ("u_front.u_coef.u_coef", "west"),
    ("u_slices.u_slice", "west"),
]

# Chains 0 to 3 in adc, 4 to 6 in dmd and 7 in hclk
CHAIN_DOMAINS = ["adc", "adc", "adc", "adc", "dmd", "dmd", "dmd", "hclk"]
DOMAIN_ROOTS = [("u_occ_adc.", "adc"), ("u_occ_dmd.", "dmd"), ("u_hclk_mux.", "hclk")]

SETTING_NAMES = [
    "core_utilization", "hold_reserve", "core_aspect", "macro_halo",
    "macro_masters", "scan_pairs", "scan_keep_modules", "scan_keep_register",
    "pin_layer_side", "pin_layer_top", "signal_layers", "clock_layers",
]


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_settings(path):
    script = "source %s\n" % path
    for name in SETTING_NAMES:
        script += "if {[info exists %s]} { puts \"%s\\t[concat [set %s]]\" }\n" % (name, name, name)
    environment = dict(os.environ)
    environment.setdefault("FLOW_OUT", "build/flow")
    environment.setdefault("THREADS", "1")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit("cannot read %s: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTING_NAMES if name not in settings]
    if missing:
        sys.exit("%s lacks %s" % (path, ", ".join(missing)))
    return settings


def read_database(path):
    if not os.path.exists(path):
        sys.exit("%s not found" % path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def read_module_map(path):
    modules = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                modules[fields[0]] = fields[1]
    return modules


def layer_level(name):
    return int(name.lstrip("Mm"))


# -----------------------------------------------------------------------------
# Checks, each returning (passed, detail)
# -----------------------------------------------------------------------------

def check_settings(settings):
    problems = []
    if abs(float(settings["core_aspect"]) - ASPECT) > 1e-6:
        problems.append("core_aspect %s" % settings["core_aspect"])
    if abs(float(settings["core_utilization"]) - UTILIZATION) > 1e-6:
        problems.append("core_utilization %s" % settings["core_utilization"])
    for name in ("signal_layers", "clock_layers"):
        low, _, high = settings[name].partition("-")
        if layer_level(low) < 1 or layer_level(high) > TOP_LAYER:
            problems.append("%s %s" % (name, settings[name]))
    for name in ("pin_layer_side", "pin_layer_top"):
        if layer_level(settings[name]) > TOP_LAYER:
            problems.append("%s %s" % (name, settings[name]))
    if problems:
        return False, "off target: " + ", ".join(problems)
    return True, "aspect %s, utilization %s, signals %s, clocks %s" % (
        settings["core_aspect"], settings["core_utilization"],
        settings["signal_layers"], settings["clock_layers"])


def check_outline(block):
    core = block.getCoreArea()
    width = core.dx()
    height = core.dy()
    ratio = width / height
    detail = "core %.2f x %.2f um, %.3f:1" % (width / dbu(block), height / dbu(block), ratio)
    if width <= height:
        return False, detail + ", long side not west to east"
    if abs(ratio / ASPECT - 1.0) > ASPECT_TOLERANCE:
        return False, detail + ", more than %d%% from %.1f:1" % (100 * ASPECT_TOLERANCE, ASPECT)
    return True, detail


def check_utilization(block):
    core = block.getCoreArea()
    core_area = float(core.dx()) * core.dy()
    used = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isCore() or master.isBlock():
            used += float(master.getWidth()) * master.getHeight()
    reserved = 0.0
    for blockage in block.getBlockages():
        if blockage.isSoft():
            box = blockage.getBBox()
            reserved += float(box.getDX()) * box.getDY()
    start = used / core_area
    detail = "cells, taps and macros %.1f%% of the core, hold strips %.1f%% of it in the free area" % (
        100 * start, 100 * reserved / core_area)
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
        return False, detail + ", target %.0f%% +- %.0f" % (100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE)
    return True, detail


def macros(block, settings):
    names = settings["macro_masters"].split()
    return [inst for inst in block.getInsts() if inst.getMaster().getName() in names]


def check_keepouts(block, settings):
    halo = round(float(settings["macro_halo"]) * dbu(block))
    found = macros(block, settings)
    if len(found) != 14:
        return False, "%d register files, 14 expected" % len(found)
    zones = []
    for macro in found:
        box = macro.getBBox()
        zones.append((macro.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    problems = []
    for macro in found:
        if not macro.isFixed():
            problems.append("%s is not fixed" % macro.getName())
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or not instance.isPlaced():
            continue
        box = instance.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                problems.append("%s inside the keep-out of %s" % (instance.getName(), name))
    strips = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for macro in found:
        box = macro.getBBox()
        side = pin_side(macro)
        edge_x = box.xMax() + halo if side == "east" else box.xMin() - halo
        beside = [strip for strip in strips
                  if strip.yMin() <= box.yMin() and strip.yMax() >= box.yMax()
                  and (strip.xMin() == edge_x or strip.xMax() == edge_x)]
        if not beside:
            problems.append("%s has no hold strip on its %s pin edge" % (macro.getName(), side))
    if problems:
        return False, "; ".join(problems[:5]) + ("; and %d more" % (len(problems) - 5) if len(problems) > 5 else "")
    return True, "14 fixed register files, %.2f um halos clear, a hold strip on each pin edge" % (halo / dbu(block))


def pin_side(macro):
    box = macro.getBBox()
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distances = {
            "west": pin.xMin() - box.xMin(),
            "east": box.xMax() - pin.xMax(),
            "south": pin.yMin() - box.yMin(),
            "north": box.yMax() - pin.yMax(),
        }
        sides[min(distances, key=distances.get)] += 1
    return max(sides, key=sides.get)


def check_orientation(block, settings):
    problems = []
    checked = 0
    for macro in macros(block, settings):
        name = macro.getName()
        for prefix, facing in MACRO_PINS_FACING:
            if name.startswith(prefix):
                checked += 1
                side = pin_side(macro)
                if side != facing:
                    problems.append("%s pins face %s (%s), not %s" % (name, side, macro.getOrient(), facing))
    pairs = 0
    for tap in range(6):
        history = [m for m in macros(block, settings) if m.getName().startswith("u_front.u_history.u_hist%d." % tap)]
        coef = [m for m in macros(block, settings) if m.getName().startswith("u_front.u_coef.u_coef%d." % tap)]
        if len(history) != 1 or len(coef) != 1:
            problems.append("tap %d has %d history and %d coefficient files" % (tap, len(history), len(coef)))
            continue
        history_box = history[0].getBBox()
        coef_box = coef[0].getBBox()
        if history_box.yMin() != coef_box.yMin() or history_box.xMax() >= coef_box.xMin():
            problems.append("tap %d history file is not west of its coefficient file in one row" % tap)
        else:
            pairs += 1
    if checked != 14:
        problems.append("%d of 14 register files matched a rule" % checked)
    if problems:
        return False, "; ".join(problems)
    return True, "history pins east, coefficient pins west, %d tap pairs facing, slice pins west" % pairs


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block):
    problems = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((edge for prefix, edge in PIN_EDGES if name.startswith(prefix)), None)
        if expected is None:
            problems.append("%s has no edge rule" % name)
            continue
        if bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            problems.append("%s is not placed" % name)
            continue
        count += 1
        edge = edge_of(block, bterm)
        if edge != expected:
            problems.append("%s on the %s edge, not %s" % (name, edge, expected))
    if problems:
        return False, "; ".join(problems[:5]) + ("; and %d more" % (len(problems) - 5) if len(problems) > 5 else "")
    return True, "%d signal pins on their edges" % count


def check_layers(block):
    problems = []
    highest = 0
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                level = layer_level(box.getTechLayer().getName())
                highest = max(highest, level)
                if level > TOP_LAYER:
                    problems.append("pin %s on %s" % (bterm.getName(), box.getTechLayer().getName()))
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is None:
                    continue
                level = layer_level(layer.getName())
                highest = max(highest, level)
                if level > TOP_LAYER:
                    problems.append("%s strap on %s" % (net.getName(), layer.getName()))
    # The database keeps the routing layers once the flow has set them.
    routing_top = block.getMaxRoutingLayer()
    if routing_top > TOP_LAYER:
        problems.append("routing allowed up to layer %d" % routing_top)
    if problems:
        return False, "; ".join(sorted(set(problems))[:5])
    routing = "routing up to layer %d" % routing_top if routing_top > 0 else "no routing layers set yet"
    return True, "pins and supply straps up to M%d, %s" % (highest, routing)


# The net that a buffer tree starts from, and whether it inverts on the way
def buffered_source(net):
    inverted = False
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        master = drivers[0].getInst().getMaster().getName()
        if not master.startswith(("BUF", "HB", "INV")):
            break
        inverted ^= master.startswith("INV")
        net = drivers[0].getInst().findITerm("A").getNet()
        if net is None:
            break
    return net, inverted


def check_scan(block, settings, module_map):
    pairs = settings["scan_pairs"].split()
    plain = set(pairs[0::2])
    scan = set(pairs[1::2])
    keep_modules = settings["scan_keep_modules"].split()
    keep_register = settings["scan_keep_register"]
    keep = [instance + "." for instance, module in module_map.items() if module in keep_modules]
    synchronizers = [instance + "." + keep_register for instance, module in module_map.items() if module == "sync_bits"]
    scan_enable = block.findBTerm("scan_en").getNet()

    swapped = 0
    kept = 0
    problems = []
    for instance in block.getInsts():
        master = instance.getMaster().getName()
        name = instance.getName()
        if master in scan:
            swapped += 1
            net = instance.findITerm("SE").getNet()
            if net is None or buffered_source(net) != (scan_enable, False):
                problems.append("%s has SE off scan_en" % name)
        elif master in plain or master.startswith("DFF"):
            kept_here = any(name.startswith(prefix) for prefix in keep + synchronizers)
            if kept_here:
                kept += 1
            else:
                problems.append("%s is still a plain %s" % (name, master))
    if swapped == 0:
        problems.append("no scan flop found")
    if problems:
        return False, "; ".join(problems[:5]) + ("; and %d more" % (len(problems) - 5) if len(problems) > 5 else "")
    return True, "%d scan flops on scan_en, %d kept plain in OCCs, reset and synchronizer first stages" % (swapped, kept)


# Domain of a flop, from the clock controller or mux behind its clock pin
def clock_domain(instance, cache):
    iterm = instance.findITerm("CLK")
    seen = []
    domain = None
    for _ in range(64):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            break
        if net.getName() in cache:
            domain = cache[net.getName()]
            break
        seen.append(net.getName())
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            break
        driver = drivers[0].getInst()
        found = [name for prefix, name in DOMAIN_ROOTS if driver.getName().startswith(prefix)]
        if found:
            domain = found[0]
            break
        iterm = driver.findITerm("CLK") or driver.findITerm("A")
    for name in seen:
        cache[name] = domain
    return domain


# Scan inputs and chain tails that a net reaches through buffers and inverters
def scan_loads(net, tails, depth=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        instance = iterm.getInst()
        master = instance.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if instance.getName() in tails and pin == "A":
            found.append(instance)
        elif master.startswith("SDF") and pin == "SI":
            found.append(instance)
        elif master.startswith(("BUF", "HB", "INV")) and depth < 64:
            output = instance.findITerm("Y").getNet()
            if output is not None:
                found += scan_loads(output, tails, depth + 1)
    return found


def check_chains(scan):
    path, block = scan
    if block is None:
        return False, "%s not found" % path
    tails = {}
    heads = []
    for index in range(len(CHAIN_DOMAINS)):
        head = block.findNet("u_scan_ports.chain_in\\[%d\\]" % index)
        tail = block.findInst("u_scan_ports.g_chain\\[%d\\].u_out_gate" % index)
        if head is None or tail is None:
            return False, "scan port gates of chain %d not found" % index
        heads.append(head)
        tails[tail.getName()] = index

    cache = {}
    problems = []
    visited = set()
    lengths = {}
    for index, head in enumerate(heads):
        net = head
        length = 0
        while True:
            found = scan_loads(net, tails)
            if len(found) != 1:
                problems.append("chain %d reaches %d scan inputs after %d flops" % (index, len(found), length))
                break
            instance = found[0]
            if instance.getName() in tails:
                if tails[instance.getName()] != index:
                    problems.append("chain %d ends at scan_out[%d]" % (index, tails[instance.getName()]))
                break
            if instance.getName() in visited:
                problems.append("chain %d meets %s a second time" % (index, instance.getName()))
                break
            visited.add(instance.getName())
            length += 1
            domain = clock_domain(instance, cache)
            if domain != CHAIN_DOMAINS[index]:
                problems.append("chain %d (%s) holds %s of %s" % (index, CHAIN_DOMAINS[index], instance.getName(), domain))
                break
            net = instance.findITerm("QN").getNet()
            if net is None:
                problems.append("%s drives no chain" % instance.getName())
                break
        lengths[index] = length

    missing = [inst.getName() for inst in block.getInsts()
               if inst.getMaster().getName().startswith("SDF") and inst.getName() not in visited]
    if missing:
        problems.append("%d scan flops on no chain, first %s" % (len(missing), sorted(missing)[0]))
    for domain in sorted(set(CHAIN_DOMAINS)):
        sizes = [lengths[index] for index, name in enumerate(CHAIN_DOMAINS) if name == domain]
        if max(sizes) - min(sizes) > 1:
            problems.append("%s chains unbalanced, %s flops" % (domain, "/".join(map(str, sizes))))
    if problems:
        return False, "; ".join(problems[:5]) + ("; and %d more" % (len(problems) - 5) if len(problems) > 5 else "")
    return True, "8 chains of %s flops, each inside its domain" % "/".join(str(lengths[index]) for index in sorted(lengths))


def dbu(block):
    return float(block.getDefUnits())


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_checks(settings, start_block, placed_block, scan_block, module_map):
    return [
        ("settings", check_settings(settings)),
        ("outline", check_outline(placed_block)),
        ("utilization", check_utilization(start_block)),
        ("keepouts", check_keepouts(placed_block, settings)),
        ("orientation", check_orientation(placed_block, settings)),
        ("pins", check_pins(placed_block)),
        ("layers", check_layers(placed_block)),
        ("scan", check_scan(placed_block, settings, module_map)),
        ("chains", check_chains(scan_block)),
    ]


def report(results):
    for name, (passed, detail) in results:
        print("%s  %-12s %s" % ("PASS" if passed else "FAIL", name, detail))
    passed = all(passed for _, (passed, _) in results)
    print("FLOORPLAN %s" % ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Hold the placed block to its floorplan and scan targets.")
    parser.add_argument("--placed", default="build/flow/place.odb")
    parser.add_argument("--start", default="build/flow/floorplan.odb",
                        help="database after the scan swap and before timing repair")
    parser.add_argument("--scan", default="build/flow/scan.odb", help="database with stitched chains")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--modules", default="build/flow/synth_modules.txt")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    module_map = read_module_map(arguments.modules)

    start_block = read_database(arguments.start).getChip().getBlock()
    placed_block = read_database(arguments.placed).getChip().getBlock()
    # Chains are stitched after placement, so their database may lag behind.
    scan_block = None
    if os.path.exists(arguments.scan):
        scan_block = read_database(arguments.scan).getChip().getBlock()
    passed = report(run_checks(settings, start_block, placed_block, (arguments.scan, scan_block), module_map))
    sys.exit(0 if passed else 1)


main()
