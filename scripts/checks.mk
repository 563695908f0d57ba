# The project's own checks

CHECKS_BUILD       ?= $(abspath $(BUILD))/checks
CHECKS_BANK_RESULT ?= $(abspath $(BUILD))/bank/results/asap7/l2c_bank/base
CHECKS_TOP_RESULT  ?= $(abspath $(BUILD))/top/results/asap7/l2c_port/base
CHECKS_SIGNOFF     ?= $(abspath $(BUILD))/signoff

.PHONY: own-checks test-own-checks \
  scan-shift-bank scan-shift-top test-scan-shift \
  xcheck-bank xcheck-top test-xcheck

# Every check runs, and the target fails if any of them failed
OWN_CHECKS = scan-shift-bank scan-shift-top xcheck-bank xcheck-top
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; echo "own checks PASS"

test-own-checks: test-scan-shift test-xcheck

# Scan shift through every chain of each level's final netlist
SCAN_BANK_NETLIST ?= $(CHECKS_BANK_RESULT)/6_final.v
SCAN_TOP_NETLIST  ?= $(CHECKS_TOP_RESULT)/6_final.v
SCAN_SHIFT = NETLIST_SIM="$(NETLIST_SIM)" FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh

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
XCHECK = NETLIST_SIM="$(NETLIST_SIM)" FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh

xcheck-bank:
	$(XCHECK) l2c_bank $(CHECKS_BUILD)/xcheck_bank_synth $(XCHECK_BANK_SYNTH)
	$(XCHECK) l2c_bank $(CHECKS_BUILD)/xcheck_bank_final $(SCAN_BANK_NETLIST)

xcheck-top:
	$(XCHECK) l2c_port $(CHECKS_BUILD)/xcheck_top_synth $(XCHECK_TOP_SYNTH) $(XCHECK_BANK_SYNTH)
	$(XCHECK) l2c_port $(CHECKS_BUILD)/xcheck_top_final $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)

# The check must fail on a valid flop that reset never reaches
test-xcheck:
	mkdir -p $(CHECKS_BUILD)
	! $(XCHECK) xcheck_case $(CHECKS_BUILD)/xcheck_case tests/cases/xcheck_valid_unreset.v > $(CHECKS_BUILD)/xcheck_case.log 2>&1
	grep "req_valid unknown" $(CHECKS_BUILD)/xcheck_case.log
