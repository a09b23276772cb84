# Own checks of the ECO 1 levels

ECO1_SLICE := $(BUILD)/mir_slice_eco1
ECO1_TOP := $(BUILD)/mir_top_eco1
ECO1_SLICE_VIEWS := $(ECO1_SLICE)/views
ECO1_CHECKS := $(BUILD)/checks/eco1
ECO1_HANDOFF := $(HANDOFF_ROOT)/release_1.3

# The patched bench, which eco/eco1.mk builds inside the copy, finds the power runs' windows
ECO1_TB_BINARY := $(ECO1)/tb/obj/Vmir_tb

$(ECO1_TB_BINARY): eco1-source
	$(ECO1_BENCH_MAKE) tb-build

# Bench of a damaged copy of the patched tree, built inside it as the patched bench is: tree, build
# folder, then variables
eco1_tree_bench = $(MAKE) --no-print-directory -C $(1) -f tb/tb.mk BUILD=$(abspath $(2)) $(3)

# The release's checks, run on the ECO'd slice and the release 1.2 top, which takes the ECO'd slice's
# views. BENCH_SOURCE reaches the netlist benches' scripts through the environment.
ECO1_HANDOFF_RTL = $(foreach file,$(wildcard $(ECO1_SOURCE)/rtl/*/*.v),$(patsubst $(ECO1_SOURCE)/%,%,$(file))=$(file))
ECO1_VARS = SLICE_FINAL=$(ECO1_SLICE) CHECKS=$(ECO1_CHECKS) BENCH_SOURCE=$(ECO1_SOURCE) \
	FOURSTATE_SOURCE=$(ECO1_SOURCE) FOURSTATE_TREE="$(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/macros" \
	UTILIZATION_DB=$(ECO1_SLICE)/6_final.odb \
	SCAN_SLICE_DB=$(ECO1_SLICE)/6_final.odb SCAN_TOP_DB=$(BUILD)/mir_top/6_final.odb \
	SHARE_SLICE_NETLIST=$(ECO1_SLICE_SYNTH)/mir_slice.v SHARE_SLICE_DB=$(ECO1_SLICE)/6_final.odb \
	SHARE_TOP_DB=$(BUILD)/mir_top/6_final.odb \
	FLAT_TIMING_DIR=$(ECO1_CHECKS)/flat_timing FLAT_TIMING_BAD_DIR=$(ECO1_CHECKS)/flat_timing_bad \
	FLAT_TOP_VIEWS=$(ECO1_SLICE_VIEWS) FLAT_MIN_SETUP=$(ECO1_FLAT_MIN_SETUP) FLAT_MIN_HOLD=$(ECO1_FLAT_MIN_HOLD) \
	CLOCK_REPORT_OUT=$(ECO1_CHECKS)/clock_report CLOCK_TOP_VIEWS=$(ECO1_SLICE_VIEWS) \
	M6_RESERVATION_OUT=$(ECO1_CHECKS)/m6_reservation \
	POWER_OUT=$(ECO1_CHECKS)/power POWER_SAIF=$(ECO1_CHECKS)/power/full.saif POWER_RTL_BENCH=$(ECO1_TB_BINARY) \
	IR_MAPS=$(ECO1_CHECKS)/ir_maps IR_MAPS_BAD=$(ECO1_CHECKS)/ir_maps_bad IR_TOP_VIEWS=$(ECO1_SLICE_VIEWS) \
	BIST_NETLIST_DIR=$(ECO1_CHECKS)/bist_netlist BIST_NETLIST_BAD_DIR=$(ECO1_CHECKS)/bist_netlist_bad \
	BIST_SLICE_NETLIST=$(ECO1_SLICE_VIEWS)/mir_slice.v \
	ENABLES_NETLIST_DIR=$(ECO1_CHECKS)/enables_netlist ENABLES_NETLIST_BAD_DIR=$(ECO1_CHECKS)/enables_netlist_bad \
	HANDOFF=$(ECO1_HANDOFF) HANDOFF_TOP_VIEWS=$(ECO1_SLICE_VIEWS) HANDOFF_TOP_GDS=$(ECO1_TOP)/6_final.gds \
	HANDOFF_RTL_FILES="$(ECO1_HANDOFF_RTL)" \
	VIEW_CHECK_DIR=$(ECO1_CHECKS)/view_check VIEW_CHECK_BAD_DIR=$(ECO1_CHECKS)/view_check_bad \
	VIEW_CHECK_TOP_SLICE_MODELS=$(ECO1_SLICE_VIEWS)

# Flat timing may lose at most 5 ps against release 1.2: setup +22.665 ps (func, SS), hold +6.643 ps (FF)
ECO1_FLAT_MIN_SETUP := 17.665
ECO1_FLAT_MIN_HOLD := 1.643

# Each release check as eco1-NAME. The bench runs on the patched copy are eco/eco1.mk's eco1-sim targets.
ECO1_CHECK_NAMES := utilization utilization-bad fourstate fourstate-bad scan-shift scan-shift-top scan-shift-bad \
	cell-share cell-share-bad flat-timing flat-timing-bad clock-report clock-report-bad m6-reservation \
	m6-reservation-bad power-activity power-analysis power-ratios power-ratios-bad ir-maps ir-maps-bad bist-netlist \
	bist-netlist-bad handoff-read-back handoff-bad handoff-timing handoff-timing-bad view-check view-check-slice \
	view-check-top view-check-bad
ECO1_RUN = $(MAKE) --no-print-directory $(ECO1_VARS)

.PHONY: handoff-1.3 eco1-signoff eco1-signoff-slice eco1-signoff-top eco1-checks eco1-checks-bad eco1-enables-bad \
	eco1-reg-reset-bad eco1-enables-netlist eco1-sim-netlist eco1-sim-netlist-bad eco1-flat-timing-floor-bad \
	$(addprefix eco1-,$(ECO1_CHECK_NAMES))

$(addprefix eco1-,$(ECO1_CHECK_NAMES)): eco1-%: eco1-source
	$(ECO1_RUN) $*

# Macro enables of the partial and idle runs on the ECO'd netlists
eco1-enables-netlist: eco1-source
	$(ECO1_RUN) sim-partial-netlist sim-idle-netlist enables-netlist-bad

# Every run of the patched bench on the ECO'd netlists
eco1-sim-netlist: eco1-source
	@runs="$$(sed -nE 's/^TB_RUNS [:+]= //p' $(ECO1_SOURCE)/tb/tb.mk | tr '\n' ' ')"; \
	[ -n "$$runs" ] || { echo "no TB_RUNS in $(ECO1_SOURCE)/tb/tb.mk"; exit 1; }; \
	echo "netlist bench runs: $$runs"; \
	$(ECO1_RUN) -k TB_RUNS="$$runs" sim-netlist

# Run the patched bench's idle clears on release 1.2's netlists, whose counts do not clear, and expect
# the run to fail
ECO1_SIM_NETLIST_BAD := $(ECO1_CHECKS)/sim_netlist_bad

eco1-sim-netlist-bad: eco1-source
	@rm -rf $(ECO1_SIM_NETLIST_BAD)
	@mkdir -p $(ECO1_SIM_NETLIST_BAD)
	$(call expect_failure,the netlist bench,$(ECO1_SIM_NETLIST_BAD)/clear_idle.run.log,\
		BENCH_SOURCE=$(ECO1_SOURCE) $(enables_netlist_run) $(ECO1_SIM_NETLIST_BAD)/sim clear_idle \
		$(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) macros/*.v,eco/eco1/netlist_bad.expected)

# The release's damaged copies of the RTL, made from the patched tree. The bench and model come from
# that tree too.
ECO1_ENABLES_BAD := $(ECO1_CHECKS)/enables_bad
ECO1_REG_RESET_BAD := $(ECO1_CHECKS)/reg_reset_bad

eco1-enables-bad: eco1-source
	@rm -rf $(ECO1_ENABLES_BAD)
	@mkdir -p $(ECO1_ENABLES_BAD)/source
	cp -r $(addprefix $(ECO1_SOURCE)/,rtl macros tb model) $(ECO1_ENABLES_BAD)/source/
	patch -d $(ECO1_ENABLES_BAD)/source -p1 --no-backup-if-mismatch < tests/cases/enables_bad.patch
	$(call eco1_tree_bench,$(ECO1_ENABLES_BAD)/source,$(ECO1_ENABLES_BAD),TB_FLAGS=--no-assert) tb-build
	$(call expect_failure,the partial enable check,$(ECO1_ENABLES_BAD)/partial.run.log,\
		$(call eco1_tree_bench,$(ECO1_ENABLES_BAD)/source,$(ECO1_ENABLES_BAD),TB_FLAGS=--no-assert) sim-partial,\
		tests/cases/enables_bad_partial.expected)
	$(call expect_failure,the idle enable check,$(ECO1_ENABLES_BAD)/idle.run.log,\
		$(call eco1_tree_bench,$(ECO1_ENABLES_BAD)/source,$(ECO1_ENABLES_BAD),TB_FLAGS=--no-assert) sim-idle,\
		tests/cases/enables_bad_idle.expected)

eco1-reg-reset-bad: eco1-source
	@rm -rf $(ECO1_REG_RESET_BAD)
	@mkdir -p $(ECO1_REG_RESET_BAD)/source
	cp -r $(addprefix $(ECO1_SOURCE)/,rtl macros tb model) $(ECO1_REG_RESET_BAD)/source/
	patch -d $(ECO1_REG_RESET_BAD)/source -p1 --no-backup-if-mismatch < tests/cases/reg_reset_bad.patch
	$(call eco1_tree_bench,$(ECO1_REG_RESET_BAD)/source,$(ECO1_REG_RESET_BAD)) tb-build
	$(call expect_failure,the count of core-side starts,$(ECO1_REG_RESET_BAD)/reg_reset_access.run.log,\
		$(call eco1_tree_bench,$(ECO1_REG_RESET_BAD)/source,$(ECO1_REG_RESET_BAD)) sim-reg_reset_access,\
		tests/cases/reg_reset_bad.expected)

# Give the ECO's flat timing floors above the figures it reached, so that they must fail
eco1-flat-timing-floor-bad:
	@test -f $(ECO1_CHECKS)/flat_timing/report.txt || { echo "no $(ECO1_CHECKS)/flat_timing, run make eco1-flat-timing first"; exit 1; }
	@rm -rf $(ECO1_CHECKS)/flat_timing_floor_bad
	@mkdir -p $(ECO1_CHECKS)/flat_timing_floor_bad
	cp $(ECO1_CHECKS)/flat_timing/*.result $(ECO1_CHECKS)/flat_timing/*.tsv $(ECO1_CHECKS)/flat_timing_floor_bad/
	$(call expect_failure,the flat timing floors,$(ECO1_CHECKS)/flat_timing_floor_bad/run.log,\
		python3 scripts/flat_timing/report.py --out $(ECO1_CHECKS)/flat_timing_floor_bad --modes "$(FLAT_MODES)" \
			--corners "$(FLAT_CORNERS)" --min-setup 10000 --min-hold 1000,\
		tests/cases/flat_timing_floor_bad.expected)

# Sign-off of both ECO levels
eco1-signoff-slice:
	signoff run signoff/mir_slice_eco1.toml $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff/mir_slice_eco1

eco1-signoff-top:
	signoff run signoff/mir_top_eco1.toml --out $(BUILD)/signoff/mir_top_eco1

# The ECO's own checks in the order of the release's: the RTL checks beside the slice's sign-off, the
# layout checks beside the top's, then what reads the power activity, the hand-off and its checks. Every
# bench run on the patched copy, the memory enables of partial and idle among them, is eco1-sim.
ECO1_SIGNOFF_RTL := fourstate fourstate-bad
ECO1_SIGNOFF_FIRST := utilization utilization-bad scan-shift scan-shift-top scan-shift-bad cell-share cell-share-bad \
	flat-timing flat-timing-bad clock-report clock-report-bad m6-reservation m6-reservation-bad bist-netlist \
	bist-netlist-bad power-activity
ECO1_SIGNOFF_SECOND := power-analysis power-ratios-bad ir-maps ir-maps-bad
ECO1_SIGNOFF_HANDOFF := handoff-bad handoff-timing view-check view-check-bad enables-netlist-bad

eco1-checks: eco1-source
	$(MAKE) --no-print-directory eco1-sim
	$(ECO1_RUN) -k $(filter-out %-bad,$(ECO1_SIGNOFF_RTL) $(ECO1_SIGNOFF_FIRST) $(ECO1_SIGNOFF_SECOND)) handoff-views \
		$(filter-out %-bad,$(ECO1_SIGNOFF_HANDOFF))
	$(MAKE) --no-print-directory eco1-sim-netlist

eco1-checks-bad: eco1-source
	status=0; \
	$(ECO1_RUN) -k $(filter %-bad,$(ECO1_SIGNOFF_RTL) $(ECO1_SIGNOFF_FIRST) $(ECO1_SIGNOFF_SECOND) \
		$(ECO1_SIGNOFF_HANDOFF)) handoff-timing-bad || status=1; \
	$(MAKE) --no-print-directory -k eco1-sim-bad eco1-enables-bad eco1-reg-reset-bad eco1-flat-timing-floor-bad \
		eco1-sim-netlist-bad || status=1; \
	exit $$status

# Release 1.3's hand-off: the ECO'd levels with the patched RTL
handoff-1.3: eco1-source
	$(ECO1_RUN) handoff-views

# The ECO from release 1.2's routed slice, then sign-off and the own checks as the release runs them.
# The top's run reads the slice's, so it follows it.
eco1-signoff:
	$(MAKE) eco1-source eco1-synth
	$(MAKE) eco1-layout
	status=0; \
	$(ECO1_RUN) -k -j$(SIGNOFF_JOBS) eco1-signoff-slice eco1-sim eco1-sim-bad eco1-enables-bad eco1-reg-reset-bad \
		$(ECO1_SIGNOFF_RTL) || status=1; \
	$(ECO1_RUN) -k -j$(SIGNOFF_JOBS) eco1-signoff-top $(ECO1_SIGNOFF_FIRST) || status=1; \
	$(ECO1_RUN) -k -j$(SIGNOFF_JOBS) $(ECO1_SIGNOFF_SECOND) || status=1; \
	$(MAKE) handoff-1.3 || status=1; \
	$(ECO1_RUN) -k -j$(SIGNOFF_JOBS) $(ECO1_SIGNOFF_HANDOFF) || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) eco1-sim-netlist eco1-sim-netlist-bad || status=1; \
	$(ECO1_RUN) handoff-timing-bad eco1-flat-timing-floor-bad || status=1; \
	exit $$status
