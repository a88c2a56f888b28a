# Flat timing and clock-tree figures (included by the Makefile after tools/tools.mk)

.PHONY: flat-timing flat-timing-all clock-tree check-timing-scripts

TIMING_THREADS ?= 2
TIMING_OUT ?= $(BUILD)/timing
TIMER ?= $(LAYOUT) -no_init -no_splash -threads $(TIMING_THREADS) -exit
TIMING_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))

CORNER ?= SS
MODE ?= func

# Flat timing reads sign-off's final netlists and parasitics by default.
# FLAT_TOP_SPEF=none or FLAT_SLICE_SPEF=none leaves that level's wires ideal.
# With FLAT_PENDING set to a pending list, negative slack passes only where
# that list names the miss with its figures; a run that can't be judged fails.
FLAT_TIMER ?= $(TIMER)
FLAT_SDC ?= constraints/l2_top.$(MODE).sdc
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/l2_top/layout/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/l2_slice/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/l2_top/parasitics/$(CORNER).spef
FLAT_SLICE_SPEF ?= $(BUILD)/signoff/l2_slice/parasitics/$(CORNER).spef
FLAT_PATHS ?= 10
FLAT_MIN_ANNOTATED ?= 0.95
FLAT_PENDING ?=
FLAT_DIR = $(TIMING_OUT)/flat/$(MODE).$(CORNER)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@CORNER=$(CORNER) MODE=$(MODE) TOP_MODULE=l2_top BLOCK_MODULE=l2_slice PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_NAMES="$(MACRO_NAMES)" SDC_FILE=$(FLAT_SDC) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) BLOCK_NETLIST=$(FLAT_SLICE_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) BLOCK_SPEF=$(FLAT_SLICE_SPEF) PATH_COUNT=$(FLAT_PATHS) \
	  MIN_ANNOTATED=$(FLAT_MIN_ANNOTATED) OUT_DIR=$(FLAT_DIR) \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_DIR)/flat.log 2>&1; \
	status=$$?; \
	grep -hE "^(setup|hold):|^(PASS|FAIL)" $(FLAT_DIR)/summary.rpt 2>/dev/null; \
	if [ -n "$(FLAT_PENDING)" ]; then \
	  $(PYTHON3) scripts/judge_signoff.py flat --mode $(MODE) --corner $(CORNER) --summary $(FLAT_DIR)/summary.rpt \
	    --status $$status --pending $(FLAT_PENDING) && exit 0; \
	elif [ $$status -eq 0 ] && tail -1 $(FLAT_DIR)/summary.rpt | grep -q "^PASS"; then exit 0; fi; \
	grep -hE "^Error|ERROR" $(FLAT_DIR)/flat.log | tail -5; \
	echo "flat timing $(MODE) $(CORNER) failed (exit $$status), see $(FLAT_DIR)"; exit 1

# every corner and mode, going on past a failure
flat-timing-all:
	@status=0; for corner in SS FF; do for mode in func shift; do \
	  echo "flat timing $$mode $$corner"; \
	  $(TIMING_MAKE) --no-print-directory flat-timing CORNER=$$corner MODE=$$mode || status=1; \
	done; done; exit $$status

# Clock-tree figures of one level and corner. The top reads the slice's
# abstract and its Liberty view of that corner.
LEVEL ?= l2_slice
CLOCK_TIMER ?= $(TIMER)
CLOCK_SDC ?= constraints/$(LEVEL).$(MODE).sdc
CLOCK_DESIGN ?= $(BUILD)/$(LEVEL)/cts.odb
CLOCK_SPEF ?= none
SKEW_LIMIT ?= 60
CLOCK_DIR = $(TIMING_OUT)/clock_tree/$(LEVEL).$(MODE).$(CORNER)
CLOCK_MACRO_LIBS ?= $(if $(filter l2_top,$(LEVEL)),$(BUILD)/l2_slice/l2_slice.$(CORNER).lib,\
  $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib))
CLOCK_MACRO_LEFS ?= $(if $(filter l2_top,$(LEVEL)),$(BUILD)/l2_slice/l2_slice.lef,\
  $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef))

clock-tree:
	@mkdir -p $(CLOCK_DIR)
	@LEVEL=$(LEVEL) CORNER=$(CORNER) DESIGN=$(CLOCK_DESIGN) SPEF=$(CLOCK_SPEF) SKEW_LIMIT=$(SKEW_LIMIT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(strip $(CLOCK_MACRO_LIBS))" \
	  MACRO_LEFS="$(strip $(CLOCK_MACRO_LEFS))" SDC_FILE=$(CLOCK_SDC) OUT_DIR=$(CLOCK_DIR) \
	  $(CLOCK_TIMER) scripts/clock_tree.tcl > $(CLOCK_DIR)/clock_tree.log 2>&1; \
	status=$$?; \
	cat $(CLOCK_DIR)/clock_tree.rpt 2>/dev/null; \
	if [ $$status -eq 0 ] && tail -1 $(CLOCK_DIR)/clock_tree.rpt | grep -q "^PASS"; then exit 0; fi; \
	grep -hE "^Error|ERROR" $(CLOCK_DIR)/clock_tree.log | tail -5; \
	echo "clock tree $(LEVEL) $(MODE) $(CORNER) failed (exit $$status), see $(CLOCK_DIR)"; exit 1

# Tests of both scripts on bad inputs, each expected to fail with its own
# message, and one run of the clock-tree script expected to pass. The inputs
# are the placed databases and netlists of both levels. A quick clock tree,
# placement estimates of the parasitics and the broken copies are made from
# them first, under $(TIMING_TEST).
TIMING_TEST = $(TIMING_OUT)/tests
TEST_SLICE_PLACED ?= $(BUILD)/l2_slice/place.odb
TEST_TOP_PLACED ?= $(BUILD)/l2_top/place.odb
TEST_SLICE_NETLIST ?= $(BUILD)/l2_slice/place.v
TEST_TOP_NETLIST ?= $(BUILD)/l2_top/place.v
TEST_FLAT = flat-timing CORNER=SS MODE=func FLAT_TOP_NETLIST=$(TEST_TOP_NETLIST) \
  FLAT_SLICE_NETLIST=$(TEST_SLICE_NETLIST) FLAT_TOP_SPEF=$(TIMING_TEST)/l2_top.spef \
  FLAT_SLICE_SPEF=$(TIMING_TEST)/l2_slice.spef
TEST_TREE = clock-tree LEVEL=l2_slice CORNER=SS MODE=func

# $(call expect_failure,NAME,MAKE WORDS,REPORT,MESSAGE): a miss leaves NAME.missed
define expect_failure
	@echo "test $(1)"
	@if $(TIMING_MAKE) --no-print-directory $(2) TIMING_OUT=$(TIMING_TEST)/$(1) > $(TIMING_TEST)/$(1).log 2>&1; then \
	  echo "  missed: passed on a bad input"; touch $(TIMING_TEST)/$(1).missed; \
	elif grep -q "$(strip $(4))" $(TIMING_TEST)/$(1)/$(strip $(3)); then \
	  echo "  failed as expected: $$(grep -m1 '^FAIL' $(TIMING_TEST)/$(1)/$(strip $(3)))"; \
	else \
	  echo "  missed: no '$(strip $(4))' in $(TIMING_TEST)/$(1)/$(strip $(3))"; touch $(TIMING_TEST)/$(1).missed; fi
endef

check-timing-scripts:
	@rm -rf $(TIMING_TEST) && mkdir -p $(TIMING_TEST)
	@for level in l2_slice l2_top; do \
	  database=$$([ $$level = l2_slice ] && echo $(TEST_SLICE_PLACED) || echo $(TEST_TOP_PLACED)); \
	  [ -s $$database ] || { echo "missing test input $$database"; exit 1; }; \
	  DESIGN=$$database SPEF=$(TIMING_TEST)/$$level.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(TIMER) tests/timing/spef.tcl > $(TIMING_TEST)/$$level.spef.log 2>&1 \
	    || { tail -5 $(TIMING_TEST)/$$level.spef.log; exit 1; }; \
	done
	@DESIGN=$(TEST_SLICE_PLACED) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/l2_slice.func.sdc \
	  MACRO_LIBS="$(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)" OUT_DIR=$(TIMING_TEST) \
	  $(TIMER) tests/timing/trees.tcl > $(TIMING_TEST)/trees.log 2>&1 || { tail -5 $(TIMING_TEST)/trees.log; exit 1; }
	@awk '{ print } /^\*END/ && ++nets == 2000 { exit }' $(TIMING_TEST)/l2_slice.spef > $(TIMING_TEST)/l2_slice.cut.spef
	@sed 's/-period 938 /-period 300 /' constraints/l2_top.func.sdc > $(TIMING_TEST)/l2_top.tight.sdc
	@grep -q -- "-period 300 " $(TIMING_TEST)/l2_top.tight.sdc || { echo "no clk period to shorten"; exit 1; }
	$(call expect_failure,flat_missing_netlist,$(TEST_FLAT) FLAT_SLICE_NETLIST=$(TIMING_TEST)/absent.v,\
	  flat/func.SS/summary.rpt,^FAIL missing input)
	$(call expect_failure,flat_cut_spef,$(TEST_FLAT) FLAT_SLICE_SPEF=$(TIMING_TEST)/l2_slice.cut.spef,\
	  flat/func.SS/summary.rpt,^FAIL parasitics annotate under)
	$(call expect_failure,flat_no_clocks,$(TEST_FLAT) FLAT_SDC=tests/timing/no_clocks.sdc,\
	  flat/func.SS/summary.rpt,^FAIL no constrained path)
	$(call expect_failure,flat_tight_clock,$(TEST_FLAT) FLAT_SDC=$(TIMING_TEST)/l2_top.tight.sdc,\
	  flat/func.SS/summary.rpt,^FAIL SS func: setup WNS -)
	$(call expect_failure,tree_missing,$(TEST_TREE) CLOCK_DESIGN=$(TIMING_TEST)/absent.odb,\
	  clock_tree/l2_slice.func.SS/clock_tree.rpt,^FAIL missing input)
	$(call expect_failure,tree_none,$(TEST_TREE) CLOCK_DESIGN=$(TEST_SLICE_PLACED),\
	  clock_tree/l2_slice.func.SS/clock_tree.rpt,^FAIL no clock tree)
	$(call expect_failure,tree_unclocked,$(TEST_TREE) CLOCK_DESIGN=$(TIMING_TEST)/l2_slice.unclocked.odb,\
	  clock_tree/l2_slice.func.SS/clock_tree.rpt,1 clock pins unclocked)
	$(call expect_failure,tree_skew,$(TEST_TREE) CLOCK_DESIGN=$(TIMING_TEST)/l2_slice.tree.odb SKEW_LIMIT=1,\
	  clock_tree/l2_slice.func.SS/clock_tree.rpt,register skew .* over 1 ps)
	@echo "test tree_control"
	@$(TIMING_MAKE) --no-print-directory $(TEST_TREE) CLOCK_DESIGN=$(TIMING_TEST)/l2_slice.tree.odb \
	  TIMING_OUT=$(TIMING_TEST)/tree_control > $(TIMING_TEST)/tree_control.log 2>&1 \
	  && echo "  passed as expected" \
	  || { echo "  missed: failed on the quick tree"; touch $(TIMING_TEST)/tree_control.missed; }
	@missed=$$(ls $(TIMING_TEST)/*.missed 2>/dev/null | wc -l); \
	  if [ $$missed -gt 0 ]; then echo "timing script tests: $$missed of 9 missed"; exit 1; fi; \
	  echo "timing script tests: all 9 as expected"

# Worst setup slack of the paths from the data macros' read ports, on a sign-off
# run's netlist and parasitics of the slice (runs/ir_power_virus.rst)
READ_PATH_RUN ?= $(BUILD)/signoff/l2_slice
READ_PATH_DIR = $(TIMING_OUT)/read_path
READ_PATH_TIMER ?= $(TIMER)

read-path:
	@mkdir -p $(READ_PATH_DIR)
	@CORNER=$(CORNER) NETLIST=$(READ_PATH_RUN)/layout/final.v SPEF=$(READ_PATH_RUN)/parasitics/$(CORNER).spef \
	  SDC_FILE=constraints/l2_slice.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACRO_NAMES)" \
	  $(READ_PATH_TIMER) scripts/read_path.tcl > $(READ_PATH_DIR)/l2_slice.$(CORNER).rpt 2>&1; \
	status=$$?; cat $(READ_PATH_DIR)/l2_slice.$(CORNER).rpt; exit $$status

check-read-path:
	@mkdir -p $(READ_PATH_DIR)
	@if $(TIMING_MAKE) --no-print-directory read-path CORNER=SS READ_PATH_RUN=$(BUILD)/absent > $(READ_PATH_DIR)/test.log 2>&1; then \
	  echo "read path script passed on a missing netlist"; exit 1; fi
	@grep -q "^FAIL missing input" $(READ_PATH_DIR)/test.log || { cat $(READ_PATH_DIR)/test.log; exit 1; }
	@echo "read path script: fails as expected on a missing netlist"
