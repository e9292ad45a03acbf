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

# eqcheck refuses symbolic links and inputs in its working folder
run_equiv = cd $(1) && $(EQUIV) --config $(2)
