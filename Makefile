include tools/tools.mk

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD_DIR ?= build/smr
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
ISSUE_INTERVAL ?= 2
THREADS ?= 8
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
PICTURE_TOOL ?= openroad
PYTHON ?= python3

export PLATFORM_DIR BUILD_DIR THREADS SDC_FUNC

B := $(BUILD_DIR)
LOGS := $(B)/logs
STAMP := $(PYTHON) flow/stamp.py
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FUNC)

FLOORPLAN_STAGES := 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_scan_swap 2_6_pdn
PLACE_STAGES := 3_1_global_place 3_2_scan_stitch 3_3_detail_place

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-bad check-logs check-logs-bad early ci-flow clean FORCE
.DELETE_ON_ERROR:

all: place picture

synth: $(B)/synth.v
floorplan: $(B)/2_6_pdn.odb
place: $(B)/3_3_detail_place.odb
picture: $(B)/smr_placed.png

# synthesis
$(B)/synth.key: FORCE
	@mkdir -p $(LOGS)
	@$(STAMP) $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) ISSUE_INTERVAL=$(ISSUE_INTERVAL)

$(B)/synth.v: $(B)/synth.key
	$(SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -40 $(LOGS)/1_synth.log; exit 1; }

# layout stages, each from the database of the one before
define stage
$(B)/$(1).key: $(2) FORCE
	@$$(STAMP) $$@ $(2) flow/$(1).tcl $$(FLOW_COMMON)

$(B)/$(1).odb: $(B)/$(1).key
	$$(PNR) flow/$(1).tcl > $$(LOGS)/$(1).log 2>&1 || { tail -40 $$(LOGS)/$(1).log; exit 1; }
	@test -s $(B)/$(1).def
endef

ALL_STAGES := $(FLOORPLAN_STAGES) $(PLACE_STAGES)
PREVIOUS := $(B)/synth.v $(patsubst %,$(B)/%.odb,$(filter-out $(lastword $(ALL_STAGES)),$(ALL_STAGES)))
$(foreach index,$(shell seq 1 $(words $(ALL_STAGES))),\
	$(eval $(call stage,$(word $(index),$(ALL_STAGES)),$(word $(index),$(PREVIOUS)))))

# picture
$(B)/smr_placed.png: $(B)/3_3_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/3_3_detail_place.def PICTURE_PNG=$@ \
		$(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# checks
check-floorplan: $(B)/3_3_detail_place.odb
	$(PYTHON) flow/checks/floorplan.py --def $(B)/3_3_detail_place.def --settings flow/settings.tcl

check-floorplan-bad:
	@if $(PYTHON) flow/checks/floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; \
	else echo "the floorplan check rejects tests/cases/floorplan_bad.def, as it should"; fi

check-logs: $(B)/3_3_detail_place.odb
	$(PYTHON) flow/checks/flow_logs.py --build $(B)

check-logs-bad:
	@if $(PYTHON) flow/checks/flow_logs.py --build tests/cases/flow_logs_bad --through 3_2_scan_stitch; then \
		echo "the log check passed bad logs"; exit 1; \
	else echo "the log check rejects tests/cases/flow_logs_bad, as it should"; fi

early: $(B)/3_3_detail_place.odb
	signoff run signoff/smr.toml --early $(B)/3_3_detail_place.def --out build/signoff/smr.early

ci-flow: $(B)/3_3_detail_place.odb
	$(PYTHON) flow/checks/floorplan.py --def $(B)/3_3_detail_place.def --settings flow/settings.tcl
	$(PYTHON) flow/checks/flow_logs.py --build $(B)
	$(MAKE) --no-print-directory check-floorplan-bad check-logs-bad

clean:
	rm -rf $(B)
