# synthesis gatesyn, place and route laypnr, simulation poppy, equivalence eqcheck

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

TOOLS_DIR = tools
PNR_HOOKS = $(abspath $(TOOLS_DIR)/hooks)

# gatesyn drops or joins registers unless told to keep them, and its own
# netlist reader wants signoff's helper folder beside the constraints
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
run_synth = $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT)

# laypnr reads OpenROAD's Tcl and stops at the end of the script
run_pnr = $(PNR) -exit -no_init $(1)

# equivalence of the last netlist with the RTL: gatesyn writes the reference
# with the scan outputs taken off, and eqcheck reads the job from inside a
# real folder (no symbolic link) with its inputs one folder below
EQUIV_JOB = $(TOOLS_DIR)/eqcheck.yaml
quote_list = $(subst $(eval) ,$(comma) ,$(foreach f,$(1),'$(f)'))
comma = ,
run_reference = $(SYNTH) ref --top $(TOP) $(foreach f,$(1),--lib $(f)) -o $(2) --findings $(2).findings \
  --remove-port scan_out -I $(RTL_INCLUDE) --threads $(THREADS) $(RTL_FILES)
write_equiv_job = sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(call quote_list,$(1))|" \
  -e 's|@TAP_CELL@|$(TAP_CELL)|' -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(2)
run_equiv = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.txt 2>&1; \
  status=$$?; tail -3 run.txt; exit $$status

# the four tools must be on the path before anything runs
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
