#!/usr/bin/env python3
"""Functional patch between two netlists of the same top, as a Tcl file for the ECO round.

Usage: functional_patch.py FROZEN.v PATCHED.v LIBERTY OUT.tcl [REGISTER ...]

The registers named after the files get the whole fan-in cones of the patched netlist, with no
old net reused (see below).

Registers keep their names between the netlists, gates and nets don't, and synthesis maps
unchanged logic differently once anything has changed. So every net of both netlists is
simulated on the same random values of the registers, ports, macro outputs and module outputs,
and its values form its signature. A register of the patched netlist is new when the frozen one
has no register of its name, and changed when the signature of one of its input pins differs.
The gates of their fan-in cones are the patch, except where a net's signature matches a net of
the frozen netlist, which is then used in its place. Signatures that are almost constant are
never matched, because two rarely true signals can agree on every pattern. Uniform patterns
also hide differences that need two wide buses to be equal or a carry chain to run through, so
a match must hold again on a second family of patterns in which the leaves share a few random
streams, and the two nets must depend on the same leaves (a net that reads a new register is
never an old one). The sign-off's equivalence check judges the result.
"""

import hashlib
import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"^sg13g2_buf_\d+$")
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
RARE = 64                       # fewest ones or zeros of a signature that may be matched


# LIBERTY PIN DIRECTIONS
def read_directions(path):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    cell = None
    pin = None
    last_output = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and last_output:
                functions[cell][last_output] = match.group(1)
                continue
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                last_output = pin if match.group(1) == "output" else None
                pin = None
    return directions, functions


def python_function(text):
    """A Liberty function as a Python expression on integers of PATTERNS bits."""
    text = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
    return compile(text.strip(), "<liberty>", "eval")


# NETLIST
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [part for part in re.split(r",(?![^\[]*\])", text[1:-1])]
        return [unescape(part) for part in parts]
    return [unescape(text)]


def read_top(path, top):
    """Cells of the top module: name -> (master, {pin: [nets]}), with the top's ports."""
    text = open(path).read()
    start = re.search(r"^module %s\s*\(" % re.escape(top), text, re.M).start()
    end = text.index("\nendmodule", start)
    body = text[text.index(");", start) + 2:end]
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = [int(bound) for bound in width[1:-1].split(":")]
                bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        for target, source in zip(split_connection(left), split_connection(right)):
            assigns[target] = source
    cells = {}
    pattern = re.compile(r"^[ \t]*(\\?\S+)[ \t]+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, ports in pattern.findall(body):
        if master in ("wire", "input", "output", "assign", "module", "reg"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", ports, re.S):
            pins[pin] = split_connection(connection)
        cells[unescape(name)] = (unescape(master), pins)
    return cells, inputs, outputs, assigns


def random_bits(text):
    return int.from_bytes(hashlib.shake_256(text.encode()).digest(PATTERNS // 8), "little")


# Half the patterns of the second family give each leaf one of two shared streams, the other
# half one of four. Buses then equal each other, all ones or all zeros often, which uniform
# patterns never show for wide compares and carry chains.
HALF = (1 << (PATTERNS // 2)) - 1
POOLS = {count: [random_bits("pool %d %d" % (count, index)) for index in range(count)] for count in (2, 4)}


def leaf_value(key, family):
    if family == 0:
        return random_bits(repr(key))
    digest = hashlib.shake_256(repr(key).encode()).digest(4)
    low = POOLS[2][digest[1] % 2] & HALF
    high = POOLS[4][digest[2] % 4] & (MASK ^ HALF)
    return low | high


class Netlist:
    def __init__(self, path, top, directions, functions, family=0):
        self.family = family
        self.cells, self.inputs, self.outputs, self.assigns = read_top(path, top)
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            kind = directions.get(master)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - index)
                    output = kind.get(pin) == "output" if kind else pin in ("return_data",)
                    if output:
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
        self.leaves = {}
        self.values = {}
        self.supports = {}
        self.leaf_numbers = {}

    def is_gate(self, name):
        master = self.cells[name][0]
        pins = self.directions.get(master)
        return bool(pins) and master.startswith("sg13g2_") and "CLK" not in pins and "GATE" not in pins \
            and not master.startswith("sg13g2_tie")

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return [(pin, nets[0]) for pin, nets in sorted(pins.items())
                if self.directions[master].get(pin) == "input"]

    def leaf(self, net):
        """The leaf that drives a net through buffers and assignments, or None behind a gate."""
        self.value(net)
        return self.leaves.get(net)

    def value(self, net):
        """Signature of a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.assigns.get(current)
            if source is not None and source != current:
                if source in self.values:
                    self.values[current] = self.values[source]
                    if source in self.leaves:
                        self.leaves[current] = self.leaves[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            leaf = None
            if current in ("1'h0", "1'b0"):
                leaf = ("const", 0)
            elif current in ("1'h1", "1'b1"):
                leaf = ("const", 1)
            elif current in self.inputs:
                leaf = ("port", current)
            elif current not in self.driver:
                leaf = ("undriven", current)
            else:
                name, pin = self.driver[current]
                master = self.cells[name][0]
                if master.startswith("sg13g2_tie"):
                    leaf = ("const", 1 if "hi" in master else 0)
                elif not self.is_gate(name):
                    leaf = ("cell", name, pin)
            if leaf is not None:
                self.leaves[current] = leaf
                if leaf[0] == "const":
                    self.values[current] = MASK if leaf[1] else 0
                else:
                    self.values[current] = leaf_value(leaf, self.family)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.cells[name][0]
            inputs = self.inputs_of(name)
            missing = [input_net for _, input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if BUFFERS.match(master):
                source = inputs[0][1]
                self.values[current] = self.values[source]
                if source in self.leaves:
                    self.leaves[current] = self.leaves[source]
            else:
                scope = {pin_name: self.values[input_net] for pin_name, input_net in inputs}
                self.values[current] = eval(self.functions[master][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The leaves of a net's cone, as a set of bits numbered by leaf name."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.supports[current] = 0
                else:
                    self.supports[current] = 1 << LEAF_NUMBERS.setdefault(leaf, len(LEAF_NUMBERS))
                stack.pop()
                continue
            source = self.assigns.get(current)
            if source is not None and source != current:
                inputs = [source]
            else:
                inputs = [input_net for _, input_net in self.inputs_of(self.driver[current][0])]
            missing = [input_net for input_net in inputs if input_net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            bits = 0
            for input_net in inputs:
                bits |= self.supports[input_net]
            self.supports[current] = bits
            stack.pop()
        return self.supports[net]

    def registers(self):
        return {name for name in self.cells if not self.is_gate(name)
                and self.cells[name][0].startswith("sg13g2_")
                and "CLK" in self.directions.get(self.cells[name][0], {})}


LEAF_NUMBERS = {}


def tcl_word(text):
    return "{" + text + "}"


def matchable(value):
    ones = bin(value).count("1")
    return RARE <= ones <= PATTERNS - RARE


def main():
    frozen_path, patched_path, liberty, out_path = sys.argv[1:5]
    full_cones = sys.argv[5:]
    directions, functions = read_directions(liberty)
    for cell in functions:
        for pin in functions[cell]:
            functions[cell][pin] = python_function(functions[cell][pin])
    frozen = Netlist(frozen_path, "samoa_roi", directions, functions)
    patched = Netlist(patched_path, "samoa_roi", directions, functions)
    frozen_check = Netlist(frozen_path, "samoa_roi", directions, functions, family=1)
    patched_check = Netlist(patched_path, "samoa_roi", directions, functions, family=1)

    # SIGNATURES OF THE FROZEN NETLIST
    # Each signature names the net of its first driver in the frozen netlist, buffers left out.
    frozen_nets = {}
    for net in sorted(set(frozen.driver) | frozen.inputs):
        value = frozen.value(net)
        if not matchable(value):
            continue
        leaf = frozen.leaf(net)
        if leaf is None:
            driver = frozen.driver[net]
            while BUFFERS.match(frozen.cells[driver[0]][0]):
                driver = frozen.driver[frozen.inputs_of(driver[0])[0][1]]
            frozen_nets.setdefault(value, (("pin",) + driver, frozen_check.value(net), net))
        elif leaf[0] == "cell":
            frozen_nets.setdefault(value, (("pin", leaf[1], leaf[2]), frozen_check.value(net), net))
        elif leaf[0] == "port":
            frozen_nets.setdefault(value, (("port", leaf[1]), frozen_check.value(net), net))

    # NEW AND CHANGED REGISTERS
    frozen_registers = frozen.registers()
    patched_registers = patched.registers()
    new_registers = []
    changed = []
    for name in sorted(patched_registers):
        master, pins = patched.cells[name]
        if name not in frozen_registers:
            new_registers.append(name)
            continue
        if frozen.cells[name][0] != master:
            sys.exit("register %s changed its cell from %s to %s" % (name, frozen.cells[name][0], master))
        for pin, nets in sorted(pins.items()):
            if directions[master].get(pin) != "input":
                continue
            frozen_net = frozen.cells[name][1][pin][0]
            if patched.value(nets[0]) != frozen.value(frozen_net) \
                    or patched_check.value(nets[0]) != frozen_check.value(frozen_net):
                changed.append((name, pin, nets[0]))
    removed = sorted(frozen_registers - patched_registers)
    if removed:
        sys.exit("registers missing from the patched netlist: %s" % " ".join(removed))
    new_register_set = set(new_registers)
    for name in sorted(patched.outputs):
        if patched.value(name) != frozen.value(name) or patched_check.value(name) != frozen_check.value(name):
            sys.exit("output %s changed, which the round does not handle" % name)

    # CONES
    gates = {}
    new_nets = {}
    net_refs = {}
    rejected = set()

    def reference(net, reuse):
        leaf = patched.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return leaf
            if leaf[0] == "cell" and leaf[1] in new_register_set:
                return ("new", "patch_" + leaf[1] + "/" + leaf[2])
            if leaf[0] == "cell":
                return ("pin", leaf[1], leaf[2])
            if leaf[0] == "port":
                return leaf
            sys.exit("net %s has no driver" % net)
        value = patched.value(net)
        if reuse and value in frozen_nets:
            ref, check, frozen_net = frozen_nets[value]
            if check == patched_check.value(net) and frozen.support(frozen_net) == patched.support(net):
                return ref
            rejected.add(net)
        return None

    def visit(net, reuse=True):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in net_refs:
                continue
            ref = reference(current, reuse)
            if ref is not None:
                net_refs[current] = ref
                continue
            name, pin = patched.driver[current]
            master = patched.cells[name][0]
            if BUFFERS.match(master):
                source = patched.inputs_of(name)[0][1]
                if source in net_refs:
                    net_refs[current] = net_refs[source]
                else:
                    stack.append(current)
                    stack.append(source)
                continue
            net_refs[current] = ("new", "patch_net_%d" % len(new_nets))
            new_nets[current] = net_refs[current][1]
            gates[name] = master
            for _, input_net in patched.inputs_of(name):
                stack.append(input_net)

    # Whole cones first, so that the other cones share their copies and never the reverse.
    for name in full_cones:
        if name not in patched.cells:
            sys.exit("no register %s in the patched netlist" % name)
        master, pins = patched.cells[name]
        for pin, nets in pins.items():
            if directions[master].get(pin) == "input":
                visit(nets[0], reuse=False)
    for name in new_registers:
        master, pins = patched.cells[name]
        for pin, nets in pins.items():
            if directions[master].get(pin) == "input":
                visit(nets[0])
    for name, pin, net in changed:
        visit(net)

    # TCL
    def ref_text(ref):
        return "{" + " ".join(tcl_word(str(part)) for part in ref) + "}"

    with open(out_path, "w") as handle:
        handle.write("# Generated by eco/functional_patch.py from %s and %s.\n" % (frozen_path, patched_path))
        handle.write("set patch_gates {\n")
        for name in sorted(gates):
            master, pins = patched.cells[name]
            connections = []
            for pin, nets in sorted(pins.items()):
                if directions[master].get(pin) == "output":
                    connections.append("%s %s" % (pin, ref_text(("new", new_nets[nets[0]]))))
                else:
                    connections.append("%s %s" % (pin, ref_text(net_refs[nets[0]])))
            handle.write("  {%s %s {%s}}\n" % (tcl_word("patch_" + name), master, " ".join(connections)))
        handle.write("}\n")
        handle.write("set patch_registers {\n")
        for name in new_registers:
            master, pins = patched.cells[name]
            connections = []
            for pin, nets in sorted(pins.items()):
                if directions[master].get(pin) == "output":
                    connections.append("%s %s" % (pin, ref_text(("new", "patch_" + name + "/" + pin))))
                else:
                    connections.append("%s %s" % (pin, ref_text(net_refs[nets[0]])))
            handle.write("  {%s %s {%s}}\n" % (tcl_word(name), master, " ".join(connections)))
        handle.write("}\n")
        handle.write("set patch_changed {\n")
        for name, pin, net in changed:
            handle.write("  {%s %s %s}\n" % (tcl_word(name), pin, ref_text(net_refs[net])))
        handle.write("}\n")

    print("patch: %d new registers, %d changed register pins, %d gates, %d frozen nets used, "
          "%d matches refused by the second family"
          % (len(new_registers), len(changed), len(gates),
             len({ref for ref in net_refs.values() if ref[0] in ("pin", "port")}), len(rejected)))


if __name__ == "__main__":
    main()
