# Register and clock gate activity over the peak window
import argparse
import json
import re
import sys
from collections import defaultdict

CHANNEL = "sorgue_iqe_tb.dut.u_channel0"
TOP = "sorgue_iqe_tb.dut"
GATE_MODULE = "iqe_clock_gate"
MEMORY_PREFIX = "iqe_sram_"

# Helpers that belong to the unit around them rather than being units of their own
FOLDED_MODULES = {"iqe_reset_sync", "iqe_sync2"}

# Work of each unit by module, for each clock: an expression over the unit's own signals, the
# number of edges that the work lasts after the expression falls, and its meaning. A signal is
# true when non-zero, and a * in its name matches any part of a path.
MEMORY_WORK = ("enable", 1, "an access, or the read data register taking the macro's output")
WORK = {
    "capture": {"sample_clk": ("write_now | write_en", 0, "a sample of a grid frame taken or stored")},
    "frame_seq": {"core_clk": ("state | start_frame", 0, "a frame starting, or state not IDLE")},
    "window": {"core_clk": ("read_valid | valid_line", 0, "a capture read or a sample in the valid pipeline")},
    "fft_agu": {"core_clk": ("fft_active | point_valid | bin_read | k_valid_line | m_valid_line", 0,
                             "the transform, a point loaded, or a bin read in its pipeline")},
    "butterfly": {"core_clk": ("fft_active | point_valid", 0, "the transform, or a point loaded into the write data")},
    "mult_datapath": {"core_clk": ("operand_load | operand_loaded", 0, "a valid operand input or operands loaded")},
    "accumulate": {"core_clk": ("start | active | stat_read", 0, "its pass, or a statistics read of its memory")},
    "stat_port": {"core_clk": ("request | pending | data_line", 0, "a request taken, pending or in its data pipeline")},
    "iqe_channel": {"core_clk": ("stat_req | stat_req_reg | cfg_restart | restart_reg", 0,
                                "a statistics request or a restart at its port")},
    "channel_link": {"core_clk": ("issue_req | stat_ack | *.valid_q", 0, "a statistics request or reply in its pipes"),
                     "sample_clk": ("pin_rx_valid | rx_valid", 0, "a valid sample at the pin or in its register")},
    "stat_reader": {"core_clk": ("solver_req | readback_req | *.pending | *.issued | *.result_valid", 0,
                                 "a statistics request held, issued or answered in either client")},
    "solver": {"core_clk": ("state", 0, "busy, its state not IDLE")},
    "reg_if": {"core_clk": ("reg_req | busy | reg_ack", 0, "a request at the port, in flight or acknowledged")},
    "tap_tx": {"core_clk": ("word_valid | tap_valid", 0, "a packet word offered or on the port")},
    "iqe_sram_1p_256x48": {"core_clk": MEMORY_WORK},
    "iqe_sram_1p_256x64": {"core_clk": MEMORY_WORK},
    "iqe_sram_1p_64x64": {"core_clk": MEMORY_WORK},
    "iqe_sram_2p_256x32": {"core_clk": ("read_en", 1, "a read, or the read data register taking the macro's output"),
                           "sample_clk": ("write_en", 0, "a sample written")},
}

# Solver parts shown beside the solver
PARTS = ("u_solver.u_cmac", "u_solver.u_divider", "u_solver.u_trig")


def fail(text):
    print(f"activity: {text}")
    print("ACTIVITY FAIL")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(prog="activity.py")
    parser.add_argument("--tree", required=True, help="JSON tree of the elaborated bench")
    parser.add_argument("--vcd", required=True, help="dump that starts at the window's start")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--record", action="append", default=[], metavar="FILE:INSTANCE",
                        help="register record of synthesis and the instance its names start from")
    parser.add_argument("--out", required=True, help="folder for activity.tsv and summary.txt")
    parser.add_argument("--frozen-gates", default="",
                        help="instance names of the clock gates of the frozen RTL, parted by blanks")
    parser.add_argument("--duty-limit", type=float, default=0.5,
                        help="duty that no gate added after the freeze may reach")
    return parser.parse_args()


# Design structure

def constant(node):
    """Value of a CONST node such as 2'h1 or 32'sh7, or None."""
    if node.get("type") != "CONST":
        return None
    match = re.fullmatch(r"\d*'s?([bodh])([0-9a-fA-F_]+)", node.get("name", ""))
    if not match:
        return None
    return int(match.group(2).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(1)])


def reference(node):
    """Variable and constant index of a net: a name, a bit of a vector or an element of an unpacked array."""
    kind = node.get("type")
    if kind == "VARREF":
        return node["varp"], None
    source = (node.get("fromp") or [{}])[0]
    if source.get("type") != "VARREF":
        return None
    if kind == "ARRAYSEL":
        index = constant((node.get("bitp") or [{}])[0])
        if index is not None:
            return source["varp"], index
    if kind == "SEL" and node.get("widthConst") == 1:
        index = constant((node.get("lsbp") or [{}])[0])
        if index is not None:
            return source["varp"], index
    return None


def target(node):
    """Variable, constant element and bit mask that an assignment writes, the mask None for every bit."""
    kind = node.get("type")
    if kind == "VARREF":
        return node["varp"], None, None
    source = (node.get("fromp") or [{}])[0]
    if kind == "ARRAYSEL" and source.get("type") == "VARREF":
        index = constant((node.get("bitp") or [{}])[0])
        if index is not None:
            return source["varp"], index, None
    if kind == "SEL" and node.get("widthConst"):
        low = constant((node.get("lsbp") or [{}])[0])
        inner = target(source)
        if low is not None and inner and inner[2] is None:
            return inner[0], inner[1], ((1 << node["widthConst"]) - 1) << low
    return None


class Structure:
    """Instances, registers, clock gates and port connections of the elaborated design."""

    def __init__(self, tree_file, top_name):
        try:
            with open(tree_file) as stream:
                tree = json.load(stream)
        except (OSError, ValueError) as error:
            fail(f"cannot read {tree_file}: {error}")
        self.modules = {module["addr"]: module for module in tree["modulesp"]}
        self.instances = {}
        self.registers = {}
        self.unresolved = []
        self.gates = {}
        self.memories = {}
        self.upward = {}
        self.inputs = set()
        self.gate_outputs = {}
        top = next((module for module in tree["modulesp"] if module["origName"] == top_name), None)
        if top is None:
            fail(f"no module {top_name} in {tree_file}")
        self.add_instance(top_name, top)

    def add_instance(self, path, module):
        self.instances[path] = module["origName"]
        variables = {}
        cells = []
        blocks = []
        self.collect(module.get("stmtsp", []), [], variables, cells, blocks)

        def full(item):
            address, index = item
            if address not in variables:
                return None
            scope, name, _ = variables[address]
            return ".".join([path] + scope + [name]) + ("" if index is None else f"[{index}]")

        for address, (scope, name, direction) in variables.items():
            if direction == "INPUT" and not scope:
                self.inputs.add(full((address, None)))
        for clock, targets in blocks:
            clock_name = full(clock) if clock else None
            for address, element, mask in targets:
                name = full((address, element))
                if name is None:
                    continue
                if clock_name is None:
                    self.unresolved.append(name)
                    continue
                clocks = self.registers.setdefault(name, {})
                if mask is None or clocks.get(clock_name, 0) is None:
                    clocks[clock_name] = None
                else:
                    clocks[clock_name] = clocks.get(clock_name, 0) | mask
        for scope, name, child_address, pins in cells:
            child = self.modules[child_address]
            child_path = ".".join([path] + scope + [name])
            connections = {pin: full(item) for pin, item in pins.items() if full(item)}
            if child["origName"] == GATE_MODULE:
                self.gates[child_path] = connections
                if "gated_clk" in connections:
                    self.gate_outputs[connections["gated_clk"]] = child_path
            if child["origName"].startswith(MEMORY_PREFIX):
                self.memories[child_path] = child["origName"]
            for pin, net in connections.items():
                self.upward[f"{child_path}.{pin}"] = net
            self.add_instance(child_path, child)

    def collect(self, nodes, scope, variables, cells, blocks):
        for node in nodes:
            if not isinstance(node, dict):
                continue
            kind = node.get("type")
            if kind == "VAR":
                variables[node["addr"]] = (scope, node["name"], node.get("direction"))
            elif kind == "GENBLOCK":
                self.collect(node.get("itemsp", []), scope + [node["name"]], variables, cells, blocks)
                continue
            elif kind == "CELL":
                pins = {}
                for pin in node.get("pinsp", []):
                    expression = pin.get("exprp", [])
                    item = reference(expression[0]) if len(expression) == 1 else None
                    if item:
                        pins[pin["name"]] = item
                cells.append((scope, node["name"], node["modp"], pins))
                continue
            elif kind == "ALWAYS" and node.get("keyword") == "always_ff":
                blocks.append((self.event(node), self.targets(node.get("stmtsp", []))))
            for value in node.values():
                if isinstance(value, list):
                    self.collect(value, scope, variables, cells, blocks)

    @staticmethod
    def event(node):
        """The clock of an always_ff block: its rising edge, or its falling edge where it has none."""
        items = [item for tree in node.get("sentreep", []) for item in tree.get("sensesp", [])]
        for edge in ("POS", "NEG"):
            for item in items:
                if item.get("edgeType") == edge and item.get("sensp"):
                    return reference(item["sensp"][0])
        return None

    @staticmethod
    def targets(nodes):
        """Registers that the nonblocking assignments of a block write: an array element or bits where the
        select is constant, else the whole variable."""
        found = []

        def writes(node):
            if isinstance(node, dict):
                if node.get("type") == "VARREF" and node.get("access") == "WR":
                    found.append((node["varp"], None, None))
                for value in node.values():
                    if isinstance(value, list):
                        for child in value:
                            writes(child)

        def walk(node):
            if isinstance(node, dict):
                if node.get("type") == "ASSIGNDLY":
                    for child in node.get("lhsp", []):
                        item = target(child)
                        if item:
                            found.append(item)
                        else:
                            writes(child)
                for value in node.values():
                    if isinstance(value, list):
                        for child in value:
                            walk(child)

        for node in nodes:
            walk(node)
        return found

    def clock_chain(self, net):
        """Nets from a clock net up to its root, with the first clock gate on the way."""
        chain = [net]
        gate = None
        while True:
            if net in self.gate_outputs:
                source = self.gate_outputs[net]
                gate = gate or source
                net = self.gates[source].get("clk")
                if net is None:
                    break
            elif net in self.inputs and net in self.upward:
                net = self.upward[net]
            else:
                break
            chain.append(net)
        return chain, gate

    def module_of(self, path):
        return self.instances.get(path)


# Dump

class Dump:
    """Declarations of a VCD file: each variable's code and width, by hierarchical name."""

    def __init__(self, vcd_file):
        self.file = vcd_file
        self.variables = {}
        self.scopes = set()
        self.header_lines = 0
        scope = []
        try:
            with open(vcd_file) as stream:
                for line in stream:
                    self.header_lines += 1
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "$scope":
                        scope.append(words[2])
                        self.scopes.add(".".join(scope))
                    elif words[0] == "$upscope":
                        scope.pop()
                    elif words[0] == "$var":
                        name = ".".join(scope + [words[4]])
                        self.variables[name] = (words[3], int(words[2]))
                    elif words[0] == "$enddefinitions":
                        break
                else:
                    fail(f"{vcd_file} ends inside its declarations")
        except (OSError, IndexError, ValueError) as error:
            fail(f"cannot read the declarations of {vcd_file}: {error}")

    def entries(self, name):
        """Codes and widths of a variable, one for each element of an unpacked array."""
        if name in self.variables:
            return [self.variables[name]]
        prefix = name + "["
        return [value for key, value in self.variables.items() if key.startswith(prefix)]

    def find(self, base, pattern):
        """Variables below base whose relative name matches a pattern with * wildcards."""
        expression = re.compile(re.escape(base + "." + pattern).replace(r"\*", ".*") + r"$")
        return sorted(name for name in self.variables if expression.match(name))


class Expression:
    """An OR of AND terms of signals, each possibly inverted, true when non-zero."""

    def __init__(self, text, base, dump):
        self.text = text
        self.terms = []
        for term in text.split("|"):
            factors = []
            for factor in term.split("&"):
                factor = factor.strip()
                invert = factor.startswith("~")
                names = dump.find(base, factor.lstrip("~"))
                if not names:
                    fail(f"work signal {factor.lstrip('~')} of {base} is not in the dump")
                factors.append((invert, [dump.variables[name][0] for name in names]))
            self.terms.append(factors)
        self.codes = {code for term in self.terms for invert, codes in term for code in codes}

    def value(self, values):
        for term in self.terms:
            if all((not any(values[code] for code in codes)) if invert else any(values[code] for code in codes)
                   for invert, codes in term):
                return True
        return False


# Model of the run

class Register:
    """Bits of one variable on one clock, with their toggles."""

    def __init__(self, variable, unit, domain, gate, entries, mask):
        width = max(width for code, width in entries)
        self.whole = mask is None or mask == (1 << width) - 1
        self.mask = (1 << width) - 1 if self.whole else mask
        self.variable = variable
        self.name = variable if self.whole else variable + bit_range(mask)
        self.unit = unit
        self.domain = domain
        self.gate = gate
        self.codes = [code for code, width in entries]
        self.bits = sum(bin(self.mask & ((1 << width) - 1)).count("1") for code, width in entries)
        self.toggles = 0
        self.idle = 0

    def holds(self, bit):
        return bit is None or self.whole or bool(self.mask >> bit & 1)


def bit_range(mask):
    low = (mask & -mask).bit_length() - 1
    high = mask.bit_length() - 1
    if mask == ((1 << (high - low + 1)) - 1) << low:
        return f"[{high}:{low}]"
    return f"[mask {mask:#x}]"


class Work:
    """Work flag of one unit on one clock, with its count of busy edges."""

    def __init__(self, unit, clock, domain, expression, trail, text):
        self.unit = unit
        self.clock = clock
        self.domain = domain
        self.expression = expression
        self.trail = trail
        self.text = text
        self.left = 0
        self.flag = True
        self.edges = 0
        self.busy = 0

    def sample(self, values):
        if self.expression.value(values):
            self.left = self.trail + 1
        self.flag = self.left > 0
        if self.left:
            self.left -= 1
        return self.flag


def build_units(structure):
    """Units of the channel and of the top level, and the unit of each instance below them."""
    units = {}
    for parent in (CHANNEL, TOP):
        units[parent] = "rest of " + structure.module_of(parent)
        prefix = parent + "."
        for path, module in structure.instances.items():
            if not path.startswith(prefix) or module in FOLDED_MODULES or module == GATE_MODULE:
                continue
            relative = path[len(prefix):]
            if relative.startswith("u_channel"):
                continue
            if "." in relative:
                head, rest = relative.split(".", 1)
                if not (head.startswith("g_") and "." not in rest):
                    continue
            units[path] = relative
    return units


def unit_of(path, units):
    if path.startswith(TOP + ".u_channel") and not path.startswith(CHANNEL + "."):
        return None
    best = None
    for unit in units:
        if path == unit or path.startswith(unit + "."):
            if best is None or len(unit) > len(best):
                best = unit
    return best


def domain_of(chain, dump):
    """Name of the root clock and the code of the highest net of the chain in the dump."""
    traced = [net for net in chain if net in dump.variables]
    if not traced:
        return None, None
    return chain[-1].rsplit(".", 1)[1], dump.variables[traced[-1]][0]


def read_records(records, registers):
    """Bits that synthesis kept, by unit, from each register record."""
    kept = defaultdict(int)
    found = []
    for item in records:
        if ":" not in item:
            fail(f"--record takes FILE:INSTANCE, not {item}")
        file_name, instance = item.rsplit(":", 1)
        try:
            with open(file_name) as stream:
                lines = [line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")]
        except OSError as error:
            fail(f"cannot read {file_name}: {error}")
        found.append(file_name)
        for fields in lines:
            if len(fields) >= 2 and fields[1] == "kept":
                match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", fields[0])
                bit = int(match.group(2)) if match.group(2) is not None else None
                kept[(f"{instance}.{match.group(1)}", bit)] += 1
    by_unit = defaultdict(int)
    missing = 0
    for (name, bit), bits in kept.items():
        candidates = registers.get(name, [])
        if not candidates and bit is not None:
            candidates, bit = registers.get(f"{name}[{bit}]", []), None
        if not candidates and "[" in name:
            candidates = registers.get(re.sub(r"\[\d+\]$", "", name), [])
        register = next((item for item in candidates if item.holds(bit)), None)
        if register is None:
            missing += bits
            continue
        by_unit[register.unit] += bits
    return by_unit, found, missing


# Frames of channel 0

class Frames:
    """Load, transform and accumulate pass of each frame of channel 0, and the solver's reads of its pairs."""

    SIGNALS = {
        "state": f"{CHANNEL}.u_frame_seq.state",
        "start_frame": f"{CHANNEL}.u_frame_seq.start_frame",
        "fft_start": f"{CHANNEL}.u_frame_seq.fft_start",
        "accumulate_start": f"{CHANNEL}.u_frame_seq.accumulate_start",
        "accumulate_done": f"{CHANNEL}.u_frame_seq.accumulate_done",
        "clear_pass": f"{CHANNEL}.u_frame_seq.clear_pass",
        "halve_pass": f"{CHANNEL}.u_frame_seq.halve_pass",
        "acknowledge": f"{CHANNEL}.u_capture.acknowledge",
        "read": f"{CHANNEL}.u_stat_port.read",
        "second": f"{CHANNEL}.u_stat_port.second",
        "pair": f"{CHANNEL}.u_stat_port.pair",
        "issued": f"{TOP}.u_stat_reader.u_solver_client.issued",
        "channel": f"{TOP}.u_stat_reader.u_solver_client.channel_q",
        "solver_pair": f"{TOP}.u_stat_reader.u_solver_client.pair_q",
        "busy": f"{TOP}.u_solver.busy",
    }

    def __init__(self, dump, core):
        self.core = core
        self.codes = {}
        for key, name in self.SIGNALS.items():
            if name not in dump.variables:
                fail(f"frame signal {name} is not in the dump")
            self.codes[key] = dump.variables[name][0]
        self.loads = []
        self.transforms = 0
        self.passes = []
        self.reads = []
        self.captured = 0
        self.services = 0
        self.open_pass = None
        self.acknowledge = None
        self.busy = None

    def core_edge(self, time, values, counting, butterfly):
        code = self.codes
        if counting:
            if values[code["state"]] == 0 and values[code["start_frame"]]:
                self.loads.append((time, butterfly))
            if values[code["fft_start"]]:
                self.transforms += 1
            if values[code["acknowledge"]] and self.acknowledge == 0:
                self.captured += 1
            if values[code["busy"]] and not self.busy:
                self.services += 1
        self.acknowledge = values[code["acknowledge"]]
        self.busy = values[code["busy"]]
        if values[code["accumulate_start"]]:
            self.open_pass = {"start": time, "counting": counting}
        if values[code["accumulate_done"]] and self.open_pass is not None:
            self.open_pass["end"] = time
            self.open_pass["clear"] = bool(values[code["clear_pass"]])
            self.open_pass["halve"] = bool(values[code["halve_pass"]])
            self.passes.append(self.open_pass)
            self.open_pass = None
        if values[code["read"]] and not values[code["second"]]:
            pair = values[code["pair"]]
            solver = (values[code["issued"]] and values[code["channel"]] == 0
                      and values[code["solver_pair"]] == pair)
            self.reads.append((time, pair, bool(solver)))

    def fates(self):
        """Each pass that started in the window, with the pairs that the solver read before the next clear pass
        and the halve passes between the pass and the first of those reads."""
        result = []
        for index, item in enumerate(self.passes):
            if not item["counting"]:
                continue
            later = self.passes[index + 1:]
            next_clear = next((other["start"] for other in later if other["clear"]), None)
            reads = [(time, pair) for time, pair, solver in self.reads
                     if solver and time > item["end"] and (next_clear is None or time < next_clear)]
            pairs = len({pair for time, pair in reads})
            first = reads[0][0] if reads else None
            halvings = sum(1 for other in later if other["halve"] and first is not None and other["start"] < first)
            result.append({"start": item["start"], "end": item["end"], "clear": item["clear"], "pairs": pairs,
                           "decided": next_clear is not None or pairs == 128, "halvings": halvings})
        return result


# Reading the dump

def scan(dump, start_ps, end_ps, registers, works, gates, memories, frames, butterfly_registers):
    """Count edges, enables, accesses and register toggles in the window from one pass over the dump."""
    interest = set()
    by_code = defaultdict(list)
    for index, register in enumerate(registers):
        for code in register.codes:
            by_code[code].append(index)
            interest.add(code)
    edge_work = defaultdict(list)
    for work in works:
        edge_work[work.domain].append(work)
        interest |= work.expression.codes
    edge_gates = defaultdict(list)
    for gate in gates:
        edge_gates[gate["clock"]].append(gate)
        interest |= {gate["enable"], gate["test_enable"], gate["gated"]}
    edge_memories = defaultdict(list)
    for memory in memories:
        edge_memories[memory["clock"]].append(memory)
        interest |= {memory["enable"], memory["write"]}
    frame_codes = set(frames.codes.values())
    interest |= frame_codes
    gated_codes = {gate["gated"] for gate in gates}
    clocks = set(edge_work) | set(edge_gates) | set(edge_memories) | gated_codes | {frames.core}
    interest |= clocks
    tail_interest = frame_codes | {frames.core}

    work_of_register = []
    for register in registers:
        work = next((w for w in works if w.unit == register.unit and w.domain == register.domain), None)
        if work is None:
            work = next((w for w in works if w.unit == register.unit), None)
        work_of_register.append(work)
    butterfly_set = set(butterfly_registers)

    values = dict.fromkeys(interest, 0)
    gated_rises = defaultdict(int)
    edges = defaultdict(int)
    butterfly_toggles = 0
    time = None
    last_time = None
    initial = True
    changes = []
    rising = []
    lines = 0

    def settle(time):
        nonlocal butterfly_toggles
        counting = start_ps < time <= end_ps
        for code in rising:
            if counting:
                edges[code] += 1
            for work in edge_work.get(code, ()):
                busy = work.sample(values)
                if counting:
                    work.edges += 1
                    work.busy += busy
            if counting:
                for gate in edge_gates.get(code, ()):
                    gate["edges"] += 1
                    gate["enabled"] += bool(values[gate["enable"]] or values[gate["test_enable"]])
                for memory in edge_memories.get(code, ()):
                    memory["edges"] += 1
                    if values[memory["enable"]]:
                        memory["enabled"] += 1
                        if memory["side"] == "read" or (memory["side"] == "" and not values[memory["write"]]):
                            memory["reads"] += 1
                        else:
                            memory["writes"] += 1
                if code in gated_codes:
                    gated_rises[code] += 1
            if code == frames.core:
                frames.core_edge(time, values, counting, butterfly_toggles)
        for code, value in changes:
            old = values[code]
            if counting and code in by_code:
                change = old ^ value
                if change:
                    for index in by_code[code]:
                        register = registers[index]
                        difference = (change & register.mask).bit_count()
                        register.toggles += difference
                        work = work_of_register[index]
                        if work is not None and not work.flag:
                            register.idle += difference
                        if index in butterfly_set:
                            butterfly_toggles += difference
            values[code] = value

    try:
        with open(dump.file, "rb") as stream:
            for _ in range(dump.header_lines):
                next(stream)
            for line in stream:
                lines += 1
                first = line[:1]
                if first == b"#":
                    if initial and time is not None:
                        # Take the first values as they are, since a clock that starts high has no edge there
                        for code, value in changes:
                            values[code] = value
                        initial = False
                    elif time is not None:
                        settle(time)
                    last_time = time
                    time = int(line[1:])
                    changes.clear()
                    rising.clear()
                    if time > end_ps:
                        interest = tail_interest
                    continue
                if first == b"b":
                    words = line[1:].split()
                    if len(words) != 2:
                        raise ValueError(f"line {lines} after the declarations is cut short: {line[:40]!r}")
                    bits, code = words[0], words[1].decode()
                    if code not in interest:
                        continue
                    value = int(bits.replace(b"x", b"0").replace(b"z", b"0"), 2)
                elif first in (b"0", b"1", b"x", b"z"):
                    code = line[1:].strip().decode()
                    if code not in interest:
                        continue
                    value = 1 if first == b"1" else 0
                elif first == b"$" or first.isspace() or not first:
                    continue
                elif first == b"r":
                    continue
                else:
                    raise ValueError(f"line {lines} after the declarations: {line[:40]!r}")
                if not code:
                    raise ValueError(f"line {lines} has no code")
                if code in clocks and value == 1 and values[code] == 0:
                    rising.append(code)
                changes.append((code, value))
            if time is not None and not initial:
                settle(time)
            last_time = time
    except (ValueError, IndexError) as error:
        fail(f"{dump.file} cannot be read: {error}")
    return edges, gated_rises, last_time, butterfly_toggles


# Report

def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def share(part, whole):
    return part / whole if whole else 0.0


def percent(part, whole, places=1):
    return f"{100.0 * share(part, whole):.{places}f} %" if whole else "-"


def short(path):
    for base in (CHANNEL + ".", TOP + "."):
        if path.startswith(base):
            return ("ch0." if base.startswith(CHANNEL) else "top.") + path[len(base):]
    return path


def main():
    arguments = parse_arguments()
    start_ps = round(arguments.start_ns * 1000)
    end_ps = round(arguments.end_ns * 1000)
    if end_ps <= start_ps:
        fail("the window ends before it starts")

    print(f"activity: reading the design structure from {arguments.tree}")
    structure = Structure(arguments.tree, TOP.split(".")[0])
    print(f"activity: {len(structure.instances)} instances, {len(structure.registers)} registers, "
          f"{len(structure.gates)} clock gates, {len(structure.memories)} memory wrappers")

    print(f"activity: reading the declarations of {arguments.vcd}")
    dump = Dump(arguments.vcd)
    expected = [CHANNEL, TOP]
    present = [scope for scope in expected if scope in dump.scopes]
    if not present:
        fail(f"the dump holds none of the scopes {', '.join(expected)}")
    if len(present) < len(expected):
        fail(f"the dump lacks {', '.join(sorted(set(expected) - set(present)))}")
    for scope in dump.scopes:
        if scope.startswith(TOP + ".u_channel") and not scope.startswith(CHANNEL) and any(
                name.startswith(scope + ".") for name in dump.variables):
            fail(f"the dump holds {scope}, which the trace scopes leave out")

    units = build_units(structure)
    core_name = f"{TOP}.core_clk"
    if core_name not in dump.variables:
        fail(f"{core_name} is not in the dump")
    core_code = dump.variables[core_name][0]

    # Registers in the dumped units
    registers = []
    untraced = []
    domains = {}
    for name, clocks in sorted(structure.registers.items()):
        unit = unit_of(name, units)
        whole = re.sub(r"\[\d+\]$", "", name)
        if unit is None or (whole != name and whole in structure.registers):
            continue
        entries = dump.entries(name)
        for clock, mask in sorted(clocks.items()):
            chain, gate = structure.clock_chain(clock)
            domain, domain_code = domain_of(chain, dump)
            if not entries or domain is None:
                untraced.append(name)
                continue
            domains[domain] = domain_code
            registers.append(Register(name, unit, domain, gate, entries, mask))
    unclocked = [name for name in structure.unresolved if unit_of(name, units)]
    register_by_name = defaultdict(list)
    for register in registers:
        register_by_name[register.variable].append(register)
    if not registers:
        fail("no register of the design is in the dump")
    print(f"activity: {len(registers)} registers of {sum(r.bits for r in registers)} bits in {len(units)} units")

    # Work of each unit
    works = []
    for unit in units:
        module = structure.module_of(unit)
        for domain, (text, trail, description) in WORK.get(module, {}).items():
            if domain not in domains:
                continue
            works.append(Work(unit, domain, domains[domain], Expression(text, unit, dump), trail, description))
    for register in registers:
        register.domain = domains[register.domain]

    # Clock gates in the dump
    gates = []
    for path, pins in sorted(structure.gates.items()):
        names = [f"{path}.{pin}" for pin in ("clk", "enable", "test_enable", "gated_clk")]
        if not all(name in dump.variables for name in names):
            continue
        chain, _ = structure.clock_chain(pins.get("clk", names[0]))
        gates.append({"path": path, "clock_name": chain[-1].rsplit(".", 1)[1],
                      "clock": dump.variables[names[0]][0], "enable": dump.variables[names[1]][0],
                      "test_enable": dump.variables[names[2]][0], "gated": dump.variables[names[3]][0],
                      "edges": 0, "enabled": 0})
    untraced_gates = len(structure.gates) - len(gates)

    # Memory wrappers in the dump, with the two ports of the capture memory apart
    memories = []
    for path, module in sorted(structure.memories.items()):
        if path + ".clk" in dump.variables:
            sides = [("", "clk", "enable", "write")]
        else:
            sides = [("write", "write_clk", "write_en", "write_en"), ("read", "read_clk", "read_en", "read_en")]
        for side, clock, enable, write in sides:
            names = [f"{path}.{clock}", f"{path}.{enable}", f"{path}.{write}"]
            if not all(name in dump.variables for name in names):
                continue
            memories.append({"path": path, "side": side, "module": module, "clock_name": clock,
                             "clock": dump.variables[names[0]][0], "enable": dump.variables[names[1]][0],
                             "write": dump.variables[names[2]][0], "edges": 0, "enabled": 0, "reads": 0,
                             "writes": 0})

    frames = Frames(dump, core_code)
    butterfly_unit = f"{CHANNEL}.u_butterfly"
    butterfly_registers = [index for index, register in enumerate(registers) if register.unit == butterfly_unit]

    print(f"activity: counting over {arguments.start_ns:.0f} to {arguments.end_ns:.0f} ns")
    edges, gated_rises, last_time, butterfly_total = scan(dump, start_ps, end_ps, registers, works, gates, memories,
                                                          frames, butterfly_registers)
    if last_time is None or last_time < end_ps:
        reached = "nothing" if last_time is None else f"{last_time / 1000.0:.0f} ns"
        fail(f"the dump ends at {reached}, before the window's end at {arguments.end_ns:.0f} ns")
    core_cycles = edges.get(core_code, 0)
    if core_cycles == 0:
        fail("no core_clk edge in the window")
    sample_cycles = edges.get(domains.get("sample_clk"), 0)

    write_report(arguments, structure, units, registers, register_by_name, works, gates, memories, frames,
                 core_cycles, sample_cycles, gated_rises, untraced, unclocked, untraced_gates, butterfly_total)

    # Hold every gate added after the freeze under the duty limit
    # A gate whose registers keep their own enable changes no value when it is held open, so only its duty shows it.
    frozen = set(arguments.frozen_gates.split())
    if not frozen:
        fail("no gate names of the frozen RTL were given")
    over = []
    for gate in gates:
        if gate["path"].rsplit(".", 1)[1] in frozen or gate["edges"] == 0:
            continue
        duty = gate["enabled"] / gate["edges"]
        if duty >= arguments.duty_limit:
            over.append(f"{short(gate['path'])} {duty:.1%}")
    added = sum(1 for gate in gates if gate["path"].rsplit(".", 1)[1] not in frozen)
    if over:
        fail(f"{len(over)} gates added after the freeze are open {arguments.duty_limit:.0%} of the edges or more: "
             + ", ".join(over))
    print(f"activity: {added} gates added after the freeze, each open under {arguments.duty_limit:.0%} of its edges")


def write_report(arguments, structure, units, registers, register_by_name, works, gates, memories, frames,
                 core_cycles, sample_cycles, gated_rises, untraced, unclocked, untraced_gates, butterfly_total):
    rows = []
    lines = []
    say = lines.append
    passes = frames.fates()
    frame_count = len(passes)

    say("Activity over the peak window")
    say("")
    say(f"Window {arguments.start_ns:.0f} ns to {arguments.end_ns:.0f} ns "
        f"({(arguments.end_ns - arguments.start_ns) / 1000.0:.3f} us): {core_cycles} core_clk cycles, "
        f"{sample_cycles} sample_clk cycles.")
    say("The dump holds channel 0 and the top level's own units, and channels 1 to 3 are left out. Below, ch0. "
        f"stands for {CHANNEL}. and top. for {TOP}.")
    say(f"Channel 0 in the window: {frames.captured} frames captured, {len(frames.loads)} loaded, "
        f"{frames.transforms} transformed, {frame_count} accumulate passes started.")
    say(f"The solver worked on {frames.services} services in the window, counting the one under way at its start.")
    say("")

    # Clock gates
    gate_registers = defaultdict(list)
    for register in registers:
        if register.gate:
            gate_registers[register.gate].append(register)
    say("Clock gates (duty: share of the edges of the gate's clock with enable | test_enable high; bits: register "
        "bits on gated_clk; toggles: theirs in the window)")
    say(f"  {'gate':50} {'clock':10} {'enabled':>8} {'duty':>8} {'bits':>5} {'toggles':>10}")
    mismatched = []
    for gate in gates:
        gated = gate_registers.get(gate["path"], [])
        bits = sum(register.bits for register in gated)
        toggles = sum(register.toggles for register in gated)
        pulses = gated_rises.get(gate["gated"], 0)
        if pulses != gate["enabled"]:
            mismatched.append(f"{short(gate['path'])} ({pulses} pulses, {gate['enabled']} enabled edges)")
        say(f"  {short(gate['path']):50} {gate['clock_name']:10} {gate['enabled']:>8} "
            f"{percent(gate['enabled'], gate['edges'], 2):>8} {bits:>5} {toggles:>10}")
        rows.append(["gate", gate["path"], GATE_MODULE, gate["clock_name"], gate["edges"], gate["enabled"],
                     f"{share(gate['enabled'], gate['edges']):.4f}", bits, toggles, "-", "-", "-", "-",
                     f"gated_clk pulses {pulses}"])
    if mismatched:
        say("  gated_clk pulses differ from the enabled edges at: " + ", ".join(mismatched))
    else:
        say("  Every gate's gated_clk pulsed exactly at its enabled edges.")
    if untraced_gates:
        say(f"  {untraced_gates} more gates lie in channels 1 to 3, which are not dumped.")
    say("")

    # Memories
    say(f"Memory wrappers (cycles with the macro enabled, reads and writes; per: for each of the {frame_count} "
        f"accumulated frames in channel 0, and each of the {frames.services} solver services at the top level)")
    say(f"  {'memory':30} {'port':6} {'enabled':>8} {'share':>8} {'reads':>8} {'writes':>8} {'reads per':>10} "
        f"{'writes per':>10}")
    for memory in memories:
        divisor = frame_count if memory["path"].startswith(CHANNEL + ".") else frames.services
        reads_per = f"{memory['reads'] / divisor:.1f}" if divisor else "-"
        writes_per = f"{memory['writes'] / divisor:.1f}" if divisor else "-"
        say(f"  {short(memory['path']):30} {memory['side'] or '-':6} {memory['enabled']:>8} "
            f"{percent(memory['enabled'], memory['edges']):>8} {memory['reads']:>8} {memory['writes']:>8} "
            f"{reads_per:>10} {writes_per:>10}")
        rows.append(["memory", memory["path"] + (f" {memory['side']}" if memory["side"] else ""), memory["module"],
                     memory["clock_name"], memory["edges"], memory["enabled"],
                     f"{share(memory['enabled'], memory['edges']):.4f}", "-", "-", "-", "-", memory["reads"],
                     memory["writes"], f"per unit of work: {reads_per} reads, {writes_per} writes"])
    say("")

    # Units
    kept, records, unmatched = read_records(arguments.record, register_by_name)
    say("Units (busy: share of the edges of each clock with work; idle: toggles at edges without work)")
    say(f"  {'unit':28} {'bits':>5} {'kept':>5} {'toggles':>10} {'core busy':>10} {'sample busy':>11} {'idle':>10} "
        f"{'idle share':>10}")
    unit_rows = []
    for unit, label in units.items():
        members = [register for register in registers if register.unit == unit]
        if members:
            unit_rows.append((unit, label, members))
    for unit, label, members in unit_rows:
        bits = sum(register.bits for register in members)
        toggles = sum(register.toggles for register in members)
        idle = sum(register.idle for register in members)
        unit_works = [work for work in works if work.unit == unit]
        core_busy = next((percent(work.busy, work.edges) for work in unit_works if work.clock == "core_clk"), "-")
        sample_busy = next((percent(work.busy, work.edges) for work in unit_works if work.clock == "sample_clk"), "-")
        kept_bits = kept.get(unit, 0) if records else "-"
        shown = label if label.startswith("rest of") else short(unit)
        if unit_works:
            idle_text = str(idle)
            idle_share = percent(idle, toggles) if toggles else "-"
        else:
            idle_text = idle_share = "-"
        say(f"  {shown:28} {bits:>5} {kept_bits:>5} {toggles:>10} {core_busy:>10} {sample_busy:>11} {idle_text:>10} "
            f"{idle_share:>10}")
        rows.append(["unit", unit, structure.module_of(unit), "/".join(work.clock for work in unit_works) or "-",
                     "/".join(str(work.edges) for work in unit_works) or "-",
                     "/".join(str(work.busy) for work in unit_works) or "-",
                     "/".join(f"{share(work.busy, work.edges):.4f}" for work in unit_works) or "-",
                     bits, toggles, idle_text, f"{share(idle, toggles):.4f}" if unit_works else "-", "-", "-",
                     f"synthesis kept {kept_bits} bits" if records else "-"])
        if unit.endswith(".u_solver"):
            for part in PARTS:
                path = f"{TOP}.{part}"
                inside = [register for register in members if register.name.startswith(path + ".")]
                part_bits = sum(register.bits for register in inside)
                part_toggles = sum(register.toggles for register in inside)
                part_idle = sum(register.idle for register in inside)
                say(f"    {part.split('.')[-1]:26} {part_bits:>5} {'':>5} {part_toggles:>10} {'':>10} {'':>11} "
                    f"{part_idle:>10} {percent(part_idle, part_toggles):>10}")
                rows.append(["part", path, structure.module_of(path), "core_clk", "-", "-", "-", part_bits,
                             part_toggles, part_idle, f"{share(part_idle, part_toggles):.4f}", "-", "-",
                             "judged by the solver's work"])
    total_bits = sum(register.bits for register in registers)
    total_toggles = sum(register.toggles for register in registers)
    total_idle = sum(register.idle for register in registers)
    say(f"  {'all':28} {total_bits:>5} {'':5} {total_toggles:>10} {'':>10} {'':>11} {total_idle:>10} "
        f"{percent(total_idle, total_toggles):>10}")
    say("  The solver's parts are judged by the solver's work.")
    if records:
        say("  Kept: bits that synthesis kept, from " + ", ".join(records)
            + (f"; {unmatched} kept bits match no register of the RTL." if unmatched else "."))
    say("")

    say("Registers with the most toggles while their unit has no work")
    for register in sorted(registers, key=lambda item: -item.idle)[:12]:
        if register.idle == 0:
            break
        say(f"  {short(register.name):46} {plural(register.bits, 'bit'):>8} {register.idle:>9} idle of "
            f"{register.toggles:>9}")
    say("")

    report_frames(frames, passes, butterfly_total, say, rows)
    say("")

    say("Work of each unit: its registers' toggles count as idle at edges of their clock where this is false")
    for unit, label, members in unit_rows:
        for work in [work for work in works if work.unit == unit]:
            trail = f", and {plural(work.trail, 'edge')} after" if work.trail else ""
            say(f"  {label} on {work.clock}: {work.expression.text}{trail} ({work.text})")
        if not [work for work in works if work.unit == unit]:
            say(f"  {label}: none, so no idle share")
    if untraced:
        say(f"Not counted, because the dump lacks them: {', '.join(short(name) for name in untraced)}.")
    if unclocked:
        say(f"Not counted, because their clock is no plain net or bit: {', '.join(short(name) for name in unclocked)}.")

    for register in registers:
        rows.append(["register", register.name, "-", "-", "-", "-", "-", register.bits, register.toggles,
                     register.idle, f"{share(register.idle, register.toggles):.4f}", "-", "-",
                     f"gate {register.gate}" if register.gate else "-"])

    header = ["kind", "instance", "module", "clock", "cycles", "active_cycles", "active_share", "bits", "toggles",
              "idle_toggles", "idle_share", "reads", "writes", "note"]
    with open(f"{arguments.out}/activity.tsv", "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(str(item) for item in row) + "\n")
    with open(f"{arguments.out}/summary.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"activity: wrote {arguments.out}/activity.tsv and {arguments.out}/summary.txt")


def report_frames(frames, passes, butterfly_total, say, rows):
    """Butterfly toggles of each frame of channel 0, from its load to the next, by what the solver read of it."""
    say("Frames of channel 0 and the butterfly")
    loads = frames.loads
    spans = []
    for index, (time, count) in enumerate(loads):
        following = loads[index + 1][1] if index + 1 < len(loads) else butterfly_total
        later = loads[index + 1][0] if index + 1 < len(loads) else None
        frame_pass = next((item for item in passes
                           if item["start"] > time and (later is None or item["start"] < later)), None)
        spans.append((time, following - count, frame_pass))
    settled = [span for span in spans if span[2] and span[2]["decided"]]
    unread = [span for span in settled if span[2]["pairs"] == 0]
    partial = [span for span in settled if 0 < span[2]["pairs"] < 128]
    whole = [span for span in settled if span[2]["pairs"] == 128]
    unsettled = [span for span in spans if span[2] and not span[2]["decided"]]
    dropped = [span for span in spans if span[2] is None]
    weighted = sum(toggles * (128 - item["pairs"]) / 128.0 for time, toggles, item in settled)
    faded = [span for span in spans if span[2] and span[2]["pairs"] and span[2]["halvings"] >= 4]
    say(f"  {plural(len(spans), 'frame')} loaded in the window. The butterfly's registers toggled {butterfly_total} "
        f"times in the window, {sum(span[1] for span in spans)} of them from the first load on.")
    say(f"  Loaded frames not accumulated: {len(dropped)}. The sequencer returns from LOAD or DRAIN to IDLE only "
        "when the acknowledge falls, before fft_start, and TRANSFORM always goes on to ACCUMULATE_WAIT and "
        "ACCUMULATE, so every transformed frame enters the sums.")
    say(f"  Pairs that the solver read before the next clear pass: all 128 in {plural(len(whole), 'frame')}, some in "
        f"{len(partial)}, none in {len(unread)}; {plural(len(unsettled), 'frame')} not settled when the run ended.")
    say("  A frame accumulated while the solver reads the channel enters only the pairs it has yet to read, "
        "because the solver restarts the channel after pair 127 and the next pass clears the sums.")
    say(f"  Butterfly toggles of frames read in no pair: {sum(span[1] for span in unread)}; weighted by the share "
        f"of pairs not read: {weighted:.0f} ({percent(weighted, butterfly_total)} of the window's).")
    say(f"  {plural(len(faded), 'frame')} had been halved four or more times (weight 1/16 or less) before the "
        f"solver's first read of them, with {sum(span[1] for span in faded)} butterfly toggles.")
    for time, toggles, item in spans:
        if item is None:
            fate = "not accumulated"
        else:
            fate = f"{item['pairs']} pairs read after {item['halvings']} halve passes"
            fate += "" if item["decided"] else ", not settled"
            fate += ", clear pass" if item["clear"] else ""
        rows.append(["frame", f"{CHANNEL} load at {time / 1000.0:.3f} ns", "frame_seq", "core_clk", "-", "-", "-",
                     "-", toggles, "-", "-", "-", "-", f"butterfly toggles; {fate}"])


if __name__ == "__main__":
    main()
