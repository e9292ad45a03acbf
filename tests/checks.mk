include tools/checks.mk

CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_LEVELS = ccc_lane ccc_alloc ccc_top

# kit cell models, one copy for each threshold, whose cells differ only in name
MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(wildcard $(MODEL_DIR)/asap7sc7p5t_*.v) $(wildcard $(MODEL_DIR)/empty.v)
CELL_VTS = R L SL
CELL_DIR = $(CHECKS_DIR)/cells
CELL_MODELS = $(foreach vt,$(CELL_VTS),$(foreach f,$(KIT_MODELS),$(CELL_DIR)/$(basename $(notdir $(f)))_$(vt).v))
MACRO_MODELS = $(wildcard tb/macros/*.sv)

$(CELL_DIR)/models.key: $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@for vt in $(CELL_VTS); do \
	  for model in $(KIT_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@touch $@

design_files = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json

# four-state reset check of the RTL, each level with its own bench

XCHECK_DIR = $(CHECKS_DIR)/xcheck
xcheck_ccc_lane = tests/xcheck/ccc_xcheck_monitor.sv tests/xcheck/ccc_xcheck_lane_bind.sv \
  tests/xcheck/ccc_xcheck_lane_tb.sv
xcheck_ccc_alloc = tests/xcheck/ccc_xcheck_monitor.sv tests/xcheck/ccc_xcheck_alloc_bind.sv \
  tests/xcheck/ccc_xcheck_alloc_tb.sv
xcheck_ccc_top = tests/xcheck/ccc_xcheck_monitor.sv tests/xcheck/ccc_xcheck_reset_monitor.sv tests/xcheck/ccc_xcheck_memory.sv \
  tests/xcheck/ccc_xcheck_top_bind.sv tests/xcheck/ccc_xcheck_lane_bind.sv tests/xcheck/ccc_xcheck_alloc_bind.sv \
  tests/xcheck/ccc_xcheck_top_tb.sv

# the top runs a second time with the reset unit's delay line and divider stopped at power-up.
# Unknown registers hide that state, because an unknown clock enable still gives the lite domain edges.
XCHECK_RUNS = $(CHECK_LEVELS) ccc_top_stopped
xcheck_level_ccc_top_stopped = ccc_top
xcheck_words_ccc_top_stopped = +stopped_divider
xcheck_level = $(or $(xcheck_level_$(1)),$(1))

.PHONY: xcheck $(addprefix xcheck-,$(XCHECK_RUNS))
xcheck: $(addprefix xcheck-,$(XCHECK_RUNS))

$(addprefix xcheck-,$(XCHECK_RUNS)): xcheck-%: $(CELL_DIR)/models.key | $(BUILD_DIR)/
	@mkdir -p $(XCHECK_DIR)/$*
	@$(call design_files,$(call xcheck_level,$*)) > $(XCHECK_DIR)/$*/sources.f
	@printf '%s\n' $(xcheck_$(call xcheck_level,$*)) $(xcheck_words_$*) >> $(XCHECK_DIR)/$*/sources.f
	@$(call run_four_state,ccc_xcheck_$(patsubst ccc_%,%,$(call xcheck_level,$*))_tb,$(XCHECK_DIR)/$*/sources.f,$(CELL_MODELS) $(MACRO_MODELS),$(RTL_DIR)/common) \
	  > $(XCHECK_DIR)/$*/run.log 2>&1; status=$$?; \
	  grep -E '^(xcheck|traffic)' $(XCHECK_DIR)/$*/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^xcheck ' $(XCHECK_DIR)/$*/run.log; then \
	    grep -v '^ *Time:' $(XCHECK_DIR)/$*/run.log | grep -v '^xcheck\|^traffic' | head -20; \
	    echo "xcheck $*: failed, log in $(XCHECK_DIR)/$*/run.log"; exit 1; \
	  fi

# scan shift through every chain of the placed netlist; the top links the partitions' own netlists

SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_STAGE ?= 9_detail
scan_netlist = $(BUILD_DIR)/$(1)/layout/$(SCAN_STAGE).v
scan_report = $(BUILD_DIR)/$(1)/plan/chains.json
scan_partitions_ccc_top = ccc_lane ccc_alloc

.PHONY: scan-sim $(addprefix scan-sim-,$(CHECK_LEVELS))
scan-sim: $(addprefix scan-sim-,$(CHECK_LEVELS))

scan-sim-ccc_lane: place-ccc_lane
scan-sim-ccc_alloc: place-ccc_alloc
scan-sim-ccc_top: place-ccc_top place-ccc_lane place-ccc_alloc

$(addprefix scan-sim-,$(CHECK_LEVELS)): scan-sim-%: $(CELL_DIR)/models.key
	@mkdir -p $(SCAN_DIR)/$*
	@python3 tests/scan/scan_chains.py $* $(call scan_netlist,$*) $(call scan_report,$*) $(SCAN_DIR)/$* \
	  --models $(CELL_MODELS) $(MACRO_MODELS) \
	  $(foreach p,$(scan_partitions_$*),--partition $(p) $(call scan_netlist,$(p)) $(call scan_report,$(p))) \
	  > $(SCAN_DIR)/$*/chains.txt; traced=$$?; \
	  printf '%s\n' $(SCAN_DIR)/$*/ccc_scan_chains_pkg.sv $(SCAN_DIR)/$*/ccc_scan_dut.sv tests/scan/ccc_scan_tb.sv \
	    $(call scan_netlist,$*) $(foreach p,$(scan_partitions_$*),$(call scan_netlist,$(p))) > $(SCAN_DIR)/$*/sources.f; \
	  $(call run_four_state,ccc_scan_tb,$(SCAN_DIR)/$*/sources.f,$(CELL_MODELS) $(MACRO_MODELS),) \
	    > $(SCAN_DIR)/$*/shift.log 2>&1; shifted=$$?; \
	  grep -v 'as reported$$' $(SCAN_DIR)/$*/chains.txt; \
	  grep -E 'ERROR|^scan shift' $(SCAN_DIR)/$*/shift.log; \
	  if [ $$traced -ne 0 ] || [ $$shifted -ne 0 ] || ! grep -q '^scan shift: .* 0 faults' $(SCAN_DIR)/$*/shift.log; then \
	    echo "scan-sim $*: failed, logs in $(SCAN_DIR)/$*"; exit 1; \
	  fi
