# ECO 2: a start of the top's BIST waits until no trigger or copy is in flight

ECO2 := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2)/source
ECO2_TREE := rtl macros model tb
ECO2_PATCHES := $(ECO1_PATCHES) $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/bench.patch)
ECO2_TOP_SYNTH := $(BUILD)/mir_top_eco2/synth

.PHONY: eco2-source eco2-synth

eco2-source: $(ECO2_SOURCE)/applied
eco2-synth: $(ECO2_TOP_SYNTH)/mir_top.v

# Copy the frozen tree and apply ECO 1's patches and then ECO 2's, since release 1.3 is the base
$(ECO2)/source.sum: flow-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO2_PATCHES) $$(find $(ECO2_TREE) -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the ECO 2 source changed"; fi

$(ECO2_SOURCE)/applied: $(ECO2)/source.sum
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(ECO2_TREE) $(ECO2_SOURCE)/
	for patch_file in $(ECO2_PATCHES); do \
		echo "applying $$patch_file"; \
		patch -d $(ECO2_SOURCE) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	cp $< $@

# Synthesize the patched top as the release synthesized the frozen one
ECO2_TOP_RTL = $(wildcard $(ECO2_SOURCE)/rtl/common/*.v $(ECO2_SOURCE)/rtl/slice/*.v $(ECO2_SOURCE)/rtl/top/*.v)

$(ECO2_TOP_SYNTH)/mir_top.v: $(ECO2_SOURCE)/applied $(SYNTH_SCRIPTS)/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesizing the patched mir_top, log in $(@D)/synth.log"
	SYNTH_TOP=mir_top \
	SYNTH_SOURCES="$(ECO2_TOP_RTL)" \
	SYNTH_MACROS="fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128" \
	SYNTH_BLACKBOXES="mir_slice" \
	SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) \
	SYNTH_OUT=$(@D) \
	yosys -q -l $(@D)/synth.log -c $(SYNTH_SCRIPTS)/synth.tcl
include flow/top_eco2.mk

# Bench on the patched copy, built into build/eco2/tb. eco2-sim-NAME runs one test and eco2-sim runs
# them all.
ECO2_BENCH := $(abspath $(ECO2))
ECO2_BENCH_MAKE = $(MAKE) --no-print-directory -C $(ECO2_SOURCE) -f tb/tb.mk BUILD=$(ECO2_BENCH)

.PHONY: eco2-sim

eco2-sim: eco2-source
	$(ECO2_BENCH_MAKE) -k sim

eco2-sim-%: eco2-source
	$(ECO2_BENCH_MAKE) sim-$*

# Run the patched bench on release 1.3's RTL, ECO 2's copy with its RTL patch taken back, and expect
# each check below to stop its run. The second build leaves out the BIST watch, so that the runs reach
# the model's checks of the copies, and the run of two triggers goes on past the zeroed depths of its
# first copy to the lost trigger.
ECO2_BENCH_BAD := $(ECO2_BENCH)/bench_bad
ECO2_RELEASE_13 := $(ECO2_BENCH_BAD)/release_1.3
eco2_bench_bad = $(ECO2_BENCH_MAKE) TB_RTL=$(ECO2_RELEASE_13)/ TB_BUILD=$(ECO2_BENCH_BAD)/$(1) $(2)

.PHONY: eco2-sim-bad

eco2-sim-bad: eco2-source
	@rm -rf $(ECO2_BENCH_BAD)
	@mkdir -p $(ECO2_RELEASE_13)
	cp -r $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/macros $(ECO2_RELEASE_13)/
	patch -d $(ECO2_RELEASE_13) -p1 -R --fuzz=0 --no-backup-if-mismatch < eco/eco2/rtl.patch
	$(call eco2_bench_bad,watch) tb-build
	$(call expect_failure,the BIST watch on one trigger,$(ECO2_BENCH_BAD)/watch_trigger.log,\
		$(call eco2_bench_bad,watch) sim-bist_trigger,eco/eco2/bench_bad_watch_trigger.expected)
	$(call expect_failure,the BIST watch on a full FIFO,$(ECO2_BENCH_BAD)/watch_fifo.log,\
		$(call eco2_bench_bad,watch) sim-bist_fifo,eco/eco2/bench_bad_watch_fifo.expected)
	$(call eco2_bench_bad,model,TB_FLAGS=-DMIR_NO_BIST_WATCH) tb-build
	$(call expect_failure,the model's depths of one trigger,$(ECO2_BENCH_BAD)/trigger.log,\
		$(call eco2_bench_bad,model,TB_FLAGS=-DMIR_NO_BIST_WATCH) sim-bist_trigger,eco/eco2/bench_bad_trigger.expected)
	$(call expect_failure,the model's messages of two triggers,$(ECO2_BENCH_BAD)/two_triggers.log,\
		$(call eco2_bench_bad,model,TB_FLAGS=-DMIR_NO_BIST_WATCH TB_PLUSARGS=+max_errors=100) sim-bist_two_triggers,\
		eco/eco2/bench_bad_two_triggers.expected)
	$(call expect_failure,the status of a held copy,$(ECO2_BENCH_BAD)/held_copy.log,\
		$(call eco2_bench_bad,model,TB_FLAGS=-DMIR_NO_BIST_WATCH) sim-bist_held_copy,eco/eco2/bench_bad_held_copy.expected)
	$(call expect_failure,the status of a full FIFO,$(ECO2_BENCH_BAD)/fifo.log,\
		$(call eco2_bench_bad,model,TB_FLAGS=-DMIR_NO_BIST_WATCH) sim-bist_fifo,eco/eco2/bench_bad_fifo.expected)

# Run the fault run on a copy of the patched RTL whose march makes no macro access, and expect the
# missing failure bits to stop it
ECO2_FAULT_BAD := $(ECO2_BENCH)/fault_bad

.PHONY: eco2-sim-fault-bad

eco2-sim-fault-bad: eco2-source
	@rm -rf $(ECO2_FAULT_BAD)
	@mkdir -p $(ECO2_FAULT_BAD)/source
	cp -r $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/macros $(ECO2_FAULT_BAD)/source/
	sed -i 's/^    wire access = running \&\& !draining;$$/    wire access = 1'"'"'b0;/' $(ECO2_FAULT_BAD)/source/rtl/top/mir_top_bist.v
	@if cmp -s $(ECO2_SOURCE)/rtl/top/mir_top_bist.v $(ECO2_FAULT_BAD)/source/rtl/top/mir_top_bist.v; then \
		echo "the access line of mir_top_bist.v was not found"; exit 1; fi
	$(ECO2_BENCH_MAKE) TB_RTL=$(ECO2_FAULT_BAD)/source/ TB_BUILD=$(ECO2_FAULT_BAD)/tb tb-build
	$(call expect_failure,the fault run on a march without access,$(ECO2_FAULT_BAD)/bist_fault.log,\
		$(ECO2_BENCH_MAKE) TB_RTL=$(ECO2_FAULT_BAD)/source/ TB_BUILD=$(ECO2_FAULT_BAD)/tb sim-bist_fault,\
		eco/eco2/bench_bad_fault.expected)
