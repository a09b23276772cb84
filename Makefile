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

# Rebuild both levels of release 1.2 to GDS, then run sign-off and the own checks, then the same for
# ECO 1 on release 1.2's routed slice and ECO 2 on release 1.3's routed top. Each level is a make of its own, because the top reads the
# slice's views only where they exist when make starts.
OWN_CHECKS := sim-partial sim-idle utilization fourstate scan-shift scan-shift-top cell-share flat-timing power-ratios ir-maps clock-report m6-reservation \
	bist-netlist
OWN_CHECKS_BAD := enables-bad utilization-bad fourstate-bad scan-shift-bad cell-share-bad flat-timing-bad power-ratios-bad ir-maps-bad \
	clock-report-bad m6-reservation-bad bist-netlist-bad reg-reset-bad

signoff:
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
	$(MAKE) eco2-signoff || status=1; \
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
