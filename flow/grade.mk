# timing of the layout at a clock period, by default the design's own: setup at SS, hold at FF, leakage at TT
# (GRADE_PERIOD_NS is the period of clk, and axi_clk runs at twice it). GRADE_STAGE=routed times the layout after
# the eco rounds with the sign-off's extraction; GRADE_STAGE=cts times the database after the clock tree with
# propagated clocks, and GRADE_STAGE=placed the placed netlist with ideal clocks, both with wires estimated from
# the placement, in the router, which holds the placement's timing model.
GRADE_PERIOD_NS ?= 0.909
GRADE_STAGE ?= routed
GRADE_RELEASE ?= 3.1
GRADE_DIR = $(B)/grade/$(GRADE_STAGE)_$(GRADE_PERIOD_NS)ns
GRADE_CORNERS := slow fast typical
ifeq ($(GRADE_STAGE),placed)
GRADE_DB := $(B)/3_3_detail_place.odb
GRADE_DEF := $(B)/3_3_detail_place.def
GRADE_TIMER := $(PNR)
GRADE_LAYOUT := Placed $(GRADE_RELEASE) netlist
else ifeq ($(GRADE_STAGE),cts)
GRADE_DB := $(B)/4_1_cts.odb
GRADE_TIMER := $(PNR)
GRADE_LAYOUT := $(GRADE_RELEASE) netlist after the clock tree
else
GRADE_DB := $(B)/7_eco.odb
GRADE_DEF := $(B)/eco.def
GRADE_TIMER := $(TIMER)
GRADE_LAYOUT := Routed $(GRADE_RELEASE) layout
endif

.PHONY: timing-grade check-grade-bad
timing-grade: $(GRADE_DIR)/grade.rst

# the routed sessions run in the timer, whose extraction is the sign-off's. The router's own extraction read the
# routed 2.1 layout 22 ps worse for setup than the sign-off.
$(GRADE_DIR)/grade.rst: $(GRADE_DB) flow/grade_sdc.py flow/grade_timing.tcl flow/macro_gate.tcl flow/grade_classes.py \
		$(BACKEND_COMMON)
	@mkdir -p $(GRADE_DIR) $(LOGS)
	$(PYTHON) flow/grade_sdc.py --sdc $(SDC_FUNC) --period-ns $(GRADE_PERIOD_NS) --out $(GRADE_DIR)/func.sdc
	@for corner in $(GRADE_CORNERS); do \
		echo "$(GRADE_TIMER) flow/grade_timing.tcl ($$corner, $(GRADE_STAGE))"; \
		SDC_FUNC=$(GRADE_DIR)/func.sdc GRADE_CORNER=$$corner GRADE_DIR=$(GRADE_DIR) GRADE_DB=$(GRADE_DB) \
			GRADE_DEF=$(GRADE_DEF) GRADE_STAGE=$(GRADE_STAGE) $(GRADE_TIMER) flow/grade_timing.tcl \
			> $(LOGS)/grade_$(GRADE_STAGE)_$(GRADE_PERIOD_NS)ns_$$corner.log 2>&1 || \
			{ tail -20 $(LOGS)/grade_$(GRADE_STAGE)_$(GRADE_PERIOD_NS)ns_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/grade_classes.py --setup $(GRADE_DIR)/setup.txt --hold $(GRADE_DIR)/hold.txt \
		--leakage $(GRADE_DIR)/leakage.txt --period-ns $(GRADE_PERIOD_NS) --layout "$(GRADE_LAYOUT)" --out $@

# the setup report cut off halfway, and an empty one, must both be rejected
check-grade-bad: $(GRADE_DIR)/grade.rst
	@mkdir -p $(GRADE_DIR)/bad
	@head -n $$(( $$(wc -l < $(GRADE_DIR)/setup.txt) / 2 )) $(GRADE_DIR)/setup.txt > $(GRADE_DIR)/bad/setup_cut.txt
	@: > $(GRADE_DIR)/bad/setup_empty.txt
	$(call expect_rejection,$(PYTHON) flow/grade_classes.py --setup $(GRADE_DIR)/bad/setup_cut.txt \
		--hold $(GRADE_DIR)/hold.txt --leakage $(GRADE_DIR)/leakage.txt --period-ns $(GRADE_PERIOD_NS) \
		--layout bad --out $(GRADE_DIR)/bad/grade.rst,the setup report cut off halfway)
	$(call expect_rejection,$(PYTHON) flow/grade_classes.py --setup $(GRADE_DIR)/bad/setup_empty.txt \
		--hold $(GRADE_DIR)/hold.txt --leakage $(GRADE_DIR)/leakage.txt --period-ns $(GRADE_PERIOD_NS) \
		--layout bad --out $(GRADE_DIR)/bad/grade.rst,the empty setup report)
