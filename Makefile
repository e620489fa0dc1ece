# ==========================================================================
# Makefile
# Builds, checks and signs off Beaminster-ROB
# ==========================================================================

include flow/flow.mk
include flow/scan.mk
include flow/backend.mk

# The clock tree starts from the stitched chains
CTS_SOURCE := 5_scan
-include formal/model.mk

PYTHON ?= python3

# ==========================================================================
# Function
# ==========================================================================

.PHONY: function-rob_partition function-rob_top function
function-rob_partition function-rob_top: function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants --out $(BUILD_ROOT)/signoff_function_$*

function: function-rob_top function-rob_partition

.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q tests

# ==========================================================================
# Continuous integration
# ==========================================================================

.PHONY: test
test: function model-test ci
