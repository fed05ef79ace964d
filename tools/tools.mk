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
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV = env EQUIV_TOOL=$(EQUIV_TOOL) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_STAGES=$(BUILD_DIR)/stages \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) RTL_FILES="$(RTL_FILES)" \
	ISSUE_INTERVAL=$(ISSUE_INTERVAL) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) bash tools/equiv.sh

# simulation runs of the own checks, filled in by each script with {top}, {args} and {files}
# netlists run from X with the kit's cell models, without their timing
SIM_THREADS ?= 4
SIM_RTL_RUN = $(SIM_TOOL) sim --threads $(SIM_THREADS) --top {top} {args} {files}
SIM_GATE_RUN = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --top {top} {args} {files}
# activity of the window {from_ps} to {to_ps} inside {scope}, as SAIF; the run ends with the window
SIM_ACTIVITY = --activity {file} --activity-scope {scope} --activity-from {from_ps} -timeout {to_ps}

# the rtl testbench of top $(1), in four states
SIM_BENCH = $(SIM_TOOL) sim --threads $(SIM_THREADS) --top $(1)
# the same from a random two-state start of module $(2), drawn from seed $(3)
SIM_BENCH_RANDOM = $(SIM_BENCH) --two-state=random:$(3) --two-state-module $(2)

# wiring check of the trial top, sourced by flow/trial/trial_top.tcl after detailed routing
TRIAL_WIRING_CHECK = tools/trial_wiring.tcl

# timing settings of the hand-off views, sourced by flow/6_3_views.tcl before the timing model is written
VIEW_TIMING_SETUP = tools/view_timing.tcl
