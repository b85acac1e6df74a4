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

.PHONY: all synth floorplan global-place place cts global-route route eco final gds views picture signoff \
        scan-sim scan-sim-selftest reset-xsim reset-xsim-selftest clock-report utilization-report \
        clock-report-selftest utilization-report-selftest slice-report-selftest check-floorplan slice-report \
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
                    $(FLOW_DIR)/lib/global_place.tcl $(FLOW_DIR)/lib/scan_stitch.tcl scripts/slice_place.tcl
PLACE_INPUTS     := $(BUILD_DIR)/3_1_global.odb $(COMMON_FILES) $(FUNC_SDC) \
                    $(FLOW_DIR)/lib/detail_place.tcl
CTS_INPUTS       := $(BUILD_DIR)/3_place.odb $(COMMON_FILES) $(FUNC_SDC) \
                    $(FLOW_DIR)/lib/clock_tree.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl $(FLOW_DIR)/lib/reports.tcl
GRT_INPUTS       := $(BUILD_DIR)/4_cts.odb $(COMMON_FILES) $(FUNC_SDC) \
                    $(FLOW_DIR)/lib/global_route.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl $(FLOW_DIR)/lib/reports.tcl
ROUTE_INPUTS     := $(BUILD_DIR)/5_1_grt.odb $(COMMON_FILES) $(FLOW_DIR)/lib/detail_route.tcl
ECO_INPUTS       := $(BUILD_DIR)/5_route.odb $(COMMON_FILES) $(FUNC_SDC) $(FLOW_DIR)/lib/timing_eco.tcl \
                    $(FLOW_DIR)/lib/extract.tcl \
                    $(FLOW_DIR)/$(DESIGN)/eco.tcl $(FLOW_DIR)/lib/reports.tcl
ECO2_INPUTS      := $(BUILD_DIR)/5_3_eco.odb $(COMMON_FILES) $(FUNC_SDC) $(FLOW_DIR)/lib/timing_eco.tcl \
                    $(FLOW_DIR)/lib/extract.tcl $(FLOW_DIR)/$(DESIGN)/eco.tcl $(FLOW_DIR)/lib/reports.tcl
FINISH_INPUTS    := $(BUILD_DIR)/5_4_eco.odb $(COMMON_FILES) $(FUNC_SDC) $(FLOW_DIR)/lib/finish.tcl \
                    $(FLOW_DIR)/$(DESIGN)/eco.tcl $(FLOW_DIR)/lib/reports.tcl

$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES))

$(STAMP_DIR)/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(STAMP_DIR)/global: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(GLOBAL_INPUTS),LANES=$(LANES))

$(STAMP_DIR)/place: $(BUILD_DIR)/3_1_global.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(STAMP_DIR)/cts: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(STAMP_DIR)/grt: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$(GRT_INPUTS))

$(STAMP_DIR)/route: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(STAMP_DIR)/eco: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(STAMP_DIR)/eco2: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(ECO2_INPUTS))

$(STAMP_DIR)/finish: $(BUILD_DIR)/5_4_eco.odb FORCE
	$(call stamp,$(FINISH_INPUTS))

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

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts
	$(OPENROAD) -log $(BUILD_DIR)/4_cts.log $(FLOW_DIR)/lib/clock_tree.tcl

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt
	$(OPENROAD) -log $(BUILD_DIR)/5_1_grt.log $(FLOW_DIR)/lib/global_route.tcl

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/route
	$(OPENROAD) -log $(BUILD_DIR)/5_2_route.log $(FLOW_DIR)/lib/detail_route.tcl

# Two rounds: the second sees the parasitics of the nets that the first
# routed again, which the first could only estimate.
$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco
	EXTRACT_DB=$(BUILD_DIR)/5_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_route_eco.spef \
	    $(OPENROAD) -log $(BUILD_DIR)/5_3_eco_extract.log $(FLOW_DIR)/lib/extract.tcl
	ECO_INPUT=5_route ECO_OUTPUT=5_3_eco \
	    $(OPENROAD) -log $(BUILD_DIR)/5_3_eco.log $(FLOW_DIR)/lib/timing_eco.tcl

$(BUILD_DIR)/5_4_eco.odb: $(STAMP_DIR)/eco2
	EXTRACT_DB=$(BUILD_DIR)/5_3_eco.odb EXTRACT_SPEF=$(BUILD_DIR)/5_3_eco_eco.spef \
	    $(OPENROAD) -log $(BUILD_DIR)/5_4_eco_extract.log $(FLOW_DIR)/lib/extract.tcl
	ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco \
	    $(OPENROAD) -log $(BUILD_DIR)/5_4_eco.log $(FLOW_DIR)/lib/timing_eco.tcl

# The final netlist, DEF and SPEF come with the final database
$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/finish
	$(OPENROAD) -log $(BUILD_DIR)/6_final.log $(FLOW_DIR)/lib/finish.tcl

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------
# KLayout finds the LEF files relative to the DEF's folder, so the technology
# file is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELL    := RM_IHPSG13_1P_256x48_c2_bm_bist
PYTHON_EXE   ?= python3

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD_DIR)/klayout.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	                $(SRAM_DIR)/lef/$(SRAM_CELL).lef \
	    --reference-dir $(BUILD_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_CELL).gds" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py \
	    > $(BUILD_DIR)/6_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/6_gds.log; exit 1; }

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
global-place: $(BUILD_DIR)/3_1_global.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
global-route: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_4_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# LEF and Liberty at each corner, each corner in a session of its own, with
# the GDS, final netlist, SPEF and functional SDC beside them.
VIEWS_DIR := $(BUILD_DIR)/views

views: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	CORNER=slow $(OPENROAD) -log $(VIEWS_DIR)/slow.log $(FLOW_DIR)/lib/views.tcl
	CORNER=fast $(OPENROAD) -log $(VIEWS_DIR)/fast.log $(FLOW_DIR)/lib/views.tcl
	cp $(BUILD_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/6_final.spef $(VIEWS_DIR)/$(DESIGN).spef
	cp $(FUNC_SDC) constraints/$(DESIGN)_shift.sdc scripts/slice_place.tcl $(VIEWS_DIR)/

# The README's layout picture, reduced from the final stage's image
picture: $(BUILD_DIR)/6_final.odb
	convert $(BUILD_DIR)/6_final.png -resize 800x -colors 64 PNG8:runs/$(DESIGN)_routed.png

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

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
NETLIST ?= $(BUILD_DIR)/6_final.v
CHAINS  ?= $(BUILD_DIR)/scan_chains.tsv

scan-sim: $(NETLIST)
	scripts/scan_shift_sim.sh $(NETLIST) $(CHAINS) build/scan_sim/run

scan-sim-selftest: $(NETLIST)
	scripts/scan_shift_sim.sh --selftest $(NETLIST) $(CHAINS) build/scan_sim/selftest

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
# Icarus 13 does not parse three constructs of the RTL (packed-array
# parameters, a part-select target on a packed array and a replication of an
# indexed bit), so the netlists are simulated.
reset-xsim: $(BUILD_DIR)/1_synth.v $(NETLIST)
	scripts/reset_xsim.sh netlist $(BUILD_DIR)/1_synth.v
	scripts/reset_xsim.sh netlist $(NETLIST)

reset-xsim-selftest: $(BUILD_DIR)/1_synth.v
	scripts/reset_xsim.sh selftest $(BUILD_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Reports on the clock tree and the outline
# ----------------------------------------------------------------------------
CLOCK_DB ?= $(BUILD_DIR)/4_cts.odb
SPEF     ?=

clock-report: $(CLOCK_DB)
	@status=0; for corner in slow fast; do \
	    CLOCK_DB=$(CLOCK_DB) CORNER=$$corner SPEF=$(SPEF) \
	        $(OPENROAD) -log $(BUILD_DIR)/clock_report_$$corner.log scripts/clock_report.tcl || status=1; \
	done; exit $$status

utilization-report: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) $(OPENROAD) -log $(BUILD_DIR)/utilization_report.log scripts/utilization_report.tcl

# Each report must reject a known-bad copy of its database, for the reason
# that the copy was broken for.
clock-report-selftest: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) BROKEN_DB=$(BUILD_DIR)/clock_broken.odb $(OPENROAD) scripts/break_clock.tcl
	@if CLOCK_DB=$(BUILD_DIR)/clock_broken.odb CORNER=slow \
	        $(OPENROAD) -log $(BUILD_DIR)/clock_broken.log scripts/clock_report.tcl > /dev/null; then \
	    echo "clock_report passed a broken clock tree"; exit 1; \
	elif grep -q "^FAIL .* without a clock arrival" $(BUILD_DIR)/clock_broken.log \
	        && grep -q "^FAIL .* skew .* exceeds" $(BUILD_DIR)/clock_broken.log; then \
	    echo "clock_report rejected the broken clock tree as expected"; \
	else \
	    echo "clock_report failed the broken clock tree for another reason"; exit 1; \
	fi

utilization-report-selftest: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) BROKEN_DB=$(BUILD_DIR)/utilization_broken.odb $(OPENROAD) scripts/break_utilization.tcl
	@if PLACED_DB=$(BUILD_DIR)/utilization_broken.odb \
	        $(OPENROAD) -log $(BUILD_DIR)/utilization_broken.log scripts/utilization_report.tcl > /dev/null; then \
	    echo "utilization_report passed a narrowed core"; exit 1; \
	elif grep -q "^FAIL  core aspect" $(BUILD_DIR)/utilization_broken.log; then \
	    echo "utilization_report rejected the narrowed core as expected"; \
	else \
	    echo "utilization_report failed the narrowed core for another reason"; exit 1; \
	fi

slice-report-selftest: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) SLICE_SITES=$(BUILD_DIR)/slice_sites.tsv BROKEN_DB=$(BUILD_DIR)/slice_broken.odb \
	    $(OPENROAD) scripts/break_slice.tcl
	@if PLACED_DB=$(BUILD_DIR)/slice_broken.odb SLICE_SITES=$(BUILD_DIR)/slice_sites.tsv \
	        $(OPENROAD) -log $(BUILD_DIR)/slice_broken.log scripts/slice_report.tcl > /dev/null; then \
	    echo "slice_report passed a moved slice register"; exit 1; \
	elif grep -Eq "beyond [0-9.]+ um [1-9]" $(BUILD_DIR)/slice_broken.log; then \
	    echo "slice_report rejected the moved slice register as expected"; \
	else \
	    echo "slice_report failed the moved slice register for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Rebuilds the block to GDS, runs the sign-off command and then the project's
# own checks on the final database. Every step runs; the target fails if any
# of them failed.
FINAL_DB := $(BUILD_DIR)/6_final.odb

signoff: $(BUILD_DIR)/6_final.gds
	scripts/signoff.sh

clean-flow:
	rm -rf $(BUILD_DIR)
