# Hand-off views of both levels

# A folder for each release. The targets below default to release 1.2's levels, and make handoff
# delivers the current release (scripts/eco1_checks.mk).
HANDOFF_ROOT := $(BUILD)/handoff
HANDOFF ?= $(HANDOFF_ROOT)/release_1.2
HANDOFF_CORNERS := SS TT FF
HANDOFF_LINK_CORNER := TT
HANDOFF_THREADS ?= 3
SLICE_FINAL ?= $(BUILD)/mir_slice
TOP_FINAL ?= $(BUILD)/mir_top
HANDOFF_SLICE_VIEWS ?= $(SLICE_FINAL)/views
HANDOFF_TOP_VIEWS ?= $(TOP_FINAL)/views
HANDOFF_POWER ?= $(POWER_OUT)
HANDOFF_IR_MAPS ?= $(IR_MAPS)

# Files taken as they are, each as FILE=SOURCE
HANDOFF_SLICE_FILES = mir_slice/mir_slice.gds=$(SLICE_FINAL)/6_final.gds \
	$(foreach view,mir_slice.lef mir_slice.v mir_slice.spef $(foreach corner,$(HANDOFF_CORNERS),mir_slice_$(corner).lib), \
		mir_slice/$(view)=$(HANDOFF_SLICE_VIEWS)/$(view)) \
	$(foreach mode,func shift,mir_slice/mir_slice_$(mode).sdc=constraints/mir_slice_$(mode).sdc)
HANDOFF_TOP_GDS ?= $(TOP_FINAL)/6_final.gds
HANDOFF_TOP_FILES = mir_top/mir_top.gds=$(HANDOFF_TOP_GDS) mir_top/mir_top.v=$(TOP_FINAL)/6_final.v \
	mir_top/mir_top.spef=$(TOP_FINAL)/6_final.spef \
	$(foreach mode,func shift,mir_top/mir_top_$(mode).sdc=constraints/mir_top_$(mode).sdc)
HANDOFF_REPORT_FILES = power/report.txt=$(HANDOFF_POWER)/report.txt power/windows.txt=$(HANDOFF_POWER)/windows.txt \
	$(foreach run,full partial idle,power/$(run).txt=$(HANDOFF_POWER)/$(run).power.log) \
	ir_maps/report.txt=$(HANDOFF_IR_MAPS)/report.txt \
	$(foreach level,mir_slice mir_top,$(foreach file,results.txt power.txt outline.txt, \
		ir_maps/$(level)/$(file)=$(HANDOFF_IR_MAPS)/$(level)/$(file))) \
	$(foreach rail,VDD VSS,ir_maps/mir_top/$(rail).csv=$(HANDOFF_IR_MAPS)/mir_top/$(rail)_top.csv \
		$(foreach level,mir_slice mir_top,ir_maps/$(level)_$(rail).png=$(HANDOFF_IR_MAPS)/$(level)_$(rail).png) \
		$(foreach copy,0 1 2 3,ir_maps/mir_slice/$(rail)_u_slice$(copy).csv=$(HANDOFF_IR_MAPS)/mir_slice/$(rail)_u_slice$(copy).csv))
# Source files delivered with the views, each as rtl/PATH=SOURCE
HANDOFF_RTL_FILES ?=
HANDOFF_FILES = $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_REPORT_FILES) $(HANDOFF_RTL_FILES)
HANDOFF_WRITTEN := mir_top/mir_top.lef $(foreach corner,$(HANDOFF_CORNERS),mir_top/mir_top_$(corner).lib)

.PHONY: handoff-views handoff-1.2 handoff-read-back handoff-bad handoff-timing handoff-timing-bad

handoff-1.2: handoff-views

# Every run starts from an empty hand-off, so that no file of an earlier run is left in it
handoff-views:
	@rm -rf $(HANDOFF)/mir_slice $(HANDOFF)/mir_top $(HANDOFF)/power $(HANDOFF)/ir_maps $(HANDOFF)/rtl $(HANDOFF)/logs \
		$(HANDOFF)/manifest.tsv
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff: collecting the views and reports of $(BUILD)"
	@python3 scripts/handoff/files.py collect --out $(HANDOFF) \
		$(foreach view,mir_slice.lef $(foreach corner,$(HANDOFF_CORNERS),mir_slice_$(corner).lib), \
			--same $(HANDOFF_TOP_VIEWS)/$(view)=$(HANDOFF_SLICE_VIEWS)/$(view)) \
		$(HANDOFF_FILES)
	@for corner in $(HANDOFF_CORNERS); do \
		for check in hold setup; do \
			set -o pipefail; TOP_VIEWS=$(HANDOFF_TOP_VIEWS) HANDOFF_CORNER=$$corner HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
				HANDOFF_INPUT_EDGE=$$check HANDOFF_OUT=$(HANDOFF)/mir_top HANDOFF_THREADS=$(HANDOFF_THREADS) \
				HANDOFF_ODB=$(TOP_FINAL)/6_final.odb HANDOFF_SPEF=$(TOP_FINAL)/6_final.spef \
				$(OPENROAD) scripts/handoff/top_views.tcl 2>&1 | tee $(HANDOFF)/logs/top_views_$${corner}_$$check.log || exit 1; \
		done; \
		python3 flow/merge_models.py --hold $(HANDOFF)/mir_top/mir_top_$$corner.hold.lib \
			--setup $(HANDOFF)/mir_top/mir_top_$$corner.setup.lib --out $(HANDOFF)/mir_top/mir_top_$$corner.merged.lib || exit 1; \
		python3 scripts/handoff/near_capacitance.py --model $(HANDOFF)/mir_top/mir_top_$$corner.merged.lib \
			--clock clk --clock reg_clk --out $(HANDOFF)/mir_top/mir_top_$$corner.lib || exit 1; \
		rm -f $(HANDOFF)/mir_top/mir_top_$$corner.hold.lib $(HANDOFF)/mir_top/mir_top_$$corner.setup.lib \
			$(HANDOFF)/mir_top/mir_top_$$corner.merged.lib; \
	done
	@python3 scripts/handoff/files.py manifest --out $(HANDOFF) --build $(BUILD) --corners "$(HANDOFF_CORNERS)" \
		$(foreach file,$(HANDOFF_WRITTEN),--written $(file)) $(HANDOFF_FILES)
	bash scripts/handoff/read_back.sh $(HANDOFF) "$(HANDOFF_CORNERS)" $(HANDOFF_LINK_CORNER)

handoff-read-back:
	bash scripts/handoff/read_back.sh $(HANDOFF) "$(HANDOFF_CORNERS)" $(HANDOFF_LINK_CORNER)

# Damage a copy of the hand-off: a timing model cut short, a slice master that no view defines, a model
# left out, a renamed top cell, a layer outside the kit, a net missing from the extracted wires and a
# constraint on a port that does not exist
handoff-bad:
	@test -f $(HANDOFF)/manifest.tsv || { echo "no $(HANDOFF)/manifest.tsv, collect the hand-off first"; exit 1; }
	bash tests/cases/handoff_bad.sh $(HANDOFF) $(HANDOFF)/bad
	$(call expect_failure,handoff read-back,$(HANDOFF)/bad/run.log,\
		bash scripts/handoff/read_back.sh $(HANDOFF)/bad "$(HANDOFF_CORNERS)" $(HANDOFF_LINK_CORNER),\
		tests/cases/handoff_bad.expected)

# Time the top on the slice's hand-off views at each corner, and flat with both netlists
handoff-timing:
	bash scripts/flat_timing/run.sh --out $(HANDOFF)/timing --slice $(HANDOFF)/mir_slice/mir_slice.v \
		--slice-spef $(HANDOFF)/mir_slice/mir_slice.spef --top-netlist $(HANDOFF)/mir_top/mir_top.v \
		--top-spef $(HANDOFF)/mir_top/mir_top.spef --views $(HANDOFF)/mir_slice \
		--sdc-func $(HANDOFF)/mir_top/mir_top_func.sdc --sdc-shift $(HANDOFF)/mir_top/mir_top_shift.sdc \
		--modes "func shift" --corners "$(HANDOFF_CORNERS)"; \
	status=$$?; \
	python3 scripts/handoff/timing.py --out $(HANDOFF)/timing --corners "$(HANDOFF_CORNERS)" --build $(BUILD) || status=1; \
	exit $$status

# Make the views of one boundary path 11 ps more optimistic than flat timing, against the rule's 5 ps
handoff-timing-bad:
	@test -f $(HANDOFF)/timing/func_SS_compare.tsv || { echo "no $(HANDOFF)/timing, run make handoff-timing first"; exit 1; }
	@rm -rf $(HANDOFF)/timing_bad
	cp -r $(HANDOFF)/timing $(HANDOFF)/timing_bad
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "hold" && $$4 != "none" && !done { $$4 = $$3 + 11; done = 1 } { print }' \
		$(HANDOFF)/timing/func_SS_compare.tsv > $(HANDOFF)/timing_bad/func_SS_compare.tsv
	$(call expect_failure,handoff timing,$(HANDOFF)/timing_bad/run.log,\
		python3 scripts/handoff/timing.py --out $(HANDOFF)/timing_bad --corners "$(HANDOFF_CORNERS)" --build $(BUILD),\
		tests/cases/handoff_timing_bad.expected)
