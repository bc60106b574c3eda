# Tool commands

THREADS ?= 8

# Synthesis
# $(1): output folder, $(2): the block's SYNTH_* settings
define run_synth
	@mkdir -p $(1)
	@echo "synthesis: into $(1)"
	@$(2) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) gatesyn --run-record $(1)/run.json \
	  tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	@grep -E "FLOW-040|PROOF-001" $(1)/synth.log
endef

SYNTH_DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfrbp_* sg13g2_sdfrbpq_* \
  sg13g2_dllr* sg13g2_dlh* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp \
  sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate*
export SYNTH_DONT_USE

# Layout
# $(1): stage script, $(2): log file, $(3): the block's FLOW_* settings.
# Each stage runs in a session of its own.
define run_pnr
	@mkdir -p $(dir $(2))
	@echo "layout: $(notdir $(1)) into $(dir $(2))"
	@$(3) laypnr -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	  || (tail -30 $(2); false)
endef

# Equivalence
# $(1): working folder, $(2): netlist, $(3): stages of synthesis
EQ_BUDGET ?= 1800
EQUIV_INPUTS := tools/eqcheck.sh tools/eqcheck_job.yaml
define run_equiv
	EQ_THREADS=$(THREADS) EQ_BUDGET=$(EQ_BUDGET) sh tools/eqcheck.sh $(1) $(2) $(3)
endef
