#!/usr/bin/env python3
# ===========================================================================
# netlist_cells.py   Flat netlist reader and zero-delay cell models
# ===========================================================================

import glob
import gzip
import os
import re
import subprocess
import sys

TOP = "verdin_ddc"
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
MACROS = ("fakeregfile_32x46", "fakeregfile_128x64")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    sys.exit(f"netlist_cells: {message}")


def flavour(cell):
    for suffix, name in FLAVOURS.items():
        if cell.endswith(suffix):
            return name
    return None


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|\S")


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


# One flat module, nets joined across assign statements
class Netlist:

    def __init__(self, path, top=TOP):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.widths = {}
        self.instances = []
        self.parent = {}
        self._parse(VERILOG_TOKEN.findall(text), top)

    # union of nets that assign statements join
    def net(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def _join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def _parse(self, tokens, top):
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = strip_name(tokens[position + 1])
            end = tokens.index("endmodule", position)
            if name == top:
                self._module(tokens[position:end])
                found = True
            position = end + 1
        if not found:
            fail(f"module {top} not found in {self.path}")

    def _module(self, tokens):
        statements = []
        current = []
        for token in tokens[tokens.index(";") + 1:]:
            current.append(token)
            if token == ";":
                statements.append(current)
                current = []
        if current:
            fail(f"unterminated statement in {self.path}: {' '.join(current[:8])}")

        for statement in statements:
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                self._declare(statement)
        for statement in statements:
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                continue
            if keyword == "assign":
                equal = statement.index("=")
                left = self._bits(statement[1:equal])
                right = self._bits(statement[equal + 1:-1])
                if len(left) != len(right):
                    fail(f"assign of unequal widths: {' '.join(statement[:12])}")
                for a, b in zip(left, right):
                    self._join(a, b)
            elif len(statement) > 3 and statement[2] == "(" and statement[3] in (".", ")"):
                self._instance(statement)
            elif len(statement) > 2 and statement[1] == "(" and statement[2] == ".":
                fail(f"unnamed instance in {self.path}: {' '.join(statement[:8])}")
            else:
                fail(f"statement not understood in {self.path}: {' '.join(statement[:12])}")

    def _declare(self, statement):
        body = [token for token in statement[1:-1] if token not in ("wire", "reg", "signed")]
        msb = lsb = None
        if body and body[0] == "[":
            msb, lsb = int(body[1]), int(body[3])
            body = body[5:]
        for token in body:
            if token == ",":
                continue
            self.widths[strip_name(token)] = (msb, lsb)

    # single-bit nets of an expression, most significant first
    def _bits(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
            elif "'" in token:
                size, value = token.split("'")
                value = value.lstrip("sS")
                base, digits = value[0].lower(), value[1:].replace("_", "")
                width = int(size) if size else 32
                if base == "b":
                    text = digits
                elif base == "h":
                    text = "".join(c * 4 if c in "xXzZ" else f"{int(c, 16):04b}" for c in digits)
                elif base == "d":
                    text = f"{int(digits):b}"
                else:
                    fail(f"constant {token} not understood")
                text = text.rjust(width, "0")[-width:]
                bits.extend(f"1'b{c.lower()}" for c in text)
                position += 1
            else:
                name = strip_name(token)
                if position + 1 < len(tokens) and tokens[position + 1] == "[":
                    if tokens[position + 3] == ":":
                        high, low = int(tokens[position + 2]), int(tokens[position + 4])
                        step = -1 if high >= low else 1
                        bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
                        position += 6
                    else:
                        bits.append(f"{name}[{tokens[position + 2]}]")
                        position += 4
                else:
                    msb, lsb = self.widths.get(name, (None, None))
                    if msb is None:
                        bits.append(name)
                    else:
                        step = -1 if msb >= lsb else 1
                        bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
                    position += 1
        return bits

    def _instance(self, statement):
        cell, name = statement[0], strip_name(statement[1])
        pins = {}
        position = 3
        while statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            position += 2
            while True:
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            pins[pin] = self._bits(statement[start:position])
            position += 1
            if statement[position] == ",":
                position += 1
        if statement[position:] != [")", ";"]:
            fail(f"instance {name} not understood: {' '.join(statement[position:position + 8])}")
        self.instances.append((cell, name, pins))

    # joined net of a single-bit pin, None when open
    def pin(self, pins, name):
        bits = pins.get(name)
        if not bits:
            return None
        if len(bits) != 1:
            fail(f"pin {name} is {len(bits)} bits wide")
        return self.net(bits[0])


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]', re.S)


def liberty_files():
    directory = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    files = []
    for flavour_name in ("LVT", "RVT", "SLVT"):
        files += glob.glob(f"{directory}/asap7sc7p5t_*_{flavour_name}_SS_nldm_2*.lib*")
    if not files:
        fail(f"no ASAP7 Liberty under {directory}")
    return sorted(files)


# attributes and subgroups up to the closing brace
def parse_group(tokens, position):
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1]
        if following == ":":
            value = tokens[position + 2]
            group["attributes"][token] = value.strip('"')
            position += 3
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                child, position = parse_group(tokens, close + 2)
                child["kind"], child["arguments"] = token, arguments
                group["groups"].append(child)
            else:
                position = close + 1
        else:
            fail(f"Liberty text not understood near {token} {following}")
    return group, position


def find_cells(names):
    wanted = set(names)
    cells = {}
    for path in liberty_files():
        if not wanted - set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            quoted = False
            for brace in re.finditer(r'[{}"]', text[match.end():]):
                character = brace.group()
                if character == '"':
                    quoted = not quoted
                elif not quoted:
                    depth += 1 if character == "{" else -1
                    if depth == 0:
                        break
            body = text[match.end():match.end() + brace.start() + 1]
            body = body.replace("\\\n", " ")
            cells[name], _ = parse_group(LIBERTY_TOKEN.findall(body), 0)
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"cells not found in the Liberty files: {' '.join(missing[:10])}")
    return cells


# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\s+")


# Liberty binds inversion first, then XOR, AND and OR. Verilog binds AND
# ahead of XOR, so an XOR keeps its parentheses.
def verilog_expression(text):
    tokens = [t for t in EXPRESSION_TOKEN.findall(text) if t.strip()]
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"function not understood: {text}")
    # A space between operands would be an AND, which the kit never writes.
    if re.search(r"[\w')]\s+[\w!(]", text):
        fail(f"implicit AND in function, not supported: {text}")
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({either()})"
            if tokens[position] != ")":
                fail(f"unbalanced function: {text}")
            position += 1
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            fail(f"function not understood: {text}")
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = f"~{result}"
        return result

    def binary(operators, verilog, operand):
        def parse():
            nonlocal position
            terms = [operand()]
            while position < len(tokens) and tokens[position] in operators:
                position += 1
                terms.append(operand())
            if len(terms) == 1:
                return terms[0]
            joined = f" {verilog} ".join(terms)
            return f"({joined})" if verilog == "^" else joined
        return parse

    exclusive = binary(("^",), "^", primary)
    both = binary(("*", "&"), "&", exclusive)
    either = binary(("+", "|"), "|", both)
    result = either()
    if position != len(tokens):
        fail(f"function not understood: {text}")
    return result


# level-sensitive statetable as an if chain
def statetable_rows(group):
    inputs = group["arguments"][0].split()
    table = group["attributes"]["table"]
    lines = []
    for row in table.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"]:
            fail(f"statetable row not supported: {row.strip()}")
        terms = []
        for name, level in zip(inputs, fields[0]):
            if level == "L":
                terms.append(f"~{name}")
            elif level == "H":
                terms.append(name)
            elif level != "-":
                fail(f"statetable level {level} not supported")
        action = {"L": "{0} = 1'b0;", "H": "{0} = 1'b1;", "N": ";", "X": "{0} = 1'bx;"}.get(fields[2][0])
        if action is None:
            fail(f"statetable output {fields[2][0]} not supported")
        lines.append((" & ".join(terms) or "1'b1", action))
    return lines


def cell_model(name, cell):
    pins = [g for g in cell["groups"] if g["kind"] == "pin"]
    ports = [p for p in pins if p["attributes"].get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(p['arguments'][0] for p in ports)});"]
    for pin in ports:
        lines.append(f"  {pin['attributes']['direction']} {pin['arguments'][0]};")

    for group in cell["groups"]:
        kind = group["kind"]
        if kind in ("ff", "latch"):
            state, inverse = group["arguments"]
            attributes = group["attributes"]
            lines.append(f"  reg {state};")
            functions = " ".join(p["attributes"].get("function", "") for p in ports)
            if re.search(rf"\b{inverse}\b", functions):
                lines.append(f"  wire {inverse} = ~{state};")
            clear = verilog_expression(attributes["clear"]) if "clear" in attributes else None
            preset = verilog_expression(attributes["preset"]) if "preset" in attributes else None
            both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"), "1'bx")
            chain = []
            if clear and preset:
                chain.append(f"if (({clear}) & ({preset})) {state} {{0}} {both};")
            if clear:
                chain.append(f"if ({clear}) {state} {{0}} 1'b0;")
            if preset:
                chain.append(f"if ({preset}) {state} {{0}} 1'b1;")
            if kind == "ff":
                events = [f"posedge ({verilog_expression(attributes['clocked_on'])})"]
                events += [f"posedge ({term})" for term in (clear, preset) if term]
                chain.append(f"{state} <= {verilog_expression(attributes['next_state'])};")
                lines.append(f"  always @({' or '.join(events)})")
                body = [step.replace("{0}", "<=") for step in chain]
            else:
                chain.append(f"if ({verilog_expression(attributes['enable'])}) "
                             f"{state} = {verilog_expression(attributes['data_in'])};")
                lines.append("  always @*")
                body = [step.replace("{0}", "=") for step in chain]
            for index, step in enumerate(body):
                lines.append(f"    {'else ' if index else ''}{step}")
        elif kind == "statetable":
            state = group["arguments"][1].split()[0]
            lines.append(f"  reg {state};")
            lines.append("  always @*")
            for index, (condition, action) in enumerate(statetable_rows(group)):
                lines.append(f"    {'else ' if index else ''}if ({condition}) {action.format(state)}")
        elif kind not in ("pin", "pg_pin", "leakage_power", "test_cell", "bus", "bundle"):
            fail(f"{name}: group {kind} not supported")

    for pin in ports:
        attributes = pin["attributes"]
        function = attributes.get("function") or attributes.get("state_function")
        if attributes["direction"] == "output":
            if function is None:
                fail(f"{name}: output {pin['arguments'][0]} has no function")
            lines.append(f"  assign {pin['arguments'][0]} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells_used, output):
    names = sorted(cell for cell in cells_used if cell not in MACROS)
    unknown = [name for name in names if flavour(name) is None]
    if unknown:
        fail(f"cells of no ASAP7 flavour: {' '.join(unknown[:10])}")
    physical = [name for name in names if name.startswith(PHYSICAL)]
    logical = [name for name in names if name not in physical]
    cells = find_cells(logical)
    with open(output, "w") as handle:
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n")
        for name in logical:
            handle.write(cell_model(name, cells[name]))
    return len(names)


# kit cells that the RTL instantiates by name
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\w+\s*\(", re.M)


def rtl_cells(sources):
    names = set()
    for source in sources:
        with open(source) as handle:
            names.update(KIT_CELL.findall(handle.read()))
    if not names:
        fail(f"no kit cell instance in {len(sources)} RTL files")
    return names


# ---------------------------------------------------------------------------
# Structure queries
# ---------------------------------------------------------------------------

# The root is the OR2 of an OCC whose output reaches clock pins, because
# synthesis may build more OR2 cells from the control logic.
def occ_roots(netlist):
    loads = {}
    for cell, name, pins in netlist.instances:
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(netlist.net(bit), []).append((cell, pins, pin))

    def drives_clock(net, depth=0):
        for cell, pins, pin in loads.get(net, []):
            if pin in ("CLK", "wclk", "rclk"):
                return True
            if cell.startswith(("BUF", "INV")) and depth < 64 and drives_clock(netlist.pin(pins, "Y"), depth + 1):
                return True
        return False

    roots = {}
    for domain in ("adc", "dmd"):
        found = [name for cell, name, pins in netlist.instances
                 if name.startswith(f"u_occ_{domain}.") and cell.startswith("OR2")
                 and drives_clock(netlist.pin(pins, "Y"))]
        if len(found) != 1:
            fail(f"u_occ_{domain} has {len(found)} OR2 cells that drive clock pins, expected one")
        roots[domain] = found[0]
    return roots


# One register clocked from each OCC root: the scan flop that the most
# cells separate from the root, ties broken by name. A netlist from before
# scan stitching has no scan flop, so a plain flop stands in there. The
# search passes every cell with a Y output, so a gate put on a branch keeps
# its flops in the tree. It stops at the functional clock gates, because
# their flops take a capture pulse only when the design enables them.
def occ_flops(netlist, roots):
    loads = {}
    for cell, name, pins in netlist.instances:
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(netlist.net(bit), []).append((cell, name, pin))
    outputs = {name: netlist.pin(pins, "Y") for cell, name, pins in netlist.instances}

    flops = {}
    for domain, root in roots.items():
        found = {}
        seen = {root}
        wave = [root]
        for depth in range(1, 65):
            following = []
            for driver in wave:
                for cell, name, pin in loads.get(outputs[driver], []):
                    if name in seen:
                        continue
                    seen.add(name)
                    if cell.startswith(("DFF", "SDF")):
                        if pin == "CLK":
                            found[name] = (cell, depth)
                    elif outputs[name] is not None:
                        following.append(name)
            wave = following
            if not wave:
                break
        scan = {name: entry for name, entry in found.items() if entry[0].startswith("SDF")}
        pool = scan or found
        if not pool:
            fail(f"no flop clocked from {root}")
        flops[domain] = min(pool, key=lambda name: (-pool[name][1], name))
    return flops


# length and inversion of each chain, through buffers and inverters
def scan_chains(netlist, names=False):
    loads = {}
    outputs = {}
    for cell, name, pins in netlist.instances:
        if cell.startswith("SDF"):
            loads.setdefault(netlist.pin(pins, "SI"), []).append((name, 0))
            outputs[name] = netlist.pin(pins, "QN")
        elif re.match(r"(BUF|INV|HB)", cell) and flavour(cell):
            inverting = 1 if cell.startswith("INV") else 0
            loads.setdefault(netlist.pin(pins, "A"), []).append((name, inverting))
            outputs[name] = netlist.pin(pins, "Y")

    def next_link(net, inversions, depth=0):
        found = [(name, inversions) for name, _ in loads.get(net, []) if name in tails or name in flops]
        for name, inverting in loads.get(net, []):
            if name not in flops and name not in tails and depth < 64:
                found += next_link(outputs[name], inversions + inverting, depth + 1)
        return found

    flops = {name for cell, name, _ in netlist.instances if cell.startswith("SDF")}
    gates = {}
    for cell, name, pins in netlist.instances:
        if name.startswith("u_scan_ports.g_chain["):
            gates[name] = pins
    tails = {}
    for index in range(8):
        tail = f"u_scan_ports.g_chain[{index}].u_out_gate"
        if tail not in gates or f"u_scan_ports.g_chain[{index}].u_in_gate" not in gates:
            fail(f"scan port gates of chain {index} not found")
        loads.setdefault(netlist.pin(gates[tail], "A"), []).append((tail, 0))
        tails[tail] = index

    chains = []
    seen = set()
    for index in range(8):
        net = netlist.pin(gates[f"u_scan_ports.g_chain[{index}].u_in_gate"], "Y")
        length = inversions = 0
        members = []
        while True:
            found = next_link(net, inversions)
            if len(found) != 1:
                fail(f"chain {index} reaches {len(found)} scan inputs after {length} flops, from net {net}")
            name, inversions = found[0]
            if name in tails:
                if tails[name] != index:
                    fail(f"chain {index} ends at scan_out[{tails[name]}]")
                break
            if name in seen:
                fail(f"chain {index} meets {name} a second time")
            seen.add(name)
            members.append(name)
            length += 1
            inversions += 1
            net = outputs[name]
        chains.append(members if names else (length, inversions % 2))
    missing = flops - seen
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    return chains


# ---------------------------------------------------------------------------
# Netlist of a database
# ---------------------------------------------------------------------------

def write_database_netlist(database, output):
    if not os.path.exists(database):
        fail(f"{database} not found")
    script = f"read_db {{{database}}}\nwrite_verilog {{{output}}}\n"
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1"],
                            input=script, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(output):
        fail(f"openroad wrote no netlist from {database}: {result.stdout[-400:]} {result.stderr[-400:]}")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) < 3:
        fail("usage: netlist_cells.py models NETLIST OUT.v | rtl_models OUT.v RTL... | roots NETLIST | flops NETLIST | "
             "chains NETLIST | verilog DB OUT.v")
    command, path = sys.argv[1], sys.argv[2]
    if command == "rtl_models" and len(sys.argv) > 3:
        count = write_models(rtl_cells(sys.argv[3:]), path)
        print(f"{count} cell models for {len(sys.argv) - 3} RTL files written to {path}")
        return
    if command == "verilog" and len(sys.argv) == 4:
        write_database_netlist(path, sys.argv[3])
        print(f"netlist of {path} written to {sys.argv[3]}")
        return
    netlist = Netlist(path)
    if command == "models" and len(sys.argv) == 4:
        count = write_models({cell for cell, _, _ in netlist.instances}, sys.argv[3])
        print(f"{count} cell models for {len(netlist.instances)} instances written to {sys.argv[3]}")
    elif command == "roots":
        for domain, name in occ_roots(netlist).items():
            print(domain, name)
    elif command == "flops":
        for domain, name in occ_flops(netlist, occ_roots(netlist)).items():
            print(domain, name)
    elif command == "chains":
        for index, (length, inverting) in enumerate(scan_chains(netlist)):
            print(index, length, inverting)
    else:
        fail(f"unknown command {command}")


if __name__ == "__main__":
    main()
