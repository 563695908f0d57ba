# Respin changes on copies of the RTL

ECO_BUILD ?= $(abspath $(BUILD))/eco
ECO_DIR   := $(CURDIR)/eco

# Copies and the patches that each one takes
ECO_COPIES := base bank_fill_no_merge port_atomic_alone respin
eco_patches_base :=
eco_patches_bank_fill_no_merge := bank_fill_no_merge.patch
eco_patches_port_atomic_alone := port_atomic_alone.patch port_atomic_alone_bench.patch
eco_patches_respin := $(eco_patches_bank_fill_no_merge) $(eco_patches_port_atomic_alone)

.PHONY: eco-rtl eco-bench eco-test eco-test-unpatched eco-synth eco-place eco-timing eco

eco: eco-rtl eco-test eco-test-unpatched eco-bench eco-regress eco-monitor test-eco-monitor eco-spares test-eco-spares \
  eco-synth eco-equivalence eco-place eco-place-top eco-timing test-eco-timing

eco-rtl: $(addprefix eco-rtl-,$(ECO_COPIES))

# Copy rtl/ and tb/, patch the copy and point a copy of the design description at it
eco-rtl-%:
	@echo "== copy $*: $(or $(eco_patches_$*),no patch)"
	rm -rf $(ECO_BUILD)/$*/rtl $(ECO_BUILD)/$*/tb
	mkdir -p $(ECO_BUILD)/$*
	cp -r rtl tb $(ECO_BUILD)/$*/
	for patch in $(eco_patches_$*); do patch -p1 -s -d $(ECO_BUILD)/$* < $(ECO_DIR)/$$patch || exit 1; done
	$(eco_edit_$*)
	python3 $(ECO_DIR)/design_copy.py $(BENCH_DESIGN) $(ECO_BUILD)/$* > $(ECO_BUILD)/$*/l2c_port.json
	python3 $(ECO_DIR)/design_copy.py designs/l2c_bank.json $(ECO_BUILD)/$* > $(ECO_BUILD)/$*/l2c_bank.json

# The project's testbench on each copy
eco-bench: $(addprefix eco-bench-,$(ECO_COPIES))

eco-bench-%: eco-rtl-%
	@echo "== bench on copy $*"
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_BUILD)/$*/l2c_port.json BENCH_DIR=$(ECO_BUILD)/$*/bench

# Directed checks: each passes on its patched copy and fails on the base
ECO_TEST_CELLS = $(BENCH_CELLS)
eco_test_files_bank_fill_no_merge = $(addprefix $(1)/rtl/,l2c_pkg.sv common/*.sv bank/*.sv)
eco_test_files_port_atomic_alone = $(addprefix $(1)/rtl/,l2c_pkg.sv common/*.sv bank/*.sv port/*.sv)
ECO_TESTS := bank_fill_no_merge port_atomic_alone

# More checks of a change, each on a copy of its own with the change's patches
ECO_CHECKS := $(ECO_TESTS) bank_fill_no_merge_write bank_fill_no_merge_victim bank_fill_no_merge_offset
eco_patches_bank_fill_no_merge_write = $(eco_patches_bank_fill_no_merge)
eco_test_files_bank_fill_no_merge_write = $(call eco_test_files_bank_fill_no_merge,$(1))
eco_patches_bank_fill_no_merge_victim = $(eco_patches_bank_fill_no_merge)
eco_test_files_bank_fill_no_merge_victim = $(call eco_test_files_bank_fill_no_merge,$(1))
eco_patches_bank_fill_no_merge_offset = $(eco_patches_bank_fill_no_merge)
eco_test_files_bank_fill_no_merge_offset = $(addprefix $(1)/rtl/,l2c_pkg.sv common/*.sv bank/*.sv port/*.sv)

eco-test: $(addprefix eco-test-,$(ECO_CHECKS))
eco-test-unpatched: $(addprefix eco-test-unpatched-,$(ECO_CHECKS))

# Run a check on a copy: $(call ECO_TEST_RUN,test,copy,log)
ECO_TEST_RUN = mkdir -p $(ECO_BUILD)/tests && \
  printf '%s\n' $(ECO_TEST_CELLS) $(wildcard $(call eco_test_files_$(1),$(ECO_BUILD)/$(2))) \
    $(wildcard models/*.sv) $(ECO_DIR)/tests/$(1)_test.sv > $(ECO_BUILD)/tests/$(1)-$(2).f && \
  $(call SIM_RUN,$(ECO_BUILD)/tests/$(1)-$(2).f,$(1)_test,,$(3))

eco-test-%: eco-rtl-%
	@echo "== directed check $* on its patched copy"
	@$(call ECO_TEST_RUN,$*,$*,$(ECO_BUILD)/tests/$*.log); status=$$?; \
	grep -E "^(check|CHECK)" $(ECO_BUILD)/tests/$*.log; \
	if [ $$status -eq 0 ] && grep -qx "CHECK PASS" $(ECO_BUILD)/tests/$*.log; then echo "eco-test $*: pass"; \
	else tail -n 5 $(ECO_BUILD)/tests/$*.log; echo "eco-test $*: FAIL, see $(ECO_BUILD)/tests/$*.log"; exit 1; fi

# The unpatched base must fail each check on the behaviour that the change adds
eco_unpatched_message_bank_fill_no_merge = CHECK FAIL: the entry took a merge after its fill started
eco_unpatched_message_port_atomic_alone = CHECK FAIL: an atomic joined a group while CTRL.ATOMIC_ALONE was set
eco_unpatched_message_bank_fill_no_merge_write = CHECK FAIL: a write folded into an entry after its fill started
eco_unpatched_message_bank_fill_no_merge_victim = CHECK FAIL: a read of a refilled line was performed while its victim's write-back was pending
eco_unpatched_message_bank_fill_no_merge_offset = CHECK FAIL: a write merged although it was accepted

eco-test-unpatched-%: eco-rtl-base
	@echo "== directed check $* on the unpatched copy, which must fail"
	@! ( $(call ECO_TEST_RUN,$*,base,$(ECO_BUILD)/tests/$*-unpatched.log) )
	@grep -m 1 "$(eco_unpatched_message_$*)" $(ECO_BUILD)/tests/$*-unpatched.log
	@echo "eco-test-unpatched $*: failed as it must"

# The wait of a head behind same-line streams, on the respin copy and on the base
eco_patches_port_atomic_alone_wait = $(eco_patches_port_atomic_alone)
eco_test_files_port_atomic_alone_wait = $(call eco_test_files_port_atomic_alone,$(1))

# Run the check on a copy and count a failure: $(call ECO_WAIT_RUN,copy,log)
ECO_WAIT_RUN = echo "== directed check port_atomic_alone_wait on copy $(1)"; \
  ( $(call ECO_TEST_RUN,port_atomic_alone_wait,$(1),$(2)) ); status=$$?; \
  grep -E "^(check|CHECK)" $(2); \
  if [ $$status -eq 0 ] && grep -qx "CHECK PASS" $(2); then echo "eco-test-wait $(1): pass"; \
  else tail -n 5 $(2); echo "eco-test-wait $(1): FAIL, see $(2)"; failed=$$((failed + 1)); fi

.PHONY: eco-test-wait
eco-test-wait: eco-rtl-port_atomic_alone_wait eco-rtl-base
	@failed=0; \
	$(call ECO_WAIT_RUN,port_atomic_alone_wait,$(ECO_BUILD)/tests/port_atomic_alone_wait.log); \
	$(call ECO_WAIT_RUN,base,$(ECO_BUILD)/tests/port_atomic_alone_wait-base.log); \
	[ $$failed -eq 0 ] || exit 1; \
	echo "eco-test-wait: the bound holds on both copies"

# Synthesis of each level, base and patched, with the project's script and settings
ECO_SYNTH = $(ECO_BUILD)/synth
eco_synth_top_bank = l2c_bank
eco_synth_sources_bank = $(1)/rtl/l2c_pkg.sv $(wildcard $(1)/rtl/common/*.sv) $(wildcard $(1)/rtl/bank/*.sv)
eco_synth_sdc_bank = $(BANK_FLOW_SDC)
eco_synth_margin_bank = $(BANK_SYNTH_MARGIN)
eco_synth_macro_libs_bank = $(BANK_MACRO_LIBS)
eco_synth_lefs_bank = $(BANK_SYNTH_LEFS)

# The top takes the bank as a macro, from the timing views and LEF that the
# bank's placement or abstract step writes, copied here so that a new bank
# run cannot change a comparison half way. Synthesis reads the slow view, and
# the top's layout flow reads every corner beside it. The placed top has
# ideal clocks, so the views from the bank's placement come first.
ECO_BANK_VIEW ?= $(firstword $(wildcard $(BUILD)/top/bank_abstract/l2c_bank_slow.lib \
  $(BUILD)/bank/abstract/l2c_bank_slow.lib $(BUILD)/top/abstract/l2c_bank_slow.lib))
ECO_VIEWS = $(ECO_BUILD)/views
eco_synth_top_port = l2c_port
eco_synth_sources_port = $(1)/rtl/l2c_pkg.sv $(wildcard $(1)/rtl/common/*.sv) $(wildcard $(1)/rtl/port/*.sv)
eco_synth_sdc_port = $(CURDIR)/constraints/l2c_port.flow.sdc
eco_synth_margin_port =
eco_synth_macro_libs_port = $(PLATFORM_LIBS)/fakeregfile_64x64.lib $(ECO_VIEWS)/l2c_bank_slow.lib
eco_synth_lefs_port = $(filter-out %/fakeram7_64x256.lef %/fakeregfile_128x64.lef,$(BANK_SYNTH_LEFS)) \
  $(ECO_VIEWS)/l2c_bank.lef

# Each changed module alone as well, so that a cell count rebuilds little
# beyond the change. Their ports meet few of the level's constraints, so only
# their counts are used.
eco_module_sources = $(1)/rtl/l2c_pkg.sv $(wildcard $(1)/rtl/common/*.sv)
eco_synth_top_table = l2c_bank_miss_table
eco_synth_sources_table = $(call eco_module_sources,$(1)) $(1)/rtl/bank/l2c_bank_miss_table.sv
eco_synth_sdc_table = $(BANK_FLOW_SDC)
eco_synth_top_ahb = l2c_port_ahb
eco_synth_sources_ahb = $(call eco_module_sources,$(1)) $(1)/rtl/port/l2c_port_ahb.sv
eco_synth_sdc_ahb = $(eco_synth_sdc_port)
eco_synth_top_coalescer = l2c_coalescer
eco_synth_sources_coalescer = $(call eco_module_sources,$(1)) $(1)/rtl/port/l2c_coalescer.sv
eco_synth_sdc_coalescer = $(eco_synth_sdc_port)

.PHONY: eco-views
eco-views:
	@test -n "$(ECO_BANK_VIEW)" || { echo "eco: no timing view of the bank; run the bank's abstract step first"; exit 1; }
	mkdir -p $(ECO_VIEWS)
	cp -p $(wildcard $(dir $(ECO_BANK_VIEW))l2c_bank_*.lib) $(dir $(ECO_BANK_VIEW))l2c_bank.lef $(ECO_VIEWS)/

ECO_SYNTH_RUNS := bank-base bank-bank_fill_no_merge port-base port-port_atomic_alone \
  table-base table-bank_fill_no_merge ahb-base ahb-port_atomic_alone coalescer-base coalescer-port_atomic_alone

# Netlists named LEVEL-COPY, two at a time
eco-synth: eco-rtl eco-views
	$(MAKE) --no-print-directory -j 2 $(addprefix eco-synth-,$(ECO_SYNTH_RUNS)) THREADS=4

eco-synth-%:
	$(MAKE) --no-print-directory eco-netlist ECO_LEVEL=$(word 1,$(subst -, ,$*)) ECO_COPY=$(word 2,$(subst -, ,$*))

ECO_RUN_DIR = $(ECO_SYNTH)/$(ECO_LEVEL)-$(ECO_COPY)

.PHONY: eco-netlist
eco-netlist:
	@echo "== synthesis of $(eco_synth_top_$(ECO_LEVEL)) from copy $(ECO_COPY)"
	rm -rf $(ECO_RUN_DIR)
	mkdir -p $(ECO_RUN_DIR)
	SYNTH_TOP=$(eco_synth_top_$(ECO_LEVEL)) SYNTH_SOURCES="$(call eco_synth_sources_$(ECO_LEVEL),$(ECO_BUILD)/$(ECO_COPY))" \
	SYNTH_SDC=$(eco_synth_sdc_$(ECO_LEVEL)) SYNTH_SDC_DIR=/opt/signoff SYNTH_NETLIST=$(ECO_RUN_DIR)/netlist.v \
	SYNTH_STAGES=$(ECO_RUN_DIR)/stages SYNTH_REPORTS=$(ECO_RUN_DIR)/reports \
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(BANK_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(eco_synth_macro_libs_$(ECO_LEVEL))" \
	SYNTH_DONT_USE="$(BANK_SYNTH_DONT_USE)" SYNTH_EXTRA_SDC="$(eco_synth_margin_$(ECO_LEVEL))" \
	SYNTH_LEFS="$(eco_synth_lefs_$(ECO_LEVEL))" \
	$(SYNTH_RUN) > $(ECO_RUN_DIR)/synth.log 2>&1 || (tail -30 $(ECO_RUN_DIR)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(ECO_RUN_DIR)/synth.log

# The bank's layout flow through detailed placement, on the base and the
# patched netlist, each in a work folder of its own
ECO_PLACE = $(ECO_BUILD)/place
ECO_PLACE_COPIES := base bank_fill_no_merge

eco-place: $(addprefix eco-place-,$(ECO_PLACE_COPIES))

eco-place-%:
	@test -f $(ECO_SYNTH)/bank-$*/netlist.v || { echo "eco: no netlist of copy $*; run make eco-synth first"; exit 1; }
	$(MAKE) --no-print-directory eco-layout BANK_BUILD=$(ECO_PLACE)/$* BANK_NETLIST=$(ECO_SYNTH)/bank-$*/netlist.v

.PHONY: eco-layout
eco-layout:
	@echo "== placement of $(BANK_NETLIST)"
	@case "$(BANK_BUILD)" in $(ECO_PLACE)/*) ;; *) echo "eco-layout works only below $(ECO_PLACE)"; exit 1 ;; esac
	rm -rf $(BANK_BUILD)
	mkdir -p $(BANK_RESULTS)
	cp -p $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp -p $(BANK_FLOW_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(BANK_MAKE) $(BANK_RESULTS)/2_floorplan.odb
	$(BANK_MAKE) $(BANK_RESULTS)/3_place.odb
	for stage in 3_3_place_gp 3_place; do \
	  $(BANK_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/stage_report.tcl \
	    REPORT_STAGE=$$stage REPORT_SOURCE_SDC=$(BANK_FLOW_SDC) RUN_LOG_NAME_STEM=$${stage}_eco_report || exit 1; \
	done
	$(BANK_MAKE) run RUN_SCRIPT=$(ECO_DIR)/eco_paths.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_place_eco_paths

# Timing of the patched netlists against the base. Synthesis times the
# miss-status table's registers with 150 ps of extra margin (the T3 margin
# file), so its T3 figure is what is left beyond that reserve. The placed
# figures time the loop against the clock alone, and the base must keep the
# reserve there.
ECO_T3_RESERVE_PS ?= 150
eco_loop_ends = $(if $(filter bank-%,$(1)),u_miss_table\.)

eco-timing:
	@echo "== synthesis: ideal clocks, wires by fan-out, before repair"
	@printf '%-28s %8s %10s %10s %14s\n' run cells area_um2 worst_ps t3_beyond_ps
	@$(foreach run,$(ECO_SYNTH_RUNS), \
	  test -f $(ECO_SYNTH)/$(run)/reports/paths.rpt || { echo "eco-timing: no synthesis of $(run), run make eco-synth"; exit 1; }; \
	  $(call SYNTH_FIGURES,$(ECO_SYNTH)/$(run)/reports,$(call eco_loop_ends,$(run))) \
	    | awk -v run=$(run) -v loop='$(call eco_loop_ends,$(run))' \
	      '{ t3 = loop == "" ? "-" : ($$4 == "-" ? "above " $$5 : $$4); printf "%-28s %8s %10s %10s %14s\n", run, $$1, $$2, $$3, t3 }';)
	@echo "== placed bank: 3_3_place_gp after global placement, 3_place after repair"
	@printf '%-20s %-14s %8s %10s %10s %8s\n' copy stage t3_ps worst_ps hold_ps cells
	@for copy in $(ECO_PLACE_COPIES); do for stage in 3_3_place_gp 3_place; do \
	  summary=$(ECO_PLACE)/$$copy/reports/asap7/l2c_bank/base/$${stage}_summary.txt; \
	  test -f $$summary || { echo "eco-timing: no $$stage report of copy $$copy, run make eco-place"; exit 1; }; \
	  sed -E 's/.*hold_ps=([-0-9.]+) loop_ps=([-0-9.]+) cells=([0-9]+).*worst_setup_ps=([-0-9.]+).*/\2 \4 \1 \3/' $$summary \
	    | xargs printf '%-20s %-14s %8s %10s %10s %8s\n' $$copy $$stage; \
	done; done
	@echo "== placed bank: worst paths out of the registers that the new term reads"
	@for copy in $(ECO_PLACE_COPIES); do \
	  log=$(ECO_PLACE)/$$copy/logs/asap7/l2c_bank/base/3_place_eco_paths.log; \
	  test -f $$log || { echo "eco-timing: no path report of copy $$copy, run make eco-place"; exit 1; }; \
	  grep "^From " $$log | sed "s/^/$$copy: /"; \
	done
	@base=$$(sed -E 's/.*loop_ps=([-0-9.]+).*/\1/' $(ECO_PLACE)/base/reports/asap7/l2c_bank/base/3_place_summary.txt); \
	patched=$$(sed -E 's/.*loop_ps=([-0-9.]+).*/\1/' $(ECO_PLACE)/bank_fill_no_merge/reports/asap7/l2c_bank/base/3_place_summary.txt); \
	echo "T3 at 3_place: base $$base ps, patched $$patched ps, reserve $(ECO_T3_RESERVE_PS) ps"; \
	if awk -v base=$$base -v patched=$$patched -v reserve=$(ECO_T3_RESERVE_PS) 'BEGIN { exit !(base >= reserve && patched >= 0) }'; then \
	  echo "eco-timing: the base keeps the reserve and the patched loop meets the clock"; \
	else echo "eco-timing: FAIL, the base keeps less than the reserve or the patched loop misses the clock"; exit 1; fi

# The reserve check must refuse a reserve that the base cannot keep
.PHONY: test-eco-timing
test-eco-timing:
	! $(MAKE) --no-print-directory eco-timing ECO_T3_RESERVE_PS=1000 > $(ECO_BUILD)/timing_fault.log 2>&1
	grep "eco-timing: FAIL" $(ECO_BUILD)/timing_fault.log

# Equivalence of each patched netlist with its patched RTL, scan_en held at
# 0. The chains are not stitched yet, so the scan outputs stay in and compare
# as the constants they are in the RTL.
ECO_EQUIV = $(ECO_BUILD)/equivalence
eco_equiv_libs_bank = $(BANK_SYNTH_LIBS) $(BANK_MACRO_LIBS)
eco_equiv_libs_port = $(BANK_SYNTH_LIBS) $(eco_synth_macro_libs_port)

.PHONY: eco-equivalence
eco-equivalence: eco-equivalence-bank-bank_fill_no_merge eco-equivalence-port-port_atomic_alone

eco-equivalence-%:
	$(call EQUIV_NETLIST,$(eco_synth_top_$(word 1,$(subst -, ,$*))),$(ECO_SYNTH)/$*/netlist.v,$(ECO_EQUIV)/$*,$(ECO_SYNTH)/$*/stages,,scan_en=0,$(eco_equiv_libs_$(word 1,$(subst -, ,$*))),$(call eco_synth_sources_$(word 1,$(subst -, ,$*)),$(ECO_BUILD)/$(word 2,$(subst -, ,$*))))

# More seeds of the bench's random runs on the copy with both patches
.PHONY: eco-regress
eco-regress: eco-rtl-respin
	mkdir -p $(ECO_BUILD)/respin/bench
	$(MAKE) --no-print-directory bench-regress BENCH_DESIGN=$(ECO_BUILD)/respin/l2c_port.json BENCH_DIR=$(ECO_BUILD)/respin/bench

# The top's layout flow through detailed placement, on the base and the
# patched netlist, with the bank as the same macro view
ECO_TOP_FLOW_DIR ?= $(CURDIR)/flow
ECO_TOP_COPIES := base port_atomic_alone
ECO_TOP_RESULTS = $(ECO_TOP_BUILD)/results/asap7/l2c_port/base
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_TOP_FLOW_DIR)/l2c_port/config.mk \
  WORK_HOME=$(ECO_TOP_BUILD) FLOW_HOME=$(FLOW_HOME) \
  TOP_SOURCES="$(ECO_TOP_SOURCES)" TOP_NETLIST=$(ECO_TOP_NETLIST) \
  TOP_FLOW_SDC=$(eco_synth_sdc_port) TOP_BANK_ABSTRACT=$(ECO_VIEWS) \
  NUM_CORES=$(THREADS) $(TOP_LAYOUT_FLOW_VARS) \
  -o $(ECO_TOP_RESULTS)/1_2_yosys.v -o $(ECO_TOP_RESULTS)/1_2_yosys.sdc

.PHONY: eco-place-top eco-top-layout eco-top-paths
eco-place-top: $(addprefix eco-place-top-,$(ECO_TOP_COPIES))

eco_top_copy_vars = ECO_TOP_BUILD=$(ECO_PLACE)/top-$(1) ECO_TOP_NETLIST=$(ECO_SYNTH)/port-$(1)/netlist.v \
  ECO_TOP_SOURCES="$(call eco_synth_sources_port,$(ECO_BUILD)/$(1))"

eco-place-top-%:
	@test -f $(ECO_SYNTH)/port-$*/netlist.v || { echo "eco: no top netlist of copy $*; run make eco-synth first"; exit 1; }
	$(MAKE) --no-print-directory eco-top-layout $(call eco_top_copy_vars,$*)

# Time the change's paths again on a placed top
eco-paths-top-%:
	@test -f $(ECO_PLACE)/top-$*/results/asap7/l2c_port/base/3_place.odb || { echo "eco: no placed top of copy $*; run make eco-place-top first"; exit 1; }
	$(MAKE) --no-print-directory eco-top-paths $(call eco_top_copy_vars,$*)

eco-top-layout:
	@echo "== placement of $(ECO_TOP_NETLIST)"
	@case "$(ECO_TOP_BUILD)" in $(ECO_PLACE)/*) ;; *) echo "eco-top-layout works only below $(ECO_PLACE)"; exit 1 ;; esac
	rm -rf $(ECO_TOP_BUILD)
	mkdir -p $(ECO_TOP_RESULTS)
	cp -p $(ECO_TOP_NETLIST) $(ECO_TOP_RESULTS)/1_2_yosys.v
	cp -p $(eco_synth_sdc_port) $(ECO_TOP_RESULTS)/1_2_yosys.sdc
	$(ECO_TOP_ORFS) $(ECO_TOP_RESULTS)/2_floorplan.odb
	$(ECO_TOP_ORFS) $(ECO_TOP_RESULTS)/3_place.odb
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_TOP_FLOW_DIR)/scripts/top_report.tcl TOP_STAGE=3_place RUN_LOG_NAME_STEM=3_place_eco_report
	$(MAKE) --no-print-directory eco-top-paths

eco-top-paths:
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_DIR)/eco_top_paths.tcl REPORT_STAGE=3_place \
	  ECO_WIRE_RC=$(ECO_TOP_FLOW_DIR)/scripts/top_wire_rc.tcl RUN_LOG_NAME_STEM=3_place_eco_paths

# Bench monitor on the copy with both patches. The partition's select leaves
# out the entry's active bit, so the monitor checks that no stale T2 match
# with a started fill meets a line match, and it counts the merges refused.
eco_patches_monitor := $(eco_patches_respin) tests/bank_fill_no_merge_monitor.patch
ECO_MONITOR = $(ECO_BUILD)/monitor

.PHONY: eco-monitor test-eco-monitor
eco-monitor: eco-rtl-monitor
	mkdir -p $(ECO_MONITOR)/bench
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_MONITOR)/l2c_port.json BENCH_DIR=$(ECO_MONITOR)/bench
	$(MAKE) --no-print-directory bench-regress BENCH_DESIGN=$(ECO_MONITOR)/l2c_port.json BENCH_DIR=$(ECO_MONITOR)/bench
	@logs=$$(ls $(ECO_MONITOR)/bench/*.log | grep -v regress.log); \
	refused=$$(cat $$logs | grep -c "monitor: merge refused"); \
	stale=$$(cat $$logs | grep -c "monitor: a stale"); \
	echo "eco-monitor: $$(echo $$logs | wc -w) runs, $$refused merges refused after a fill started, $$stale stale matches"; \
	[ $$stale -eq 0 ] && [ $$refused -gt 0 ]

# The monitor must catch a select that reads the entry's active bit the wrong way
eco_patches_monitor_fault := $(eco_patches_monitor)
eco_edit_monitor_fault = sed -i 's/pre_match & ~active & fill_started/pre_match \& active \& fill_started/' \
  $(ECO_BUILD)/monitor_fault/rtl/bank/l2c_bank_miss_table.sv

test-eco-monitor: eco-rtl-monitor_fault
	mkdir -p $(ECO_BUILD)/monitor_fault/bench
	-$(MAKE) --no-print-directory bench-merge BENCH_DESIGN=$(ECO_BUILD)/monitor_fault/l2c_port.json \
	  BENCH_DIR=$(ECO_BUILD)/monitor_fault/bench
	grep -m 1 "monitor: a stale" $(ECO_BUILD)/monitor_fault/bench/merge.log

# Each change's logic mapped onto the spare types alone, in the SLVT flavour
# that the spare groups beside the miss-status logic and the coalescer hold,
# against the gate limit
ECO_GATE_LIMIT ?= 30
ECO_SPARE_CELLS = $(addsuffix _ASAP7_75t_SL,NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XOR2x1 BUFx2 TIEHIx1 TIELOx1)
ECO_SPARE_LIBS = $(addprefix $(PLATFORM_LIBS)/asap7sc7p5t_,SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  INVBUF_SLVT_SS_nldm_220122.lib.gz AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz)

.PHONY: eco-spares test-eco-spares
eco-spares: $(addprefix eco-spares-,$(ECO_TESTS))

eco-spares-%:
	@mkdir -p $(ECO_BUILD)/spares
	@SPARE_TOP=$*_gates SPARE_SOURCES="$(CURDIR)/rtl/l2c_pkg.sv $(ECO_DIR)/spares/$*_gates.sv" \
	SPARE_LIBS="$(ECO_SPARE_LIBS)" SPARE_CELLS="$(ECO_SPARE_CELLS)" \
	$(SPARE_MAP) > $(ECO_BUILD)/spares/$*.log 2>&1 || { tail -20 $(ECO_BUILD)/spares/$*.log; exit 1; }
	@summary=$$($(SPARE_SUMMARY) $(ECO_BUILD)/spares/$*.log); count=$${summary%% *}; \
	echo "eco-spares $*: $$summary"; \
	if [ -n "$$count" ] && [ "$$count" -le $(ECO_GATE_LIMIT) ]; then echo "eco-spares $*: $$count gates, within $(ECO_GATE_LIMIT)"; \
	else echo "eco-spares $*: FAIL, $${count:-no count of} gates against a limit of $(ECO_GATE_LIMIT)"; exit 1; fi

# The limit check must refuse a change above the limit
test-eco-spares:
	! $(MAKE) --no-print-directory eco-spares-bank_fill_no_merge ECO_GATE_LIMIT=10 > $(ECO_BUILD)/spares_fault.log 2>&1
	grep "eco-spares bank_fill_no_merge: FAIL" $(ECO_BUILD)/spares_fault.log

# ---------------------------------------------------------------------------
# Respin as metal-only changes on the routed databases of the frozen design.
# Each level's change runs on a copy of its routed database in the flow
# variant respin, beside the base's own results, with the spare cells that
# are already placed. Only M2 and up may change.

RESPIN_SCRIPT = $(CURDIR)/flow/scripts/respin_eco.tcl
RESPIN_PYTHON ?= $(or $(PYTHON_EXE),python3)
RESPIN_XOR = $(RESPIN_PYTHON) $(CURDIR)/scripts/xor_layers.py

# Find a change's taps in a routed netlist by their function, against the
# netlist synthesized from the patched RTL:
# $(call RESPIN_TAPS,routed results,patched netlist,change,libraries,tap file)
RESPIN_TAPS = mkdir -p $(dir $(5)) && $(RESPIN_PYTHON) $(ECO_DIR)/respin_taps.py \
  --netlist $(1)/6_final.v --def $(1)/6_final.def --reference $(2) --change $(ECO_DIR)/$(3)_taps.py \
  $(addprefix --lib ,$(4)) --out $(5)

# Copy a routed database into the variant, apply the change with its taps,
# and write the final files:
# $(call RESPIN_STAGE,flow make,base results,respin results,change)
define RESPIN_STAGE
	rm -rf $(3) $(subst /results/,/reports/,$(3))
	mkdir -p $(3)
	cp -p $(2)/6_final.odb $(3)/6_0_base.odb
	cp -p $(2)/6_final.sdc $(3)/6_0_base.sdc
	$(1) run RUN_SCRIPT=$(RESPIN_SCRIPT) RUN_LOG_NAME_STEM=6_0_respin RESPIN_INPUT=6_0_base \
	  RESPIN_TAPS=$(ECO_BUILD)/taps/$(4).tcl RESPIN_CHANGE=$(ECO_DIR)/$(4).tcl
	cp -p $(3)/6_0_base.sdc $(3)/6_1_fill.sdc
	cp -p $(3)/6_0_base.sdc $(3)/6_final.sdc
	$(1) do-6_report do-gds
endef

# Partition: the change on the bank after its timing ECO
BANK_RESPIN_RESULTS = $(BANK_BUILD)/results/asap7/l2c_bank/respin
BANK_RESPIN_REPORTS = $(BANK_BUILD)/reports/asap7/l2c_bank/respin
BANK_RESPIN_MAKE = $(BANK_MAKE) FLOW_VARIANT=respin

.PHONY: respin-bank xor-bank test-xor-bank equivalence-respin-bank

respin-bank:
	@test -f $(BANK_ECO_RESULTS)/6_final.odb || { echo "respin: no routed bank in $(BANK_ECO_RESULTS); run make eco-bank first"; exit 1; }
	test -f $(ECO_SYNTH)/bank-bank_fill_no_merge/netlist.v || \
	  $(MAKE) --no-print-directory eco-rtl-bank_fill_no_merge eco-synth-bank-bank_fill_no_merge
	$(call RESPIN_TAPS,$(BANK_ECO_RESULTS),$(ECO_SYNTH)/bank-bank_fill_no_merge/netlist.v,bank_fill_no_merge,$(BANK_SYNTH_LIBS) $(BANK_MACRO_LIBS),$(ECO_BUILD)/taps/bank_fill_no_merge.tcl)
	$(call RESPIN_STAGE,$(BANK_RESPIN_MAKE),$(BANK_ECO_RESULTS),$(BANK_RESPIN_RESULTS),bank_fill_no_merge)
	$(call BANK_MACRO_RAILS,$(BANK_RESPIN_RESULTS))
	$(BANK_RESPIN_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/stage_report.tcl \
	  REPORT_STAGE=6_1_fill REPORT_SOURCE_SDC=$(BANK_FLOW_SDC) RUN_LOG_NAME_STEM=6_1_stage_report
	cat $(BANK_RESPIN_REPORTS)/respin.rpt $(BANK_RESPIN_REPORTS)/6_1_fill_summary.txt

# The tap search must refuse a reference without the change: the base's own
# routed netlist
.PHONY: test-respin-taps-bank
test-respin-taps-bank:
	mkdir -p $(ECO_BUILD)/taps
	! ( $(call RESPIN_TAPS,$(BANK_ECO_RESULTS),$(BANK_ECO_RESULTS)/6_final.v,bank_fill_no_merge,$(BANK_SYNTH_LIBS) $(BANK_MACRO_LIBS),$(ECO_BUILD)/taps/unchanged.tcl) ) \
	  > $(ECO_BUILD)/taps/unchanged.log 2>&1
	grep "respin taps: the patched netlist differs even with every load" $(ECO_BUILD)/taps/unchanged.log

# Layers below M2 of the respin GDS against the base's, and the same on a
# copy with one cell moved, which the XOR must refuse:
# $(call RESPIN_XOR_CHECK,base results,respin results,cell,reports)
RESPIN_XOR_CHECK = $(RESPIN_XOR) $(1)/6_final.gds $(2)/6_final.gds --top $(3) --report $(4)/xor.rpt
define RESPIN_XOR_FAULT
	$(RESPIN_PYTHON) scripts/xor_moved_cell.py $(2)/6_final.gds $(2)/moved_cell.gds --top $(3)
	! $(RESPIN_XOR) $(1)/6_final.gds $(2)/moved_cell.gds --top $(3) \
	  --report $(4)/xor_moved_cell.rpt > $(4)/xor_moved_cell.log 2>&1
	grep "^FAIL" $(4)/xor_moved_cell.log
	grep "xor: FAIL" $(4)/xor_moved_cell.log
endef

xor-bank:
	$(call RESPIN_XOR_CHECK,$(BANK_ECO_RESULTS),$(BANK_RESPIN_RESULTS),l2c_bank,$(BANK_RESPIN_REPORTS))

test-xor-bank:
	$(call RESPIN_XOR_FAULT,$(BANK_ECO_RESULTS),$(BANK_RESPIN_RESULTS),l2c_bank,$(BANK_RESPIN_REPORTS))

# The directed check on a routed bank netlist, from X with zero-delay cells:
# the kit's combinational models in each threshold, the project's
# sequential cells and memories. It must pass on the respin netlist and
# fail on the base's with the check's own message.
RESPIN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
define RESPIN_NETLIST_TEST
	rm -rf $(2) && mkdir -p $(2)/cells
	for kind in AO INVBUF OA SIMPLE; do \
	  source=$$(echo $(RESPIN_CELLS)/asap7sc7p5t_$${kind}_RVT_TT_*.v); \
	  cp $$source $(2)/cells/$${kind}_R.v; \
	  for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$source > $(2)/cells/$${kind}_$$vt.v; \
	  done; \
	done
	{ ls $(2)/cells/*.v; echo $(CURDIR)/tests/scan/seq_cells.sv; ls $(CURDIR)/models/*.sv; \
	  echo $(CURDIR)/rtl/l2c_pkg.sv; echo $(1); echo $(ECO_DIR)/tests/bank_fill_no_merge_test.sv; } > $(2)/files.f
	@echo "== directed check on $(1)"
	$(NETLIST_SIM) $(2)/files.f bank_fill_no_merge_test $(2)/sim.log 4; echo "exit $$?" >> $(2)/sim.log
	grep -E "^(check|CHECK)|^exit" $(2)/sim.log
endef

.PHONY: respin-test-bank
respin-test-bank:
	$(call RESPIN_NETLIST_TEST,$(BANK_RESPIN_RESULTS)/6_final.v,$(ECO_BUILD)/tests/respin-bank)
	grep -qx "CHECK PASS" $(ECO_BUILD)/tests/respin-bank/sim.log && grep -qx "exit 0" $(ECO_BUILD)/tests/respin-bank/sim.log
	@echo "respin-test-bank: the respin netlist passes"
	$(call RESPIN_NETLIST_TEST,$(BANK_ECO_RESULTS)/6_final.v,$(ECO_BUILD)/tests/respin-bank-base)
	grep -m 1 "$(eco_unpatched_message_bank_fill_no_merge)" $(ECO_BUILD)/tests/respin-bank-base/sim.log
	@echo "respin-test-bank: the base netlist fails as it must"

# The respin netlist against the patched RTL, scan outputs off and scan_en
# held at 0, with the patched synthesis as hints
equivalence-respin-bank:
	@test -d $(ECO_SYNTH)/bank-bank_fill_no_merge/stages || { echo "respin: no patched synthesis; run make eco-synth-bank-bank_fill_no_merge"; exit 1; }
	$(call EQUIV_NETLIST,l2c_bank,$(BANK_RESPIN_RESULTS)/6_final.v,$(ECO_BUILD)/equivalence/respin-bank,$(ECO_SYNTH)/bank-bank_fill_no_merge/stages,scan_out,scan_en=0,$(BANK_SYNTH_LIBS) $(BANK_MACRO_LIBS),$(call eco_synth_sources_bank,$(ECO_BUILD)/bank_fill_no_merge))

# Views of the bank's respin from its own database, each corner's timing
# view in a session of its own, and its parasitics. A metal-only change
# moves no pin, so its abstract must equal the base's.
BANK_RESPIN_VIEWS ?= $(BANK_BUILD)/abstract_respin

.PHONY: views-respin-bank
views-respin-bank:
	@test -f $(BANK_RESPIN_RESULTS)/6_final.odb || { echo "respin: no respin of the bank in $(BANK_RESPIN_RESULTS); run make respin-bank first"; exit 1; }
	$(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_RESPIN_MAKE) run RUN_SCRIPT=$(BANK_FLOW_DIR)/scripts/block_views.tcl \
	  VIEW_CORNER=$(corner) VIEW_CORNERS="$(BANK_VIEW_CORNERS)" VIEW_DIR=$(BANK_RESPIN_VIEWS) VIEW_CELL=l2c_bank \
	  VIEW_SDC=$(CURDIR)/constraints/l2c_bank.views.sdc RUN_LOG_NAME_STEM=7_views_$(corner) &&) true
	python3 $(BANK_FLOW_DIR)/scripts/abstract_pin_access.py $(BANK_RESPIN_VIEWS)/l2c_bank.lef
	cmp $(BANK_VIEWS)/l2c_bank.lef $(BANK_RESPIN_VIEWS)/l2c_bank.lef || \
	  { echo "views-respin-bank: FAIL, the respin's abstract differs from the base's"; exit 1; }
	$(call BLOCK_SPEF,$(BANK_RESPIN_MAKE),l2c_bank,$(BANK_RESPIN_VIEWS))
	ls -l $(BANK_RESPIN_VIEWS)/l2c_bank.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(BANK_RESPIN_VIEWS)/l2c_bank_$(corner).lib \
	  $(BANK_RESPIN_VIEWS)/l2c_bank_$(corner).spef)

# Top: the change on the top after its timing ECO. The cut and the rest of
# the change come from the routed netlist, the layout from its database,
# and the GDS merges the partition's respin.
TOP_RESPIN_RESULTS = $(TOP_BUILD)/results/asap7/l2c_port/respin
TOP_RESPIN_REPORTS = $(TOP_BUILD)/reports/asap7/l2c_port/respin
TOP_RESPIN_MAKE = $(TOP_ORFS) TOP_BANK_ABSTRACT=$(BANK_VIEWS) TOP_BANK_GDS=$(BANK_RESPIN_RESULTS)/6_final.gds \
  $(TOP_LAYOUT_FLOW_VARS) FLOW_VARIANT=respin
# Buffers between ahb_hwdata[1] and the register, whose port has a minimum
# budget of zero (runs/respin_bank.rst, section Top change): on top-50 the
# register's D read -15.6 ps of hold at FF in sign-off with none, and its
# port's 550 ps maximum budget leaves room for three
TOP_RESPIN_HOLD_BUFFERS ?= 3
# The read data's bit 1 takes the new bit through the group of its last
# product gate that the group count selects, because a gate after that
# product missed setup by 25.5 ps on the address decode (top-45)
TOP_RESPIN_READ_GROUP ?= C

.PHONY: respin-top xor-top test-xor-top respin-test-top equivalence-respin-top views-respin-top
respin-top:
	@test -f $(TOP_ECO_RESULTS)/6_final.odb || { echo "respin: no routed top in $(TOP_ECO_RESULTS); run make eco-top first"; exit 1; }
	@test -f $(BANK_RESPIN_RESULTS)/6_final.gds || { echo "respin: no respin of the bank; run make respin-bank first"; exit 1; }
	test -f $(ECO_SYNTH)/port-port_atomic_alone/netlist.v || \
	  $(MAKE) --no-print-directory eco-rtl-port_atomic_alone eco-views eco-synth-port-port_atomic_alone
	mkdir -p $(ECO_BUILD)/taps
	$(PORT_MINCUT) --netlist $(TOP_ECO_RESULTS)/6_final.v --reference $(ECO_SYNTH)/port-port_atomic_alone/netlist.v \
	  --out $(ECO_BUILD)/taps/port_atomic_alone.json --tcl $(ECO_BUILD)/taps/port_atomic_alone.tcl \
	  --hold-buffers $(TOP_RESPIN_HOLD_BUFFERS) --read-group $(TOP_RESPIN_READ_GROUP) \
	  > $(ECO_BUILD)/taps/port_atomic_alone.log 2>&1 || \
	  { grep -v "still differs" $(ECO_BUILD)/taps/port_atomic_alone.log | tail -30; exit 1; }
	grep -E "least cut|the change takes" $(ECO_BUILD)/taps/port_atomic_alone.log
	$(call RESPIN_STAGE,$(TOP_RESPIN_MAKE),$(TOP_ECO_RESULTS),$(TOP_RESPIN_RESULTS),port_atomic_alone)
	cat $(TOP_RESPIN_REPORTS)/respin.rpt

# Layers below M2 of the respin GDS against the base's, and the moved cell
xor-top:
	$(call RESPIN_XOR_CHECK,$(TOP_ECO_RESULTS),$(TOP_RESPIN_RESULTS),l2c_port,$(TOP_RESPIN_REPORTS))

test-xor-top:
	$(call RESPIN_XOR_FAULT,$(TOP_ECO_RESULTS),$(TOP_RESPIN_RESULTS),l2c_port,$(TOP_RESPIN_REPORTS))

# Views of the top's respin from its own database, each corner's timing
# view in a session of its own, and its parasitics. Its abstract must equal
# the base's.
TOP_RESPIN_VIEWS ?= $(TOP_BUILD)/views_respin

views-respin-top:
	@test -f $(TOP_RESPIN_RESULTS)/6_final.odb || { echo "respin: no respin of the top in $(TOP_RESPIN_RESULTS); run make respin-top first"; exit 1; }
	$(foreach corner,$(BANK_VIEW_CORNERS),$(TOP_RESPIN_MAKE) run RUN_SCRIPT=$(TOP_FLOW_DIR)/scripts/block_views.tcl \
	  VIEW_CORNER=$(corner) VIEW_CORNERS="$(BANK_VIEW_CORNERS)" VIEW_DIR=$(TOP_RESPIN_VIEWS) VIEW_CELL=l2c_port \
	  VIEW_SDC=$(CURDIR)/constraints/l2c_port.views.sdc RUN_LOG_NAME_STEM=7_views_$(corner) &&) true
	cmp $(TOP_VIEWS)/l2c_port.lef $(TOP_RESPIN_VIEWS)/l2c_port.lef || \
	  { echo "views-respin-top: FAIL, the respin's abstract differs from the base's"; exit 1; }
	$(call BLOCK_SPEF,$(TOP_RESPIN_MAKE),l2c_port,$(TOP_RESPIN_VIEWS))
	ls -l $(TOP_RESPIN_VIEWS)/l2c_port.lef $(foreach corner,$(BANK_VIEW_CORNERS),$(TOP_RESPIN_VIEWS)/l2c_port_$(corner).lib \
	  $(TOP_RESPIN_VIEWS)/l2c_port_$(corner).spef)

# The directed check on a routed top netlist over the partition's RTL of
# the same revision: it must pass on the respin netlist and fail on the
# base's with the check's own message
define RESPIN_TOP_NETLIST_TEST
	rm -rf $(2) && mkdir -p $(2)/cells
	for kind in AO INVBUF OA SIMPLE; do \
	  source=$$(echo $(RESPIN_CELLS)/asap7sc7p5t_$${kind}_RVT_TT_*.v); \
	  cp $$source $(2)/cells/$${kind}_R.v; \
	  for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$source > $(2)/cells/$${kind}_$$vt.v; \
	  done; \
	done
	{ ls $(2)/cells/*.v; echo $(CURDIR)/tests/scan/seq_cells.sv; ls $(CURDIR)/models/*.sv; \
	  echo $(3)/rtl/l2c_pkg.sv; ls $(3)/rtl/common/*.sv $(3)/rtl/bank/*.sv; echo $(1); \
	  echo $(ECO_DIR)/tests/port_atomic_alone_test.sv; } > $(2)/files.f
	@echo "== directed check on $(1)"
	$(NETLIST_SIM) $(2)/files.f port_atomic_alone_test $(2)/sim.log 4; echo "exit $$?" >> $(2)/sim.log
	grep -E "^(check|CHECK)|^exit" $(2)/sim.log
endef

respin-test-top:
	$(MAKE) --no-print-directory eco-rtl-respin eco-rtl-base
	$(call RESPIN_TOP_NETLIST_TEST,$(TOP_RESPIN_RESULTS)/6_final.v,$(ECO_BUILD)/tests/respin-top,$(ECO_BUILD)/respin)
	grep -qx "CHECK PASS" $(ECO_BUILD)/tests/respin-top/sim.log && grep -qx "exit 0" $(ECO_BUILD)/tests/respin-top/sim.log
	@echo "respin-test-top: the respin netlist passes"
	$(call RESPIN_TOP_NETLIST_TEST,$(TOP_ECO_RESULTS)/6_final.v,$(ECO_BUILD)/tests/respin-top-base,$(ECO_BUILD)/base)
	grep -m 1 "$(eco_unpatched_message_port_atomic_alone)" $(ECO_BUILD)/tests/respin-top-base/sim.log
	@echo "respin-test-top: the base netlist fails as it must"

# ---------------------------------------------------------------------------
# The top's change against the 30-gate limit. The cut script masks the
# change into a netlist at the nets that carry a membership bit (or the
# atomic join term) and counts what still differs from the patched netlist
# and the gates that the cut takes (runs/respin_bank.rst, "Top change").
PORT_CUT = $(RESPIN_PYTHON) $(ECO_DIR)/port_atomic_alone_cut.py $(addprefix --lib ,$(BANK_SYNTH_LIBS) \
  $(PLATFORM_LIBS)/fakeregfile_64x64.lib $(BANK_VIEWS)/l2c_bank_slow.lib)

# A fit (0) and a measured miss (3) end the target; a broken run fails it
PORT_CUT_STATUS = status=$$?; [ $$status -eq 0 ] || [ $$status -eq 3 ] || { echo "respin cut: the run broke ($$status)"; exit 1; }

# On the routed top that sign-off passed, at the membership bits
.PHONY: respin-cut-top respin-cut-kept
respin-cut-top:
	test -f $(ECO_SYNTH)/port-port_atomic_alone/netlist.v || \
	  $(MAKE) --no-print-directory eco-rtl-port_atomic_alone eco-views eco-synth-port-port_atomic_alone
	mkdir -p $(ECO_BUILD)/cut
	$(PORT_CUT) --netlist $(TOP_ECO_RESULTS)/6_final.v --reference $(ECO_SYNTH)/port-port_atomic_alone/netlist.v \
	  --start members --wide > $(ECO_BUILD)/cut/top.log 2>&1; $(PORT_CUT_STATUS)
	grep -v "still differs" $(ECO_BUILD)/cut/top.log

# On the top synthesized with the atomic join term kept as a net, base and
# patched, at that term
eco_keep_atomic_join = sed -i 's/^  logic \[PORTS-1:0\]\[PORTS-1:0\] atomic_join;/  (* keep *) logic [PORTS-1:0][PORTS-1:0] atomic_join;/' \
  $(ECO_BUILD)/$(1)/rtl/port/l2c_coalescer.sv && grep -q "(\* keep \*) logic" $(ECO_BUILD)/$(1)/rtl/port/l2c_coalescer.sv
eco_patches_kept :=
eco_edit_kept = $(call eco_keep_atomic_join,kept)
eco_patches_port_atomic_alone_kept := $(eco_patches_port_atomic_alone)
eco_edit_port_atomic_alone_kept = $(call eco_keep_atomic_join,port_atomic_alone_kept)

respin-cut-kept:
	$(MAKE) --no-print-directory eco-rtl-kept eco-rtl-port_atomic_alone_kept eco-views
	$(MAKE) --no-print-directory eco-synth-port-kept eco-synth-port-port_atomic_alone_kept
	mkdir -p $(ECO_BUILD)/cut
	$(PORT_CUT) --netlist $(ECO_SYNTH)/port-kept/netlist.v --reference $(ECO_SYNTH)/port-port_atomic_alone_kept/netlist.v \
	  --start atomic_join > $(ECO_BUILD)/cut/kept.log 2>&1; $(PORT_CUT_STATUS)
	grep -v "still differs" $(ECO_BUILD)/cut/kept.log

# The least cut on the routed top after its timing ECO: every choice of
# shared gates, each net's mask in the spare types, and a maximum flow from
# the nets where the change starts to the compare points
PORT_MINCUT = $(RESPIN_PYTHON) $(ECO_DIR)/port_atomic_alone_mincut.py $(addprefix --lib ,$(BANK_SYNTH_LIBS) \
  $(PLATFORM_LIBS)/fakeregfile_64x64.lib $(BANK_VIEWS)/l2c_bank_slow.lib)

.PHONY: respin-mincut-top
respin-mincut-top:
	test -f $(ECO_SYNTH)/port-port_atomic_alone/netlist.v || \
	  $(MAKE) --no-print-directory eco-rtl-port_atomic_alone eco-views eco-synth-port-port_atomic_alone
	mkdir -p $(ECO_BUILD)/cut
	$(PORT_MINCUT) --netlist $(TOP_ECO_RESULTS)/6_final.v --reference $(ECO_SYNTH)/port-port_atomic_alone/netlist.v \
	  --out $(ECO_BUILD)/cut/mincut.json > $(ECO_BUILD)/cut/mincut.log 2>&1; $(PORT_CUT_STATUS)
	grep -v "still differs" $(ECO_BUILD)/cut/mincut.log

# The cut search must refuse a reference without the change: the top's own
# synthesized netlist
.PHONY: test-respin-cut
test-respin-cut:
	mkdir -p $(ECO_BUILD)/cut
	! $(PORT_CUT) --netlist $(ECO_SYNTH)/port-kept/netlist.v --reference $(ECO_SYNTH)/port-kept/netlist.v \
	  --start atomic_join --width 64 > $(ECO_BUILD)/cut/unchanged.log 2>&1
	grep "registers start with u_ahb.atomic_alone" $(ECO_BUILD)/cut/unchanged.log
