# Own check scripts

CHECKS := $(BUILD)/checks
OPENROAD_PYTHON := openroad -python -no_init -no_splash -exit

# The stage database of a level written last, from stage $(2) on. A later stage that is older than an
# earlier one is left over from a previous run, so the stage number alone does not decide.
stage_databases = $(wildcard $(BUILD)/$(1)/[$(2)-9]_*.odb)
newest_stage = $(or $(if $(call stage_databases,$(1),$(2)),$(firstword $(shell ls -t $(call stage_databases,$(1),$(2))))),$(BUILD)/$(1)/3_place.odb)
SCAN_SLICE_DB := $(call newest_stage,mir_slice,2)
SCAN_TOP_DB := $(call newest_stage,mir_top,2)
SHARE_SLICE_DB := $(call newest_stage,mir_slice,3)
SHARE_TOP_DB := $(call newest_stage,mir_top,3)
SHARE_SLICE_NETLIST ?= $(BUILD)/mir_slice/synth/mir_slice.v
SHARE_TOP_NETLIST ?= $(BUILD)/mir_top/synth/mir_top.v

.PHONY: checks checks-bad fourstate fourstate-bad scan-shift scan-shift-top scan-shift-bad cell-share cell-share-ci cell-share-bad

checks: fourstate scan-shift scan-shift-top cell-share
checks-bad: fourstate-bad scan-shift-bad cell-share-bad

# Run a check on a bad input, which must fail and print a line for each pattern of its .expected file
define expect_failure
	@echo "expecting $(1) to fail, log in $(2)"
	@if $(3) > $(2) 2>&1; then cat $(2); echo "$(1) passed a bad input"; exit 1; fi
	@while read -r pattern; do \
		[ -z "$$pattern" ] && continue; \
		line=$$(grep -E -m1 -- "$$pattern" $(2)) || { echo "$(1) did not report: $$pattern"; exit 1; }; \
		echo "  $$line"; \
	done < $(4)
	@echo "$(1) rejected the bad input as expected"
endef

# Four-state simulation of the RTL after reset
FOURSTATE_SOURCE ?= .
FOURSTATE_TREE ?= rtl macros

fourstate:
	bash scripts/fourstate/run.sh $(FOURSTATE_SOURCE) $(CHECKS)/fourstate

fourstate-bad:
	@rm -rf $(CHECKS)/fourstate_bad
	@mkdir -p $(CHECKS)/fourstate_bad/source
	cp -r $(FOURSTATE_TREE) $(CHECKS)/fourstate_bad/source/
	patch -d $(CHECKS)/fourstate_bad/source -p1 --no-backup-if-mismatch < tests/cases/fourstate_bad.patch
	$(call expect_failure,fourstate,$(CHECKS)/fourstate_bad/run.log,\
		bash scripts/fourstate/run.sh $(CHECKS)/fourstate_bad/source $(CHECKS)/fourstate_bad,\
		tests/cases/fourstate_bad.expected)

# Scan shift through the chains of the placed slice, and of the top with its four slices
scan-shift:
	bash scripts/scan_shift/run.sh $(CHECKS)/scan_shift/mir_slice mir_slice clk $(SCAN_SLICE_DB)

# The time limit stops a simulation that hangs. The top's shift of 1,414 cycles through both netlists
# took 268 s on a machine with little else running, and more beside the sessions that make signoff
# runs at once, where the default limit of 300 s ended it at cycle 1,300 of release 1.4's top.
SCAN_SHIFT_TOP_TIME_LIMIT ?= 1200

scan-shift-top:
	SCAN_SHIFT_TIME_LIMIT=$(SCAN_SHIFT_TOP_TIME_LIMIT) bash scripts/scan_shift/run.sh $(CHECKS)/scan_shift/mir_top mir_top "clk reg_clk" $(SCAN_TOP_DB) $(SCAN_SLICE_DB)

# Damage a copy of the slice netlist that scan-shift wrote, and traced. The netlist is named after the
# database's folder and stage.
SCAN_SLICE_WRITTEN = $(CHECKS)/scan_shift/mir_slice/$(notdir $(patsubst %/,%,$(dir $(SCAN_SLICE_DB))))_$(basename $(notdir $(SCAN_SLICE_DB))).v

scan-shift-bad: scan-shift
	@rm -rf $(CHECKS)/scan_shift_bad
	@mkdir -p $(CHECKS)/scan_shift_bad
	python3 tests/cases/scan_shift_bad.py $(SCAN_SLICE_WRITTEN) \
		$(CHECKS)/scan_shift/mir_slice/chains.txt $(CHECKS)/scan_shift_bad/mir_slice_bad.v
	$(call expect_failure,scan-shift,$(CHECKS)/scan_shift_bad/run.log,\
		bash scripts/scan_shift/run.sh $(CHECKS)/scan_shift_bad mir_slice clk $(CHECKS)/scan_shift_bad/mir_slice_bad.v,\
		tests/cases/scan_shift_bad.expected)

# SLVT share of the synthesized and placed levels, and of the placed total
cell-share:
	$(OPENROAD_PYTHON) scripts/cell_share/cell_share.py --total --block mir_slice --macro-models macros/*.v \
		--level mir_slice synth $(SHARE_SLICE_NETLIST) --level mir_slice placed $(SHARE_SLICE_DB) \
		--level mir_top synth $(SHARE_TOP_NETLIST) --level mir_top placed $(SHARE_TOP_DB)

# CI places only the slice, so it holds the synthesized levels and the placed slice
cell-share-ci:
	$(OPENROAD_PYTHON) scripts/cell_share/cell_share.py --block mir_slice --macro-models macros/*.v \
		--level mir_slice synth $(SHARE_SLICE_NETLIST) --level mir_slice placed $(SHARE_SLICE_DB) \
		--level mir_top synth $(SHARE_TOP_NETLIST)

cell-share-bad:
	@mkdir -p $(CHECKS)/cell_share_bad
	$(call expect_failure,cell-share,$(CHECKS)/cell_share_bad/run.log,\
		$(OPENROAD_PYTHON) scripts/cell_share/cell_share.py --macro-models macros/*.v \
		--level bad synth tests/cases/cell_share_bad.v,\
		tests/cases/cell_share_bad.expected)
	@echo "expecting cell-share to fail on a missing database"
	@if $(OPENROAD_PYTHON) scripts/cell_share/cell_share.py --level mir_slice placed $(CHECKS)/cell_share_bad/missing.odb \
		> $(CHECKS)/cell_share_bad/missing.log 2>&1; then echo "cell-share passed without its input"; exit 1; fi
	@grep -q "CELL SHARE FAIL: .*missing.odb does not exist" $(CHECKS)/cell_share_bad/missing.log
	@echo "cell-share rejected the missing input as expected"

# Checks of the routed levels
include $(wildcard scripts/flat_timing.mk scripts/power.mk scripts/ir_maps.mk scripts/clock_m6.mk)

# Final slice utilization against the plan's window of 50% to 54%
.PHONY: utilization utilization-bad

UTILIZATION_DB ?= $(BUILD)/mir_slice/6_final.odb

utilization:
	$(OPENROAD_PYTHON) scripts/utilization/check.py --db $(UTILIZATION_DB)

# The top's final database, at about 81%, must fail the slice's window
utilization-bad:
	@mkdir -p $(CHECKS)/utilization_bad
	$(call expect_failure,utilization,$(CHECKS)/utilization_bad/run.log,\
		$(OPENROAD_PYTHON) scripts/utilization/check.py --db $(BUILD)/mir_top/6_final.odb,\
		tests/cases/utilization_bad.expected)

# Cells and area of each routed level by the step that added them
.PHONY: cell-classes
cell-classes:
	@mkdir -p $(BUILD)/checks
	set -o pipefail; for level in mir_slice mir_top; do \
		CELL_CLASSES_DB=$(BUILD)/$$level/6_final.odb openroad -no_splash -exit scripts/cell_classes/cell_classes.tcl \
			2>&1 | grep -v '^\[' || exit 1; echo; \
	done | tee $(BUILD)/checks/cell_classes.txt
