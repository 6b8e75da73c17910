# The project's own checks, for what the sign-off command does not judge.
# They read the build folders and write only to build/checks.

CHECKS_DIR := build/checks$(GRADE_SUFFIX)
CHECK_LEVELS := pea_cluster pea_top
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SIM_MACROS := $(sort $(wildcard sim/macros/*.v))

# Limits
SLVT_MAX_PCT := 35
IR_SUM_MAX_PCT := 3

# Scan shift through every chain, on the netlist of SCAN_STAGE. The top's
# chains 0 to 19 pass through the clusters, whose netlist and chain list
# come from the same stage.
SCAN_STAGE ?= final
SCAN_CLOCKS_pea_cluster := core_clk
SCAN_CLOCKS_pea_top := core_clk cfg_clk
SCAN_BLOCK_pea_top := pea_cluster
SCAN_NETLIST_pea_cluster ?= build/pea_cluster$(GRADE_SUFFIX)/$(SCAN_STAGE).v
SCAN_NETLIST_pea_top ?= build/pea_top$(GRADE_SUFFIX)/$(SCAN_STAGE).v
SCAN_CHAINS_pea_cluster ?= build/pea_cluster$(GRADE_SUFFIX)/scan_chains.txt
SCAN_CHAINS_pea_top ?= build/pea_top$(GRADE_SUFFIX)/scan_chains.txt

scan_block_options = $(if $(SCAN_BLOCK_$(1)),--block $(SCAN_BLOCK_$(1)) \
  --block-netlist $(SCAN_NETLIST_$(SCAN_BLOCK_$(1))) --block-chains $(SCAN_CHAINS_$(SCAN_BLOCK_$(1))))

$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%:
	mkdir -p $(CHECKS_DIR)/scan_shift_$*
	python3 checks/scan_shift.py --out $(CHECKS_DIR)/scan_shift_$* --top $* \
	  --netlist $(SCAN_NETLIST_$*) --chains $(SCAN_CHAINS_$*) $(call scan_block_options,$*) \
	  --models $(CELL_MODELS) --macro-models $(SIM_MACROS) $(addprefix --clock ,$(SCAN_CLOCKS_$*)) \
	  --high scan_en --high scan_mode --testbench checks/scan_shift_tb.sv > $(CHECKS_DIR)/scan_shift_$*/chains.txt
	$(call CHECK_SIM,$(CHECKS_DIR)/scan_shift_$*/files.f,scan_shift_tb) > $(CHECKS_DIR)/scan_shift_$*/sim.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|FATAL|scan shift)' $(CHECKS_DIR)/scan_shift_$*/sim.log; \
	  grep -q '^scan shift: all' $(CHECKS_DIR)/scan_shift_$*/sim.log && exit $$status

# Control outputs of the top known after reset, from an unknown start: on
# the RTL and on the synthesized netlists
RESET_RTL_FILES ?= $(sort $(wildcard rtl/*.v))
RESET_TOP_NETLIST ?= build/pea_top$(GRADE_SUFFIX)/synth.v
RESET_BLOCK_NETLIST ?= build/pea_cluster$(GRADE_SUFFIX)/synth.v

reset_x_run = $(call CHECK_SIM,$(1)/files.f,reset_x_tb) > $(1)/sim.log 2>&1; \
  status=$$?; grep -E '^(pass|FAIL|FATAL|reset)' $(1)/sim.log; grep -q '^reset: all' $(1)/sim.log && exit $$status

reset-x-rtl:
	mkdir -p $(CHECKS_DIR)/reset_x_rtl
	python3 checks/cell_models.py --out $(CHECKS_DIR)/reset_x_rtl --models $(CELL_MODELS)
	{ cat $(CHECKS_DIR)/reset_x_rtl/cells.f; printf '%s\n' +incdir+rtl $(SIM_MACROS) $(RESET_RTL_FILES) checks/reset_x_tb.sv; } \
	  > $(CHECKS_DIR)/reset_x_rtl/files.f
	$(call reset_x_run,$(CHECKS_DIR)/reset_x_rtl)

# The netlists are copied first, since synthesis may rewrite them meanwhile
reset-x-netlist:
	mkdir -p $(CHECKS_DIR)/reset_x_netlist
	cp $(RESET_TOP_NETLIST) $(CHECKS_DIR)/reset_x_netlist/top.v
	cp $(RESET_BLOCK_NETLIST) $(CHECKS_DIR)/reset_x_netlist/block.v
	python3 checks/cell_models.py --out $(CHECKS_DIR)/reset_x_netlist --models $(CELL_MODELS) --macro-models $(SIM_MACROS) \
	  --netlist $(CHECKS_DIR)/reset_x_netlist/top.v --netlist $(CHECKS_DIR)/reset_x_netlist/block.v
	{ cat $(CHECKS_DIR)/reset_x_netlist/cells.f; printf '%s\n' $(SIM_MACROS) $(CHECKS_DIR)/reset_x_netlist/block.v \
	  $(CHECKS_DIR)/reset_x_netlist/top.v checks/reset_x_tb.sv; } > $(CHECKS_DIR)/reset_x_netlist/files.f
	$(call reset_x_run,$(CHECKS_DIR)/reset_x_netlist)

# SLVT share of each level's layout. The share of the whole array lies
# between those of the two levels, so it is within the limit when both are.
SLVT_LAYOUT_pea_cluster ?= build/pea_cluster$(GRADE_SUFFIX)/final.def
SLVT_LAYOUT_pea_top ?= build/pea_top$(GRADE_SUFFIX)/final.def

$(addprefix slvt-share-,$(CHECK_LEVELS)): slvt-share-%:
	python3 checks/slvt_share.py --max-pct $(SLVT_MAX_PCT) $(SLVT_LAYOUT_$*)

# Static IR drop of the cluster and the top added up, from the sign-off reports
IR_REPORT_DIR ?= build/signoff$(GRADE_SUFFIX)

ir-sum:
	python3 checks/ir_sum.py --folder $(IR_REPORT_DIR) --max-pct $(IR_SUM_MAX_PCT) $(CHECK_LEVELS)

# Floorplan and chain rules of each level, through their own targets. Their
# databases are taken as they are (-o), so that no layout stage is redone
# here, and their logs go to build/checks. The DEF is named on the command
# line, because the level that calls exports its own.
floorplan-pea_cluster: floorplan-%:
	mkdir -p $(CHECKS_DIR)/logs/floorplan_$*
	$(MAKE) --no-print-directory check BLOCK=$* CHECK_DEF=build/$*$(GRADE_SUFFIX)/place.def \
	  LOG_DIR=$(CHECKS_DIR)/logs/floorplan_$* -o build/$*$(GRADE_SUFFIX)/place.odb \
	  || { grep -m1 -E '^(\[ERROR|Error)' $(CHECKS_DIR)/logs/floorplan_$*/check.log; exit 1; }

chains-pea_cluster: chains-%:
	mkdir -p $(CHECKS_DIR)/logs/chains_$*
	$(MAKE) --no-print-directory check-chains BLOCK=$* CHAINS_STAGE=$(SCAN_STAGE) CHAINS_DEF=build/$*$(GRADE_SUFFIX)/$(SCAN_STAGE).def \
	  LOG_DIR=$(CHECKS_DIR)/logs/chains_$* -o build/$*$(GRADE_SUFFIX)/$(SCAN_STAGE).odb \
	  || { grep -m1 -E '^(\[ERROR|Error)' $(CHECKS_DIR)/logs/chains_$*/check_chains.log; exit 1; }

# Synchronizer outputs reach only handshake ports and plain delay stages
TOP_RTL_FILES ?= $(sort $(wildcard rtl/*.v))

reset-fanout:
	python3 checks/reset_fanout.py --top pea_top --blackbox pea_cluster \
	  --work $(CHECKS_DIR)/reset_fanout $(TOP_RTL_FILES)

# Every check in turn, one line each, with the full output in build/checks/logs
# The floorplan and chain rules are the cluster's (utilization, memory
# keep-outs and pin strips, west-to-east chains); the top's chains are
# checked by its scan shift simulation.
CHECKS := $(addprefix scan-shift-,$(CHECK_LEVELS)) reset-x-rtl reset-x-netlist reset-fanout \
  $(addprefix slvt-share-,$(CHECK_LEVELS)) ir-sum floorplan-pea_cluster chains-pea_cluster

checks:
	@mkdir -p $(CHECKS_DIR)/logs
	@failed=0; \
	for check in $(CHECKS); do \
	  log=$(CHECKS_DIR)/logs/$$check.log; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1; then \
	    echo "pass $$check: $$(grep -E '^(pass |scan shift|reset: |reset fan-out: |check_)' $$log | tail -1 | sed 's/^pass //')"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$check: $$(grep -m1 -E '^FAIL|^FATAL|^Error|^\[ERROR|error:' $$log || tail -n 1 $$log) ($$log)"; \
	  fi; \
	done; \
	echo "checks: $$failed of $(words $(CHECKS)) failed"; \
	test $$failed -eq 0

.PHONY: checks reset-x-rtl reset-x-netlist reset-fanout ir-sum $(addprefix scan-shift-,$(CHECK_LEVELS)) \
  $(addprefix slvt-share-,$(CHECK_LEVELS)) floorplan-pea_cluster chains-pea_cluster
