SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
MODE ?= func
PYTHON ?= python3

LANE_OUT ?= build/lane
TOP_OUT ?= build/top
LANE_JSON ?= designs/pcl_lane.json
TOP_JSON ?= design.json

OPENROAD = openroad -exit -no_init -threads $(THREADS)
MODES = func func_iso shift mbist
VIEW_CORNERS = SS TT FF

.PHONY: all ci-flow FORCE
.DELETE_ON_ERROR:

all: top-report

# CONTENT HASHES
# A stage reruns only when the content of one of its inputs changes. Each input has a hash file that
# is rewritten only when the hash differs, and the stage depends on the hash files.
define hash_rule
$(1)/hash/%.sha256: % FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $$< | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call hash_rule,$(LANE_OUT)))
$(eval $(call hash_rule,$(TOP_OUT)))
FORCE:

hashed = $(addprefix $(1)/hash/,$(addsuffix .sha256,$(2)))
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

LANE_VIEWS = $(LANE_OUT)/views/pcl_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_OUT)/views/pcl_lane_$(corner).lib)
lane_FILES = flow/common.tcl flow/lane/setup.tcl constraints/pcl_lane.sdc
top_FILES = flow/common.tcl flow/top/setup.tcl constraints/pcl_top.sdc $(LANE_VIEWS)
lane_OUT = $(LANE_OUT)
top_OUT = $(TOP_OUT)
lane_JSON = $(LANE_JSON)
top_JSON = $(TOP_JSON)

# STAGES
define synth_stage
$($(1)_OUT)/synth.v: $$(call hashed,$($(1)_OUT),flow/stages/synth.tcl flow/common.tcl flow/$(1)/setup.tcl $($(1)_JSON) $$(call rtl_files,$($(1)_JSON)))
	@mkdir -p $($(1)_OUT)/logs
	@echo "$(1): synth"
	@LEVEL=$(1) OUT=$($(1)_OUT) DESIGN_JSON=$($(1)_JSON) yosys -q -l $($(1)_OUT)/logs/synth.log -c flow/stages/synth.tcl > /dev/null \
	  || { tail -20 $($(1)_OUT)/logs/synth.log; exit 1; }
$(1)-synth: $($(1)_OUT)/synth.v
.PHONY: $(1)-synth
endef

# $(call openroad_stage,LEVEL,STAGE,OUTPUT,INPUT,EXTRA INPUTS)
define openroad_stage
$($(1)_OUT)/$(3): $$(call hashed,$($(1)_OUT),flow/stages/$(2).tcl $($(1)_FILES) $($(1)_OUT)/$(4) $(5))
	@mkdir -p $($(1)_OUT)/logs
	@echo "$(1): $(2)"
	@LEVEL=$(1) OUT=$($(1)_OUT) LANE_OUT=$(LANE_OUT) SIGNOFF_MODE=$(if $(filter report,$(2)),$(MODE),func) THREADS=$(THREADS) \
	  $(OPENROAD) flow/stages/$(2).tcl > $($(1)_OUT)/logs/$(2).log 2>&1 \
	  || { grep -v STA-1212 $($(1)_OUT)/logs/$(2).log | tail -20; exit 1; }
$(1)-$(2): $($(1)_OUT)/$(3)
.PHONY: $(1)-$(2)
endef

define level_rules
$(eval $(call synth_stage,$(1)))
$(eval $(call openroad_stage,$(1),scan,2_scan.odb,synth.v,))
$(eval $(call openroad_stage,$(1),floorplan,3_floorplan.odb,2_scan.odb,flow/$(1)/floorplan.tcl))
$(eval $(call openroad_stage,$(1),macros,4_macros.odb,3_floorplan.odb,flow/$(1)/macros.tcl))
$(eval $(call openroad_stage,$(1),pins,5_pins.odb,4_macros.odb,flow/pins/pcl_$(1).pins))
$(eval $(call openroad_stage,$(1),taps,6_taps.odb,5_pins.odb,))
$(eval $(call openroad_stage,$(1),pdn,7_pdn.odb,6_taps.odb,flow/$(1)/pdn.tcl $(2)))
$(eval $(call openroad_stage,$(1),gplace,8_gplace.odb,7_pdn.odb,$(wildcard flow/$(1)/place.tcl)))
$(eval $(call openroad_stage,$(1),dplace,9_dplace.odb,8_gplace.odb,))
$(eval $(call openroad_stage,$(1),report,placed_timing_$(MODE).rpt,9_dplace.odb,))
$(eval $(call openroad_stage,$(1),stitch,10_stitch.odb,9_dplace.odb,))
$(eval $(call openroad_stage,$(1),cts,11_cts.odb,10_stitch.odb,flow/$(1)/clock.tcl flow/clock_leaves.tcl))
$(eval $(call openroad_stage,$(1),grt,12_grt.odb,11_cts.odb,))
$(eval $(call openroad_stage,$(1),route,13_route.odb,12_grt.odb,))
$(eval $(call openroad_stage,$(1),eco,14_eco.odb,13_route.odb,flow/$(1)/eco.tcl))
$(eval $(call openroad_stage,$(1),final,final.odb,14_eco.odb,))
$(1)-place: $(1)-dplace $(1)-report
.PHONY: $(1)-place
endef
$(eval $(call level_rules,lane,))
$(eval $(call level_rules,top,flow/bumps.csv constraints/pcl_top.upf))

# LANE ABSTRACT
# One session a view: with several corners loaded, a view takes the slow corner's clock-to-output.
$(LANE_OUT)/views/pcl_lane.lef: $(call hashed,$(LANE_OUT),flow/stages/abstract.tcl $(lane_FILES) $(LANE_OUT)/final.odb)
	@echo "lane: abstract"
	@LEVEL=lane OUT=$(LANE_OUT) VIEW=lef $(OPENROAD) flow/stages/abstract.tcl > $(LANE_OUT)/logs/abstract_lef.log 2>&1 \
	  || { tail -20 $(LANE_OUT)/logs/abstract_lef.log; exit 1; }
$(LANE_OUT)/views/pcl_lane_%.lib: $(call hashed,$(LANE_OUT),flow/stages/abstract.tcl $(lane_FILES) $(LANE_OUT)/final.odb)
	@echo "lane: timing view $*"
	@LEVEL=lane OUT=$(LANE_OUT) VIEW=$* $(OPENROAD) flow/stages/abstract.tcl > $(LANE_OUT)/logs/abstract_$*.log 2>&1 \
	  || { grep -v STA-1212 $(LANE_OUT)/logs/abstract_$*.log | tail -20; exit 1; }
lane-abstract: $(LANE_VIEWS)
.PHONY: lane-abstract

# TOP ABSTRACT
# The block as chip integration places it twice on the chip: its own abstract, with the M8-M9 straps
# and the bump sites as supply pins, and its Liberty, one session a corner as for the lane.
TOP_VIEWS = $(TOP_OUT)/views/pcl_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_OUT)/views/pcl_top_$(corner).lib)
$(TOP_OUT)/views/pcl_top.lef: $(call hashed,$(TOP_OUT),flow/stages/top_abstract.tcl $(top_FILES) flow/bumps.csv $(TOP_OUT)/final.odb)
	@mkdir -p $(TOP_OUT)/logs
	@echo "top: abstract"
	@OUT=$(TOP_OUT) LANE_OUT=$(LANE_OUT) VIEW=lef $(OPENROAD) flow/stages/top_abstract.tcl > $(TOP_OUT)/logs/abstract_lef.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/abstract_lef.log; exit 1; }
$(TOP_OUT)/views/pcl_top_%.lib: $(call hashed,$(TOP_OUT),flow/stages/top_abstract.tcl flow/stages/top_input_slews.tcl $(top_FILES) $(TOP_OUT)/final.odb $(LANE_OUT)/final.odb)
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/abstract
	@echo "top: timing view $*"
	@OUT=$(TOP_OUT) LANE_OUT=$(LANE_OUT) VIEW=$* sta -no_init -exit -threads $(THREADS) flow/stages/top_input_slews.tcl > $(TOP_OUT)/logs/input_slews_$*.log 2>&1 \
	  || { grep -v STA-1212 $(TOP_OUT)/logs/input_slews_$*.log | tail -20; exit 1; }
	@OUT=$(TOP_OUT) LANE_OUT=$(LANE_OUT) VIEW=$* sta -no_init -exit -threads $(THREADS) flow/stages/top_abstract.tcl > $(TOP_OUT)/logs/abstract_$*.log 2>&1 \
	  || { grep -v STA-1212 $(TOP_OUT)/logs/abstract_$*.log | tail -20; exit 1; }
top-abstract: $(TOP_VIEWS)
.PHONY: top-abstract

# The top's views under a wrapper, at SS and FF, against flat timing of the whole netlist. The table
# goes to $(CHECKS_OUT)/top_views/table.txt.
TOP_VIEWS_OUT ?= $(CHECKS_OUT)/top_views
TOP_VIEWS_CHECK = TOP_VIEWS_DIR=$(TOP_OUT)/views TOP_NETLIST=$(TOP_OUT)/final.v LANE_NETLIST=$(LANE_OUT)/final.v \
  TOP_SPEF=$(TOP_OUT)/final.spef LANE_SPEF=$(LANE_OUT)/final.spef THREADS=$(THREADS)
top-views-check: $(TOP_VIEWS)
	@$(TOP_VIEWS_CHECK) REPORT_DIR=$(TOP_VIEWS_OUT) bash scripts/top_views_check.sh

# Each case spoils the view in the wrapper session at SS, and its first line names the port group
# that must then fail. The flat slacks are those of the last top-views-check run, which must come first.
TOP_VIEWS_CASES = $(wildcard tests/cases/top_views_*.tcl)
top-views-check-fails: $(TOP_VIEWS)
	$(call spoiled_cases,top_views,$(TOP_VIEWS_CASES),$(TOP_VIEWS_CHECK) CORNERS=SS FLAT_FROM=$(TOP_VIEWS_OUT) REPORT_DIR=$(CHECKS_OUT)/spoiled/top_views SPOIL=$$case bash scripts/top_views_check.sh)
.PHONY: top-views-check top-views-check-fails

# FLOW CHECKS
# Each mode's SDC on the placed database: no unmatched name, no unconstrained endpoint; macros legal;
# every supply pin connected.
define checks_rule
$(1)-checks-$(2): $($(1)_OUT)/$(2).odb
	@for mode in $(MODES); do \
	  LEVEL=$(1) OUT=$($(1)_OUT) LANE_OUT=$(LANE_OUT) STAGE=$(2) SIGNOFF_MODE=$$$$mode $(OPENROAD) flow/stages/checks.tcl \
	    > $($(1)_OUT)/logs/checks_$(2)_$$$$mode.log 2>&1 \
	    || { grep "checks:" $($(1)_OUT)/logs/checks_$(2)_$$$$mode.log; tail -3 $($(1)_OUT)/logs/checks_$(2)_$$$$mode.log; exit 1; }; \
	  grep "checks:" $($(1)_OUT)/logs/checks_$(2)_$$$$mode.log; \
	done
.PHONY: $(1)-checks-$(2)
endef
# Each case under tests/cases/checks_* spoils the placed lane or its SDC in memory, and the checks must
# fail on what its first line names.
CHECKS_CASES = $(wildcard tests/cases/checks_*.tcl)
checks-fail: $(LANE_OUT)/9_dplace.odb
	@test -n "$(CHECKS_CASES)"
	@for case in $(CHECKS_CASES); do \
	  item=$$(head -1 $$case | sed -n 's/^# \([a-z_]*\):.*/\1/p'); \
	  log=$(LANE_OUT)/logs/$$(basename $$case .tcl).log; \
	  if LEVEL=lane OUT=$(LANE_OUT) STAGE=9_dplace SIGNOFF_MODE=func SPOIL=$$case $(OPENROAD) flow/stages/checks.tcl > $$log 2>&1; then \
	    echo "the flow checks passed on $$case"; exit 1; \
	  fi; \
	  grep -q "checks: FAIL $$item" $$log || { echo "the flow checks did not fail $$item on $$case"; tail -5 $$log; exit 1; }; \
	  grep -h "checks: FAIL" $$log | head -2; \
	done
	@echo "the flow checks failed on each of $(words $(CHECKS_CASES)) spoiled cases, on the item each spoils"
.PHONY: checks-fail

$(eval $(call checks_rule,lane,8_gplace))
$(eval $(call checks_rule,lane,9_dplace))
$(eval $(call checks_rule,top,8_gplace))
$(eval $(call checks_rule,top,9_dplace))

# FLOORPLAN CHECK
lane-check-floorplan: $(LANE_OUT)/9_dplace.odb
	@LEVEL=lane OUT=$(LANE_OUT) STAGE=9_dplace $(OPENROAD) scripts/check_floorplan.tcl | grep "check_floorplan\|passed"
top-check-floorplan: $(TOP_OUT)/9_dplace.odb
	@LEVEL=top OUT=$(TOP_OUT) LANE_OUT=$(LANE_OUT) STAGE=9_dplace $(OPENROAD) scripts/check_floorplan.tcl | grep "check_floorplan\|passed"
floorplan-check: lane-check-floorplan
floorplan-check-bad: check-floorplan-fails

# Each case under tests/cases/ spoils a copy of the placed lane in memory. Its first line names the
# item that must then fail, and the check must fail on that item.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)
check-floorplan-fails: $(LANE_OUT)/9_dplace.odb
	@test -n "$(FLOORPLAN_CASES)"
	@for case in $(FLOORPLAN_CASES); do \
	  item=$$(head -1 $$case | sed -n 's/^# \([a-z_]*\):.*/\1/p'); \
	  log=$(LANE_OUT)/logs/$$(basename $$case .tcl).log; \
	  if LEVEL=lane OUT=$(LANE_OUT) STAGE=9_dplace SPOIL=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check_floorplan passed on $$case"; exit 1; \
	  fi; \
	  grep -q "FAIL $$item:" $$log || { echo "check_floorplan did not fail $$item on $$case"; tail -5 $$log; exit 1; }; \
	  grep -h "FAIL" $$log; \
	done
	@echo "check_floorplan failed on each of $(words $(FLOORPLAN_CASES)) spoiled cases, on the item each spoils"
.PHONY: lane-check-floorplan top-check-floorplan check-floorplan-fails floorplan-check floorplan-check-bad

# CI
# The lane through detailed placement and scan stitching, with its checks.
ci-flow: $(LANE_OUT)/10_stitch.odb
	@$(MAKE) --no-print-directory lane-checks-9_dplace
	@$(MAKE) --no-print-directory checks-fail
	@$(MAKE) --no-print-directory lane-check-floorplan
	@$(MAKE) --no-print-directory check-floorplan-fails
	@$(MAKE) --no-print-directory lane-check-chains
	@$(MAKE) --no-print-directory check-chains-fails

# GENERATED TABLES
pin-tables:
	$(PYTHON) scripts/pin_tables.py flow/pins
bump-map: $(TOP_OUT)/4_macros.odb
	OUT=$(TOP_OUT) $(OPENROAD) scripts/bump_map.tcl > $(TOP_OUT)/logs/bump_map.log
.PHONY: pin-tables bump-map

# GDS
ASAP7 = $(FLOW_HOME)/platforms/asap7
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH = --lyt $(ASAP7)/KLayout/asap7.lyt --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef
GDS_LEFS = $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeram7_2048x39.lef
GDS_CELLS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The final stage writes the DEF beside its database.
$(LANE_OUT)/final.def: $(LANE_OUT)/final.odb ;
$(TOP_OUT)/final.def: $(TOP_OUT)/final.odb ;

$(LANE_OUT)/final.gds: $(call hashed,$(LANE_OUT),scripts/stream_gds.py $(LANE_OUT)/final.def)
	@mkdir -p $(LANE_OUT)/logs
	@echo "lane: gds"
	@$(GDS_PYTHON) scripts/stream_gds.py --def $(LANE_OUT)/final.def --design pcl_lane $(GDS_TECH) \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@ > $(LANE_OUT)/logs/gds.log 2>&1 \
	  || { grep -v "^Warning: DEF UNITS" $(LANE_OUT)/logs/gds.log | tail -20; exit 1; }
lane-gds: $(LANE_OUT)/final.gds

# The lane's abstract places the four copies, and the lane's own GDS fills them.
$(TOP_OUT)/final.gds: $(call hashed,$(TOP_OUT),scripts/stream_gds.py $(TOP_OUT)/final.def $(LANE_OUT)/views/pcl_lane.lef $(LANE_OUT)/final.gds)
	@mkdir -p $(TOP_OUT)/logs
	@echo "top: gds"
	@$(GDS_PYTHON) scripts/stream_gds.py --def $(TOP_OUT)/final.def --design pcl_top $(GDS_TECH) \
	  --lef $(GDS_LEFS) $(LANE_OUT)/views/pcl_lane.lef --gds $(GDS_CELLS) $(LANE_OUT)/final.gds \
	  --out $@ > $(TOP_OUT)/logs/gds.log 2>&1 \
	  || { grep -v "^Warning: DEF UNITS" $(TOP_OUT)/logs/gds.log | tail -20; exit 1; }
top-gds: $(TOP_OUT)/final.gds
.PHONY: lane-gds top-gds

# Each case under tests/cases/stream_* is a small routed DEF. Its first line names the item on which
# streaming must fail, or 'pass'.
STREAM_CASES = $(wildcard tests/cases/stream_*.def)
STREAM_OUT ?= build/stream-cases
check-gds-fails: $(LANE_OUT)/views/pcl_lane.lef
	@test -n "$(STREAM_CASES)"
	@mkdir -p $(STREAM_OUT)
	@for case in $(STREAM_CASES); do \
	  item=$$(head -1 $$case | sed -n 's/^# \([a-z_]*\):.*/\1/p'); \
	  name=$$(basename $$case .def); \
	  $(GDS_PYTHON) scripts/stream_gds.py --def $$case --design pcl_stream_case $(GDS_TECH) \
	    --lef $(GDS_LEFS) $(LANE_OUT)/views/pcl_lane.lef --gds $(GDS_CELLS) \
	    --out $(STREAM_OUT)/$$name.gds > $(STREAM_OUT)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ "$$item" = pass ]; then \
	    [ $$status = 0 ] || { echo "stream_gds failed on $$case"; tail -5 $(STREAM_OUT)/$$name.log; exit 1; }; \
	    echo "$$case: passed"; \
	  else \
	    [ $$status != 0 ] || { echo "stream_gds passed on $$case"; exit 1; }; \
	    grep -q "FAIL $$item:" $(STREAM_OUT)/$$name.log || { echo "stream_gds did not fail $$item on $$case"; tail -5 $(STREAM_OUT)/$$name.log; exit 1; }; \
	    grep -h "FAIL" $(STREAM_OUT)/$$name.log; \
	  fi; \
	done
	@echo "stream_gds failed each spoiled case on the item it names, and passed the rest"
.PHONY: check-gds-fails

# OWN CHECKS
# Each check prints one PASS or FAIL line and fails its target on FAIL. Inputs are the whole sign-off
# runs and the final databases. Any input can be set on the command line, for example
# make flat-timing TOP_NETLIST=... LANE_NETLIST=... TOP_SPEF=none LANE_SPEF=none CLOCK_TREE_BUILT=0.
TOP_RUN ?= build/signoff/pcl_top
LANE_RUN ?= build/signoff/pcl_lane
CLOCK_STAGE ?= final
FLAT_JOBS ?= 3
CHECKS_OUT ?= build/checks

flat-timing:
	@TOP_RUN=$(TOP_RUN) LANE_RUN=$(LANE_RUN) JOBS=$(FLAT_JOBS) REPORT_DIR=$(CHECKS_OUT)/flat_timing bash scripts/flat_timing.sh

slvt-share: $(LANE_OUT)/final.odb $(TOP_OUT)/final.odb
	@LANE_ODB=$(LANE_OUT)/final.odb TOP_ODB=$(TOP_OUT)/final.odb $(OPENROAD) scripts/slvt_share.tcl | grep "^slvt_share:"

ir-total:
	@LANE_REPORT=$(LANE_RUN)/report.json TOP_REPORT=$(TOP_RUN)/report.json $(PYTHON) scripts/ir_total.py

clock-tree: $(LANE_OUT)/$(CLOCK_STAGE).odb $(TOP_OUT)/$(CLOCK_STAGE).odb
	@LANE_ODB=$(LANE_OUT)/$(CLOCK_STAGE).odb TOP_ODB=$(TOP_OUT)/$(CLOCK_STAGE).odb LANE_OUT=$(LANE_OUT) REPORT_DIR=$(CHECKS_OUT)/clock_tree bash scripts/clock_tree.sh

# Checks of the databases alone, and those that read both sign-off runs.
OWN_CHECKS_BUILT = slvt-share lane-check-floorplan top-check-floorplan lane-check-chains top-check-chains clock-tree netsim exception-endpoints upf-check top-views-check
OWN_CHECKS_RUNS = flat-timing ir-total
own-checks: $(OWN_CHECKS_BUILT) $(OWN_CHECKS_RUNS)
.PHONY: flat-timing slvt-share ir-total clock-tree own-checks

# TIMING EXCEPTIONS
# The endpoints that each exception of both SDCs covers, in every mode, on the final databases with
# their SPEF. One session a level and mode, then a last one that prints the rows of the exception
# table in the specification and fails if any session failed or printed no verdict.
TOP_ODB ?= $(TOP_OUT)/final.odb
TOP_SPEF ?= $(TOP_OUT)/final.spef
LANE_ODB ?= $(LANE_OUT)/final.odb
LANE_SPEF ?= $(LANE_OUT)/final.spef
EXCEPTIONS_OUT ?= $(CHECKS_OUT)/exception_endpoints

exception-endpoints:
	@mkdir -p $(EXCEPTIONS_OUT)
	@status=0; \
	for level in lane top; do \
	  for mode in $(MODES); do \
	    odb=$(LANE_ODB); spef=$(LANE_SPEF); \
	    if [ $$level = top ]; then odb=$(TOP_ODB); spef=$(TOP_SPEF); fi; \
	    log=$(EXCEPTIONS_OUT)/$${level}_$$mode.log; \
	    rm -f $(EXCEPTIONS_OUT)/$${level}_$$mode.tsv; \
	    LEVEL=$$level ODB=$$odb SPEF=$$spef LANE_OUT=$(LANE_OUT) SIGNOFF_MODE=$$mode REPORT_DIR=$(EXCEPTIONS_OUT) \
	      timeout 1800 $(OPENROAD) scripts/exception_endpoints.tcl > $$log 2>&1 || status=1; \
	    grep "^exception_endpoints: $$level $$mode \|^exception_endpoints: \(PASS\|FAIL\)" $$log \
	      || { echo "exception_endpoints: FAIL $$level $$mode: no verdict, see $$log"; status=1; }; \
	  done; \
	done; \
	TABLE=$(EXCEPTIONS_OUT)/table.rst REPORT_DIR=$(EXCEPTIONS_OUT) $(OPENROAD) scripts/exception_endpoints.tcl \
	  > $(EXCEPTIONS_OUT)/table.log 2>&1 || status=1; \
	cat $(EXCEPTIONS_OUT)/table.rst 2>/dev/null; \
	grep "^exception_endpoints: \(PASS\|FAIL\)" $(EXCEPTIONS_OUT)/table.log \
	  || { echo "exception_endpoints: FAIL table: no verdict, see $(EXCEPTIONS_OUT)/table.log"; status=1; }; \
	exit $$status

# A blanket false path added to the top in func.
EXCEPTION_ENDPOINTS_CASES = $(wildcard tests/cases/exception_endpoints_*.tcl)
exception-endpoints-fails:
	$(call spoiled_cases,exception_endpoints,$(EXCEPTION_ENDPOINTS_CASES),LEVEL=top ODB=$(TOP_ODB) SPEF=$(TOP_SPEF) LANE_OUT=$(LANE_OUT) SIGNOFF_MODE=func REPORT_DIR=$(CHECKS_OUT)/spoiled/exception_endpoints SPOIL=$$case $(OPENROAD) scripts/exception_endpoints.tcl)
.PHONY: exception-endpoints exception-endpoints-fails

# SPOILED CASES
# Each case spoils one input in memory, and its first line names the item on which the check must
# then fail. $(call spoiled_cases,CHECK,CASES,COMMAND) runs COMMAND once for each case in $$case.
define spoiled_cases
@test -n "$(2)"
@mkdir -p $(CHECKS_OUT)/spoiled
@for case in $(2); do \
  item=$$(head -1 $$case | sed -n 's/^# \([a-z_]*\):.*/\1/p'); \
  log=$(CHECKS_OUT)/spoiled/$$(basename $$case .tcl).log; \
  if $(3) > $$log 2>&1; then echo "$(1) passed on $$case"; exit 1; fi; \
  grep -q "^$(1): FAIL .*$$item: " $$log || { echo "$(1) did not fail $$item on $$case"; tail -3 $$log; exit 1; }; \
  grep "^$(1): FAIL" $$log | tail -1; \
done
@echo "$(1) failed on each of $(words $(2)) spoiled cases, on the item each spoils"
endef

# A lane path slowed inside lane 3, at the slow corner in func.
FLAT_TIMING_CASES = $(wildcard tests/cases/flat_timing_*.tcl)
flat-timing-fails:
	$(call spoiled_cases,flat_timing,$(FLAT_TIMING_CASES),TOP_RUN=$(TOP_RUN) LANE_RUN=$(LANE_RUN) MODES=func CORNERS=SS REPORT_DIR=$(CHECKS_OUT)/spoiled/flat_timing SPOIL=$$case bash scripts/flat_timing.sh)

# SLVT cells swapped into the placed lane.
SLVT_SHARE_CASES = $(wildcard tests/cases/slvt_share_*.tcl)
slvt-share-fails: $(LANE_OUT)/9_dplace.odb $(TOP_OUT)/9_dplace.odb
	$(call spoiled_cases,slvt_share,$(SLVT_SHARE_CASES),LANE_ODB=$(LANE_OUT)/9_dplace.odb TOP_ODB=$(TOP_OUT)/9_dplace.odb SPOIL=$$case $(OPENROAD) scripts/slvt_share.tcl)

# Channels and lanes of the placed top.
TOP_FLOORPLAN_CASES = $(wildcard tests/cases/top_floorplan_*.tcl)
top-check-floorplan-fails: $(TOP_OUT)/9_dplace.odb
	$(call spoiled_cases,check_floorplan,$(TOP_FLOORPLAN_CASES),LEVEL=top OUT=$(TOP_OUT) LANE_OUT=$(LANE_OUT) STAGE=9_dplace SPOIL=$$case $(OPENROAD) scripts/check_floorplan.tcl)

# The lane's clock tree, at the slow corner.
CLOCK_TREE_CASES = $(wildcard tests/cases/clock_tree_*.tcl)
clock-tree-fails: $(LANE_OUT)/11_cts.odb
	$(call spoiled_cases,clock_tree,$(CLOCK_TREE_CASES),LEVELS=lane CORNERS=SS LANE_ODB=$(LANE_OUT)/11_cts.odb LANE_OUT=$(LANE_OUT) REPORT_DIR=$(CHECKS_OUT)/spoiled/clock_tree SPOIL=$$case bash scripts/clock_tree.sh)

# Sign-off reports written for the test, each pair with its expected item in the key "case" of the
# lane report. The case named pass must pass.
IR_TOTAL_CASES = $(patsubst %_lane.json,%,$(wildcard tests/cases/ir_total/*_lane.json))
ir-total-fails:
	@test -n "$(IR_TOTAL_CASES)"
	@mkdir -p $(CHECKS_OUT)/spoiled
	@for case in $(IR_TOTAL_CASES); do \
	  item=$$(sed -n 's/^{"case": "\([a-z_]*\):.*/\1/p' $${case}_lane.json); \
	  log=$(CHECKS_OUT)/spoiled/ir_total_$$(basename $$case).log; \
	  LANE_REPORT=$${case}_lane.json TOP_REPORT=$${case}_top.json $(PYTHON) scripts/ir_total.py > $$log 2>&1; \
	  status=$$?; \
	  if [ "$$item" = pass ]; then \
	    [ $$status -eq 0 ] || { echo "ir_total failed on $$case"; cat $$log; exit 1; }; \
	  else \
	    [ $$status -ne 0 ] || { echo "ir_total passed on $$case"; exit 1; }; \
	    grep -q "^ir_total: FAIL $$item: " $$log || { echo "ir_total did not fail $$item on $$case"; cat $$log; exit 1; }; \
	  fi; \
	  cat $$log; \
	done
	@echo "ir_total gave the expected verdict on each of $(words $(IR_TOTAL_CASES)) cases"

own-checks-fail: flat-timing-fails slvt-share-fails ir-total-fails check-floorplan-fails top-check-floorplan-fails check-chains-fails top-check-chains-fails clock-tree-fails netsim-fails exception-endpoints-fails upf-check-fails top-views-check-fails
.PHONY: flat-timing-fails slvt-share-fails top-check-floorplan-fails clock-tree-fails ir-total-fails own-checks-fail

# SCAN CHAINS
CHAIN_STAGE ?= 10_stitch
lane-check-chains: $(LANE_OUT)/$(CHAIN_STAGE).odb
	@LEVEL=lane OUT=$(LANE_OUT) STAGE=$(CHAIN_STAGE) $(OPENROAD) scripts/check_floorplan.tcl | grep "check_floorplan\|passed"
top-check-chains: $(TOP_OUT)/$(CHAIN_STAGE).odb
	@LEVEL=top OUT=$(TOP_OUT) LANE_OUT=$(LANE_OUT) STAGE=$(CHAIN_STAGE) $(OPENROAD) scripts/check_floorplan.tcl | grep "check_floorplan\|passed"

# A chain cut in the stitched lane, and at the top a lock-up latch bypassed and a synchroniser's
# first stage moved to the end of a chain.
STITCH_CASES = $(wildcard tests/cases/stitch_*.tcl)
check-chains-fails: $(LANE_OUT)/10_stitch.odb
	$(call spoiled_cases,check_floorplan,$(STITCH_CASES),LEVEL=lane OUT=$(LANE_OUT) STAGE=10_stitch SPOIL=$$case $(OPENROAD) scripts/check_floorplan.tcl)
TOP_STITCH_CASES = $(wildcard tests/cases/top_stitch_*.tcl)
top-check-chains-fails: $(TOP_OUT)/10_stitch.odb
	$(call spoiled_cases,check_floorplan,$(TOP_STITCH_CASES),LEVEL=top OUT=$(TOP_OUT) LANE_OUT=$(LANE_OUT) STAGE=10_stitch SPOIL=$$case $(OPENROAD) scripts/check_floorplan.tcl)
.PHONY: lane-check-chains top-check-chains check-chains-fails top-check-chains-fails

# NETLIST SIMULATIONS
# Four-state Icarus runs on the final netlists. Each prints one PASS or FAIL line, and the target
# fails with it. Each -fails target runs the same check on a spoiled input under tests/cases/ and
# passes only if the simulation itself fails there. The top scan runs take three cores. Every run
# of a target goes ahead after a failure, and the target fails at the end.
LANE_NETLIST ?= build/lane/final.v
TOP_NETLIST ?= build/top/final.v
LANE_CHAINS ?= build/lane/scan_chains.txt
TOP_CHAINS ?= build/top/scan_chains.txt
NETSIM = $(PYTHON) scripts/netsim.py --lane $(LANE_NETLIST) --top $(TOP_NETLIST) \
  --lane-chains $(LANE_CHAINS) --top-chains $(TOP_CHAINS)

scan-shift-sim:
	@status=0; \
	$(NETSIM) scan --level lane || status=1; \
	$(NETSIM) scan --level top --skews 0,-300,300 --timeout 1500 || status=1; \
	exit $$status
scan-shift-sim-fails:
	@status=0; \
	$(NETSIM) scan --level lane --tag cut --spoil tests/cases/netsim_chain_cut.txt --expect-fail || status=1; \
	$(NETSIM) scan --level lane --tag swap --spoil tests/cases/netsim_chain_swap.txt --expect-fail || status=1; \
	$(NETSIM) scan --level top --skews -300 --timeout 1500 --tag lockup --spoil tests/cases/netsim_lockup_open.txt --expect-fail || status=1; \
	exit $$status

reset-x-sim:
	@status=0; \
	$(NETSIM) reset --level top || status=1; \
	$(NETSIM) reset --level lane || status=1; \
	exit $$status
reset-x-sim-fails:
	@status=0; \
	$(NETSIM) reset --level top --tag spoiled --spoil tests/cases/netsim_reset_removed_top.txt --expect-fail || status=1; \
	$(NETSIM) reset --level lane --tag spoiled --spoil tests/cases/netsim_reset_removed_lane.txt --expect-fail || status=1; \
	exit $$status

isolation-sim:
	@$(NETSIM) isolation --timeout 1800
isolation-sim-fails:
	@$(NETSIM) isolation --timeout 1800 --tag spoiled --spoil tests/cases/netsim_clamp_open.txt --expect-fail

mbist-sim:
	@$(NETSIM) mbist
mbist-sim-fails:
	@status=0; \
	$(NETSIM) mbist --tag fault --fault tests/cases/netsim_sram_fault.txt --expect-fail || status=1; \
	$(NETSIM) mbist --tag fault-bank --fault tests/cases/netsim_sram_fault_bank.txt --expect-fail || status=1; \
	exit $$status

netsim: scan-shift-sim reset-x-sim isolation-sim mbist-sim
netsim-fails: scan-shift-sim-fails reset-x-sim-fails isolation-sim-fails mbist-sim-fails
.PHONY: scan-shift-sim scan-shift-sim-fails reset-x-sim reset-x-sim-fails isolation-sim isolation-sim-fails
.PHONY: mbist-sim mbist-sim-fails netsim netsim-fails

# HAND-OFF VIEWS
# What chip integration takes from the signed-off run: per level the GDS, LEF, Liberty, netlist, SPEF
# and a plain SDC for each mode, both pin tables, and the top's UPF and bump map. MANIFEST lists every
# file with its hash, the commit and the sign-off report of each level.
HANDOFF ?= build/handoff

# The final stage writes the netlist and SPEF beside its database.
$(LANE_OUT)/final.v $(LANE_OUT)/final.spef: $(LANE_OUT)/final.odb ;
$(TOP_OUT)/final.v $(TOP_OUT)/final.spef: $(TOP_OUT)/final.odb ;

# $(call handoff_sdc_rule,LEVEL)
define handoff_sdc_rule
$($(1)_OUT)/sdc/pcl_$(1)_%.sdc: scripts/handoff_sdc.tcl $($(1)_FILES) $($(1)_OUT)/final.odb $($(1)_OUT)/final.spef
	@mkdir -p $$(@D) $($(1)_OUT)/logs
	@echo "$(1): hand-off sdc $$*"
	@LEVEL=$(1) OUT=$($(1)_OUT) LANE_OUT=$(LANE_OUT) SIGNOFF_MODE=$$* SDC_OUT=$$@ THREADS=$(THREADS) \
	  $(OPENROAD) scripts/handoff_sdc.tcl > $($(1)_OUT)/logs/handoff_sdc_$$*.log 2>&1 \
	  || { grep -v STA-1212 $($(1)_OUT)/logs/handoff_sdc_$$*.log | tail -20; exit 1; }
endef
$(eval $(call handoff_sdc_rule,lane))
$(eval $(call handoff_sdc_rule,top))
LANE_HANDOFF_SDC = $(foreach mode,$(MODES),$(LANE_OUT)/sdc/pcl_lane_$(mode).sdc)
TOP_HANDOFF_SDC = $(foreach mode,$(MODES),$(TOP_OUT)/sdc/pcl_top_$(mode).sdc)

HANDOFF_MANIFEST = $(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) \
  --lane-report $(LANE_RUN)/report.json --top-report $(TOP_RUN)/report.json \
  --lane-odb $(LANE_OUT)/final.odb --top-odb $(TOP_OUT)/final.odb --modes "$(MODES)" --corners "$(VIEW_CORNERS)"

handoff: $(LANE_OUT)/final.gds $(TOP_OUT)/final.gds $(LANE_VIEWS) $(TOP_VIEWS) $(LANE_HANDOFF_SDC) $(TOP_HANDOFF_SDC) \
  $(LANE_OUT)/final.v $(LANE_OUT)/final.spef $(TOP_OUT)/final.v $(TOP_OUT)/final.spef
	@rm -rf $(HANDOFF)/pcl_lane $(HANDOFF)/pcl_top $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF)/pcl_lane $(HANDOFF)/pcl_top
	cp $(LANE_OUT)/final.gds $(HANDOFF)/pcl_lane/pcl_lane.gds
	cp $(LANE_OUT)/final.v $(HANDOFF)/pcl_lane/pcl_lane.v
	cp $(LANE_OUT)/final.spef $(HANDOFF)/pcl_lane/pcl_lane.spef
	cp $(LANE_VIEWS) $(LANE_HANDOFF_SDC) flow/pins/pcl_lane.pins $(HANDOFF)/pcl_lane/
	cp $(TOP_OUT)/final.gds $(HANDOFF)/pcl_top/pcl_top.gds
	cp $(TOP_OUT)/final.v $(HANDOFF)/pcl_top/pcl_top.v
	cp $(TOP_OUT)/final.spef $(HANDOFF)/pcl_top/pcl_top.spef
	cp $(TOP_VIEWS) $(TOP_HANDOFF_SDC) constraints/pcl_top.upf flow/pins/pcl_top.pins $(HANDOFF)/pcl_top/
	cp flow/bumps.csv $(HANDOFF)/pcl_top/pcl_top_bumps.csv
	@$(HANDOFF_MANIFEST)

# Each case under tests/cases/handoff_* spoils one input of the manifest in memory, on the hand-off
# that make handoff collected. The unspoiled hand-off must pass first, and then each case must fail
# with the message that its first line gives.
HANDOFF_CASES = $(wildcard tests/cases/handoff_*.txt)
handoff-fails:
	@test -n "$(HANDOFF_CASES)"
	@mkdir -p $(CHECKS_OUT)/spoiled
	@$(HANDOFF_MANIFEST) --manifest $(CHECKS_OUT)/spoiled/handoff_MANIFEST \
	  || { echo "handoff_manifest failed on the unspoiled hand-off in $(HANDOFF)"; exit 1; }
	@for case in $(HANDOFF_CASES); do \
	  message=$$(head -1 $$case | sed -n 's/^# //p'); \
	  log=$(CHECKS_OUT)/spoiled/$$(basename $$case .txt).log; \
	  if $(HANDOFF_MANIFEST) --manifest $(CHECKS_OUT)/spoiled/handoff_MANIFEST --spoil $$case > $$log 2>&1; then \
	    echo "handoff_manifest passed on $$case"; exit 1; \
	  fi; \
	  grep -qF "handoff_manifest: FAIL $$message" $$log || { echo "handoff_manifest did not fail '$$message' on $$case"; cat $$log; exit 1; }; \
	  cat $$log; \
	done
	@echo "handoff_manifest failed on each of $(words $(HANDOFF_CASES)) spoiled cases, with the message each gives"
.PHONY: handoff handoff-fails

# UPF CHECK
# The UPF's supplies, domains and isolation strategies against the top's final database. The check
# prints one line for each mismatch and a PASS or FAIL verdict; a session without a verdict fails.
UPF_FILE ?= constraints/pcl_top.upf
UPF_CHECK = TOP_ODB=$(TOP_ODB) UPF=$(UPF_FILE) $(OPENROAD) scripts/upf_check.tcl
upf-check:
	@mkdir -p $(CHECKS_OUT)
	@$(UPF_CHECK) > $(CHECKS_OUT)/upf_check.log 2>&1; \
	  status=$$?; \
	  grep "^upf_check: " $(CHECKS_OUT)/upf_check.log; \
	  grep -q "^upf_check: \(PASS\|FAIL\)" $(CHECKS_OUT)/upf_check.log \
	    || { echo "upf_check: FAIL no verdict, see $(CHECKS_OUT)/upf_check.log"; tail -3 $(CHECKS_OUT)/upf_check.log; exit 1; }; \
	  grep -q "^upf_check: PASS" $(CHECKS_OUT)/upf_check.log && exit $$status; exit 1

# Spoiled UPF texts and database edits: a domain on the wrong lane, a lane pin on the wrong rail, a
# clamp bypassed, on the switched rail or with the wrong value, a crossed enable, an unknown signal,
# a power state table without VDD_SW off or with VDD off.
# Each case must add a FAIL line on the item that its first line names, one that the unspoiled
# database does not give, so that the cases still prove something while the database fails.
UPF_CHECK_CASES = $(wildcard tests/cases/upf_*.tcl)
upf-check-fails:
	@test -n "$(UPF_CHECK_CASES)"
	@mkdir -p $(CHECKS_OUT)/spoiled
	@$(UPF_CHECK) > $(CHECKS_OUT)/spoiled/upf_unspoiled.log 2>&1; \
	  grep -q "^upf_check: \(PASS\|FAIL\)" $(CHECKS_OUT)/spoiled/upf_unspoiled.log \
	    || { echo "upf_check gave no verdict on the unspoiled database"; tail -3 $(CHECKS_OUT)/spoiled/upf_unspoiled.log; exit 1; }
	@for case in $(UPF_CHECK_CASES); do \
	  item=$$(head -1 $$case | sed -n 's/^# \([a-z_]*\):.*/\1/p'); \
	  log=$(CHECKS_OUT)/spoiled/$$(basename $$case .tcl).log; \
	  if SPOIL=$$case $(UPF_CHECK) > $$log 2>&1; then echo "upf_check passed on $$case"; exit 1; fi; \
	  new=$$(grep "^upf_check: FAIL $$item: " $$log | grep -vxF -f <(grep "^upf_check: FAIL" $(CHECKS_OUT)/spoiled/upf_unspoiled.log) | head -1); \
	  [ -n "$$new" ] || { echo "upf_check did not fail $$item on $$case beyond the unspoiled database"; tail -3 $$log; exit 1; }; \
	  echo "$$new"; \
	done
	@echo "upf_check failed on each of $(words $(UPF_CHECK_CASES)) spoiled cases, on the item each spoils"
.PHONY: upf-check upf-check-fails

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command at each level, then the project's
# own checks. The lane's sign-off runs while the top is built, and the checks of the databases alone
# run beside the top's sign-off, which must follow the lane's. The sign-off command is started
# directly there, so that only one make runs at a time: two would race on the hash files. Every step
# runs even when an earlier one fails, and the target fails if any did. RECORD=--record renews
# runs/signoff.csv.
RECORD ?=
SIGNOFF_LOGS ?= build/logs
SIGNOFF_JOBS ?= 6
signoff_level = mkdir -p $(SIGNOFF_LOGS); \
  signoff run signoff/$(1).toml $(RECORD) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/signoff_$(1).log 2>&1; \
  status=$$?; tail -n 1 $(SIGNOFF_LOGS)/signoff_$(1).log; exit $$status
signoff-lane: $(LANE_OUT)/final.gds $(LANE_OUT)/final.odb
	@$(call signoff_level,pcl_lane)
signoff-top: $(TOP_OUT)/final.gds $(TOP_OUT)/final.odb
	@$(call signoff_level,pcl_top)
signoff:
	@$(MAKE) --no-print-directory $(LANE_OUT)/final.gds $(LANE_OUT)/final.odb $(LANE_VIEWS)
	@status=0; \
	( $(call signoff_level,pcl_lane) ) & lane=$$!; \
	$(MAKE) --no-print-directory $(TOP_OUT)/final.gds $(TOP_OUT)/final.odb $(TOP_VIEWS) || status=1; \
	wait $$lane || { echo "signoff-lane: FAIL"; status=1; }; \
	[ -f $(TOP_OUT)/final.gds ] || exit 1; \
	( $(call signoff_level,pcl_top) ) & top=$$!; \
	$(MAKE) -k --no-print-directory $(OWN_CHECKS_BUILT) || { echo "own checks: FAIL"; status=1; }; \
	wait $$top || { echo "signoff-top: FAIL"; status=1; }; \
	$(MAKE) -k --no-print-directory $(OWN_CHECKS_RUNS) || { echo "own checks: FAIL"; status=1; }; \
	exit $$status
.PHONY: signoff signoff-lane signoff-top

# TEST COMMAND
# What CI runs: the function checks and mutants at both levels, the lane through placement with its
# checks, and the early constraint checks at both levels.
ci:
	bash scripts/ci.sh
.PHONY: ci

# PICTURES
# The layout pictures committed under runs/pictures come from here.
pictures: $(LANE_OUT)/9_dplace.odb $(TOP_OUT)/9_dplace.odb
	@mkdir -p build/pictures
	@for level in lane top; do \
	  ODB=build/$$level/9_dplace.odb BOXES=build/pictures/$$level.boxes $(OPENROAD) scripts/dump_boxes.tcl > build/pictures/$$level.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/layout_picture.py build/pictures/lane.boxes runs/pictures/lane_placed.png 160
	$(PYTHON) scripts/layout_picture.py build/pictures/top.boxes runs/pictures/top_placed.png 360
.PHONY: pictures

# ROUTED PICTURES
# The routed pictures under runs/pictures come from the final GDS of each level.
pictures-gds: $(LANE_OUT)/final.gds $(TOP_OUT)/final.gds
	@mkdir -p runs/pictures
	$(GDS_PYTHON) scripts/gds_picture.py $(LANE_OUT)/final.gds runs/pictures/lane_routed.png 300
	$(GDS_PYTHON) scripts/gds_picture.py $(TOP_OUT)/final.gds runs/pictures/top_routed.png 800

# The picture script must refuse a missing and an empty GDS.
pictures-gds-fail:
	@mkdir -p build/pictures
	@: > build/pictures/empty.gds
	@for gds in build/pictures/missing.gds build/pictures/empty.gds; do \
	  if $(GDS_PYTHON) scripts/gds_picture.py $$gds build/pictures/refused.png 300; then \
	    echo "gds_picture.py drew $$gds"; exit 1; \
	  fi; \
	done
	@echo "gds_picture.py refused a missing and an empty GDS"
.PHONY: pictures-gds pictures-gds-fail
