# Simulator

SIMULATOR_EXE ?= poppy

# Compile and run one bench run on one thread: $(call SIM_RUN,file list,top,plusargs,log)
SIM_RUN = $(SIMULATOR_EXE) sim --threads 1 -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1

# Netlist run from X with the cell models' timing off, for the scan shift
# and X checks: $(NETLIST_SIM) file_list top log threads
NETLIST_SIM = $(CURDIR)/tools/sim_netlist.sh
export SIMULATOR_EXE
