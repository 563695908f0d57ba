# Testbench

BENCH_DIR := $(BUILD)/bench
BENCH_DESIGN := designs/l2c_port.json
BENCH_JOBS ?= 4
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_MODELS := $(wildcard models/*.sv)
BENCH_FAULTS := early_done stale_fill lost_write

# Checks that look inside the design, outside the design description's bench
BENCH_PROBES := tb/l2c_tb_feedthrough.sv
BENCH_PROBE_FAULTS := swapped_feedthrough

include tools/sim.mk

# Read the design description
bench_json = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))')
bench_name = a.replace("+test=", "").replace(" +seed=", "-").replace(",", "+")
BENCH_TOP := $(call bench_json,d["bench"]["top"])
BENCH_RTL := $(wildcard $(call bench_json,*d["files"]))
BENCH_SOURCES := $(call bench_json,*d["bench"]["files"])
BENCH_RUNS := $(call bench_json,*[$(bench_name) for a in d["bench"]["plusargs"]])
bench_args = $(call bench_json,*[a for a in d["bench"]["plusargs"] if $(bench_name) == "$(1)"])

.PHONY: bench bench-faults FORCE

# Every run, four at a time, then a count
bench:
	@$(MAKE) --no-print-directory -k -j $(BENCH_JOBS) $(addprefix bench-,$(BENCH_RUNS)); status=$$?; \
	passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  if [ "$$(tail -n 1 $(BENCH_DIR)/$$run.log 2>/dev/null)" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; exit $$status

# The clock gate and lockup latch come from the kit's cell models
$(BENCH_DIR)/files.f: FORCE
	@test -f $(BENCH_CELLS) || { echo "bench: no cell models at $(BENCH_CELLS)"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_PROBES) > $@

# One run, named after its plusargs (traffic-2 is +test=traffic +seed=2, and
# ahb+ahb_reset_edge is +test=ahb,ahb_reset_edge)
bench-%: $(BENCH_DIR)/files.f
	@echo "bench $*: $(call bench_args,$*)"
	@$(call SIM_RUN,$<,$(BENCH_TOP),$(call bench_args,$*) +period_ns=1,$(BENCH_DIR)/$*.log); \
	if [ "$$(tail -n 1 $(BENCH_DIR)/$*.log)" = "BENCH PASS" ]; then \
	  echo "bench $*: pass$$(grep -h '^FIGURE requests' $(BENCH_DIR)/$*.log | sed 's/^/, /')"; \
	else \
	  grep -m 1 'BENCH FAIL' $(BENCH_DIR)/$*.log || tail -n 5 $(BENCH_DIR)/$*.log; \
	  echo "bench $*: FAIL, see $(BENCH_DIR)/$*.log"; exit 1; \
	fi

# Each model fault must make the review run fail, and the tests from the protocol models alone too
bench-faults: $(addprefix bench-fault-,$(BENCH_FAULTS)) $(addprefix bench-model-fault-,$(BENCH_FAULTS)) \
  $(addprefix bench-probe-fault-,$(BENCH_PROBE_FAULTS))

bench-fault-%: $(BENCH_DIR)/files.f
	@$(call SIM_RUN,$<,$(BENCH_TOP),+test=review +fault=$* +period_ns=1,$(BENCH_DIR)/fault-$*.log); \
	if grep -q 'BENCH FAIL' $(BENCH_DIR)/fault-$*.log; then \
	  echo "bench fault $*: caught, $$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/fault-$*.log)"; \
	else \
	  echo "bench fault $*: not caught, see $(BENCH_DIR)/fault-$*.log"; exit 1; \
	fi

bench-model-fault-%: $(BENCH_DIR)/files.f
	@$(call SIM_RUN,$<,$(BENCH_TOP),+test=models +fault=$* +period_ns=1,$(BENCH_DIR)/model-fault-$*.log); \
	if grep -q 'BENCH FAIL' $(BENCH_DIR)/model-fault-$*.log; then \
	  echo "bench model fault $*: caught, $$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/model-fault-$*.log)"; \
	else \
	  echo "bench model fault $*: not caught, see $(BENCH_DIR)/model-fault-$*.log"; exit 1; \
	fi

# Each probe fault must be caught by its own check, not by a later symptom
bench-probe-fault-%: $(BENCH_DIR)/files.f
	@$(call SIM_RUN,$<,$(BENCH_TOP),+test=smoke +fault=$* +period_ns=1,$(BENCH_DIR)/probe-fault-$*.log); \
	if grep -q 'BENCH FAIL.*feedthrough' $(BENCH_DIR)/probe-fault-$*.log; then \
	  echo "bench probe fault $*: caught, $$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/probe-fault-$*.log)"; \
	else \
	  echo "bench probe fault $*: not caught by the feedthrough check, see $(BENCH_DIR)/probe-fault-$*.log"; exit 1; \
	fi

# More seeds of the random runs (make bench-regress BENCH_SEEDS=20)
BENCH_SEEDS ?= 10
BENCH_RANDOM := traffic storm full fills reset merge review
BENCH_REGRESS := $(foreach test,$(BENCH_RANDOM),$(foreach seed,$(shell seq 1 $(BENCH_SEEDS)),seed-$(test)-$(seed)))

.PHONY: bench-regress

bench-regress:
	@$(MAKE) --no-print-directory -k -j $(BENCH_JOBS) $(addprefix bench-,$(BENCH_REGRESS)) > $(BENCH_DIR)/regress.log 2>&1; \
	passed=0; failed=0; \
	for run in $(BENCH_REGRESS); do \
	  if [ "$$(tail -n 1 $(BENCH_DIR)/$$run.log 2>/dev/null)" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "bench $$run: $$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/$$run.log)"; fi; \
	done; \
	echo "bench regression: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

bench-seed-%: $(BENCH_DIR)/files.f
	@$(call SIM_RUN,$<,$(BENCH_TOP),+test=$(word 1,$(subst -, ,$*)) +seed=$(word 2,$(subst -, ,$*)) +period_ns=1,$(BENCH_DIR)/seed-$*.log)
