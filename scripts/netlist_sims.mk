# Bench runs and scan shift on the routed netlists of both levels (included by the Makefile after
# scripts/checks.mk and scripts/timing.mk)

.PHONY: netlist-sims netlist-sims-slice netlist-sims-top netlist-sims-scan netlist-scan-l2_slice netlist-scan-l2_top

NETLIST_SIMS_DIR ?= $(BUILD)/netlist_sims
NETLIST_SIMS_SLICE ?= $(SLICE)/eco.v
NETLIST_SIMS_TOP ?= $(TOP)/eco.v
NETLIST_SIMS_SLICE_DB ?= $(SLICE)/eco.odb
NETLIST_SIMS_SLICE_SPEF ?= $(SLICE)/l2_slice.spef
NETLIST_SIMS_SDF_DIR ?= $(NETLIST_SIMS_DIR)/sdf
NETLIST_SIMS_TIMEOUT ?= $(SIM_TIMEOUT)
NETLIST_SIMS_TIMER ?= $(TIMER)
NETLIST_SIMS_SLICE_RUNS ?= faults
NETLIST_SIMS_TOP_RUNS ?= workload quarantine threshold
NETLIST_SIMS_PLUSARGS ?=

netlist_sims_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
netlist_sims_verdicts = $(NETLIST_SIMS_DIR)/verdicts
netlist_sims_bench = $(shell $(PYTHON3) -c \
  'import json; print(*json.load(open("designs/$(1).json"))["bench"]["files"])')

# Every run goes on past a failure of another, and the summary lists them all.
# A run without a verdict was stopped by a step before it, such as its SDF.
netlist_sims_names = $(foreach run,$(NETLIST_SIMS_SLICE_RUNS),l2_slice.$(run).SS l2_slice.$(run).FF) \
  $(foreach run,$(NETLIST_SIMS_TOP_RUNS),l2_top.$(run)) l2_slice.scan_shift l2_top.scan_shift

netlist-sims:
	@rm -rf $(netlist_sims_verdicts) && mkdir -p $(netlist_sims_verdicts)
	@$(netlist_sims_make) -k netlist-sims-slice netlist-sims-top netlist-sims-scan; status=$$?; \
	  echo "netlist simulations:"; \
	  for name in $(netlist_sims_names); do \
	    cat $(netlist_sims_verdicts)/$$name 2>/dev/null || echo "$$name: FAIL, not run"; done \
	    | tee $(NETLIST_SIMS_DIR)/summary.txt; \
	  if [ $$status -ne 0 ] || grep -qv ": PASS" $(NETLIST_SIMS_DIR)/summary.txt; then \
	    echo "FAIL: netlist simulations"; exit 1; fi

# One bench run. It passes only if the simulator exits 0 within the time-out,
# the log holds the bench's BENCH PASS and no BENCH FAIL and, for a timed run,
# the timing-check report has no row below its header. The SRAM models only
# report a violation at their pins, without an unknown for the bench to see,
# so the report is judged as well as the log.
# $(call netlist_sim,NAME,COMMAND[,CHECK_REPORT])
define netlist_sim
	@mkdir -p $(netlist_sims_verdicts)
	@log=$(NETLIST_SIMS_DIR)/$(1).log; report="$(strip $(3))"; rm -f $$report; start=$$(date +%s); \
	timeout -k 60 $(NETLIST_SIMS_TIMEOUT) $(2) $(NETLIST_SIMS_PLUSARGS) > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -n "$$report" ] && [ -f "$$report" ]; then violations=$$(( $$(wc -l < $$report) - 1 )); fi; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then verdict="FAIL, timed out after $(NETLIST_SIMS_TIMEOUT) s"; \
	elif grep -q "^BENCH FAIL" $$log; then verdict="FAIL, the bench reports a failure (exit $$status)"; \
	elif [ $$status -ne 0 ]; then verdict="FAIL, exit $$status"; \
	elif ! grep -q "^BENCH PASS" $$log; then verdict="FAIL, no BENCH PASS in the log"; \
	elif [ -n "$$report" ] && [ ! -s "$$report" ]; then verdict="FAIL, no timing-check report"; \
	elif [ -n "$$report" ] && [ $$violations -ne 0 ]; then verdict="FAIL, $$violations timing-check violations"; \
	else verdict=PASS; fi; \
	echo "$(1): $$verdict, $$seconds s" > $(netlist_sims_verdicts)/$(1); \
	if [ "$$verdict" = PASS ]; then grep -E "$(netlist_sims_shown)" $$log; else tail -20 $$log; fi; \
	if [ -n "$$report" ] && [ -s "$$report" ]; then sed -n '2,6p' $$report; fi; \
	cat $(netlist_sims_verdicts)/$(1); test "$$verdict" = PASS
endef

netlist_sims_shown = ^(\[[0-9]+\] )?CASE .* (PASS|FAIL)|^MARCH_FAIL|^cases:|^test .* cycles|^BENCH

# SDF of the routed slice at one corner, from its database and its extracted
# wires. The SPEF is made from the same database, so one older than the
# database is stale. The cell arcs of the scan_en and test_mode trees are
# written with zero delay, since the functional constraints hold both inputs
# constant, and their wires keep their delays. The bench sets both at time
# zero. With the real arcs the scan_en tree reaches the clock gates and scan
# flops just before the first clock edge, and the power-up violations leave
# registers unknown in reset.
$(NETLIST_SIMS_SDF_DIR)/l2_slice.%.sdf: $(NETLIST_SIMS_SLICE)
	@test -f $(NETLIST_SIMS_SLICE_DB) || { echo "FAIL: no $(NETLIST_SIMS_SLICE_DB)"; exit 1; }
	@test -f $(NETLIST_SIMS_SLICE_SPEF) || { echo "FAIL: no $(NETLIST_SIMS_SLICE_SPEF)"; exit 1; }
	@test ! $(NETLIST_SIMS_SLICE_DB) -nt $(NETLIST_SIMS_SLICE_SPEF) \
	  || { echo "FAIL: $(NETLIST_SIMS_SLICE_SPEF) is older than $(NETLIST_SIMS_SLICE_DB)"; exit 1; }
	mkdir -p $(@D)
	printf "%s\n" \
	  "source $(abspath flow/common.tcl)" \
	  "read_db $(abspath $(NETLIST_SIMS_SLICE_DB))" \
	  "read_corner $* {$(MACRO_LIBS)}" \
	  "read_timing $(abspath $(SLICE_SDC))" \
	  "set_propagated_clock [all_clocks]" \
	  "read_spef $(abspath $(NETLIST_SIMS_SLICE_SPEF))" \
	  "write_sdf -divider . -digits 4 $(abspath $@).new" > $(@D)/l2_slice.$*.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(abspath $(@D)) FLOW_DIR=$(abspath flow) $(NETLIST_SIMS_TIMER) $(@D)/l2_slice.$*.tcl \
	  > $(@D)/l2_slice.$*.log 2>&1 || { tail -5 $(@D)/l2_slice.$*.log; exit 1; }
	mv $@.new $@

# Slice runs, timed with the routed slice's delays: late delays at SS and
# early delays at FF, at the bench's clock of 0.938 ns.
netlist_sims_slice_files = $(NETLIST_SIMS_DIR)/l2_slice.f
netlist_sims_slice_ss = $(foreach run,$(NETLIST_SIMS_SLICE_RUNS),netlist-sim-l2_slice.$(run).SS)
netlist_sims_slice_ff = $(foreach run,$(NETLIST_SIMS_SLICE_RUNS),netlist-sim-l2_slice.$(run).FF)
netlist_sims_report = $(NETLIST_SIMS_DIR)/$(1).checks.rpt
netlist_sims_slice_timed = $(call simulate_timed,$(netlist_sims_slice_files),$(check_libraries),l2_slice_tb,\
  $(1),l2_slice_tb.dut,$(abspath $(2)),$(MACRO_NAMES),$(call netlist_sims_report,$(3)))

.PHONY: $(netlist_sims_slice_ss) $(netlist_sims_slice_ff)

netlist-sims-slice: $(netlist_sims_slice_ss) $(netlist_sims_slice_ff)

$(netlist_sims_slice_files): FORCE
	@mkdir -p $(@D)
	@printf "%s\n" $(abspath rtl/common/l2_pkg.sv $(call netlist_sims_bench,l2_slice) $(NETLIST_SIMS_SLICE)) > $@

$(netlist_sims_slice_ss): netlist-sim-l2_slice.%.SS: $(NETLIST_SIMS_SDF_DIR)/l2_slice.SS.sdf \
		$(netlist_sims_slice_files) $(check_libraries)
	$(call netlist_sim,l2_slice.$*.SS,$(call netlist_sims_slice_timed,max,$<,l2_slice.$*.SS) +test=$*,\
	  $(call netlist_sims_report,l2_slice.$*.SS))

$(netlist_sims_slice_ff): netlist-sim-l2_slice.%.FF: $(NETLIST_SIMS_SDF_DIR)/l2_slice.FF.sdf \
		$(netlist_sims_slice_files) $(check_libraries)
	$(call netlist_sim,l2_slice.$*.FF,$(call netlist_sims_slice_timed,min,$<,l2_slice.$*.FF) +test=$*,\
	  $(call netlist_sims_report,l2_slice.$*.FF))

# Top runs, with zero delay. The top bench changes its inputs 0.1 ns after the
# clock edge at the port and samples its outputs on that edge, but the top's
# registers see that edge about 0.6 ns later at SS, because the constraints
# time the ports from the mean arrival of the clock. With the routed delays a
# request would change before the registers that take it see the edge.
netlist_sims_top_files = $(NETLIST_SIMS_DIR)/l2_top.f
netlist_sims_top = $(foreach run,$(NETLIST_SIMS_TOP_RUNS),netlist-sim-l2_top.$(run))

.PHONY: $(netlist_sims_top)

netlist-sims-top: $(netlist_sims_top)

$(netlist_sims_top_files): FORCE
	@mkdir -p $(@D)
	@printf "%s\n" $(abspath rtl/common/l2_pkg.sv $(call netlist_sims_bench,l2_top) $(NETLIST_SIMS_TOP) \
	  $(NETLIST_SIMS_SLICE)) > $@

$(netlist_sims_top): netlist-sim-l2_top.%: $(netlist_sims_top_files) $(check_libraries)
	$(call netlist_sim,l2_top.$*,$(call simulate,$(netlist_sims_top_files),$(check_libraries),l2_top_tb) +test=$*)

# Scan shift through every chain of each level, by the project's own check
# $(call netlist_scan,LEVEL,SETTINGS)
define netlist_scan
	@mkdir -p $(netlist_sims_verdicts)
	@start=$$(date +%s); \
	$(netlist_sims_make) check-scan-shift LEVEL=$(1) CHECK_DIR=$(NETLIST_SIMS_DIR)/scan/$(1) $(2); status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict="FAIL, exit $$status"; fi; \
	echo "$(1).scan_shift: $$verdict, $$seconds s" | tee $(netlist_sims_verdicts)/$(1).scan_shift; \
	test $$status -eq 0
endef

netlist-sims-scan: netlist-scan-l2_slice netlist-scan-l2_top

netlist-scan-l2_slice:
	$(call netlist_scan,l2_slice,NETLIST=$(NETLIST_SIMS_SLICE))

netlist-scan-l2_top:
	$(call netlist_scan,l2_top,NETLIST=$(NETLIST_SIMS_TOP) SLICE_NETLIST=$(NETLIST_SIMS_SLICE))
