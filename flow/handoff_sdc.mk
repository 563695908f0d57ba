# Hand-off constraints

# The mode SDCs take their port budgets from sign-off's at_mean_arrival,
# which an integrator's timer does not have. The hand-off copies name the
# register clock pin that it chose on the finished layout instead.
HANDOFF_SDC_MODES ?= func shift

# Each mode at each view corner in a session of its own, then one file a
# mode where every corner chose the same pin, else one a corner:
# $(call HANDOFF_SDC,flow make,cell,folder)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(BANK_VIEW_CORNERS), \
  $(1) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/block_sdc.tcl VIEW_CORNER=$(corner) VIEW_CELL=$(2) \
  SDC_MODE=$(mode) SDC_SOURCE=$(CURDIR)/constraints/$(2).$(mode).sdc SDC_DIR=$(3)/corners \
  RUN_LOG_NAME_STEM=7_sdc_$(mode)_$(corner) &&)) \
  python3 $(BANK_FLOW_DIR)/scripts/block_sdc_merge.py $(3) $(2) \
  --modes $(HANDOFF_SDC_MODES) --corners $(BANK_VIEW_CORNERS)

# Every hand-off SDC read in a fresh session, without the sign-off
# procedure, at each corner that it serves, against the layout's final
# netlist: $(call CHECK_HANDOFF_SDC,flow make,cell,folder)
CHECK_HANDOFF_SDC = failed=""; \
  for mode in $(HANDOFF_SDC_MODES); do for corner in $(BANK_VIEW_CORNERS); do \
    sdc=$(3)/$(2).$$mode.sdc; test -f $$sdc || sdc=$(3)/$(2).$${mode}_$$corner.sdc; \
    $(1) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/block_sdc_check.tcl CHECK_SDC=$$sdc CHECK_CORNER=$$corner \
      RUN_LOG_NAME_STEM=7_sdc_check_$${mode}_$$corner || failed="$$failed $${mode}_$$corner"; \
  done; done; \
  if [ -n "$$failed" ]; then echo "Hand-off SDC check: $(2) FAIL:$$failed"; exit 1; fi; \
  echo "Hand-off SDC check: $(2) passed"

.PHONY: sdc-views-bank sdc-views-top sdc-views-respin-bank sdc-views-respin-top check-handoff-sdc \
  check-handoff-sdc-bank check-handoff-sdc-top check-handoff-sdc-respin-bank check-handoff-sdc-respin-top test-handoff-sdc

sdc-views-bank:
	$(call HANDOFF_SDC,$(BANK_ECO_MAKE),l2c_bank,$(BANK_VIEWS)/sdc)

sdc-views-top:
	$(call HANDOFF_SDC,$(TOP_ECO_MAKE),l2c_port,$(TOP_VIEWS)/sdc)

sdc-views-respin-bank:
	$(call HANDOFF_SDC,$(BANK_RESPIN_MAKE),l2c_bank,$(BANK_RESPIN_VIEWS)/sdc)

sdc-views-respin-top:
	$(call HANDOFF_SDC,$(TOP_RESPIN_MAKE),l2c_port,$(TOP_RESPIN_VIEWS)/sdc)

check-handoff-sdc: check-handoff-sdc-bank check-handoff-sdc-top check-handoff-sdc-respin-bank check-handoff-sdc-respin-top

check-handoff-sdc-bank:
	@$(call CHECK_HANDOFF_SDC,$(BANK_ECO_MAKE),l2c_bank,$(BANK_VIEWS)/sdc)

check-handoff-sdc-top:
	@$(call CHECK_HANDOFF_SDC,$(TOP_ECO_MAKE),l2c_port,$(TOP_VIEWS)/sdc)

check-handoff-sdc-respin-bank:
	@$(call CHECK_HANDOFF_SDC,$(BANK_RESPIN_MAKE),l2c_bank,$(BANK_RESPIN_VIEWS)/sdc)

check-handoff-sdc-respin-top:
	@$(call CHECK_HANDOFF_SDC,$(TOP_RESPIN_MAKE),l2c_port,$(TOP_RESPIN_VIEWS)/sdc)

# The check must refuse the bank's functional SDC without its source line,
# where the call has no procedure, and with it, where the procedure is
# defined
HANDOFF_SDC_TEST ?= $(BANK_BUILD)/handoff_sdc_test
HANDOFF_SDC_CHECK_BANK = $(BANK_ECO_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/block_sdc_check.tcl CHECK_CORNER=slow
test-handoff-sdc:
	mkdir -p $(HANDOFF_SDC_TEST)
	grep -v "^source .*/sdc\.tcl" constraints/l2c_bank.func.sdc > $(HANDOFF_SDC_TEST)/l2c_bank.func.sdc
	! $(HANDOFF_SDC_CHECK_BANK) CHECK_SDC=$(HANDOFF_SDC_TEST)/l2c_bank.func.sdc \
	  RUN_LOG_NAME_STEM=7_sdc_check_unsourced > $(HANDOFF_SDC_TEST)/unsourced.log 2>&1
	grep -F 'invalid command name "at_mean_arrival"' $(HANDOFF_SDC_TEST)/unsourced.log
	grep -F "FAIL  0 ports constrained" $(HANDOFF_SDC_TEST)/unsourced.log
	! $(HANDOFF_SDC_CHECK_BANK) CHECK_SDC=$(CURDIR)/constraints/l2c_bank.func.sdc \
	  RUN_LOG_NAME_STEM=7_sdc_check_sourced > $(HANDOFF_SDC_TEST)/sourced.log 2>&1
	grep -F "FAIL  at_mean_arrival is not defined after read_sdc" $(HANDOFF_SDC_TEST)/sourced.log
