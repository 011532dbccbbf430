# Release 1.2: spare cells in the routed block of release 1.1

SPARES_DIR    = $(BUILD_DIR)/spares
SPARES_STAGES = $(SPARES_DIR)/flow
SPARES_START  = $(ECO_STAGES)/6_final.odb
SPARES_ENV    = env FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) STAGE_DIR=$(SPARES_STAGES) \
	DONT_USE_CELLS="$(DONT_USE)" SPARES_START=$(SPARES_START) SPARES_SPEF=$(ECO_STAGES)/2_route.spef

# $(call spares_stage,script,log[,settings])
define spares_stage
	@mkdir -p $(SPARES_STAGES)/logs
	cd $(PROJECT_ROOT) && $(SPARES_ENV) $(3) $(ECO_OPENROAD) $(1) 2>&1 | tee $(SPARES_STAGES)/logs/$(2).log; \
	test $${PIPESTATUS[0]} -eq 0
endef

# clusters, ties, clock leaves and scan links, then global routing of the
# changed nets
$(SPARES_STAGES)/1_edit.odb: $(SPARES_START) $(ECO_STAGES)/2_route.spef $(call inputs,spares_1_edit,$(PROJECT_ROOT)/spares/edit.tcl $(COMMON))
	$(call spares_stage,spares/edit.tcl,1_edit)

$(SPARES_STAGES)/1_access.odb: $(SPARES_STAGES)/1_edit.odb $(call inputs,spares_1_access,$(PROJECT_ROOT)/eco/access.tcl $(COMMON))
	$(call spares_stage,eco/access.tcl,1_access)

# Detailed routing of the changed nets. An attempt that stops on a pin with
# no access point (DRT-1231) names that pin for the next one.
$(SPARES_STAGES)/2_route.odb: $(SPARES_STAGES)/1_access.odb $(call inputs,spares_2_route,$(PROJECT_ROOT)/spares/route.tcl $(PROJECT_ROOT)/spares/trunk_def.py $(COMMON))
	@mkdir -p $(SPARES_STAGES)/logs
	rm -f $(SPARES_STAGES)/route_unblock.txt
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(SPARES_STAGES)/logs/2_route_$$attempt.log; \
	  echo "spares_route: attempt $$attempt, log $$log"; \
	  (cd $(PROJECT_ROOT) && $(SPARES_ENV) $(ECO_OPENROAD) spares/route.tcl > $$log 2>&1) && exit 0; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log); \
	  test -n "$$pin" || { tail -20 $$log; exit 1; }; \
	  echo "spares_route: $$pin has no access point in the router's window"; \
	  echo "$$pin" >> $(SPARES_STAGES)/route_unblock.txt; \
	done; \
	echo "spares_route: no clean attempt in $(ECO_ROUTE_ATTEMPTS)"; exit 1

$(SPARES_STAGES)/2_route.spef: $(SPARES_STAGES)/2_route.odb $(call inputs,spares_2_extract,$(PROJECT_ROOT)/eco/extract.tcl $(COMMON))
	$(call spares_stage,eco/extract.tcl,2_extract,ECO_STAGE=2_route)

# slew drivers to SLVT, which keeps every wire
$(SPARES_STAGES)/3_fix.odb: $(SPARES_STAGES)/2_route.odb $(SPARES_STAGES)/2_route.spef $(call inputs,spares_3_fix,$(PROJECT_ROOT)/eco/fix.tcl $(COMMON))
	$(call spares_stage,eco/fix.tcl,3_fix)

$(SPARES_STAGES)/6_final.odb: $(SPARES_STAGES)/3_fix.odb $(call inputs,spares_6_finish,$(PROJECT_ROOT)/eco/finish.tcl $(COMMON))
	$(call spares_stage,eco/finish.tcl,6_finish,ECO_STAGE=3_fix)

$(SPARES_STAGES)/6_final.def $(SPARES_STAGES)/6_final.v: $(SPARES_STAGES)/6_final.odb
	@test -f $@

$(SPARES_STAGES)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(call klayout_tech,$(SPARES_STAGES))

$(SPARES_STAGES)/6_final.gds: $(SPARES_STAGES)/6_final.def $(SPARES_STAGES)/klayout.lyt
	$(call stream_gds,$(SPARES_STAGES),$(SPARES_STAGES)/logs/6_gds.log)

spares: $(SPARES_STAGES)/6_final.gds

# the spare map and its distance check
SPARE_MAP = $(SPARES_DIR)/spare_map.csv

$(SPARE_MAP): $(SPARES_STAGES)/6_final.odb $(call inputs,spares_map,$(PROJECT_ROOT)/spares/map.tcl $(COMMON) $(FLOW_DIR)/scripts/units.tcl)
	$(call spares_stage,spares/map.tcl,7_map,SPARE_MAP=$@ SPARE_CELLS=$(SPARES_DIR)/cells.csv)

spare-map: $(SPARE_MAP)
	$(PYTHON) $(PROJECT_ROOT)/spares/map.py --map $(SPARE_MAP) --cells $(SPARES_DIR)/cells.csv \
	  --report $(SPARES_DIR)/spare_map.rst

# picture of the spares over the routed layout
$(SPARES_DIR)/spare_map.png: $(SPARES_STAGES)/6_final.gds $(SPARE_MAP) $(call inputs,spares_map_image,$(PROJECT_ROOT)/spares/map_image.py)
	$(PYTHON_EXE) $(PROJECT_ROOT)/spares/map_image.py $(SPARES_STAGES)/6_final.gds $(SPARE_MAP) $@

spare-map-image: $(SPARES_DIR)/spare_map.png

.PHONY: spares spare-map spare-map-image

# sign-off of release 1.2 and the project's own checks on it
SPARES_CONFIG       = signoff/eufaula_doa-spares.toml
SPARES_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff-spares
SPARES_CHECKS_DIR   = $(SPARES_DIR)/checks

spares-signoff: $(SPARES_STAGES)/6_final.gds $(ECO_SYNTH_NETLIST) $(ECO_STAMP)
	@failed=0; \
	$(MAKE) --no-print-directory spare-map || failed=1; \
	cd $(PROJECT_ROOT) && signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) --out $(SPARES_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed=1; \
	for check in fourstate clock-report vt-share utilization slice-check scan-shift; do \
	  $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/checks.mk CHECKS_DIR=$(SPARES_CHECKS_DIR) \
	    FINAL_DB=$(SPARES_STAGES)/6_final.odb STARTING_DB=$(STAGE_DIR)/2_floorplan.odb \
	    FOURSTATE_SOURCE=$(ECO_SOURCE) $$check || failed=1; \
	done; \
	test $$failed -eq 0

# hand-off views of release 1.2
spares-handoff: $(SPARES_STAGES)/6_final.odb $(SPARES_STAGES)/6_final.gds
	$(MAKE) --no-print-directory handoff FINAL_DB=$(SPARES_STAGES)/6_final.odb HANDOFF_DIR=$(SPARES_DIR)/handoff

.PHONY: spares-signoff spares-handoff

# The distance check fails on a map that has no scan flop near one cluster.
spare-map-case:
	@if $(PYTHON) $(PROJECT_ROOT)/spares/map.py --map tests/cases/spare_map/map_flop_missing.csv \
	  --cells tests/cases/spare_map/cells.csv > $(BUILD_DIR)/spare_map_case.log 2>&1; then \
	  cat $(BUILD_DIR)/spare_map_case.log; echo "spare-map-case: the check passed a map without a flop near one cluster"; exit 1; \
	fi
	@grep -q '^spare_map: scan flop: .* beyond the bar' $(BUILD_DIR)/spare_map_case.log || \
	  { cat $(BUILD_DIR)/spare_map_case.log; echo "spare-map-case: the check failed for another reason"; exit 1; }
	@echo "spare-map-case: the check fails on the scan flop, as it must"

.PHONY: spare-map-case

# The spares route's rule-net check fails on a moved trunk wire, and its
# RECTs at the rule's width are those of the hand-written reference.
TRUNK_CASE = tests/cases/trunk_def

trunk-def-case:
	@mkdir -p $(BUILD_DIR)/trunk_def_case
	@$(PYTHON) $(PROJECT_ROOT)/spares/trunk_def.py write $(TRUNK_CASE)/wires.def \
	  $(BUILD_DIR)/trunk_def_case/wires.def $(BUILD_DIR)/trunk_def_case/rects.def --layers M6 M7
	@$(PYTHON) $(PROJECT_ROOT)/spares/trunk_def.py compare $(BUILD_DIR)/trunk_def_case/rects.def $(TRUNK_CASE)/reference.def
	@if $(PYTHON) $(PROJECT_ROOT)/spares/trunk_def.py compare $(TRUNK_CASE)/moved.def $(TRUNK_CASE)/reference.def \
	  > $(BUILD_DIR)/trunk_def_case/moved.log 2>&1; then \
	  cat $(BUILD_DIR)/trunk_def_case/moved.log; echo "trunk-def-case: the compare passed a moved trunk wire"; exit 1; \
	fi
	@grep -q '^trunk_def: clock_h2_0_out has other wires' $(BUILD_DIR)/trunk_def_case/moved.log || \
	  { cat $(BUILD_DIR)/trunk_def_case/moved.log; echo "trunk-def-case: the compare failed for another reason"; exit 1; }
	@echo "trunk-def-case: the compare fails on the moved trunk wire, as it must"

.PHONY: trunk-def-case
