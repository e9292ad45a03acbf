# the project's own simulation checks run in poppy, in four states from X and without the kit
# models' delays and timing checks. The RTL sets no time unit, so it takes that of the benches.

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

CHECK_THREADS ?= 4

# $(1) top, $(2) list of sources, $(3) library files whose modules are never tops, $(4) include folders
run_four_state = $(SIM) sim --top $(1) -f $(2) $(foreach f,$(3),-v $(f)) $(foreach d,$(4),+incdir+$(d)) \
  --timescale 1ps/1ps -nospecify --threads $(CHECK_THREADS)
