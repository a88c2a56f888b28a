# Tools of the flow and their command lines (included by the Makefile)

SYNTH  := gatesyn
LAYOUT := laypnr
SIM    := poppy
include tools/simulate.mk
include tools/activity.mk
EQUIV  := eqcheck

THREADS ?= 4
SYNTH_VT ?= RVT LVT SLVT

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACKBOXES,RESETS,BLOCK_LIBS)
define synthesize
	mkdir -p $(4)
	cd $(4) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(4)) \
	  SYNTH_FILE_LIST=$(abspath $(2)) SYNTH_SDC=$(abspath $(3)) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  SYNTH_BLACKBOXES="$(5)" SYNTH_RESETS="$(6)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(7)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTH) --run-record synth.run.json $(abspath tools/synth.tcl) > synth.log 2>&1 \
	  || { tail -20 synth.log; exit 1; }
	grep -h "FLOW-040" $(4)/synth.log
endef

# $(call layout,BLOCK_DIR,SCRIPT,SDC,LOG_NAME,SETTINGS)
define layout
	cd $(1) && PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(abspath $(1)) FLOW_DIR=$(abspath flow) \
	  HOOKS_DIR=$(abspath tools/hooks) SDC_FILE=$(abspath $(3)) $(5) \
	  $(LAYOUT) -no_init -no_splash -threads $(THREADS) --run-record $(4).run.json --no-guess \
	    -exit -log $(4).log $(abspath $(2)) \
	  > /dev/null 2>&1 || { grep -E "ERROR|Error|run ends" $(4).log | tail -20; exit 1; }
	grep -h "^figures" $(1)/$(4).log || true
endef

SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# Equivalence of a layout netlist with the RTL, scan_en held low and the scan
# outputs taken off both sides. Port buffers on the scan outputs are left
# driving a free wire. eqcheck refuses links and inputs in its working
# folder, so it runs in the real folder with its inputs one below. Where the
# reference holds x (a case without a default arm, for one), synthesis may have
# chosen any value, so the job takes x as a don't care.
# The hints of synthesis name, in their head, the keys that the job needs
# (clock_gates: as_enables, with inferred clock gates).
# $(call equivalence,TOP,FILE_LIST,NETLIST,HINTS,OUT_DIR,BLACKBOX_LIBS)
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	cd $$(realpath $(5)) && $(SYNTH) ref --top $(1) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS) $(6),--lib $(lib)) \
	  --remove-port scan_out -o in/ref.v --findings in/ref.found -f $(abspath $(2)) > ref.log 2>&1 \
	  || { tail -20 ref.log; exit 1; }
	perl -ne 'next if /^\s*(output \[\d+:0\] scan_out;|assign scan_out\[|scan_out,\s*$$)/; \
	  if (/^\s*scan_out\);/) { $$held =~ s/,\s*$$/);\n/; $$_ = ""; } \
	  if (!$$declared && /^\s*input /) { $$_ = " wire [191:0] scan_out_free;\n" . $$_; $$declared = 1; } \
	  s/\bscan_out\[/scan_out_free[/g; \
	  print $$held; $$held = $$_; END { print $$held; }' $(3) > $(5)/in/net.v
	cp -r $(4) $(5)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS) $(6),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(5)/in/ref.found \
	    && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  sed -n 's/^# the job needs //p' $(4)/hints.lec; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'equivalence.json'"; } > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQUIV) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -5 equivalence.log; exit 1; }
	grep -h "Verdict" $(5)/equivalence.log | sed 's/.*Verdict/Verdict/' | cut -c1-120
endef
comma := ,
