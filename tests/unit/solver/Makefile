# Solver unit bench, lint and cell count

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/solver_rtl
JOBS    ?= 4
PYTHON  ?= python3
SHIFTS  := 15 0
SOURCES := -f rtl/top/solver_files.f
LINT    := verilator --lint-only -Wall

.PHONY: test vectors lint cells clean
.SECONDARY:

test: $(foreach s,$(SHIFTS),run-$(s))

run-%: $(BUILD)/g%/Vtb_solver $(BUILD)/vectors/services_g%.hex
	$(BUILD)/g$*/Vtb_solver +vectors=$(BUILD)/vectors/services_g$*.hex

vectors: $(foreach s,$(SHIFTS),$(BUILD)/vectors/services_g$(s).hex)

$(BUILD)/vectors/services_g%.hex: solver_ref.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) solver_ref.py --g-extra-shift $* --out $(BUILD)/vectors

$(BUILD)/g%/Vtb_solver: tb_solver.sv tb_memory.sv $(wildcard $(ROOT)/rtl/top/solver*.sv) $(ROOT)/rtl/top/solver_files.f
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --MAKEFLAGS -s --threads 1 --build-jobs $(JOBS) --top-module tb_solver \
	  -GG_EXTRA_SHIFT=$* --Mdir $(BUILD)/g$* -o Vtb_solver \
	  $(SOURCES) tests/unit/solver/tb_memory.sv tests/unit/solver/tb_solver.sv

lint:
	cd $(ROOT) && $(LINT) --top-module solver $(SOURCES)

cells:
	mkdir -p $(BUILD)/cells
	cd $(ROOT) && TMPDIR=/tmp yosys -q -l $(BUILD)/cells/yosys.log \
	  -p "read_slang $$(grep -v '^#' rtl/top/solver_files.f | tr '\n' ' '); synth -top solver; stat" > /dev/null
	grep -A3 "Number of cells\|cells$$" $(BUILD)/cells/yosys.log | tail -4

clean:
	rm -rf $(BUILD)/g* $(BUILD)/vectors $(BUILD)/cells
