# ==========================================================================
# scan.mk
# Scan stitching, chain checks and shift simulation
# ==========================================================================

# Included after flow.mk, whose stamps, level directories and stage
# variables it uses. The stitch script is a stage of its own and must not
# count as a helper of every other stage.
stage_scripts += $(FLOW_DIR)/scripts/scan_stitch.tcl

PYTHON ?= python3

# ==========================================================================
# Stitching
# ==========================================================================

# $(call scan_rules,LEVEL)
define scan_rules
$$($(1)_dir)/5_scan.stamp: $$($(1)_dir)/4_place.odb force
	$$(call write_stamp,$$($(1)_dir)/4_place.odb $$(FLOW_DIR)/scripts/scan_stitch.tcl $$(call stage_common,$(1)),$$(THREADS) $$(ASAP7_USE_VT))

$$($(1)_dir)/5_scan.odb $$($(1)_dir)/5_scan.v $$($(1)_dir)/5_scan_chains.tsv &: $$($(1)_dir)/5_scan.stamp
	$$($(1)_env) $$(OPENROAD_RUN) -log $$($(1)_dir)/5_scan.log $$(FLOW_DIR)/scripts/scan_stitch.tcl

.PHONY: scan-$(1)
scan-$(1): $$($(1)_dir)/5_scan.odb
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# ==========================================================================
# Checks
# ==========================================================================

scan_outputs := $(foreach level,$(LEVELS),$(addprefix $(BUILD_ROOT)/$(level)/,5_scan.odb 5_scan.v 5_scan_chains.tsv))

.PHONY: check-scan scan-sim scan
check-scan: $(scan_outputs) scripts/check_scan.py
	$(PYTHON) scripts/check_scan.py --work $(BUILD_ROOT)/scan/check

scan-sim: $(scan_outputs) scripts/scan_shift_sim.sh tb/scan_shift_tb.sv
	BUILD_ROOT=$(BUILD_ROOT) THREADS=$(THREADS) scripts/scan_shift_sim.sh

scan: check-scan scan-sim
