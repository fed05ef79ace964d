include tools/tools.mk

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD_DIR ?= build/smr
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
ISSUE_INTERVAL ?= 3
THREADS ?= 8
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
PICTURE_TOOL ?= openroad
TIMER ?= openroad -no_init -exit
PYTHON ?= python3

export PLATFORM_DIR BUILD_DIR THREADS SDC_FUNC SDC_SHIFT

B := $(BUILD_DIR)
LOGS := $(B)/logs
STAMP := $(PYTHON) flow/stamp.py
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FUNC)

FLOORPLAN_STAGES := 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_scan_swap 2_6_pdn
PLACE_STAGES := 3_1_global_place 3_2_scan_stitch 3_3_detail_place
BACKEND_STAGES := 4_1_cts 4_2_shift_hold 5_1_global_route 5_2_detail_route 5_3_fill 6_1_final
BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl $(SDC_SHIFT)
VIEW_CORNERS := slow typical fast
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SIGNOFF_DIR ?= build/signoff/smr_fast
OWN_CHECKS ?= $(sort $(wildcard flow/checks/own_*.py))

export SIGNOFF_DIR

.PHONY: all synth floorplan place picture picture-routed check-floorplan check-floorplan-bad check-utilization-bad check-logs check-logs-bad early ci-flow equiv check-equiv-bad ci clean FORCE
.PHONY: cell-budget check-cell-budget-bad check-notch-blockage-bad
.DELETE_ON_ERROR:

all: place picture

synth: $(B)/synth.v
floorplan: $(B)/2_6_pdn.odb
place: $(B)/3_3_detail_place.odb
picture: $(B)/smr_placed.png
picture-routed: $(B)/smr_routed.png
.PHONY: cts route final gds views eco clocks path-classes signoff picture-units picture-congestion repair-classes
cts: $(B)/4_1_cts.odb
route: $(B)/5_3_fill.odb
final: $(B)/6_1_final.odb
gds: $(B)/final.gds
views: $(B)/views/smr.lef
eco: $(B)/eco.gds

# synthesis
$(B)/synth.key: FORCE
	@mkdir -p $(LOGS)
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) ISSUE_INTERVAL=$(ISSUE_INTERVAL)

$(B)/synth.v: $(B)/synth.key
	$(SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -40 $(LOGS)/1_synth.log; exit 1; }

# layout stages, each from the database of the one before
# scripts that a stage sources besides its own
STAGE_SOURCES_2_3_pins := flow/pins.txt
STAGE_SOURCES_3_2_scan_stitch := flow/spares.tcl
STAGE_SOURCES_5_1_global_route := flow/band_dump.tcl

define stage
$(B)/$(1).key: $(2) FORCE
	@$$(STAMP) $$@ $(2) flow/$(1).tcl $$(STAGE_SOURCES_$(1)) $$(FLOW_COMMON)

$(B)/$(1).odb: $(B)/$(1).key
	$$(PNR) flow/$(1).tcl > $$(LOGS)/$(1).log 2>&1 || { tail -40 $$(LOGS)/$(1).log; exit 1; }
	@test -s $(B)/$(1).def
endef

ALL_STAGES := $(FLOORPLAN_STAGES) $(PLACE_STAGES)
PREVIOUS := $(B)/synth.v $(patsubst %,$(B)/%.odb,$(filter-out $(lastword $(ALL_STAGES)),$(ALL_STAGES)))
$(foreach index,$(shell seq 1 $(words $(ALL_STAGES))),\
	$(eval $(call stage,$(word $(index),$(ALL_STAGES)),$(word $(index),$(PREVIOUS)))))

# clock tree, routing and final stages, which also read the fast corner
define backend_stage
$(B)/$(1).key: $(2) FORCE
	@$$(STAMP) $$@ $(2) flow/$(1).tcl $$(STAGE_SOURCES_$(1)) $$(BACKEND_COMMON)

$(B)/$(1).odb: $(B)/$(1).key
	$$(PNR) flow/$(1).tcl > $$(LOGS)/$(1).log 2>&1 || { tail -40 $$(LOGS)/$(1).log; exit 1; }
	@test -s $(B)/$(1).def
endef

BACKEND_PREVIOUS := $(B)/$(lastword $(ALL_STAGES)).odb \
	$(patsubst %,$(B)/%.odb,$(filter-out $(lastword $(BACKEND_STAGES)),$(BACKEND_STAGES)))
$(foreach index,$(shell seq 1 $(words $(BACKEND_STAGES))),\
	$(eval $(call backend_stage,$(word $(index),$(BACKEND_STAGES)),$(word $(index),$(BACKEND_PREVIOUS)))))

# gds
$(B)/gds.key: $(B)/6_1_final.odb FORCE
	@$(STAMP) $@ $(B)/final.def flow/6_2_gds.py

$(B)/final.gds: $(B)/gds.key
	$(GDS_PYTHON) flow/6_2_gds.py --def $(B)/final.def --out $@ > $(LOGS)/6_2_gds.log 2>&1 || { tail -20 $(LOGS)/6_2_gds.log; exit 1; }

# hand-off views of the database after the eco rounds, one session a corner
VIEW_FILES := smr.lef smr_ss.lib smr_tt.lib smr_ff.lib smr_func.sdc smr_shift.sdc smr.v smr_supply.v smr.spef smr_scan.txt smr.gds

$(B)/views.key: $(B)/7_eco.odb $(B)/eco.spef FORCE
	@$(STAMP) $@ $(B)/7_eco.odb $(B)/eco.def $(B)/eco.spef flow/6_3_views.tcl flow/6_4_view_arrivals.tcl flow/6_5_view_sdc.py \
		$(VIEW_TIMING_SETUP) $(BACKEND_COMMON) $(SDC_SHIFT)

# the budgets' clock arrivals come from the sign-off's timer, two sessions at a time
$(B)/views/smr.lef: $(B)/views.key $(B)/eco.gds
	@rm -rf $(B)/views
	@for corner in $(VIEW_CORNERS); do \
		echo "$(PNR) flow/6_3_views.tcl ($$corner)"; \
		VIEW_CORNER=$$corner VIEW_TIMING_SETUP=$(VIEW_TIMING_SETUP) $(PNR) flow/6_3_views.tcl > $(LOGS)/6_3_views_$$corner.log 2>&1 || \
			{ tail -20 $(LOGS)/6_3_views_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
		echo "$(TIMER) flow/6_4_view_arrivals.tcl ($$mode, slow and fast)"; \
		for corner in slow fast; do \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner $(TIMER) flow/6_4_view_arrivals.tcl \
				> $(LOGS)/6_4_view_arrivals_$${mode}_$$corner.log 2>&1 & \
		done; \
		wait; \
		for corner in slow fast; do \
			test -s $(B)/views/arrivals_$${mode}_$$corner.txt || { tail -20 $(LOGS)/6_4_view_arrivals_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	$(PYTHON) flow/6_5_view_sdc.py --sdc $(SDC_FUNC) --slow $(B)/views/arrivals_func_slow.txt \
		--fast $(B)/views/arrivals_func_fast.txt --out $(B)/views/smr_func.sdc
	$(PYTHON) flow/6_5_view_sdc.py --sdc $(SDC_SHIFT) --slow $(B)/views/arrivals_shift_slow.txt \
		--fast $(B)/views/arrivals_shift_fast.txt --out $(B)/views/smr_shift.sdc
	cp $(B)/eco.gds $(B)/views/smr.gds
	@for view in $(VIEW_FILES); do test -s $(B)/views/$$view || { echo "missing view $$view"; exit 1; }; done

# eco rounds on the routed database, shift-mode hold first, then functional; each round times on the
# parasitics of the database before it, extracted in the timer as the sign-off extracts them, and the layout
# after the last round is extracted alike for the views and the reports
define extract_stage
$(B)/$(1).spef: $(B)/$(2) flow/7_extract.tcl
	EXTRACT_STAGE=$(1) $$(TIMER) flow/7_extract.tcl > $$(LOGS)/7_extract_$(1).log 2>&1 || { tail -20 $$(LOGS)/7_extract_$(1).log; exit 1; }
	@test -s $$@
endef
$(eval $(call extract_stage,6_1_final,6_1_final.odb))
$(eval $(call extract_stage,7_0_shift_eco,7_0_shift_eco.odb))
$(eval $(call extract_stage,eco,7_eco.odb))

$(B)/7_0_shift_eco.key: $(B)/6_1_final.odb $(B)/6_1_final.spef FORCE
	@$(STAMP) $@ $(B)/6_1_final.odb $(B)/6_1_final.spef flow/7_0_shift_eco.tcl $(BACKEND_COMMON) $(SDC_SHIFT)

$(B)/7_0_shift_eco.odb: $(B)/7_0_shift_eco.key
	$(PNR) flow/7_0_shift_eco.tcl > $(LOGS)/7_0_shift_eco.log 2>&1 || { tail -40 $(LOGS)/7_0_shift_eco.log; exit 1; }
	@test -s $(B)/7_0_shift_eco.def

# after the functional round each mode is timed afresh in a session of its own, and a mode under the hold goal
# gets a round of its own, until both meet it
HOLD_GOAL_PS ?= 1
GATE_LIBERTY := $(B)/liberty
GATE_LIBS := $(addprefix $(GATE_LIBERTY)/,asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib)
HOLD_ROUNDS := flow/hold_rounds.py flow/7_1_hold_round.tcl flow/mode_hold.tcl flow/gate_liberty.py flow/7_extract.tcl

$(B)/7_eco.key: $(B)/7_0_shift_eco.odb $(B)/7_0_shift_eco.spef FORCE
	@$(STAMP) $@ $(B)/7_0_shift_eco.odb $(B)/7_0_shift_eco.spef flow/7_eco.tcl $(HOLD_ROUNDS) $(BACKEND_COMMON) \
		$(SDC_SHIFT) HOLD_GOAL_PS=$(HOLD_GOAL_PS)

$(B)/7_eco.odb: $(B)/7_eco.key $(GATE_LIBS)
	$(PNR) flow/7_eco.tcl > $(LOGS)/7_eco.log 2>&1 || { tail -40 $(LOGS)/7_eco.log; exit 1; }
	@test -s $(B)/eco.def
	EXTRACT_STAGE=eco $(TIMER) flow/7_extract.tcl > $(LOGS)/7_extract_eco.log 2>&1 || { tail -20 $(LOGS)/7_extract_eco.log; exit 1; }
	TIMER="$(TIMER)" PNR="$(PNR)" $(PYTHON) flow/hold_rounds.py --build $(B) --liberty $(GATE_LIBERTY) \
		--goal-ps $(HOLD_GOAL_PS) > $(LOGS)/hold_rounds.log 2>&1 || { tail -20 $(LOGS)/hold_rounds.log; exit 1; }
	@cat $(B)/reports/hold_rounds.rpt

$(B)/eco.gds: $(B)/7_eco.odb flow/6_2_gds.py
	$(GDS_PYTHON) flow/6_2_gds.py --def $(B)/eco.def --out $@ > $(LOGS)/7_eco_gds.log 2>&1 || { tail -20 $(LOGS)/7_eco_gds.log; exit 1; }

# ir feed points, on the m9 straps of the layout that is signed off
signoff/smr.power.toml: $(B)/7_eco.odb flow/feed_points.py
	$(PYTHON) flow/feed_points.py --def $(B)/eco.def --out $@

# picture
$(B)/smr_placed.png: $(B)/3_3_detail_place.odb flow/picture.tcl flow/macro_gate.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/3_3_detail_place.def PICTURE_PNG=$@ \
		$(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

$(B)/smr_routed.png: $(B)/7_eco.odb flow/picture.tcl flow/macro_gate.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/eco.def PICTURE_PNG=$@ PICTURE_WIDTH=600 PICTURE_WIRES=1 PICTURE_GATES=1 \
		$(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1 || { tail -20 $(LOGS)/picture_routed.log; exit 1; }

# placement by unit, and the overflow edges of both global routes
KIT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	fakeram7_256x256.lef fakeram7_64x256.lef)
picture-units: $(B)/smr_units.png
picture-congestion: $(B)/smr_congestion.png
.PHONY: picture-spares picture-vt
picture-spares: $(B)/smr_spares.png
picture-vt: $(B)/smr_vt.png

$(B)/smr_units.png: $(B)/3_3_detail_place.odb flow/unit_map.py flow/picture_units.py
	$(PYTHON) flow/unit_map.py --netlist $(B)/3_3_detail_place.v --out $(B)/units.txt
	$(GDS_PYTHON) flow/picture_units.py --def $(B)/3_3_detail_place.def --units $(B)/units.txt \
		$(addprefix --lef ,$(KIT_LEFS)) --png $@

# the cells of the delivered layout coloured by threshold voltage
$(B)/smr_vt.png: $(B)/7_eco.odb flow/picture_units.py
	$(GDS_PYTHON) flow/picture_units.py --def $(B)/eco.def --vt $(addprefix --lef ,$(KIT_LEFS)) --png $@

# M6 usage of the first global route over the placed cells, with the overflow edges of both routes
$(B)/smr_congestion.png: $(B)/5_1_global_route.odb flow/picture_units.py flow/band_demand.py
	@: > $(B)/no_units.txt
	$(PYTHON) flow/band_demand.py --dump $(B)/reports/band_first --log $(LOGS)/5_1_global_route.log --route first \
		--label "first global route" --heat $(B)/reports/band_first_heat.txt > $(B)/reports/band_first.txt
	$(GDS_PYTHON) flow/picture_units.py --def $(B)/4_2_shift_hold.def --units $(B)/no_units.txt \
		$(addprefix --lef ,$(KIT_LEFS)) --heat $(B)/reports/band_first_heat.txt \
		--congestion $(B)/reports/5_1_congestion.rpt --congestion $(B)/reports/5_1_congestion_repaired.rpt --png $@

$(B)/smr_spares.png: $(B)/7_eco.odb flow/picture_spares.py flow/picture_units.py flow/settings.tcl
	$(GDS_PYTHON) flow/picture_spares.py --def $(B)/eco.def --settings flow/settings.tcl \
		$(addprefix --lef ,$(KIT_LEFS)) --png $@

# cells that the layout added after detailed placement, by class
repair-classes: $(B)/7_eco.odb flow/repair_classes.py
	$(PYTHON) flow/repair_classes.py --placed $(B)/3_3_detail_place.v --routed $(B)/eco.v \
		$(addprefix --lef ,$(KIT_LEFS)) --out $(B)/reports/repair_classes.rpt

# checks
check-floorplan: $(B)/3_3_detail_place.odb
	$(PYTHON) flow/checks/floorplan.py --def $(B)/3_3_detail_place.def --settings flow/settings.tcl

check-floorplan-bad:
	@if $(PYTHON) flow/checks/floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; \
	else echo "the floorplan check rejects tests/cases/floorplan_bad.def, as it should"; fi

# the routed check on the layout with its standard cells taken out, which leaves utilization below the band
# the notch blockage on M4 opened 1 um along the west edge, wider than the pins need
check-notch-blockage-bad: $(B)/7_eco.odb
	@$(PYTHON) tests/widen_notch_opening.py --def $(B)/eco.def --out $(B)/notch_blockage_bad.def
	@$(PYTHON) flow/checks/floorplan.py --routed --def $(B)/notch_blockage_bad.def --settings flow/settings.tcl \
		> $(B)/notch_blockage_bad.log 2>&1 || true
	@grep "routing blockage over the notch" $(B)/notch_blockage_bad.log
	@if grep -q "^FAIL routing blockage over the notch on every layer: missing \['M4'\]" $(B)/notch_blockage_bad.log; then \
		echo "the floorplan check rejects a notch blockage opened beyond the pins, as it should"; \
	else echo "the floorplan check passed a notch blockage opened beyond the pins"; exit 1; fi

check-utilization-bad: $(B)/7_eco.odb
	@$(PYTHON) tests/thin_def.py --def $(B)/eco.def --out $(B)/utilization_bad.def
	@$(PYTHON) flow/checks/floorplan.py --routed --def $(B)/utilization_bad.def --settings flow/settings.tcl \
		> $(B)/utilization_bad.log 2>&1 || true
	@grep "utilization over the L core" $(B)/utilization_bad.log
	@if grep -q "^FAIL utilization over the L core" $(B)/utilization_bad.log; then \
		echo "the floorplan check rejects a routed layout below the utilization band, as it should"; \
	else echo "the floorplan check passed a layout below the utilization band"; exit 1; fi

check-logs: $(B)/3_3_detail_place.odb
	$(PYTHON) flow/checks/flow_logs.py --build $(B)

check-logs-bad:
	@if $(PYTHON) flow/checks/flow_logs.py --build tests/cases/flow_logs_bad --through 3_2_scan_stitch; then \
		echo "the log check passed bad logs"; exit 1; \
	else echo "the log check rejects tests/cases/flow_logs_bad, as it should"; fi

# cells and flops by unit, synthesized and placed
CELL_BUDGET_SOURCE ?= the build in $(B)

cell-budget: $(B)/3_3_detail_place.odb
	@mkdir -p $(B)/reports
	$(PYTHON) flow/checks/cell_budget.py --synth $(B)/synth.v --placed $(B)/3_3_detail_place.v \
		--interval $(ISSUE_INTERVAL) --rst $(B)/reports/cell_budget.rst --source "$(CELL_BUDGET_SOURCE)"

# an unreadable netlist must stop the table with exit 2
check-cell-budget-bad:
	@status=0; $(PYTHON) flow/checks/cell_budget.py --synth tests/cases/cell_budget_bad/smr.v \
		--placed tests/cases/cell_budget_bad/smr.v || status=$$?; \
	if [ $$status -eq 2 ]; then echo "the cell budget refuses tests/cases/cell_budget_bad, as it should"; \
	else echo "the cell budget gave exit $$status on tests/cases/cell_budget_bad, where 2 is due"; exit 1; fi

# spare cell groups of the routed layout, and the same layout with one group taken out
.PHONY: spare-table check-spares-bad
spare-table: $(B)/7_eco.odb
	$(PYTHON) flow/spare_table.py --def $(B)/eco.def --rst doc/spare_cells.rst

check-spares-bad: $(B)/7_eco.odb
	$(PYTHON) tests/drop_spare_group.py --def $(B)/eco.def --out $(B)/spares_bad.def
	$(call expect_rejection,$(PYTHON) flow/spare_table.py --def $(B)/spares_bad.def --rst $(B)/spares_bad.rst,the layout without spare_g21)

# worst setup path of each class, placed and after the eco round
path-classes: $(B)/3_3_detail_place.odb $(B)/7_eco.odb
	@for stage in 3_3_detail_place 7_eco; do \
		echo "$(PNR) flow/path_classes.tcl ($$stage)"; \
		PATH_STAGE=$$stage $(PNR) flow/path_classes.tcl > $(LOGS)/path_classes_$$stage.log 2>&1 || \
			{ tail -20 $(LOGS)/path_classes_$$stage.log; exit 1; }; \
		cat $(B)/reports/$${stage}_path_classes.rpt; \
	done

# worst hold of each mode at the fast corner, and that of each scan input, on the delivered layout
# (HOLD_DEF=path takes another routed DEF with its SPEF beside it)
# the sequential libraries of the fast corner with the clock gates' arcs passing the clock whatever the enables
$(GATE_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/gate_liberty.py
	$(PYTHON) flow/gate_liberty.py --lib $< --out $@

.PHONY: mode-hold
mode-hold: $(B)/7_eco.odb $(B)/eco.spef $(GATE_LIBS)
	@for mode in func shift; do \
		HOLD_MODE=$$mode HOLD_LIBERTY=$(GATE_LIBERTY) $(TIMER) flow/mode_hold.tcl > $(LOGS)/mode_hold_$$mode.log 2>&1 || \
			{ tail -20 $(LOGS)/mode_hold_$$mode.log; exit 1; }; \
		cat $(B)/reports/hold_$${mode}_fast.rpt; \
	done

# the delivered layout timed on the router's own extraction, to set beside the sign-off's figures
.PHONY: router-timing
router-timing: $(B)/7_eco.odb flow/router_timing.tcl
	$(PNR) flow/router_timing.tcl > $(LOGS)/router_timing.log 2>&1 || { tail -20 $(LOGS)/router_timing.log; exit 1; }
	@cat $(B)/reports/router_timing.rpt

clocks: $(B)/6_1_final.odb
	$(PYTHON) flow/checks/clock_tree.py --report $(B)/reports/6_1_clock_arrivals.rpt

# sign-off, from whatever the build holds; a clean checkout rebuilds every stage first, ecos included
# the own checks run whatever sign-off found, and either failing fails the target
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: $(B)/eco.gds $(B)/views/smr.lef signoff/smr.power.toml
	@status=0; \
	echo "signoff run signoff/smr_fast.toml -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS)"; \
	signoff run signoff/smr_fast.toml -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do echo "$(PYTHON) $$check"; $(PYTHON) $$check || status=1; done; \
	echo "$(PYTHON) flow/checks/floorplan.py --routed --def $(B)/eco.def"; \
	$(PYTHON) flow/checks/floorplan.py --routed --def $(B)/eco.def --settings flow/settings.tcl || status=1; \
	echo "$(PYTHON) flow/spare_table.py --def $(B)/eco.def"; \
	$(PYTHON) flow/spare_table.py --def $(B)/eco.def --rst $(B)/spare_cells.rst || status=1; \
	echo "$(MAKE) mode-hold"; $(MAKE) --no-print-directory mode-hold || status=1; \
	exit $$status

early: $(B)/3_3_detail_place.odb
	signoff run signoff/smr_fast.toml --early $(B)/3_3_detail_place.def --out build/signoff/smr_fast.early

ci-flow: $(B)/3_3_detail_place.odb
	$(PYTHON) flow/checks/floorplan.py --def $(B)/3_3_detail_place.def --settings flow/settings.tcl
	$(PYTHON) flow/checks/flow_logs.py --build $(B)
	$(MAKE) --no-print-directory check-floorplan-bad check-logs-bad cell-budget check-cell-budget-bad

# equivalence of the placed netlist with the rtl
equiv: $(B)/3_3_detail_place.odb
	$(EQUIV) $(B)/3_3_detail_place.v $(B)/equiv

check-equiv-bad: $(B)/3_3_detail_place.odb
	@mkdir -p $(B)/equiv-bad
	$(PYTHON) tests/break_netlist.py --port s_axi_bvalid $(B)/3_3_detail_place.v $(B)/equiv-bad/broken.v
	@status=0; $(EQUIV) $(B)/equiv-bad/broken.v $(B)/equiv-bad/check || status=$$?; \
	if [ $$status -eq 1 ]; then echo "the equivalence check rejects the broken netlist, as it should"; \
	else echo "the equivalence check gave exit $$status on the broken netlist, where 1 is due"; exit 1; fi

ci:
	MAKE="$(MAKE)" $(PYTHON) flow/ci.py

clean:
	rm -rf $(B)

# own checks, on the final database or, until it exists, the placed one
OWN_DIR ?= $(B)/own
BAD := tests/cases
# windows in place of the bench's FIGURE marks, as --window NAME=PLUSARGS:FROM_NS:TO_NS
OWN_POWER_ARGS ?=
export SIM_RTL_RUN SIM_GATE_RUN SIM_ACTIVITY

.PHONY: own-checks own-power own-gating own-slvt own-scan own-xprop own-views-lef own-views-timing own-outline own-band
.PHONY: check-own-band-bad
.PHONY: check-own-bad check-own-power-bad check-own-power-gate-bad check-own-gating-bad check-own-slvt-bad check-own-scan-bad check-own-xprop-bad check-own-xprop-reset-bad
.PHONY: check-own-views-lef-bad check-own-views-timing-bad check-own-views-sdc-bad check-own-outline-bad

own-checks: own-gating own-slvt own-scan own-xprop own-power own-views-lef own-views-timing own-outline own-band

# each own check on its bad input
check-own-bad: check-own-power-bad check-own-power-gate-bad check-own-gating-bad check-own-slvt-bad check-own-scan-bad check-own-xprop-bad check-own-xprop-reset-bad \
	check-own-views-lef-bad check-own-views-timing-bad check-own-views-sdc-bad check-own-outline-bad check-spares-bad \
	check-own-band-bad

own-power:
	$(PYTHON) flow/checks/own_power.py --out $(OWN_DIR)/power $(OWN_POWER_ARGS)

own-gating:
	$(PYTHON) flow/checks/own_gating.py

own-slvt:
	$(PYTHON) flow/checks/own_slvt.py

own-scan:
	$(PYTHON) flow/checks/own_scan.py --out $(OWN_DIR)/scan

own-xprop:
	$(PYTHON) flow/checks/own_xprop.py --out $(OWN_DIR)/xprop

# the global routes over the memories, from the dumps of the global-route stage
own-band:
	$(PYTHON) flow/checks/own_band.py

# the band cases of tests/gen_band_case.py: one within capacity passes, one a track over fails
check-own-band-bad:
	$(PYTHON) flow/checks/own_band.py --build $(BAD)/band/pass --out $(OWN_DIR)/band_pass
	$(call expect_rejection,$(PYTHON) flow/checks/own_band.py --build $(BAD)/band/over --out $(OWN_DIR)/band_over,$(BAD)/band/over)

# drawn shapes of the stream against the L
own-outline:
	$(PYTHON) flow/checks/own_outline.py

# the views after the eco round against the routed layout
own-views-lef:
	$(PYTHON) flow/checks/own_views_lef.py

own-views-timing:
	$(PYTHON) flow/checks/own_views_timing.py --out $(OWN_DIR)/views_timing

# each bad case must fail its check with exit 1, since 2 means that the check could not run
define expect_rejection
@status=0; $(1) || status=$$?; \
if [ $$status -eq 1 ]; then echo "$(2) is rejected, as it should be"; \
else echo "$(2) gave exit $$status, where 1 is due"; exit 1; fi
endef

check-own-power-bad:
	$(call expect_rejection,$(PYTHON) flow/checks/own_power.py --reports $(BAD)/own_power_bad --out $(OWN_DIR)/power_bad,$(BAD)/own_power_bad)

# a copy of the rtl in which the pose table's macro clock runs in every cycle, synthesized and placed in a build
# folder of its own and judged on the idle window against the SRAMs' bound alone
POWER_GATE_BAD ?= $(B)/gate_bad
check-own-power-gate-bad:
	@rm -rf $(POWER_GATE_BAD)/rtl && mkdir -p $(POWER_GATE_BAD)/rtl
	@cp $(RTL_FILES) $(POWER_GATE_BAD)/rtl/
	@sed "s/assign ram_gate_enable = pose_write | rd_en;/assign ram_gate_enable = 1'b1;/" $(RTL_DIR)/smr_pose_table.sv \
		> $(POWER_GATE_BAD)/rtl/smr_pose_table.sv
	@if cmp -s $(RTL_DIR)/smr_pose_table.sv $(POWER_GATE_BAD)/rtl/smr_pose_table.sv; then \
		echo "the pose table's macro clock gate enable was not found"; exit 2; fi
	$(MAKE) --no-print-directory place BUILD_DIR=$(POWER_GATE_BAD) RTL_DIR=$(POWER_GATE_BAD)/rtl
	$(call expect_rejection,$(PYTHON) flow/checks/own_power.py --def $(POWER_GATE_BAD)/3_3_detail_place.def \
		--window idle=+test=idle:power_from_ns:power_to_ns --ratio none --block-bound none \
		--out $(POWER_GATE_BAD)/power,the pose table with its macro clock gate held open)

check-own-gating-bad:
	$(call expect_rejection,$(PYTHON) flow/checks/own_gating.py --netlist $(BAD)/own_gating_bad/smr.v,$(BAD)/own_gating_bad)

check-own-slvt-bad:
	$(call expect_rejection,$(PYTHON) flow/checks/own_slvt.py --netlist $(BAD)/own_slvt_bad/smr.v,$(BAD)/own_slvt_bad)

check-own-scan-bad:
	$(PYTHON) tests/break_scan_chain.py --out $(OWN_DIR)/scan_bad/smr_broken.v
	$(call expect_rejection,$(PYTHON) flow/checks/own_scan.py --netlist $(OWN_DIR)/scan_bad/smr_broken.v --out $(OWN_DIR)/scan_bad,the broken chain)

check-own-xprop-bad:
	$(call expect_rejection,$(PYTHON) flow/checks/own_xprop.py --rtl $(BAD)/own_xprop_bad/smr.sv --out $(OWN_DIR)/xprop_bad,$(BAD)/own_xprop_bad)

# a copy of the rtl in which the TABLE_VALID set pulse of the register block is left out of the core reset: the
# flop then keeps the value it had before reset, unknown in four states, and pt_ready and STATUS are unknown after it
XPROP_RESET_BAD ?= $(OWN_DIR)/xprop_reset_bad
check-own-xprop-reset-bad:
	@rm -rf $(XPROP_RESET_BAD) && mkdir -p $(XPROP_RESET_BAD)/rtl
	@cp $(RTL_FILES) $(XPROP_RESET_BAD)/rtl/
	@sed "s/^      table_valid_set <= 1'b0;$$/      ;/" $(RTL_DIR)/smr_regs.sv > $(XPROP_RESET_BAD)/rtl/smr_regs.sv
	@if cmp -s $(RTL_DIR)/smr_regs.sv $(XPROP_RESET_BAD)/rtl/smr_regs.sv; then \
		echo "the reset of table_valid_set was not found in $(RTL_DIR)/smr_regs.sv"; exit 2; fi
	@sed 's#^rtl/#$(XPROP_RESET_BAD)/rtl/#' rtl/files.f > $(XPROP_RESET_BAD)/files.f
	$(call expect_rejection,$(PYTHON) flow/checks/own_xprop.py --rtl $(XPROP_RESET_BAD)/files.f --out $(XPROP_RESET_BAD),the TABLE_VALID set pulse left out of the core reset)

# rtl testbench runs in the simulator
BENCH_FILES = $(sort $(wildcard sim/*.sv)) $(RTL_FILES) tb/smr_tb.sv
BENCH_TESTS ?= workload ingest idle map_ops spill_bank edges ground errors sweeps reset_core reset_axi nearest match_gate
RANDOM_SEEDS ?= 1 2
BENCH_OUT ?= $(B)/bench
# the clock period of every bench run, from the design's clocks
DESIGN_JSON ?= design.json
BENCH_PERIOD = period=$$($(PYTHON) flow/checks/bench_period.py $(DESIGN_JSON)) || exit 2
# a sweep streamed into one buffer while iterations run on the other, case written by tests/gen_stream_case.py
STREAM_FILES = $(sort $(wildcard sim/*.sv)) $(RTL_FILES) tb/smr_stream_tb.sv

.PHONY: bench-random bench-watch check-watch-bad check-assert-bad check-bench-period-bad
.PHONY: check-ram-gate-bad check-macro-watch-bad check-stream-bad

# status 1 for a run that failed, 2 for one that gave no verdict
define bench_run
$(1) > $(2) 2>&1; run=$$?; \
if ! grep -q '^BENCH \(PASS\|FAIL\)$$' $(2); then echo "$(2): no verdict, exit $$run"; status=2; \
elif [ $$run -ne 0 ] || [ "$$(tail -1 $(2))" != "BENCH PASS" ]; then echo "$(2): failed"; [ $$status -eq 2 ] || status=1; \
else echo "$(2): BENCH PASS"; fi
endef

# a design whose axi_clk the bench can't drive from clk
check-bench-period-bad:
	@mkdir -p $(BENCH_OUT)
	@sed 's/"period_ns": 1.818/"period_ns": 1.5/' design.json > $(BENCH_OUT)/design_axi_bad.json
	@if cmp -s design.json $(BENCH_OUT)/design_axi_bad.json; then echo "no axi_clk period of 1.818 ns in design.json"; exit 2; fi
	$(call expect_rejection,$(PYTHON) flow/checks/bench_period.py $(BENCH_OUT)/design_axi_bad.json,axi_clk at 1.5 ns beside clk at 0.909 ns)

# every run from random start states of the design, which the rtl assertions must pass
bench-random:
	@mkdir -p $(BENCH_OUT)/random
	@$(BENCH_PERIOD); status=0; for seed in $(RANDOM_SEEDS); do for test in $(BENCH_TESTS); do \
		$(call bench_run,$(call SIM_BENCH_RANDOM,smr_tb,smr,$$seed) $(BENCH_FILES) +test=$$test $$period,$(BENCH_OUT)/random/$$test.$$seed.log); \
	done; \
	$(call bench_run,$(call SIM_BENCH_RANDOM,smr_stream_tb,smr,$$seed) $(STREAM_FILES) +seed=$$seed $$period,$(BENCH_OUT)/random/stream.$$seed.log); \
	done; exit $$status

# every run with the clock-gate and macro watch bound in, and the macro pin watch on the ungated clock;
# the stream bench takes the pin watch alone, since the other reports into smr_tb
bench-watch:
	@mkdir -p $(BENCH_OUT)/watch
	@$(BENCH_PERIOD); status=0; for test in $(BENCH_TESTS); do \
		$(call bench_run,$(call SIM_BENCH,smr_tb) $(BENCH_FILES) tb/smr_watch.sv tb/smr_unit_watch.sv tb/smr_macro_watch.sv +test=$$test $$period,$(BENCH_OUT)/watch/$$test.log); \
	done; \
	$(call bench_run,$(call SIM_BENCH,smr_stream_tb) $(STREAM_FILES) tb/smr_macro_watch.sv $$period,$(BENCH_OUT)/watch/stream.log); \
	exit $$status

# the watch on a copy of the rtl in which the read-stage gate of every map bank stays open, and on one in which
# the de-skew unit's gate stays open with the point stream stopped
WATCH_BAD := $(BENCH_OUT)/watch_bad
check-watch-bad:
	@rm -rf $(WATCH_BAD) && mkdir -p $(WATCH_BAD)/rtl
	@cp $(RTL_FILES) $(WATCH_BAD)/rtl/
	@sed "s/(rst | read_valid | (waiting != '0))/(1'b1)/" $(RTL_DIR)/smr_map_bank.sv > $(WATCH_BAD)/rtl/smr_map_bank.sv
	@if cmp -s $(RTL_DIR)/smr_map_bank.sv $(WATCH_BAD)/rtl/smr_map_bank.sv; then echo "the read-stage gate enable was not found"; exit 2; fi
	@$(BENCH_PERIOD); status=0; $(call bench_run,$(call SIM_BENCH,smr_tb) $(sort $(wildcard sim/*.sv)) $(WATCH_BAD)/rtl/*.sv tb/smr_tb.sv tb/smr_watch.sv +test=edges $$period,$(WATCH_BAD)/edges.log); \
	if [ $$status -eq 1 ]; then echo "the watch rejects a map bank read-stage gate held open, as it should"; \
	else echo "the watch gave status $$status on a read-stage gate held open, where 1 is due"; exit 1; fi
	$(call bench_bad,$(BENCH_OUT)/watch_bad_deskew,smr_deskew.sv,s/ | (inflight != 2'd0);/ | 1'b1;/,smr_tb,tb/smr_tb.sv tb/smr_unit_watch.sv +test=idle,the idle run with the unit-gate watch on a de-skew unit gate held open by its busy term)

# one run on a copy of the rtl with one sed applied, which must fail: folder, file, sed, bench top,
# bench files and plusargs, and what the sed breaks
define bench_bad
@rm -rf $(1) && mkdir -p $(1)/rtl
@cp $(RTL_FILES) $(1)/rtl/
@sed "$(3)" $(RTL_DIR)/$(2) > $(1)/rtl/$(2)
@if cmp -s $(RTL_DIR)/$(2) $(1)/rtl/$(2); then echo "$(6): the sed found nothing in $(RTL_DIR)/$(2)"; exit 2; fi
@$(BENCH_PERIOD); status=0; $(call bench_run,$(call SIM_BENCH,$(4)) $(sort $(wildcard sim/*.sv)) $(1)/rtl/*.sv $(5) $$period,$(1)/run.log); \
if [ $$status -eq 1 ]; then echo "$(6) is rejected, as it should be"; \
else echo "$(6) gave status $$status, where 1 is due"; exit 1; fi
endef

# macro clock gate enables that miss accesses: a map bank's without the waiting probes, whose first
# read after an idle cycle meets a stopped clock (the wrapper assertion), and the pose table's held closed
check-ram-gate-bad:
	$(call bench_bad,$(BENCH_OUT)/ram_gate_bad/bank,smr_map_bank.sv,s/ram_gate_enable = rst | (waiting != '0) | /ram_gate_enable = rst | /,smr_tb,tb/smr_tb.sv +test=edges,the edges run with a map bank macro clock gate blind to waiting probes)
	$(call bench_bad,$(BENCH_OUT)/ram_gate_bad/table,smr_pose_table.sv,s/assign ram_gate_enable = pose_write | rd_en;/assign ram_gate_enable = 1'b0;/,smr_tb,tb/smr_tb.sv +test=edges,the edges run with the pose table macro clock gate held closed)

# the pin watch on a fill buffer written at every point, so that each word is written four times
check-macro-watch-bad:
	$(call bench_bad,$(BENCH_OUT)/macro_watch_bad,smr_deskew.sv,s/(out_valid & (fill_points\[1:0\] == 2'd3))/(out_valid)/,smr_tb,tb/smr_tb.sv tb/smr_macro_watch.sv +test=edges,the pin watch on a fill buffer written at every point)

# the stream bench on point buffers that take every fill write, the one under iteration included
check-stream-bad:
	$(call bench_bad,$(BENCH_OUT)/stream_bad,smr_point_buffer.sv,s/(is_fill & pb_we)/(pb_we)/,smr_stream_tb,tb/smr_stream_tb.sv,the stream run with the iteration buffer written by the fill)

# an rtl assertion that must fail once its module has been reset
check-assert-bad:
	@mkdir -p $(BENCH_OUT)/assert_bad
	@status=0; $(call bench_run,$(call SIM_BENCH_RANDOM,assert_bad_tb,smr_inflight,1) $(sort $(wildcard sim/*.sv)) $(RTL_DIR)/smr_clock_gate.sv $(RTL_DIR)/smr_inflight.sv $(BAD)/assert_bad_tb.sv,$(BENCH_OUT)/assert_bad/run.log); \
	if [ $$status -eq 1 ]; then echo "$(BAD)/assert_bad_tb.sv is rejected, as it should be"; \
	else echo "$(BAD)/assert_bad_tb.sv gave status $$status, where 1 is due"; exit 1; fi

check-own-views-lef-bad:
	$(PYTHON) tests/break_views.py lef $(B)/views/smr.lef $(OWN_DIR)/views_bad/smr.lef
	$(call expect_rejection,$(PYTHON) flow/checks/own_views_lef.py --lef $(OWN_DIR)/views_bad/smr.lef,the LEF with pt_valid moved)
	$(call expect_rejection,$(PYTHON) flow/checks/own_views_lef.py --lef $(BAD)/smr_1_0.lef,the release 1.0 LEF)

# one corner and mode keep the bad cases short
# the layout with one row put back on the south edge, whose cells draw their rails and wells across it
check-own-outline-bad: $(B)/eco.gds
	@mkdir -p $(OWN_DIR)
	$(PYTHON) tests/edge_row_back.py --def $(B)/eco.def --out $(B)/outline_bad.def
	$(GDS_PYTHON) flow/6_2_gds.py --def $(B)/outline_bad.def --out $(OWN_DIR)/outline_bad.gds > $(LOGS)/outline_bad_gds.log 2>&1 || \
		{ tail -20 $(LOGS)/outline_bad_gds.log; exit 1; }
	$(call expect_rejection,$(PYTHON) flow/checks/own_outline.py --gds $(OWN_DIR)/outline_bad.gds,the layout with a row on the south edge)

check-own-views-timing-bad:
	$(PYTHON) tests/break_views.py liberty $(B)/views/smr_ss.lib $(OWN_DIR)/views_bad/smr_ss.lib
	$(call expect_rejection,$(PYTHON) flow/checks/own_views_timing.py --liberty-dir $(OWN_DIR)/views_bad --corners slow --modes func \
		--parts liberty --out $(OWN_DIR)/views_timing_bad,the Liberty without the arcs of pt_valid)

check-own-views-sdc-bad:
	$(PYTHON) tests/break_views.py sdc $(B)/views/smr_func.sdc $(OWN_DIR)/views_bad/smr_func.sdc
	$(call expect_rejection,$(PYTHON) flow/checks/own_views_timing.py --sdc-dir $(OWN_DIR)/views_bad --corners slow --modes func \
		--parts constraints --out $(OWN_DIR)/views_sdc_bad,the standalone SDC with a budget 20 ps late)
include flow/trial/trial.mk


# timing of the 3.0 layout by cause
include flow/grade.mk
