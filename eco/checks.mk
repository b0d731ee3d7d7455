# ECO 1 LAYOUT
# The layout stage that patches the routed top of record into
# $(ECO_DIR)/layout and writes its views into $(ECO_DIR)/views. It must
# leave 6_final.odb, .def, .v, .gds and .spef, and scan_chains.json with the
# lengthened chain.
ECO_LAYOUT_TARGET ?= eco-layout
ECO_RELEASE := 1.1

.PHONY: eco-stage
eco-stage: eco-src $(ECO_NETLIST)
	@test -n "$(ECO_LAYOUT_TARGET)" || { echo "eco-stage: FAIL, ECO_LAYOUT_TARGET names no layout target"; exit 1; }
	$(MAKE) $(ECO_LAYOUT_TARGET)

# ECO 1 LEVELS
# The ECO's top beside the partitions of record, laid out as build/ is, so
# that the checks that read every level take it by --build. Only links:
# nothing of record is copied or written through them.
ECO_LEVELS := $(ECO_DIR)/levels

.PHONY: eco-levels
eco-levels:
	mkdir -p $(ECO_LEVELS)/oau
	ln -sfn ../../layout $(ECO_LEVELS)/oau/layout
	ln -sfn ../../views $(ECO_LEVELS)/oau/views
	$(foreach part,$(PARTITIONS),ln -sfn ../../$(part) $(ECO_LEVELS)/$(part);)

# ECO 1 CHECKS
# Our own checks on the ECO's top, with the patched sources and bench, and
# the partitions' final netlists, parasitics and views of record. None of
# them rebuilds a layout, and each fails where a file of the ECO is missing.
ECO_CHECKS := $(ECO_DIR)/checks
ECO_OWN_CHECKS := eco-check-floorplan eco-xcheck eco-scan-check eco-bist-fault eco-bist-fault-gates \
  eco-timing-flat eco-timing-skew eco-timing-slvt eco-port-budgets eco-test-map-check eco-unit-top

# CI runs those that it runs on the top of record, the floorplan check's
# bad cases on the final layout, and the equivalence of the ECO's final
# netlist with the patched RTL.
ECO_CI_CHECKS := eco-equiv eco-check-floorplan eco-check-floorplan-cases eco-xcheck eco-scan-check eco-test-map-check \
  eco-bist-fault eco-bist-fault-gates

.PHONY: eco-checks eco-ci-checks eco-equiv $(ECO_OWN_CHECKS) eco-test-map eco-unit-top

# Every check runs, also after one fails.
define run_checks
	@status=0; \
	for check in $(1); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check passed ($$((SECONDS - start)) s)"; \
	  else echo "own check $$check failed ($$((SECONDS - start)) s)"; status=1; fi; \
	done; \
	exit $$status
endef

eco-checks:
	$(call run_checks,$(ECO_OWN_CHECKS))

eco-ci-checks:
	$(call run_checks,$(ECO_CI_CHECKS))

# The ECO leaves no placed database of its own, so its final layout is held
# to the floorplan and scan targets.
eco-check-floorplan: eco-levels
	scripts/check_floorplan.py --build $(ECO_LEVELS) --flow flow --stage 6_final oau

# The same check on the ECO's final layout with a chain list that leaves
# one flop unstitched, and with one that lists a core-clock chain on the ring
# clock: each must fail and say why.
ECO_FLOORPLAN_CASES := $(ECO_CHECKS)/floorplan_cases
unstitched_SAYS := 1 scan flops on no chain
ring_clock_SAYS := ring chain holds flops on

.PHONY: eco-check-floorplan-cases
eco-check-floorplan-cases: eco-levels
	rm -rf $(ECO_FLOORPLAN_CASES)
	tests/cases/eco/make_chain_cases.py --levels $(ECO_LEVELS) --out $(ECO_FLOORPLAN_CASES)
	@for case in unstitched ring_clock; do \
	  result=$(ECO_FLOORPLAN_CASES)/$$case.txt; \
	  if scripts/check_floorplan.py --build $(ECO_FLOORPLAN_CASES)/$$case --flow flow --stage 6_final oau > $$result; then \
	    echo "eco-check-floorplan-cases: FAIL, the check passed the case $$case"; exit 1; fi; \
	  case $$case in unstitched) says='$(unstitched_SAYS)';; ring_clock) says='$(ring_clock_SAYS)';; esac; \
	  grep "^FAIL" $$result; \
	  grep -q "^FAIL oau scan chains: .*$$says" $$result || { echo "eco-check-floorplan-cases: FAIL, no '$$says' for $$case"; exit 1; }; \
	  test "$$(grep -c '^FAIL' $$result)" -eq 1 || { echo "eco-check-floorplan-cases: FAIL, $$case failed other rules too"; exit 1; }; \
	done
	@echo "eco-check-floorplan-cases: PASS, the check failed on each bad chain list of the final layout, and only on its chains"

eco-equiv: eco-src $(ECO_NETLIST)
	EQUIV_RTL=$(ECO_SRC)/rtl EQUIV_SYNTH=$(ECO_DIR)/synth tools/equiv.sh oau $(ECO_LAYOUT)/6_final.v $(ECO_CHECKS)/equiv

# The unit tests of the top's blocks on the patched copy: the release path
# with its stall scenario and the flag's latency judged in every cycle, the
# top registers with the new counter, and their fault and mutant cases,
# among them the stall flag one register late. They build under the copy.
eco-unit-top: eco-src
	sh $(ECO_SRC)/tests/unit/top/run.sh

eco-xcheck: eco-src
	XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/oau_xcheck_tb.sv tools/xcheck.sh $(ECO_SRC)/rtl $(ECO_CHECKS)/xcheck

eco-scan-check: eco-src
	SCAN_RTL=$(ECO_SRC)/rtl tools/scan_shift.sh oau $(ECO_CHECKS)/scan $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/scan_chains.json \
	  $(foreach part,$(SCAN_PARTITIONS),$(call scan_layout,$(part))/6_final.v:$(call scan_layout,$(part))/scan_chains.json)

ECO_BIST := BIST_RTL=$(ECO_SRC)/rtl BIST_BENCH=$(ECO_SRC)/tb

eco-bist-fault: eco-src
	$(ECO_BIST) tools/bist_fault.sh rtl $(ECO_CHECKS)/bist/rtl clean
	$(ECO_BIST) tools/bist_fault.sh rtl $(ECO_CHECKS)/bist/rtl faulty $(BIST_FAULTS) $(BIST_EXPECT)

eco-bist-fault-gates: eco-src
	$(ECO_BIST) BIST_NETLIST_OAU=$(ECO_LAYOUT)/6_final.v tools/bist_fault.sh gates $(ECO_CHECKS)/bist/gates clean
	$(ECO_BIST) BIST_NETLIST_OAU=$(ECO_LAYOUT)/6_final.v tools/bist_fault.sh gates $(ECO_CHECKS)/bist/gates faulty $(BIST_FAULTS) $(BIST_EXPECT)

eco-timing-flat: eco-levels
	$(FLAT_TIMING) slack --build $(ECO_LEVELS) --stage 6_final --out $(ECO_CHECKS)/timing/flat --jobs $(TIMING_JOBS) --threads $(TIMING_THREADS)

eco-timing-skew: eco-levels
	$(FLAT_TIMING) skew --build $(ECO_LEVELS) --stage 6_final --out $(ECO_CHECKS)/timing/flat --jobs $(TIMING_JOBS) --threads $(TIMING_THREADS)

eco-timing-slvt: eco-levels
	$(SLVT_SHARE) --build $(ECO_LEVELS)

eco-port-budgets: eco-levels
	$(PORT_BUDGETS) --build $(ECO_LEVELS) --out $(ECO_CHECKS)/budgets --jobs $(BUDGET_JOBS) --threads $(BUDGET_THREADS) \
	  --rst $(ECO_CHECKS)/budgets/budgets.rst

# The released top's map is doc/test_map.rst; the map of record stays in
# $(TEST_MAP_DOC) and is checked against the build of record.
ECO_TEST_MAP := $(TEST_MAP_COMMAND) --build $(ECO_LEVELS) --doc doc/test_map.rst --release $(ECO_RELEASE)

eco-test-map: eco-levels
	$(ECO_TEST_MAP)

eco-test-map-check: eco-levels
	$(ECO_TEST_MAP) --check
