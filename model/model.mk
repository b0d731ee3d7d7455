# PROTOCOL MODELS
# make model checks the message model in three configurations and the
# reservation pipeline, then runs each broken variant and requires it to
# fail on its own check. It runs outside CI and needs rumur (Debian package
# rumur) and a C compiler.
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_RUMUR ?= rumur

# CONFIGURATIONS
# name: model file and the constants it overrides
MODEL_RUNS := messages-traffic messages-ownership messages-resets reservation
messages-traffic_MODEL := oau_messages
messages-traffic_SET :=
messages-ownership_MODEL := oau_messages
messages-ownership_SET := RESERVATIONS=2 FRAMES=1 MOVES=1 PARITY=0 DUPLICATES=0 DESC_SLOTS=1
messages-resets_MODEL := oau_messages
messages-resets_SET := RESERVATIONS=2 FRAMES=1 CORE_RESETS=1 RING_RESETS=1 POWER_ONS=1 PARITY=0 DUPLICATES=0
reservation_MODEL := oau_reservation
reservation_SET :=

# BROKEN VARIANTS
# name: the configuration it starts from, what it breaks, and the checks
# that may report it (an extended regular expression, no quotes)
MODEL_FAULTS := stale-tag narrow-tag no-record-table flush-without-read credits-cleared \
  bist-closes-records poison-in-descriptor ring-half-kept reservations-open-after-reset \
  no-bypass late-lru flush-without-drain

stale-tag_BASE := messages-resets
stale-tag_SET := FAULT=1
stale-tag_TRIPS := fill installs another counter

narrow-tag_BASE := messages-resets
narrow-tag_SET := TAGS=1
narrow-tag_TRIPS := fill installs another counter

no-record-table_BASE := messages-traffic
no-record-table_SET := FAULT=2
no-record-table_TRIPS := completion for a ticket already complete

flush-without-read_BASE := messages-ownership
flush-without-read_SET := FAULT=3
flush-without-read_TRIPS := one owner per counter

credits-cleared_BASE := messages-resets
credits-cleared_SET := FAULT=4
credits-cleared_TRIPS := credits never exceeded

bist-closes-records_BASE := messages-ownership
bist-closes-records_SET := FAULT=5
bist-closes-records_TRIPS := deadlock

poison-in-descriptor_BASE := messages-traffic
poison-in-descriptor_SET := FAULT=6
poison-in-descriptor_TRIPS := line poison differs

ring-half-kept_BASE := messages-resets
ring-half-kept_SET := FAULT=7
ring-half-kept_TRIPS := ring access performed twice

reservations-open-after-reset_BASE := messages-resets
reservations-open-after-reset_SET := FAULT=8
reservations-open-after-reset_TRIPS := record from before a core reset taken

no-bypass_BASE := reservation
no-bypass_SET := FAULT=1
no-bypass_TRIPS := response offset differs from the sequential result

late-lru_BASE := reservation
late-lru_SET := FAULT=2
late-lru_TRIPS := no update is lost

flush-without-drain_BASE := reservation
flush-without-drain_SET := FAULT=3
flush-without-drain_TRIPS := no update is lost|no longer valid

# BUILD A VERIFIER
# $(1) run name, $(2) model file, $(3) constants. Every override must match a
# constant of the model, or the run stops.
define MODEL_VERIFIER
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) not found; install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: C compiler $(MODEL_CC) not found"; exit 1; }
	@rm -rf $(MODEL_BUILD)/$(1)
	@mkdir -p $(MODEL_BUILD)/$(1)
	@cp model/$(2).m $(MODEL_BUILD)/$(1)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: [0-9]*;" $(MODEL_BUILD)/$(1)/$(1).m || { echo "model $(1): no constant $$name in $(2).m"; exit 1; }; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1)/$(1).m; \
	done
	@$(MODEL_RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$(1)/$(1).c $(MODEL_BUILD)/$(1)/$(1).m > $(MODEL_BUILD)/$(1)/rumur.log 2>&1 \
	  || { cat $(MODEL_BUILD)/$(1)/rumur.log; exit 1; }
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1)/verifier $(MODEL_BUILD)/$(1)/$(1).c -lpthread
endef

.PHONY: model model-check model-faults
model: model-check model-faults

model-check: $(foreach run,$(MODEL_RUNS),model-run-$(run))
model-faults: $(foreach fault,$(MODEL_FAULTS),model-fault-$(fault))

# A run passes only when the verifier exits 0 and reports no error. A time-out
# fails the run.
define MODEL_RUN_RULE
.PHONY: model-run-$(1)
model-run-$(1):
	$$(call MODEL_VERIFIER,$(1),$$($(1)_MODEL),$$($(1)_SET))
	@start=$$$$(date +%s); \
	timeout $$(MODEL_TIMEOUT) $$(MODEL_BUILD)/$(1)/verifier > $$(MODEL_BUILD)/$(1)/verifier.log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$(MODEL_BUILD)/$(1)/verifier.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$$$status -eq 124 ]; then echo "model $(1): FAIL, over $$(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $$(MODEL_BUILD)/$(1)/verifier.log; then \
	  echo "model $(1): FAIL (exit $$$$status)"; grep -A3 'error trace for' $$(MODEL_BUILD)/$(1)/verifier.log | head -4; \
	  echo "trace in $$(MODEL_BUILD)/$(1)/verifier.log"; exit 1; fi; \
	echo "model $(1): pass, $$$$states ($$$$seconds s wall)"
endef
$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_RUN_RULE,$(run))))

# A broken variant passes only when its verifier stops on the expected check.
define MODEL_FAULT_RULE
.PHONY: model-fault-$(1)
model-fault-$(1):
	$$(call MODEL_VERIFIER,fault-$(1),$$($$($(1)_BASE)_MODEL),$$($$($(1)_BASE)_SET) $$($(1)_SET))
	@timeout $$(MODEL_TIMEOUT) $$(MODEL_BUILD)/fault-$(1)/verifier > $$(MODEL_BUILD)/fault-$(1)/verifier.log 2>&1; status=$$$$?; \
	states=$$$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$(MODEL_BUILD)/fault-$(1)/verifier.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$$$status -eq 0 ] || [ $$$$status -eq 124 ]; then echo "fault $(1): FAIL, not detected (exit $$$$status)"; exit 1; fi; \
	if ! grep -qE "$$($(1)_TRIPS)" $$(MODEL_BUILD)/fault-$(1)/verifier.log; then \
	  echo "fault $(1): FAIL, stopped on another check:"; grep -A2 'error trace for' $$(MODEL_BUILD)/fault-$(1)/verifier.log | tail -1; exit 1; fi; \
	echo "fault $(1): detected by \"$$($(1)_TRIPS)\" after $$$$states"
endef
$(foreach fault,$(MODEL_FAULTS),$(eval $(call MODEL_FAULT_RULE,$(fault))))
