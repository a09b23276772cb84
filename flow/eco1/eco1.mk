# ECO 1 layout: the released slice edited to the patched netlist, its views, and the top's GDS

ECO1_SLICE := $(BUILD)/mir_slice_eco1
ECO1_TOP := $(BUILD)/mir_top_eco1
ECO1_VIEWS := $(ECO1_SLICE)/views
ECO1_ENV := BLOCK=eco1 SLICE_NETLIST=$(ECO1_SLICE_SYNTH)/mir_slice.v SLICE_SDC_FUNC=$(SLICE_SDC_FUNC) \
	SLICE_SDC_SHIFT=$(SLICE_SDC_SHIFT) SLICE_VIEWS=$(ECO1_VIEWS)
ECO1_COMMON := flow/common.tcl flow/mir_slice/setup.tcl flow/eco1/setup.tcl
ECO1_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
# The registers that the change rewrites, and the branch gates whose enables gain the clears
ECO1_ENDPOINTS := u_trigger_queue.drop_count*/D u_depth_file.saturation_count*/D u_deq_gate.u_icg/ENA u_trigger_gate.u_icg/ENA

# Release 1.2's products are read as they stand and built only where missing. As prerequisites they
# would be rebuilt whenever the checkout is newer than the build, which it always is after a clone, and
# the ECO must start from the released database itself. The checksums still follow their content.
ECO1_RELEASE_SLICE := $(SLICE)/6_final.odb
ECO1_RELEASE_TOP_DEF := $(BUILD)/mir_top/6_final.def
eco1_missing = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))

.PHONY: eco1-layout eco1-slice eco1-reports eco1-views eco1-top-gds eco1-frozen-except

# A stage reruns when the checksum of its inputs changes, never on dates alone
define eco1_checksum
	@mkdir -p $(@D) $(ECO1_SLICE)/logs
	@{ sha256sum $(1); echo "openroad $(OPENROAD_VERSION)"; echo "$(ECO1_ENV)"; echo "$(ECO1_ENDPOINTS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F:.sum=) changed"; fi
endef

define eco1_stage
	set -o pipefail; $(ECO1_ENV) $(1) $(OPENROAD) $(2) 2>&1 | tee $(ECO1_SLICE)/logs/$(3).log
endef

# Cones of the changed registers and gates in the patched netlist
$(ECO1_SLICE)/cones.sum: $(ECO1_SLICE_SYNTH)/mir_slice.v flow-inputs
	$(call eco1_checksum,$(ECO1_SLICE_SYNTH)/mir_slice.v flow/eco1/cones.py)

$(ECO1_SLICE)/cones.txt: $(ECO1_SLICE)/cones.sum
	set -o pipefail; $(PYTHON_EXE) flow/eco1/cones.py --netlist $(ECO1_SLICE_SYNTH)/mir_slice.v --lef $(ECO1_LEFS) \
		--endpoints $(ECO1_ENDPOINTS) --out $@.partial 2>&1 | tee $(ECO1_SLICE)/logs/cones.log
	@mv $@.partial $@

# Edit, place, route and fill on the released database
$(ECO1_SLICE)/5_eco1.sum: $(ECO1_SLICE)/cones.txt $(call eco1_missing,$(ECO1_RELEASE_SLICE)) flow-inputs
	$(call eco1_checksum,$(ECO1_RELEASE_SLICE) $(ECO1_SLICE)/cones.txt $(ECO1_COMMON) flow/eco1/gates.tcl flow/eco1/stage_edit.tcl)

$(ECO1_SLICE)/5_eco1.odb: $(ECO1_SLICE)/5_eco1.sum
	$(call eco1_stage,ECO_CONES=$(ECO1_SLICE)/cones.txt,flow/eco1/stage_edit.tcl,5_eco1)

# Final database, DEF and extracted parasitics
$(ECO1_SLICE)/6_final.sum: $(ECO1_SLICE)/5_eco1.odb flow-inputs
	$(call eco1_checksum,$< $(ECO1_COMMON) flow/eco1/stage_final.tcl)

$(ECO1_SLICE)/6_final.odb: $(ECO1_SLICE)/6_final.sum
	$(call eco1_stage,,flow/eco1/stage_final.tcl,6_final)

$(ECO1_SLICE)/6_final.def $(ECO1_SLICE)/6_final.spef: $(ECO1_SLICE)/6_final.odb
	@test -f $@ || { echo "$@ is missing, remove $(ECO1_SLICE)/6_final.sum and run make eco1-slice"; exit 1; }

$(ECO1_SLICE)/6_final_gds.sum: $(ECO1_SLICE)/6_final.def flow-inputs
	$(call eco1_checksum,$< flow/stream.py)

$(ECO1_SLICE)/6_final.gds: $(ECO1_SLICE)/6_final_gds.sum
	set -o pipefail; $(PYTHON_EXE) flow/stream.py --design mir_slice --def $(ECO1_SLICE)/6_final.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
		--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
		--allow-empty '$(SLICE_GDS_ALLOW_EMPTY)' --out $(ECO1_SLICE)/6_final.partial.gds 2>&1 | tee $(ECO1_SLICE)/logs/6_final_gds.log
	@mv $(ECO1_SLICE)/6_final.partial.gds $@

# Timing of both modes at SS and FF, by the slice's own report stage, and the clock gate enables
$(ECO1_SLICE)/reports/6_final_timing.sum: $(ECO1_SLICE)/6_final.odb $(ECO1_SLICE)/6_final.spef flow-inputs
	$(call eco1_checksum,$(ECO1_SLICE)/6_final.odb $(ECO1_SLICE)/6_final.spef $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) \
		$(ECO1_COMMON) flow/stages/report.tcl flow/eco1/gates.tcl flow/eco1/report_gates.tcl)

$(ECO1_SLICE)/reports/6_final_%.rpt: $(ECO1_SLICE)/reports/6_final_timing.sum
	$(call eco1_stage,MODE=$* STAGE=6_final PROPAGATED=1 SPEF=$(ECO1_SLICE)/6_final.spef,flow/stages/report.tcl,6_final_$*) \
		> $@.partial
	@mv $@.partial $@

$(ECO1_SLICE)/reports/eco1_gates_SS_setup.rpt: $(ECO1_SLICE)/reports/6_final_timing.sum
	$(call eco1_stage,,flow/eco1/report_gates.tcl,eco1_gates)

# Views for the top, each corner from sessions of its own, as the slice's view stage writes them
$(ECO1_SLICE)/views.sum: $(ECO1_SLICE)/6_final.odb $(ECO1_SLICE)/6_final.spef flow-inputs
	$(call eco1_checksum,$(ECO1_SLICE)/6_final.odb $(ECO1_SLICE)/6_final.spef $(SLICE_SDC_FUNC) $(ECO1_COMMON) \
		flow/stages/views.tcl flow/view_arcs.tcl flow/view_arcs.py flow/merge_models.py flow/stages/check_abstract.tcl)

$(ECO1_VIEWS)/mir_slice.lef: $(ECO1_SLICE)/views.sum
	for corner in $(SLICE_VIEW_CORNERS); do \
		for edge in hold setup; do \
			$(call eco1_stage,VIEW_CORNER=$$corner VIEW_EDGE=$$edge,flow/stages/views.tcl,views_$${corner}_$$edge) || exit 1; \
		done; \
		python3 flow/merge_models.py --hold $(ECO1_VIEWS)/mir_slice_$$corner.hold.lib \
			--setup $(ECO1_VIEWS)/mir_slice_$$corner.setup.lib --out $(ECO1_VIEWS)/mir_slice_$$corner.lib || exit 1; \
		rm -f $(ECO1_VIEWS)/mir_slice_$$corner.hold.lib $(ECO1_VIEWS)/mir_slice_$$corner.setup.lib; \
	done
	$(ECO1_ENV) tclsh flow/stages/check_abstract.tcl $@
	@if $(ECO1_ENV) tclsh flow/stages/check_abstract.tcl $(ECO1_SLICE)/reports/mir_slice_bloated.lef; then \
		echo "the abstract check passed an abstract that blocks the whole of M6"; exit 1; fi
	@echo "the abstract check rejected the bloated abstract as expected"

# The top's GDS merged anew with the ECO'd slice. The top's database and DEF stay release 1.2's, since
# the slice's ports, outline and pins are unchanged.
$(ECO1_TOP)/6_final_gds.sum: $(ECO1_SLICE)/6_final.gds $(ECO1_VIEWS)/mir_slice.lef \
		$(call eco1_missing,$(ECO1_RELEASE_TOP_DEF)) flow-inputs
	@mkdir -p $(ECO1_TOP)/logs
	$(call eco1_checksum,$(ECO1_RELEASE_TOP_DEF) $(ECO1_VIEWS)/mir_slice.lef $(ECO1_SLICE)/6_final.gds flow/stream.py)

$(ECO1_TOP)/6_final.gds: $(ECO1_TOP)/6_final_gds.sum
	set -o pipefail; $(PYTHON_EXE) flow/stream.py --design mir_top --def $(ECO1_RELEASE_TOP_DEF) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath $(ECO1_VIEWS)/mir_slice.lef) \
		--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
			$(abspath $(ECO1_SLICE)/6_final.gds) \
		--allow-empty 'fakeram_.*|fakeregfile_.*' --out $(ECO1_TOP)/6_final.partial.gds 2>&1 | tee $(ECO1_TOP)/logs/6_final_gds.log
	@mv $(ECO1_TOP)/6_final.partial.gds $@

# The top's database read again from release 1.2's DEF on the ECO'd slice abstract, for sign-off's macro
# check, which holds a block's abstract to the one in the top's database
$(ECO1_TOP)/6_final.sum: $(ECO1_VIEWS)/mir_slice.lef $(call eco1_missing,$(ECO1_RELEASE_TOP_DEF)) flow-inputs
	@mkdir -p $(ECO1_TOP)/logs
	$(call eco1_checksum,$(ECO1_RELEASE_TOP_DEF) $(ECO1_VIEWS)/mir_slice.lef flow/common.tcl flow/mir_top/setup.tcl \
		flow/eco1/top_database.tcl)

$(ECO1_TOP)/6_final.odb: $(ECO1_TOP)/6_final.sum
	set -o pipefail; ECO1_SLICE_LEF=$(ECO1_VIEWS)/mir_slice.lef ECO1_TOP_DEF=$(ECO1_RELEASE_TOP_DEF) ECO1_TOP_DB=$@ \
		$(OPENROAD) -threads 4 flow/eco1/top_database.tcl 2>&1 | tee $(ECO1_TOP)/logs/6_final.log

eco1-slice: $(ECO1_SLICE)/6_final.odb $(ECO1_SLICE)/6_final.gds
eco1-reports: $(ECO1_SLICE)/reports/6_final_func.rpt $(ECO1_SLICE)/reports/6_final_shift.rpt \
		$(ECO1_SLICE)/reports/eco1_gates_SS_setup.rpt
	@grep -h "^Timing, mode\|^Slack \|^tns" $(filter %_func.rpt %_shift.rpt,$^) || true
	@grep -h "^ECO: Cells\|^ECO: Nets" $(ECO1_SLICE)/logs/5_eco1.log || true
eco1-views: $(ECO1_VIEWS)/mir_slice.lef
eco1-top-gds: $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/6_final.odb
eco1-layout: eco1-slice eco1-reports eco1-views eco1-top-gds

# The cells that the stage removes, with the registers whose old next-state logic they were, for the
# frozen check's exceptions in signoff/mir_slice_eco1.toml
eco1-frozen-except: $(ECO1_SLICE)/5_eco1.odb
	{ echo "# Cells of the release 1.2 slice that the ECO 1 stage removes: name, master, and the registers"; \
	  echo "# whose old next-state logic they were. Written by make eco1-frozen-except from the stage's list."; \
	  sort $(ECO1_SLICE)/reports/eco1_removed.txt; } > flow/eco1/frozen_except.txt
	@echo "wrote flow/eco1/frozen_except.txt, $$(grep -vc '^#' flow/eco1/frozen_except.txt) cells"
