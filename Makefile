BUILD_DIR ?= build
RTL_DIR ?= rtl
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR RTL_DIR THREADS FLOW_HOME

LEVELS = ccc_lane ccc_alloc ccc_top
level = $(MAKE) --no-print-directory -f flow/level.mk LEVEL=$(1)

.PHONY: all synth $(addprefix synth-,$(LEVELS))
all: synth

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: | $(BUILD_DIR)/
	+$(call level,$*) synth

# build/ is a link into /var/cache on the team's machines and absent elsewhere
$(BUILD_DIR)/:
	mkdir -p $$(readlink -f $(BUILD_DIR))

.PHONY: place $(addprefix place-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

$(addprefix place-,$(LEVELS)): place-%: | $(BUILD_DIR)/
	+$(call level,$*) place

.PHONY: $(addprefix cts-,$(LEVELS))
$(addprefix cts-,$(LEVELS)): cts-%: place-%
	+$(call level,$*) cts

.PHONY: route $(addprefix route-,$(LEVELS)) gds $(addprefix gds-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))

$(addprefix route-,$(LEVELS)): route-%: place-%
	+$(call level,$*) route

gds: $(addprefix gds-,$(LEVELS))

$(addprefix gds-,$(LEVELS)): gds-%: route-%
	+$(call level,$*) gds

# the top reads the partitions' abstracts from their routed databases;
# ABSTRACT_FROM=place gives early ones from placement and ABSTRACT_FROM=cts
# from the clock stage, for every partition or, as ABSTRACT_FROM_ccc_alloc=cts,
# for one
PARTITIONS = ccc_lane ccc_alloc
ABSTRACT_FROM ?= route
ABSTRACT_FROM_ccc_lane ?= $(ABSTRACT_FROM)
ABSTRACT_FROM_ccc_alloc ?= $(ABSTRACT_FROM)
export ABSTRACT_FROM

.PHONY: abstract $(addprefix abstract-,$(PARTITIONS))
abstract: $(addprefix abstract-,$(PARTITIONS))

.SECONDEXPANSION:
$(addprefix abstract-,$(PARTITIONS)): abstract-%: $$(ABSTRACT_FROM_$$*)-%
	+$(call level,$*) abstract ABSTRACT_FROM=$(ABSTRACT_FROM_$*)

# hand-off views of the partitions: GDS, netlist, SPEF, LEF and timing views
.PHONY: views $(addprefix views-,$(PARTITIONS))
views: $(addprefix views-,$(PARTITIONS))

$(addprefix views-,$(PARTITIONS)): views-%: gds-% abstract-%

synth-ccc_top: abstract-ccc_lane abstract-ccc_alloc
place-ccc_top: synth-ccc_top

# the top's GDS takes in the layouts of the partitions routed for it
gds-ccc_top: $(foreach block,$(PARTITIONS),$(if $(filter route,$(ABSTRACT_FROM_$(block))),gds-$(block)))

.PHONY: check $(addprefix check-,$(LEVELS))
check: $(addprefix check-,$(LEVELS))

$(addprefix check-,$(LEVELS)): check-%: place-%
	+$(call level,$*) check

.PHONY: routed-check $(addprefix routed-check-,$(LEVELS))
routed-check: $(addprefix routed-check-,$(LEVELS))

$(addprefix routed-check-,$(LEVELS)): routed-check-%: route-%
	+$(call level,$*) routed-check

.PHONY: equivalence $(addprefix equivalence-,$(LEVELS)) $(addprefix routed-equivalence-,$(LEVELS))
equivalence: $(addprefix equivalence-,$(LEVELS))

$(addprefix equivalence-,$(LEVELS)): equivalence-%: place-%
	+$(call level,$*) equivalence

$(addprefix routed-equivalence-,$(LEVELS)): routed-equivalence-%: route-%
	+$(call level,$*) equivalence EQUIV_STAGE=13_finish

.PHONY: $(addprefix routed-gate-,$(LEVELS))
$(addprefix routed-gate-,$(LEVELS)): routed-gate-%: route-%
	+$(call level,$*) routed-gate

# the routed top's tap report at both corners, held to the pending list
.PHONY: routed-taps-ccc_top
routed-taps-ccc_top: route-ccc_top
	+$(call level,ccc_top) routed-taps

.PHONY: picture $(addprefix picture-,$(LEVELS))
picture: $(addprefix picture-,$(LEVELS))

$(addprefix picture-,$(LEVELS)): picture-%: place-%
	+$(call level,$*) picture

.PHONY: $(addprefix routed-picture-,$(LEVELS))
$(addprefix routed-picture-,$(LEVELS)): routed-picture-%: route-%
	+$(call level,$*) routed-picture

# flat timing of the whole design from each level's routed netlist and
# parasitics; for development, FLAT_ESTIMATES="ccc_alloc ccc_top" takes those
# levels from their clock stage with wires estimated from placement
FLAT_ESTIMATES ?=

.PHONY: flat-timing $(addprefix estimate-,$(LEVELS))
flat-timing: $(addprefix estimate-,$(FLAT_ESTIMATES)) | $(BUILD_DIR)/
	+$(call level,ccc_top) flat-gate FLAT_ESTIMATES="$(FLAT_ESTIMATES)"

$(addprefix estimate-,$(LEVELS)): estimate-%: | $(BUILD_DIR)/
	+$(call level,$*) estimate

# the top's bumps as the feed points of its sign-off configuration, on the
# straps of its grid over its die (specification, Keep-outs, grid and scan)
.PHONY: bumps
bumps:
	+$(call level,ccc_top) bumps

# Sign-off from a clean checkout: every level to GDS, the sign-off command on
# each level in turn (the top's levels check reads the partitions' runs, and
# only one whole run goes at a time), then the project's own checks. A level
# that fails does not stop the rest; the target fails at the end if any did.
SIGNOFF_THREADS ?= 8
SIGNOFF_LOGS = $(BUILD_DIR)/signoff-logs
OWN_CHECKS = ci-pending check scan-sim xcheck unit \
  $(foreach level,$(LEVELS),routed-gate-$(level) routed-check-$(level) routed-equivalence-$(level)) \
  routed-taps-ccc_top flat-timing

.PHONY: signoff
signoff: | $(BUILD_DIR)/
	+$(MAKE) gds abstract
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) > $(SIGNOFF_LOGS)/$$level.txt 2>&1 || status=1; \
	  tail -1 $(SIGNOFF_LOGS)/$$level.txt; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) > $(SIGNOFF_LOGS)/own_checks.txt 2>&1 || { status=1; echo "own checks: failed, see $(SIGNOFF_LOGS)/own_checks.txt"; }; \
	exit $$status

include tests/checks.mk
include tests/unit.mk
include murphi/model.mk
include ci.mk
