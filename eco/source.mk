# ECO 1 SOURCES
# The frozen RTL, bench, unit tests and model stay as they are, so that make
# still rebuilds the database of record. The ECO's sources are a copy of
# them with every patch in eco/ applied, in name order.
ECO_DIR := $(BUILD)/oau_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests model design.json
# Python's byte-code caches, which the checks' bad cases leave under tests/,
# are not sources: read into the key, they made the copy again in the
# middle of a CI run, under a unit test that was running in it.
ECO_INPUTS := $(ECO_PATCHES) eco/source.mk $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied $(ECO_DIR)/design.json

$(ECO_DIR)/src.key: FORCE
	$(call hash_key,$(ECO_INPUTS))

$(ECO_SRC)/applied: $(ECO_DIR)/src.key
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPIED) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	printf '%s\n' $(ECO_PATCHES) > $@

# The ECO's design description names the patched copy's files.
$(ECO_DIR)/design.json: $(ECO_SRC)/applied scripts/eco_design.py
	scripts/eco_design.py --src $(ECO_SRC) --out $@
