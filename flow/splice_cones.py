"""Functional patch for the splice revision: the changed registers and the cones to copy.

Usage: splice_cones.py BASE.v SPLICE.v LAYOUT_CELLS PLAN REPORT LIBERTY...

BASE.v and SPLICE.v are the synthesised netlists of the frozen and the patched RTL.
LAYOUT_CELLS lists the start database's instances, one "name master" a line.
PLAN is written as Tcl lists for flow/splice.tcl, REPORT as text.
"""

import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import zlib
from collections import Counter

import numpy

TOP = "crossbeam_stab"
WORDS = 64  # 4,096 random patterns for each net


# LIBERTY
def parse_function(text):
    """A Liberty function as a tree: ("var", name), ("const", value), ("not", x) or (op, a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def evaluate(tree, values):
    """Works on numpy words and on Python integers, of which bit 0 counts."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return values["1"] if tree[1] else ~values["1"]
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(paths):
    """Cells by name: sequential or not, and the function of each output pin."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"sequential": False, "functions": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|memory)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    cell["functions"][pin] = parse_function(match.group(1))
    return cells


def cell_kind(cells, master):
    """state, buffer, tie0, tie1 or gate."""
    if master not in cells or cells[master]["sequential"]:
        return "state"
    functions = cells[master]["functions"]
    if len(functions) == 1:
        function = next(iter(functions.values()))
        if function[0] == "const":
            return f"tie{function[1]}"
        if function[0] == "var":
            return "buffer"
    return "gate"


# NETLISTS
def read_netlist(path, liberty_paths, scratch):
    """The top module of a mapped netlist, read through Yosys as JSON."""
    json_path = os.path.join(scratch, os.path.basename(path) + ".json")
    commands = "".join(f"read_liberty -lib {lib}; " for lib in liberty_paths)
    commands += f"read_verilog {path}; hierarchy -top {TOP}; write_json {json_path}"
    subprocess.run([os.environ.get("YOSYS_EXE", "yosys"), "-q", "-p", commands], check=True)
    with open(json_path) as handle:
        module = json.load(handle)["modules"][TOP]
    os.remove(json_path)
    return module


def pin_bits(connections, port):
    bits = connections[port]
    if len(bits) == 1:
        return [(port, bits[0])]
    return [(f"{port}[{index}]", bit) for index, bit in enumerate(bits)]


def layout_name(name):
    """OpenDB escapes the brackets of an escaped Verilog name."""
    return name.replace("[", "\\[").replace("]", "\\]")


def register_stem(name):
    """A register's name without the cell-type suffix that Yosys appends ($_DFF_P_)."""
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]*_$", "", name)


def drive_free(master):
    return re.sub(r"_\d+$", "", master)


class Netlist:
    def __init__(self, module, cells):
        self.cells = module["cells"]
        self.kinds = {}
        self.drivers = {}
        self.ports = {}
        self.stems = {}
        self.names = {}
        for name, port in module["ports"].items():
            for pin, bit in pin_bits({name: port["bits"]}, name):
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", pin)
                else:
                    self.ports[pin] = bit
        public = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in public or (len(label), label) < (len(public[bit]), public[bit]):
                    public[bit] = label
        for name, cell in self.cells.items():
            kind = cell_kind(cells, cell["type"])
            self.kinds[name] = kind
            if kind == "state":
                stem = register_stem(name)
                if re.fullmatch(r"_\d+_", name):
                    # Flat synthesis leaves some registers unnamed (_284600_), and their
                    # numbers move between runs, so such a register goes by its output net.
                    outputs = [bit for port, direction in cell["port_directions"].items() if direction == "output"
                               for bit in cell["connections"].get(port, [])]
                    labels = [public[bit] for bit in outputs if bit in public]
                    if not labels:
                        raise SystemExit(f"register {name} has neither a name nor a named output")
                    stem = min(labels, key=lambda label: (len(label), label))
                if stem in self.stems:
                    raise SystemExit(f"two registers with the stem {stem}: {self.stems[stem]} and {name}")
                self.stems[stem] = name
                self.names[name] = stem
            for port, direction in cell["port_directions"].items():
                if direction != "output" or port not in cell["connections"]:
                    continue
                for pin, bit in pin_bits(cell["connections"], port):
                    if not isinstance(bit, str):
                        self.drivers[bit] = ("cell", name, pin)

    def inputs(self, name):
        cell = self.cells[name]
        found = []
        for port, direction in cell["port_directions"].items():
            if direction == "input" and port in cell["connections"]:
                found.extend(pin_bits(cell["connections"], port))
        return sorted(found)

    def source(self, bit):
        """The driver of a net, past buffers."""
        while True:
            if isinstance(bit, str):
                return ("const", bit)
            driver = self.drivers.get(bit)
            if driver is None:
                return ("floating", bit)
            if driver[0] == "port":
                return driver
            name = driver[1]
            kind = self.kinds[name]
            if kind == "buffer":
                bit = self.inputs(name)[0][1]
                continue
            if kind in ("tie0", "tie1"):
                return ("const", kind[3])
            return driver


# CONES
# Every net gets an integer for its cone as a tree of gates over register outputs, ports
# and constants, shared between both netlists: buffers are transparent and drive
# strengths are ignored, so equal integers mean equal structure. Each integer also gets
# the net's values on random patterns, in which the same register or port has the same
# values in both netlists.
class Cones:
    def __init__(self, cells):
        self.cells = cells
        self.table = {}
        self.keys = []
        self.values = []
        self.ones = numpy.full(WORDS, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)

    def intern(self, key):
        found = self.table.get(key)
        if found is not None:
            return found
        if key[0] == "gate":
            function = self.cells[key[1]]["functions"][key[2]]
            values = {pin: self.values[child] for pin, child in key[3]}
            values["1"] = self.ones
            value = evaluate(function, values)
        elif key[0] == "const":
            value = self.ones.copy() if key[1] == "1" else numpy.zeros(WORDS, dtype=numpy.uint64)
        else:
            seed = zlib.crc32(repr(key).encode())
            value = numpy.random.default_rng(seed).integers(0, 2**64, WORDS, dtype=numpy.uint64, endpoint=False)
        self.table[key] = len(self.keys)
        self.keys.append(key)
        self.values.append(value)
        return self.table[key]

    def signatures(self, netlist):
        memo = {}

        def leaf_key(bit):
            source = netlist.source(bit)
            if source[0] == "const":
                if source[1] not in ("0", "1"):
                    raise SystemExit(f"undefined constant {source[1]} in a netlist")
                return ("const", source[1])
            if source[0] == "floating":
                return ("floating", id(netlist), bit)
            if source[0] == "port":
                return ("port", source[1])
            if netlist.kinds[source[1]] == "state":
                return ("state", netlist.names[source[1]], source[2])
            return None

        def compute(bit):
            stack = [bit]
            while stack:
                top = stack[-1]
                if top in memo:
                    stack.pop()
                    continue
                key = leaf_key(top)
                if key is not None:
                    memo[top] = self.intern(key)
                    stack.pop()
                    continue
                source = netlist.source(top)
                inputs = netlist.inputs(source[1])
                missing = [input_bit for _, input_bit in inputs if input_bit not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[top] = self.intern(("gate", netlist.cells[source[1]]["type"], source[2],
                                         tuple((pin, memo[input_bit]) for pin, input_bit in inputs)))
                stack.pop()
            return memo[bit]

        return compute

    def same_values(self, first, second):
        return numpy.array_equal(self.values[first], self.values[second])

    # Pairs of cones with equal values are proved equal by ABC, which fraigs a miter with
    # one output for each pair: an output that becomes constant 0 is a proved pair.
    def prove(self, pairs, scratch):
        if not pairs:
            return set()
        needed = set()
        stack = [item for pair in pairs for item in pair]
        while stack:
            node = stack.pop()
            if node in needed:
                continue
            needed.add(node)
            if self.keys[node][0] == "gate":
                stack.extend(child for _, child in self.keys[node][3])
        blif_path = os.path.join(scratch, "miter.blif")
        result_path = os.path.join(scratch, "miter_fraig.blif")
        inputs = [node for node in sorted(needed) if self.keys[node][0] not in ("gate", "const")]
        with open(blif_path, "w") as blif:
            blif.write(".model miter\n")
            blif.write(".inputs " + " ".join(f"n{node}" for node in inputs) + "\n")
            blif.write(".outputs " + " ".join(f"o{index}" for index in range(len(pairs))) + "\n")
            for node in sorted(needed):
                key = self.keys[node]
                if key[0] == "const":
                    blif.write(f".names n{node}\n" + ("1\n" if key[1] == "1" else ""))
                elif key[0] == "gate":
                    children = sorted({child for _, child in key[3]})
                    blif.write(".names " + " ".join(f"n{child}" for child in children) + f" n{node}\n")
                    function = self.cells[key[1]]["functions"][key[2]]
                    for row in range(1 << len(children)):
                        bits = {child: row >> index & 1 for index, child in enumerate(children)}
                        values = {pin: bits[child] for pin, child in key[3]}
                        values["1"] = 1
                        if evaluate(function, values) & 1:
                            blif.write("".join("1" if bits[child] else "0" for child in children) + " 1\n")
            for index, (first, second) in enumerate(pairs):
                blif.write(f".names n{first} n{second} o{index}\n10 1\n01 1\n")
            blif.write(".end\n")
        abc = shutil.which("yosys-abc") or shutil.which("abc")
        if abc is None:
            raise SystemExit("neither yosys-abc nor abc is installed")
        subprocess.run([abc, "-c", f"read_blif {blif_path}; strash; &get -n; &fraig -x; &put; write_blif {result_path}"],
                       check=True, stdout=subprocess.DEVNULL)
        proved = set()
        with open(result_path) as result:
            lines = result.read().split("\n")
        for index, line in enumerate(lines):
            match = re.fullmatch(r"\.names o(\d+)", line.strip())
            if match and (index + 1 == len(lines) or lines[index + 1].strip() in ("0", "", ".end")
                          or lines[index + 1].startswith(".")):
                proved.add(pairs[int(match.group(1))])
        return proved


def endpoints(netlist, signature):
    """Every register and macro input pin and every output port, with its cone."""
    found = {}
    for stem, name in netlist.stems.items():
        for pin, bit in netlist.inputs(name):
            found[(stem, pin)] = signature(bit)
    for pin, bit in netlist.ports.items():
        found[("port", pin)] = signature(bit)
    return found


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def pairs_list(items, references=True):
    """A Tcl list of pin and reference (or net name) pairs, for foreach {pin reference}."""
    flat = []
    for pin, value in items:
        flat.extend([pin, tcl_list(value) if references else value])
    return tcl_list(flat)


def main():
    base_path, splice_path, layout_path, plan_path, report_path = sys.argv[1:6]
    liberty_paths = sys.argv[6:]
    cells = read_liberty(liberty_paths)
    scratch = tempfile.mkdtemp(dir=os.path.dirname(os.path.abspath(plan_path)))
    base = Netlist(read_netlist(base_path, liberty_paths, scratch), cells)
    splice = Netlist(read_netlist(splice_path, liberty_paths, scratch), cells)
    layout = {}
    with open(layout_path) as handle:
        for line in handle:
            name, master = line.rsplit(" ", 1)
            layout[name] = master.strip()

    # MERGED REGISTERS
    # Synthesis merges equal registers, and may keep a different one of them in each run
    # (u_warp.u_vertical.cubic[18] for [19]). A register that only the splice netlist has
    # takes the name of one that only the base has when every input of the two is proved
    # equal, and the cones are compared again until no more pairs are found.
    renamed = {}
    while True:
        cones = Cones(cells)
        base_signature = cones.signatures(base)
        splice_signature = cones.signatures(splice)
        base_endpoints = endpoints(base, base_signature)
        splice_endpoints = endpoints(splice, splice_signature)

        def register_values(netlist, found, stem):
            master = drive_free(netlist.cells[netlist.stems[stem]]["type"])
            return (master, tuple((pin, cones.values[found[(stem, pin)]].tobytes())
                                  for pin, _ in netlist.inputs(netlist.stems[stem])))

        gone = {}
        for stem in base.stems:
            if stem not in splice.stems:
                gone.setdefault(register_values(base, base_endpoints, stem), []).append(stem)
        pairs = {}
        for stem in splice.stems:
            if stem not in base.stems:
                matches = gone.get(register_values(splice, splice_endpoints, stem), [])
                if matches:
                    pairs[stem] = matches[0]
        pin_pairs = {(splice_endpoints[(new, pin)], base_endpoints[(old, pin)])
                     for new, old in pairs.items() for pin, _ in splice.inputs(splice.stems[new])}
        proved = cones.prove(sorted(pin_pairs), scratch)
        matched = {new: old for new, old in pairs.items()
                   if all((splice_endpoints[(new, pin)], base_endpoints[(old, pin)]) in proved
                          for pin, _ in splice.inputs(splice.stems[new]))}
        if not matched:
            break
        for new, old in matched.items():
            name = splice.stems.pop(new)
            splice.stems[old] = name
            splice.names[name] = old
            renamed[name] = old

    # CHANGED REGISTERS
    # An input whose cone differs in structure but not in value on the random patterns is
    # unchanged only if ABC proves it.
    new_registers = sorted(stem for stem in splice.stems if stem not in base.stems)
    gone_registers = sorted(stem for stem in base.stems if stem not in splice.stems)
    for stem in sorted(set(splice.stems) & set(base.stems)):
        base_master = base.cells[base.stems[stem]]["type"]
        splice_master = splice.cells[splice.stems[stem]]["type"]
        if drive_free(base_master) != drive_free(splice_master):
            raise SystemExit(f"register {stem} changes from {base_master} to {splice_master}")
    for stem in new_registers:
        if "GCLK" in splice.cells[splice.stems[stem]]["connections"]:
            raise SystemExit(f"the splice netlist adds the clock gate {stem}, which the frozen tree cannot take")
    changed = set()
    restructured = {}
    for key, cone in splice_endpoints.items():
        if key[0] != "port" and key[0] not in base.stems:
            continue
        base_cone = base_endpoints.get(key)
        if base_cone is None or not cones.same_values(cone, base_cone):
            changed.add(key)
        elif base_cone != cone:
            restructured[key] = (cone, base_cone)
    proved = cones.prove(sorted(set(restructured.values())), scratch)
    unproved = {key for key, pair in restructured.items() if pair not in proved}
    changed |= unproved
    changed_ports = sorted(key[1] for key in changed if key[0] == "port")
    changed = sorted(key for key in changed if key[0] != "port")

    # Scan twins: the layout master that each synthesised register master became.
    twins = {}
    for stem, name in base.stems.items():
        master = layout.get(layout_name(name))
        if master is not None:
            twins.setdefault(base.cells[name]["type"], Counter())[master] += 1

    # EXISTING NETS
    # A net of the splice netlist is taken from the layout where the base netlist has a net
    # of the same structure, or of the same values and proved equal, whose driver the
    # layout still has: the same gate, register or port.
    base_nets = {}
    for bit in list(base.drivers):
        base_nets.setdefault(base_signature(bit), []).append(bit)
    base_by_values = {}
    for cone in base_nets:
        base_by_values.setdefault(cones.values[cone].tobytes(), []).append(cone)

    def layout_reference(cone):
        for bit in base_nets.get(cone, []):
            source = base.source(bit)
            if source[0] == "port":
                return ("port", source[1])
            if source[0] != "cell":
                continue
            name, pin = source[1], source[2]
            master = layout.get(layout_name(name))
            if master is None:
                continue
            if base.kinds[name] == "gate" and drive_free(master) != drive_free(base.cells[name]["type"]):
                continue
            return ("pin", layout_name(name), pin)
        return None

    # Cones of the splice netlist that the patch needs and whose structure the base lacks,
    # each with a base net of the same values, are proved in one run.
    roots = [bit for stem, pin in changed for input_pin, bit in splice.inputs(splice.stems[stem]) if input_pin == pin]
    roots += [bit for stem in new_registers for _, bit in splice.inputs(splice.stems[stem])]
    roots += [splice.ports[port] for port in changed_ports]
    candidates = {}
    seen = set()
    stack = list(roots)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        cone = splice_signature(bit)
        if cone in base_nets and layout_reference(cone) is not None:
            continue
        for match in base_by_values.get(cones.values[cone].tobytes(), [])[:2]:
            if layout_reference(match) is not None:
                candidates[cone] = candidates.get(cone, []) + [match]
        source = splice.source(bit)
        if source[0] == "cell" and splice.kinds[source[1]] == "gate":
            stack.extend(input_bit for _, input_bit in splice.inputs(source[1]))
    equal = cones.prove(sorted({(cone, match) for cone, matches in candidates.items() for match in matches}), scratch)
    shutil.rmtree(scratch)

    # COPIED CONES
    gates = {}
    registers = {}
    reused = set()
    net_count = 0

    def new_net():
        nonlocal net_count
        net_count += 1
        return f"splice_net_{net_count}"

    def reference(bit):
        """A layout net for a net of the splice netlist, copying its cone where needed."""
        source = splice.source(bit)
        if source[0] == "const":
            return ("const", source[1])
        cone = splice_signature(bit)
        found = layout_reference(cone)
        if found is None:
            for match in candidates.get(cone, []):
                if (cone, match) in equal:
                    found = layout_reference(match)
                    break
        if found is not None:
            reused.add(found)
            return found
        if source[0] == "port":
            return ("port", source[1])
        if source[0] == "floating":
            raise SystemExit(f"a net of the splice netlist has no driver (bit {bit})")
        name, pin = source[1], source[2]
        if splice.kinds[name] == "state":
            stem = splice.names[name]
            if stem in base.stems:
                raise SystemExit(f"{name}/{pin} is used by the splice netlist but not by the base")
            return ("net", registers[stem]["outputs"].setdefault(pin, new_net()))
        if name not in gates:
            gates[name] = {"index": len(gates) + 1, "master": splice.cells[name]["type"], "outputs": {}}
            gates[name]["inputs"] = [(input_pin, reference(input_bit)) for input_pin, input_bit in splice.inputs(name)]
        return ("net", gates[name]["outputs"].setdefault(pin, new_net()))

    for stem in new_registers:
        name = splice.stems[stem]
        master = splice.cells[name]["type"]
        if master not in twins:
            raise SystemExit(f"no register of the layout shows the scan twin of {master}")
        # A new register keeps its synthesised name unless a layout cell already has it.
        layout_register = layout_name(name)
        if layout_register in layout:
            layout_register = "splice" + layout_register
        registers[stem] = {"name": layout_register, "master": twins[master].most_common(1)[0][0], "outputs": {}}
    for stem in new_registers:
        registers[stem]["inputs"] = [(pin, reference(bit)) for pin, bit in splice.inputs(splice.stems[stem])]
    rewires = []
    for stem, pin in changed:
        bit = dict(splice.inputs(splice.stems[stem]))[pin]
        rewires.append((layout_name(base.stems[stem]), pin, reference(bit)))
    outputs = [(port, reference(splice.ports[port])) for port in changed_ports]

    with open(plan_path, "w") as plan:
        for stem in new_registers:
            register = registers[stem]
            plan.write("register " + tcl_list([register["name"], register["master"], pairs_list(register["inputs"]),
                                                pairs_list(register["outputs"].items(), False)]) + "\n")
        for name, gate in sorted(gates.items(), key=lambda item: item[1]["index"]):
            plan.write("gate " + tcl_list([f"splice_{gate['index']}", gate["master"], pairs_list(gate["inputs"]),
                                            pairs_list(gate["outputs"].items(), False)]) + "\n")
        for instance, pin, ref in rewires:
            plan.write("rewire " + tcl_list([instance, pin, tcl_list(ref)]) + "\n")
        for port, ref in outputs:
            plan.write("output " + tcl_list([port, tcl_list(ref)]) + "\n")

    with open(report_path, "w") as report:
        report.write(f"registers in the base netlist        {len(base.stems)}\n")
        report.write(f"registers in the splice netlist      {len(splice.stems)}\n")
        report.write(f"register inputs restructured         {len(restructured)}, proved unchanged {len(restructured) - len(unproved)}\n")
        report.write(f"new registers                        {len(new_registers)}\n")
        for stem in new_registers:
            report.write(f"  new {splice.stems[stem]} ({splice.cells[splice.stems[stem]]['type']})\n")
        report.write(f"registers merged otherwise           {len(renamed)}\n")
        for name, stem in sorted(renamed.items()):
            report.write(f"  {name} of the splice netlist is {base.stems[stem]} of the base\n")
        report.write(f"registers gone                       {len(gone_registers)}\n")
        for stem in gone_registers:
            report.write(f"  gone {base.stems[stem]}\n")
        changed_registers = sorted({stem for stem, _ in changed})
        report.write(f"changed registers and macros         {len(changed_registers)}\n")
        for stem in changed_registers:
            pins = [pin for other, pin in changed if other == stem]
            proof = " (not proved unchanged)" if any((stem, pin) in unproved for pin in pins) else ""
            report.write(f"  changed {base.stems[stem]}: {' '.join(pins)}{proof}\n")
        report.write(f"changed output ports                 {len(changed_ports)}\n")
        for port in changed_ports:
            report.write(f"  changed port {port}\n")
        report.write(f"gates copied                         {len(gates)}\n")
        for master, count in sorted(Counter(gate["master"] for gate in gates.values()).items()):
            report.write(f"  {master} {count}\n")
        report.write(f"layout nets reused                   {len(reused)}, {len(equal)} of them proved equal in value\n")
    if gone_registers:
        print(f"splice_cones: {len(gone_registers)} registers of the base are not in the splice netlist", file=sys.stderr)


if __name__ == "__main__":
    # A copied cone is followed recursively, and an adder's carry chain is deep.
    sys.setrecursionlimit(100000)
    main()
