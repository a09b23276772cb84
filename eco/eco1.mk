# ECO 1: counters that clear on a write and hold at 0xFFFF

ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_TREE := rtl macros model tb
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch
ECO1_SLICE_SYNTH := $(BUILD)/mir_slice_eco1/synth

.PHONY: eco1-source eco1-synth

eco1-source: $(ECO1_SOURCE)/applied
eco1-synth: $(ECO1_SLICE_SYNTH)/mir_slice.v

# Copy the frozen tree and apply the patches in order. The copy is made again whenever a patch or a
# copied file changes, and make stops on a patch that does not apply exactly.
$(ECO1)/source.sum: flow-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCHES) $$(find $(ECO1_TREE) -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of the ECO 1 source changed"; fi

$(ECO1_SOURCE)/applied: $(ECO1)/source.sum
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_TREE) $(ECO1_SOURCE)/
	for patch_file in $(ECO1_PATCHES); do \
		echo "applying $$patch_file"; \
		patch -d $(ECO1_SOURCE) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	cp $< $@

# Synthesize the patched slice as the release synthesized the frozen one
ECO1_SLICE_RTL = $(wildcard $(ECO1_SOURCE)/rtl/common/*.v $(ECO1_SOURCE)/rtl/slice/*.v)

$(ECO1_SLICE_SYNTH)/mir_slice.v: $(ECO1_SOURCE)/applied $(SYNTH_SCRIPTS)/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesizing the patched mir_slice, log in $(@D)/synth.log"
	SYNTH_TOP=mir_slice \
	SYNTH_SOURCES="$(ECO1_SLICE_RTL)" \
	SYNTH_MACROS="fakeregfile_64x64" \
	SYNTH_BLACKBOXES="" \
	SYNTH_DELAY_PS=$(SYNTH_DELAY_PS) \
	SYNTH_OUT=$(@D) \
	yosys -q -l $(@D)/synth.log -c $(SYNTH_SCRIPTS)/synth.tcl
include flow/eco1/eco1.mk

# Bench on the patched copy

# Build the patched bench from inside the copy, as the copy's own tb.mk lists its sources, into
# build/eco1/tb. eco1-sim-NAME runs one test and eco1-sim runs them all.
ECO1_BENCH := $(abspath $(ECO1))
ECO1_BENCH_MAKE = $(MAKE) --no-print-directory -C $(ECO1_SOURCE) -f tb/tb.mk BUILD=$(ECO1_BENCH)

.PHONY: eco1-sim eco1-sim-bad

eco1-sim: eco1-source
	$(ECO1_BENCH_MAKE) -k sim

eco1-sim-%: eco1-source
	$(ECO1_BENCH_MAKE) sim-$*

# Run the patched bench on the frozen RTL, whose counts neither clear on a write nor hold at 0xFFFF,
# and expect each check below to stop its run. The second build leaves out the clear watch, so that
# the runs reach the model's checks, and the idle run goes on past its first error to reach the
# DROP_COUNT reads, which the model checks at the end.
ECO1_BENCH_BAD := $(ECO1_BENCH)/bench_bad
eco1_bench_bad = $(ECO1_BENCH_MAKE) TB_RTL=$(CURDIR)/ TB_BUILD=$(ECO1_BENCH_BAD)/$(1) $(2)

eco1-sim-bad: eco1-source
	@rm -rf $(ECO1_BENCH_BAD)
	@mkdir -p $(ECO1_BENCH_BAD)
	$(call eco1_bench_bad,watch) tb-build
	$(call expect_failure,the clear watch's gate check,$(ECO1_BENCH_BAD)/gate.log,\
		$(call eco1_bench_bad,watch) sim-clear_gated,eco/eco1/bench_bad_gate.expected)
	$(call expect_failure,the clear watch's count check,$(ECO1_BENCH_BAD)/effect.log,\
		$(call eco1_bench_bad,watch) sim-clear_rate,eco/eco1/bench_bad_effect.expected)
	$(call eco1_bench_bad,model,TB_FLAGS=-DMIR_NO_CLEAR_WATCH) tb-build
	$(call expect_failure,the model's count reads,$(ECO1_BENCH_BAD)/counts.log,\
		$(call eco1_bench_bad,model,TB_FLAGS=-DMIR_NO_CLEAR_WATCH TB_PLUSARGS=+max_errors=1000) sim-clear_idle,\
		eco/eco1/bench_bad_counts.expected)
	$(call expect_failure,the model's drop fields,$(ECO1_BENCH_BAD)/message.log,\
		$(call eco1_bench_bad,model,TB_FLAGS=-DMIR_NO_CLEAR_WATCH) sim-clear_core_reset,eco/eco1/bench_bad_message.expected)
	$(call expect_failure,the hold at 0xFFFF,$(ECO1_BENCH_BAD)/hold.log,\
		$(call eco1_bench_bad,model,TB_FLAGS=-DMIR_NO_CLEAR_WATCH) sim-clear_saturate,eco/eco1/bench_bad_hold.expected)
