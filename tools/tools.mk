# Tool set-up

# Programs
SYNTHESIS_EXE   ?= gatesyn
LAYOUT_EXE      ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck

# Synthesis: the script reads SYNTH_* from the environment
SYNTH_RUN = $(SYNTHESIS_EXE) $(CURDIR)/tools/synth.tcl

# Summary lines of a synthesis log: the closing notes and the result figures
SYNTH_SUMMARY = grep -E "FLOW-04|^cells|^area|^worst"

# Layout: the stock flow runs the layout program in OpenROAD's place
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_EXE) \
  BANK_REPAIR_SETTINGS_TCL=$(CURDIR)/tools/bank_repair_settings.tcl

# Settings of the layout program for each level's timing ECO
BANK_ECO_SETTINGS_TCL = $(CURDIR)/tools/bank_eco_settings.tcl
TOP_ECO_SETTINGS_TCL = $(CURDIR)/tools/top_eco_settings.tcl

# Settings of the layout program for the top's repairs and crossing wires,
# sourced by the flow's hooks where given
TOP_LAYOUT_FLOW_VARS = $(LAYOUT_FLOW_VARS) \
  TOP_REPAIR_SETTINGS_TCL=$(CURDIR)/tools/top_repair_settings.tcl \
  TOP_CROSSING_LAYERS_TCL=$(CURDIR)/tools/top_crossing_layers.tcl \
  TOP_TRUNK_LAYERS_TCL=$(CURDIR)/tools/top_trunk_layers.tcl

# Equivalence of a layout netlist with its RTL:
# $(call EQUIV_NETLIST,top,netlist,work,hints,removed ports,constants,libs,sources)
EQUIV_NETLIST = THREADS=$(THREADS) SYNTHESIS_EXE=$(SYNTHESIS_EXE) EQUIVALENCE_EXE=$(EQUIVALENCE_EXE) \
  $(CURDIR)/tools/eqcheck_netlist.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" $(8)

# Figures of a synthesis run on one line: cells, area, worst slack, the worst
# listed path into endpoints that match a pattern ("-" where none is listed)
# and the slack of the last listed path, below which no other lies:
# $(call SYNTH_FIGURES,reports folder,endpoint pattern)
SYNTH_FIGURES = awk -v pattern='$(2)' \
  'FNR == NR && $$1 == "cells" { cells = $$2 } \
   FNR == NR && $$1 == "area" { area = $$2 } \
   FNR == NR && $$1 == "worst" && $$2 == "slack" { worst = $$3 } \
   FNR != NR && $$1 == "Endpoint" { last = $$4; if (ends == "" && pattern != "" && $$2 ~ pattern) ends = $$4 } \
   END { print cells, area, worst, (ends == "" ? "-" : ends), last }' $(1)/results.rpt $(1)/paths.rpt

# Clock tree options of the layout program: the skew bound keeps the tree
# from spending skew on setup, which the port budgets would not allow, and
# the slew aim (ps at the slow corner) keeps the branches behind clock
# gates within sign-off's 60 ps at the typical one
LAYOUT_CTS_ARGS = CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 45"

# The top builds its tree in its own hook, so that the new cells join the
# regions before legalizing, and the flow's step keeps that tree. The
# tree spans the whole strip, where a bound of 20 ps made the tree builder
# hold back most of its skew for legalizing and routing.
TOP_LAYOUT_CTS_ARGS = CTS_ARGS="-keep_tree" TOP_TREE_ARGS="-max_skew 50 -max_slew 45"

# Spare-cell mapping: the script reads SPARE_* from the environment. The
# summary of its log is the cell count, then each cell type with its count.
SPARE_MAP = $(SYNTHESIS_EXE) $(CURDIR)/tools/spare_map.tcl
SPARE_SUMMARY = awk '$$3 == "cells" { total = $$1 } NF == 3 && $$3 ~ /_ASAP7_/ { list = list " " $$3 " x" $$1 } \
  END { print total list }'

# A script of OpenROAD commands in the layout program, outside the stock
# flow: $(LAYOUT_RUN) script.tcl
LAYOUT_RUN = $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit
