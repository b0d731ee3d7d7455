.DEFAULT_GOAL := layout
SHELL := /bin/bash

include tools/tools.mk
-include model/model.mk
include tools/flow.mk
include tools/checks.mk
include tools/equiv.mk
include tests/unit/unit.mk
-include scripts/timing_checks.mk
-include scripts/port_budgets.mk

BUILD := build
FLOW_THREADS ?= 4
export FLOW_THREADS

# LEVELS
slice_DESIGN := oau_slice
intake_DESIGN := oau_intake
top_DESIGN := oau
PARTITIONS := oau_slice oau_intake
STAGES := 1_floorplan 2_scan 3_pdn 4_place 5_cts 6_1_groute 6_2_route 6_3_eco 6_final
CONSTRAINTS := $(sort $(wildcard constraints/*))
FLOW_COMMON := flow/settings.tcl flow/outline.tcl flow/load.tcl $(LAYOUT_TOOL_FILES)

.PHONY: layout outline views images check-floorplan check-floorplan-cases ci ci-flow FORCE
# The slice and the intake are laid out to GDS side by side, each on
# FLOW_THREADS threads, and their views written from the routed layouts; the
# top is laid out on those views to GDS, and its own views are written.
layout:
	$(MAKE) -j2 slice-final intake-final
	$(MAKE) views
	$(MAKE) top-final top-place
	$(MAKE) top-views
views: slice-views intake-views
images: $(foreach level,slice intake top,$(level)-image)

# CONTINUOUS INTEGRATION
# ci-flow synthesizes and lays out every level at full size to GDS; ci runs
# every check that a landing must pass.
ci-flow:
	$(MAKE) synth
	$(MAKE) layout

ci:
	scripts/ci.sh

# SIGN-OFF
# Every level from a clean build to GDS and the hand-off views, the sign-off
# command on each level in turn (the partitions first, as the top reads
# their runs), then the project's own checks. Every step from the hand-off
# on runs, also after one fails, and the run fails if any did.
SIGNOFF_LEVELS := oau_slice oau_intake oau
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, --release judges the release bars.
SIGNOFF_FLAGS ?=
OWN_CHECKS = check-floorplan xcheck scan-check bist-fault bist-fault-gates timing-flat timing-skew timing-slvt timing-macro port-budgets test-map-check first-flops unit-tests
.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) layout
	@status=0; \
	$(MAKE) handoff || { echo "hand-off failed"; status=1; }; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# STAGE KEYS
# A stage reruns only when the content of its inputs changes: its key hashes
# its scripts, settings and constraints and the key of the stage before it,
# and is rewritten only when that hash differs. File dates are not used, as
# the checkout is laid anew while the build folder is kept.
define hash_key
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# ECO
# One session a mode on the routed database, the functional mode last, so
# the shift and BIST paths that the functional constraints leave untimed
# are repaired too: the scan inputs, false paths outside the shift mode,
# missed hold there by up to 40 ps.
ECO_MODES := shift bist func
define ECO_RULE
$(BUILD)/$(1)/layout/6_3_eco.key: FORCE $(call layout_of,$(1),6_2_route.odb)
	$$(call hash_key,flow/eco.tcl flow/regions.tcl flow/parasitics.tcl flow/extract.tcl $(call layout_of,$(1),6_2_route.key) $(FLOW_COMMON) flow/$(1).cfg.tcl $(CONSTRAINTS))

$(BUILD)/$(1)/layout/6_3_eco.odb: $(BUILD)/$(1)/layout/6_3_eco.key
	input=6_2_route; \
	for mode in $(ECO_MODES); do \
	  output=6_3_eco; [ $$$$mode = func ] || output=6_3_eco_$$$$mode; \
	  FLOW_DESIGN=$(1) FLOW_LAYOUT_DIR=$(BUILD)/$(1)/layout FLOW_BUILD_DIR=$(BUILD) \
	  FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v FLOW_SDC=constraints/$(1)_$$$$mode.sdc \
	  FLOW_ECO_INPUT=$$$$input FLOW_ECO_OUTPUT=$$$$output \
	  $(RUN_STAGE) flow/eco.tcl $(BUILD)/$(1)/layout/$$$$output.log || exit 1; \
	  input=$$$$output; \
	done
endef

# $(1) design, $(2) stage, $(3) stage script, $(4) further inputs, $(5) further prerequisites
define STAGE_RULE
$(BUILD)/$(1)/layout/$(2).key: FORCE $(5)
	$$(call hash_key,$(3) $(4) $(FLOW_COMMON) flow/$(1).cfg.tcl $(CONSTRAINTS))

$(BUILD)/$(1)/layout/$(2).odb: $(BUILD)/$(1)/layout/$(2).key
	FLOW_DESIGN=$(1) FLOW_LAYOUT_DIR=$(BUILD)/$(1)/layout FLOW_BUILD_DIR=$(BUILD) \
	FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v FLOW_SDC=constraints/$(1)_func.sdc \
	$(RUN_STAGE) $(3) $(BUILD)/$(1)/layout/$(2).log
endef

layout_of = $(BUILD)/$(1)/layout/$(2)

# OUTLINE
# The die and both partitions' outlines follow from the synthesized areas of
# both partitions.
OUTLINE := $(BUILD)/outline/outline.tcl
outline: $(OUTLINE)
PARTITION_NETLISTS := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/synth/$(part).v)
$(BUILD)/outline/outline.key: FORCE $(PARTITION_NETLISTS)
	$(call hash_key,flow/derive_outline.tcl $(PARTITION_NETLISTS) $(FLOW_COMMON) flow/oau.cfg.tcl)

$(OUTLINE): $(BUILD)/outline/outline.key
	FLOW_DESIGN=oau FLOW_LAYOUT_DIR=$(BUILD)/outline FLOW_BUILD_DIR=$(BUILD) \
	$(RUN_STAGE) flow/derive_outline.tcl $(BUILD)/outline/outline.log

# Partitions: the intake aligns its window-write pins with the slice's
# record pins, so it follows the slice's floorplan.
$(eval $(call STAGE_RULE,oau_slice,1_floorplan,flow/floorplan.tcl,flow/report_pins.tcl $(OUTLINE) $(BUILD)/oau_slice/synth/oau_slice.v,$(OUTLINE) $(BUILD)/oau_slice/synth/oau_slice.v))
$(eval $(call STAGE_RULE,oau_intake,1_floorplan,flow/floorplan.tcl,flow/report_pins.tcl $(OUTLINE) $(BUILD)/oau_intake/synth/oau_intake.v $(call layout_of,oau_slice,1_floorplan.pins.tcl),$(OUTLINE) $(BUILD)/oau_intake/synth/oau_intake.v $(call layout_of,oau_slice,1_floorplan.odb)))
$(eval $(call STAGE_RULE,oau,1_floorplan,flow/top_floorplan.tcl,flow/report_pins.tcl $(OUTLINE) $(BUILD)/oau/synth/oau.v $(call layout_of,oau_intake,1_floorplan.pins.tcl) $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/views.key),$(OUTLINE) $(BUILD)/oau/synth/oau.v $(call layout_of,oau_intake,1_floorplan.odb) $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef)))
$(foreach design,oau_slice oau_intake oau,\
  $(eval $(call STAGE_RULE,$(design),2_scan,flow/scan_swap.tcl,$(call layout_of,$(design),1_floorplan.key),$(call layout_of,$(design),1_floorplan.odb))) \
  $(eval $(call STAGE_RULE,$(design),3_pdn,$(if $(filter oau,$(design)),flow/top_pdn.tcl,flow/pdn.tcl),$(call layout_of,$(design),2_scan.key),$(call layout_of,$(design),2_scan.odb))) \
  $(eval $(call STAGE_RULE,$(design),4_place,flow/place.tcl,flow/scan_stitch.tcl flow/fanout_tree.tcl flow/regions.tcl $(call layout_of,$(design),3_pdn.key),$(call layout_of,$(design),3_pdn.odb))) \
  $(eval $(call STAGE_RULE,$(design),5_cts,flow/cts.tcl,flow/regions.tcl $(if $(filter oau,$(design)),flow/top_clock.tcl flow/clock_slew.tcl) $(call layout_of,$(design),4_place.key),$(call layout_of,$(design),4_place.odb))) \
  $(eval $(call STAGE_RULE,$(design),6_1_groute,flow/groute.tcl,flow/regions.tcl $(call layout_of,$(design),5_cts.key),$(call layout_of,$(design),5_cts.odb))) \
  $(eval $(call STAGE_RULE,$(design),6_2_route,flow/route.tcl,$(call layout_of,$(design),6_1_groute.key),$(call layout_of,$(design),6_1_groute.odb))) \
  $(eval $(call ECO_RULE,$(design))) \
  $(eval $(call STAGE_RULE,$(design),6_final,flow/final.tcl,flow/report_final.tcl flow/clock_slew.tcl flow/parasitics.tcl flow/extract.tcl $(call layout_of,$(design),6_3_eco.key),$(call layout_of,$(design),6_3_eco.odb))))

# GDS
# The routed DEF streamed with the cells' own layouts by KLayout. The
# register file has no layout in the kit and stays an empty cell, which its
# maker's GDS would fill.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/%/layout/6_final.gds: $(BUILD)/%/layout/6_final.odb flow/def2gds.py
	python3 flow/def2gds.py --def $(BUILD)/$*/layout/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(CELL_LEFS) $(if $(filter oau,$*),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef)),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(if $(filter oau,$*),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/layout/6_final.gds)),--gds $(gds)) \
	  --allow-empty 'fakeregfile_*' --out $@ > $(BUILD)/$*/layout/6_final.gds.log 2>&1 || { cat $(BUILD)/$*/layout/6_final.gds.log; exit 1; }

# PLACEMENT REPORTS
# Timing, scan, utilization, static drop and a trial global route of each
# placed level, read from its saved database in a session of their own.
define REPORT_RULE
$(BUILD)/$(1)/layout/4_place.rpt.key: FORCE $(call layout_of,$(1),4_place.odb)
	$$(call hash_key,flow/report_place.tcl flow/report_stage.tcl $(call layout_of,$(1),4_place.key) $(FLOW_COMMON) flow/$(1).cfg.tcl $(CONSTRAINTS))

$(BUILD)/$(1)/layout/4_place.rpt: $(BUILD)/$(1)/layout/4_place.rpt.key
	FLOW_DESIGN=$(1) FLOW_LAYOUT_DIR=$(BUILD)/$(1)/layout FLOW_BUILD_DIR=$(BUILD) \
	FLOW_SDC=constraints/$(1)_func.sdc \
	$(RUN_STAGE) flow/report_place.tcl $(BUILD)/$(1)/layout/4_place.report.log
endef
$(foreach design,oau_slice oau_intake oau,$(eval $(call REPORT_RULE,$(design))))

# PARTITION VIEWS
# The top places each partition as an abstract of its routed layout and
# times it by a Liberty view a corner, each written in a session of its own
# from constraints without the port drivers.
define VIEWS_RULE
$(BUILD)/$(1)/views/views.key: FORCE $(call layout_of,$(1),6_final.odb)
	$$(call hash_key,flow/views.tcl $(call layout_of,$(1),6_final.key) $(FLOW_COMMON) flow/$(1).cfg.tcl $(CONSTRAINTS))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/views.key
	for corner in slow fast typical; do \
	  FLOW_DESIGN=$(1) FLOW_LAYOUT_DIR=$(BUILD)/$(1)/layout FLOW_BUILD_DIR=$(BUILD) FLOW_CORNER=$$$$corner \
	  FLOW_SDC=constraints/$(1)_func.sdc OAU_SDC_NO_DRIVERS=1 \
	  $(RUN_STAGE) flow/views.tcl $(BUILD)/$(1)/views/views_$$$$corner.log || exit 1; \
	done
endef
$(foreach level,$(PARTITIONS) oau,$(eval $(call VIEWS_RULE,$(level))))

# HAND-OFF
# What chip integration takes for each level: GDS, abstract, a timing view
# and the clock insertion for each corner, netlist, parasitics and the
# constraints of every mode, with the port budgets, the test map and the
# integration notes. The copy goes on past a missing file, so that the check
# at the end lists every file that is missing or empty.
#
# The top's abstract is handed off with the thermal monitor's keep-out cut
# out of its obstructions on the layers that the routed top and its
# partitions leave free there; the build's own view stays as written. Where
# the cut fails, the top's LEF is missing and the check names it.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := $(PARTITIONS) oau
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func bist shift
HANDOFF_SOURCED := clocks.tcl drivers.tcl memories.tcl scan_off.tcl
HANDOFF_DOCS := budgets.rst test_map.rst integration.rst
handoff_level_files = $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1).v $(1)/$(1).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).insertion.tcl) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/constraints/$(1)_$(mode).sdc) $(1)/constraints/$(1)_ports.tcl \
  $(addprefix $(1)/constraints/,$(HANDOFF_SOURCED))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level))) $(HANDOFF_DOCS)
LEF_KEEPOUT := openroad -no_splash -python -exit scripts/lef_keepout.py \
  $(foreach lef,$(CELL_LEFS) $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef),--lef $(lef)) \
  $(foreach part,$(PARTITIONS),--partition $(part)=$(BUILD)/$(part)/layout/6_final.def)
TOP_DEF := $(call layout_of,$(top_DESIGN),6_final.def)
TOP_ABSTRACT := $(BUILD)/$(top_DESIGN)/views/$(top_DESIGN).lef

.PHONY: handoff handoff-check handoff-cases
handoff: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef $(call layout_of,$(level),6_final.gds))
	rm -rf $(HANDOFF)
	for level in $(HANDOFF_LEVELS); do \
	  dir=$(HANDOFF)/$$level; mkdir -p $$dir/constraints; \
	  source=$(BUILD)/$$level; \
	  cp $$source/layout/6_final.gds $$dir/$$level.gds; \
	  cp $$source/layout/6_final.v $$dir/$$level.v; \
	  cp $$source/layout/6_final.spef $$dir/$$level.spef; \
	  [ $$level = $(top_DESIGN) ] || cp $$source/views/$$level.lef $$dir/; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$source/views/$${level}_$$corner.lib $$source/views/$${level}_$$corner.insertion.tcl $$dir/; \
	  done; \
	  for mode in $(HANDOFF_MODES); do cp constraints/$${level}_$$mode.sdc $$dir/constraints/; done; \
	  cp constraints/$${level}_ports.tcl $(addprefix constraints/,$(HANDOFF_SOURCED)) $$dir/constraints/; \
	done; true
	cp $(addprefix doc/,$(HANDOFF_DOCS)) $(HANDOFF)/ || true
	set -o pipefail; $(LEF_KEEPOUT) --def $(TOP_DEF) --abstract $(TOP_ABSTRACT) \
	  --out $(HANDOFF)/$(top_DESIGN)/$(top_DESIGN).lef 2>&1 | grep -v '^\[INFO ODB' || true
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	scripts/check_handoff.sh $(HANDOFF) $(HANDOFF_FILES)

# The check on a copy of the hand-off's file list in which one Liberty view
# is empty and one SPEF is missing: it must fail and name both.
HANDOFF_CASE := $(BUILD)/handoff_cases/damaged
HANDOFF_CASE_EMPTY := oau/oau_fast.lib
HANDOFF_CASE_MISSING := oau_slice/oau_slice.spef

# The keep-out cut on a top with a signal wire across the box, on a slice
# with one in its notch (the later --partition takes the place of the
# build's), on an abstract without an obstruction on M3 and on one with a
# pin inside the box: each must fail, say why, and write no LEF.
KEEPOUT_CASES := $(BUILD)/handoff_cases/keepout
KEEPOUT_CASE_MAKER := tests/cases/lef_keepout/make_cases.py
define KEEPOUT_CASE
	@if $(LEF_KEEPOUT) $(2) --out $(KEEPOUT_CASES)/$(1).cut.lef > $(KEEPOUT_CASES)/$(1).txt 2>&1; then \
	  echo "handoff-cases: FAIL, the keep-out cut passed the case $(1)"; exit 1; fi
	@grep '^lef_keepout' $(KEEPOUT_CASES)/$(1).txt
	@grep '^lef_keepout: FAIL' $(KEEPOUT_CASES)/$(1).txt | grep -qF '$(3)' || { echo "handoff-cases: FAIL, no '$(3)' for the case $(1)"; exit 1; }
	@test ! -e $(KEEPOUT_CASES)/$(1).cut.lef || { echo "handoff-cases: FAIL, the case $(1) left a LEF"; exit 1; }
	@echo "handoff-cases: the keep-out cut failed on the case $(1)"
endef

handoff-cases:
	rm -rf $(HANDOFF_CASE)
	for file in $(HANDOFF_FILES); do mkdir -p $(HANDOFF_CASE)/$$(dirname $$file); echo x > $(HANDOFF_CASE)/$$file; done
	scripts/check_handoff.sh $(HANDOFF_CASE) $(HANDOFF_FILES)
	: > $(HANDOFF_CASE)/$(HANDOFF_CASE_EMPTY)
	rm $(HANDOFF_CASE)/$(HANDOFF_CASE_MISSING)
	@if scripts/check_handoff.sh $(HANDOFF_CASE) $(HANDOFF_FILES) > $(HANDOFF_CASE).txt; then \
	  echo "handoff-cases: FAIL, the check passed with $(HANDOFF_CASE_EMPTY) empty and $(HANDOFF_CASE_MISSING) missing"; exit 1; fi
	@cat $(HANDOFF_CASE).txt
	@grep -qx "empty: $(HANDOFF_CASE_EMPTY)" $(HANDOFF_CASE).txt && grep -qx "missing: $(HANDOFF_CASE_MISSING)" $(HANDOFF_CASE).txt || \
	  { echo "handoff-cases: FAIL, the check did not name both files"; exit 1; }
	@test "$$(grep -c '^missing\|^empty' $(HANDOFF_CASE).txt)" -eq 2 || { echo "handoff-cases: FAIL, other files were named"; exit 1; }
	@echo "handoff-cases: the check failed on the empty and the missing file alone"
	rm -rf $(KEEPOUT_CASES)
	mkdir -p $(KEEPOUT_CASES)
	$(KEEPOUT_CASE_MAKER) wire --def $(TOP_DEF) --out $(KEEPOUT_CASES)/top_wire.def
	$(KEEPOUT_CASE_MAKER) wire --def $(call layout_of,oau_slice,6_final.def) --out $(KEEPOUT_CASES)/slice_wire.def
	$(KEEPOUT_CASE_MAKER) open --def $(TOP_DEF) --lef $(TOP_ABSTRACT) --layer M3 --out $(KEEPOUT_CASES)/open.lef
	$(KEEPOUT_CASE_MAKER) pin --def $(TOP_DEF) --lef $(TOP_ABSTRACT) --out $(KEEPOUT_CASES)/pin.lef
	$(call KEEPOUT_CASE,top_wire,--def $(KEEPOUT_CASES)/top_wire.def --abstract $(TOP_ABSTRACT),oau: signal wires on M4 inside the keep-out)
	$(call KEEPOUT_CASE,slice_wire,--def $(TOP_DEF) --partition oau_slice=$(KEEPOUT_CASES)/slice_wire.def --abstract $(TOP_ABSTRACT),u_slice2 (oau_slice): signal wires on M4 inside the keep-out)
	$(call KEEPOUT_CASE,open,--def $(TOP_DEF) --abstract $(KEEPOUT_CASES)/open.lef,has no obstruction on M3)
	$(call KEEPOUT_CASE,pin,--def $(TOP_DEF) --abstract $(KEEPOUT_CASES)/pin.lef,pin clk on M5 overlaps the keep-out)
	@echo "handoff-cases: PASS, the check failed on the empty and the missing file alone, and the keep-out cut on each of its bad cases"

# TEST MAP
# The map of record is written from the routed netlists of every level of
# record; test-map-check fails where the committed file differs from them.
# Neither rebuilds a layout.
TEST_MAP_COMMAND := scripts/test_map.py $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach part,$(PARTITIONS),--partition $(part))
TEST_MAP := $(TEST_MAP_COMMAND) --title 'Test map' --release 1.2
TEST_MAP_DOC := doc/test_map.rst
.PHONY: test-map test-map-check test-map-cases
test-map:
	$(TEST_MAP) --build $(BUILD) --doc $(TEST_MAP_DOC)

test-map-check:
	$(TEST_MAP) --build $(BUILD) --doc $(TEST_MAP_DOC) --check

# A map with one chain length changed must fail the check, and a slice
# netlist with one scan input tied low must stop the generator.
TEST_MAP_CASES := $(BUILD)/test_map_cases
test-map-cases:
	rm -rf $(TEST_MAP_CASES)
	mkdir -p $(TEST_MAP_CASES)
	$(TEST_MAP) --build $(BUILD) --doc $(TEST_MAP_CASES)/fresh.rst
	tests/cases/test_map/make_cases.py stale --doc $(TEST_MAP_CASES)/fresh.rst --out $(TEST_MAP_CASES)/stale.rst
	tests/cases/test_map/make_cases.py cut --build $(BUILD) --out $(TEST_MAP_CASES)/cut
	@if $(TEST_MAP) --build $(BUILD) --doc $(TEST_MAP_CASES)/stale.rst --check > $(TEST_MAP_CASES)/stale.txt 2>&1; then \
	  echo "test-map-cases: FAIL, the check passed a stale map"; exit 1; fi
	@grep -q "differs from the routed design" $(TEST_MAP_CASES)/stale.txt || { cat $(TEST_MAP_CASES)/stale.txt; exit 1; }
	@echo "test-map-cases: the stale map failed the check"
	@if $(TEST_MAP) --build $(TEST_MAP_CASES)/cut --doc $(TEST_MAP_CASES)/cut.rst > $(TEST_MAP_CASES)/cut.txt 2>&1; then \
	  echo "test-map-cases: FAIL, the generator passed a cut chain"; exit 1; fi
	@grep -q "not exactly one scan stage" $(TEST_MAP_CASES)/cut.txt || { cat $(TEST_MAP_CASES)/cut.txt; exit 1; }
	@cat $(TEST_MAP_CASES)/cut.txt
	@echo "test-map-cases: PASS, the cut chain stopped the generator"

# FIRST FLOPS
# Every bit of every register file's rdata_out must drive one flop's data
# pin and nothing else, in the final netlists as they lie. Flops and their
# data pins come from the sequential Liberty files of every Vt.
SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FIRST_FLOPS_LEFS := $(foreach lef,$(CELL_LEFS),--lef $(lef))
FIRST_FLOPS := python3 scripts/first_flops.py $(FIRST_FLOPS_LEFS) $(foreach lib,$(SEQ_LIBS),--liberty $(lib))
FIRST_FLOPS_NETLISTS ?= $(foreach part,$(PARTITIONS),$(call layout_of,$(part),6_final.v))
.PHONY: first-flops first-flops-cases
first-flops:
	$(FIRST_FLOPS) $(FIRST_FLOPS_NETLISTS)

# Bad netlists written from the slice's good one, with one output bit of
# u_bank1_col2.u_macro through a buffer, with a second load and on its
# flop's scan input, a netlist without register files, one with a statement
# that is no instance, a missing netlist and a missing Liberty file. Each
# must fail and print every line of its expected.txt, and the good netlist
# must pass.
FIRST_FLOPS_CASES := $(BUILD)/first_flops_cases
FIRST_FLOPS_CASE_NETLIST ?= $(call layout_of,oau_slice,6_final.v)
# $(1) case, $(2) outcome (pass or fail), $(3) command
define first_flops_case
	@test -f tests/cases/first_flops/$(1)/expected.txt || { echo "$(1): no tests/cases/first_flops/$(1)/expected.txt"; exit 1; }
	@if $(3) > $(FIRST_FLOPS_CASES)/$(1).txt 2>&1; then outcome=pass; else outcome=fail; fi; \
	if [ $$outcome != $(2) ]; then \
	  echo "$(1): the check should $(2) and did not"; cat $(FIRST_FLOPS_CASES)/$(1).txt; exit 1; fi; \
	while read -r line; do \
	  grep -qF -- "$$line" $(FIRST_FLOPS_CASES)/$(1).txt || \
	    { echo "$(1): no '$$line' in the check's report"; cat $(FIRST_FLOPS_CASES)/$(1).txt; exit 1; }; \
	done < tests/cases/first_flops/$(1)/expected.txt; \
	grep '^VIOLATION\|cannot' $(FIRST_FLOPS_CASES)/$(1).txt || true; \
	echo "$(1): $(2) as expected"
endef

first-flops-cases:
	rm -rf $(FIRST_FLOPS_CASES)
	python3 tests/cases/first_flops/make_cases.py $(FIRST_FLOPS_LEFS) --netlist $(FIRST_FLOPS_CASE_NETLIST) \
	  --instance u_bank1_col2.u_macro --bit 17 --out $(FIRST_FLOPS_CASES)
	$(call first_flops_case,good,pass,$(FIRST_FLOPS) $(FIRST_FLOPS_CASE_NETLIST))
	$(call first_flops_case,buffer,fail,$(FIRST_FLOPS) $(FIRST_FLOPS_CASES)/buffer.v)
	$(call first_flops_case,fanout,fail,$(FIRST_FLOPS) $(FIRST_FLOPS_CASES)/fanout.v)
	$(call first_flops_case,scan_input,fail,$(FIRST_FLOPS) $(FIRST_FLOPS_CASES)/scan_input.v)
	$(call first_flops_case,no_macro,fail,$(FIRST_FLOPS) $(FIRST_FLOPS_CASES)/no_macro.v)
	$(call first_flops_case,unparsed,fail,$(FIRST_FLOPS) $(FIRST_FLOPS_CASES)/unparsed.v)
	$(call first_flops_case,missing_netlist,fail,$(FIRST_FLOPS) $(FIRST_FLOPS_CASES)/missing.v)
	$(call first_flops_case,missing_liberty,fail,python3 scripts/first_flops.py $(FIRST_FLOPS_LEFS) --liberty $(FIRST_FLOPS_CASES)/missing.lib $(FIRST_FLOPS_CASE_NETLIST))
	@echo "first-flops-cases: PASS, the check failed on each bad netlist and input and passed the good netlist"

# PICTURES
# OpenROAD's viewer draws a saved DEF without a display.
$(BUILD)/%/layout/4_place.png: $(BUILD)/%/layout/4_place.odb
	IMAGE_DEF=$(BUILD)/$*/layout/4_place.def IMAGE_PNG=$@ IMAGE_WIDTH=1600 \
	IMAGE_LEFS="$(if $(filter oau,$*),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef))" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(BUILD)/$*/layout/4_place.image.log 2>&1
$(BUILD)/%/layout/6_final.png: $(BUILD)/%/layout/6_final.odb
	IMAGE_DEF=$(BUILD)/$*/layout/6_final.def IMAGE_PNG=$@ IMAGE_WIDTH=1600 \
	IMAGE_LEFS="$(if $(filter oau,$*),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef))" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(BUILD)/$*/layout/6_final.image.log 2>&1

# FLOORPLAN CHECK
# The placed levels against the floorplan and scan targets, and the check
# itself against inputs that break each rule, on which it must fail. The
# bad cases are judged with an empty pending list, so that a miss listed
# for the design cannot pass its bad case.
check-floorplan: layout
	scripts/check_floorplan.py --build $(BUILD) --flow flow oau_slice oau_intake oau

FLOORPLAN_CASES := faults missing_section missing_file routed_tree
check-floorplan-cases:
	tests/cases/make_floorplan_cases.py
	@mkdir -p $(BUILD)/floorplan_cases
	@for case in $(FLOORPLAN_CASES); do \
	  dir=tests/cases/floorplan/$$case; \
	  result=$(BUILD)/floorplan_cases/$$case.txt; \
	  if scripts/check_floorplan.py --build $$dir --flow $$dir/flow --pending $$dir/pending oau_slice > $$result; then \
	    echo "check_floorplan passed the bad case $$case"; exit 1; fi; \
	  while read -r line; do \
	    grep -qF "$$line" $$result || { echo "$$case: no '$$line' in the check's report"; cat $$result; exit 1; }; \
	  done < $$dir/expected.txt; \
	  echo "$$case: failed as expected"; \
	done

# LEVEL TARGETS
define LEVEL_TARGETS
.PHONY: $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-image
$(1)-floorplan: $(call layout_of,$(2),1_floorplan.odb)
$(1)-scan: $(call layout_of,$(2),2_scan.odb)
$(1)-pdn: $(call layout_of,$(2),3_pdn.odb)
$(1)-place: $(call layout_of,$(2),4_place.odb) $(call layout_of,$(2),4_place.rpt)
$(1)-image: $(call layout_of,$(2),4_place.png)
.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-final-image
$(1)-cts: $(call layout_of,$(2),5_cts.odb)
$(1)-groute: $(call layout_of,$(2),6_1_groute.odb)
$(1)-route: $(call layout_of,$(2),6_2_route.odb)
$(1)-eco: $(call layout_of,$(2),6_3_eco.odb)
$(1)-final: $(call layout_of,$(2),6_final.odb) $(call layout_of,$(2),6_final.gds)
$(1)-final-image: $(call layout_of,$(2),6_final.png)
endef
$(foreach level,slice intake top,$(eval $(call LEVEL_TARGETS,$(level),$($(level)_DESIGN))))
.PHONY: slice-views intake-views top-views
slice-views: $(BUILD)/oau_slice/views/oau_slice.lef
intake-views: $(BUILD)/oau_intake/views/oau_intake.lef
top-views: $(BUILD)/oau/views/oau.lef

FORCE:

