# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH = env SYNTH_OUT=$(BUILD_DIR) SYNTH_SDC=$(SDC_FUNC) SYNTH_RTL="$(RTL_FILES)" \
	ISSUE_INTERVAL=$(ISSUE_INTERVAL) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_TOOL) tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# place and route
PNR_TOOL ?= laypnr
PNR = $(PNR_TOOL) -exit

# simulation
SIM_TOOL ?= poppy
SIM = $(SIM_TOOL) sim

# equivalence
EQUIV_TOOL ?= eqcheck
EQUIV = $(EQUIV_TOOL) --config
