# Flat timing across the hierarchy

FLAT_TIMING_DIR = $(BUILD)/checks/flat_timing
FLAT_TIMING_BAD_DIR = $(BUILD)/checks/flat_timing_bad

# Inputs, each overridable, e.g. SLICE_FINAL and TOP_FINAL pointing at another routed run
SLICE_FINAL ?= $(BUILD)/mir_slice
TOP_FINAL ?= $(BUILD)/mir_top
FLAT_SLICE ?= $(SLICE_FINAL)/6_final.odb
FLAT_SLICE_SPEF ?= $(SLICE_FINAL)/6_final.spef
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/6_final.spef
FLAT_TOP_VIEWS ?= $(TOP_FINAL)/views
FLAT_SDC_FUNC ?= constraints/mir_top_func.sdc
FLAT_SDC_SHIFT ?= constraints/mir_top_shift.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS TT FF
# Lowest worst slack in ps that passes, where a target asks for more than 0
FLAT_MIN_SETUP ?=
FLAT_MIN_HOLD ?=

flat_timing_run = bash scripts/flat_timing/run.sh --slice $(FLAT_SLICE) --slice-spef $(FLAT_SLICE_SPEF) \
	--top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) --views $(FLAT_TOP_VIEWS) \
	--sdc-shift $(FLAT_SDC_SHIFT)

.PHONY: flat-timing flat-timing-bad

flat-timing:
	$(flat_timing_run) --out $(FLAT_TIMING_DIR) --sdc-func $(FLAT_SDC_FUNC) \
		--modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)"$(if $(FLAT_MIN_SETUP), --min-setup $(FLAT_MIN_SETUP))$(if $(FLAT_MIN_HOLD), --min-hold $(FLAT_MIN_HOLD))

# Cut the core period and widen the hold uncertainty in a copy of the functional constraints, so that
# setup and hold both fail, and time that copy alone at the slow corner
flat-timing-bad:
	@rm -rf $(FLAT_TIMING_BAD_DIR)
	@mkdir -p $(FLAT_TIMING_BAD_DIR)
	sed -f tests/cases/flat_timing_bad.sed $(FLAT_SDC_FUNC) > $(FLAT_TIMING_BAD_DIR)/mir_top_func_bad.sdc
	@if cmp -s $(FLAT_SDC_FUNC) $(FLAT_TIMING_BAD_DIR)/mir_top_func_bad.sdc; then \
		echo "tests/cases/flat_timing_bad.sed changed nothing in $(FLAT_SDC_FUNC)"; exit 1; fi
	$(call expect_failure,flat-timing,$(FLAT_TIMING_BAD_DIR)/run.log,\
		$(flat_timing_run) --out $(FLAT_TIMING_BAD_DIR) --sdc-func $(FLAT_TIMING_BAD_DIR)/mir_top_func_bad.sdc \
		--modes func --corners SS,\
		tests/cases/flat_timing_bad.expected)
	@echo "expecting flat-timing to fail on a missing SPEF"
	@if $(flat_timing_run) --out $(FLAT_TIMING_BAD_DIR)/missing --sdc-func $(FLAT_SDC_FUNC) \
		--slice-spef $(FLAT_TIMING_BAD_DIR)/missing.spef > $(FLAT_TIMING_BAD_DIR)/missing.log 2>&1; then \
		cat $(FLAT_TIMING_BAD_DIR)/missing.log; echo "flat-timing passed without its input"; exit 1; fi
	@grep -q "^FLAT TIMING FAIL: .*missing.spef does not exist" $(FLAT_TIMING_BAD_DIR)/missing.log
	@echo "flat-timing rejected the missing input as expected"
