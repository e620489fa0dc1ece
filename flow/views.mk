# ==========================================================================
# views.mk
# Hand-off views of both levels and their checks
# ==========================================================================

# Read after backend.mk and checks.mk. Every view is written from a level's
# final database, netlist, parasitics and layout, and no rule here runs a
# flow stage. The partition's LEF and Liberty are the ones that the top was
# built against.
views_root   := $(BUILD_ROOT)/views
views_checks := $(checks_dir)/views

# ==========================================================================
# Copies of the final files
# ==========================================================================

# The kit has one extraction corner, so one SPEF serves every timing corner.
# $(call copy_rules,LEVEL)
define copy_rules
$(views_root)/$(1)/$(1).gds:        $(BUILD_ROOT)/$(1)/final.gds
$(views_root)/$(1)/$(1).v:          $(BUILD_ROOT)/$(1)/final.v
$(views_root)/$(1)/$(1).spef:       $(BUILD_ROOT)/$(1)/final.spef
$(views_root)/$(1)/$(1)_chains.tsv: $(BUILD_ROOT)/$(1)/5_scan_chains.tsv

views_copies_$(1) := $(addprefix $(views_root)/$(1)/$(1),.gds .v .spef _chains.tsv)
endef

$(foreach level,$(LEVELS),$(eval $(call copy_rules,$(level))))

$(views_copies_rob_partition) $(views_copies_rob_top):
	@mkdir -p $(@D)
	cp $< $@

# ==========================================================================
# LEF and Liberty
# ==========================================================================

partition_views := $(views_root)/rob_partition/rob_partition.lef \
                   $(foreach corner,$(CORNER_VIEWS),$(views_root)/rob_partition/rob_partition_$(corner).lib)

$(partition_views): $(views_root)/rob_partition/%: $(partition_dir)/%
	@mkdir -p $(@D)
	cp $< $@

# The top's views, one corner in each session. Each session also measures
# the core clock insertion at the pin into rob_top_insertion_CORNER.txt.
top_view_inputs := $(top_dir)/final.odb $(top_dir)/final.spef $(backend_blocks_rob_top) \
                   $(call backend_common,rob_top) scripts/write_views.tcl constraints/rob_top_views.sdc
top_views       := $(views_root)/rob_top/rob_top.lef \
                   $(foreach corner,$(CORNER_VIEWS),$(views_root)/rob_top/rob_top_$(corner).lib)

$(views_root)/rob_top/rob_top.lef $(views_root)/rob_top/rob_top_slow.lib &: $(top_view_inputs)
	@mkdir -p $(@D)
	$(rob_top_env) CORNER=slow VIEWS_DIR=$(@D) \
	  $(OPENROAD_RUN) -log $(top_dir)/handoff_views_slow.log scripts/write_views.tcl

$(views_root)/rob_top/rob_top_fast.lib $(views_root)/rob_top/rob_top_typical.lib: \
    $(views_root)/rob_top/rob_top_%.lib: $(top_view_inputs)
	@mkdir -p $(@D)
	$(rob_top_env) CORNER=$* VIEWS_DIR=$(@D) \
	  $(OPENROAD_RUN) -log $(top_dir)/handoff_views_$*.log scripts/write_views.tcl

# ==========================================================================
# Constraints
# ==========================================================================

# Each mode is read in a session of its own and written back with every
# value resolved, so that a reader needs no script of this project.
# $(call sdc_rules,LEVEL)
define sdc_rules
views_sdc_$(1) := $(foreach mode,$(MODES),$(views_root)/$(1)/$(1)_$(mode).sdc)

$$(views_sdc_$(1)): $(views_root)/$(1)/$(1)_%.sdc: $(BUILD_ROOT)/$(1)/final.odb $(BUILD_ROOT)/$(1)/final.spef \
                    $$(backend_blocks_$(1)) $$(call backend_common,$(1)) scripts/write_sdc_views.tcl
	@mkdir -p $$(@D)
	$$($(1)_env) SIGNOFF_MODE=$$* VIEWS_DIR=$$(@D) \
	  $$(OPENROAD_RUN) -log $(BUILD_ROOT)/$(1)/handoff_sdc_$$*.log scripts/write_sdc_views.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call sdc_rules,$(level))))

# Each written file is read back by sta on the hand-off netlist. The first
# run reads a file with a port that the top does not have, which a reader
# skips with a warning only, and must fail.
.PHONY: check-views-sdc
check-views-sdc: $(views_sdc_rob_partition) $(views_sdc_rob_top) \
                 $(views_root)/rob_partition/rob_partition.v $(views_root)/rob_top/rob_top.v \
                 $(views_root)/rob_partition/rob_partition_slow.lib \
                 scripts/check_sdc_views.tcl tests/cases/views_bad.sdc
	@mkdir -p $(views_checks)
	if LEVEL=rob_top SDC_FILE=tests/cases/views_bad.sdc VIEWS_ROOT=$(views_root) \
	     $(STA) -no_init -no_splash -exit scripts/check_sdc_views.tcl > $(views_checks)/sdc_bad.log 2>&1; then \
	  echo "FAIL check-views-sdc: the bad case passed, see $(views_checks)/sdc_bad.log"; exit 1; \
	fi
	grep '^FAIL' $(views_checks)/sdc_bad.log | sed 's/^FAIL/expected: FAIL/'
	status=0; \
	for sdc in $(views_sdc_rob_partition) $(views_sdc_rob_top); do \
	  level=$$(basename $$(dirname $$sdc)); \
	  LEVEL=$$level SDC_FILE=$$sdc VIEWS_ROOT=$(views_root) \
	    $(STA) -no_init -no_splash -exit scripts/check_sdc_views.tcl \
	    > $(views_checks)/sdc_$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(views_checks)/sdc_$$(basename $$sdc .sdc).log \
	    || { echo "FAIL check-views-sdc: no verdict for $$sdc"; status=1; }; \
	done; \
	exit $$status

# ==========================================================================
# Simulations on the hand-off netlists
# ==========================================================================

# The shift simulation through all 48 chains and the BIST of every macro,
# each on the netlists and chain records of the views folder
.PHONY: views-scan-sim views-bist-sim
views-scan-sim: $(views_root)/rob_top/rob_top.v $(views_root)/rob_partition/rob_partition.v \
                $(views_root)/rob_top/rob_top_chains.tsv $(views_root)/rob_partition/rob_partition_chains.tsv \
                scripts/scan_shift_sim.sh tb/scan_shift_tb.sv
	BUILD_ROOT=$(BUILD_ROOT) THREADS=$(THREADS) SCAN_SIM_DIR=$(views_checks)/scan_sim \
	  TOP_NETLIST=$(views_root)/rob_top/rob_top.v PARTITION_NETLIST=$(views_root)/rob_partition/rob_partition.v \
	  TOP_RECORD=$(views_root)/rob_top/rob_top_chains.tsv PARTITION_RECORD=$(views_root)/rob_partition/rob_partition_chains.tsv \
	  scripts/scan_shift_sim.sh

views-bist-sim: $(views_root)/rob_top/rob_top.v $(views_root)/rob_partition/rob_partition.v \
                scripts/bist_gates_sim.sh tb/bist_gates_tb.sv $(wildcard rtl/macros/*.v)
	BUILD_ROOT=$(BUILD_ROOT) THREADS=$(THREADS) BIST_SIM_DIR=$(views_checks)/bist_sim \
	  TOP_NETLIST=$(views_root)/rob_top/rob_top.v PARTITION_NETLIST=$(views_root)/rob_partition/rob_partition.v \
	  scripts/bist_gates_sim.sh

# ==========================================================================
# Groups
# ==========================================================================

.PHONY: views-rob_partition views-rob_top views views-sim
views-rob_partition: $(views_copies_rob_partition) $(partition_views) $(views_sdc_rob_partition)
views-rob_top:       $(views_copies_rob_top) $(top_views) $(views_sdc_rob_top)
views:               views-rob_partition views-rob_top check-views-sdc
views-sim:           views-scan-sim views-bist-sim
