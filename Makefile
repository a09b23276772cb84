# Okapi-MIR build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all lint sim model signoff ci clean

all: sim

include $(wildcard tb/tb.mk)
include $(wildcard model/model.mk)
include $(wildcard flow/flow.mk)
include $(wildcard scripts/checks.mk)
include $(wildcard scripts/handoff.mk)
include $(wildcard scripts/bist_netlist.mk)
include $(wildcard scripts/view_check.mk)
include $(wildcard eco/eco1.mk)
include $(wildcard scripts/eco1_checks.mk)
include $(wildcard eco/eco2.mk)
include $(wildcard scripts/eco2_checks.mk)

# Rebuild release 1.4 from a clean checkout to GDS and sign it off. Its slice is ECO 1 on release 1.2's
# routed slice, and its top a new run of the top's flow on the patched netlist. Release 1.2's top is
# built as well, because the top's frozen check holds the new top to its outline, pins and ports.
# Each level is a make of its own, because the top reads the slice's views only where they exist when
# make starts. make signoff-1.3 rebuilds and signs off releases 1.2 and 1.3 as they were released.
OWN_CHECKS := sim-partial sim-idle utilization fourstate scan-shift scan-shift-top cell-share flat-timing power-ratios ir-maps clock-report m6-reservation \
	bist-netlist
OWN_CHECKS_BAD := enables-bad utilization-bad fourstate-bad scan-shift-bad cell-share-bad flat-timing-bad power-ratios-bad ir-maps-bad \
	clock-report-bad m6-reservation-bad bist-netlist-bad reg-reset-bad

signoff:
	$(MAKE) -j4 synth-slice synth-top eco1-source eco2-source
	status=0; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) slice-layout release-rtl-checks || status=1; \
	$(MAKE) -k -j2 SIGNOFF_RUN_FLAGS=--release top-layout release-layout || status=1; \
	$(MAKE) SIGNOFF_RUN_FLAGS=--release release-checks || status=1; \
	exit $$status

signoff-1.3:
	$(MAKE) -j2 synth-slice synth-top
	$(MAKE) slice-final slice-views
	status=0; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) top-layout signoff-slice $(SIGNOFF_RTL) || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-top power-activity $(SIGNOFF_FIRST) || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(SIGNOFF_SECOND) || status=1; \
	$(MAKE) handoff-1.2 || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(SIGNOFF_HANDOFF) || status=1; \
	$(MAKE) handoff-timing-bad || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	exit $$status

# The top is laid out while the slice is signed off and the RTL checks run. The top's sign-off run and
# the own checks then read the finished databases side by side. The IR maps and the power analyses read
# the activity of the power simulation, so they run after it.
SIGNOFF_JOBS ?= 3
SIGNOFF_RTL := sim-partial sim-idle enables-bad fourstate fourstate-bad sim-core_reset_copy sim-reg_reset_access reg-reset-bad
SIGNOFF_SECOND := power-analysis power-ratios-bad ir-maps ir-maps-bad cell-classes
# The hand-off collects the power and IR reports, so it comes last; the checks of its views follow it
SIGNOFF_HANDOFF := handoff-bad handoff-timing view-check view-check-bad sim-netlist sim-netlist-bad \
	enables-netlist-bad
SIGNOFF_FIRST := $(filter-out power-ratios $(SIGNOFF_RTL) $(SIGNOFF_SECOND),$(OWN_CHECKS) $(OWN_CHECKS_BAD))

.PHONY: signoff-1.3 slice-layout release-rtl-checks release-layout release-slice-signoff release-checks

slice-layout:
	$(MAKE) slice-final slice-views

# Release 1.4's RTL checks, which need no layout, beside the slice's flow
release-rtl-checks:
	$(MAKE) -k eco2-sim eco2-sim-bad eco2-sim-fault-bad eco2-fourstate eco2-fourstate-bad eco1-sim-bad eco1-enables-bad \
		eco1-reg-reset-bad

# ECO 1 on the routed slice, then the new top beside the slice's sign-off and own checks
release-layout:
	$(MAKE) eco1-synth
	$(MAKE) eco1-slice eco1-reports eco1-views
	$(MAKE) eco2-synth
	$(MAKE) -k -j2 eco2-new-top release-slice-signoff

# The slice's sign-off takes four cores, because both tops are laid out beside it
release-slice-signoff:
	status=0; \
	$(MAKE) SIGNOFF_RUN_FLAGS="$(SIGNOFF_RUN_FLAGS) -j 4" eco1-signoff-slice || status=1; \
	$(ECO2_RUN) -k utilization scan-shift scan-shift-bad || status=1; \
	exit $$status

.PHONY: top-layout

# Each level is a make of its own, because the top reads the slice's views only where they exist when
# make starts
top-layout:
	$(MAKE) top-views top-final top-reports

.PHONY: signoff-slice signoff-top

signoff-slice:
	signoff run signoff/mir_slice.toml --out $(BUILD)/signoff/mir_slice

signoff-top:
	signoff run signoff/mir_top.toml --out $(BUILD)/signoff/mir_top

clean:
	rm -rf $(BUILD)/*

ci:
	bash scripts/ci.sh
