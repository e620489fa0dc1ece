# ==========================================================================
# Makefile
# Builds, checks and signs off Beaminster-ROB
# ==========================================================================

# The clock tree starts from the stitched chains. Set ahead of the stage
# rules, whose prerequisites are expanded as they are read.
CTS_SOURCE := 5_scan

include flow/flow.mk
include flow/scan.mk
include flow/backend.mk
include flow/checks.mk
include flow/views.mk
-include formal/model.mk

PYTHON ?= python3

# ==========================================================================
# Function
# ==========================================================================

.PHONY: function-rob_partition function-rob_top function
function-rob_partition function-rob_top: function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/signoff_function_$*

function: function-rob_top function-rob_partition

.PHONY: model-test reset-x
model-test:
	$(PYTHON) -m pytest -q tests

# No control output of rob_top is unknown after reset, in four-state simulation
reset-x:
	bash scripts/reset_x_check.sh --out $(BUILD_ROOT)/reset_x

# ==========================================================================
# Continuous integration
# ==========================================================================

.PHONY: test
test: function model-test reset-x ci

# ==========================================================================
# Sign-off of every level
# ==========================================================================

# Rebuilds both levels to GDS, runs the sign-off command on each, the
# partition first, and the project's own checks. It takes hours.
.PHONY: signoff signoff-rob_partition signoff-rob_top
signoff-rob_partition: final-views-rob_partition
	$(SIGNOFF) run signoff/rob_partition.toml --out $(BUILD_ROOT)/signoff/rob_partition

signoff-rob_top: finish-rob_top signoff-rob_partition
	$(SIGNOFF) run signoff/rob_top.toml --out $(BUILD_ROOT)/signoff/rob_top

signoff: signoff-rob_partition signoff-rob_top views views-sim check-scan scan-sim reset-x check-clock-tree own-checks
