ifndef run_four_state
include tools/checks.mk
endif

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

UNIT_DIR = $(BUILD_DIR)/unit
UNIT_BENCHES = ccc_lane_tb ccc_lane_32_tb ccc_lane_64_tb ccc_lane_spill_tb ccc_lane_fill_tb ccc_alloc_tb ccc_alloc_stacks_tb \
  ccc_top_memport_tb ccc_top_regs_tb ccc_top_power_tb

# sources of each bench, the top's bench with the top's own file list
top_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ccc_top.json)
unit_sources_ccc_lane_tb = -f tb/unit/ccc_lane.f
unit_sources_ccc_lane_32_tb = -f tb/unit/ccc_lane.f tb/unit/ccc_lane_widths_tb.sv +test=rate
unit_sources_ccc_lane_64_tb = -f tb/unit/ccc_lane.f tb/unit/ccc_lane_widths_tb.sv +test=rate
unit_sources_ccc_lane_spill_tb = -f tb/unit/ccc_datapath.f tb/unit/ccc_lane_spill_tb.sv
unit_sources_ccc_lane_fill_tb = -f tb/unit/ccc_datapath.f tb/unit/ccc_lane_fill_tb.sv
unit_sources_ccc_alloc_tb = -f tb/unit/ccc_alloc_tb.f
unit_sources_ccc_alloc_stacks_tb = -f tb/unit/ccc_alloc_stacks_tb.f
unit_sources_ccc_top_memport_tb = -f tb/unit/ccc_top_memport_tb.f
unit_sources_ccc_top_regs_tb = -f tb/unit/ccc_top_regs_tb.f
unit_sources_ccc_top_power_tb = -Irtl/common $(top_design_files) $(wildcard tb/macros/*.sv) tb/unit/ICGx2_ASAP7_75t_R.sv \
  tb/unit/ccc_top_power_tb.sv

run_unit = printf '%s\n' $(unit_sources_$(1)) > $(UNIT_DIR)/$(1).f; \
  $(call run_four_state,$(1),$(UNIT_DIR)/$(1).f,,) > $(UNIT_DIR)/$(1).log 2>&1

# every bench runs, and the target then fails on any bench that failed,
# unless its only errors are rates that signoff/pending lists with their bounds
.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
unit:
	@mkdir -p $(UNIT_DIR)
	@failed=; \
	$(foreach bench,$(UNIT_BENCHES),if $(call run_unit,$(bench)); then echo "$(bench): pass"; \
	  else echo "$(bench): FAIL, log in $(UNIT_DIR)/$(bench).log"; failed="$$failed $(bench)"; fi;) \
	python3 tests/unit_gate.py signoff/pending $(UNIT_DIR) --failed "$$failed" $(UNIT_BENCHES)

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_DIR)
	@$(call run_unit,$*); status=$$?; tail -n 3 $(UNIT_DIR)/$*.log; exit $$status
