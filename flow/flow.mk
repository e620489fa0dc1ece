# ==========================================================================
# flow.mk
# Flow stages of the partition and the top
# ==========================================================================

# Stages rerun when the content of their inputs changes, never on a date
# alone. Each stage has a stamp holding one hash of its input files and
# settings, and the stamp is rewritten only when that hash differs. A
# checkpoint that is rebuilt with equal content therefore stops the chain.

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

FLOW_DIR     ?= flow
BUILD_ROOT   ?= build
# Results repeat exactly only at one thread count, pinned here
THREADS      := 8
ASAP7_USE_VT ?= RVT LVT
LEVELS       := rob_partition rob_top
MODES        := func shift capture

export FLOW_DIR THREADS ASAP7_USE_VT

YOSYS        ?= yosys
OPENROAD     ?= openroad
SIGNOFF      ?= signoff
OPENROAD_RUN  = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# ==========================================================================
# Inputs by level
# ==========================================================================

design_rob_partition := designs/rob_partition.json
design_rob_top       := design.json

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(design_$(1)))

# Every file under flow/scripts that is not a stage script of its own (load.tcl,
# scan_swap.tcl and the like) may be sourced by any stage.
synth_scripts := $(FLOW_DIR)/synth/synth.tcl $(FLOW_DIR)/synth/cells_clock.v
stage_scripts := $(addprefix $(FLOW_DIR)/scripts/,floorplan.tcl pdn.tcl place.tcl abstract.tcl)
stage_helpers  = $(sort $(filter-out $(stage_scripts),$(wildcard $(FLOW_DIR)/scripts/*)))
stage_common   = $(stage_helpers) $(FLOW_DIR)/config/$(1).tcl constraints/$(1).sdc

# The top reads the partition as a hardened block.
block_views_rob_partition :=
block_views_rob_top       := $(BUILD_ROOT)/rob_partition/rob_partition.lef \
                             $(BUILD_ROOT)/rob_partition/rob_partition_slow.lib

# ==========================================================================
# Stamps
# ==========================================================================

# $(call write_stamp,FILES,SETTINGS)
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

.PHONY: force
force:

# ==========================================================================
# Stage rules
# ==========================================================================

# $(call level_rules,LEVEL)
define level_rules
$(1)_dir := $(BUILD_ROOT)/$(1)
$(1)_env  = LEVEL=$(1) BUILD_DIR=$$($(1)_dir)

# Synthesis
$$($(1)_dir)/1_synth.stamp: force
	$$(call write_stamp,$$(design_$(1)) $$(call rtl_files,$(1)) $$(synth_scripts),$$(THREADS) $$(ASAP7_USE_VT))

$$($(1)_dir)/1_synth.v: $$($(1)_dir)/1_synth.stamp
	$$($(1)_env) RTL_FILES="$$(call rtl_files,$(1))" \
	  $$(YOSYS) -q -l $$($(1)_dir)/1_synth.log -c $$(FLOW_DIR)/synth/synth.tcl

# Floorplan
$$($(1)_dir)/2_floorplan.stamp: $$($(1)_dir)/1_synth.v $$(block_views_$(1)) force
	$$(call write_stamp,$$($(1)_dir)/1_synth.v $$(FLOW_DIR)/scripts/floorplan.tcl $$(call stage_common,$(1)) $$(block_views_$(1)),$$(THREADS) $$(ASAP7_USE_VT))

$$($(1)_dir)/2_floorplan.odb: $$($(1)_dir)/2_floorplan.stamp
	$$($(1)_env) $$(OPENROAD_RUN) -log $$($(1)_dir)/2_floorplan.log $$(FLOW_DIR)/scripts/floorplan.tcl

# Power grid
$$($(1)_dir)/3_pdn.stamp: $$($(1)_dir)/2_floorplan.odb force
	$$(call write_stamp,$$($(1)_dir)/2_floorplan.odb $$(FLOW_DIR)/scripts/pdn.tcl $$(call stage_common,$(1)),$$(THREADS) $$(ASAP7_USE_VT))

$$($(1)_dir)/3_pdn.odb: $$($(1)_dir)/3_pdn.stamp
	$$($(1)_env) $$(OPENROAD_RUN) -log $$($(1)_dir)/3_pdn.log $$(FLOW_DIR)/scripts/pdn.tcl

# Placement
$$($(1)_dir)/4_place.stamp: $$($(1)_dir)/3_pdn.odb force
	$$(call write_stamp,$$($(1)_dir)/3_pdn.odb $$(FLOW_DIR)/scripts/place.tcl $$(call stage_common,$(1)),$$(THREADS) $$(ASAP7_USE_VT))

$$($(1)_dir)/4_place.odb: $$($(1)_dir)/4_place.stamp
	$$($(1)_env) $$(OPENROAD_RUN) -log $$($(1)_dir)/4_place.log $$(FLOW_DIR)/scripts/place.tcl

# Constraint check after placement, once for each mode
.PHONY: check-$(1)
check-$(1): $$($(1)_dir)/4_place.odb scripts/check_constraints.tcl constraints/$(1).sdc
	status=0; \
	for mode in $$(MODES); do \
	  $$($(1)_env) DATABASE=$$< SIGNOFF_MODE=$$$$mode \
	    $$(OPENROAD_RUN) -log $$($(1)_dir)/check_constraints_$$$$mode.log scripts/check_constraints.tcl || status=1; \
	done; \
	exit $$$$status

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1)
synth-$(1):     $$($(1)_dir)/1_synth.v
floorplan-$(1): $$($(1)_dir)/2_floorplan.odb
pdn-$(1):       $$($(1)_dir)/3_pdn.odb
place-$(1):     $$($(1)_dir)/4_place.odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ==========================================================================
# Partition views from placement
# ==========================================================================

# Views of the placed partition let the top's constraints be judged before
# the partition is routed. The hand-off views come from the final database
# (backend.mk). One corner in each session, so that the fast view keeps its
# own clock-to-output.
partition_dir       := $(BUILD_ROOT)/rob_partition
partition_env        = LEVEL=rob_partition BUILD_DIR=$(partition_dir)
place_views_dir     := $(partition_dir)/place_views
place_views         := $(place_views_dir)/rob_partition.lef \
                       $(foreach corner,slow fast typical,$(place_views_dir)/rob_partition_$(corner).lib)

$(partition_dir)/views.stamp: $(partition_dir)/4_place.odb force
	$(call write_stamp,$(partition_dir)/4_place.odb $(FLOW_DIR)/scripts/abstract.tcl $(call stage_common,rob_partition),$(THREADS) $(ASAP7_USE_VT))

$(place_views_dir)/rob_partition.lef $(place_views_dir)/rob_partition_slow.lib &: $(partition_dir)/views.stamp
	mkdir -p $(place_views_dir)
	$(partition_env) VIEWS_DIR=$(place_views_dir) CORNER=slow $(OPENROAD_RUN) -log $(partition_dir)/place_views_slow.log $(FLOW_DIR)/scripts/abstract.tcl

$(place_views_dir)/rob_partition_fast.lib $(place_views_dir)/rob_partition_typical.lib: $(place_views_dir)/rob_partition_%.lib: $(partition_dir)/views.stamp
	mkdir -p $(place_views_dir)
	$(partition_env) VIEWS_DIR=$(place_views_dir) CORNER=$* $(OPENROAD_RUN) -log $(partition_dir)/place_views_$*.log $(FLOW_DIR)/scripts/abstract.tcl

.PHONY: place-views-rob_partition
place-views-rob_partition: $(place_views)

# ==========================================================================
# Early sign-off of the constraints
# ==========================================================================

# The partition is judged on its placed database, the top on its netlist,
# because the flow in CI places only the partition.
early_input_rob_partition := $(BUILD_ROOT)/rob_partition/4_place.odb
early_input_rob_top       := $(BUILD_ROOT)/rob_top/1_synth.v place-views-rob_partition
early_args_rob_partition  :=
early_args_rob_top        := -D partition_views=$(place_views_dir)

.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $$(early_input_%) constraints/%.sdc
	$(SIGNOFF) run signoff/$*.toml --early $< $(early_args_$*) --out $(BUILD_ROOT)/signoff_early_$*

# ==========================================================================
# Groups
# ==========================================================================

.PHONY: synth place ci
synth: $(addprefix synth-,$(LEVELS))
place: place-rob_partition
ci:    check-rob_partition early-rob_partition early-rob_top check-floorplan-ci check-scan-ci \
       check-bump-sources

# Floorplan and scan targets held against the placed partition, the level
# that CI places
.PHONY: check-floorplan-ci check-scan-ci check-bump-sources
check-floorplan-ci: $(BUILD_ROOT)/rob_partition/4_place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py rob_partition --build $(BUILD_ROOT)

# The top's sign-off sources follow its bump array
check-bump-sources: scripts/bump_sources.py flow/config/rob_top.tcl signoff/rob_top.toml
	python3 scripts/bump_sources.py --check

check-scan-ci: $(BUILD_ROOT)/rob_partition/5_scan.odb scripts/check_scan.py
	python3 scripts/check_scan.py --partition-only \
	  --partition $(BUILD_ROOT)/rob_partition/5_scan.odb \
	  --partition-record $(BUILD_ROOT)/rob_partition/5_scan_chains.tsv \
	  --work $(BUILD_ROOT)/scan_check_ci
