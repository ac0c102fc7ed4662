import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# KIT CELLS
# The platform ships behavioural models of its RVT cells only. The L and SL
# flavours share their function, so each is a thin wrapper of the RVT model.
KIT_MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_")


class NetlistError(Exception):
    pass


# PARSING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{}.,;:=]", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # names in header order
        self.directions = {}         # name -> input or output
        self.widths = {}             # name -> (msb, lsb) or None
        self.instances = {}          # name -> (cell, {pin: [net, ...] msb first})
        self.assigns = []            # (left net, right net)

    def port_bits(self, name):
        """Bit names of a port, msb first."""
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_netlist(path):
    """Returns the modules of a flat netlist by name."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"netlist {path} is missing")
    stream = tokens(path.read_text())
    modules = {}
    for token in stream:
        if token == "module":
            module = _read_module(stream)
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"netlist {path} holds no module")
    return modules


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _read_statement(stream):
    items = []
    for token in stream:
        if token == ";":
            return items
        if token == "endmodule" and not items:
            return [token]
        items.append(token)
    raise NetlistError("netlist ends inside a statement")


def _bits(items):
    """Net bits from the tokens of a connection, msb first."""
    bits = []
    index = 0
    while index < len(items):
        token = items[index]
        if token in "{},":
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == "[":
            close = items.index("]", index)
            bits.append(f"{_name(token)}[{''.join(items[index + 2:close])}]")
            index = close + 1
            continue
        bits.append(_name(token))
        index += 1
    return bits


def _read_module(stream):
    header = _read_statement(stream)
    module = Module(_name(header[0]))
    module.ports = [_name(token) for token in header[1:] if token not in "(),"]
    while True:
        items = _read_statement(stream)
        if not items:
            continue
        keyword = items[0]
        if keyword == "endmodule":
            return module
        if keyword in ("input", "output", "inout"):
            width = None
            rest = items[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = "".join(rest[1:close]).split(":")
                width = (int(msb), int(lsb))
                rest = rest[close + 1:]
            for token in rest:
                if token != ",":
                    module.directions[_name(token)] = keyword
                    module.widths[_name(token)] = width
            continue
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            equal = items.index("=")
            left = _bits(items[1:equal])
            right = _bits(items[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(items)}")
            module.assigns.extend(zip(left, right))
            continue
        cell = keyword
        name = _name(items[1])
        pins = {}
        index = 3
        while index < len(items) - 1:
            if items[index] == ".":
                pin = items[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token = items[end]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = _bits(items[start:end])
                index = end + 1
            else:
                index += 1
        module.instances[name] = (cell, pins)


# PIN DIRECTIONS
def kit_outputs():
    """Output pins of each kit cell, by base name without the flavour."""
    outputs = {}
    for file_name in KIT_MODELS:
        path = KIT_MODEL_DIR / file_name
        if not path.is_file():
            raise NetlistError(f"kit model {path} is missing")
        module = None
        for line in path.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = FLAVOUR.match(found.group(1))
                continue
            found = re.match(r"\s*output\s+([^;]+);", line)
            if found and module:
                outputs[module.group(1)] = [word.strip() for word in found.group(1).split(",")]
    return outputs


def output_pins(cell, kit, boxes):
    if cell in boxes:
        module = boxes[cell]
        return [port for port in module.ports if module.directions.get(port) == "output"]
    found = FLAVOUR.match(cell)
    if found and found.group(1) in kit:
        return kit[found.group(1)]
    if cell.startswith("fakeram"):
        return ["rd_out"]
    if cell.startswith("fakeregfile"):
        return ["rdata_out"]
    raise NetlistError(f"no pin directions for cell {cell}")


class Connectivity:
    """The driver of every net of one module, with assigns taken as wires."""

    def __init__(self, module, kit, boxes):
        self.module = module
        self.boxes = boxes
        self.driver = {}
        for name, (cell, pins) in module.instances.items():
            if PHYSICAL_ONLY.match(cell):
                continue
            for pin in output_pins(cell, kit, boxes):
                if pin not in pins:
                    continue
                bits = pins[pin]
                if cell in boxes:
                    names = boxes[cell].port_bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{name}: pin {pin} has {len(bits)} bits, {cell} has {len(names)}")
                    for net, bit_name in zip(bits, names):
                        self.driver[net] = (name, bit_name)
                else:
                    self.driver[bits[0]] = (name, pin)
        self.alias = {left: right for left, right in module.assigns}
        self.inputs = set()
        for port in module.ports:
            if module.directions.get(port) == "input":
                self.inputs.update(module.port_bits(port))

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def pin_net(self, instance, pin_bit):
        cell, pins = self.module.instances[instance]
        if "[" in pin_bit and cell in self.boxes:
            pin = pin_bit[:pin_bit.index("[")]
            names = self.boxes[cell].port_bits(pin)
            bits = pins.get(pin, [])
            return bits[names.index(pin_bit)] if len(bits) == len(names) else None
        bits = pins.get(pin_bit)
        return bits[0] if bits else None


# SCAN CHAINS
def trace_chain(connect, out_port, box_chains=None):
    """Walks a chain back from a scan output to a scan input.

    Returns a dict with the input reached (or None), the scan flops of this
    module in shift order, the box segments passed, the total length, the
    number of inversions and the reason where the walk stopped.
    """
    box_chains = box_chains or {}
    net = connect.source(out_port)
    flops = []
    segments = []
    inversions = 0
    length = 0
    visited = set()
    while True:
        if net in connect.inputs:
            return {"input": net, "flops": flops[::-1], "segments": segments[::-1], "length": length,
                    "inversions": inversions, "stop": None}
        if net in visited:
            return _stopped(flops, segments, length, inversions, f"loop at net {net}")
        visited.add(net)
        if net not in connect.driver:
            return _stopped(flops, segments, length, inversions, f"net {net} has no driver")
        instance, pin = connect.driver[net]
        cell = connect.module.instances[instance][0]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(instance)
            length += 1
            inversions += 1
            next_net = connect.pin_net(instance, "SI")
        elif BUFFER.match(cell) and pin == "Y":
            next_net = connect.pin_net(instance, "A")
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
            next_net = connect.pin_net(instance, "A")
        elif cell in connect.boxes and pin.startswith("scan_out["):
            index = pin[len("scan_out["):-1]
            chain = box_chains.get(cell, {}).get(f"scan_out[{index}]")
            if chain is None or chain["input"] != f"scan_in[{index}]":
                return _stopped(flops, segments, length, inversions,
                                f"{instance} chain {index} is not traced in {cell}")
            segments.append((instance, int(index), chain["length"]))
            length += chain["length"]
            inversions += chain["inversions"]
            next_net = connect.pin_net(instance, f"scan_in[{index}]")
        else:
            return _stopped(flops, segments, length, inversions, f"reaches {instance} ({cell}) pin {pin}")
        if next_net is None:
            return _stopped(flops, segments, length, inversions, f"{instance} has no scan input net")
        net = connect.source(next_net)


def _stopped(flops, segments, length, inversions, reason):
    return {"input": None, "flops": flops[::-1], "segments": segments[::-1], "length": length,
            "inversions": inversions, "stop": reason}


def scan_flops(module):
    return [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]


def trace_driver(connect, port):
    """The flop behind an output port, through buffers and inverters."""
    net = connect.source(port)
    inversions = 0
    while net in connect.driver:
        instance, pin = connect.driver[net]
        cell = connect.module.instances[instance][0]
        if BUFFER.match(cell):
            net = connect.source(connect.pin_net(instance, "A"))
        elif INVERTER.match(cell):
            inversions += 1
            net = connect.source(connect.pin_net(instance, "A"))
        else:
            return instance, cell, pin, inversions
    return None


# SIMULATION COPIES
def write_simulation_copy(source, target, edit=None):
    """Copies a netlist without its physical-only cells.

    Fillers, taps and decaps have no pins, and leaving them out keeps some
    300,000 empty instances a bank out of the build. edit, when given, takes
    and returns the text of the copy.
    """
    text = Path(source).read_text()
    text = re.sub(r"\n\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\s*\)\s*;", "", text)
    if edit:
        text = edit(text)
    Path(target).write_text(text)
    return text


def cells_used(*texts):
    used = set()
    for text in texts:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    return used


def write_cell_wrappers(used, target):
    """Writes an L or SL cell as a wrapper of the RVT model of the same name."""
    kit = kit_outputs()
    lines = ["// Generated by tb/gate/netlist.py for the gate-level benches. Do not edit.", ""]
    for cell in sorted(used):
        found = FLAVOUR.match(cell)
        if not found:
            raise NetlistError(f"cell {cell} is not a kit cell")
        base, flavour = found.groups()
        if PHYSICAL_ONLY.match(cell):
            continue
        if base not in kit:
            raise NetlistError(f"the kit has no model of {cell}")
        if flavour == "R":
            continue
        ports = _kit_ports(base)
        lines += _wrapper(cell, f"{base}_ASAP7_75t_R", ports, kit[base])
    Path(target).write_text("\n".join(lines) + "\n")


def _wrapper(cell, model, ports, outputs):
    inputs = [port for port in ports if port not in outputs]
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines = [f"module {cell} ({', '.join(ports)});", f"  output {', '.join(outputs)};"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    return lines + [f"  {model} u_cell ({connections});", "endmodule", ""]


_KIT_PORTS = {}


def _kit_ports(base):
    if not _KIT_PORTS:
        for file_name in KIT_MODELS:
            for found in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)", (KIT_MODEL_DIR / file_name).read_text()):
                _KIT_PORTS[found.group(1)] = [port.strip() for port in found.group(2).split(",")]
    return _KIT_PORTS[base]


def model_files():
    """Cell models that every gate-level bench compiles, besides the wrappers."""
    files = [str(KIT_MODEL_DIR / name) for name in KIT_MODELS]
    files += sorted(str(path) for path in (ROOT / "tb" / "macros").glob("*.sv"))
    return files
