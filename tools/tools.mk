# SYNTHESIS
# make synth (every level) or build/LEVEL/synth/LEVEL.v. The top is built with
# its partitions as black boxes; each partition is built on its own. Set
# SYNTH_SLVT=1 to let synthesis use SLVT cells.
SYNTH_LEVELS := oau oau_intake oau_slice
SYNTH_SLVT ?= 0
SYNTH_RTL := $(wildcard rtl/*.sv)
# The top keeps the modules that its floorplan confines as modules, so that
# their gates, not only their flops, carry the instance name that the
# regions are found by: the release lanes beside their slices, the release
# logic, fill register slices and long-path stages in the east strip, the
# ring stop, BIST sequencer, registers and reset tree in the west column.
oau_SYNTH_KEPT := oau_release_lane oau_release oau_skid oau_reg_stage oau_ring_stop oau_bist_seq oau_top_regs oau_reset_tree
oau_SYNTH_OPTIONS := -blackbox oau_intake -blackbox oau_slice $(foreach module,$(oau_SYNTH_KEPT),-keep $(module))

SYNTH_NETLISTS := $(foreach level,$(SYNTH_LEVELS),build/$(level)/synth/$(level).v)

.PHONY: synth
synth: $(SYNTH_NETLISTS)

# The log keeps both streams; cells.txt counts cells by kind, and summary.txt
# sorts them into flops, buffers and inverters, other logic and SLVT.
define SYNTH_RULE
build/$(1)/synth/$(1).v: tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/*)
	rm -rf $$@ build/$(1)/synth
	mkdir -p build/$(1)/synth
	gatesyn tools/synth.tcl $(1) build/$(1)/synth constraints/$(1)_func.sdc $(SYNTH_SLVT) $($(1)_SYNTH_OPTIONS) \
	  > build/$(1)/synth/synth.log 2>&1 || { tail -30 build/$(1)/synth/synth.log; exit 1; }
	awk -f tools/cells.awk build/$(1)/synth/cells.txt > build/$(1)/synth/summary.txt
	cat build/$(1)/synth/summary.txt
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call SYNTH_RULE,$(level))))

# ECO 1 SYNTHESIS
# The patched top from the ECO's copy of the sources, with the same script,
# constraints and options as the top of record.
build/oau_eco/synth/oau.v: build/oau_eco/src/applied tools/synth.tcl $(wildcard constraints/*)
	rm -rf build/oau_eco/synth
	mkdir -p build/oau_eco/synth
	cd build/oau_eco/src && gatesyn $(CURDIR)/tools/synth.tcl oau $(CURDIR)/build/oau_eco/synth $(CURDIR)/constraints/oau_func.sdc 0 $(oau_SYNTH_OPTIONS) \
	  > $(CURDIR)/build/oau_eco/synth/synth.log 2>&1 || { tail -30 $(CURDIR)/build/oau_eco/synth/synth.log; exit 1; }
	awk -f tools/cells.awk build/oau_eco/synth/cells.txt > build/oau_eco/synth/summary.txt
	cat build/oau_eco/synth/summary.txt
