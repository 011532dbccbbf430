# ECO 1: the seven-bit detection number, made on the routed block of release 1.0

ECO_NAME     = eco1
ECO_DIR      = $(BUILD_DIR)/$(ECO_NAME)
ECO_SOURCE   = $(ECO_DIR)/source
ECO_PATCHES  = $(PROJECT_ROOT)/eco/detection_number.patch $(PROJECT_ROOT)/eco/bench.patch
ECO_DESIGN   = $(PROJECT_ROOT)/eco/design.json

# changed copy of the RTL and the bench
ECO_COPIED   = rtl tb
ECO_STAMP    = $(ECO_SOURCE)/.patched
ECO_FILES    = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(ECO_DESIGN)))

$(ECO_STAMP): $(call inputs,eco1_source,$(ECO_PATCHES) $(DESIGN_FILES) $(wildcard $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tb/models/*.sv))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_ROOT) && cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-source: $(ECO_STAMP)

# synthesis of the changed RTL, with the settings of release 1.0
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_SYNTH_OUTPUT  = $(ECO_SYNTH_DIR)/results/asap7/eufaula_doa/base/1_2_yosys.v
ECO_SYNTH_NETLIST = $(ECO_DIR)/1_synth.v

ECO_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
	WORK_HOME=$(ECO_SYNTH_DIR) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(ECO_FILES)" DONT_USE_CELLS="$(DONT_USE)"

# The synthesis follows the RTL patch alone, so a change of the bench patch
# leaves the ECO's layout in place.
$(ECO_SYNTH_NETLIST): $(call inputs,eco1_synth,$(PROJECT_ROOT)/eco/detection_number.patch $(DESIGN_FILES) $(ECO_DESIGN) $(FLOW_DIR)/config.mk $(CONSTRAINTS)) | $(ECO_STAMP)
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) $(ECO_SYNTH_OUTPUT)
	cp $(ECO_SYNTH_OUTPUT) $@

eco-synth: $(ECO_SYNTH_NETLIST)

# function sign-off of the changed RTL, and the wrap of the number at 128
ECO_CONFIG = signoff/eufaula_doa-eco1.toml

eco-function: eco-source
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-eco1-function

eco-unit: eco-source
	tests/unit/run.sh number

.PHONY: eco-source eco-synth eco-function eco-unit

# cones of the new registers on release 1.0's netlist
ECO_STAGES  = $(ECO_DIR)/flow
ECO_LEFS    = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach memory,fakeram7_256x32 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(memory).lef)

$(ECO_DIR)/cones.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(STAGE_DIR)/6_final.v $(call inputs,eco1_cones,$(PROJECT_ROOT)/eco/cones.py)
	$(PYTHON) $(PROJECT_ROOT)/eco/cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  --layout $(STAGE_DIR)/6_final.v --lef $(ECO_LEFS) --out $@

# ECO stages on the routed database of release 1.0, eight threads each
ECO_THREADS = 8
ECO_ENV     = env FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) STAGE_DIR=$(ECO_STAGES) \
	DONT_USE_CELLS="$(DONT_USE)" ECO_START=$(STAGE_DIR)/6_final.odb ECO_CONES=$(ECO_DIR)/cones.tcl
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

# $(call eco_stage,script,log[,settings])
define eco_stage
	@mkdir -p $(ECO_STAGES)/logs
	cd $(PROJECT_ROOT) && $(ECO_ENV) $(3) $(ECO_OPENROAD) eco/$(1) 2>&1 | tee $(ECO_STAGES)/logs/$(2).log; \
	test $${PIPESTATUS[0]} -eq 0
endef

# netlist edits, placement and global routing of the changed nets
$(ECO_STAGES)/1_edit.odb: $(STAGE_DIR)/6_final.odb $(ECO_DIR)/cones.tcl $(call inputs,eco1_1_edit,$(PROJECT_ROOT)/eco/edit.tcl $(COMMON))
	$(call eco_stage,edit.tcl,1_edit)

$(ECO_STAGES)/1_access.odb: $(ECO_STAGES)/1_edit.odb $(call inputs,eco1_1_access,$(PROJECT_ROOT)/eco/access.tcl $(COMMON))
	$(call eco_stage,access.tcl,1_access)

# Detailed routing of the changed nets. An attempt that stops on a pin with
# no access point (DRT-1231) names that pin for the next one.
ECO_ROUTE_ATTEMPTS = 6

$(ECO_STAGES)/2_route.odb: $(ECO_STAGES)/1_access.odb $(call inputs,eco1_2_route,$(PROJECT_ROOT)/eco/route.tcl $(COMMON))
	@mkdir -p $(ECO_STAGES)/logs
	rm -f $(ECO_STAGES)/route_unblock.txt
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(ECO_STAGES)/logs/2_route_$$attempt.log; \
	  echo "eco_route: attempt $$attempt, log $$log"; \
	  (cd $(PROJECT_ROOT) && $(ECO_ENV) $(ECO_OPENROAD) eco/route.tcl > $$log 2>&1) && exit 0; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
	  test -n "$$pin" || { tail -20 $$log; exit 1; }; \
	  echo "eco_route: $$pin has no access point in the router's window"; \
	  echo "$$pin" >> $(ECO_STAGES)/route_unblock.txt; \
	done; \
	echo "eco_route: no clean attempt in $(ECO_ROUTE_ATTEMPTS)"; exit 1

$(ECO_STAGES)/2_route.spef: $(ECO_STAGES)/2_route.odb $(call inputs,eco1_2_extract,$(PROJECT_ROOT)/eco/extract.tcl $(COMMON))
	$(call eco_stage,extract.tcl,2_extract,ECO_STAGE=2_route)

eco-route: $(ECO_STAGES)/2_route.spef

.PHONY: eco-route

# flavour swaps on the routed ECO block, which keep every wire
$(ECO_STAGES)/3_fix.odb: $(ECO_STAGES)/2_route.odb $(ECO_STAGES)/2_route.spef $(call inputs,eco1_3_fix,$(PROJECT_ROOT)/eco/fix.tcl $(COMMON))
	$(call eco_stage,fix.tcl,3_fix)

# final database, netlist and GDS of the ECO block
ECO_ROUTED = $(ECO_STAGES)/3_fix.odb

$(ECO_STAGES)/6_final.odb: $(ECO_ROUTED) $(call inputs,eco1_6_finish,$(PROJECT_ROOT)/eco/finish.tcl $(COMMON))
	$(call eco_stage,finish.tcl,6_finish,ECO_STAGE=$(basename $(notdir $(ECO_ROUTED))))

$(ECO_STAGES)/6_final.def $(ECO_STAGES)/6_final.v: $(ECO_STAGES)/6_final.odb
	@test -f $@

$(ECO_STAGES)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call klayout_tech,$(ECO_STAGES))

$(ECO_STAGES)/6_final.gds: $(ECO_STAGES)/6_final.def $(ECO_STAGES)/klayout.lyt
	$(call stream_gds,$(ECO_STAGES),$(ECO_STAGES)/logs/6_gds.log)

eco: $(ECO_STAGES)/6_final.gds

.PHONY: eco

# sign-off of the ECO block and the project's own checks on it
ECO_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff-eco1
ECO_CHECKS_DIR   = $(ECO_DIR)/checks

eco-signoff: $(ECO_STAGES)/6_final.gds $(ECO_SYNTH_NETLIST)
	@failed=0; \
	cd $(PROJECT_ROOT) && signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed=1; \
	for check in fourstate clock-report vt-share utilization slice-check scan-shift; do \
	  $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/checks.mk CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    FINAL_DB=$(ECO_STAGES)/6_final.odb STARTING_DB=$(STAGE_DIR)/2_floorplan.odb \
	    FOURSTATE_SOURCE=$(ECO_SOURCE) $$check || failed=1; \
	done; \
	test $$failed -eq 0

# hand-off views of the ECO block
eco-handoff: $(ECO_STAGES)/6_final.odb $(ECO_STAGES)/6_final.gds
	$(MAKE) --no-print-directory handoff FINAL_DB=$(ECO_STAGES)/6_final.odb HANDOFF_DIR=$(ECO_DIR)/handoff

.PHONY: eco-signoff eco-handoff
