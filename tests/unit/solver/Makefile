# Solver unit bench, lint and cell count

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/solver_rtl
JOBS    ?= 4
SEED    ?= 1
PYTHON  ?= python3
SOURCES := -f rtl/top/solver_files.f
LINT    := verilator --lint-only -Wall

.PHONY: test vectors lint cells clean
.SECONDARY:

test: $(BUILD)/bench/Vtb_solver $(BUILD)/vectors/services.hex
	$(BUILD)/bench/Vtb_solver +vectors=$(BUILD)/vectors/services.hex +verilator+seed+$(SEED)

vectors: $(BUILD)/vectors/services.hex

$(BUILD)/vectors/services.hex: solver_ref.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) solver_ref.py --out $(BUILD)/vectors

$(BUILD)/bench/Vtb_solver: tb_solver.sv tb_memory.sv $(wildcard $(ROOT)/rtl/top/solver*.sv) $(ROOT)/rtl/top/solver_files.f
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --MAKEFLAGS -s --threads 1 --build-jobs $(JOBS) --top-module tb_solver \
	  --Mdir $(BUILD)/bench -o Vtb_solver \
	  $(SOURCES) tests/unit/solver/tb_memory.sv tests/unit/solver/tb_solver.sv

lint:
	cd $(ROOT) && $(LINT) --top-module solver $(SOURCES)

cells:
	mkdir -p $(BUILD)/cells
	cd $(ROOT) && TMPDIR=/tmp yosys -q -l $(BUILD)/cells/yosys.log \
	  -p "read_slang $$(grep -v '^#' rtl/top/solver_files.f | tr '\n' ' '); synth -top solver; stat" > /dev/null
	grep -E "^ +[0-9]+ +cells$$" $(BUILD)/cells/yosys.log | tail -1

clean:
	rm -rf $(BUILD)/bench $(BUILD)/vectors $(BUILD)/cells
