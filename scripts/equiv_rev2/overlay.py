# Revision 1 with the overlay on reg_rdata
import os
import sys

from pyosys import libyosys as ys

work = os.environ["EQUIV_WORK"]
top_name = os.environ["EQUIV_TOP"]
source = os.environ["EQUIV_OVERLAY"]
design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def ident(text):
    return ys.IdString("\\" + text)


def report(text):
    print(f"equiv-rev2: overlay: {text}", flush=True)


run(f"read_rtlil {work}/rev1.il")
run(f"read_slang -j 1 {source} --top rev2_overlay")
top = design.module(ident(top_name))

# Find the signals of revision 1 that the overlay reads
# The reg_if names must survive flattening, so a missing one stops the run rather than leaving a pin open.
sources = {
    "answer_clk": "u_reg_if.answer_clk",
    "rst_n": "u_reg_if.rst_n",
    "finish": "u_reg_if.finish",
    "req_write": "u_reg_if.req_write",
    "req_addr": "u_reg_if.req_addr",
    "tap_valid": "tap_valid",
    "tap_ready": "tap_ready",
}
signals = {}
for pin, name in sources.items():
    wire = top.wire(ident(name))
    if wire is None:
        report(f"revision 1 has no wire {name}")
        sys.exit(1)
    signals[pin] = ys.SigSpec(wire)

# Move revision 1's reg_rdata off the port
port = top.wire(ident("reg_rdata"))
if port is None or not port.port_output or port.width != 32:
    report("revision 1 has no 32-bit output reg_rdata")
    sys.exit(1)
top.rename(port, ident("rev1_reg_rdata"))
port.port_output = False
output = top.addWire(ident("reg_rdata"), 32)
output.port_output = True
top.fixup_ports()

# Put the overlay between it and the port
cell = top.addCell(ident("overlay"), ident("rev2_overlay"))
for pin, signal in signals.items():
    cell.setPort(ident(pin), signal)
cell.setPort(ident("rev1_rdata"), ys.SigSpec(port))
cell.setPort(ident("rev2_rdata"), ys.SigSpec(output))
report("reg_rdata[1:0] at ID and reg_rdata[9] at STATUS from " + " ".join(sources.values()))

run(f"hierarchy -top {top_name}")
run("proc")
run("flatten")
run(f"hierarchy -top {top_name}")
run(f"write_rtlil {work}/old.il")
