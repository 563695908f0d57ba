# Tool set-up

# Programs
SYNTHESIS_EXE   ?= gatesyn
LAYOUT_EXE      ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck

# Synthesis: the script reads SYNTH_* from the environment
SYNTH_RUN = $(SYNTHESIS_EXE) $(CURDIR)/tools/synth.tcl

# Reference for the equivalence check: $(call EQUIV_REFERENCE,top,output,removed ports,sources)
EQUIV_REFERENCE = $(SYNTHESIS_EXE) ref --top $(1) -o $(2) $(foreach p,$(3),--remove-port $(p)) $(4)

# Equivalence check of one job file, run in its own folder
EQUIV_RUN = $(EQUIVALENCE_EXE) --config

# Layout: the stock flow on the layout program, and a plain script run
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_EXE)
LAYOUT_RUN = $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence of a layout netlist: $(call EQUIV_NETLIST,top,netlist,work,hints,removed,constants,libs,sources)
EQUIV_NETLIST = THREADS=$(THREADS) $(CURDIR)/tools/eqcheck_netlist.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" $(8)
