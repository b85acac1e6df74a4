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

.PHONY: all synth floorplan global-place place cts global-route route clock-eco eco final gds views picture signoff \
        scan-sim scan-sim-selftest reset-xsim reset-xsim-selftest clock-report utilization-report \
        clock-report-selftest utilization-report-selftest area-report congestion-map slice-report-selftest check-floorplan slice-report electrical-report \
        check-floorplan-selftest ci-checks ci-flow ci clean-flow antenna-strict antenna-strict-selftest FORCE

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
                    $(FLOW_DIR)/lib/global_place.tcl $(FLOW_DIR)/lib/scan_stitch.tcl $(FLOW_DIR)/lib/tie_share.tcl \
                    scripts/slice_place.tcl
PLACE_INPUTS     := $(BUILD_DIR)/3_1_global.odb $(COMMON_FILES) $(FUNC_SDC) \
                    $(FLOW_DIR)/lib/detail_place.tcl
CTS_INPUTS       := $(BUILD_DIR)/3_place.odb $(COMMON_FILES) $(FUNC_SDC) \
                    $(FLOW_DIR)/lib/clock_tree.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl $(FLOW_DIR)/lib/reports.tcl
GRT_INPUTS       := $(BUILD_DIR)/4_cts.odb $(COMMON_FILES) $(FUNC_SDC) \
                    $(FLOW_DIR)/lib/global_route.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl $(FLOW_DIR)/lib/reports.tcl
ROUTE_INPUTS     := $(BUILD_DIR)/5_1_grt.odb $(COMMON_FILES) $(FLOW_DIR)/lib/detail_route.tcl
CLOCK_ECO_FILES  := $(COMMON_FILES) $(FUNC_SDC) $(FLOW_DIR)/lib/clock_eco.tcl $(FLOW_DIR)/lib/eco_route.tcl \
                    $(FLOW_DIR)/lib/clock_procs.tcl $(FLOW_DIR)/lib/clock_trim.tcl \
                    $(FLOW_DIR)/lib/extract.tcl $(FLOW_DIR)/lib/parasitics.tcl \
                    $(FLOW_DIR)/$(DESIGN)/eco.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl
CLOCK1_INPUTS    := $(BUILD_DIR)/5_route.odb $(CLOCK_ECO_FILES)
CLOCK2_INPUTS    := $(BUILD_DIR)/5_2_clock1.odb $(CLOCK_ECO_FILES)
CLOCK3_INPUTS    := $(BUILD_DIR)/5_2_clock2.odb $(CLOCK_ECO_FILES)
ECO_FILES        := $(COMMON_FILES) $(FUNC_SDC) $(FLOW_DIR)/lib/timing_eco.tcl $(FLOW_DIR)/lib/eco_route.tcl \
                    $(FLOW_DIR)/lib/extract.tcl $(FLOW_DIR)/lib/parasitics.tcl \
                    $(FLOW_DIR)/$(DESIGN)/eco.tcl $(FLOW_DIR)/lib/reports.tcl
ECO_INPUTS       := $(BUILD_DIR)/5_2_clock3.odb $(ECO_FILES)
ECO2_INPUTS      := $(BUILD_DIR)/5_3_eco.odb $(ECO_FILES)
TRIM_INPUTS      := $(BUILD_DIR)/5_4_eco.odb $(CLOCK_ECO_FILES)
ECO3_INPUTS      := $(BUILD_DIR)/5_5_trim.odb $(ECO_FILES)
FINISH_INPUTS    := $(BUILD_DIR)/5_6_eco.odb $(COMMON_FILES) $(FUNC_SDC) $(FLOW_DIR)/lib/finish.tcl \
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

$(STAMP_DIR)/clock1: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(CLOCK1_INPUTS))

$(STAMP_DIR)/clock2: $(BUILD_DIR)/5_2_clock1.odb FORCE
	$(call stamp,$(CLOCK2_INPUTS))

$(STAMP_DIR)/clock3: $(BUILD_DIR)/5_2_clock2.odb FORCE
	$(call stamp,$(CLOCK3_INPUTS))

$(STAMP_DIR)/eco: $(BUILD_DIR)/5_2_clock3.odb FORCE
	$(call stamp,$(ECO_INPUTS))

$(STAMP_DIR)/eco2: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(ECO2_INPUTS))

$(STAMP_DIR)/trim: $(BUILD_DIR)/5_4_eco.odb FORCE
	$(call stamp,$(TRIM_INPUTS))

$(STAMP_DIR)/eco3: $(BUILD_DIR)/5_5_trim.odb FORCE
	$(call stamp,$(ECO3_INPUTS))

$(STAMP_DIR)/finish: $(BUILD_DIR)/5_6_eco.odb FORCE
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

# The clock balance on extracted arrivals (Specification 11.1) in three
# rounds, the timing ECO in two, a last round of the balance that changes
# sizes only on the whole spread, and a third round of the timing ECO for
# what that round moved. Each round sees the parasitics of the nets that the
# round before routed again, which it could only estimate.
$(BUILD_DIR)/5_2_clock1.odb: $(STAMP_DIR)/clock1
	EXTRACT_DB=$(BUILD_DIR)/5_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_route_eco.spef \
	    $(OPENROAD) -log $(BUILD_DIR)/5_2_clock1_extract.log $(FLOW_DIR)/lib/extract.tcl
	ECO_INPUT=5_route ECO_OUTPUT=5_2_clock1 \
	    $(OPENROAD) -log $(BUILD_DIR)/5_2_clock1.log $(FLOW_DIR)/lib/clock_eco.tcl

$(BUILD_DIR)/5_2_clock2.odb: $(STAMP_DIR)/clock2
	EXTRACT_DB=$(BUILD_DIR)/5_2_clock1.odb EXTRACT_SPEF=$(BUILD_DIR)/5_2_clock1_eco.spef \
	    $(OPENROAD) -log $(BUILD_DIR)/5_2_clock2_extract.log $(FLOW_DIR)/lib/extract.tcl
	ECO_INPUT=5_2_clock1 ECO_OUTPUT=5_2_clock2 \
	    $(OPENROAD) -log $(BUILD_DIR)/5_2_clock2.log $(FLOW_DIR)/lib/clock_eco.tcl

$(BUILD_DIR)/5_2_clock3.odb: $(STAMP_DIR)/clock3
	EXTRACT_DB=$(BUILD_DIR)/5_2_clock2.odb EXTRACT_SPEF=$(BUILD_DIR)/5_2_clock2_eco.spef \
	    $(OPENROAD) -log $(BUILD_DIR)/5_2_clock3_extract.log $(FLOW_DIR)/lib/extract.tcl
	ECO_INPUT=5_2_clock2 ECO_OUTPUT=5_2_clock3 \
	    $(OPENROAD) -log $(BUILD_DIR)/5_2_clock3.log $(FLOW_DIR)/lib/clock_eco.tcl

$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco
	EXTRACT_DB=$(BUILD_DIR)/5_2_clock3.odb EXTRACT_SPEF=$(BUILD_DIR)/5_2_clock3_eco.spef \
	    $(OPENROAD) -log $(BUILD_DIR)/5_3_eco_extract.log $(FLOW_DIR)/lib/extract.tcl
	ECO_INPUT=5_2_clock3 ECO_OUTPUT=5_3_eco ECO_BUFFER_PORTS=1 ECO_DOWNSIZE=1 ECO_RECOVER=1 \
	    $(OPENROAD) -log $(BUILD_DIR)/5_3_eco.log $(FLOW_DIR)/lib/timing_eco.tcl

$(BUILD_DIR)/5_4_eco.odb: $(STAMP_DIR)/eco2
	EXTRACT_DB=$(BUILD_DIR)/5_3_eco.odb EXTRACT_SPEF=$(BUILD_DIR)/5_3_eco_eco.spef \
	    $(OPENROAD) -log $(BUILD_DIR)/5_4_eco_extract.log $(FLOW_DIR)/lib/extract.tcl
	ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco ECO_BUFFER_PORTS=0 ECO_DOWNSIZE=0 ECO_RECOVER=0 \
	    $(OPENROAD) -log $(BUILD_DIR)/5_4_eco.log $(FLOW_DIR)/lib/timing_eco.tcl

$(BUILD_DIR)/5_5_trim.odb: $(STAMP_DIR)/trim
	EXTRACT_DB=$(BUILD_DIR)/5_4_eco.odb EXTRACT_SPEF=$(BUILD_DIR)/5_4_eco_eco.spef \
	    $(OPENROAD) -log $(BUILD_DIR)/5_5_trim_extract.log $(FLOW_DIR)/lib/extract.tcl
	ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_trim \
	    $(OPENROAD) -log $(BUILD_DIR)/5_5_trim.log $(FLOW_DIR)/lib/clock_trim.tcl

$(BUILD_DIR)/5_6_eco.odb: $(STAMP_DIR)/eco3
	EXTRACT_DB=$(BUILD_DIR)/5_5_trim.odb EXTRACT_SPEF=$(BUILD_DIR)/5_5_trim_eco.spef \
	    $(OPENROAD) -log $(BUILD_DIR)/5_6_eco_extract.log $(FLOW_DIR)/lib/extract.tcl
	ECO_INPUT=5_5_trim ECO_OUTPUT=5_6_eco ECO_BUFFER_PORTS=0 ECO_DOWNSIZE=0 ECO_RECOVER=0 \
	    $(OPENROAD) -log $(BUILD_DIR)/5_6_eco.log $(FLOW_DIR)/lib/timing_eco.tcl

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
clock-eco: $(BUILD_DIR)/5_2_clock3.odb
eco: $(BUILD_DIR)/5_6_eco.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Corner parasitics first, then each mode's SDC, flattened so that it needs
# no file of the sign-off installation, then each corner's timing views in
# a session of its own, the abstract and the netlists. The pin table of the
# integration notes is written from the abstract.
VIEWS_DIR    := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
LAYER_MAP    := $(PLATFORM_DIR)/sg13g2.map

views: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR) $(VIEWS_DIR)/slice/$(DESIGN)
	tclsh scripts/views_spef.tcl $(BUILD_DIR)/6_final.spef $(VIEWS_DIR)/$(DESIGN)
	for mode in func shift; do \
	    MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -log $(VIEWS_DIR)/sdc_$$mode.log scripts/handoff_sdc.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -log $(VIEWS_DIR)/$$corner.log $(FLOW_DIR)/lib/views.tcl || exit 1; \
	done
	VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -log $(VIEWS_DIR)/abstract.log scripts/views_abstract.tcl
	cp $(BUILD_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/scan_chains.tsv $(VIEWS_DIR)/$(DESIGN)_scan_chains.tsv
	cp scripts/slice_place.tcl scripts/slice_report.tcl $(BUILD_DIR)/slice_sites.tsv $(VIEWS_DIR)/slice/
	cp $(BLOCK_SETUP) $(VIEWS_DIR)/slice/$(DESIGN)/setup.tcl
	python3 scripts/handoff_pin_table.py $(VIEWS_DIR)/$(DESIGN).lef doc/integration_pins.rst

# ----------------------------------------------------------------------------
# Chip-level read-back
# ----------------------------------------------------------------------------
# Reads the views of make views as the chip integrator will: the wrapper of
# tests/cases, timed with the block's abstract and Liberty in OpenROAD and
# with its netlist and parasitics in sta, compared port by port at every
# corner; the hand-off SDC read alone; the abstract checked against the GDS;
# and the slice report run from the views folder.
READBACK_DIR := $(BUILD_DIR)/readback
WRAPPER      := tests/cases/chip_wrapper.v
WRAPPER_SDC  := tests/cases/chip_wrapper.sdc
STA          := sta -no_splash -exit
READBACK_ENV := VIEWS_DIR=$(VIEWS_DIR) WRAPPER=$(WRAPPER) WRAPPER_SDC=$(WRAPPER_SDC)

.PHONY: readback readback-selftest lef-gds-check lef-gds-check-selftest slice-handoff

readback: lef-gds-check slice-handoff
	@mkdir -p $(READBACK_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do \
	    tclsh scripts/readback_spef.tcl $(VIEWS_DIR)/$(DESIGN)_$$corner.spef $(READBACK_DIR)/wrapper_$$corner.spef \
	        || status=1; \
	    $(READBACK_ENV) VIEW=liberty CORNER=$$corner SLACKS=$(READBACK_DIR)/liberty_$$corner.tsv \
	        $(OPENROAD) -log $(READBACK_DIR)/liberty_$$corner.log scripts/readback_time.tcl > /dev/null || status=1; \
	    $(READBACK_ENV) VIEW=flat CORNER=$$corner WRAPPER_SPEF=$(READBACK_DIR)/wrapper_$$corner.spef \
	        SLACKS=$(READBACK_DIR)/flat_$$corner.tsv $(STA) scripts/readback_time.tcl \
	        > $(READBACK_DIR)/flat_$$corner.log 2>&1 || status=1; \
	    for mode in func shift; do \
	        MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(STA) scripts/readback_sdc.tcl \
	            > $(READBACK_DIR)/sdc_$${mode}_$$corner.log 2>&1 || status=1; \
	    done; \
	    tclsh scripts/readback_compare.tcl $$corner \
	        $(READBACK_DIR)/liberty_$$corner.tsv $(READBACK_DIR)/flat_$$corner.tsv \
	        $(READBACK_DIR)/liberty_$$corner.log $(READBACK_DIR)/flat_$$corner.log \
	        $(READBACK_DIR)/sdc_func_$$corner.log $(READBACK_DIR)/sdc_shift_$$corner.log \
	        > $(READBACK_DIR)/compare_$$corner.txt || status=1; \
	    grep -v "untimed in both" $(READBACK_DIR)/compare_$$corner.txt; \
	done; exit $$status

# The comparison must reject a Liberty view with one clock-to-output arc
# removed, for that arc. It reads the flat slacks of make readback.
readback-selftest:
	@mkdir -p $(READBACK_DIR)
	tclsh scripts/readback_break.tcl $(VIEWS_DIR)/$(DESIGN)_slow.lib $(READBACK_DIR)/broken_slow.lib
	$(READBACK_ENV) VIEW=liberty CORNER=slow BLOCK_LIB=$(READBACK_DIR)/broken_slow.lib \
	    SLACKS=$(READBACK_DIR)/broken_slow.tsv $(OPENROAD) -log $(READBACK_DIR)/broken_slow.log \
	    scripts/readback_time.tcl > /dev/null
	@if tclsh scripts/readback_compare.tcl slow $(READBACK_DIR)/broken_slow.tsv $(READBACK_DIR)/flat_slow.tsv \
	        > $(READBACK_DIR)/broken_compare.txt; then \
	    echo "readback_compare passed a view with an arc removed"; exit 1; \
	elif grep -q "^FAIL  capture_m_focus_valid setup is timed in one view only" $(READBACK_DIR)/broken_compare.txt; then \
	    echo "readback_compare rejected the view with an arc removed as expected"; \
	else \
	    echo "readback_compare failed the broken view for another reason"; exit 1; \
	fi

lef-gds-check:
	$(PYTHON_EXE) scripts/lef_gds_check.py $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).gds $(LAYER_MAP)

lef-gds-check-selftest:
	@mkdir -p $(READBACK_DIR)
	python3 scripts/lef_gds_break.py $(VIEWS_DIR)/$(DESIGN).lef $(READBACK_DIR)/broken.lef
	@if $(PYTHON_EXE) scripts/lef_gds_check.py $(READBACK_DIR)/broken.lef $(VIEWS_DIR)/$(DESIGN).gds $(LAYER_MAP) \
	        > $(READBACK_DIR)/broken_lef.txt; then \
	    echo "lef_gds_check passed a moved pin"; exit 1; \
	elif grep -q "^FAIL  pin .* is not covered in the GDS" $(READBACK_DIR)/broken_lef.txt; then \
	    echo "lef_gds_check rejected the moved pin as expected"; \
	else \
	    echo "lef_gds_check failed the moved pin for another reason"; exit 1; \
	fi

# The slice report as the integrator runs it, from the views folder alone
slice-handoff:
	@mkdir -p $(READBACK_DIR)
	FLOW_DIR=$(VIEWS_DIR)/slice PLACED_DB=$(FINAL_DB) SLICE_SITES=$(VIEWS_DIR)/slice/slice_sites.tsv \
	    $(OPENROAD) -log $(READBACK_DIR)/slice_report.log $(VIEWS_DIR)/slice/slice_report.tcl > /dev/null
	@tail -2 $(READBACK_DIR)/slice_report.log

# Congestion picture of the global route, reduced for the run record
congestion-map: $(BUILD_DIR)/5_1_grt.odb
	MAP_DB=$(BUILD_DIR)/5_1_grt.odb MAP_IMAGE=$(BUILD_DIR)/5_1_grt_congestion.png \
	    $(OPENROAD) -log $(BUILD_DIR)/congestion_map.log scripts/congestion_map.tcl
	convert $(BUILD_DIR)/5_1_grt_congestion.png -resize 800x -colors 64 PNG8:runs/$(DESIGN)_congestion.png

# The README's layout picture, reduced from the final stage's image
picture: $(BUILD_DIR)/6_final.odb
	convert $(BUILD_DIR)/6_final.png -resize 800x -colors 64 PNG8:runs/$(DESIGN)_routed.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
PLACED_DB ?= $(BUILD_DIR)/3_place.odb
FINAL_DB  := $(BUILD_DIR)/6_final.odb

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

# Worst extracted loads, slews and setup paths of the final database, one
# corner a session
electrical-report: $(FINAL_DB)
	@status=0; for corner in slow typ fast; do \
	    CORNER=$$corner REPORT_DB=$(FINAL_DB) REPORT_SPEF=$(BUILD_DIR)/6_final.spef \
	    REPORT_FILE=$(BUILD_DIR)/6_final_electrical_$$corner.rpt \
	        $(OPENROAD) -log $(BUILD_DIR)/electrical_report_$$corner.log $(FLOW_DIR)/lib/electrical_report.tcl || status=1; \
	done; exit $$status

utilization-report: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) $(OPENROAD) -log $(BUILD_DIR)/utilization_report.log scripts/utilization_report.tcl

# Standard-cell area by class and unit, on any database from placement on
AREA_DB ?= $(FINAL_DB)

area-report: $(AREA_DB)
	AREA_DB=$(AREA_DB) AREA_REPORT=$(BUILD_DIR)/area_report.rpt \
	    $(OPENROAD) -log $(BUILD_DIR)/area_report.log scripts/area_report.tcl

# Each report must reject a known-bad copy of its database, for the reason
# that the copy was broken for.
clock-report-selftest: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) BROKEN_DB=$(BUILD_DIR)/clock_broken.odb $(OPENROAD) scripts/break_clock.tcl
	@if CLOCK_DB=$(BUILD_DIR)/clock_broken.odb CORNER=slow \
	        $(OPENROAD) -log $(BUILD_DIR)/clock_broken.log scripts/clock_report.tcl > /dev/null; then \
	    echo "clock_report passed a broken clock tree"; exit 1; \
	elif grep -q "^FAIL .* without one clock" $(BUILD_DIR)/clock_broken.log \
	        && grep -q "^FAIL  clk skew .* exceeds" $(BUILD_DIR)/clock_broken.log \
	        && grep -q "^FAIL  aclk insertion delay .* exceeds" $(BUILD_DIR)/clock_broken.log; then \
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
# Strict antenna check
# ----------------------------------------------------------------------------
# The kit's antenna deck takes a gate as protected once any layer joins its
# driver, so the GDS is checked with a stricter copy made at run time.
GDS ?= $(BUILD_DIR)/6_final.gds
DEF ?= $(BUILD_DIR)/6_final.def

antenna-strict: $(GDS)
	scripts/antenna_strict.sh $(GDS) $(DESIGN) $(BUILD_DIR)/antenna_strict $(DEF)

antenna-strict-selftest:
	PYTHON_EXE=$(PYTHON_EXE) scripts/antenna_strict.sh --selftest $(BUILD_DIR)/antenna_strict/selftest

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Rebuilds the block to GDS, runs the sign-off command and then the project's
# own checks on the final database. Every step runs; the target fails if any
# of them failed.
signoff: $(BUILD_DIR)/6_final.gds
	scripts/signoff.sh

clean-flow:
	rm -rf $(BUILD_DIR)
