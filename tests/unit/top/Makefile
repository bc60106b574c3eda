# Top-level unit tests and lint

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/top_rtl/unit
JOBS    ?= 4
UNITS   := stat_pipe channel_link stat_client stat_reader mem_port_mux reg_if tap_tx
EXTRA   ?= $(wildcard $(ROOT)/rtl/channel/*.sv) $(wildcard $(ROOT)/rtl/top/solver*.sv)
SOURCES := -f tb/models/sram.f -f rtl/common/files.f -f rtl/top/files.f
LINT    := verilator --lint-only -Wall tests/unit/top/lint.vlt

.PHONY: test lint lint-top clean

test: $(BUILD)/Vtb_top_units
	$(BUILD)/Vtb_top_units

$(BUILD)/Vtb_top_units: tb_top_units.sv $(wildcard $(ROOT)/rtl/top/*.sv) $(ROOT)/rtl/top/files.f
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --MAKEFLAGS -s --output-split-cfuncs 0 --threads 1 --build-jobs $(JOBS) --top-module tb_top_units \
	  --Mdir $(BUILD) -o Vtb_top_units \
	  $(SOURCES) tests/unit/top/tb_top_units.sv

lint:
	@cd $(ROOT) && for unit in $(UNITS); do \
	  echo "lint $$unit"; \
	  $(LINT) --top-module $$unit $(SOURCES) || exit 1; \
	done

lint-top:
	@echo "lint sorgue_iqe"
	cd $(ROOT) && $(LINT) --top-module sorgue_iqe -f tb/models/sram.f -f rtl/common/files.f $(EXTRA) -f rtl/top/files.f

clean:
	rm -rf $(BUILD)
