# Top physical design

OPENROAD ?= openroad -no_splash -exit
OPENROAD_VERSION ?= $(shell openroad -version 2>/dev/null)
TOP := $(BUILD)/mir_top
TOP_NETLIST ?= $(TOP)/synth/mir_top.v
TOP_SDC_FUNC ?= constraints/mir_top_func.sdc
TOP_VIEWS ?= $(TOP)/views
TOP_CORNERS := SS TT FF
TOP_ENV := TOP_NETLIST=$(TOP_NETLIST) TOP_SDC_FUNC=$(TOP_SDC_FUNC) TOP_VIEWS=$(TOP_VIEWS)
TOP_COMMON := flow/common.tcl flow/mir_top/setup.tcl

# The slice's own views once its flow writes them, else early views from its newest database
SLICE_VIEWS ?= $(BUILD)/mir_slice/views
SLICE_ODB ?= $(firstword $(wildcard $(BUILD)/mir_slice/4_cts.odb $(BUILD)/mir_slice/3_place.odb \
	$(BUILD)/mir_slice/2_global_place.odb $(BUILD)/mir_slice/1_floorplan.odb))

.PHONY: top-inputs top-views top-floorplan top-place top-cts top-route top-final top-reports top-early top-early-placed top-bumps \
	top-picture top-route-picture

# A stage reruns when the checksum of its inputs changes, never on dates alone
define top_checksum
	@mkdir -p $(TOP)/logs
	@{ sha256sum $(1); echo "openroad $(OPENROAD_VERSION)"; echo "$(TOP_ENV)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F:.sum=) changed"; fi
endef

define top_stage
	set -o pipefail; $(TOP_ENV) $(1) $(OPENROAD) $(2) 2>&1 | tee $(TOP)/logs/$(3).log
endef

top-inputs:

# Slice views: the abstract, and a timing model for each corner from a session of its own
ifneq ($(wildcard $(SLICE_VIEWS)/mir_slice.lef),)
$(TOP)/views.sum: top-inputs
	$(call top_checksum,$(SLICE_VIEWS)/mir_slice.lef $(foreach corner,$(TOP_CORNERS),$(SLICE_VIEWS)/mir_slice_$(corner).lib \
		$(SLICE_VIEWS)/mir_slice_$(corner).clock))

$(TOP)/views/mir_slice.lef: $(TOP)/views.sum
	@mkdir -p $(@D)
	for view in mir_slice.lef $(foreach corner,$(TOP_CORNERS),mir_slice_$(corner).lib mir_slice_$(corner).clock); do \
		cp $(SLICE_VIEWS)/$$view $(@D)/$$view.partial && mv $(@D)/$$view.partial $(@D)/$$view || exit 1; \
	done
	@echo "Slice views taken from $(SLICE_VIEWS)"
else
$(TOP)/views.sum: top-inputs
	@test -n "$(SLICE_ODB)" || { echo "no slice database under $(BUILD)/mir_slice, run make slice-floorplan"; exit 1; }
	$(call top_checksum,$(SLICE_ODB) constraints/mir_slice_func.sdc flow/common.tcl flow/mir_slice/setup.tcl flow/mir_top/views.tcl)

$(TOP)/views/mir_slice.lef: $(TOP)/views.sum
	for corner in $(TOP_CORNERS); do \
		set -o pipefail; VIEW_CORNER=$$corner TOP_VIEWS=$(@D) SLICE_ODB=$(SLICE_ODB) \
			$(OPENROAD) flow/mir_top/views.tcl 2>&1 | tee $(TOP)/logs/views_$$corner.log || exit 1; \
	done
endif

# Floorplan: slices, SRAMs, taps, power grid and pins
$(TOP)/1_floorplan.sum: $(TOP_NETLIST) $(TOP_VIEWS)/mir_slice.lef top-inputs
	$(call top_checksum,$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_VIEWS)/mir_slice.lef $(TOP_VIEWS)/mir_slice_SS.lib \
		$(TOP_COMMON) flow/mir_top/floorplan.tcl flow/mir_top/stage_floorplan.tcl)

$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.sum
	$(call top_stage,,flow/mir_top/stage_floorplan.tcl,1_floorplan)

# Port buffers and timing-driven global placement
$(TOP)/2_global_place.sum: $(TOP)/1_floorplan.odb top-inputs
	$(call top_checksum,$< $(TOP_SDC_FUNC) $(TOP_VIEWS)/mir_slice_SS.lib $(TOP_COMMON) flow/scan.tcl flow/mir_top/stage_global_place.tcl)

$(TOP)/2_global_place.odb: $(TOP)/2_global_place.sum
	$(call top_stage,,flow/mir_top/stage_global_place.tcl,2_global_place)

# Design repair, detailed placement and the placed timing at SS
$(TOP)/3_place.sum: $(TOP)/2_global_place.odb top-inputs
	$(call top_checksum,$< $(TOP_SDC_FUNC) $(TOP_VIEWS)/mir_slice_SS.lib $(TOP_COMMON) flow/mir_top/stage_place.tcl)

$(TOP)/3_place.odb: $(TOP)/3_place.sum
	$(call top_stage,,flow/mir_top/stage_place.tcl,3_place)

# Clock tree at the slow and fast corners, with setup and hold repair after it
TOP_CORNER_VIEWS := $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/mir_slice_$(corner).lib)
# The slice's register mean clock arrival, which the top's tree balances its registers against
TOP_CORNER_CLOCKS := $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/mir_slice_$(corner).clock)

$(TOP)/4_cts.sum: $(TOP)/3_place.odb top-inputs
	$(call top_checksum,$< $(TOP_SDC_FUNC) $(TOP_CORNER_VIEWS) $(TOP_CORNER_CLOCKS) $(TOP_COMMON) flow/mir_top/timing.tcl \
		flow/mir_top/stage_cts.tcl)

$(TOP)/4_cts.odb: $(TOP)/4_cts.sum
	$(call top_stage,,flow/mir_top/stage_cts.tcl,4_cts)

# Global route with repair and the antenna check, then filler cells and detailed route
$(TOP)/5_1_global_route.sum: $(TOP)/4_cts.odb top-inputs
	$(call top_checksum,$< $(TOP_SDC_FUNC) $(TOP_CORNER_VIEWS) $(TOP_COMMON) flow/mir_top/timing.tcl flow/mir_top/stage_global_route.tcl)

$(TOP)/5_1_global_route.odb: $(TOP)/5_1_global_route.sum
	@mkdir -p $(TOP)/reports
	$(call top_stage,,flow/mir_top/stage_global_route.tcl,5_1_global_route)

$(TOP)/5_route.sum: $(TOP)/5_1_global_route.odb top-inputs
	$(call top_checksum,$< $(TOP_CORNER_VIEWS) $(TOP_COMMON) flow/mir_top/timing.tcl flow/mir_top/stage_route.tcl)

$(TOP)/5_route.odb: $(TOP)/5_route.sum
	$(call top_stage,,flow/mir_top/stage_route.tcl,5_route)

# Hold repair by ECO on the routed wires, for the few endpoints that routing moved under the margin. A
# run may put a stage of its own between the route and the ECO (TOP_ECO_INPUT, in its environment too).
TOP_ECO_INPUT ?= 5_route
$(TOP)/5_2_eco.sum: $(TOP)/$(TOP_ECO_INPUT).odb top-inputs
	$(call top_checksum,$< $(TOP_SDC_FUNC) $(TOP_CORNER_VIEWS) $(TOP_COMMON) flow/mir_top/timing.tcl flow/mir_top/stage_eco.tcl)

$(TOP)/5_2_eco.odb: $(TOP)/5_2_eco.sum
	$(call top_stage,ECO_STEP=find,flow/mir_top/stage_eco.tcl,5_2_eco_find)
	$(call top_stage,ECO_STEP=apply,flow/mir_top/stage_eco.tcl,5_2_eco_apply)

# Routed database, DEF, netlist and parasitics, then the GDS with the slices' own layout where it exists
$(TOP)/6_final.sum: $(TOP)/5_2_eco.odb top-inputs
	$(call top_checksum,$< $(TOP_SDC_FUNC) $(TOP_CORNER_VIEWS) $(TOP_CORNER_CLOCKS) $(TOP_COMMON) flow/mir_top/timing.tcl \
		flow/mir_top/stage_final.tcl)

$(TOP)/6_final.odb: $(TOP)/6_final.sum
	$(call top_stage,,flow/mir_top/stage_final.tcl,6_final)

# The kit ships no layout of the SRAMs, and the slices' own layout is merged once their flow has written it
SLICE_GDS ?= $(wildcard $(BUILD)/mir_slice/6_final.gds)
TOP_GDS_ALLOW_EMPTY := fakeram_.*|fakeregfile_.*$(if $(SLICE_GDS),,|mir_slice)

$(TOP)/6_final_gds.sum: $(TOP)/6_final.odb top-inputs
	$(call top_checksum,$(TOP)/6_final.def $(TOP_VIEWS)/mir_slice.lef $(SLICE_GDS) flow/stream.py)

$(TOP)/6_final.gds: $(TOP)/6_final_gds.sum
	set -o pipefail; $(PYTHON_EXE) flow/stream.py --design mir_top --def $(TOP)/6_final.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath $(TOP_VIEWS)/mir_slice.lef) \
		--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(abspath $(SLICE_GDS)) \
		--allow-empty '$(TOP_GDS_ALLOW_EMPTY)' --out $(TOP)/6_final.partial.gds 2>&1 | tee $(TOP)/logs/6_final_gds.log
	@mv $(TOP)/6_final.partial.gds $@

# Timing of each mode at both corners, on placement estimates before routing and extracted wires after it
$(TOP)/reports/%_timing.sum: $(TOP)/%.odb top-inputs
	@mkdir -p $(@D)
	$(call top_checksum,$< $(TOP_SDC_FUNC) constraints/mir_top_shift.sdc $(TOP_CORNER_VIEWS) $(TOP_COMMON) \
		flow/mir_top/timing.tcl flow/mir_top/report.tcl)

$(TOP)/reports/%_func.rpt $(TOP)/reports/%_shift.rpt: $(TOP)/reports/%_timing.sum
	for mode in func shift; do \
		set -o pipefail; MODE=$$mode STAGE=$* $(OPENROAD) flow/mir_top/report.tcl 2>&1 \
			| tee $(TOP)/logs/$*_$$mode.log > $(TOP)/reports/$*_$$mode.rpt.partial || exit 1; \
		mv $(TOP)/reports/$*_$$mode.rpt.partial $(TOP)/reports/$*_$$mode.rpt; \
	done

top-reports: $(foreach stage,4_cts 6_final,$(foreach mode,func shift,$(TOP)/reports/$(stage)_$(mode).rpt))
	@grep -h "^Timing, stage\|, corner .*: setup worst" $^

top-views: $(TOP)/views/mir_slice.lef
top-floorplan: $(TOP)/1_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds

# CI judges the top's constraints on its synthesized netlist, since it places only the slice
top-early: $(TOP_NETLIST)
	signoff run signoff/mir_top.toml --early $< --out $(BUILD)/signoff/mir_top.early

top-early-placed: $(TOP)/3_place.odb
	signoff run signoff/mir_top.toml --early $< --out $(BUILD)/signoff/mir_top.early_placed

# Generated files committed with their generators: the bump feed points and the pictures
top-bumps: $(TOP)/1_floorplan.odb
	$(TOP_ENV) BUMPS=flow/mir_top/bumps.toml $(OPENROAD) flow/mir_top/bumps.tcl

top-picture: $(TOP)/3_place.odb
	$(call picture,$<,mir_top_place_units,1200)

# The routed top is the README's picture, so it stays near 800 pixels wide
top-route-picture: $(TOP)/6_final.odb
	$(call picture,$<,mir_top_units,860)
