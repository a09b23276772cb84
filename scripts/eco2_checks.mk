# Own checks of the ECO 2 top, a new run of the top's flow on the patched netlist

ECO2_CHECKS := $(BUILD)/checks/eco2
ECO2_HANDOFF := $(HANDOFF_ROOT)/release_1.4

# The patched bench, which eco/eco2.mk builds inside the copy, finds the power runs' windows
ECO2_TB_BINARY := $(ECO2)/tb/obj/Vmir_tb

$(ECO2_TB_BINARY): eco2-source
	$(ECO2_BENCH_MAKE) tb-build

# The release's checks, run on the new top and the ECO 1 slice, whose views the top reads
ECO2_HANDOFF_RTL = $(foreach file,$(wildcard $(ECO2_SOURCE)/rtl/*/*.v),$(patsubst $(ECO2_SOURCE)/%,%,$(file))=$(file))
ECO2_VARS = SLICE_FINAL=$(ECO1_SLICE) TOP_FINAL=$(ECO2_NEW_TOP) CHECKS=$(ECO2_CHECKS) BENCH_SOURCE=$(ECO2_SOURCE) \
	FOURSTATE_SOURCE=$(ECO2_SOURCE) FOURSTATE_TREE="$(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/macros" \
	UTILIZATION_DB=$(ECO1_SLICE)/6_final.odb \
	SCAN_SLICE_DB=$(ECO1_SLICE)/6_final.odb SCAN_TOP_DB=$(ECO2_NEW_TOP)/6_final.odb \
	SHARE_SLICE_NETLIST=$(ECO1_SLICE_SYNTH)/mir_slice.v SHARE_SLICE_DB=$(ECO1_SLICE)/6_final.odb \
	SHARE_TOP_NETLIST=$(ECO2_TOP_SYNTH)/mir_top.v SHARE_TOP_DB=$(ECO2_NEW_TOP)/6_final.odb \
	FLAT_TIMING_DIR=$(ECO2_CHECKS)/flat_timing FLAT_TIMING_BAD_DIR=$(ECO2_CHECKS)/flat_timing_bad \
	FLAT_TOP_VIEWS=$(ECO1_SLICE_VIEWS) \
	CLOCK_REPORT_OUT=$(ECO2_CHECKS)/clock_report CLOCK_TOP_VIEWS=$(ECO1_SLICE_VIEWS) \
	M6_RESERVATION_OUT=$(ECO2_CHECKS)/m6_reservation \
	POWER_OUT=$(ECO2_CHECKS)/power POWER_SAIF=$(ECO2_CHECKS)/power/full.saif POWER_RTL_BENCH=$(ECO2_TB_BINARY) \
	IR_MAPS=$(ECO2_CHECKS)/ir_maps IR_MAPS_BAD=$(ECO2_CHECKS)/ir_maps_bad IR_TOP_VIEWS=$(ECO1_SLICE_VIEWS) \
	BIST_NETLIST_DIR=$(ECO2_CHECKS)/bist_netlist BIST_NETLIST_BAD_DIR=$(ECO2_CHECKS)/bist_netlist_bad \
	BIST_TOP_NETLIST=$(ECO2_NEW_TOP)/6_final.v BIST_SLICE_NETLIST=$(ECO1_SLICE_VIEWS)/mir_slice.v \
	ENABLES_NETLIST_DIR=$(ECO2_CHECKS)/enables_netlist ENABLES_NETLIST_BAD_DIR=$(ECO2_CHECKS)/enables_netlist_bad \
	SIM_NETLIST_BAD_DIR=$(ECO2_CHECKS)/sim_netlist_bad \
	HANDOFF=$(ECO2_HANDOFF) HANDOFF_TOP_VIEWS=$(ECO1_SLICE_VIEWS) HANDOFF_TOP_GDS=$(ECO2_NEW_TOP)/6_final.gds \
	HANDOFF_RTL_FILES="$(ECO2_HANDOFF_RTL)" \
	VIEW_CHECK_DIR=$(ECO2_CHECKS)/view_check VIEW_CHECK_BAD_DIR=$(ECO2_CHECKS)/view_check_bad \
	VIEW_CHECK_TOP_SLICE_MODELS=$(ECO1_SLICE_VIEWS)

# Each release check as eco2-NAME. The bench runs on the patched copy are eco/eco2.mk's eco2-sim targets.
ECO2_CHECK_NAMES := utilization utilization-bad fourstate fourstate-bad scan-shift scan-shift-top scan-shift-bad \
	cell-share cell-share-bad flat-timing flat-timing-bad clock-report clock-report-bad m6-reservation \
	m6-reservation-bad power-activity power-analysis power-ratios power-ratios-bad ir-maps ir-maps-bad bist-netlist \
	bist-netlist-bad handoff-read-back handoff-bad handoff-timing handoff-timing-bad view-check view-check-slice \
	view-check-top view-check-bad
ECO2_RUN = $(MAKE) --no-print-directory $(ECO2_VARS)

.PHONY: release-checks eco2-signoff-top eco2-checks eco2-checks-bad eco2-sim-netlist eco2-sim-netlist-bad \
	eco2-enables-netlist $(addprefix eco2-,$(ECO2_CHECK_NAMES))

$(addprefix eco2-,$(ECO2_CHECK_NAMES)): eco2-%: eco2-source
	$(ECO2_RUN) $*

# Macro enables of the partial and idle runs on the ECO 2 netlists
eco2-enables-netlist: eco2-source
	$(ECO2_RUN) sim-partial-netlist sim-idle-netlist enables-netlist-bad

# Every run of the patched bench on the ECO 2 netlists
eco2-sim-netlist: eco2-source
	@runs="$$(sed -nE 's/^TB_RUNS [:+]= //p' $(ECO2_SOURCE)/tb/tb.mk | tr '\n' ' ')"; \
	[ -n "$$runs" ] || { echo "no TB_RUNS in $(ECO2_SOURCE)/tb/tb.mk"; exit 1; }; \
	echo "netlist bench runs: $$runs"; \
	$(ECO2_RUN) -k TB_RUNS="$$runs" sim-netlist

# Give the ECO's flat timing floors above the figures it reached, so that they must fail
eco2-flat-timing-floor-bad:
	@test -f $(ECO2_CHECKS)/flat_timing/report.txt || { echo "no $(ECO2_CHECKS)/flat_timing, run make eco2-flat-timing first"; exit 1; }
	@rm -rf $(ECO2_CHECKS)/flat_timing_floor_bad
	@mkdir -p $(ECO2_CHECKS)/flat_timing_floor_bad
	cp $(ECO2_CHECKS)/flat_timing/*.result $(ECO2_CHECKS)/flat_timing/*.tsv $(ECO2_CHECKS)/flat_timing_floor_bad/
	$(call expect_failure,the flat timing floors,$(ECO2_CHECKS)/flat_timing_floor_bad/run.log,\
		python3 scripts/flat_timing/report.py --out $(ECO2_CHECKS)/flat_timing_floor_bad --modes "$(FLAT_MODES)" \
			--corners "$(FLAT_CORNERS)" --min-setup 10000 --min-hold 1000,\
		tests/cases/flat_timing_floor_bad.expected)

eco2-signoff-top:
	signoff run signoff/mir_top_eco2.toml $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff/mir_top_eco2

# The ECO's own checks in the order of the release's: the RTL checks beside the top's sign-off, the
# layout checks, then what reads the power activity, the hand-off and its checks. The slice is ECO 1's,
# so only the checks that read the top run again.
ECO2_SIGNOFF_RTL := fourstate fourstate-bad
ECO2_SIGNOFF_FIRST := scan-shift-top cell-share cell-share-bad flat-timing flat-timing-bad clock-report \
	clock-report-bad m6-reservation m6-reservation-bad bist-netlist bist-netlist-bad power-activity
ECO2_SIGNOFF_SECOND := power-analysis power-ratios-bad ir-maps ir-maps-bad
ECO2_SIGNOFF_HANDOFF := handoff-bad handoff-timing view-check view-check-bad enables-netlist-bad

eco2-checks: eco2-source
	$(MAKE) --no-print-directory eco2-sim
	$(ECO2_RUN) -k $(filter-out %-bad,$(ECO2_SIGNOFF_RTL) $(ECO2_SIGNOFF_FIRST) $(ECO2_SIGNOFF_SECOND)) handoff-views \
		$(filter-out %-bad,$(ECO2_SIGNOFF_HANDOFF))
	$(MAKE) --no-print-directory eco2-sim-netlist

eco2-checks-bad: eco2-source
	status=0; \
	$(ECO2_RUN) -k $(filter %-bad,$(ECO2_SIGNOFF_RTL) $(ECO2_SIGNOFF_FIRST) $(ECO2_SIGNOFF_SECOND) \
		$(ECO2_SIGNOFF_HANDOFF)) handoff-timing-bad || status=1; \
	$(MAKE) --no-print-directory -k eco2-sim-bad eco2-sim-fault-bad eco2-flat-timing-floor-bad eco2-sim-netlist-bad || status=1; \
	exit $$status

# The current release's hand-off: the ECO 1 slice and the ECO 2 top with the patched RTL
handoff: eco2-source
	$(ECO2_RUN) handoff-views

# Release 1.4's sign-off of the top and the own checks that read it, once the layouts stand, in the
# order of the release's: the layout checks beside the top's sign-off, then what reads the power
# activity, the hand-off and its checks, and the bench on the routed netlists. The top's sign-off run
# reads the ECO 1 slice's report. The utilization check's bad input is release 1.2's routed top.
release-checks:
	status=0; \
	$(ECO2_RUN) -k -j$(SIGNOFF_JOBS) eco2-signoff-top $(ECO2_SIGNOFF_FIRST) utilization-bad || status=1; \
	$(ECO2_RUN) -k -j$(SIGNOFF_JOBS) $(ECO2_SIGNOFF_SECOND) || status=1; \
	$(MAKE) handoff || status=1; \
	$(ECO2_RUN) -k -j$(SIGNOFF_JOBS) $(ECO2_SIGNOFF_HANDOFF) || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) eco2-sim-netlist eco2-sim-netlist-bad || status=1; \
	$(ECO2_RUN) handoff-timing-bad eco2-flat-timing-floor-bad || status=1; \
	exit $$status

# Run the patched bench's BIST run on release 1.3's netlists, whose BIST start does not wait, and
# expect the run to fail
ECO2_SIM_NETLIST_BAD := $(ECO2_CHECKS)/sim_netlist_bad_release_1.3
ECO2_NETLIST_BAD_RUN := bist_two_triggers

eco2-sim-netlist-bad: eco2-source
	@rm -rf $(ECO2_SIM_NETLIST_BAD)
	@mkdir -p $(ECO2_SIM_NETLIST_BAD)
	$(call expect_failure,the netlist bench,$(ECO2_SIM_NETLIST_BAD)/$(ECO2_NETLIST_BAD_RUN).run.log,\
		BENCH_SOURCE=$(ECO2_SOURCE) $(enables_netlist_run) $(ECO2_SIM_NETLIST_BAD)/sim $(ECO2_NETLIST_BAD_RUN) \
		$(BUILD)/mir_top/6_final.v $(ECO1_SLICE_VIEWS)/mir_slice.v macros/*.v,eco/eco2/netlist_bad.expected)
