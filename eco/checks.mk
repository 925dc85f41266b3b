# Own checks of a metal-only fix on the routed release 1.3 layout

BUILD         ?= build
PLATFORM_DIR  ?= /opt/orfs/flow/platforms/asap7
PYTHON_EXE    ?= python3
ECO_DIR       ?= $(BUILD)/eco
START_DEF     ?= $(BUILD)/layout/final.def
ECO_CHECK_DIR ?= $(BUILD)/eco_check

# Each self-test runs a check on copies of the start layout with one fault
# each, and the check must fail with the fault's own message. Copies with a
# change that a fix may make must pass.
SELFTEST  = $(ECO_CHECK_DIR)/selftest
BAD_INPUT = $(PYTHON_EXE) tests/eco_bad_inputs.py

# Base DEF
# The fix starts from release 1.3's final DEF, rebuilt byte for byte.
BASE_DEF_HASH ?= eco/release_1.3_final_def.sha256

.PHONY: base-def-check base-def-check-selftest

base-def-check:
	python3 scripts/check_base_def.py --def $(START_DEF) --hash $(BASE_DEF_HASH)

base-def-check-selftest:
	rm -rf $(SELFTEST)/base
	mkdir -p $(SELFTEST)/base
	$(BAD_INPUT) byte $(START_DEF) $(SELFTEST)/base/byte.def
	! python3 scripts/check_base_def.py --def $(SELFTEST)/base/byte.def --hash $(BASE_DEF_HASH) \
	    > $(SELFTEST)/base/byte.log
	grep -H 'BASE DEF HASH FAIL: .* has sha256' $(SELFTEST)/base/byte.log
	! python3 scripts/check_base_def.py --def $(SELFTEST)/base/none.def --hash $(BASE_DEF_HASH) \
	    > $(SELFTEST)/base/missing.log
	grep -H 'BASE DEF HASH FAIL: cannot read' $(SELFTEST)/base/missing.log

# All checks
.PHONY: eco-checks eco-checks-selftest

eco-checks: base-def-check

eco-checks-selftest: base-def-check-selftest
	@echo "metal-only fix checks self-test: each check failed on every bad input with its own message"
