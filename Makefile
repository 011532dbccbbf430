SIGNOFF_CONFIG := signoff/eufaula_doa.toml
PYTHON         ?= python3
JOBS           ?= 8

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include eco/eco.mk
include spares/spares.mk
include eco2/eco2.mk

.PHONY: ci vectors model-check unit function bench early signoff

# model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py

model-check:
	$(PYTHON) model/check_model.py

# function: lock, design description, bench and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff-bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-function

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(EARLY_DB) --out build/signoff-early

# the landing test
ci: model-check function eco2-function eco-unit spare-map-case trunk-def-case ci-flow early check-floorplan

# hand-off views from the routed database
# FINAL_DB comes from scripts/checks.mk. The GDS is taken from beside it.
HANDOFF_DIR ?= build/handoff
FINAL_GDS   ?= $(dir $(FINAL_DB))6_final.gds
HANDOFF_OUT  = $(abspath $(HANDOFF_DIR))
HANDOFF_ENV  = env PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) FINAL_DB=$(abspath $(FINAL_DB)) HANDOFF_DIR=$(HANDOFF_OUT)

.PHONY: handoff handoff-check
handoff: $(FINAL_DB) $(FINAL_GDS)
	@mkdir -p $(HANDOFF_OUT)/logs
	rm -f $(HANDOFF_OUT)/eufaula_doa* $(HANDOFF_OUT)/readback.txt
	@for view in physical SS FF func shift; do \
	  echo "handoff: $$view"; \
	  $(HANDOFF_ENV) HANDOFF_VIEW=$$view $(OPENROAD) flow/scripts/handoff.tcl >$(HANDOFF_OUT)/logs/$$view.log 2>&1 || \
	    { echo "handoff: $$view failed, see $(HANDOFF_OUT)/logs/$$view.log"; exit 1; }; \
	done
	cp $(FINAL_GDS) $(HANDOFF_OUT)/eufaula_doa.gds
	$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_DIR)

handoff-check:
	env FLOW_HOME=$(FLOW_HOME) CHECK_THREADS=$(CHECK_THREADS) $(PYTHON_EXE) scripts/handoff_check.py $(HANDOFF_OUT)
