# ----------------------------------------------------------------------------
# Makefile  Westbury-ZDR build from RTL to placement
# ----------------------------------------------------------------------------

DESIGN   ?= westbury_zdr
LANES    ?= 8
THREADS  ?= 8

BUILD_DIR := build/$(DESIGN)
FLOW_DIR  := flow
STAMP_DIR := $(BUILD_DIR)/stamps

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/$(DESIGN)_func.sdc

OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS     := yosys -q

export DESIGN LANES THREADS BUILD_DIR FLOW_DIR RTL_FILES

# save_image renders without a display
export QT_QPA_PLATFORM := offscreen

.PHONY: all synth floorplan global-place place check-floorplan slice-report \
        check-floorplan-selftest ci-checks ci-flow ci clean-flow FORCE

# A failed stage leaves no output behind
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates,
# because the checkout is laid anew each session. Each stamp holds the hashes
# of a stage's inputs and settings and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

BLOCK_SETUP  := $(FLOW_DIR)/$(DESIGN)/setup.tcl
COMMON_FILES := $(FLOW_DIR)/lib/common.tcl $(FLOW_DIR)/lib/design_setup.tcl $(BLOCK_SETUP)

SYNTH_INPUTS     := $(RTL_FILES) $(FLOW_DIR)/yosys/synth.tcl $(BLOCK_SETUP)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(COMMON_FILES) \
                    $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/scan_swap.tcl \
                    $(FLOW_DIR)/lib/grid.tcl $(FLOW_DIR)/$(DESIGN)/floorplan.tcl
GLOBAL_INPUTS    := $(BUILD_DIR)/2_floorplan.odb $(COMMON_FILES) $(FUNC_SDC) \
                    $(FLOW_DIR)/lib/global_place.tcl scripts/slice_place.tcl
PLACE_INPUTS     := $(BUILD_DIR)/3_1_global.odb $(COMMON_FILES) $(FUNC_SDC) \
                    $(FLOW_DIR)/lib/detail_place.tcl

$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES))

$(STAMP_DIR)/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMP_DIR)/global: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(GLOBAL_INPUTS),LANES=$(LANES))

$(STAMP_DIR)/place: $(BUILD_DIR)/3_1_global.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	$(YOSYS) -l $(BUILD_DIR)/1_synth.log -c $(FLOW_DIR)/yosys/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log $(FLOW_DIR)/lib/floorplan.tcl

$(BUILD_DIR)/3_1_global.odb: $(STAMP_DIR)/global
	$(OPENROAD) -log $(BUILD_DIR)/3_1_global.log $(FLOW_DIR)/lib/global_place.tcl

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place
	$(OPENROAD) -log $(BUILD_DIR)/3_place.log $(FLOW_DIR)/lib/detail_place.tcl

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
global-place: $(BUILD_DIR)/3_1_global.odb
place: $(BUILD_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
PLACED_DB ?= $(BUILD_DIR)/3_place.odb

check-floorplan: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl

slice-report: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) SLICE_SITES=$(BUILD_DIR)/slice_sites.tsv \
	    $(OPENROAD) -log $(BUILD_DIR)/slice_report.log scripts/slice_report.tcl

# The check must reject a database with one macro flipped and one pin moved
# to the wrong edge.
check-floorplan-selftest: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) BROKEN_DB=$(BUILD_DIR)/broken.odb $(OPENROAD) scripts/break_floorplan.tcl
	@if PLACED_DB=$(BUILD_DIR)/broken.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a broken floorplan"; exit 1; \
	else \
	    echo "check_floorplan rejected the broken floorplan as expected"; \
	fi

ci-checks: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) $(OPENROAD) $(FLOW_DIR)/lib/ci_checks.tcl

ci-flow: $(BUILD_DIR)/3_1_global.odb
	$(MAKE) check-floorplan ci-checks PLACED_DB=$(BUILD_DIR)/3_1_global.odb

ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD_DIR)
