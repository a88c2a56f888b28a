# Project checks of one level's netlist and DEF (included by the Makefile after tools/tools.mk)

.PHONY: check-netlist check-chains check-scan-shift check-reset check-slvt check-utilization check-scripts check-judge \
  check-crossing

LEVEL ?= l2_slice
NETLIST ?= $(BUILD)/$(LEVEL)/place.v
DEF ?= $(BUILD)/$(LEVEL)/place.def
PYTHON3 ?= python3
SCAN_MAX_LENGTH ?= 500
SLVT_LIMIT ?= 35
SIM_TIMEOUT ?= 3600

# The top instantiates l2_slice, whose own netlist and abstract these name.
SLICE_NETLIST ?= $(BUILD)/l2_slice/place.v
SLICE_LEF ?= $(BUILD)/l2_slice/l2_slice.lef

CHECK_DIR = $(BUILD)/scripts/$(LEVEL)
CHECK_TEST_DIR = $(BUILD)/scripts/tests

check_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
check_lef_options = $(addprefix --lef ,$(check_lefs))
check_macro_models = $(abspath tb/macros/l2_fault_pkg.sv tb/macros/l2_macro_array.sv \
  $(foreach name,$(MACRO_NAMES),tb/macros/$(name).sv))
check_libraries = $(BUILD)/scripts/libraries.f

ifeq ($(LEVEL),l2_top)
check_blocks = --block l2_slice=$(SLICE_NETLIST)
check_block_files = $(abspath $(SLICE_NETLIST))
check_rtl = $(TOP_RTL)
check_rtl_module = rtl/top/l2_top.sv
check_shift_holds = --set scan_en=1 --set test_mode=1 --set rst_n=1 --set hresetn=1
check_slvt_blocks = --block l2_slice
check_block_lefs = --lef $(SLICE_LEF)
else ifeq ($(LEVEL),l2_slice)
check_blocks =
check_block_files =
check_rtl = $(SLICE_RTL)
check_rtl_module = rtl/slice/l2_slice.sv
check_shift_holds = --set scan_en=1 --set test_mode=1 --set rst_n=1
check_slvt_blocks =
check_block_lefs =
else
$(error LEVEL must be l2_slice or l2_top, not $(LEVEL))
endif

check-netlist: check-chains check-scan-shift check-reset check-slvt check-utilization

# Cell models. The kit models its RVT cells only. LVT and SLVT cells have the
# same function, so the models are copied under each flavor's names.
check_cell_models = $(filter-out %/dff.v,$(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)))

$(BUILD)/scripts/cells.v: $(check_cell_models)
	@test -n "$(check_cell_models)" || { echo "FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	for flavor in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(check_cell_models); done > $@.new
	mv $@.new $@

$(check_libraries): $(BUILD)/scripts/cells.v
	echo $(abspath $<) > $@

# scan chains
check-chains:
	@mkdir -p $(CHECK_DIR)
	@echo "scan chains of $(NETLIST)"
	@$(PYTHON3) scripts/check_chains.py --netlist $(NETLIST) --module $(LEVEL) $(check_blocks) $(check_lef_options) \
	  --max-length $(SCAN_MAX_LENGTH) --json $(CHECK_DIR)/chains.json > $(CHECK_DIR)/chains.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/chains.log; exit $$status

# scan shift through every chain at once
check-scan-shift: check-chains $(check_libraries)
	@$(PYTHON3) scripts/scan_shift_bench.py --chains $(CHECK_DIR)/chains.json $(check_shift_holds) \
	  --output $(CHECK_DIR)/scan_shift_tb.sv
	@printf "%s\n" $(abspath $(CHECK_DIR)/scan_shift_tb.sv $(NETLIST)) $(check_block_files) $(check_macro_models) \
	  > $(CHECK_DIR)/scan_shift.f
	timeout $(SIM_TIMEOUT) $(call simulate,$(CHECK_DIR)/scan_shift.f,$(check_libraries),scan_shift_tb) \
	  > $(CHECK_DIR)/scan_shift.log 2>&1 || { tail -30 $(CHECK_DIR)/scan_shift.log; echo "FAIL: scan shift"; exit 1; }
	@grep -q "^scan shift PASS" $(CHECK_DIR)/scan_shift.log || { tail -30 $(CHECK_DIR)/scan_shift.log; exit 1; }
	@grep "^scan shift" $(CHECK_DIR)/scan_shift.log

# Four-state reset of the netlist and of the RTL. Both run before the result.
# $(call check_reset_run,NAME,SOURCE_OPTION,FILES)
define check_reset_run
	@$(PYTHON3) scripts/reset_bench.py --level $(LEVEL) $(2) --output $(CHECK_DIR)/reset_$(1)_tb.sv \
	  > $(CHECK_DIR)/reset_$(1).log 2>&1 || { cat $(CHECK_DIR)/reset_$(1).log; exit 1; }
	@printf "%s\n" $(abspath $(CHECK_DIR)/reset_$(1)_tb.sv $(3)) $(check_macro_models) > $(CHECK_DIR)/reset_$(1).f
	timeout $(SIM_TIMEOUT) $(call simulate,$(CHECK_DIR)/reset_$(1).f,$(check_libraries),reset_tb) \
	  >> $(CHECK_DIR)/reset_$(1).log 2>&1; \
	  sed -n '/^reset testbench/q;p' $(CHECK_DIR)/reset_$(1).log; \
	  grep -E "^(UNKNOWN|NOT SAMPLED|reset:)" $(CHECK_DIR)/reset_$(1).log; \
	  grep -q "^reset PASS" $(CHECK_DIR)/reset_$(1).log && echo "reset of the $(1) PASS" \
	  || { tail -5 $(CHECK_DIR)/reset_$(1).log; echo "FAIL: reset of the $(1)"; touch $(CHECK_DIR)/reset.failed; }
endef

check-reset: $(check_libraries)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/reset.failed
	$(call check_reset_run,netlist,--netlist $(NETLIST),$(NETLIST) $(check_block_files))
	$(call check_reset_run,rtl,--rtl $(check_rtl_module),$(check_rtl))
	@test ! -e $(CHECK_DIR)/reset.failed

# SLVT share
check-slvt:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON3) scripts/check_slvt.py --netlist $(NETLIST) --module $(LEVEL) $(check_slvt_blocks) $(check_lef_options) \
	  --limit $(SLVT_LIMIT) > $(CHECK_DIR)/slvt.log 2>&1; status=$$?; cat $(CHECK_DIR)/slvt.log; exit $$status

# utilization
check-utilization:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON3) scripts/check_utilization.py --def $(DEF) --netlist $(NETLIST) --module $(LEVEL) \
	  $(check_lef_options) $(check_block_lefs) > $(CHECK_DIR)/utilization.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/utilization.log; exit $$status

# Tests of the checks on the small inputs in tests/scripts. Each names the line
# that it must print, so that a crash never counts as the expected failure.
# $(call check_expect,NAME,pass|fail,PATTERN,COMMAND)
define check_expect
	@if { $(4); } > $(CHECK_TEST_DIR)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	if [ $$result = $(2) ] && grep -q -E "$(3)" $(CHECK_TEST_DIR)/$(1).log; then \
	  echo "$(1): $(2) as expected: $$(grep -m1 -E "$(3)" $(CHECK_TEST_DIR)/$(1).log)"; \
	else \
	  echo "$(1): MISS, expected $(2) with \"$(3)\", got $$result:"; \
	  tail -5 $(CHECK_TEST_DIR)/$(1).log; touch $(CHECK_TEST_DIR)/failed; \
	fi
endef

check_test_inputs = tests/scripts

check_chains_test = $(PYTHON3) scripts/check_chains.py --netlist $(check_test_inputs)/$(1) $(2) $(check_lef_options)

# $(call check_shift_test,NAME,NETLIST,MODULE,BLOCK_OPTION,BLOCK_FILES)
check_shift_test = $(PYTHON3) scripts/check_chains.py --netlist $(2) --module $(3) $(4) $(check_lef_options) \
  --json $(CHECK_TEST_DIR)/$(1).json && \
  $(PYTHON3) scripts/scan_shift_bench.py --chains $(CHECK_TEST_DIR)/$(1).json --set scan_en=1 \
  --output $(CHECK_TEST_DIR)/$(1)_tb.sv && \
  printf "%s\n" $(abspath $(CHECK_TEST_DIR)/$(1)_tb.sv $(2) $(5)) > $(CHECK_TEST_DIR)/$(1).f && \
  timeout 600 $(call simulate,$(CHECK_TEST_DIR)/$(1).f,$(check_libraries),scan_shift_tb)

# $(call check_reset_test,NAME,NETLIST)
check_reset_test = $(PYTHON3) scripts/reset_bench.py --level l2_slice --netlist $(2) \
  --output $(CHECK_TEST_DIR)/$(1)_tb.sv && \
  printf "%s\n" $(abspath $(CHECK_TEST_DIR)/$(1)_tb.sv $(2)) > $(CHECK_TEST_DIR)/$(1).f && \
  timeout 600 $(call simulate,$(CHECK_TEST_DIR)/$(1).f,$(check_libraries),reset_tb)

judge_level_test = $(PYTHON3) scripts/judge_signoff.py level --design l2_slice --log $(check_test_inputs)/$(1) \
  --status $(CHECK_TEST_DIR)/$(2)

judge_flat_test = $(PYTHON3) scripts/judge_signoff.py flat --mode func --corner FF \
  --summary $(check_test_inputs)/$(1) --status $(2) --pending $(check_test_inputs)/$(3)

check_test_block = --block scan_block=$(check_test_inputs)/chains_good.v

check-scripts: $(check_libraries)
	@rm -rf $(CHECK_TEST_DIR) && mkdir -p $(CHECK_TEST_DIR)
	$(call check_expect,chains-good,pass,^scan chains PASS,\
	  $(call check_chains_test,chains_good.v,--module scan_block))
	$(call check_expect,chains-long,fail,chain 0: 3 flops$(comma) over 2,\
	  $(call check_chains_test,chains_good.v,--module scan_block --max-length 2))
	$(call check_expect,chains-mixed,fail,chain 0: mixes clock domains clk$(comma) hclk,\
	  $(call check_chains_test,chains_mixed.v,--module scan_block))
	$(call check_expect,chains-broken,fail,chain 0: broken: passes through NAND2xp33_ASAP7_75t_R chain_gate,\
	  $(call check_chains_test,chains_broken.v,--module scan_block))
	$(call check_expect,chains-orphan,fail,1 scan flops are on no chain \(c0\),\
	  $(call check_chains_test,chains_orphan.v,--module scan_block))
	$(call check_expect,chains-top,pass,^scan chains PASS,\
	  $(call check_chains_test,chains_top.v,--module scan_top $(check_test_block)))
	$(call check_expect,chains-top-cut,fail,chain 1 of block u_block1 is on no chain,\
	  $(call check_chains_test,chains_top_cut.v,--module scan_top $(check_test_block)))
	$(call check_expect,shift-good,pass,^scan shift PASS,\
	  $(call check_shift_test,shift-good,$(check_test_inputs)/chains_good.v,scan_block))
	$(call check_expect,shift-top,pass,^scan shift PASS,\
	  $(call check_shift_test,shift-top,$(check_test_inputs)/chains_top.v,scan_top,$(check_test_block),\
	  $(check_test_inputs)/chains_good.v))
	$(call check_expect,shift-stuck,fail,^chain 0 FAIL,\
	  $(call check_shift_test,shift-stuck,$(check_test_inputs)/shift_stuck.v,scan_block))
	$(call check_expect,reset-good,pass,^reset PASS,\
	  $(call check_reset_test,reset-good,$(check_test_inputs)/reset_good.v))
	$(call check_expect,reset-unreset,fail,^UNKNOWN cl_req_ready,\
	  $(call check_reset_test,reset-unreset,$(check_test_inputs)/reset_unreset.v))
	$(call check_expect,slvt-limit,pass,SLVT share 60.00% \(limit 70%\): PASS,\
	  $(PYTHON3) scripts/check_slvt.py --netlist $(check_test_inputs)/slvt_over.v --module slvt_block --limit 70 \
	  $(check_lef_options))
	$(call check_expect,slvt-over,fail,SLVT share 60.00% is over 35%,\
	  $(PYTHON3) scripts/check_slvt.py --netlist $(check_test_inputs)/slvt_over.v --module slvt_block \
	  $(check_lef_options))
	$(call check_expect,slvt-unknown,fail,cells of no known flavor: INVx1_CUSTOM 1,\
	  $(PYTHON3) scripts/check_slvt.py --netlist $(check_test_inputs)/slvt_unknown.v --module slvt_block \
	  $(check_lef_options))
	$(call check_expect,utilization-good,pass,^standard-cell area \(um2\) +0.190$$,\
	  $(PYTHON3) scripts/check_utilization.py --def $(check_test_inputs)/util_good.def $(check_lef_options))
	$(call check_expect,utilization-unplaced,fail,1 components are not placed \(i2\),\
	  $(PYTHON3) scripts/check_utilization.py --def $(check_test_inputs)/util_unplaced.def $(check_lef_options))
	$(call check_expect,utilization-unsized,fail,cells with no size in the LEFs: BUFx2_CUSTOM 1,\
	  $(PYTHON3) scripts/check_utilization.py --def $(check_test_inputs)/util_unsized.def $(check_lef_options))
	$(call check_expect,utilization-missing,fail,1 instances of the netlist are missing from the DEF \(i4\),\
	  $(PYTHON3) scripts/check_utilization.py --def $(check_test_inputs)/util_good.def \
	  --netlist $(check_test_inputs)/util_block.v --module util_block $(check_lef_options))
	@test ! -e $(CHECK_TEST_DIR)/failed || { echo "FAIL: a test of the checks missed"; exit 1; }
	@echo "tests of the checks: all as expected"

# Tests of the verdict script of a whole sign-off, in a folder of their own so
# that they can run beside check-scripts.
check-judge: CHECK_TEST_DIR := $(BUILD)/checks/judge_tests
check-judge:
	@rm -rf $(CHECK_TEST_DIR) && mkdir -p $(CHECK_TEST_DIR)
	@echo 0 > $(CHECK_TEST_DIR)/status0; echo 1 > $(CHECK_TEST_DIR)/status1
	$(call check_expect,judge-pass,pass,^PASS l2_slice: SIGNOFF PASS,\
	  $(call judge_level_test,judge_pass.log,status0))
	$(call check_expect,judge-open,pass,^PASS l2_slice: SIGNOFF OPEN,\
	  $(call judge_level_test,judge_open.log,status0))
	$(call check_expect,judge-partial,fail,^FAIL l2_slice: sign-off exit 0$(comma) last line: SIGNOFF PARTIAL,\
	  $(call judge_level_test,judge_partial.log,status0))
	$(call check_expect,judge-killed,fail,^FAIL l2_slice: sign-off exit 0$(comma) last line: PASS  coverage,\
	  $(call judge_level_test,judge_killed.log,status0))
	$(call check_expect,judge-exit,fail,^FAIL l2_slice: sign-off exit 1,\
	  $(call judge_level_test,judge_pass.log,status1))
	$(call check_expect,judge-no-status,fail,^FAIL l2_slice: exit status not read,\
	  $(call judge_level_test,judge_pass.log,absent))
	$(call check_expect,judge-other-level,fail,^FAIL l2_top: sign-off exit 0,\
	  $(PYTHON3) scripts/judge_signoff.py level --design l2_top --log $(check_test_inputs)/judge_pass.log \
	  --status $(CHECK_TEST_DIR)/status0)
	$(call check_expect,judge-flat-met,pass,^PASS project:flat_timing:func.FF: met,\
	  $(call judge_flat_test,judge_flat_pass.rpt,0,judge_pending_empty))
	$(call check_expect,judge-flat-stale,fail,^FAIL project:flat_timing:func.FF: timing is met,\
	  $(call judge_flat_test,judge_flat_pass.rpt,0,judge_pending_listed))
	$(call check_expect,judge-flat-miss,fail,signoff/pending has no row for it,\
	  $(call judge_flat_test,judge_flat_miss.rpt,3,judge_pending_empty))
	$(call check_expect,judge-flat-listed,pass,^OPEN project:flat_timing:func.FF: hold -3.0 ps,\
	  $(call judge_flat_test,judge_flat_miss.rpt,3,judge_pending_listed))
	$(call check_expect,judge-flat-no-figure,fail,the pending row does not give hold -3.0 ps,\
	  $(call judge_flat_test,judge_flat_miss.rpt,3,judge_pending_no_figure))
	$(call check_expect,judge-flat-crash,fail,^FAIL project:flat_timing:func.FF: not judged \(exit 2\),\
	  $(call judge_flat_test,judge_flat_pass.rpt,2,judge_pending_empty))
	@test ! -e $(CHECK_TEST_DIR)/failed || { echo "FAIL: a test of the verdict script missed"; exit 1; }
	@echo "tests of the verdict script: all as expected"

# Unit testbench of the AHB-to-core register crossing, on the RTL alone, since its
# wire delays and forced flops have no meaning in a netlist.
CROSSING_DIR = $(BUILD)/checks/crossing
CROSSING_TIMEOUT ?= 120
crossing_files = tb/top/l2_ahb_crossing_tb.sv rtl/common/l2_reset_sync.sv rtl/common/l2_sync.sv \
  rtl/top/l2_ahb_slave.sv rtl/top/l2_reg_file.sv

check-crossing: $(check_libraries)
	@rm -rf $(CROSSING_DIR) && mkdir -p $(CROSSING_DIR)
	@printf "%s\n" $(abspath $(crossing_files)) > $(CROSSING_DIR)/crossing.f
	timeout $(CROSSING_TIMEOUT) $(call simulate,$(CROSSING_DIR)/crossing.f,$(check_libraries),l2_ahb_crossing_tb) \
	  > $(CROSSING_DIR)/crossing.log 2>&1; echo $$? > $(CROSSING_DIR)/crossing.status
	@grep -E "CASE .* (PASS|FAIL)" $(CROSSING_DIR)/crossing.log || true
	@grep -q "^BENCH PASS" $(CROSSING_DIR)/crossing.log && ! grep -q "BENCH FAIL" $(CROSSING_DIR)/crossing.log \
	  && test "$$(cat $(CROSSING_DIR)/crossing.status)" = 0 \
	  || { tail -20 $(CROSSING_DIR)/crossing.log; echo "FAIL: crossing testbench"; exit 1; }
	@echo "crossing testbench PASS"
