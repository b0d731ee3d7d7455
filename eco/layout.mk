# ECO 1 LAYOUT
# A placement ECO on the routed top of record: the patch stage takes the
# changed registers' cones from the resynthesized top into a copy of its
# database, the route stage routes the nets whose pins changed, and the
# frozen final stage fills, extracts and reports it. The top of record is
# read, never made: a missing start stops the patch stage, and its stage key
# stands for its content. Each stage is keyed by content like the flow's.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_VIEWS := $(ECO_DIR)/views
ECO_NETLIST := $(ECO_DIR)/synth/oau.v
ECO_START_DB := $(call layout_of,oau,6_final.odb)
ECO_START_FILES := $(call layout_of,oau,6_final.key) $(BUILD)/oau/synth/oau.v $(call layout_of,oau,scan_chains.json)
ECO_THREADS := 4
ECO_ENV := FLOW_DESIGN=oau FLOW_LAYOUT_DIR=$(ECO_LAYOUT) FLOW_BUILD_DIR=$(BUILD) FLOW_THREADS=$(ECO_THREADS) \
  FLOW_NETLIST=$(ECO_NETLIST) ECO_START_DB=$(ECO_START_DB) ECO_START_NETLIST=$(BUILD)/oau/synth/oau.v \
  ECO_START_CHAINS=$(call layout_of,oau,scan_chains.json)
ECO_MODES := func bist shift

.PHONY: eco-layout eco-patch eco-route eco-final eco-views
eco-layout: $(ECO_LAYOUT)/6_final.gds $(ECO_VIEWS)/oau.lef $(ECO_LAYOUT)/eco1.report
eco-patch: $(ECO_LAYOUT)/eco1_1_patch.odb
eco-route: $(ECO_LAYOUT)/6_3_eco.odb
eco-final: $(ECO_LAYOUT)/6_final.odb

# PATCH
$(ECO_LAYOUT)/eco1_1_patch.key: FORCE $(ECO_NETLIST)
	$(call hash_key,flow/eco1_patch.tcl flow/eco1_common.tcl scripts/eco_cones.py flow/regions.tcl $(ECO_START_FILES) $(ECO_NETLIST) $(FLOW_COMMON) flow/oau.cfg.tcl $(CONSTRAINTS))

$(ECO_LAYOUT)/eco1_1_patch.odb: $(ECO_LAYOUT)/eco1_1_patch.key
	@for file in $(ECO_START_DB) $(ECO_START_FILES); do \
	  test -s $$file || { echo "eco: $$file of the top of record is missing"; exit 1; }; done
	$(ECO_ENV) FLOW_SDC=constraints/oau_func.sdc $(RUN_STAGE) flow/eco1_patch.tcl $(ECO_LAYOUT)/eco1_1_patch.log

# ROUTE
$(ECO_LAYOUT)/6_3_eco.key: FORCE $(ECO_LAYOUT)/eco1_1_patch.odb
	$(call hash_key,flow/eco1_route.tcl $(ECO_LAYOUT)/eco1_1_patch.key $(FLOW_COMMON) flow/oau.cfg.tcl $(CONSTRAINTS))

$(ECO_LAYOUT)/6_3_eco.odb: $(ECO_LAYOUT)/6_3_eco.key
	$(ECO_ENV) FLOW_SDC=constraints/oau_func.sdc $(RUN_STAGE) flow/eco1_route.tcl $(ECO_LAYOUT)/6_3_eco.log

# FINAL
# The frozen final stage on the ECO's folder: fill, netlist, extraction and
# the functional mode's report. The other modes, and all three on the top
# of record for comparison, are reported from the same extractions. The
# start's reports follow the patch stage's key, which stands for the top of
# record, because a rule on a file of record would rebuild the record.
$(ECO_LAYOUT)/6_final.key: FORCE $(ECO_LAYOUT)/6_3_eco.odb
	$(call hash_key,flow/final.tcl flow/report_final.tcl flow/clock_slew.tcl flow/parasitics.tcl flow/extract.tcl $(ECO_LAYOUT)/6_3_eco.key $(FLOW_COMMON) flow/oau.cfg.tcl $(CONSTRAINTS))

$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/6_final.key
	$(ECO_ENV) FLOW_SDC=constraints/oau_func.sdc $(RUN_STAGE) flow/final.tcl $(ECO_LAYOUT)/6_final.log

# $(1) run, $(2) mode, $(3) database and extraction, $(4) what the report follows
define ECO_REPORT_RULE
$(ECO_LAYOUT)/$(1)_$(2).rpt: $(4) flow/eco1_report.tcl flow/report_final.tcl $(CONSTRAINTS)
	$(ECO_ENV) FLOW_SDC=constraints/oau_$(2).sdc ECO_REPORT_DB=$(3).odb ECO_REPORT_SPEF=$(3).spef \
	  ECO_REPORT_FILE=$$@ $(RUN_STAGE) flow/eco1_report.tcl $(ECO_LAYOUT)/$(1)_$(2).log
endef
$(foreach mode,$(ECO_MODES),\
  $(eval $(call ECO_REPORT_RULE,eco,$(mode),$(ECO_LAYOUT)/6_final,$(ECO_LAYOUT)/6_final.odb)) \
  $(eval $(call ECO_REPORT_RULE,start,$(mode),$(call layout_of,oau,6_final),$(ECO_LAYOUT)/eco1_1_patch.key)))

# GDS
# An explicit rule, because the pattern rule adds the partitions only for
# the top of record.
$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb flow/def2gds.py
	python3 flow/def2gds.py --def $(ECO_LAYOUT)/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(CELL_LEFS) $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/layout/6_final.gds),--gds $(gds)) \
	  --allow-empty 'fakeregfile_*' --out $@ > $(ECO_LAYOUT)/6_final.gds.log 2>&1 || { cat $(ECO_LAYOUT)/6_final.gds.log; exit 1; }

# VIEWS
# One session a corner, as for the top of record, from constraints without
# the port drivers.
$(ECO_VIEWS)/views.key: FORCE $(ECO_LAYOUT)/6_final.odb
	$(call hash_key,flow/eco1_views.tcl $(ECO_LAYOUT)/6_final.key $(FLOW_COMMON) flow/oau.cfg.tcl $(CONSTRAINTS))

$(ECO_VIEWS)/oau.lef: $(ECO_VIEWS)/views.key
	for corner in slow fast typical; do \
	  $(ECO_ENV) FLOW_CORNER=$$corner ECO_VIEWS_DIR=$(ECO_VIEWS) \
	  FLOW_SDC=constraints/oau_func.sdc OAU_SDC_NO_DRIVERS=1 \
	  $(RUN_STAGE) flow/eco1_views.tcl $(ECO_VIEWS)/views_$$corner.log || exit 1; \
	done

# FIGURES
ECO_REPORTS := $(foreach run,start eco,$(foreach mode,$(ECO_MODES),$(ECO_LAYOUT)/$(run)_$(mode).rpt))
$(ECO_LAYOUT)/eco1.report: $(ECO_REPORTS) $(ECO_LAYOUT)/6_3_eco.odb scripts/eco_report.py
	scripts/eco_report.py --layout $(ECO_LAYOUT) --start-chains $(call layout_of,oau,scan_chains.json) \
	  --modes $(ECO_MODES) --out $@
	cat $@

# PICTURES
# The ECO's routed top, and its new cells alone on the top's floorplan.
ECO_IMAGE_LEFS := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef)
.PHONY: eco-images
eco-images: $(ECO_LAYOUT)/6_final.png $(ECO_LAYOUT)/6_final_marked.png

$(ECO_LAYOUT)/6_final.png: $(ECO_LAYOUT)/6_final.odb
	IMAGE_DEF=$(ECO_LAYOUT)/6_final.def IMAGE_PNG=$@ IMAGE_WIDTH=1600 IMAGE_LEFS="$(ECO_IMAGE_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(ECO_LAYOUT)/6_final.image.log 2>&1

$(ECO_LAYOUT)/6_final_marked.png: $(ECO_LAYOUT)/6_final.odb scripts/eco_marked_def.py
	scripts/eco_marked_def.py --start $(call layout_of,oau,6_final.def) --eco $(ECO_LAYOUT)/6_final.def \
	  --out $(ECO_LAYOUT)/6_final_marked.def
	IMAGE_DEF=$(ECO_LAYOUT)/6_final_marked.def IMAGE_PNG=$@ IMAGE_WIDTH=1600 IMAGE_LEFS="$(ECO_IMAGE_LEFS)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(ECO_LAYOUT)/6_final_marked.image.log 2>&1
