# Timing models against their own netlists

VIEW_CHECK_DIR = $(BUILD)/checks/view_check
VIEW_CHECK_BAD_DIR = $(BUILD)/checks/view_check_bad

# Inputs, each overridable, e.g. VIEW_CHECK_SLICE_MODELS pointing at models written elsewhere
SLICE_FINAL ?= $(BUILD)/mir_slice
TOP_FINAL ?= $(BUILD)/mir_top
VIEW_CHECK_SLICE_DB ?= $(SLICE_FINAL)/6_final.odb
VIEW_CHECK_SLICE_SPEF ?= $(SLICE_FINAL)/6_final.spef
VIEW_CHECK_SLICE_MODELS ?= $(SLICE_FINAL)/views
VIEW_CHECK_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
VIEW_CHECK_TOP_SPEF ?= $(TOP_FINAL)/6_final.spef
VIEW_CHECK_TOP_MODELS ?= $(HANDOFF)/mir_top
# The slice views that the top was built on
VIEW_CHECK_TOP_SLICE_MODELS ?= $(TOP_FINAL)/views
VIEW_CHECK_MODES ?= func shift
VIEW_CHECK_CORNERS ?= SS TT FF
# The slew in ps at each block's clock pins by corner: the views are written at it (flow/stages/views.tcl,
# scripts/handoff/top_views.tcl), since their arcs are not indexed by the clock's slew, and the integration
# notes ask the chip's clock tree to deliver it
VIEW_CHECK_CLOCK_SLEW ?= SS 24 TT 17 FF 14

view_check_slice = bash scripts/view_check/run.sh --block mir_slice --netlist $(VIEW_CHECK_SLICE_DB) \
	--spef $(VIEW_CHECK_SLICE_SPEF) --clock-slew "$(VIEW_CHECK_CLOCK_SLEW)"

.PHONY: view-check view-check-slice view-check-top view-check-bad

view-check: view-check-slice view-check-top

view-check-slice:
	$(view_check_slice) --out $(VIEW_CHECK_DIR)/mir_slice --models $(VIEW_CHECK_SLICE_MODELS) \
		--modes "$(VIEW_CHECK_MODES)" --corners "$(VIEW_CHECK_CORNERS)"

view-check-top:
	bash scripts/view_check/run.sh --block mir_top --out $(VIEW_CHECK_DIR)/mir_top --netlist $(VIEW_CHECK_TOP_NETLIST) \
		--spef $(VIEW_CHECK_TOP_SPEF) --models $(VIEW_CHECK_TOP_MODELS) --clock-slew "$(VIEW_CHECK_CLOCK_SLEW)" \
		--liberty "$(VIEW_CHECK_TOP_SLICE_MODELS)/mir_slice_%s.lib" \
		--modes "$(VIEW_CHECK_MODES)" --corners "$(VIEW_CHECK_CORNERS)"

# Lower the hold constraints of one slice input by 20 ps in a copy of the typical model, and check that
# copy alone in the functional mode
view-check-bad:
	@rm -rf $(VIEW_CHECK_BAD_DIR)
	@mkdir -p $(VIEW_CHECK_BAD_DIR)/models
	python3 tests/cases/view_check_bad.py --model $(VIEW_CHECK_SLICE_MODELS)/mir_slice_TT.lib --port snap_req \
		--lower 20 --out $(VIEW_CHECK_BAD_DIR)/models/mir_slice_TT.lib
	$(call expect_failure,view-check,$(VIEW_CHECK_BAD_DIR)/run.log,\
		$(view_check_slice) --out $(VIEW_CHECK_BAD_DIR)/check --models $(VIEW_CHECK_BAD_DIR)/models --modes func --corners TT,\
		tests/cases/view_check_bad.expected)
	@echo "expecting view-check to fail on a missing model"
	@if $(view_check_slice) --out $(VIEW_CHECK_BAD_DIR)/missing --models $(VIEW_CHECK_BAD_DIR)/missing \
		--modes func --corners TT > $(VIEW_CHECK_BAD_DIR)/missing.log 2>&1; then \
		cat $(VIEW_CHECK_BAD_DIR)/missing.log; echo "view-check passed without its input"; exit 1; fi
	@grep -q "^VIEW CHECK FAIL: mir_slice: .*missing/mir_slice_TT.lib does not exist" $(VIEW_CHECK_BAD_DIR)/missing.log
	@echo "view-check rejected the missing input as expected"
