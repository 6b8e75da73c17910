# Continuous integration: the bench at both levels, the cluster's flow
# through placement with its gates, equivalence, and the early sign-off of
# both levels' constraints

SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LEVELS := pea_cluster pea_top

ci: tools-check ci-bench reset-fanout ci-flow ci-early ci-grades
	@echo "ci: every check passed"

# Each speed grade: its configurations' lock, design and bench checks, and
# the early sign-off of both levels
CI_GRADES ?= 1ghz
CI_GRADE_CHECKS ?= lock,design,bench

ci-grades:
	for grade in $(CI_GRADES); do \
	  $(MAKE) --no-print-directory ci-bench ci-early GRADE=$$grade CI_CHECKS=$(CI_GRADE_CHECKS) || exit 1; \
	done

# Function checks of each level, each into a folder of its own
ci-bench:
	for level in $(CI_LEVELS); do \
	  $(SIGNOFF) run signoff/$${level}$(GRADE_SUFFIX).toml --only $(CI_CHECKS) --out build/signoff/$${level}$(GRADE_SUFFIX).ci || exit 1; \
	done

# The cluster through placement, held to its constraints, floorplan and RTL
GATE_MODES := func shift

ci-flow:
	$(MAKE) place BLOCK=pea_cluster
	for mode in $(GATE_MODES); do \
	  $(MAKE) gate BLOCK=pea_cluster GATE_MODE=$$mode || exit 1; \
	done
	$(MAKE) check BLOCK=pea_cluster
	$(MAKE) equivalence BLOCK=pea_cluster PROOF_STAGE=place

# One mode's constraints on the placed block: the timer only warns about a
# name that matches nothing, so any such warning after the constraints are
# read fails the gate
GATE_MODE ?= func
GATE_LOG = $(LOG_DIR)/gate_$(GATE_MODE).log

# The clock gates' Liberty, with the arc conditions that stop the clock in
# scan shift taken out (flow/icg_liberty.py)
GATE_LIB_DIR := build/kit
GATE_SEQ_LIBS := $(filter %SEQ_RVT_SS_nldm_220123.lib %SEQ_LVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(SLOW_CELL_LIBS))
GATE_FIXED_LIBS := $(addprefix $(GATE_LIB_DIR)/,$(notdir $(GATE_SEQ_LIBS)))
GATE_CELL_LIBS := $(filter-out $(GATE_SEQ_LIBS),$(SLOW_CELL_LIBS)) $(GATE_FIXED_LIBS)

$(GATE_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib $(FLOW_DIR)/icg_liberty.py
	mkdir -p $(GATE_LIB_DIR)
	python3 $(FLOW_DIR)/icg_liberty.py $< $@

gate: $(BUILD_DIR)/place.odb $(GATE_FIXED_LIBS) | $(LOG_DIR)
	GATE_DEF=$(BUILD_DIR)/place.def GATE_SDC=constraints/$(BLOCK).$(GATE_MODE).sdc SLOW_CELL_LIBS="$(GATE_CELL_LIBS)" \
	  openroad -no_splash -exit $(FLOW_DIR)/check_place.tcl > $(GATE_LOG) 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|  |check_place)' $(GATE_LOG); \
	  awk '/^check_place: reading/ { reading = 1 } reading && /\[(WARNING|ERROR) STA-/ { print "FAIL constraint: " $$0; bad = 1 } END { exit bad }' $(GATE_LOG) && exit $$status

# Early sign-off: the cluster on its placed layout, the top on its netlist.
# A checkout without the cluster's views gets them from the placed cluster,
# which is enough to judge the top's constraints; routed views are kept.
ci-early:
	$(MAKE) place BLOCK=pea_cluster
	$(SIGNOFF) run signoff/pea_cluster$(GRADE_SUFFIX).toml --early build/pea_cluster$(GRADE_SUFFIX)/place.def \
	  --out build/signoff/pea_cluster$(GRADE_SUFFIX).ci.early
	test -f build/pea_cluster$(GRADE_SUFFIX)/pea_cluster_typical.lib || $(MAKE) abstract BLOCK=pea_cluster ABSTRACT_SOURCE=place
	$(MAKE) synth BLOCK=pea_top
	$(SIGNOFF) run signoff/pea_top$(GRADE_SUFFIX).toml --early build/pea_top$(GRADE_SUFFIX)/synth.v \
	  --out build/signoff/pea_top$(GRADE_SUFFIX).ci.early

.PHONY: ci ci-grades ci-bench ci-flow ci-early gate
