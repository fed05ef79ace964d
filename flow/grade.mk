# timing of the routed 2.1 layout at another clock period: setup at SS, hold at FF, leakage at TT
# (GRADE_PERIOD_NS is the period of clk, and axi_clk runs at twice it)
GRADE_PERIOD_NS ?= 0.909
GRADE_DIR = $(B)/grade/$(GRADE_PERIOD_NS)ns
GRADE_CORNERS := slow fast typical

.PHONY: timing-grade check-grade-bad
timing-grade: $(GRADE_DIR)/grade.rst

# the sessions run in the timer, whose extraction is the sign-off's. The router's own extraction read this
# layout 22 ps worse for setup than the sign-off.
$(GRADE_DIR)/grade.rst: $(B)/8_match_gate.odb flow/grade_sdc.py flow/grade_timing.tcl flow/grade_classes.py \
		$(BACKEND_COMMON)
	@mkdir -p $(GRADE_DIR) $(LOGS)
	$(PYTHON) flow/grade_sdc.py --sdc $(SDC_FUNC) --period-ns $(GRADE_PERIOD_NS) --out $(GRADE_DIR)/func.sdc
	@for corner in $(GRADE_CORNERS); do \
		echo "$(TIMER) flow/grade_timing.tcl ($$corner)"; \
		SDC_FUNC=$(GRADE_DIR)/func.sdc GRADE_CORNER=$$corner GRADE_DIR=$(GRADE_DIR) GRADE_DEF=$(B)/match_gate.def \
			$(TIMER) flow/grade_timing.tcl > $(LOGS)/grade_$(GRADE_PERIOD_NS)ns_$$corner.log 2>&1 || \
			{ tail -20 $(LOGS)/grade_$(GRADE_PERIOD_NS)ns_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/grade_classes.py --setup $(GRADE_DIR)/setup.txt --hold $(GRADE_DIR)/hold.txt \
		--leakage $(GRADE_DIR)/leakage.txt --period-ns $(GRADE_PERIOD_NS) --layout "Routed 2.1 layout" --out $@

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
