# The project's own checks

CHECKS_BUILD       ?= $(abspath $(BUILD))/checks
CHECKS_BANK_RESULT ?= $(abspath $(BUILD))/bank/results/asap7/l2c_bank/base
CHECKS_TOP_RESULT  ?= $(abspath $(BUILD))/top/results/asap7/l2c_port/base
CHECKS_SIGNOFF     ?= $(abspath $(BUILD))/signoff

.PHONY: own-checks test-own-checks \
  scan-shift-bank scan-shift-top test-scan-shift

own-checks: scan-shift-bank scan-shift-top

test-own-checks: test-scan-shift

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
