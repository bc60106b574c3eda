# Miter of the frozen and the working version of one module
import os
import re
import sys

from pyosys import libyosys as ys

work = os.environ["EQUIV_WORK"]
name = os.environ["EQUIV_MODULE"]
label = os.environ.get("EQUIV_NAME", name)
design = ys.Design()
count = 0


def run(command):
    ys.run_pass(command, design)


def ident(text):
    return ys.IdString("\\" + text)


def new_id():
    global count
    count += 1
    return ys.IdString(f"$equiv_{count}")


def report(text):
    print(f"equiv-seq: {label}: {text}", flush=True)


def ports(module):
    return {wire.name.str()[1:]: wire for wire in module.wires_.values() if wire.port_input or wire.port_output}


# Read both versions, the frozen one renamed
run(f"read_rtlil {work}/old.il")
run(f"read_rtlil {work}/new.il")
old = design.module(ident("old_" + name))
new = design.module(ident(name))
old_ports = ports(old)
new_ports = ports(new)

# Match the ports by name
# A pin of a boxed instance carries a dot in its name, which no port of the RTL can.
problems = []
free = []
dropped = []
for port in sorted(old_ports.keys() - new_ports.keys()):
    problems.append(f"port {port} of the frozen version is missing")
for port in sorted(old_ports.keys() & new_ports.keys()):
    before, after = old_ports[port], new_ports[port]
    if before.width != after.width or before.port_input != after.port_input:
        problems.append(f"port {port} changed its width or direction")
for port in sorted(new_ports.keys() - old_ports.keys()):
    wire = new_ports[port]
    if wire.port_input:
        added = old.addWire(ident(port), wire.width)
        added.port_input = True
        free.append(port)
    elif "." in port:
        wire.port_output = False
        dropped.append(port)
    else:
        problems.append(f"output {port} is new")
old.fixup_ports()
new.fixup_ports()

if problems:
    for problem in problems:
        report(problem)
    sys.exit(3)
if free:
    report("new inputs, free in every step: " + " ".join(free))
if dropped:
    report("new pins of boxed instances, left unchecked: " + " ".join(dropped))

# Find the clocks and resets, by name unless the list file gives them
inputs = sorted(port for port, wire in old_ports.items() if wire.port_input and "." not in port)
clocks = os.environ.get("EQUIV_CLOCKS", "").split() or [port for port in inputs if re.search(r"(^|_)clk$", port)]
resets = os.environ.get("EQUIV_RESETS", "").split() or [port for port in inputs if re.search(r"(^|_)rst_n$", port)]
for port in clocks + resets:
    if port not in inputs:
        report(f"no input {port}")
        sys.exit(2)
report("clocks " + (" ".join(clocks) or "none") + ", resets " + (" ".join(resets) or "none"))

# Take the held inputs as PORT=VALUE
holds = {}
for item in os.environ.get("EQUIV_HOLDS", "").split():
    port, _, value = item.partition("=")
    if port not in inputs or not value.isdigit():
        report(f"cannot hold {item}: no such input or no value")
        sys.exit(2)
    holds[port] = int(value)
if holds:
    report("held in every step: " + " ".join(f"{port}={value}" for port, value in holds.items()))

# Build the miter, one assertion on all outputs and pins of boxed instances
run(f"miter -equiv -flatten -make_assert old_{name} {name} miter")
run("hierarchy -top miter")
miter = design.module(ident("miter"))

# Start with every clock low and every reset asserted
first_step = miter.Initstate(new_id())
for port in clocks + resets:
    signal = ys.SigSpec(miter.wire(ident("in_" + port)))
    miter.addAssume(new_id(), miter.LogicNot(new_id(), signal), first_step)

# Hold the listed inputs in every step
for port, value in holds.items():
    signal = ys.SigSpec(miter.wire(ident("in_" + port)))
    held = miter.Eq(new_id(), signal, ys.SigSpec(value, signal.size()))
    miter.addAssume(new_id(), held, ys.SigSpec(ys.State.S1, 1))


# Model each read port of a memory macro, shared by both versions
# The read data change only at a clock edge with the memory and read enables high, to a
# free value, as the kit's model does with the BIST multiplexer in front.
def pin(instance, pin_name):
    wire = miter.wire(ident(f"gold.{instance}.{pin_name}"))
    return None if wire is None else ys.SigSpec(wire)


macros = []
for wire in list(miter.wires_.values()):
    match = re.fullmatch(r"\\in_(.+)\.([AB])_DOUT", wire.name.str())
    if not match or not wire.port_input:
        continue
    instance, side = match.groups()
    pin_names = ["CLK", "MEN", "REN", "BIST_EN", "BIST_CLK", "BIST_MEN", "BIST_REN"]
    pins = {pin_name: pin(instance, f"{side}_{pin_name}") for pin_name in pin_names}
    if any(signal is None for signal in pins.values()):
        continue
    wire.port_input = False
    bist = pins["BIST_EN"]
    clock, memory_enable, read_enable = (miter.Mux(new_id(), pins[pin_name], pins["BIST_" + pin_name], bist)
                                         for pin_name in ("CLK", "MEN", "REN"))
    enable = miter.And(new_id(), memory_enable, read_enable)
    miter.addDffe(new_id(), clock, enable, miter.Anyseq(new_id(), wire.width), ys.SigSpec(wire))
    macros.append(f"{instance}.{side}")
miter.fixup_ports()
if macros:
    report("memory read ports modelled: " + " ".join(macros))


# Name each storage bit by its wire, without the side's prefix
def bit_name(bit, side):
    prefix = "\\" + side + "."
    if bit.wire is not None and bit.wire.name.str().startswith(prefix):
        return (bit.wire.name.str()[len(prefix):], bit.offset)
    return None


def side_of(cell):
    for bit in cell.getPort(ident("Q")).to_sigbit_vector():
        if bit.wire is not None and bit.wire.name.str().startswith("\\gold."):
            return "gold"
    return "gate"


# Take enables and synchronous resets into logic, and asynchronous resets into loads
run("dffunmap")
for cell in [cell for cell in miter.cells_.values() if cell.type.str() == "$adff"]:
    miter.addAldff(new_id(), cell.getPort(ident("CLK")), cell.getPort(ident("ARST")), cell.getPort(ident("D")),
                   cell.getPort(ident("Q")), ys.SigSpec(cell.getParam(ident("ARST_VALUE"))),
                   cell.getParam(ident("CLK_POLARITY")).as_bool(), cell.getParam(ident("ARST_POLARITY")).as_bool())
    miter.remove(cell)
storage = [cell for cell in miter.cells_.values() if cell.is_builtin_ff()]
unknown = sorted({cell.type.str() for cell in storage} - {"$dff", "$aldff", "$dlatch"})
if unknown:
    report("storage cells of a kind the model does not take: " + " ".join(unknown))
    sys.exit(2)


# Keep a cell's value XOR a free constant, so that the cell itself can start at zero
def hide_start(cell, start):
    q = cell.getPort(ident("Q"))
    stored = ys.SigSpec(miter.addWire(new_id(), q.size()))
    cell.setPort(ident("Q"), stored)
    miter.connect(q, miter.Xor(new_id(), stored, start))
    for port in ("D", "AD"):
        if cell.hasPort(ident(port)):
            cell.setPort(ident(port), miter.Xor(new_id(), cell.getPort(ident(port)), start))


# Start each storage bit at a free value, shared by the bits of the same name on both sides
gold_cells = [cell for cell in storage if side_of(cell) == "gold"]
other_cells = [cell for cell in storage if side_of(cell) != "gold"]
shared = {}
paired = 0
unpaired = 0
for cell in gold_cells:
    start = miter.Anyconst(new_id(), cell.getPort(ident("Q")).size())
    for bit, value in zip(cell.getPort(ident("Q")).to_sigbit_vector(), start.to_sigbit_vector()):
        if bit_name(bit, "gold") is not None:
            shared[bit_name(bit, "gold")] = value
    hide_start(cell, start)
for cell in other_cells:
    own = miter.Anyconst(new_id(), cell.getPort(ident("Q")).size())
    start = ys.SigSpec()
    for bit, value in zip(cell.getPort(ident("Q")).to_sigbit_vector(), own.to_sigbit_vector()):
        key = bit_name(bit, "gate")
        if key in shared:
            start.append(shared.pop(key))
            paired += 1
        else:
            start.append(value)
            unpaired += 1
    hide_start(cell, start)
report(f"{paired} storage bits paired by name, {len(shared)} frozen and {unpaired} other bits unpaired")

# Sample every clock in the global step, and start every sample at zero
# A zero start loses nothing, because no clock rises in the first step and every
# storage cell's own value is hidden behind its free constant.
run("clk2fflogic")
run("setundef -zero -init")
run("setundef -undriven -anyseq")
run("opt_clean")
run(f"write_rtlil {work}/miter.il")
