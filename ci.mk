# Continuous integration: the bench at both levels, the cluster's flow
# through placement with its gates, equivalence, and the early sign-off of
# both levels' constraints

SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,mutants
CI_LEVELS := pea_cluster pea_top

ci: tools-check ci-bench ci-flow ci-early
	@echo "ci: every check passed"

# Function checks of each level, each into a folder of its own
ci-bench:
	for level in $(CI_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_CHECKS) --out build/signoff/$$level.ci || exit 1; \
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

gate: $(BUILD_DIR)/place.odb | $(LOG_DIR)
	GATE_DEF=$(BUILD_DIR)/place.def GATE_SDC=constraints/$(BLOCK).$(GATE_MODE).sdc \
	  openroad -no_splash -exit $(FLOW_DIR)/check_place.tcl > $(GATE_LOG) 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|  |check_place)' $(GATE_LOG); \
	  awk '/^check_place: reading/ { reading = 1 } reading && /\[(WARNING|ERROR) STA-/ { print "FAIL constraint: " $$0; bad = 1 } END { exit bad }' $(GATE_LOG) && exit $$status

# Early sign-off: the cluster on its placed layout, the top on its netlist
ci-early:
	$(SIGNOFF) run signoff/pea_cluster.toml --early build/pea_cluster/place.def --out build/signoff/pea_cluster.ci.early
	$(MAKE) synth BLOCK=pea_top
	$(SIGNOFF) run signoff/pea_top.toml --early build/pea_top/synth.v --out build/signoff/pea_top.ci.early

.PHONY: ci ci-bench ci-flow ci-early gate
