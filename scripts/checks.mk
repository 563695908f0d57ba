# The project's own checks

CHECKS_BUILD       ?= $(abspath $(BUILD))/checks
CHECKS_BANK_RESULT ?= $(abspath $(BUILD))/bank/results/asap7/l2c_bank/eco
CHECKS_TOP_RESULT  ?= $(abspath $(BUILD))/top/results/asap7/l2c_port/eco
CHECKS_SIGNOFF     ?= $(abspath $(BUILD))/signoff

# A check that runs past this ends as a failure
CHECKS_TIME_LIMIT  ?= timeout 3600

.PHONY: own-checks test-own-checks \
  scan-shift-bank scan-shift-top test-scan-shift \
  xcheck-bank xcheck-top test-xcheck \
  flat-timing flat-timing-bank test-flat-timing \
  shift-hold-bank shift-hold-top test-shift-hold \
  check-slvt test-check-slvt check-channels test-check-channels check-ir-split test-check-ir-split \
  check-spares test-check-spares scan-shift-respin-top xcheck-respin-top flat-timing-respin shift-hold-respin-top

# Every check runs, and the target fails if any of them failed
OWN_CHECKS = scan-shift-bank scan-shift-top xcheck-bank xcheck-top flat-timing shift-hold-bank shift-hold-top \
  check-slvt check-channels check-ir-split check-spares \
  scan-shift-respin-top xcheck-respin-top flat-timing-respin shift-hold-respin-top
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; echo "own checks PASS"

test-own-checks: test-scan-shift test-xcheck test-flat-timing test-shift-hold test-check-slvt test-check-channels test-check-ir-split \
  test-check-spares

# Scan shift through every chain of each level's final netlist
SCAN_BANK_NETLIST ?= $(CHECKS_BANK_RESULT)/6_final.v
SCAN_TOP_NETLIST  ?= $(CHECKS_TOP_RESULT)/6_final.v
SCAN_SHIFT = $(CHECKS_TIME_LIMIT) env NETLIST_SIM="$(NETLIST_SIM)" FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh

scan-shift-bank:
	$(SCAN_SHIFT) l2c_bank $(CHECKS_BUILD)/scan_bank $(SCAN_BANK_NETLIST)

scan-shift-top:
	$(SCAN_SHIFT) l2c_port $(CHECKS_BUILD)/scan_top $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)

# The shift must fail on a chain whose second flop has its scan enable tied low
test-scan-shift:
	mkdir -p $(CHECKS_BUILD)
	! $(SCAN_SHIFT) scan_case $(CHECKS_BUILD)/scan_case tests/cases/scan_shift_enable_tied.v > $(CHECKS_BUILD)/scan_case.log 2>&1
	grep "FAIL chain 3," $(CHECKS_BUILD)/scan_case.log

# Control outputs after reset, on the synthesized and the final netlists
XCHECK_BANK_SYNTH ?= $(abspath $(BUILD))/bank/synth/l2c_bank.v
XCHECK_TOP_SYNTH  ?= $(abspath $(BUILD))/top/synth/l2c_port.v
XCHECK = $(CHECKS_TIME_LIMIT) env NETLIST_SIM="$(NETLIST_SIM)" FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh

xcheck-bank:
	@status=0; \
	$(XCHECK) l2c_bank $(CHECKS_BUILD)/xcheck_bank_synth $(XCHECK_BANK_SYNTH) || status=1; \
	$(XCHECK) l2c_bank $(CHECKS_BUILD)/xcheck_bank_final $(SCAN_BANK_NETLIST) || status=1; \
	exit $$status

xcheck-top:
	@status=0; \
	$(XCHECK) l2c_port $(CHECKS_BUILD)/xcheck_top_synth $(XCHECK_TOP_SYNTH) $(XCHECK_BANK_SYNTH) || status=1; \
	$(XCHECK) l2c_port $(CHECKS_BUILD)/xcheck_top_final $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) || status=1; \
	exit $$status

# The check must fail on a valid flop that reset never reaches
test-xcheck:
	mkdir -p $(CHECKS_BUILD)
	! $(XCHECK) xcheck_case $(CHECKS_BUILD)/xcheck_case tests/cases/xcheck_valid_unreset.v > $(CHECKS_BUILD)/xcheck_case.log 2>&1
	grep "req_valid unknown" $(CHECKS_BUILD)/xcheck_case.log

# Final layout of a level: the sign-off run's netlist and parasitics where
# that run is not older than the flow's final stage, else the flow's own.
# In a path, PROCESS stands for the corner's process (SS, FF) and CORNER for
# its name (slow, fast).
# $(call LEVEL_NETLIST,design,flow results), $(call LEVEL_SPEF,design,flow results)
SIGNOFF_LAYOUT = $(shell [ -s $(CHECKS_SIGNOFF)/$(1)/parasitics/SS.spef ] && \
  [ ! $(2)/6_final.v -nt $(CHECKS_SIGNOFF)/$(1)/layout/final.v ] && echo yes)
LEVEL_NETLIST = $(if $(call SIGNOFF_LAYOUT,$(1),$(2)),$(CHECKS_SIGNOFF)/$(1)/layout/final.v,$(2)/6_final.v)
LEVEL_SPEF = $(if $(call SIGNOFF_LAYOUT,$(1),$(2)),$(CHECKS_SIGNOFF)/$(1)/parasitics/PROCESS.spef,$(2)/6_final.spef)

# Flat timing, each corner and mode in a session of its own
FLAT_BUILD       ?= $(CHECKS_BUILD)/flat
FLAT_CORNERS     ?= slow fast
FLAT_MODES       ?= func shift
FLAT_BANK_NETLIST ?= $(call LEVEL_NETLIST,l2c_bank,$(CHECKS_BANK_RESULT))
FLAT_BANK_SPEF   ?= $(call LEVEL_SPEF,l2c_bank,$(CHECKS_BANK_RESULT))
FLAT_TOP_NETLIST ?= $(call LEVEL_NETLIST,l2c_port,$(CHECKS_TOP_RESULT))
FLAT_TOP_SPEF    ?= $(call LEVEL_SPEF,l2c_port,$(CHECKS_TOP_RESULT))
FLAT_PARTITIONS  ?= $(foreach bank,0 1 2 3,u_bank$(bank) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF))

# $(call FLAT_RUN,tag,top,netlist,spef,partitions,sdc prefix)
FLAT_RUN = mkdir -p $(FLAT_BUILD); status=0; \
  for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
    log=$(FLAT_BUILD)/$(1)_$${corner}_$${mode}.log; \
    ( cd $(FLAT_BUILD) && FLAT_TOP=$(2) FLAT_NETLIST=$(3) FLAT_SPEF=$(strip $(4)) FLAT_PARTITIONS="$(strip $(5))" \
      FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=$(6).$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
      $(CHECKS_TIME_LIMIT) $(LAYOUT_RUN) $(CURDIR)/scripts/flat_timing.tcl ) > $$log 2>&1 || status=1; \
    grep -E "^flat_timing: (FAIL|$$corner $$mode setup)" $$log || { echo "flat_timing: FAIL $$corner $$mode, no result in $$log"; status=1; }; \
  done; done; \
  if [ $$status -eq 0 ]; then echo "flat_timing: PASS $(1)"; else echo "flat_timing: FAIL $(1)"; fi; exit $$status

flat-timing:
	@$(call FLAT_RUN,top,l2c_port,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PARTITIONS),$(CURDIR)/constraints/l2c_port)

# The partition alone, on its own constraints
FLAT_BANK_SDC ?= $(CURDIR)/constraints/l2c_bank
flat-timing-bank:
	@$(call FLAT_RUN,bank,l2c_bank,$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),,$(FLAT_BANK_SDC))

# The timing must fail on the bank clocked at twice its rate, and a missing
# netlist must fail too
test-flat-timing:
	mkdir -p $(CHECKS_BUILD)
	! $(MAKE) --no-print-directory flat-timing-bank FLAT_CORNERS=slow FLAT_MODES=half_period \
	  FLAT_BUILD=$(CHECKS_BUILD)/flat_case FLAT_BANK_SDC=$(CURDIR)/tests/cases/flat_timing > $(CHECKS_BUILD)/flat_case.log 2>&1
	grep "FAIL slow half_period has negative slack" $(CHECKS_BUILD)/flat_case.log
	! $(MAKE) --no-print-directory flat-timing FLAT_CORNERS=slow FLAT_MODES=func FLAT_BUILD=$(CHECKS_BUILD)/flat_case \
	  FLAT_TOP_NETLIST=$(CHECKS_BUILD)/no_such_netlist.v > $(CHECKS_BUILD)/flat_missing.log 2>&1
	grep "FAIL slow func: missing .*no_such_netlist.v" $(CHECKS_BUILD)/flat_missing.log

# Scan shift timing of each level's final layout with scan_en free, in
# OpenROAD's timer, which sign-off also uses. The top reads the partitions'
# timing views, so their own shift paths are checked at the bank level.
SHIFT_BUILD        ?= $(CHECKS_BUILD)/shift_hold
SHIFT_CORNERS      ?= slow fast
SHIFT_TIMER        ?= openroad -no_init -no_splash -threads $(THREADS) -exit
SHIFT_BANK_NETLIST ?= $(call LEVEL_NETLIST,l2c_bank,$(CHECKS_BANK_RESULT))
SHIFT_BANK_SPEF    ?= $(call LEVEL_SPEF,l2c_bank,$(CHECKS_BANK_RESULT))
SHIFT_TOP_NETLIST  ?= $(call LEVEL_NETLIST,l2c_port,$(CHECKS_TOP_RESULT))
SHIFT_TOP_SPEF     ?= $(call LEVEL_SPEF,l2c_port,$(CHECKS_TOP_RESULT))
SHIFT_BANK_VIEWS   ?= $(abspath $(BUILD))/bank/abstract/l2c_bank_CORNER.lib $(abspath $(BUILD))/bank/abstract/l2c_bank.lef
SHIFT_BANK_TOP     ?= l2c_bank
SHIFT_KEEP_SCAN_EN ?= 0

# $(call SHIFT_RUN,tag,top,netlist,spef,sdc,views)
SHIFT_RUN = mkdir -p $(SHIFT_BUILD); status=0; \
  for corner in $(SHIFT_CORNERS); do \
    log=$(SHIFT_BUILD)/$(1)_$$corner.log; \
    ( cd $(SHIFT_BUILD) && SHIFT_TOP=$(2) SHIFT_NETLIST=$(3) SHIFT_SPEF=$(strip $(4)) SHIFT_SDC=$(5) \
      SHIFT_VIEWS="$(strip $(6))" SHIFT_CORNER=$$corner SHIFT_TABLE=$(SHIFT_BUILD)/$(1)_$$corner.endpoints \
      SHIFT_KEEP_SCAN_EN=$(SHIFT_KEEP_SCAN_EN) \
      FLOW_HOME=$(FLOW_HOME) $(CHECKS_TIME_LIMIT) $(SHIFT_TIMER) $(CURDIR)/scripts/shift_hold.tcl ) > $$log 2>&1 || status=1; \
    grep -E "^shift_hold: ($$corner |FAIL|PASS)" $$log; \
    grep -q "^shift_hold: PASS $$corner$$" $$log || status=1; \
    grep -qE "^shift_hold: (PASS|FAIL) $$corner" $$log || echo "shift_hold: FAIL $$corner, no verdict in $$log"; \
  done; \
  if [ $$status -eq 0 ]; then echo "shift_hold: PASS $(1)"; else echo "shift_hold: FAIL $(1)"; fi; exit $$status

SHIFT_BANK_SDC ?= $(CURDIR)/constraints/l2c_bank.shift.sdc
shift-hold-bank:
	@$(call SHIFT_RUN,bank,$(SHIFT_BANK_TOP),$(SHIFT_BANK_NETLIST),$(SHIFT_BANK_SPEF),$(SHIFT_BANK_SDC),)

shift-hold-top:
	@$(call SHIFT_RUN,top,l2c_port,$(SHIFT_TOP_NETLIST),$(SHIFT_TOP_SPEF),$(CURDIR)/constraints/l2c_port.shift.sdc,$(SHIFT_BANK_VIEWS))

# The check must fail on two gated flops whose scan hop misses hold, on
# the same pair timed with scan_en held at 1, which leaves both without a
# clock, and on missing parasitics
SHIFT_CASE = $(MAKE) --no-print-directory shift-hold-bank SHIFT_CORNERS=fast SHIFT_BUILD=$(CHECKS_BUILD)/shift_case \
  SHIFT_BANK_TOP=shift_hold_case SHIFT_BANK_NETLIST=$(CURDIR)/tests/cases/shift_hold_gated_pair.v SHIFT_BANK_SPEF=$(CURDIR)/tests/cases/shift_hold_gated_pair.spef
test-shift-hold:
	mkdir -p $(CHECKS_BUILD)
	! $(SHIFT_CASE) > $(CHECKS_BUILD)/shift_case.log 2>&1
	grep "FAIL fast: .*scan hop hold slack negative" $(CHECKS_BUILD)/shift_case.log
	grep "^second/SI .* -" $(CHECKS_BUILD)/shift_case/bank_fast.endpoints
	! $(SHIFT_CASE) SHIFT_KEEP_SCAN_EN=1 SHIFT_BANK_SDC=$(CURDIR)/tests/cases/shift_hold_scan_en_held.sdc \
	  > $(CHECKS_BUILD)/shift_unclocked.log 2>&1
	grep "FAIL fast: 2 scan cells without a clock" $(CHECKS_BUILD)/shift_unclocked.log
	! $(SHIFT_CASE) SHIFT_BANK_SPEF=$(CHECKS_BUILD)/no_such_parasitics.spef > $(CHECKS_BUILD)/shift_missing.log 2>&1
	grep "FAIL fast: missing .*no_such_parasitics.spef" $(CHECKS_BUILD)/shift_missing.log

# Share of super-low threshold cells at each level
SLVT_BANK_DEF ?= $(CHECKS_BANK_RESULT)/6_final.def
SLVT_TOP_DEF  ?= $(CHECKS_TOP_RESULT)/6_final.def
check-slvt:
	@status=0; \
	tclsh scripts/check_slvt.tcl l2c_bank $(SLVT_BANK_DEF) || status=1; \
	tclsh scripts/check_slvt.tcl l2c_port $(SLVT_TOP_DEF) || status=1; \
	exit $$status

# The check must refuse a level where three cells in five are SLVT
test-check-slvt:
	mkdir -p $(CHECKS_BUILD)
	! tclsh scripts/check_slvt.tcl slvt_case tests/cases/slvt_heavy.def > $(CHECKS_BUILD)/slvt_case.log 2>&1
	grep "FAIL slvt_case SLVT 60.0%" $(CHECKS_BUILD)/slvt_case.log

# Partition utilization on the placed partition, where the floorplan is
# sized, and channels between the partitions at the top
CHANNELS_BANK_DEF ?= $(abspath $(BUILD))/bank/results/asap7/l2c_bank/base/3_place.def
CHANNELS_TOP_DEF  ?= $(CHECKS_TOP_RESULT)/6_final.def
check-channels:
	CHECK_BANK_DEF=$(CHANNELS_BANK_DEF) CHECK_TOP_DEF=$(CHANNELS_TOP_DEF) FLOW_HOME=$(FLOW_HOME) \
	  $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_channels.tcl \
	  | grep "^check_channels"; exit $${PIPESTATUS[0]}

# The check must refuse a spine of 14 um
test-check-channels:
	mkdir -p $(CHECKS_BUILD)
	! $(MAKE) --no-print-directory check-channels CHANNELS_TOP_DEF=$(CURDIR)/tests/cases/channels_wide_spine.def \
	  > $(CHECKS_BUILD)/channels_case.log 2>&1
	grep "FAIL  vertical channel between u_bank0 and u_bank2 14.00 um" $(CHECKS_BUILD)/channels_case.log

# Static IR drop of each level, the partition's from its sign-off run and the
# top's from its sign-off run or its own grid analysis
IR_BANK_DIR ?= $(CHECKS_SIGNOFF)/l2c_bank/ir
IR_TOP_DIR  ?= $(if $(wildcard $(CHECKS_SIGNOFF)/l2c_port/ir/VDD.voltage.csv),$(CHECKS_SIGNOFF)/l2c_port/ir,$(abspath $(BUILD))/top/ir)
check-ir-split:
	tclsh scripts/check_ir_split.tcl $(IR_BANK_DIR) $(IR_TOP_DIR)

# The check must refuse a partition that takes 0.5% on VDD
test-check-ir-split:
	mkdir -p $(CHECKS_BUILD)
	! $(MAKE) --no-print-directory check-ir-split IR_BANK_DIR=tests/cases/ir_split_partition_high/partition \
	  IR_TOP_DIR=tests/cases/ir_split_partition_high/top > $(CHECKS_BUILD)/ir_split_case.log 2>&1
	grep "FAIL  VDD partition drop 0.500%" $(CHECKS_BUILD)/ir_split_case.log

# Spare share and reach on each level's and revision's delivered layout, with
# the spares that a respin wired counted as design cells
SPARES_CHECK = FLOW_HOME=$(FLOW_HOME) $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_spares.tcl
SPARES_LEVELS = bank:$(CHECKS_BANK_RESULT): respin_bank:$(CHECKS_RESPIN_BANK_RESULT): \
  top:$(CHECKS_TOP_RESULT):$(abspath $(BUILD))/bank/abstract/l2c_bank.lef \
  respin_top:$(CHECKS_RESPIN_TOP_RESULT):$(abspath $(BUILD))/bank/abstract_respin/l2c_bank.lef
check-spares:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	for level in $(SPARES_LEVELS); do \
	  IFS=: read -r name result lef <<< "$$level"; \
	  echo "== spares $$name"; \
	  CHECK_DEF=$$result/6_final.def CHECK_BLOCK_LEFS=$$lef $(SPARES_CHECK) > $(CHECKS_BUILD)/spares_$$name.log 2>&1 \
	    || status=1; \
	  grep -E "^(Cells|pass  spare share|Farthest|FAIL|Spare check)" $(CHECKS_BUILD)/spares_$$name.log \
	    || { tail -n 3 $(CHECKS_BUILD)/spares_$$name.log; status=1; }; \
	done; exit $$status

# The check must refuse a group that never had an XOR2, and count the NAND2
# that a change has wired as used
test-check-spares:
	mkdir -p $(CHECKS_BUILD)
	! CHECK_DEF=$(CURDIR)/tests/cases/spares_used.def $(SPARES_CHECK) > $(CHECKS_BUILD)/spares_used_case.log 2>&1
	grep "^Used spare: spare_0_nand2_0" $(CHECKS_BUILD)/spares_used_case.log
	grep "^Note: group 0 has no NAND2 left after the change" $(CHECKS_BUILD)/spares_used_case.log
	grep "FAIL  group 0 holds every kind (missing XOR2)" $(CHECKS_BUILD)/spares_used_case.log

# The respin top over the respin partitions: the same checks on its final
# layout, with the new flop in its chain and every partition copy flat
CHECKS_RESPIN_BANK_RESULT ?= $(abspath $(BUILD))/bank/results/asap7/l2c_bank/respin
CHECKS_RESPIN_TOP_RESULT  ?= $(abspath $(BUILD))/top/results/asap7/l2c_port/respin
RESPIN_BANK_NETLIST ?= $(call LEVEL_NETLIST,l2c_bank_respin,$(CHECKS_RESPIN_BANK_RESULT))
RESPIN_BANK_SPEF    ?= $(call LEVEL_SPEF,l2c_bank_respin,$(CHECKS_RESPIN_BANK_RESULT))
RESPIN_TOP_NETLIST  ?= $(call LEVEL_NETLIST,l2c_port_respin,$(CHECKS_RESPIN_TOP_RESULT))
RESPIN_TOP_SPEF     ?= $(call LEVEL_SPEF,l2c_port_respin,$(CHECKS_RESPIN_TOP_RESULT))

scan-shift-respin-top:
	$(SCAN_SHIFT) l2c_port $(CHECKS_BUILD)/scan_respin_top $(RESPIN_TOP_NETLIST) $(RESPIN_BANK_NETLIST)

xcheck-respin-top:
	$(XCHECK) l2c_port $(CHECKS_BUILD)/xcheck_respin_top_final $(RESPIN_TOP_NETLIST) $(RESPIN_BANK_NETLIST)

flat-timing-respin:
	@$(call FLAT_RUN,respin_top,l2c_port,$(RESPIN_TOP_NETLIST),$(RESPIN_TOP_SPEF),$(foreach bank,0 1 2 3,u_bank$(bank) $(RESPIN_BANK_NETLIST) $(RESPIN_BANK_SPEF)),$(CURDIR)/constraints/l2c_port)

shift-hold-respin-top:
	@$(call SHIFT_RUN,respin_top,l2c_port,$(RESPIN_TOP_NETLIST),$(RESPIN_TOP_SPEF),$(CURDIR)/constraints/l2c_port.shift.sdc,$(abspath $(BUILD))/bank/abstract_respin/l2c_bank_CORNER.lib $(abspath $(BUILD))/bank/abstract_respin/l2c_bank.lef)
