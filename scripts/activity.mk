# Power-virus activity of one level's final netlist, for the hand-off (included by the Makefile after
# tools/activity.mk and scripts/checks.mk)

.PHONY: activity activity-check

ACTIVITY_DIR = $(BUILD)/activity
ACTIVITY_PERIOD_NS ?= 0.938
ACTIVITY_PLUSARGS ?= +test=workload
ACTIVITY_TIMEOUT ?= 7200
ACTIVITY_SLICE_NETLIST ?= $(SLICE)/l2_slice.v

ifeq ($(LEVEL),l2_top)
ACTIVITY_NETLIST ?= $(TOP)/l2_top.v
activity_netlists = $(ACTIVITY_NETLIST) $(ACTIVITY_SLICE_NETLIST)
activity_rtl = $(TOP_RTL)
activity_start = virus_start_ns
activity_end = virus_end_ns
else
ACTIVITY_NETLIST ?= $(SLICE)/l2_slice.v
activity_netlists = $(ACTIVITY_NETLIST)
activity_rtl = $(SLICE_RTL)
activity_start = prodtest_start_ns
activity_end = prodtest_end_ns
endif

activity_bench_files = $(shell $(PYTHON3) -c \
  'import json; print(*json.load(open("designs/$(LEVEL).json"))["bench"]["files"])')
activity_wrapper = tb/activity/$(LEVEL)_activity.sv
activity_base = $(ACTIVITY_DIR)/$(LEVEL)
activity_window = $(PYTHON3) tb/activity/window.py
activity_figures = --start $(activity_start) --end $(activity_end)

activity: $(activity_base).vcd

# Window. The bench prints the window's ends as it runs, so a first run on the
# RTL finds them. The netlist is equivalent cycle for cycle, and the netlist run
# must print the same ends, which the check below compares.
$(activity_base).window: $(activity_rtl) $(activity_bench_files) tb/activity/window.py $(check_libraries)
	@mkdir -p $(@D)
	printf "%s\n" $(abspath $(activity_rtl) $(activity_bench_files)) > $(activity_base).rtl.f
	timeout $(ACTIVITY_TIMEOUT) $(call simulate,$(activity_base).rtl.f,$(check_libraries),$(LEVEL)_tb) \
	  $(ACTIVITY_PLUSARGS) +period_ns=$(ACTIVITY_PERIOD_NS) > $(activity_base).rtl.log 2>&1 \
	  || { tail -20 $(activity_base).rtl.log; echo "FAIL: RTL run of $(LEVEL)_tb"; exit 1; }
	$(activity_window) find --log $(activity_base).rtl.log $(activity_figures) --output $@

# dump of the netlist over the window
$(activity_base).vcd $(activity_base).saif &: $(activity_base).window $(activity_netlists) $(activity_wrapper) \
		$(activity_bench_files) $(check_libraries) tb/activity/window.py
	rm -f $(activity_base).vcd $(activity_base).saif
	printf "%s\n" $(abspath rtl/common/l2_pkg.sv $(activity_bench_files) $(activity_netlists) $(activity_wrapper)) \
	  > $(activity_base).f
	timeout $(ACTIVITY_TIMEOUT) $(call simulate_activity,$(activity_base).f,$(check_libraries),$(LEVEL)_activity) \
	  $(ACTIVITY_PLUSARGS) +period_ns=$(ACTIVITY_PERIOD_NS) +activity_vcd=$(abspath $(activity_base).vcd) \
	  +activity_from_ns=$$(cut -d" " -f1 $<) +activity_to_ns=$$(cut -d" " -f2 $<) > $(activity_base).log 2>&1 \
	  || { tail -20 $(activity_base).log; echo "FAIL: netlist run of $(LEVEL)_activity"; exit 1; }
	$(activity_window) check --log $(activity_base).log $(activity_figures) --window $< \
	  --vcd $(activity_base).vcd --saif $(activity_base).saif --period-ns $(ACTIVITY_PERIOD_NS) \
	  || { rm -f $(activity_base).saif; exit 1; }

# the same check on the files already made
activity-check:
	$(activity_window) check --log $(activity_base).log $(activity_figures) --window $(activity_base).window \
	  --vcd $(activity_base).vcd --saif $(activity_base).saif --period-ns $(ACTIVITY_PERIOD_NS)
