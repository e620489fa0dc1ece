# ==========================================================================
# pdn.tcl
# Power grid of a level
# ==========================================================================

source [file dirname [info script]]/load.tcl

read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Standard cell grid
# ==========================================================================
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "rob_top"} {
  # M7 reaches down to the partitions' M6 pins. M9 straps of the two rails
  # alternate at half their pitch, VSS a quarter pitch west of each bump
  # column, so that every pad covers straps of both rails and lands on its
  # own. Cut pitches keep the V6 and V8 arrays to the deck's spacing.
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset [expr {fmod($bump_x - $m9_pitch / 4 - $core_margin, $m9_pitch)}] -extend_to_boundary
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# ==========================================================================
# Macro grids
# ==========================================================================
define_pdn_grid -name kit_macros -voltage_domains CORE -macro -cells $kit_macros \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid kit_macros -layers {M4 M5}

if {$level eq "rob_top"} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hard_blocks \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/3_pdn.odb
