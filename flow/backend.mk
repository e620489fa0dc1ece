# ==========================================================================
# backend.mk
# Clock tree, routing, finishing and partition views
# ==========================================================================

# Read after flow.mk, whose stamps, directories and settings it uses. The
# back-end scripts are stage scripts of their own, so that a change to one
# of them reruns its own stage and not the floorplan.
backend_scripts := $(addprefix $(FLOW_DIR)/scripts/,cts.tcl clock_trunk.tcl clock_balance.tcl test_hold.tcl route.tcl \
                     eco.tcl eco_timing.tcl mend.tcl finish.tcl views.tcl corners.tcl)
stage_scripts   += $(backend_scripts)
backend_common   = $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/config/$(1).tcl constraints/$(1).sdc

# The top's trunk and test-mode hold repair are read by the top's clock
# tree stage alone.
cts_scripts_rob_partition := $(addprefix $(FLOW_DIR)/scripts/,cts.tcl clock_balance.tcl)
cts_scripts_rob_top       := $(addprefix $(FLOW_DIR)/scripts/,cts.tcl clock_trunk.tcl clock_balance.tcl test_hold.tcl)

# The clock tree starts from the placed database until the scan chains
# are stitched, and from the scan stage after that.
CTS_SOURCE ?= 4_place

CORNER_VIEWS := slow fast typical

# The ECO and mend stages time each mode and corner in a session of its own.
eco_scripts  := $(addprefix $(FLOW_DIR)/scripts/,eco.tcl eco_timing.tcl)
mend_scripts := $(addprefix $(FLOW_DIR)/scripts/,mend.tcl eco_timing.tcl)

# The top reads the routed partition's views and layout.
backend_blocks_rob_partition :=
backend_blocks_rob_top       := $(BUILD_ROOT)/rob_partition/rob_partition.lef \
                                $(foreach corner,$(CORNER_VIEWS),$(BUILD_ROOT)/rob_partition/rob_partition_$(corner).lib) \
                                $(BUILD_ROOT)/rob_partition/rob_partition_clock_slow.txt \
                                $(BUILD_ROOT)/rob_partition/final.gds

# ==========================================================================
# Stage rules
# ==========================================================================

# $(call backend_rules,LEVEL)
define backend_rules

# Clock tree and repair
$$($(1)_dir)/6_cts.stamp: $$($(1)_dir)/$$(CTS_SOURCE).odb $$(backend_blocks_$(1)) force
	$$(call write_stamp,$$($(1)_dir)/$$(CTS_SOURCE).odb $$(cts_scripts_$(1)) $$(call backend_common,$(1)) $$(backend_blocks_$(1)),$$(THREADS) $$(ASAP7_USE_VT) $$(CTS_SOURCE))

$$($(1)_dir)/6_cts.odb: $$($(1)_dir)/6_cts.stamp
	$$($(1)_env) CTS_SOURCE=$$(CTS_SOURCE) $$(OPENROAD_RUN) -log $$($(1)_dir)/6_cts.log $$(FLOW_DIR)/scripts/cts.tcl

# Global routing, repair, antennas and detailed routing
$$($(1)_dir)/7_route.stamp: $$($(1)_dir)/6_cts.odb force
	$$(call write_stamp,$$($(1)_dir)/6_cts.odb $$(FLOW_DIR)/scripts/route.tcl $$(FLOW_DIR)/scripts/mirror.tcl $$(call backend_common,$(1)) $$(backend_blocks_$(1)),$$(THREADS) $$(ASAP7_USE_VT))

$$($(1)_dir)/7_route.odb: $$($(1)_dir)/7_route.stamp
	$$($(1)_env) $$(OPENROAD_RUN) -log $$($(1)_dir)/7_route.log $$(FLOW_DIR)/scripts/route.tcl

# Timing and slew repair on the routed database, passed on unchanged
# when nothing misses
$$($(1)_dir)/8_eco.stamp: $$($(1)_dir)/7_route.odb force
	$$(call write_stamp,$$($(1)_dir)/7_route.odb $$(eco_scripts) $$(call backend_common,$(1)) $$(backend_blocks_$(1)),$$(THREADS) $$(ASAP7_USE_VT))

$$($(1)_dir)/8_eco.odb: $$($(1)_dir)/8_eco.stamp
	$$($(1)_env) $$(OPENROAD_RUN) -log $$($(1)_dir)/8_eco.log $$(FLOW_DIR)/scripts/eco.tcl

# Delay cells for the hold misses that the ECO leaves, with only their
# nets routed again; passed on unchanged when there is no such miss
$$($(1)_dir)/8_mend.stamp: $$($(1)_dir)/8_eco.odb force
	$$(call write_stamp,$$($(1)_dir)/8_eco.odb $$(mend_scripts) $$(call backend_common,$(1)) $$(backend_blocks_$(1)),$$(THREADS) $$(ASAP7_USE_VT))

$$($(1)_dir)/8_mend.odb: $$($(1)_dir)/8_mend.stamp
	$$($(1)_env) $$(OPENROAD_RUN) -log $$($(1)_dir)/8_mend.log $$(FLOW_DIR)/scripts/mend.tcl

# Fill, final database, netlist, parasitics and GDS
$$($(1)_dir)/final.stamp: $$($(1)_dir)/8_mend.odb force
	$$(call write_stamp,$$($(1)_dir)/8_mend.odb $$(FLOW_DIR)/scripts/finish.tcl $$(call backend_common,$(1)) $$(backend_blocks_$(1)),$$(THREADS) $$(ASAP7_USE_VT))

$$($(1)_dir)/final.odb $$($(1)_dir)/final.def $$($(1)_dir)/final.v $$($(1)_dir)/final.spef $$($(1)_dir)/final.gds &: $$($(1)_dir)/final.stamp
	$$($(1)_env) $$(OPENROAD_RUN) -log $$($(1)_dir)/final.log $$(FLOW_DIR)/scripts/finish.tcl

.PHONY: cts-$(1) route-$(1) eco-$(1) mend-$(1) finish-$(1)
cts-$(1):    $$($(1)_dir)/6_cts.odb
route-$(1):  $$($(1)_dir)/7_route.odb
eco-$(1):    $$($(1)_dir)/8_eco.odb
mend-$(1):   $$($(1)_dir)/8_mend.odb
finish-$(1): $$($(1)_dir)/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# ==========================================================================
# Hand-off views of the partition
# ==========================================================================

# One corner in each session, so that the fast view keeps its own
# clock-to-output. The slow session also measures the partition's clock
# latency, to which the top balances its branches.
$(partition_dir)/final_views.stamp: $(partition_dir)/final.odb force
	$(call write_stamp,$(partition_dir)/final.odb $(partition_dir)/final.spef $(FLOW_DIR)/scripts/views.tcl $(call backend_common,rob_partition) constraints/rob_partition_views.sdc,$(THREADS) $(ASAP7_USE_VT))

$(partition_dir)/rob_partition.lef $(partition_dir)/rob_partition_slow.lib $(partition_dir)/rob_partition_clock_slow.txt &: $(partition_dir)/final_views.stamp
	$(partition_env) CORNER=slow $(OPENROAD_RUN) -log $(partition_dir)/views_slow.log $(FLOW_DIR)/scripts/views.tcl

$(partition_dir)/rob_partition_fast.lib $(partition_dir)/rob_partition_typical.lib: $(partition_dir)/rob_partition_%.lib: $(partition_dir)/final_views.stamp
	$(partition_env) CORNER=$* $(OPENROAD_RUN) -log $(partition_dir)/views_$*.log $(FLOW_DIR)/scripts/views.tcl

.PHONY: final-views-rob_partition
final-views-rob_partition: $(backend_blocks_rob_top)

# ==========================================================================
# Clock tree check
# ==========================================================================

# Flat, both levels from their final netlists and parasitics, one session
# for each corner
CLOCK_CHECK_CORNERS := slow fast
STA                 ?= sta

.PHONY: check-clock-tree
check-clock-tree: $(BUILD_ROOT)/rob_top/final.v $(BUILD_ROOT)/rob_top/final.spef \
                  $(partition_dir)/final.v $(partition_dir)/final.spef scripts/check_clock_tree.tcl
	status=0; \
	for corner in $(CLOCK_CHECK_CORNERS); do \
	  CORNER=$$corner BUILD_ROOT=$(BUILD_ROOT) \
	    $(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/check_clock_tree.tcl \
	    2>&1 | tee $(BUILD_ROOT)/rob_top/check_clock_tree_$$corner.log | grep -v '^\[WARNING' || status=1; \
	done; \
	exit $$status

# ==========================================================================
# Groups
# ==========================================================================
.PHONY: backend
backend: finish-rob_partition final-views-rob_partition finish-rob_top check-clock-tree
