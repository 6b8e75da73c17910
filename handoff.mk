# Hand-off views of each revision and level, in build/handoff/REVISION/LEVEL

HANDOFF_ROOT := build/handoff$(GRADE_SUFFIX)
HANDOFF_LEVELS := pea_cluster pea_top
HANDOFF_THREADS ?= 4
HANDOFF_MODES := func shift

# Where each revision's levels are built. The B0 cluster comes from the
# ECO and is taken as it is (make -o), so that no layout stage is redone.
# B0 keeps A0's top layout, with the B0 cluster's GDS in its own GDS.
HANDOFF_SETTINGS_A0_pea_cluster := BUILD_DIR=build/pea_cluster$(GRADE_SUFFIX)
HANDOFF_SETTINGS_A0_pea_top := BUILD_DIR=build/pea_top$(GRADE_SUFFIX)
HANDOFF_SETTINGS_B0_pea_cluster = BUILD_DIR=$(B0_CLUSTER_BUILD) -o $(B0_CLUSTER_BUILD)/final.odb
HANDOFF_SETTINGS_B0_pea_top = BUILD_DIR=build/pea_top$(GRADE_SUFFIX) HANDOFF_GDS=$(B0_TOP_BUILD)/final.gds

# The ECO's own targets bring B0 up to date first
HANDOFF_PREPARE_B0 = $(B0_CLUSTER_TARGETS) $(B0_TOP_TARGETS)

handoff:
	@failed=0; \
	$(foreach revision,$(filter B0,$(REVISIONS)),\
	  $(MAKE) --no-print-directory $(HANDOFF_PREPARE_$(revision)) THREADS=$(HANDOFF_THREADS) \
	    || { failed=$$((failed + 1)); echo "FAIL handoff: $(revision) is not built"; }; ) \
	$(foreach revision,$(REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
	  if $(MAKE) --no-print-directory handoff-level BLOCK=$(level) THREADS=$(HANDOFF_THREADS) \
	      HANDOFF_DIR=$(HANDOFF_ROOT)/$(revision)/$(level) $(HANDOFF_SETTINGS_$(revision)_$(level)); then \
	    echo "handoff: $(revision) $(level) in $(HANDOFF_ROOT)/$(revision)/$(level)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL handoff: $(revision) $(level)"; \
	  fi; )) \
	test $$failed -eq 0

# One level, with BLOCK, BUILD_DIR and HANDOFF_DIR given
HANDOFF_DIR ?= $(HANDOFF_ROOT)/A0/$(BLOCK)
HANDOFF_GDS ?= $(BUILD_DIR)/final.gds
HANDOFF_SCRIPT := $(FLOW_DIR)/common/handoff.tcl
HANDOFF_TIMING_VIEWS := $(filter pea_cluster,$(BLOCK))

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(BLOCK),.odb .def .gds .lef .v .pg.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef $(if $(HANDOFF_TIMING_VIEWS),_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)) \
  $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt

handoff-level: $(HANDOFF_FILES)

$(HANDOFF_DIR):
	mkdir -p $@

$(HANDOFF_DIR)/$(BLOCK).odb: $(BUILD_DIR)/final.odb | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(BLOCK).def: $(BUILD_DIR)/final.def | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(BLOCK).gds: $(HANDOFF_GDS) | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(BLOCK)%: $(BUILD_DIR)/$(BLOCK)% | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(BUILD_DIR)/scan_chains.txt | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: $(BUILD_DIR)/final.def $(FLOW_DIR)/pin_order.py | $(HANDOFF_DIR)
	python3 $(FLOW_DIR)/pin_order.py $< --out $@

# The views' own rules write logs, and an ECO folder may have none yet
$(BUILD_DIR)/$(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(BLOCK)_$(corner).lib): | $(LOG_DIR)

# The block's Liberty sessions write its SPEF and the LEF session its
# netlist. The top has no timing view, so its SPEF is written here.
ifneq ($(HANDOFF_TIMING_VIEWS),)
$(BUILD_DIR)/$(BLOCK).v: $(BUILD_DIR)/$(BLOCK).lef ;
$(BUILD_DIR)/$(BLOCK)_%.spef: $(BUILD_DIR)/$(BLOCK)_%.lib ;
else
$(BUILD_DIR)/$(BLOCK)_%.spef: $(BUILD_DIR)/final.odb $(HANDOFF_SCRIPT) | $(LOG_DIR)
	STAGE=handoff VIEW=spef CORNERS=$* $(LAYOUT_RUN) $(HANDOFF_SCRIPT) 2>&1 | tee $(LOG_DIR)/handoff_spef_$*.log > /dev/null
endif

$(BUILD_DIR)/$(BLOCK).pg.v: $(BUILD_DIR)/final.odb $(HANDOFF_SCRIPT) | $(LOG_DIR)
	STAGE=handoff VIEW=supply $(LAYOUT_RUN) $(HANDOFF_SCRIPT) 2>&1 | tee $(LOG_DIR)/handoff_supply.log > /dev/null

# The clock periods in ps that each mode's SDC must give: the functional
# ones of the level's design description in the grade, and scan shift at
# 100 MHz in every grade (constraints document)
HANDOFF_DESIGN := designs/$(BLOCK)$(GRADE_SUFFIX).json
HANDOFF_PERIODS_func = $(shell python3 -c 'import json, sys; print(" ".join("%s %g" % (c["port"], round(c["period_ns"] * 1000, 3)) for c in json.load(open(sys.argv[1]))["clocks"]))' $(HANDOFF_DESIGN))
HANDOFF_PERIODS_shift = $(shell python3 -c 'import json, sys; print(" ".join("%s 10000" % c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(HANDOFF_DESIGN))

$(BUILD_DIR)/$(BLOCK).%.sdc: $(BUILD_DIR)/final.odb $(HANDOFF_SCRIPT) $(SDC_FILES) $(HANDOFF_DESIGN) | $(LOG_DIR)
	STAGE=handoff VIEW=sdc MODE=$* HANDOFF_PERIODS="$(HANDOFF_PERIODS_$*)" \
	  $(LAYOUT_RUN) $(HANDOFF_SCRIPT) 2>&1 | tee $(LOG_DIR)/handoff_sdc_$*.log | grep -E 'handoff:|ERROR'

# Views made in the build folder stay there for the next hand-off
.SECONDARY: $(BUILD_DIR)/$(BLOCK).pg.v $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(BLOCK)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(BUILD_DIR)/$(BLOCK).$(mode).sdc)

.PHONY: handoff handoff-level
