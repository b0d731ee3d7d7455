# UNIT TESTS
# The unit tests of every level's blocks, each built and run by its own
# script, which exits nonzero on any miss. The common, slice and top
# scripts also run fault or mutant cases and fail unless each is reported,
# so they are seen to fail on bad inputs in every run; the intake's script
# has no such case of its own. The scripts build under build/ and read
# FLOW_HOME for the kit's cell models.
UNIT_TESTS := unit-common unit-intake unit-slice unit-top

.PHONY: unit-tests $(UNIT_TESTS) unit-lint

unit-tests:
	@status=0; \
	for test in $(UNIT_TESTS) unit-lint; do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$test; then echo "unit test $$test passed ($$((SECONDS - start)) s)"; \
	  else echo "unit test $$test failed ($$((SECONDS - start)) s)"; status=1; fi; \
	done; \
	exit $$status

unit-common:
	sh tests/unit/common/run.sh

unit-intake:
	sh tests/unit/intake/run.sh

unit-slice:
	sh tests/unit/slice/run.sh

unit-top:
	sh tests/unit/top/run.sh

unit-lint:
	sh tests/unit/common/lint.sh
	sh tests/unit/slice/lint.sh
