# ECO 2: s_axis_tready falls at the first edge that samples rst_n low, made
# in the metal layers of release 1.2

ECO2_DIR     = $(BUILD_DIR)/eco2
ECO2_SOURCE  = $(ECO2_DIR)/source
ECO2_PATCHES = $(PROJECT_ROOT)/eco2/reset_tready.patch $(PROJECT_ROOT)/eco2/bench.patch
ECO2_DESIGN  = $(PROJECT_ROOT)/eco2/design.json

# changed copy of release 1.1's RTL and bench
ECO2_STAMP   = $(ECO2_SOURCE)/.patched
ECO2_FILES   = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(ECO2_DESIGN)))

$(ECO2_STAMP): $(ECO_STAMP) $(call inputs,eco2_source,$(ECO2_PATCHES) $(ECO_PATCHES) $(DESIGN_FILES) $(wildcard $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tb/models/*.sv))
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -p1 -d $(ECO2_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco2-source: $(ECO2_STAMP)

# synthesis of the changed RTL, with the settings of release 1.0
ECO2_SYNTH_DIR     = $(ECO2_DIR)/synth
ECO2_SYNTH_OUTPUT  = $(ECO2_SYNTH_DIR)/results/asap7/eufaula_doa/base/1_2_yosys.v
ECO2_SYNTH_NETLIST = $(ECO2_DIR)/1_synth.v

ECO2_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
	WORK_HOME=$(ECO2_SYNTH_DIR) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(ECO2_FILES)" DONT_USE_CELLS="$(DONT_USE)"

$(ECO2_SYNTH_NETLIST): $(call inputs,eco2_synth,$(PROJECT_ROOT)/eco2/reset_tready.patch $(PROJECT_ROOT)/eco/detection_number.patch $(DESIGN_FILES) $(ECO2_DESIGN) $(FLOW_DIR)/config.mk $(CONSTRAINTS)) | $(ECO2_STAMP)
	$(ECO2_ORFS) clean_synth
	$(ECO2_ORFS) $(ECO2_SYNTH_OUTPUT)
	cp $(ECO2_SYNTH_OUTPUT) $@

eco2-synth: $(ECO2_SYNTH_NETLIST)

# function sign-off of the changed RTL
ECO2_CONFIG = signoff/eufaula_doa-eco2.toml

eco2-function: eco2-source
	signoff run $(ECO2_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-eco2-function

.PHONY: eco2-source eco2-synth eco2-function

# ECO 2 stages on the routed database of release 1.2, eight threads each
ECO2_STAGES = $(ECO2_DIR)/flow
ECO2_ENV    = env FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) STAGE_DIR=$(ECO2_STAGES) \
	DONT_USE_CELLS="$(DONT_USE)" ECO2_START=$(SPARES_STAGES)/6_final.odb

# $(call eco2_stage,script,log[,settings])
define eco2_stage
	@mkdir -p $(ECO2_STAGES)/logs
	cd $(PROJECT_ROOT) && $(ECO2_ENV) $(3) $(ECO_OPENROAD) $(1) 2>&1 | tee $(ECO2_STAGES)/logs/$(2).log; \
	test $${PIPESTATUS[0]} -eq 0
endef

# spares taken into use and rewired, and global routing of the changed nets
$(ECO2_STAGES)/1_edit.odb: $(SPARES_STAGES)/6_final.odb $(call inputs,eco2_1_edit,$(PROJECT_ROOT)/eco2/edit.tcl $(COMMON))
	$(call eco2_stage,eco2/edit.tcl,1_edit)

$(ECO2_STAGES)/1_access.odb: $(ECO2_STAGES)/1_edit.odb $(call inputs,eco2_1_access,$(PROJECT_ROOT)/eco/access.tcl $(COMMON))
	$(call eco2_stage,eco/access.tcl,1_access)

# Detailed routing of the changed nets as in release 1.2, with the clock
# trunk read at its rule's width. An attempt that stops on a pin with no
# access point (DRT-1231) names that pin for the next one.
$(ECO2_STAGES)/2_route.odb: $(ECO2_STAGES)/1_access.odb $(call inputs,eco2_2_route,$(PROJECT_ROOT)/spares/route.tcl $(PROJECT_ROOT)/spares/trunk_def.py $(COMMON))
	@mkdir -p $(ECO2_STAGES)/logs
	rm -f $(ECO2_STAGES)/route_unblock.txt
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(ECO2_STAGES)/logs/2_route_$$attempt.log; \
	  echo "eco2_route: attempt $$attempt, log $$log"; \
	  (cd $(PROJECT_ROOT) && $(ECO2_ENV) $(ECO_OPENROAD) spares/route.tcl > $$log 2>&1) && exit 0; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
	  test -n "$$pin" || { tail -20 $$log; exit 1; }; \
	  echo "eco2_route: $$pin has no access point in the router's window"; \
	  echo "$$pin" >> $(ECO2_STAGES)/route_unblock.txt; \
	done; \
	echo "eco2_route: no clean attempt in $(ECO_ROUTE_ATTEMPTS)"; exit 1

$(ECO2_STAGES)/2_route.spef: $(ECO2_STAGES)/2_route.odb $(call inputs,eco2_2_extract,$(PROJECT_ROOT)/eco/extract.tcl $(COMMON))
	$(call eco2_stage,eco/extract.tcl,2_extract,ECO_STAGE=2_route)

# No flavour swap follows, since a swap changes the implant layers.
$(ECO2_STAGES)/6_final.odb: $(ECO2_STAGES)/2_route.odb $(ECO2_STAGES)/2_route.spef $(call inputs,eco2_6_finish,$(PROJECT_ROOT)/eco/finish.tcl $(COMMON))
	$(call eco2_stage,eco/finish.tcl,6_finish,ECO_STAGE=2_route)

$(ECO2_STAGES)/6_final.def $(ECO2_STAGES)/6_final.v: $(ECO2_STAGES)/6_final.odb
	@test -f $@

$(ECO2_STAGES)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call klayout_tech,$(ECO2_STAGES))

$(ECO2_STAGES)/6_final.gds: $(ECO2_STAGES)/6_final.def $(ECO2_STAGES)/klayout.lyt
	$(call stream_gds,$(ECO2_STAGES),$(ECO2_STAGES)/logs/6_gds.log)

eco2: $(ECO2_STAGES)/6_final.gds

# the new paths at both corners, in both modes
eco2-timing: $(ECO2_STAGES)/2_route.spef
	cd $(PROJECT_ROOT) && $(ECO2_ENV) ECO_STAGE=2_route $(ECO_OPENROAD) eco2/timing.tcl 2>&1 | tee $(ECO2_STAGES)/logs/2_timing.log

.PHONY: eco2 eco2-timing

# sign-off of release 1.3 and the project's own checks on it
ECO2_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff-eco2
ECO2_CHECKS_DIR   = $(ECO2_DIR)/checks

eco2-signoff: $(ECO2_STAGES)/6_final.gds $(ECO2_SYNTH_NETLIST) $(ECO2_STAMP)
	@failed=0; \
	cd $(PROJECT_ROOT) && signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed=1; \
	for check in fourstate clock-report vt-share utilization slice-check scan-shift; do \
	  $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/checks.mk CHECKS_DIR=$(ECO2_CHECKS_DIR) \
	    FINAL_DB=$(ECO2_STAGES)/6_final.odb STARTING_DB=$(STAGE_DIR)/2_floorplan.odb \
	    FOURSTATE_SOURCE=$(ECO2_SOURCE) $$check || failed=1; \
	done; \
	test $$failed -eq 0

# hand-off views of release 1.3
eco2-handoff: $(ECO2_STAGES)/6_final.odb $(ECO2_STAGES)/6_final.gds
	$(MAKE) --no-print-directory handoff FINAL_DB=$(ECO2_STAGES)/6_final.odb HANDOFF_DIR=$(ECO2_DIR)/handoff

.PHONY: eco2-signoff eco2-handoff
