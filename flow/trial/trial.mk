# trial integration: the abstract and a stand-in front-end in its notch, placed and routed in a top of their own
TRIAL_LEF ?= views/smr.lef
TRIAL_LIB ?= views/smr_tt.lib
TRIAL_BAD_LEF ?= $(BAD)/smr_1_0.lef

.PHONY: trial-top check-trial-top-bad

# status 0 for a pass, 1 for a real miss, 2 for a run that could not finish or gave no verdict
define trial_run
mkdir -p $(3); \
$(PYTHON) flow/trial/trial_inputs.py --lef $(1) --platform $(PLATFORM_DIR) --out $(3) > $(3)/inputs.log 2>&1 \
	|| { cat $(3)/inputs.log; status=2; }; \
if [ $$status -eq 0 ]; then \
	TRIAL_DIR=$(3) TRIAL_LEF=$(1) TRIAL_LIB=$(2) TRIAL_WIRING_CHECK=$(TRIAL_WIRING_CHECK) \
		$(PNR) flow/trial/trial_top.tcl > $(3)/trial_top.log 2>&1; run=$$?; \
	grep '^TRIAL ' $(3)/trial_top.log; \
	if [ $$run -eq 0 ] && [ "$$(tail -1 $(3)/trial_top.log)" = "TRIAL PASS" ]; then status=0; \
	elif [ $$run -eq 1 ] && grep -q '^TRIAL FAIL' $(3)/trial_top.log; then status=1; \
	else tail -20 $(3)/trial_top.log; echo "$(3)/trial_top.log: no verdict, exit $$run"; status=2; fi; \
fi
endef

trial-top:
	@status=0; $(call trial_run,$(TRIAL_LEF),$(TRIAL_LIB),$(B)/trial); exit $$status

check-trial-top-bad:
	@status=0; $(call trial_run,$(TRIAL_BAD_LEF),$(TRIAL_LIB),$(B)/trial-bad); \
	if [ $$status -eq 1 ]; then echo "the trial top rejects $(TRIAL_BAD_LEF), as it should"; \
	else echo "the trial top gave exit $$status on $(TRIAL_BAD_LEF), where 1 is due"; exit 1; fi
