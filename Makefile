# Monchiquite-L2 build: synthesis, floorplan, power grid and placement of both levels

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
SIGNOFF ?= signoff
BUILD := build

include tools/tools.mk

EQUIV_CLOCKS := 'clk'

MACRO_NAMES := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

COMMON_RTL := rtl/common/l2_pkg.sv $(filter-out rtl/common/l2_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
UNIT_RTL := rtl/slice/l2_slice_pkg.sv $(filter-out rtl/slice/l2_slice_pkg.sv,$(sort $(wildcard rtl/slice/*.sv)))
SLICE_RTL ?= $(COMMON_RTL) $(UNIT_RTL)
TOP_RTL ?= $(COMMON_RTL) $(UNIT_RTL) $(sort $(wildcard rtl/top/*.sv))
SLICE_SDC ?= constraints/l2_slice.func.sdc
TOP_SDC ?= constraints/l2_top.func.sdc

SLICE := $(BUILD)/l2_slice
TOP := $(BUILD)/l2_top

.PHONY: read-path check-read-path ci-slice-rtl ci-top-rtl cells-by-unit split-equivalence all slice slice-views views handoff signoff signoff-slice signoff-top judge-levels project-checks ir-by-instance check-ir-script top pictures ci ci-flow early check-floorplan check-bumps update-bumps clean-layout model FORCE

all: slice slice-views top

include scripts/checks.mk
include scripts/activity.mk
include scripts/timing.mk
include scripts/views.mk
include scripts/netlist_sims.mk

slice: $(SLICE)/place.odb
slice-views: $(SLICE)/l2_slice.lef $(foreach corner,SS TT FF,$(SLICE)/l2_slice.$(corner).lib)
top: $(TOP)/place.odb

# $(call snapshot,BLOCK_DIR,FILES): a copy of the sources and their list, in order
define snapshot
	rm -rf $(1)/rtl && mkdir -p $(1)/rtl
	cp $(2) $(1)/rtl/
	printf "%s\n" $(foreach file,$(2),$(abspath $(1)/rtl/$(notdir $(file)))) > $(1)/files.f
endef

# Stage keys. A stage reruns when the content of its inputs changes, not their
# dates: its key is rewritten only when the sums of its inputs and settings differ.
# Two makes may check one key at once (the top's make checks the slice's), so
# each writes its own temporary file.
define key
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# l2_slice
$(SLICE)/synth.key: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl FORCE
	$(call key,$(SYNTH_VT))

# Synthesis and the equivalence reference read one copy of the RTL, taken as
# synthesis starts, so that edits during a run cannot set them apart.
$(SLICE)/synth.v: $(SLICE)/synth.key
	$(call snapshot,$(SLICE),$(SLICE_RTL))
	$(call synthesize,l2_slice,$(SLICE)/files.f,$(SLICE_SDC),$(SLICE),,rst_n)

$(SLICE)/floorplan.key: $(SLICE)/synth.v $(SLICE_SDC) flow/common.tcl flow/scan_swap.tcl \
		flow/l2_slice/setup.tcl flow/l2_slice/floorplan.tcl FORCE
	$(call key)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.key
	$(call layout,$(SLICE),flow/l2_slice/floorplan.tcl,$(SLICE_SDC),floorplan)

$(SLICE)/pdn.key: $(SLICE)/floorplan.odb flow/common.tcl flow/l2_slice/setup.tcl flow/l2_slice/pdn.tcl FORCE
	$(call key)

$(SLICE)/pdn.odb: $(SLICE)/pdn.key
	$(call layout,$(SLICE),flow/l2_slice/pdn.tcl,$(SLICE_SDC),pdn)

$(SLICE)/place.key: $(SLICE)/pdn.odb $(SLICE_SDC) flow/common.tcl flow/scan_stitch.tcl \
		flow/l2_slice/setup.tcl flow/l2_slice/place.tcl $(wildcard tools/hooks/*.tcl) FORCE
	$(call key)

$(SLICE)/place.odb: $(SLICE)/place.key
	$(call layout,$(SLICE),flow/l2_slice/place.tcl,$(SLICE_SDC),place)

$(SLICE)/cts.key: $(SLICE)/place.odb $(SLICE_SDC) flow/common.tcl flow/l2_slice/setup.tcl flow/cts.tcl \
		flow/l2_slice/clock.tcl $(wildcard tools/hooks/cts_*.tcl) FORCE
	$(call key)

$(SLICE)/cts.odb: $(SLICE)/cts.key
	$(call layout,$(SLICE),flow/cts.tcl,$(SLICE_SDC),cts,BLOCK=l2_slice)

$(SLICE)/groute.key: $(SLICE)/cts.odb $(SLICE_SDC) flow/common.tcl flow/l2_slice/setup.tcl flow/groute.tcl \
		$(wildcard tools/hooks/groute_*.tcl) FORCE
	$(call key)

$(SLICE)/groute.odb: $(SLICE)/groute.key
	$(call layout,$(SLICE),flow/groute.tcl,$(SLICE_SDC),groute,BLOCK=l2_slice)

$(SLICE)/route.key: $(SLICE)/groute.odb $(SLICE_SDC) flow/common.tcl flow/l2_slice/setup.tcl flow/route.tcl \
		$(wildcard tools/hooks/route_*.tcl) FORCE
	$(call key)

$(SLICE)/route.odb: $(SLICE)/route.key
	$(call layout,$(SLICE),flow/route.tcl,$(SLICE_SDC),route,BLOCK=l2_slice)

# The ECO repairs what the route left under the margins, or passes the routed
# design through unchanged. Everything after it reads its database.
$(SLICE)/eco.key: $(SLICE)/route.odb $(SLICE_SDC) flow/common.tcl flow/l2_slice/setup.tcl flow/eco.tcl \
		flow/l2_slice/eco.tcl $(wildcard tools/hooks/route_*.tcl tools/hooks/eco_*.tcl) FORCE
	$(call key)

$(SLICE)/eco.odb: $(SLICE)/eco.key
	$(call layout,$(SLICE),flow/l2_slice/eco.tcl,$(SLICE_SDC),eco,BLOCK=l2_slice)

# stream file: the routed DEF with the kit's cells, merged by KLayout
PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

# $(call stream,DEF,GDS,LEFS,CELL_GDS)
define stream
	GDS_DEF=$(1) GDS_OUT=$(2) GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(3)" GDS_CELLS="$(4)" \
	  GDS_ALLOW_EMPTY='^(fakeram|fakeregfile)' $(PYTHON) flow/gds.py > $(basename $(2)).gds.log 2>&1 \
	  || { tail -5 $(basename $(2)).gds.log; exit 1; }
	tail -1 $(basename $(2)).gds.log
endef

$(SLICE)/final.gds: $(SLICE)/eco.odb flow/gds.py
	$(call stream,$(SLICE)/eco.def,$@,$(CELL_LEFS) $(MACRO_LEFS),$(CELL_GDS))

# abstract and one timing view a corner, each corner in a session of its own,
# from the slice after its ECO (SLICE_VIEW_STAGE=place gives early views for the top)
SLICE_VIEW_STAGE ?= eco

$(SLICE)/l2_slice.lef $(SLICE)/l2_slice.SS.lib &: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(SLICE_SDC) flow/views.tcl
	$(call layout,$(SLICE),flow/views.tcl,$(SLICE_SDC),views_SS,BLOCK=l2_slice CORNER=SS VIEW_STAGE=$(SLICE_VIEW_STAGE))

$(SLICE)/l2_slice.FF.lib $(SLICE)/l2_slice.TT.lib: $(SLICE)/l2_slice.%.lib: $(SLICE)/$(SLICE_VIEW_STAGE).odb \
		$(SLICE_SDC) flow/views.tcl
	$(call layout,$(SLICE),flow/views.tcl,$(SLICE_SDC),views_$*,BLOCK=l2_slice CORNER=$* VIEW_STAGE=$(SLICE_VIEW_STAGE))

# checks on the placed slice
$(SLICE)/equivalence.ok: $(SLICE)/place.odb
	$(call equivalence,l2_slice,$(SLICE)/files.f,$(SLICE)/place.v,$(SLICE)/hints,$(SLICE)/equivalence)
	touch $@

$(SLICE)/check_floorplan.ok: $(SLICE)/place.odb scripts/check_floorplan.tcl
	BLOCK=l2_slice DEF=$(SLICE)/place.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow BUILD_DIR=$(SLICE) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(SLICE)/check_floorplan.log 2>&1 \
	  || { grep -E "FAIL|Error" $(SLICE)/check_floorplan.log; exit 1; }
	grep -E "outline|scan:|clock gates:|pass" $(SLICE)/check_floorplan.log
	touch $@

$(SLICE)/early.ok: $(SLICE)/place.odb
	$(SIGNOFF) run -j $(THREADS) signoff/l2_slice.toml --early $(SLICE)/place.def > $(SLICE)/early.log 2>&1 \
	  || { tail -30 $(SLICE)/early.log; exit 1; }
	tail -1 $(SLICE)/early.log
	touch $@

ci-flow: $(SLICE)/place.odb $(SLICE)/equivalence.ok $(SLICE)/check_floorplan.ok

# The slice's split into units, proved equal to the single module it came from.
# Both sides come from git. The split's netlist gets the single module's register
# names back, and the single module's synthesis gives the hints. Synthesis ends
# the port list on scan_out, which the job's netlist filter does not take out.
SPLIT_BEFORE ?= 9db7179
SPLIT_AFTER ?= HEAD
SPLIT_PROOF := $(BUILD)/split_proof

split-equivalence:
	rm -rf $(SPLIT_PROOF) && mkdir -p $(SPLIT_PROOF)/before $(SPLIT_PROOF)/after
	git archive $(SPLIT_BEFORE) rtl/common rtl/slice | tar -x -C $(SPLIT_PROOF)/before
	git archive $(SPLIT_AFTER) rtl/common rtl/slice | tar -x -C $(SPLIT_PROOF)/after
	for side in before after; do dir=$(abspath $(SPLIT_PROOF))/$$side/rtl; \
	  { echo $$dir/common/l2_pkg.sv; ls $$dir/common/*.sv | grep -v /l2_pkg.sv; \
	    ls $$dir/slice/l2_slice_pkg.sv 2>/dev/null; ls $$dir/slice/*.sv | grep -v /l2_slice_pkg.sv; \
	  } > $(SPLIT_PROOF)/$$side.f; done
	$(call synthesize,l2_slice,$(SPLIT_PROOF)/before.f,$(SLICE_SDC),$(SPLIT_PROOF)/before_synth,,rst_n)
	$(call synthesize,l2_slice,$(SPLIT_PROOF)/after.f,$(SLICE_SDC),$(SPLIT_PROOF)/after_synth,,rst_n)
	python3 scripts/split_names.py $(SPLIT_PROOF)/after_synth/synth.v $(SPLIT_PROOF)/after_named.v
	sed -i 's/, scan_out);/);/' $(SPLIT_PROOF)/after_named.v
	$(call equivalence,l2_slice,$(SPLIT_PROOF)/before.f,$(SPLIT_PROOF)/after_named.v,\
	  $(SPLIT_PROOF)/before_synth/hints,$(SPLIT_PROOF)/equivalence)

# Continuous integration, the two levels side by side: sign-off's RTL checks of
# each level (lock, design, bench, coverage), the slice's flow through placement
# with its checks, sign-off's early checks of both levels (the top's needs the
# routed slice's timing views), and the tests of the project's own scripts. The
# mutant check is left to the whole sign-off runs of 'make signoff', which run it
# anyway, at about an hour a level.
ci:
	$(MAKE) -j 4 ci-slice-rtl ci-top-rtl ci-flow early check-scripts check-ir-script check-read-path check-judge check-crossing

# Each level's RTL checks get five jobs, the layout steps their own four threads.
CI_JOBS ?= 5
SIGNOFF_JOBS ?= 8

ci-slice-rtl:
	@mkdir -p $(BUILD)
	$(SIGNOFF) run -j $(CI_JOBS) signoff/l2_slice.toml --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/ci_l2_slice > $(BUILD)/ci_l2_slice.log 2>&1 || { tail -40 $(BUILD)/ci_l2_slice.log; exit 1; }
	tail -1 $(BUILD)/ci_l2_slice.log

ci-top-rtl:
	@mkdir -p $(BUILD)
	$(SIGNOFF) run -j $(CI_JOBS) signoff/l2_top.toml --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/ci_l2_top > $(BUILD)/ci_l2_top.log 2>&1 || { tail -40 $(BUILD)/ci_l2_top.log; exit 1; }
	tail -1 $(BUILD)/ci_l2_top.log

# Cells of each unit, from a synthesis that groups the cells into the modules
# they come from, of the same sources as each level's own synthesis
UNITS := $(BUILD)/units

cells-by-unit: export SYNTH_GROUP_BY_MODULE := 1
cells-by-unit: $(SLICE)/synth.v $(TOP)/synth.v
	$(call synthesize,l2_slice,$(SLICE)/files.f,$(SLICE_SDC),$(UNITS)/l2_slice,,rst_n)
	$(call synthesize,l2_top,$(TOP)/files.f,$(TOP_SDC),$(UNITS)/l2_top,l2_slice,rst_n hresetn,$(abspath $(SLICE)/l2_slice.SS.lib))
	python3 scripts/cells_by_unit.py $(UNITS)/l2_slice/synth.cells.rpt l2_slice | tee $(UNITS)/l2_slice.txt
	python3 scripts/cells_by_unit.py $(UNITS)/l2_top/synth.cells.rpt l2_top | tee $(UNITS)/l2_top.txt

# signoff's early checks: the slice on its placement, the top on its netlist
early: $(SLICE)/early.ok $(TOP)/early.ok

# Layout pictures, drawn at 0.25 um a pixel (coarser drops the cells) and cut
# to 32 colors to keep them small.
runs/l2_slice_place.png: $(SLICE)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="" PICTURE_DEF=$(SLICE)/place.def \
	  PICTURE_RESOLUTION=0.25 PICTURE_PNG=$@ openroad -no_init -no_splash -exit flow/picture.tcl > $(SLICE)/picture.log 2>&1
	convert $@ -colors 32 $@

runs/l2_slice_route.png: $(SLICE)/eco.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="" PICTURE_DEF=$(SLICE)/eco.def \
	  PICTURE_RESOLUTION=0.25 PICTURE_PNG=$@ openroad -no_init -no_splash -exit flow/picture.tcl > $(SLICE)/picture.log 2>&1
	convert $@ -colors 32 $@

# the README's pictures
runs/l2_slice_place_small.png: runs/l2_slice_place.png
	convert $< -resize 200x -colors 32 $@

runs/l2_top_route_small.png: runs/l2_top_route.png
	convert $< -resize 600x -colors 32 $@

# l2_top, with the placed slice as a block
$(TOP)/synth.key: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE)/l2_slice.SS.lib FORCE
	$(call key,$(SYNTH_VT))

$(TOP)/synth.v: $(TOP)/synth.key
	$(call snapshot,$(TOP),$(TOP_RTL))
	$(call synthesize,l2_top,$(TOP)/files.f,$(TOP_SDC),$(TOP),l2_slice,rst_n hresetn,$(abspath $(SLICE)/l2_slice.SS.lib))

$(TOP)/floorplan.key: $(TOP)/synth.v $(TOP_SDC) $(SLICE)/l2_slice.lef flow/common.tcl flow/scan_swap.tcl \
		flow/l2_top/setup.tcl flow/l2_top/floorplan.tcl FORCE
	$(call key)

$(TOP)/floorplan.odb: $(TOP)/floorplan.key
	$(call layout,$(TOP),flow/l2_top/floorplan.tcl,$(TOP_SDC),floorplan)

$(TOP)/pdn.key: $(TOP)/floorplan.odb flow/common.tcl flow/l2_top/setup.tcl flow/l2_top/pdn.tcl FORCE
	$(call key)

$(TOP)/pdn.odb: $(TOP)/pdn.key
	$(call layout,$(TOP),flow/l2_top/pdn.tcl,$(TOP_SDC),pdn)

$(TOP)/place.key: $(TOP)/pdn.odb $(TOP_SDC) flow/common.tcl flow/scan_stitch.tcl \
		flow/l2_top/setup.tcl flow/l2_top/regions.tcl flow/l2_top/place.tcl $(wildcard tools/hooks/*.tcl) FORCE
	$(call key)

$(TOP)/place.odb: $(TOP)/place.key
	$(call layout,$(TOP),flow/l2_top/place.tcl,$(TOP_SDC),place)

$(TOP)/cts.key: $(TOP)/place.odb $(TOP_SDC) flow/common.tcl flow/l2_top/setup.tcl flow/cts.tcl \
		flow/l2_top/clock.tcl flow/l2_top/clock_gates.tcl $(wildcard tools/hooks/cts_*.tcl) FORCE
	$(call key)

$(TOP)/cts.odb: $(TOP)/cts.key
	$(call layout,$(TOP),flow/cts.tcl,$(TOP_SDC),cts,BLOCK=l2_top)

$(TOP)/groute.key: $(TOP)/cts.odb $(TOP_SDC) flow/common.tcl flow/l2_top/setup.tcl flow/groute.tcl \
		$(wildcard tools/hooks/groute_*.tcl) FORCE
	$(call key)

$(TOP)/groute.odb: $(TOP)/groute.key
	$(call layout,$(TOP),flow/groute.tcl,$(TOP_SDC),groute,BLOCK=l2_top)

$(TOP)/route.key: $(TOP)/groute.odb $(TOP_SDC) flow/common.tcl flow/l2_top/setup.tcl flow/route.tcl \
		$(wildcard tools/hooks/route_*.tcl) FORCE
	$(call key)

$(TOP)/route.odb: $(TOP)/route.key
	$(call layout,$(TOP),flow/route.tcl,$(TOP_SDC),route,BLOCK=l2_top)

$(TOP)/eco.key: $(TOP)/route.odb $(TOP_SDC) flow/common.tcl flow/l2_top/setup.tcl flow/eco.tcl \
		flow/l2_top/eco.tcl $(wildcard tools/hooks/route_*.tcl tools/hooks/eco_*.tcl) FORCE
	$(call key)

$(TOP)/eco.odb: $(TOP)/eco.key
	$(call layout,$(TOP),flow/l2_top/eco.tcl,$(TOP_SDC),eco,BLOCK=l2_top)

$(TOP)/final.gds: $(TOP)/eco.odb $(SLICE)/final.gds flow/gds.py
	$(call stream,$(TOP)/eco.def,$@,$(CELL_LEFS) $(MACRO_LEFS) $(SLICE)/l2_slice.lef,$(CELL_GDS) $(SLICE)/final.gds)

# Sign-off's feed points at the supply bumps, from the top's grid. The file is
# committed, since sign-off's configuration includes it; the check below fails
# when the grid has moved the straps under it.
$(TOP)/bumps.toml: $(TOP)/pdn.odb flow/l2_top/bumps.tcl flow/l2_top/setup.tcl
	$(call layout,$(TOP),flow/l2_top/bumps.tcl,$(TOP_SDC),bumps)

check-bumps: $(TOP)/bumps.toml
	cmp $(TOP)/bumps.toml signoff/l2_top.bumps.toml || { echo "signoff/l2_top.bumps.toml is stale: make update-bumps"; exit 1; }

update-bumps: $(TOP)/bumps.toml
	cp $< signoff/l2_top.bumps.toml

$(TOP)/l2_top.lef $(TOP)/l2_top.SS.lib &: $(TOP)/eco.odb $(TOP_SDC) flow/views.tcl flow/l2_top/views.tcl
	$(call layout,$(TOP),flow/l2_top/views.tcl,$(TOP_SDC),views_SS,BLOCK=l2_top CORNER=SS VIEW_STAGE=eco)

$(TOP)/l2_top.FF.lib $(TOP)/l2_top.TT.lib: $(TOP)/l2_top.%.lib: $(TOP)/eco.odb $(TOP_SDC) flow/views.tcl \
		flow/l2_top/views.tcl
	$(call layout,$(TOP),flow/l2_top/views.tcl,$(TOP_SDC),views_$*,BLOCK=l2_top CORNER=$* VIEW_STAGE=eco)

# Hand-off views of both levels, gathered in build/views: stream, abstract,
# timing per corner, netlist, parasitics, standalone constraints of each mode
# and corner, sign-off's timing and drop reports and the power-virus activity
# (VCD and SAIF of the final netlist over the virus window). The gathering and
# the read-back of the views are in scripts/views.mk.
VIEW_FILES = $(1)/final.gds $(1)/$(2).lef $(foreach corner,SS TT FF,$(1)/$(2).$(corner).lib) $(1)/$(2).v $(1)/$(2).spef

$(SLICE)/l2_slice.v $(SLICE)/l2_slice.spef &: $(SLICE)/eco.odb $(SLICE_SDC) flow/parasitics.tcl
	$(call layout,$(SLICE),flow/parasitics.tcl,$(SLICE_SDC),parasitics,BLOCK=l2_slice)

$(TOP)/l2_top.v $(TOP)/l2_top.spef &: $(TOP)/eco.odb $(TOP_SDC) flow/parasitics.tcl
	$(call layout,$(TOP),flow/parasitics.tcl,$(TOP_SDC),parasitics,BLOCK=l2_top)

views: $(call VIEW_FILES,$(SLICE),l2_slice) $(call VIEW_FILES,$(TOP),l2_top)
	$(MAKE) activity LEVEL=l2_slice
	$(MAKE) activity LEVEL=l2_top
	$(MAKE) views-collect
	$(MAKE) check-views

# SIGNOFF_FLAGS=--record writes a run's figures to runs/signoff.csv, which later
# runs are held to within 2%.
SIGNOFF_FLAGS ?=

# Whole sign-off, slice first: the top's check of levels needs the slice's run.
# Each run's exit status is kept, so that the top and the project's own checks
# run after a slice that fails; the verdicts are judged at the end.
signoff-slice: $(SLICE)/final.gds $(SLICE)/eco.odb slice-views
	@mkdir -p $(BUILD)/verdicts
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/l2_slice.toml > $(BUILD)/signoff.l2_slice.log 2>&1; \
	  echo $$? > $(BUILD)/verdicts/l2_slice.status; tail -1 $(BUILD)/signoff.l2_slice.log

signoff-top: $(TOP)/final.gds $(TOP)/eco.odb
	@mkdir -p $(BUILD)/verdicts
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/l2_top.toml > $(BUILD)/signoff.l2_top.log 2>&1; \
	  echo $$? > $(BUILD)/verdicts/l2_top.status; tail -1 $(BUILD)/signoff.l2_top.log

# A level passes on SIGNOFF PASS, or SIGNOFF OPEN with its misses pending, and
# exit 0; a killed run, PARTIAL, FAIL or ERROR fails.
judge-levels:
	@status=0; for level in l2_slice l2_top; do \
	  $(PYTHON3) scripts/judge_signoff.py level --design $$level --log $(BUILD)/signoff.$$level.log \
	    --status $(BUILD)/verdicts/$$level.status || status=1; done; exit $$status

# The top's layout is built while the slice's run goes on: it reads only the
# slice's views, and the slice's run reads nothing of the top.
signoff:
	rm -rf $(BUILD)/verdicts && mkdir -p $(BUILD)/verdicts
	$(MAKE) $(SLICE)/final.gds $(SLICE)/eco.odb slice-views
	$(MAKE) signoff-slice & slice_run=$$!; \
	  $(MAKE) $(TOP)/final.gds $(TOP)/eco.odb > $(BUILD)/make_top_layout.log 2>&1; top_layout=$$?; \
	  wait $$slice_run; slice_status=$$?; \
	  test $$top_layout -eq 0 || { tail -30 $(BUILD)/make_top_layout.log; exit 1; }; \
	  test $$slice_status -eq 0
	$(MAKE) signoff-top
	$(MAKE) -k project-checks; echo "project checks: $$?" > $(BUILD)/verdicts/project
	cat $(BUILD)/verdicts/project
	$(MAKE) --no-print-directory judge-levels
	grep -qx "project checks: 0" $(BUILD)/verdicts/project

runs/l2_top_route.png: $(TOP)/eco.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(abspath $(SLICE)/l2_slice.lef)" \
	  PICTURE_DEF=$(TOP)/eco.def PICTURE_RESOLUTION=0.5 PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(TOP)/picture.log 2>&1
	convert $@ -colors 32 $@

# The project's own checks of the final layouts, each level and corner in turn.
# Flat timing passes a miss only where signoff/pending lists it with its figures.
project-checks: $(SLICE)/l2_slice.spef $(TOP)/l2_top.spef
	$(MAKE) check-netlist LEVEL=l2_slice NETLIST=$(SLICE)/eco.v DEF=$(SLICE)/eco.def
	$(MAKE) check-netlist LEVEL=l2_top NETLIST=$(TOP)/eco.v DEF=$(TOP)/eco.def \
	  SLICE_NETLIST=$(SLICE)/eco.v SLICE_LEF=$(SLICE)/l2_slice.lef
	for level in l2_slice l2_top; do for corner in SS FF; do \
	  $(MAKE) clock-tree LEVEL=$$level CORNER=$$corner CLOCK_DESIGN=$(BUILD)/$$level/eco.odb \
	    CLOCK_SPEF=$(BUILD)/$$level/$$level.spef || exit 1; done; done
	$(MAKE) flat-timing-all FLAT_PENDING=signoff/pending
	$(MAKE) ir-by-instance
	$(MAKE) check-bumps

# Worst drop of each rail at each slice instance of the top, from sign-off's
# drop tables. The slice's own drop, from its own run, comes on top of it.
IR_TABLES = $(foreach net,VDD VSS,--table $(net)=$(BUILD)/signoff/l2_top/ir/$(net).voltage.csv)

ir-by-instance:
	python3 scripts/ir_by_instance.py $(IR_TABLES) | tee $(TOP)/ir_by_instance.rpt

# The drop script must fail on a table with no voltage column and on a drop
# over its limit.
check-ir-script:
	! python3 scripts/ir_by_instance.py --table VDD=tests/scripts/ir_no_voltage.csv > /dev/null
	printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_slice0,VDD,M6,1,1,0.69\n' \
	  > $(BUILD)/ir_over.csv
	! python3 scripts/ir_by_instance.py --table VDD=$(BUILD)/ir_over.csv --limit 1.0 > /dev/null
	python3 scripts/ir_by_instance.py --table VDD=$(BUILD)/ir_over.csv --limit 2.0 > /dev/null
	@echo "drop script: fails as expected on both bad inputs"

runs/l2_top_place.png: $(TOP)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(abspath $(SLICE)/l2_slice.lef)" \
	  PICTURE_DEF=$(TOP)/place.def PICTURE_RESOLUTION=0.25 PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(TOP)/picture.log 2>&1
	convert $@ -colors 32 $@

$(TOP)/check_floorplan.ok: $(TOP)/place.odb scripts/check_floorplan.tcl
	BLOCK=l2_top DEF=$(TOP)/place.def PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow BUILD_DIR=$(TOP) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(TOP)/check_floorplan.log 2>&1 \
	  || { grep -E "FAIL|Error" $(TOP)/check_floorplan.log; exit 1; }
	grep -E "outline|scan:|clock gates:|pass" $(TOP)/check_floorplan.log
	touch $@

$(TOP)/early.ok: $(TOP)/synth.v $(SLICE)/l2_slice.TT.lib $(SLICE)/l2_slice.FF.lib
	$(SIGNOFF) run -j $(THREADS) signoff/l2_top.toml --early $(TOP)/synth.v > $(TOP)/early.log 2>&1 \
	  || { tail -30 $(TOP)/early.log; exit 1; }
	tail -1 $(TOP)/early.log
	touch $@

check-floorplan: $(SLICE)/check_floorplan.ok $(TOP)/check_floorplan.ok

pictures: runs/l2_slice_place.png runs/l2_slice_place_small.png runs/l2_top_place.png runs/l2_slice_route.png \
  runs/l2_top_route.png runs/l2_top_route_small.png

clean-layout:
	rm -f $(SLICE)/*.key $(TOP)/*.key

FORCE:

# protocol models, outside CI
model:
	$(MAKE) -C model
