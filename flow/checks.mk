# ==========================================================================
# checks.mk
# Own checks of the final layout beside the sign-off command
# ==========================================================================

# Read after flow.mk and backend.mk, whose directories and settings it
# uses. Every check reads the final files of the levels that it judges.
STA    ?= sta
PYTHON ?= python3

checks_dir      := $(BUILD_ROOT)/checks
top_dir         := $(BUILD_ROOT)/rob_top
final_netlists  := $(top_dir)/final.v $(partition_dir)/final.v
final_spefs     := $(top_dir)/final.spef $(partition_dir)/final.spef

# Console output leaves out the Liberty readers' warnings, which the logs keep.
# $(call without_warnings,LOG)
without_warnings = grep -v -e '^Warning' -e '^\[WARNING' $(1) || true

# ==========================================================================
# Flat timing
# ==========================================================================

# One session for each mode and corner, named MODE-CORNER
FLAT_TIMING_CORNERS := slow fast
flat_timing_runs    := $(foreach mode,$(MODES),$(addprefix $(mode)-,$(FLAT_TIMING_CORNERS)))
flat_timing_targets := $(addprefix check-flat-timing-,$(flat_timing_runs))

.PHONY: check-flat-timing $(flat_timing_targets)
check-flat-timing: $(flat_timing_targets)

$(flat_timing_targets): check-flat-timing-%: $(final_netlists) $(final_spefs) \
                        scripts/check_flat_timing.tcl constraints/rob_top.sdc
	@mkdir -p $(checks_dir)/flat_timing
	status=0; \
	SIGNOFF_MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) \
	  BUILD_ROOT=$(BUILD_ROOT) REPORT_DIR=$(checks_dir)/flat_timing \
	  $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/check_flat_timing.tcl \
	  > $(checks_dir)/flat_timing/$*.log 2>&1 || status=$$?; \
	$(call without_warnings,$(checks_dir)/flat_timing/$*.log); \
	exit $$status

# ==========================================================================
# Threshold flavours
# ==========================================================================

.PHONY: check-vt-share
check-vt-share: $(final_netlists) scripts/check_vt_share.py
	$(PYTHON) scripts/check_vt_share.py --top $(top_dir)/final.v --partition $(partition_dir)/final.v

# ==========================================================================
# Groups
# ==========================================================================

.PHONY: own-checks
own-checks: check-flat-timing check-vt-share
