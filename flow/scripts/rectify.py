#!/usr/bin/env python3
"""Functional ECO: the cells that a layout's netlist needs to compute what a new netlist computes.

Both netlists are flat and share their registers, macros and ports by name.
Random values at those leaves give every net a signature, and each sink (a
register's data pin, a macro's input, an output port) whose signature differs
must be mended. Where a select is given, the change is taken to choose, where
the select holds, another value than the old logic's: one gate input close to
the sink then takes a 2:1 choice between its own net and a net of that value,
which the layout carries or which is copied from the new netlist. Any other
sink is driven anew from the new netlist's cone, which stops at the first net
that the layout already carries. The result is a Tcl file of odb edits for
the layout's database; an equivalence check of the result must follow.
"""
import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256                      # 16,384 patterns
SEED = 0                         # another draw for the final check
BIASES = (0.5, 0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.99, 0.01, 0.995, 0.005)
SINK_PINS = {"D"}                # of registers; SE and SI are scan, which the layout alone has
# Cells with the same pins and the complementary function, for inverted choices.
COMPLEMENTS = {"NOR2x1": "OR2x2", "OR2x2": "NOR2x1", "NAND2x1": "AND2x2", "AND2x2": "NAND2x1",
               "NOR3x1": "OR3x1", "OR3x1": "NOR3x1", "AND3x1": "NAND3x1", "NAND3x1": "AND3x1",
               "AO21x1": "AOI21x1", "AOI21x1": "AO21x1", "OA21x2": "OAI21x1", "OAI21x1": "OA21x2",
               "AO22x1": "AOI22x1", "AOI22x1": "AO22x1", "OA22x2": "OAI22x1", "OAI22x1": "OA22x2",
               "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2", "BUFx2": "INVx2"}
MODULI = (8, 16, 32, 33, 46, 47, 48, 64, 128, 1 << 30)
MIN_CHOICE = 32                  # samples of each value where the select holds, for a choice
MIN_SHARE = 0.004                # a signature this close to constant is matched only by its cone


# LIBERTY
def read_liberty(paths):
    """Returns {cell: {"inputs": [...], "outputs": {pin: function}, "sequential": bool, "macro": bool}}."""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*);?')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            # Tables carry no groups or attributes that matter here.
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = "\n".join(line for line in text.splitlines() if "{" in line or "}" in line or ":" in line)
        stack = []
        cell = None
        pin = None
        for match in token.finditer(text):
            group, name, attribute, value = match.group(1), match.group(2), match.group(3), match.group(4)
            if group:
                stack.append(group)
                name = name.strip().strip('"')
                if group == "cell" and len(stack) == 2:
                    cell = {"inputs": [], "outputs": {}, "sequential": False, "macro": False, "buses": {}}
                    cells[name] = cell
                elif group in ("ff", "latch", "statetable", "clock_gating_integrated_cell") and cell is not None:
                    cell["sequential"] = True
                elif group in ("pin", "bus") and cell is not None and len(stack) in (3, 4):
                    if group == "bus":
                        cell["macro"] = True
                    pin = {"name": name, "direction": None, "function": None, "kind": group}
                    cell.setdefault("pins", []).append(pin)
                continue
            if match.group(0) == "}":
                if stack:
                    closed = stack.pop()
                    if closed in ("pin", "bus"):
                        pin = None
                    if closed == "cell":
                        cell = None
                continue
            if pin is not None and stack and stack[-1] in ("pin", "bus"):
                value = value.strip().strip('"')
                if attribute == "direction":
                    pin["direction"] = value
                elif attribute == "function":
                    pin["function"] = value
                elif attribute == "clock_gate_out_pin" or attribute == "state_function":
                    cell["sequential"] = True
            elif cell is not None and attribute == "clock_gating_integrated_cell":
                cell["sequential"] = True
    for cell in cells.values():
        for pin in cell.pop("pins", []):
            if pin["direction"] == "input":
                cell["inputs"].append(pin["name"])
            elif pin["direction"] == "output":
                cell["outputs"][pin["name"]] = pin["function"]
            if pin["kind"] == "bus":
                cell["buses"][pin["name"]] = pin["direction"]
        # A block or memory: outputs without a function and no state group.
        if not cell["sequential"] and any(function is None for function in cell["outputs"].values()):
            cell["macro"] = True
        if cell["sequential"]:
            cell["macro"] = False
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over arrays named by pin."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES", "ZEROS"}
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function {text!r} names {sorted(unknown)}")
    return compile(expression, "<liberty>", "eval")


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}       # name: (master, {pin: [net bits, MSB first]})
        self.aliases = []         # (left bits, right bits) of assign statements
        self.name = None
        position = 0
        statements = []
        current = []
        for item in tokens:
            if item == ";":
                statements.append(current)
                current = []
            else:
                current.append(item)
        for words in statements:
            if not words:
                continue
            if words[0] == "module":
                self.name = clean(words[1])
                continue
            if words[0] == "endmodule":
                if len(words) > 1:
                    statements.append(words[1:])
                continue
            if words[0] in ("input", "output", "wire", "inout", "reg"):
                self.declare(words)
                continue
            if words[0] == "assign":
                equals = words.index("=")
                self.aliases.append((self.bits(words[1:equals]), self.bits(words[equals + 1:])))
                continue
            self.instance(words)

    def declare(self, words):
        kind = words[0]
        rest = words[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            name = clean(name)
            self.widths[name] = (msb, lsb)
            if kind == "input":
                self.inputs.append(name)
            elif kind == "output":
                self.outputs.append(name)

    def port_bits(self, names):
        bits = []
        for name in names:
            msb, lsb = self.widths.get(name, (None, None))
            if msb is None:
                bits.append(name)
            else:
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        return bits

    def bits(self, words):
        """Net bits of an expression: a net, a bit or part select, a constant or a concatenation."""
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                width, _, value = word.partition("'")
                base, digits = value[0].lower(), value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                bits.extend("1'b1" if (number >> bit) & 1 else "1'b0" for bit in range(int(width) - 1, -1, -1))
                index += 1
                continue
            name = clean(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                close = words.index("]", index)
                select = words[index + 2:close]
                if len(select) == 1:
                    bits.append(f"{name}[{select[0]}]")
                else:
                    msb, lsb = int(select[0]), int(select[2])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                index = close + 1
                continue
            msb, lsb = self.widths.get(name, (None, None))
            if msb is None:
                bits.append(name)
            else:
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            index += 1
        return bits

    def instance(self, words):
        master = clean(words[0])
        name = clean(words[1])
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(words):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(words[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)


def clean(word):
    return word[1:] if word.startswith("\\") else word


# SIMULATION
class Simulation:
    def __init__(self, netlist, library, label, ignored_pins=()):
        self.ignored_pins = ignored_pins
        self.netlist = netlist
        self.library = library
        self.label = label
        self.find = {}
        self.values = {}
        self.driver = {}          # net: (instance, pin) or ("port", name)
        self.readers = defaultdict(list)
        self.leaf = {}            # net: leaf key
        self.sinks = {}           # key: net
        self.compiled = {}
        self.connect()

    def root(self, net):
        path = []
        while net in self.find:
            path.append(net)
            net = self.find[net]
        for item in path:
            self.find[item] = net
        return net

    def connect(self):
        netlist = self.netlist
        for left, right in netlist.aliases:
            for a, b in zip(left, right):
                a, b = self.root(a), self.root(b)
                if a != b:
                    if b.startswith("1'b"):
                        a, b = b, a
                    self.find[b] = a
        for port in netlist.port_bits(netlist.inputs):
            net = self.root(port)
            self.leaf[net] = ("port", port)
            self.driver[net] = ("port", port)
        for name, (master, pins) in netlist.instances.items():
            cell = self.library.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit(f"rectify: {self.label}: no Liberty for {master} ({name})")
            outputs = set(cell["outputs"]) | {pin for pin, way in cell["buses"].items() if way == "output"}
            for pin, bits in pins.items():
                count = len(bits)
                for position, bit in enumerate(bits):
                    net = self.root(bit)
                    pin_bit = pin if count == 1 and pin not in cell["buses"] else f"{pin}[{count - 1 - position}]"
                    if pin in outputs:
                        if net.startswith("1'b"):
                            continue
                        self.driver[net] = (name, pin_bit)
                        if cell["sequential"] or cell["macro"] or cell["outputs"].get(pin) is None:
                            self.leaf[net] = ("pin", name, pin_bit)
                    else:
                        self.readers[net].append((name, pin_bit))
                        if (cell["macro"] and "clk" not in pin.lower()) or (cell["sequential"] and pin in SINK_PINS):
                            if not any(fnmatch.fnmatchcase(f"{name}/{pin_bit}", pattern)
                                       for pattern in self.ignored_pins):
                                self.sinks[("pin", name, pin_bit)] = net
        for port in netlist.port_bits(netlist.outputs):
            self.sinks[("port", port)] = self.root(port)

    def run(self, draw):
        values = self.values
        values["1'b0"] = np.zeros(WORDS, dtype=np.uint64)
        values["1'b1"] = ~np.zeros(WORDS, dtype=np.uint64)
        for net, key in self.leaf.items():
            values[net] = draw(key)
        order = self.order()
        for name in order:
            master, pins = self.netlist.instances[name]
            cell = self.library[master]
            arguments = {"ONES": values["1'b1"], "ZEROS": values["1'b0"]}
            for pin in cell["inputs"]:
                bits = pins.get(pin)
                net = self.root(bits[0]) if bits else None
                arguments[pin] = values.get(net, values["1'b0"]) if net else values["1'b0"]
            for pin, function in cell["outputs"].items():
                bits = pins.get(pin)
                if not bits:
                    continue
                net = self.root(bits[0])
                code = self.compiled.get((master, pin))
                if code is None:
                    code = compile_function(function, cell["inputs"])
                    self.compiled[(master, pin)] = code
                result = eval(code, {}, arguments)
                values[net] = np.asarray(result, dtype=np.uint64)
        for net in list(self.readers) + list(self.sinks.values()):
            if net not in values:
                values[net] = draw(("undriven", net))

    def order(self):
        """Combinational cells, each after the cells that drive its inputs."""
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.library.get(master)
            if cell is None or cell["sequential"] or cell["macro"] or not cell["outputs"]:
                continue
            inputs = set()
            for pin in cell["inputs"]:
                for bit in pins.get(pin, []):
                    net = self.root(bit)
                    source = self.driver.get(net)
                    if source and source[0] != "port" and net not in self.leaf:
                        inputs.add(source[0])
            pending[name] = len(inputs)
            for source in inputs:
                waiting[source].append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for reader in waiting.get(name, []):
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
        if len(order) != len(pending):
            raise SystemExit(f"rectify: {self.label}: combinational loop through "
                             f"{len(pending) - len(order)} cells")
        return order


def generator(*key):
    seed = int.from_bytes(hashlib.sha256(repr((SEED,) + key).encode()).digest()[:8], "little")
    return np.random.default_rng(seed)


def drawer():
    """Leaf values. Most patterns are biased random bits. In every fourth one,
    each register word in turn takes, with odds of 0.7, bits that depend only on
    their index, so that words compare equal often enough for comparators to
    fire."""
    count = WORDS * 64
    biases = np.array([BIASES[index % len(BIASES)] for index in range(count)])
    indexed = (np.arange(count) % 4) == 3
    # A packed array of words numbers its bits on across the words, so each
    # indexed pattern reads the index modulo one of the usual word widths.
    modulus = np.array(MODULI)[(np.arange(count) // 4) % len(MODULI)]
    cache = {}
    by_index = {}

    def index_bits(index):
        if index not in by_index:
            bits = np.zeros(count, dtype=bool)
            for width in MODULI:
                chosen = modulus == width
                bits[chosen] = (generator("index", width, index % width).random(count) < 0.5)[chosen]
            by_index[index] = bits
        return by_index[index]

    def draw(key):
        if key not in cache:
            bits = generator(key).random(count) < biases
            name = key[1] if key[0] == "pin" else key[-1]
            match = re.search(r"\[(\d+)\][^\[]*$", name)
            if match:
                word = re.sub(r"\[\d+\]", "", name)
                chosen = indexed & (generator("word", word).random(count) < 0.7)
                bits = np.where(chosen, index_bits(int(match.group(1))), bits)
            cache[key] = np.packbits(bits, bitorder="little").view(np.uint64).copy()
        return cache[key]
    return draw


def informative(signature):
    share = np.unpackbits(signature.view(np.uint8)).sum() / (WORDS * 64)
    return MIN_SHARE <= share <= 1 - MIN_SHARE


# RECTIFICATION
class Patch:
    def __init__(self, old, new, library, prefix, inverter):
        self.old = old
        self.new = new
        self.library = library
        self.prefix = prefix
        self.inverter = inverter
        self.known = {}
        self.complement = {}
        for net, value in old.values.items():
            if net.startswith("1'b") or net not in old.driver:
                continue
            if not informative(value):
                continue
            self.known.setdefault(value.tobytes(), net)
        self.new_masked = {}
        self.choices = {}
        self.select_inverted = None
        self.rewires = []
        self.chooser = "AO22x1_ASAP7_75t_R"
        self.made = {}            # new net: layout net
        self.cells = []           # (name, master, {pin: net})
        self.nets = []
        self.inverted = {}

    def evaluate(self, master, values):
        """A cell's outputs on given input signatures."""
        cell = self.library[master]
        arguments = {"ONES": self.old.values["1'b1"], "ZEROS": self.old.values["1'b0"]}
        arguments.update(values)
        return {pin: np.asarray(eval(compile_function(function, cell["inputs"]), {}, arguments), dtype=np.uint64)
                for pin, function in cell["outputs"].items()}

    def select_patch(self, sink_net, required, select, select_net, depth=4):
        """Rewires one input of a gate on the sink's old cone through a 2:1 choice
        (select ? existing net : the input's own net). Returns False where no gate
        of the first few stages serves."""
        select_value = self.new.values[select]
        net = sink_net
        for _ in range(depth):
            source = self.old.driver.get(net)
            if source is None or net in self.old.leaf or source[0] == "port":
                return False
            # A gate whose output reaches more than the sink's path would
            # carry the change to its other readers too.
            if len(self.old.readers.get(net, [])) != 1:
                return False
            instance = source[0]
            master, pins = self.old.netlist.instances[instance]
            cell = self.library[master]
            if len(cell["outputs"]) != 1:
                return False
            output = next(iter(cell["outputs"]))
            inputs = {pin: self.old.root(pins[pin][0]) for pin in cell["inputs"] if pins.get(pin)}
            # A buffer or inverter only carries the value of the gate ahead of
            # it, where the choice goes; at the buffer it would have to carry
            # the rest of that gate's function too.
            if master.startswith(("BUF", "HB")) and len(inputs) == 1:
                net = next(iter(inputs.values()))
                continue
            if master.startswith("INV") and len(inputs) == 1:
                net = next(iter(inputs.values()))
                required = ~required
                continue
            values = {pin: self.old.values[name] for pin, name in inputs.items()}
            for pin, name in inputs.items():
                low = self.evaluate(master, {**values, pin: self.old.values["1'b0"]})[output]
                high = self.evaluate(master, {**values, pin: self.old.values["1'b1"]})[output]
                if not np.array_equal((low ^ high), ~np.zeros(WORDS, dtype=np.uint64)):
                    continue
                # The output follows this input (or its complement) on every pattern.
                wanted = required ^ low
                own = self.old.values[name]
                if np.any((wanted ^ own) & ~select_value):
                    continue
                choice = self.chosen_net(wanted & select_value)
                if choice is None:
                    choice = self.chosen_net(~wanted & select_value)
                    if choice is not None:
                        choice = self.inverse(choice)
                if choice is None:
                    continue
                made = self.choice(choice, name, select_net)
                self.rewires.append((instance, pin, made))
                return True
            return False
        return False

    def chosen_net(self, masked_value):
        """The kept wire of that value where the select holds, as a layout net.
        Only kept wires serve: a net of the layout that agrees with one only
        where the select holds in the samples may differ elsewhere."""
        key = masked_value.tobytes()
        ones = np.unpackbits(masked_value.view(np.uint8)).sum()
        if ones < MIN_CHOICE or ones > self.select_count - MIN_CHOICE:
            return None
        if key in self.new_masked:
            return self.build(self.new_masked[key])
        return None

    def inverse(self, net):
        """The complement of a net: a new cell of the complementary kind where
        the net comes from a new cell, else an inverter."""
        if net in self.inverted:
            return self.inverted[net]
        for index, (name, master, connections) in enumerate(self.cells):
            if connections.get("Y") != net:
                continue
            kind, _, flavour = master.partition("_ASAP7_75t_")
            other = COMPLEMENTS.get(kind)
            if other and f"{other}_ASAP7_75t_{flavour}" in self.library:
                output = self.net_name()
                self.cells.append((self.cell_name(), f"{other}_ASAP7_75t_{flavour}", {**connections, "Y": output}))
                self.inverted[net] = output
                return output
            break
        output = self.net_name()
        self.cells.append((self.cell_name(), self.inverter[0],
                           {self.inverter[1]: net, self.inverter[2]: output}))
        self.inverted[net] = output
        return output

    def choice(self, chosen, own, select_net):
        key = (chosen, own)
        if key not in self.choices:
            if self.select_inverted is None:
                self.select_inverted = self.net_name()
                self.cells.append((self.cell_name(), self.inverter[0],
                                   {self.inverter[1]: select_net, self.inverter[2]: self.select_inverted}))
            output = self.net_name()
            self.cells.append((self.cell_name(), self.chooser,
                               {"A1": select_net, "A2": chosen, "B1": self.select_inverted, "B2": own, "Y": output}))
            self.choices[key] = output
        return self.choices[key]

    def net_name(self):
        name = f"{self.prefix}net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def cell_name(self):
        return f"{self.prefix}cell_{len(self.cells)}"

    def build(self, net):
        """A layout net that carries what the new netlist's net carries."""
        if net in self.made:
            return self.made[net]
        value = self.new.values[net]
        if informative(value):
            match = self.known.get(value.tobytes())
            if match:
                self.made[net] = match
                return match
            match = self.known.get((~value).tobytes())
            if match:
                if match not in self.inverted:
                    output = self.net_name()
                    self.cells.append((self.cell_name(), self.inverter[0],
                                       {self.inverter[1]: match, self.inverter[2]: output}))
                    self.inverted[match] = output
                self.made[net] = self.inverted[match]
                return self.inverted[match]
        source = self.new.driver.get(net)
        if source is None or net in self.new.leaf:
            raise SystemExit(f"rectify: new net {net} ({source}) is a register, macro or port output "
                             "that the layout lacks")
        instance, _ = source
        master, pins = self.new.netlist.instances[instance]
        cell = self.library[master]
        connections = {}
        outputs = {}
        for pin in cell["outputs"]:
            bits = pins.get(pin)
            if bits:
                made = self.net_name()
                outputs[self.new.root(bits[0])] = made
                connections[pin] = made
        for new_net, made in outputs.items():
            self.made[new_net] = made
        for pin in cell["inputs"]:
            bits = pins.get(pin)
            if not bits:
                continue
            bit = self.new.root(bits[0])
            if bit.startswith("1'b"):
                connections[pin] = bit
            else:
                connections[pin] = self.build(bit)
        self.cells.append((self.cell_name(), master, connections))
        return self.made[net]


# CHECK OF THE RESULT
def patched_netlist(path, cells, rewired):
    """The layout's netlist with the new cells and rewired pins."""
    netlist = Netlist(path)
    for name, master, connections in cells:
        netlist.instances[name] = (master, {pin: [net] for pin, net in connections.items()})
    for instance, pin, made in rewired:
        master, pins = netlist.instances[instance]
        bus = re.match(r"(\w+)\[(\d+)\]$", pin)
        if pin in pins:
            pins[pin] = [made]
        elif bus and bus.group(1) in pins:
            bits = pins[bus.group(1)]
            bits[len(bits) - 1 - int(bus.group(2))] = made
        else:
            raise SystemExit(f"rectify: no pin {pin} on {instance}")
    return netlist


def check_result(arguments, library, cells, rewired, seed):
    """Simulates the patched netlist and the new one on a fresh draw; returns
    the sinks where they differ."""
    global SEED
    SEED = seed
    draw = drawer()
    patched = Simulation(patched_netlist(arguments.old, cells, rewired), library, "patched", arguments.ignore_pins)
    new = Simulation(Netlist(arguments.new), library, "new", arguments.ignore_pins)
    patched.run(draw)
    new.run(draw)
    differ = []
    for key in sorted(set(new.sinks) & set(patched.sinks)):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.ignore_ports):
            continue
        if not np.array_equal(new.values[new.sinks[key]], patched.values[patched.sinks[key]]):
            differ.append(key)
    return differ


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="the layout's netlist")
    parser.add_argument("--new", required=True, help="the netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R A Y")
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-cells", type=int, default=5000)
    parser.add_argument("--ignore-ports", nargs="*", default=[],
                        help="output ports that only the layout drives (scan outputs), as glob patterns")
    parser.add_argument("--select", help="a net of the new netlist (a kept wire) that chooses, where it is "
                        "set, between the old logic's value and another net; the sinks are then mended by a "
                        "2:1 choice at one gate input each, where that serves")
    parser.add_argument("--probe", help="the new RTL with kept wires for --select and --choices; "
                        "it must compute what --new computes")
    parser.add_argument("--choices", nargs="*", default=[],
                        help="kept wires of the new netlist (glob patterns) that a choice may take where the "
                        "layout has no net of that value")
    parser.add_argument("--ignore-pins", nargs="*", default=[],
                        help="macro input pins (INSTANCE/PIN globs) that only the layout wires, such as scan inputs")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Simulation(Netlist(arguments.old), library, "layout", arguments.ignore_pins)
    new = Simulation(Netlist(arguments.new), library, "new", arguments.ignore_pins)
    draw = drawer()
    old.run(draw)
    new.run(draw)
    lines = []
    problems = []
    if arguments.probe:
        # The probe netlist is the changed RTL with kept wires: it must compute
        # what the new netlist computes at every sink.
        probe = Simulation(Netlist(arguments.probe), library, "probe", arguments.ignore_pins)
        probe.run(draw)
        differ = [key for key in set(probe.sinks) & set(new.sinks)
                  if not np.array_equal(probe.values[probe.sinks[key]], new.values[new.sinks[key]])]
        if differ or set(probe.sinks) != set(new.sinks):
            raise SystemExit(f"rectify: the probe netlist differs from the new one at {len(differ)} sinks")
        new = probe

    only_new = sorted(set(new.sinks) - set(old.sinks))
    only_old = sorted(set(old.sinks) - set(new.sinks))
    for key in only_new:
        problems.append(f"sink only in the new netlist: {key}")
    for key in only_old:
        lines.append(f"sink only in the layout, left as it is: {key}")
    changed = []
    for key in sorted(set(new.sinks) & set(old.sinks)):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.ignore_ports):
            lines.append(f"port that only the layout drives, not compared: {key[1]}")
            continue
        if not np.array_equal(new.values[new.sinks[key]], old.values[old.sinks[key]]):
            changed.append(key)
    patch = Patch(old, new, library, arguments.prefix, arguments.inverter.split())
    rewired = []
    by_sink = {}
    if arguments.select:
        # Copies of one kept wire may keep only one of their names.
        found = sorted(net for net in new.values if fnmatch.fnmatchcase(net, arguments.select))
        if not found:
            raise SystemExit(f"rectify: no net {arguments.select} in the new netlist")
        select = new.root(found[0])
        select_value = new.values[select]
        select_net = patch.build(select)
        patch.select_count = np.unpackbits(select_value.view(np.uint8)).sum()
        for net, value in new.values.items():
            if any(fnmatch.fnmatchcase(net, pattern) for pattern in arguments.choices):
                patch.new_masked.setdefault((value & select_value).tobytes(), net)
    for key in changed:
        if key[0] != "pin":
            problems.append(f"output port {key[1]} changes; ports are not rewired")
            continue
        if arguments.select and patch.select_patch(old.sinks[key], new.values[new.sinks[key]], select, select_net):
            by_sink[key] = patch.rewires[-1]
            continue
        made = patch.build(new.sinks[key])
        rewired.append((key[1], key[2], made))

    # A choice rests on samples where the select holds, which are few. Each
    # one that a fresh draw finds wrong gives way to the new netlist's cone.
    for seed in (1, 2, 3):
        differ = check_result(arguments, library, patch.cells, rewired + list(by_sink.values()), seed)
        fallen = [key for key in differ if key in by_sink]
        lines.append(f"choices wrong on draw {seed}: {len(fallen)}")
        if not fallen:
            break
        for key in fallen:
            del by_sink[key]
            rewired.append((key[1], key[2], patch.build(new.sinks[key])))
    chosen = len(by_sink)
    rewired.extend(by_sink.values())
    # New cells that nothing reads any more (a choice took their complement).
    while True:
        read = {net for _, master, connections in patch.cells
                for pin, net in connections.items() if pin in library[master]["inputs"]}
        read |= {made for _, _, made in rewired}
        kept = [cell for cell in patch.cells
                if any(net in read for pin, net in cell[2].items() if pin in library[cell[1]]["outputs"])]
        if len(kept) == len(patch.cells):
            break
        patch.cells = kept
    made_nets = {net for _, master, connections in patch.cells
                 for pin, net in connections.items() if pin in library[master]["outputs"]}
    patch.nets = [net for net in patch.nets if net in made_nets]
    if len(patch.cells) > arguments.max_cells:
        problems.append(f"{len(patch.cells)} new cells, over the limit of {arguments.max_cells}")

    differ = check_result(arguments, library, patch.cells, rewired, 9)
    lines.append(f"sinks that differ on a fresh draw after the edits: {len(differ)}")
    for key in differ[:20]:
        problems.append(f"after the edits the sink {key} still differs on a fresh draw")
    masters = defaultdict(int)
    for _, master, _ in patch.cells:
        masters[master] += 1
    lines.insert(0, f"sinks compared: {len(set(new.sinks) & set(old.sinks))}")
    lines.insert(1, f"sinks changed: {len(changed)}")
    lines.insert(2, f"cells added: {len(patch.cells)}")
    lines.insert(3, f"nets added: {len(patch.nets)}")
    lines.insert(4, f"sinks mended by a choice at a gate input: {chosen}")
    for master in sorted(masters):
        lines.append(f"  {master} {masters[master]}")
    for instance, pin, made in rewired:
        lines.append(f"rewired: {instance}/{pin} <- {made}")
    lines.extend(f"problem: {item}" for item in problems)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    edits = [f"set eco_cells {{}}", f"set eco_nets {{}}"]
    for name in patch.nets:
        edits.append(f"lappend eco_nets [eco_net {tcl_name(name)}]")
    for name, master, connections in patch.cells:
        pairs = " ".join(f"{tcl_name(pin)} {tcl_name(net)}" for pin, net in sorted(connections.items()))
        edits.append(f"lappend eco_cells [eco_cell {tcl_name(name)} {master} {{{pairs}}}]")
    for instance, pin, made in rewired:
        edits.append(f"eco_rewire {tcl_name(instance)} {tcl_name(pin)} {tcl_name(made)}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    print("\n".join(lines[:5]))
    if problems:
        for item in problems:
            print(f"rectify: {item}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
