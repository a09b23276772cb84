# Testbench build and runs

TB_BUILD := $(BUILD)/tb
TB_JOBS ?= 2
TB_PERIOD ?= 1.176
TB_RUNS := full partial idle wake core_reset core_reset_copy reg_reset reg_reset_access backpressure overflow profiles records bist coherence
TB_RTL ?=
TB_FLAGS ?=
TB_SOURCES := $(wildcard $(addprefix $(TB_RTL),rtl/common/*.v rtl/slice/*.v rtl/top/*.v macros/*.v) tb/cells/*.v tb/watch/*.sv tb/*.sv)
TB_DEPENDS := $(TB_SOURCES) $(wildcard tb/*.svh model/*.sv)
TB_BINARY := $(TB_BUILD)/obj/Vmir_tb

.PHONY: sim tb-build enables-bad $(addprefix sim-,$(TB_RUNS))

tb-build: $(TB_BINARY)

$(TB_BINARY): $(TB_DEPENDS)
	@mkdir -p $(TB_BUILD)
	@echo "building the testbench"
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style $(TB_FLAGS) \
		--timescale 1ns/1ps --top-module mir_tb -Itb -Imodel -DMIR_ENABLE_WATCH -DMIR_RTL_PROBES \
		-Mdir $(TB_BUILD)/obj $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
		|| (tail -40 $(TB_BUILD)/build.log; exit 1)

# Each run passes only when its last line before Verilator's own report is BENCH PASS
$(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_BINARY)
	@echo "run $*"
	@cd $(CURDIR) && /usr/bin/time -f "$* wall %e s" $(TB_BINARY) +test=$* +period_ns=$(TB_PERIOD) \
		> $(TB_BUILD)/$*.log 2>&1; \
	grep -E "^(FIGURE|BENCH|ENABLES?) " $(TB_BUILD)/$*.log; grep " wall " $(TB_BUILD)/$*.log; \
	sed '/^- .*Verilog \$$finish/,$$d' $(TB_BUILD)/$*.log | tail -1 | grep -qx "BENCH PASS"

sim: $(addprefix sim-,$(TB_RUNS))

# Run partial and idle on a copy of the RTL that reads the dequeue bank of idle slices, and expect
# both to fail. The copy is built without assertions, as a netlist is, because the slice's own
# assertion on the bank enables would otherwise stop the run before the bench's check is reached.
ENABLES_BAD := $(TB_BUILD)/enables_bad
ENABLES_BAD_MAKE := $(MAKE) --no-print-directory TB_BUILD=$(ENABLES_BAD) TB_RTL=$(ENABLES_BAD)/source/ TB_FLAGS=--no-assert

enables-bad:
	@rm -rf $(ENABLES_BAD)
	@mkdir -p $(ENABLES_BAD)/source
	cp -r rtl macros $(ENABLES_BAD)/source/
	patch -d $(ENABLES_BAD)/source -p1 --no-backup-if-mismatch < tests/cases/enables_bad.patch
	$(ENABLES_BAD_MAKE) tb-build
	$(call expect_failure,the partial enable check,$(ENABLES_BAD)/partial.run.log,\
		$(ENABLES_BAD_MAKE) sim-partial,tests/cases/enables_bad_partial.expected)
	$(call expect_failure,the idle enable check,$(ENABLES_BAD)/idle.run.log,\
		$(ENABLES_BAD_MAKE) sim-idle,tests/cases/enables_bad_idle.expected)

# Run reg_reset_access on a copy of the RTL whose register side takes a request at the first edge
# that sees reg_req, and expect the bench's count of core-side starts to fail: a request raised as a
# register reset of one edge ends then reaches the core side before the synchronized reset cuts it,
# and is started again after it.
REG_RESET_BAD := $(TB_BUILD)/reg_reset_bad
REG_RESET_BAD_MAKE := $(MAKE) --no-print-directory TB_BUILD=$(REG_RESET_BAD) TB_RTL=$(REG_RESET_BAD)/source/

.PHONY: reg-reset-bad
reg-reset-bad:
	@rm -rf $(REG_RESET_BAD)
	@mkdir -p $(REG_RESET_BAD)/source
	cp -r rtl macros $(REG_RESET_BAD)/source/
	patch -d $(REG_RESET_BAD)/source -p1 --no-backup-if-mismatch < tests/cases/reg_reset_bad.patch
	$(REG_RESET_BAD_MAKE) tb-build
	$(call expect_failure,the count of core-side starts,$(REG_RESET_BAD)/reg_reset_access.run.log,\
		$(REG_RESET_BAD_MAKE) sim-reg_reset_access,tests/cases/reg_reset_bad.expected)
