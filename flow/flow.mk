# Physical design flow

include $(wildcard flow/synth.mk)

OPENROAD := openroad -no_splash -exit
PYTHON_EXE ?= python3
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
SLICE := $(BUILD)/mir_slice
SLICE_NETLIST ?= $(SLICE)/synth/mir_slice.v
SLICE_SDC_FUNC ?= constraints/mir_slice_func.sdc
SLICE_SDC_SHIFT ?= constraints/mir_slice_shift.sdc
SLICE_VIEWS ?= $(SLICE)/views
SLICE_ENV := BLOCK=mir_slice SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC_FUNC=$(SLICE_SDC_FUNC) SLICE_SDC_SHIFT=$(SLICE_SDC_SHIFT) \
	SLICE_VIEWS=$(SLICE_VIEWS)
FLOW_COMMON := flow/common.tcl flow/mir_slice/setup.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_VIEW_CORNERS := SS TT FF
# The register files have no layout in the kit
SLICE_GDS_ALLOW_EMPTY := fakeregfile_.*

.PHONY: slice-floorplan slice-global-place slice-place slice-cts slice-reports slice-congestion slice-image slice-ci slice-early \
	slice-route slice-final slice-views slice-eco slice-eco-wires slice-final-reports slice-route-image check-floorplan check-floorplan-bad flow-inputs

# A stage reruns when the checksum of its inputs changes, never on dates alone
define checksum
	@mkdir -p $(@D) $(SLICE)/logs
	@{ sha256sum $(1); echo "openroad $(OPENROAD_VERSION)"; echo "$(SLICE_ENV)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F:.sum=) changed"; fi
endef

define openroad_stage
	set -o pipefail; $(SLICE_ENV) $(1) $(OPENROAD) $(2) 2>&1 | tee $(SLICE)/logs/$(3).log
endef

flow-inputs:

# Floorplan, pins, macros, taps and power grid
$(SLICE)/1_floorplan.sum: $(SLICE_NETLIST) flow-inputs
	$(call checksum,$(SLICE_NETLIST) $(SLICE_SDC_FUNC) $(FLOW_COMMON) flow/scan.tcl flow/mir_slice/floorplan.tcl flow/stages/floorplan.tcl)

$(SLICE)/1_floorplan.odb: $(SLICE)/1_floorplan.sum
	$(call openroad_stage,,flow/stages/floorplan.tcl,1_floorplan)

# Timing-driven global placement and scan stitching
$(SLICE)/2_global_place.sum: $(SLICE)/1_floorplan.odb flow-inputs
	$(call checksum,$< $(SLICE_SDC_FUNC) $(FLOW_COMMON) flow/scan.tcl flow/stages/global_place.tcl)

$(SLICE)/2_global_place.odb: $(SLICE)/2_global_place.sum
	$(call openroad_stage,,flow/stages/global_place.tcl,2_global_place)

# Design repair and detailed placement
$(SLICE)/3_place.sum: $(SLICE)/2_global_place.odb flow-inputs
	$(call checksum,$< $(SLICE_SDC_FUNC) $(FLOW_COMMON) flow/stages/place.tcl)

$(SLICE)/3_place.odb: $(SLICE)/3_place.sum
	$(call openroad_stage,,flow/stages/place.tcl,3_place)

# Clock tree
$(SLICE)/4_cts.sum: $(SLICE)/3_place.odb flow-inputs
	$(call checksum,$< $(SLICE_SDC_FUNC) $(FLOW_COMMON) flow/mir_slice/clock.tcl flow/gate_tree.tcl flow/scan.tcl flow/stages/cts.tcl)

$(SLICE)/4_cts.odb: $(SLICE)/4_cts.sum
	$(call openroad_stage,,flow/stages/cts.tcl,4_cts)

# Global route, with repair on the routed wires
$(SLICE)/5_1_grt.sum: $(SLICE)/4_cts.odb flow-inputs
	$(call checksum,$< $(SLICE_SDC_FUNC) $(FLOW_COMMON) flow/mir_slice/clock.tcl flow/stages/global_route.tcl)

$(SLICE)/5_1_grt.odb: $(SLICE)/5_1_grt.sum
	$(call openroad_stage,,flow/stages/global_route.tcl,5_1_grt)

# Detailed route
$(SLICE)/5_2_route.sum: $(SLICE)/5_1_grt.odb flow-inputs
	$(call checksum,$< $(FLOW_COMMON) flow/stages/detail_route.tcl)

$(SLICE)/5_2_route.odb: $(SLICE)/5_2_route.sum
	$(call openroad_stage,,flow/stages/detail_route.tcl,5_2_route)

# Fill
$(SLICE)/5_3_fill.sum: $(SLICE)/5_2_route.odb flow-inputs
	$(call checksum,$< $(FLOW_COMMON) flow/stages/fill.tcl)

$(SLICE)/5_3_fill.odb: $(SLICE)/5_3_fill.sum
	$(call openroad_stage,,flow/stages/fill.tcl,5_3_fill)

# ECO on the routed database: buffers for the loads that the extracted wires leave over the slew limits,
# and timing repair. The first session extracts the wires and writes no database.
$(SLICE)/5_4_eco.sum: $(SLICE)/5_3_fill.odb flow-inputs
	$(call checksum,$< $(SLICE_SDC_FUNC) $(FLOW_COMMON) flow/mir_slice/clock.tcl flow/mir_slice/eco.tcl flow/stages/eco.tcl)

$(SLICE)/5_4_eco.odb: $(SLICE)/5_4_eco.sum
	$(call openroad_stage,ECO_STEP=extract ECO_INPUT=5_3_fill ECO_NAME=5_4_eco,flow/stages/eco.tcl,5_4_eco_extract)
	$(call openroad_stage,ECO_STEP=apply ECO_INPUT=5_3_fill ECO_NAME=5_4_eco,flow/stages/eco.tcl,5_4_eco_apply)

# A second round on the first one's extracted wires. The first round times its new wires by estimate, and
# the router's wires of a split clock leaf moved hold by 12 ps; this round repairs what is left, and
# routes only when it edits.
$(SLICE)/5_5_eco.sum: $(SLICE)/5_4_eco.odb flow-inputs
	$(call checksum,$< $(SLICE_SDC_FUNC) $(FLOW_COMMON) flow/mir_slice/clock.tcl flow/mir_slice/eco.tcl flow/stages/eco.tcl)

$(SLICE)/5_5_eco.odb: $(SLICE)/5_5_eco.sum
	$(call openroad_stage,ECO_STEP=extract ECO_INPUT=5_4_eco ECO_NAME=5_5_eco,flow/stages/eco.tcl,5_5_eco_extract)
	$(call openroad_stage,ECO_STEP=apply ECO_INPUT=5_4_eco ECO_NAME=5_5_eco,flow/stages/eco.tcl,5_5_eco_apply)

# Final database, DEF and extracted parasitics
$(SLICE)/6_final.sum: $(SLICE)/5_5_eco.odb flow-inputs
	$(call checksum,$< $(FLOW_COMMON) flow/stages/final.tcl)

$(SLICE)/6_final.odb: $(SLICE)/6_final.sum
	$(call openroad_stage,,flow/stages/final.tcl,6_final)

$(SLICE)/6_final.def $(SLICE)/6_final.spef: $(SLICE)/6_final.odb
	@test -f $@ || { echo "$@ is missing, remove $(SLICE)/6_final.sum and run make slice-final"; exit 1; }

# GDS, with the cells' layouts merged by KLayout
$(SLICE)/6_final_gds.sum: $(SLICE)/6_final.def flow-inputs
	$(call checksum,$< flow/stream.py)

$(SLICE)/6_final.gds: $(SLICE)/6_final_gds.sum
	set -o pipefail; $(PYTHON_EXE) flow/stream.py --design mir_slice --def $(SLICE)/6_final.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
		--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
		--allow-empty '$(SLICE_GDS_ALLOW_EMPTY)' --out $(SLICE)/6_final.partial.gds 2>&1 | tee $(SLICE)/logs/6_final_gds.log
	@mv $(SLICE)/6_final.partial.gds $@

# Timing of both modes on the routed slice, at SS and FF with extracted parasitics
$(SLICE)/reports/6_final_timing.sum: $(SLICE)/6_final.odb $(SLICE)/6_final.spef flow-inputs
	$(call checksum,$(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) $(FLOW_COMMON) flow/stages/report.tcl)

$(SLICE)/reports/6_final_%.rpt: $(SLICE)/reports/6_final_timing.sum
	$(call openroad_stage,MODE=$* STAGE=6_final PROPAGATED=1 SPEF=$(SLICE)/6_final.spef,flow/stages/report.tcl,6_final_$*) > $@.partial
	@mv $@.partial $@

# Views for the top: the abstract and a timing model for each corner, each from a session of its own
$(SLICE)/views.sum: $(SLICE)/6_final.odb $(SLICE)/6_final.spef flow-inputs
	$(call checksum,$(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE_SDC_FUNC) $(FLOW_COMMON) flow/stages/views.tcl flow/view_arcs.tcl flow/view_arcs.py \
		flow/merge_models.py flow/stages/check_abstract.tcl)

# Two sessions a corner, whose models give the hold and the setup arcs of the inputs (flow/stages/views.tcl)
$(SLICE_VIEWS)/mir_slice.lef: $(SLICE)/views.sum
	for corner in $(SLICE_VIEW_CORNERS); do \
		for edge in hold setup; do \
			$(call openroad_stage,VIEW_CORNER=$$corner VIEW_EDGE=$$edge,flow/stages/views.tcl,views_$${corner}_$$edge) || exit 1; \
		done; \
		python3 flow/merge_models.py --hold $(SLICE_VIEWS)/mir_slice_$$corner.hold.lib \
			--setup $(SLICE_VIEWS)/mir_slice_$$corner.setup.lib --out $(SLICE_VIEWS)/mir_slice_$$corner.lib || exit 1; \
		rm -f $(SLICE_VIEWS)/mir_slice_$$corner.hold.lib $(SLICE_VIEWS)/mir_slice_$$corner.setup.lib; \
	done
	$(SLICE_ENV) tclsh flow/stages/check_abstract.tcl $@
	@if $(SLICE_ENV) tclsh flow/stages/check_abstract.tcl $(SLICE)/reports/mir_slice_bloated.lef; then \
		echo "the abstract check passed an abstract that blocks the whole of M6"; exit 1; fi
	@echo "the abstract check rejected the bloated abstract as expected"

$(SLICE)/reports/4_cts_timing.sum: $(SLICE)/4_cts.odb flow-inputs
	$(call checksum,$< $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) $(FLOW_COMMON) flow/stages/report.tcl)

$(SLICE)/reports/4_cts_%.rpt: $(SLICE)/reports/4_cts_timing.sum
	$(call openroad_stage,MODE=$* STAGE=4_cts PROPAGATED=1,flow/stages/report.tcl,4_cts_$*) > $@.partial
	@mv $@.partial $@

# Timing of both modes on the placed slice
$(SLICE)/reports/3_place_timing.sum: $(SLICE)/3_place.odb flow-inputs
	$(call checksum,$< $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) $(FLOW_COMMON) flow/stages/report.tcl)

$(SLICE)/reports/3_place_%.rpt: $(SLICE)/reports/3_place_timing.sum
	$(call openroad_stage,MODE=$* STAGE=3_place,flow/stages/report.tcl,3_place_$*) > $@.partial
	@mv $@.partial $@

# Global route of the placed slice, for its overflow
$(SLICE)/reports/3_place_congestion.log: $(SLICE)/reports/3_place_timing.sum
	$(call openroad_stage,STAGE=3_place,flow/stages/congestion.tcl,3_place_congestion) > $@.partial
	@mv $@.partial $@

slice-floorplan: $(SLICE)/1_floorplan.odb
slice-global-place: $(SLICE)/2_global_place.odb
slice-place: $(SLICE)/3_place.odb slice-reports
slice-congestion: $(SLICE)/reports/3_place_congestion.log
	@grep -A14 "Final congestion report" $< || { echo "no congestion report in $<"; exit 1; }
slice-reports: $(SLICE)/reports/3_place_func.rpt $(SLICE)/reports/3_place_shift.rpt
	@grep -h -A1 "^Timing, mode\|^tns\|^wns" $^ || true
slice-cts: $(SLICE)/4_cts.odb $(SLICE)/reports/4_cts_func.rpt $(SLICE)/reports/4_cts_shift.rpt
	@grep -h -A1 "^Timing, mode\|^tns\|^wns" $(filter %.rpt,$^) || true

slice-route: $(SLICE)/5_2_route.odb
slice-final-reports: $(SLICE)/reports/6_final_func.rpt $(SLICE)/reports/6_final_shift.rpt
	@grep -h "^Timing, mode\|^Slack \|^tns\|^Global route\|^Routing violations" $^ || true
slice-final: $(SLICE)/6_final.odb $(SLICE)/6_final.gds slice-final-reports
slice-views: $(SLICE_VIEWS)/mir_slice.lef
slice-eco: $(SLICE)/5_5_eco.odb

# Nets whose wiring the ECO changed, against the routed database it started from
slice-eco-wires: $(SLICE)/5_4_eco.odb
	$(PYTHON_EXE) flow/eco_wires.py $(SLICE)/5_3_fill.odb $<

# Pictures by unit, drawn from a database and committed with the run records. The legend names the
# database as if the build folder were build, and PICTURE_RUN names the run.
PICTURES ?= $(BUILD)/pictures
PICTURE_RUN ?=

define picture
	@mkdir -p $(PICTURES)
	PICTURE_DB=$(1) PICTURE_SHAPES=$(PICTURES)/$(2).shapes $(OPENROAD) -threads 1 flow/stages/image.tcl
	$(PYTHON_EXE) flow/image.py --shapes $(PICTURES)/$(2).shapes --database $(patsubst $(BUILD)/%,build/%,$(1)) \
		--run "$(PICTURE_RUN)" --width $(3) --picture runs/$(2).png
endef

slice-image: $(SLICE)/3_place.odb
	$(call picture,$<,mir_slice_place_units,1300)

# The routed slice, and M5 and M6 alone to show the free bands
slice-route-image: $(SLICE)/6_final.odb $(SLICE)/6_final.gds
	$(call picture,$<,mir_slice_units,1300)
	$(PYTHON_EXE) flow/route_image.py --gds $(SLICE)/6_final.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
		--show 50/0 60/0 60/251 --out runs/mir_slice_route_m6.png

# Continuous integration: the flow through global placement and legalization, which stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
slice-ci: $(SLICE)/3_place.odb

slice-early: $(SLICE)/3_place.odb
	signoff run signoff/mir_slice.toml --early $< --out $(BUILD)/signoff/mir_slice.early

# Floorplan and scan targets, judged on legal cells so that the keep-outs mean something
check-floorplan: $(SLICE)/1_floorplan.odb $(SLICE)/3_place.odb
	$(SLICE_ENV) FLOORPLAN_DB=$(SLICE)/1_floorplan.odb PLACED_DB=$(SLICE)/3_place.odb \
		$(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-floorplan-bad

# The check must reject a slice damaged by the committed test case
check-floorplan-bad: $(SLICE)/1_floorplan.odb $(SLICE)/3_place.odb
	$(SLICE_ENV) PLACED_DB=$(SLICE)/3_place.odb BAD_DB=$(SLICE)/bad_floorplan.odb \
		$(OPENROAD) tests/cases/check_floorplan_bad.tcl
	@set -o pipefail; if $(SLICE_ENV) FLOORPLAN_DB=$(SLICE)/1_floorplan.odb PLACED_DB=$(SLICE)/bad_floorplan.odb \
		$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/logs/check_floorplan_bad.log; then \
		echo "check_floorplan passed a damaged slice"; exit 1; fi
	@for expected in $$(cat tests/cases/check_floorplan_bad.expected); do \
		grep -q "FAIL $$expected" $(SLICE)/logs/check_floorplan_bad.log || { echo "check_floorplan missed $$expected"; exit 1; }; \
	done
	@echo "check_floorplan rejected the damaged slice as expected"
include $(wildcard flow/top.mk)
