CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

CHECK_THREADS ?= 3
CHECKS_DIR    ?= $(CHECKS_ROOT)/build/checks
FLOW_HOME     ?= /opt/orfs/flow

# databases
STARTING_DB ?= $(CHECKS_ROOT)/build/flow/2_floorplan.odb
FINAL_DB    ?= $(CHECKS_ROOT)/build/flow/6_final.odb
CLOCK_DB    ?= $(FINAL_DB)
SLICE_DB    ?= $(FINAL_DB)
SCAN_DB     ?= $(FINAL_DB)

# instances that end the scripted clock trunk
CLOCK_TAPS ?= clock_tap*

CHECK_ENV      = cd $(CHECKS_ROOT) && env PROJECT_ROOT=$(CHECKS_ROOT) FLOW_HOME=$(FLOW_HOME)
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

# $(call check_run,name,settings): run scripts/name.tcl, keep its log and
# show only its own lines
define check_run
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENV) $(2) $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/$(1).tcl >$(CHECKS_DIR)/$(1).log 2>&1; \
	status=$$?; grep '^$(1)' $(CHECKS_DIR)/$(1).log; \
	test $$status -eq 0 || { echo "$(1): FAIL: see $(CHECKS_DIR)/$(1).log"; exit 1; }
endef

.PHONY: fourstate clock-report vt-share utilization slice-check scan-shift checks

checks: fourstate clock-report vt-share utilization slice-check scan-shift

# FOURSTATE_SOURCE may name another copy of the RTL (an ECO's)
FOURSTATE_SOURCE ?=

fourstate:
	cd $(CHECKS_ROOT) && env FOURSTATE_DIR=$(CHECKS_DIR)/fourstate scripts/fourstate.sh $(FOURSTATE_SOURCE)

scan-shift:
	cd $(CHECKS_ROOT) && env FLOW_HOME=$(FLOW_HOME) CHECK_THREADS=$(CHECK_THREADS) SCAN_DB=$(SCAN_DB) \
	  SCAN_OUT=$(CHECKS_DIR)/scan $(if $(CHECK_CASE),CHECK_CASE=$(CHECK_CASE)) scripts/scan_shift.sh

# one session for each mode and corner, all six run before the verdict
clock-report:
	@mkdir -p $(CHECKS_DIR)/clock
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    log=$(CHECKS_DIR)/clock/$${mode}_$${corner}.log; \
	    $(CHECK_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_TAPS='$(CLOCK_TAPS)' MODE=$$mode CORNER=$$corner $(if $(CHECK_CASE),CHECK_CASE=$(CHECK_CASE)) \
	      $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/clock_report.tcl >$$log 2>&1; \
	    status=$$?; grep '^clock_report' $$log; \
	    test $$status -eq 0 || { failed=1; echo "clock_report $$mode $$corner: FAIL: see $$log"; }; \
	  done; \
	done; \
	exit $$failed

vt-share:
	$(call check_run,vt_share,FINAL_DB=$(FINAL_DB) $(if $(CHECK_CASE),CHECK_CASE=$(CHECK_CASE)))

utilization:
	$(call check_run,utilization,STARTING_DB=$(STARTING_DB) FINAL_DB=$(FINAL_DB))

slice-check:
	$(call check_run,slice_check,SLICE_DB=$(SLICE_DB) $(if $(CHECK_CASE),CHECK_CASE=$(CHECK_CASE)))
