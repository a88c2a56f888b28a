# Hand-off views: gathering, standalone constraints and read-back (included by the Makefile after scripts/timing.mk)

.PHONY: views-collect views-sdc check-views check-views-tests

VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_work
VIEWS_TESTS ?= $(BUILD)/views_tests
VIEWS_SIGNOFF ?= $(BUILD)/signoff
VIEWS_ACTIVITY ?= $(ACTIVITY_DIR)
VIEW_LEVELS ?= l2_slice l2_top
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_RAILS := VDD VSS

# where each level's layout views are built
VIEWS_FROM_l2_slice ?= $(SLICE)
VIEWS_FROM_l2_top ?= $(TOP)

# $(call view_cell_libs,CORNER): the kit's cells, as flow/common.tcl reads them
view_cell_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(strip $(1))_nldm_*.lib*)))))

views-collect: $(addprefix views-collect-,$(VIEW_LEVELS))
	git describe --always --dirty > $(VIEWS_WORK)/commit
	for level in $(VIEW_LEVELS); do \
	  printf -- '- ``%s``: ``SIGNOFF %s``, from the run on the layout of these views\n' $$level \
	    "$$($(PYTHON3) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(VIEWS_DIR)/$$level/signoff.json)"; \
	done > $(VIEWS_WORK)/runs
	sed -e "/^\.\. Template/,/^$$/d" -e "s/@COMMIT@/$$(cat $(VIEWS_WORK)/commit)/" \
	  -e 's/@LEVELS@/``$(subst $(eval) ,`` and ``,$(strip $(VIEW_LEVELS)))``/' \
	  -e "/@RUNS@/r $(VIEWS_WORK)/runs" -e "/@RUNS@/d" \
	  doc/handoff_views.rst > $(VIEWS_DIR)/README
	ls -l $(addprefix $(VIEWS_DIR)/,$(VIEW_LEVELS))

# One level. Every input is checked before anything is written: each layout
# view must be no older than the database it describes, the sign-off run must
# be the one on this layout and hold every report, and the activity must be
# newer than the netlists that it was simulated on.
view_netlists = $(VIEWS_FROM_$(1))/$(1).v $(if $(filter l2_top,$(1)),$(VIEWS_FROM_l2_slice)/l2_slice.v)
view_reports = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(foreach check,setup hold,timing/$(mode)/$(corner)/$(check).rpt))) $(foreach rail,$(VIEW_RAILS),ir/$(rail).log) \
  $(if $(filter l2_top,$(1)),$(foreach rail,$(VIEW_RAILS),ir/$(rail).voltage.csv))

views-collect-%:
	@test -n "$(VIEWS_FROM_$*)" || { echo "FAIL: no level $*"; exit 1; }
	@cd $(VIEWS_FROM_$*) && for file in eco.odb eco.def final.gds $*.lef $(foreach corner,$(VIEW_CORNERS),$*.$(corner).lib) \
	    $*.v $*.spef; do \
	  test -s $$file || { echo "FAIL: no $(VIEWS_FROM_$*)/$$file"; exit 1; }; \
	  test ! $$file -ot eco.odb || { echo "FAIL: $(VIEWS_FROM_$*)/$$file is older than eco.odb"; exit 1; }; \
	done
	@test -s $(VIEWS_SIGNOFF)/$*/report.json || { echo "FAIL: no $(VIEWS_SIGNOFF)/$*/report.json"; exit 1; }
	@for file in eco.def final.gds; do \
	  sum=$$(sha256sum < $(VIEWS_FROM_$*)/$$file | cut -d" " -f1); \
	  grep -q "$*/$$file\": \"$$sum\"" $(VIEWS_SIGNOFF)/$*/report.json \
	    || { echo "FAIL: the sign-off run in $(VIEWS_SIGNOFF)/$* did not judge this $$file; run it again"; exit 1; }; \
	done
	@for report in $(call view_reports,$*); do \
	  test -s $(VIEWS_SIGNOFF)/$*/$$report || { echo "FAIL: no $(VIEWS_SIGNOFF)/$*/$$report"; exit 1; }; \
	done
	@for file in $*.vcd $*.saif $*.window; do \
	  test -s $(VIEWS_ACTIVITY)/$$file || { echo "FAIL: no $(VIEWS_ACTIVITY)/$$file"; exit 1; }; \
	done
	@for netlist in $(call view_netlists,$*); do for file in $*.vcd $*.saif; do \
	  test $(VIEWS_ACTIVITY)/$$file -nt $$netlist \
	    || { echo "FAIL: $(VIEWS_ACTIVITY)/$$file is older than the netlist $$netlist"; exit 1; }; \
	done; done

# layout views
	rm -rf $(VIEWS_DIR)/$* $(VIEWS_WORK)/$*
	mkdir -p $(VIEWS_DIR)/$*/timing $(VIEWS_DIR)/$*/ir $(VIEWS_WORK)/$*
	cp $(VIEWS_FROM_$*)/final.gds $(VIEWS_DIR)/$*/$*.gds
	cp $(addprefix $(VIEWS_FROM_$*)/,$*.lef $(foreach corner,$(VIEW_CORNERS),$*.$(corner).lib) $*.v $*.spef) \
	  $(VIEWS_DIR)/$*/

# standalone constraints
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory views-sdc VIEW_LEVEL=$* VIEW_MODE=$$mode VIEW_CORNER=$$corner || exit 1; \
	done; done

# sign-off reports
	cp $(VIEWS_SIGNOFF)/$*/report.json $(VIEWS_DIR)/$*/signoff.json
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do for check in setup hold; do \
	  cp $(VIEWS_SIGNOFF)/$*/timing/$$mode/$$corner/$$check.rpt $(VIEWS_DIR)/$*/timing/$$mode.$$corner.$$check.rpt \
	    || exit 1; done; done; done
	for rail in $(VIEW_RAILS); do cp $(VIEWS_SIGNOFF)/$*/ir/$$rail.log $(VIEWS_DIR)/$*/ir/$$rail.rpt || exit 1; done
	$(if $(filter l2_top,$*),$(PYTHON3) scripts/ir_by_instance.py \
	  $(foreach rail,$(VIEW_RAILS),--table $(rail)=$(VIEWS_SIGNOFF)/$*/ir/$(rail).voltage.csv) \
	  > $(VIEWS_DIR)/$*/ir/by_instance.rpt)

# power-virus activity
	cp $(VIEWS_ACTIVITY)/$*.vcd $(VIEWS_ACTIVITY)/$*.saif $(VIEWS_DIR)/$*/
	read start end < $(VIEWS_ACTIVITY)/$*.window && \
	  printf 'netlist %s.v\nclock_period_ns %s\nwindow_start_ns %s\nwindow_end_ns %s\n' \
	    $* $(ACTIVITY_PERIOD_NS) $$start $$end > $(VIEWS_DIR)/$*/$*.activity.txt

# One mode of one level at one corner, written by the layout tool from the
# routed database, its parasitics and the mode's own constraints. The top's
# macros are the slices, at the same corner.
VIEW_LEVEL ?= l2_slice
VIEW_MODE ?= func
VIEW_CORNER ?= SS
view_name = $(VIEW_LEVEL).$(VIEW_MODE).$(VIEW_CORNER)
view_macro_libs = $(if $(filter l2_top,$(1)),$(VIEWS_FROM_l2_slice)/l2_slice.$(2).lib,$(MACRO_LIBS))

views-sdc:
	@mkdir -p $(VIEWS_WORK)/$(VIEW_LEVEL) $(VIEWS_DIR)/$(VIEW_LEVEL)
	$(call layout,$(VIEWS_WORK)/$(VIEW_LEVEL),flow/standalone_sdc.tcl,constraints/$(VIEW_LEVEL).$(VIEW_MODE).sdc,sdc_$(VIEW_MODE).$(VIEW_CORNER),\
	  VIEW_DB=$(abspath $(VIEWS_FROM_$(VIEW_LEVEL))/eco.odb) VIEW_CORNER=$(VIEW_CORNER) \
	  VIEW_SPEF=$(abspath $(VIEWS_FROM_$(VIEW_LEVEL))/$(VIEW_LEVEL).spef) \
	  VIEW_MACRO_LIBS="$(abspath $(call view_macro_libs,$(VIEW_LEVEL),$(VIEW_CORNER)))" \
	  VIEW_SDC=$(abspath $(VIEWS_DIR)/$(VIEW_LEVEL)/$(view_name).sdc))

# Read-back, each in a fresh session of the timer: the slice's abstract with
# its timing view of each corner, and each level's standalone constraints of
# each mode and corner against its netlist. CHECK_VIEWS_IN=DIR reads another
# set of views.
CHECK_VIEWS_IN ?= $(VIEWS_DIR)
CHECK_VIEWS_OUT ?= $(VIEWS_WORK)/checks
CHECK_VIEW_LEVELS ?= $(VIEW_LEVELS)
view_tech_lef := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_TIMEOUT ?= 1800

# $(call read_abstract,VIEWS,CORNER,OUT): OUT.rpt and OUT.log
read_abstract = VIEW_CHECK=abstract VIEW_BLOCK=l2_slice VIEW_TOP_LAYER=M6 TECH_LEF=$(view_tech_lef) \
  VIEW_LEF=$(1)/l2_slice/l2_slice.lef VIEW_LIBS=$(1)/l2_slice/l2_slice.$(2).lib REPORT=$(strip $(3)).rpt \
  timeout $(VIEWS_TIMEOUT) $(TIMER) scripts/check_views.tcl > $(strip $(3)).log 2>&1 && tail -1 $(strip $(3)).rpt | grep -qx PASS

# $(call read_constraints,VIEWS,LEVEL,CORNER,SDC,OUT): OUT.rpt and OUT.log
read_constraints = VIEW_CHECK=constraints VIEW_BLOCK=$(2) VIEW_NETLIST=$(1)/$(2)/$(2).v VIEW_SDC=$(strip $(4)) \
  VIEW_LEFS="$(CELL_LEFS) $(if $(filter l2_top,$(2)),$(1)/l2_slice/l2_slice.lef,$(MACRO_LEFS))" REPORT=$(strip $(5)).rpt \
  VIEW_LIBS="$(call view_cell_libs,$(3)) $(if $(filter l2_top,$(2)),$(1)/l2_slice/l2_slice.$(3).lib,$(MACRO_LIBS))" \
  timeout $(VIEWS_TIMEOUT) $(TIMER) scripts/check_views.tcl > $(strip $(5)).log 2>&1 && tail -1 $(strip $(5)).rpt | grep -qx PASS

view_sdc = $(CHECK_VIEWS_IN)/$(1)/$(1).$(2).$(3).sdc
view_out = $(CHECK_VIEWS_OUT)/$(1).$(2).$(3)

# $(call view_verdict,LABEL,OUT): the report's last line
view_verdict = echo "$(1): $$(tail -1 $(2).rpt 2>/dev/null || echo 'no report')"

check-views:
	@rm -rf $(CHECK_VIEWS_OUT) && mkdir -p $(CHECK_VIEWS_OUT)
	@status=0; \
	$(foreach corner,$(VIEW_CORNERS),\
	  $(call read_abstract,$(CHECK_VIEWS_IN),$(corner),$(CHECK_VIEWS_OUT)/abstract.$(corner)) || status=1; \
	  $(call view_verdict,abstract and $(corner) timing view,$(CHECK_VIEWS_OUT)/abstract.$(corner));) \
	$(foreach level,$(CHECK_VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call read_constraints,$(CHECK_VIEWS_IN),$(level),$(corner),$(call view_sdc,$(level),$(mode),$(corner)),\
	    $(call view_out,$(level),$(mode),$(corner))) || status=1; \
	  $(call view_verdict,$(level) $(mode) $(corner) constraints,$(call view_out,$(level),$(mode),$(corner)));))) \
	if [ $$status -ne 0 ]; then grep -h "^FAIL" $(CHECK_VIEWS_OUT)/*.rpt | head -20; \
	  echo "view read-back failed, see $(CHECK_VIEWS_OUT)"; exit 1; fi

# Each read-back fed a broken copy of the slice's views must fail with its
# own message: the abstract without the pin cl_req_beat, without its M6
# obstruction or without its VDD pin, the abstract with no TT timing view
# beside it, the functional constraints with that port misspelt, and the same
# constraints sourcing another file. The gathering of the slice must stop,
# before it writes anything, on a sign-off run of another layout, on a run that
# left no timing reports, and on activity older than the netlist.
define expect_view_failure
	@if $(2); then echo "missed: $(1) passed"; touch $(VIEWS_TESTS)/missed; \
	elif grep -q "^FAIL.*$(strip $(4))" $(3).rpt; then echo "$(1): $$(grep -m1 '^FAIL' $(3).rpt)"; \
	else echo "missed: no '$(strip $(4))' in $(3).rpt"; touch $(VIEWS_TESTS)/missed; fi
endef

test_views = $(VIEWS_TESTS)/views
test_obstruction = $(VIEWS_TESTS)/no_obstruction
test_supply = $(VIEWS_TESTS)/no_supply
test_sdc = $(test_views)/l2_slice/l2_slice.func.SS.sdc
test_runs = $(VIEWS_TESTS)/runs

# $(call test_gathering,RUN,ACTIVITY): OUT.rpt holds make's output
test_gathering = $(MAKE) --no-print-directory views-collect-l2_slice VIEWS_SIGNOFF=$(test_runs)/$(1) \
  VIEWS_ACTIVITY=$(2) VIEWS_DIR=$(VIEWS_TESTS)/gathered VIEWS_WORK=$(VIEWS_TESTS)/gathered_work \
  > $(test_runs)/$(1).rpt 2>&1

check-views-tests:
	@rm -rf $(VIEWS_TESTS) && mkdir -p $(test_views)/l2_slice
	@test -s $(VIEWS_DIR)/l2_slice/l2_slice.lef || { echo "FAIL: no views in $(VIEWS_DIR): make views first"; exit 1; }
	awk '/^  PIN cl_req_beat$$/ { skip = 1 } !skip { print } /^  END cl_req_beat$$/ { skip = 0 }' \
	  $(VIEWS_DIR)/l2_slice/l2_slice.lef > $(test_views)/l2_slice/l2_slice.lef
	! grep -q "PIN cl_req_beat$$" $(test_views)/l2_slice/l2_slice.lef
	@mkdir -p $(test_obstruction)/l2_slice $(test_supply)/l2_slice
	sed '/^  OBS$$/,/^  END$$/{/^    LAYER M6 ;$$/{N;d}}' $(VIEWS_DIR)/l2_slice/l2_slice.lef \
	  > $(test_obstruction)/l2_slice/l2_slice.lef
	test $$(sed -n '/^  OBS$$/,/^  END$$/p' $(test_obstruction)/l2_slice/l2_slice.lef | grep -c "LAYER M6 ;") -eq 0
	awk '/^  PIN VDD$$/ { skip = 1 } !skip { print } /^  END VDD$$/ { skip = 0 }' \
	  $(VIEWS_DIR)/l2_slice/l2_slice.lef > $(test_supply)/l2_slice/l2_slice.lef
	! grep -q "PIN VDD$$" $(test_supply)/l2_slice/l2_slice.lef
	cp $(VIEWS_DIR)/l2_slice/l2_slice.SS.lib $(VIEWS_DIR)/l2_slice/l2_slice.v $(test_views)/l2_slice/
	cp $(VIEWS_DIR)/l2_slice/l2_slice.SS.lib $(test_obstruction)/l2_slice/
	cp $(VIEWS_DIR)/l2_slice/l2_slice.SS.lib $(test_supply)/l2_slice/
	sed 's/get_ports {cl_req_beat}/get_ports {cl_req_beet}/' $(VIEWS_DIR)/l2_slice/l2_slice.func.SS.sdc > $(test_sdc)
	grep -q "cl_req_beet" $(test_sdc)
	$(call expect_view_failure,abstract without cl_req_beat,\
	  $(call read_abstract,$(test_views),SS,$(VIEWS_TESTS)/missing_pin),$(VIEWS_TESTS)/missing_pin,\
	  pin cl_req_beat is missing from the abstract)
	$(call expect_view_failure,abstract without its M6 obstruction,\
	  $(call read_abstract,$(test_obstruction),SS,$(VIEWS_TESTS)/missing_obstruction),$(VIEWS_TESTS)/missing_obstruction,\
	  no obstruction on routing layer 6)
	$(call expect_view_failure,abstract without VDD,\
	  $(call read_abstract,$(test_supply),SS,$(VIEWS_TESTS)/missing_supply),$(VIEWS_TESTS)/missing_supply,\
	  no power pin in the abstract)
	$(call expect_view_failure,abstract without a TT view,\
	  $(call read_abstract,$(test_views),TT,$(VIEWS_TESTS)/missing_view),$(VIEWS_TESTS)/missing_view,\
	  missing input .*l2_slice.TT.lib)
	$(call expect_view_failure,constraints naming cl_req_beet,\
	  $(call read_constraints,$(test_views),l2_slice,SS,$(test_sdc),$(VIEWS_TESTS)/missing_port),\
	  $(VIEWS_TESTS)/missing_port,cl_req_beet)
	{ echo "source $(abspath constraints/l2_slice.func.sdc)"; cat $(VIEWS_DIR)/l2_slice/l2_slice.func.SS.sdc; } \
	  > $(VIEWS_TESTS)/sourcing.sdc
	$(call expect_view_failure,constraints that source a file,\
	  $(call read_constraints,$(test_views),l2_slice,SS,$(VIEWS_TESTS)/sourcing.sdc,$(VIEWS_TESTS)/sourcing),\
	  $(VIEWS_TESTS)/sourcing,line 1 is not a plain constraint)
	@mkdir -p $(test_runs)/other/l2_slice $(test_runs)/bare/l2_slice $(test_runs)/full/l2_slice $(test_runs)/old_activity
	printf '{"inputs": {"build/l2_slice/eco.def": "%s", "build/l2_slice/final.gds": "%s"}}\n' \
	  $$(sha256sum < $(VIEWS_FROM_l2_slice)/eco.def | cut -d" " -f1) \
	  $$(sha256sum < $(VIEWS_FROM_l2_slice)/final.gds | cut -d" " -f1) > $(test_runs)/bare/l2_slice/report.json
	sed 's/": "[0-9a-f]*"/": "0000"/g' $(test_runs)/bare/l2_slice/report.json > $(test_runs)/other/l2_slice/report.json
	cp $(test_runs)/bare/l2_slice/report.json $(test_runs)/full/l2_slice/
	for report in $(call view_reports,l2_slice); do \
	  mkdir -p $$(dirname $(test_runs)/full/l2_slice/$$report) && echo "stand-in" > $(test_runs)/full/l2_slice/$$report; done
	for file in l2_slice.vcd l2_slice.saif l2_slice.window; do \
	  echo "0 1" > $(test_runs)/old_activity/$$file && touch -d 2000-01-01 $(test_runs)/old_activity/$$file; done
	$(call expect_view_failure,gathering after a run of another layout,\
	  $(call test_gathering,other,$(VIEWS_ACTIVITY)),$(test_runs)/other,did not judge this eco.def)
	$(call expect_view_failure,gathering after a run without reports,\
	  $(call test_gathering,bare,$(VIEWS_ACTIVITY)),$(test_runs)/bare,no .*timing/func/SS/setup.rpt)
	$(call expect_view_failure,gathering with old activity,\
	  $(call test_gathering,full,$(test_runs)/old_activity),$(test_runs)/full,l2_slice.vcd is older than the netlist)
	@if [ -e $(VIEWS_TESTS)/gathered ]; then echo "missed: a stopped gathering wrote into $(VIEWS_TESTS)/gathered"; \
	  touch $(VIEWS_TESTS)/missed; fi
	@if [ -e $(VIEWS_TESTS)/missed ]; then echo "view tests: some missed"; exit 1; fi
	@echo "view tests: all 9 failed as expected"
