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

# Console output leaves out the tools' warnings and the cell lists that
# follow them, which the logs keep.
# $(call without_warnings,LOG)
without_warnings = grep -v -e '^Warning' -e '^\[WARNING' -e '^  [^ ]*$$' $(1) || true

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
# Utilization
# ==========================================================================

# Figures for both levels. The specification sets only the partition's
# starting utilization, so a missing or unreadable database is the only
# failure.
.PHONY: check-utilization
check-utilization: $(top_dir)/final.odb $(partition_dir)/final.odb scripts/check_utilization.tcl
	@mkdir -p $(checks_dir)
	status=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level DATABASE=$(BUILD_ROOT)/$$level/final.odb \
	    $(OPENROAD_RUN) scripts/check_utilization.tcl \
	    > $(checks_dir)/utilization_$$level.log 2>&1 || status=1; \
	  grep -v '^\[INFO' $(checks_dir)/utilization_$$level.log || true; \
	done; \
	exit $$status

# ==========================================================================
# Cells by unit and class
# ==========================================================================

# Figures for both levels. A missing input or a cell of no known class
# fails.
.PHONY: count-cells
count-cells: $(top_dir)/final.odb $(partition_dir)/final.odb $(top_dir)/1_synth.v $(partition_dir)/1_synth.v \
             scripts/count_cells.tcl
	@mkdir -p $(checks_dir)
	status=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level DATABASE=$(BUILD_ROOT)/$$level/final.odb SYNTH_NETLIST=$(BUILD_ROOT)/$$level/1_synth.v \
	    $(OPENROAD_RUN) scripts/count_cells.tcl \
	    > $(checks_dir)/cells_$$level.log 2>&1 || status=1; \
	  grep -v -e '^\[INFO' -e '^\[WARNING' $(checks_dir)/cells_$$level.log || true; \
	done; \
	exit $$status

# ==========================================================================
# BIST on gates
# ==========================================================================

.PHONY: check-bist-gates
check-bist-gates: $(final_netlists) scripts/bist_gates_sim.sh tb/bist_gates_tb.sv $(wildcard rtl/macros/*.v) rtl/macros/macro_fault.vh
	BUILD_ROOT=$(BUILD_ROOT) THREADS=$(THREADS) BIST_SIM_DIR=$(checks_dir)/bist_gates scripts/bist_gates_sim.sh

# ==========================================================================
# Shift IR drop
# ==========================================================================

# The partition runs first: the top draws each partition's shift power at
# its pins.
shift_ir_dir := $(checks_dir)/shift_ir

.PHONY: check-shift-ir check-shift-ir-rob_partition check-shift-ir-rob_top
check-shift-ir: check-shift-ir-rob_partition check-shift-ir-rob_top

check-shift-ir-rob_partition check-shift-ir-rob_top: check-shift-ir-%: \
                    $(BUILD_ROOT)/%/final.odb $(BUILD_ROOT)/%/final.spef \
                    scripts/check_shift_ir.tcl constraints/%.sdc flow/config/%.tcl
	@mkdir -p $(shift_ir_dir)
	status=0; \
	LEVEL=$* DATABASE=$(BUILD_ROOT)/$*/final.odb SPEF=$(BUILD_ROOT)/$*/final.spef \
	  PARTITION_VIEWS=$(partition_dir) REPORT_DIR=$(shift_ir_dir) \
	  $(OPENROAD_RUN) scripts/check_shift_ir.tcl > $(shift_ir_dir)/$*.log 2>&1 || status=$$?; \
	$(call without_warnings,$(shift_ir_dir)/$*.log); \
	exit $$status

check-shift-ir-rob_top: check-shift-ir-rob_partition

# ==========================================================================
# Floorplan
# ==========================================================================

# Pin sides, channels, macro places and utilization of both final layouts
.PHONY: check-floorplan
check-floorplan: $(top_dir)/final.def $(partition_dir)/final.def scripts/check_floorplan.py
	@mkdir -p $(checks_dir)
	$(PYTHON) scripts/check_floorplan.py $(LEVELS) --build $(BUILD_ROOT) --layout final \
	  2>&1 | tee $(checks_dir)/floorplan.log

# ==========================================================================
# Groups
# ==========================================================================

.PHONY: own-checks
own-checks: check-flat-timing check-vt-share check-utilization check-bist-gates check-shift-ir check-floorplan
