# TIMING CHECKS
# Each check reads the layouts under build/ as they stand and rebuilds none of them.
TIMING_BUILD := build/timing
TIMING_JOBS ?= 2
TIMING_THREADS ?= 2
TIMING_MACRO_THREADS ?= 4
TIMING_TOP_STAGE ?= 6_final
TIMING_CASES := $(TIMING_BUILD)/cases
FLAT_TIMING := python3 scripts/flat_timing.py
MACRO_SLACK := python3 scripts/macro_slack.py
SLVT_SHARE := python3 scripts/slvt_share.py

.PHONY: timing-checks timing-flat timing-skew timing-slvt timing-macro
.PHONY: timing-cases timing-flat-cases timing-skew-cases timing-slvt-cases timing-macro-cases

timing-checks: timing-flat timing-skew timing-slvt timing-macro

# Both read the same sessions, and run those that are missing or whose
# inputs have changed.
timing-flat:
	$(FLAT_TIMING) slack --stage $(TIMING_TOP_STAGE) --out $(TIMING_BUILD)/flat --jobs $(TIMING_JOBS) --threads $(TIMING_THREADS)

timing-skew:
	$(FLAT_TIMING) skew --stage $(TIMING_TOP_STAGE) --out $(TIMING_BUILD)/flat --jobs $(TIMING_JOBS) --threads $(TIMING_THREADS)

timing-slvt:
	$(SLVT_SHARE)

timing-macro:
	$(MACRO_SLACK) --out $(TIMING_BUILD)/macro --threads $(TIMING_MACRO_THREADS)

# BAD INPUTS
# Each case is written under build/timing/cases by its generator. A check
# must end as the case's outcome says and print every line of its
# expected.txt.
# $(1) case, $(2) outcome (pass or fail), $(3) command
define timing_case
	@mkdir -p $(TIMING_CASES)/results
	@test -f tests/cases/timing/$(1)/expected.txt || { echo "$(1): no tests/cases/timing/$(1)/expected.txt"; exit 1; }
	@if $(3) > $(TIMING_CASES)/results/$(1).txt 2>&1; then outcome=pass; else outcome=fail; fi; \
	if [ $$outcome != $(2) ]; then \
	  echo "$(1): the check should $(2) and did not"; cat $(TIMING_CASES)/results/$(1).txt; exit 1; fi; \
	while read -r line; do \
	  grep -qF -- "$$line" $(TIMING_CASES)/results/$(1).txt || \
	    { echo "$(1): no '$$line' in the check's report"; cat $(TIMING_CASES)/results/$(1).txt; exit 1; }; \
	done < tests/cases/timing/$(1)/expected.txt; \
	echo "$(1): $(2) as expected"
endef

timing-cases: timing-flat-cases timing-skew-cases timing-slvt-cases timing-macro-cases

$(TIMING_CASES)/written: tests/cases/timing/make_timing_cases.py constraints/memories.tcl
	python3 tests/cases/timing/make_timing_cases.py --out $(TIMING_CASES)
	touch $@

# $(1) check, $(2) case, $(3) corner (slow unless given)
case_flat = $(FLAT_TIMING) $(1) --build $(TIMING_CASES)/$(2)/build --constraints $(TIMING_CASES)/$(2)/constraints \
  --limits $(TIMING_CASES)/$(2)/limits.toml --pending $(TIMING_CASES)/$(2)/pending --out $(TIMING_CASES)/$(2)/out \
  --modes func --corners $(or $(3),slow) --jobs 1 --threads 1

# The listed case's report is then spoiled, with its inputs unchanged, so
# that the check reads it again without a session: first with a line of no
# known form, then without its hold slack line, then without either slack
# line.
FLAT_LISTED_REPORT := $(TIMING_CASES)/flat_listed/out/func_slow/report.txt
timing-flat-cases: $(TIMING_CASES)/written
	rm -rf $(TIMING_CASES)/flat_*/out
	$(call timing_case,flat_negative,fail,$(call case_flat,slack,flat_negative))
	$(call timing_case,flat_listed,pass,$(call case_flat,slack,flat_listed))
	sed -i '2i NOTE a line of no known form' $(FLAT_LISTED_REPORT)
	$(call timing_case,flat_unparsed,fail,$(call case_flat,slack,flat_listed))
	sed -i '/^NOTE/d; /^SLACK hold/d' $(FLAT_LISTED_REPORT)
	$(call timing_case,flat_no_hold,fail,$(call case_flat,slack,flat_listed))
	sed -i '/^SLACK/d' $(FLAT_LISTED_REPORT)
	$(call timing_case,flat_no_slack,fail,$(call case_flat,slack,flat_listed))
	$(call timing_case,flat_fast_setup,fail,$(call case_flat,slack,flat_fast_setup,fast))
	$(call timing_case,flat_slow_hold,fail,$(call case_flat,slack,flat_slow_hold))
	$(call timing_case,flat_missing_spef,fail,$(call case_flat,slack,flat_missing_spef))
	$(call timing_case,flat_bad_spef,fail,$(call case_flat,slack,flat_bad_spef))
	$(call timing_case,flat_unclocked,fail,$(call case_flat,slack,flat_unclocked))
	$(call timing_case,flat_clock_gate,pass,$(call case_flat,slack,flat_clock_gate))

timing-skew-cases: $(TIMING_CASES)/written
	rm -rf $(TIMING_CASES)/skew_*/out
	$(call timing_case,skew_late,fail,$(call case_flat,skew,skew_late))
	$(call timing_case,skew_over_share,fail,$(call case_flat,skew,skew_over_share))
	$(call timing_case,skew_within_share,pass,$(call case_flat,skew,skew_within_share))
	$(call timing_case,skew_ring_within,pass,$(call case_flat,skew,skew_ring_within))
	$(call timing_case,skew_ring_over,fail,$(call case_flat,skew,skew_ring_over))
	$(call timing_case,skew_no_port,fail,$(call case_flat,skew,skew_no_port))

timing-slvt-cases: $(TIMING_CASES)/written
	$(call timing_case,slvt_over,fail,$(SLVT_SHARE) --build $(TIMING_CASES)/slvt_over/build --pending $(TIMING_CASES)/slvt_over/pending oau_slice)
	$(call timing_case,slvt_unparsed,fail,$(SLVT_SHARE) --build $(TIMING_CASES)/slvt_unparsed/build --pending $(TIMING_CASES)/slvt_unparsed/pending oau_slice)

case_macro = $(MACRO_SLACK) --build $(TIMING_CASES)/$(1)/build --constraints $(TIMING_CASES)/$(1)/constraints \
  --pending $(TIMING_CASES)/$(1)/pending --out $(TIMING_CASES)/$(1)/out --threads 1 oau_slice

timing-macro-cases: $(TIMING_CASES)/written
	$(call timing_case,macro_low,fail,$(call case_macro,macro_low))
	$(call timing_case,macro_missing_spef,fail,$(call case_macro,macro_missing_spef))
	$(call timing_case,macro_no_check_derate,fail,$(call case_macro,macro_no_check_derate))
	$(call timing_case,macro_no_hold_derate,fail,$(call case_macro,macro_no_hold_derate))
