# ==========================================================================
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# ==========================================================================

yosys -import

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set flow_dir   $::env(FLOW_DIR)
set threads    $::env(THREADS)
set rtl_files  $::env(RTL_FILES)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ==========================================================================
# Settings by level
# ==========================================================================

# The first flavour gives flops, clock gates, ties and buffers. SLVT is not
# mapped, so its share starts at zero and only later repair can raise it.
set flavours   [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "RVT LVT"}]
set period_ps  941
set keep_cost  200

# A wider enable is worth a gate of its own. Narrower groups keep their mux,
# because each gate is one more branch for the tree to balance.
set gate_width 16

switch $level {
  rob_partition { set blocks {} }
  rob_top       { set blocks {rob_partition} }
  default       { error "unknown LEVEL $level" }
}

# ==========================================================================
# Libraries
# ==========================================================================

# ABC and dfflibmap read plain Liberty only, so the slow corner is unpacked.
file mkdir $build_dir/lib
set cell_libs {}
set flop_libs {}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    set packed [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    set plain  $build_dir/lib/[file rootname [file tail $packed]]
    exec gzip -dc $packed > $plain
    lappend cell_libs $plain
  }
  lappend flop_libs [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
set primary     [string map {VT ""} [lindex $flavours 0]]
set primary_seq [lindex $flop_libs 0]

set macros {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64}
foreach lib [concat $cell_libs $flop_libs] {
  read_liberty -lib -ignore_miss_func $lib
}
foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}

# Small cells crowd the pin access, the plain flop with Q has no scan twin,
# and scan flops, latches and clock gates are placed by later steps only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ==========================================================================
# Read and elaborate
# ==========================================================================

# The wrappers arrive as black boxes for the clock cell map below.
set slang_args [list --top $level --threads $threads --ignore-assertions --keep-hierarchy]
foreach block [concat $blocks clock_gate clock_mux] {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $level

# A black-boxed instance can carry a stray parameter from the block's own
# generate loops, which the block's netlist does not have.
foreach block $blocks {
  set cells [tee -q -s result.string dump t:$block]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$block
  }
}

# Clock wrappers become kit cells before anything can restructure them.
techmap -map $flow_dir/synth/cells_clock.v
chtype -map ICGx1_ASAP7_75t_R  ICGx1_ASAP7_75t_$primary
chtype -map INVx2_ASAP7_75t_R  INVx2_ASAP7_75t_$primary
chtype -map AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_$primary
chtype -map OR2x2_ASAP7_75t_R  OR2x2_ASAP7_75t_$primary
hierarchy -top $level

# ==========================================================================
# Coarse synthesis and hierarchy
# ==========================================================================

synth -top $level -run :fine

# Units keep their boundary, so registers that look equal in two units are
# never merged into one flop that both have to reach. Kit cells and macros
# count as one gate each in the cost.
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $keep_cost

# The constraints name the shift clock gates as u_test_clocking/u_shift_clock*,
# which holds only while test_clocking stays a module of its own.
if {$level eq "rob_top"} {
  setattr -mod -set keep_hierarchy 1 test_clocking*
}
flatten
opt_clean -purge

# Plain gates for every adder (no full-adder cells), mapped by ABC for delay.
synth -top $level -run fine:check -noabc
opt -purge

# ==========================================================================
# Clock gates on enable registers
# ==========================================================================

# SE is tied low here. The scan step must drive SE of every cell named
# enable_gate_* from scan_en, or its registers will not shift.
clockgate -pos ICGx1_ASAP7_75t_$primary ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_width
yosys rename -enumerate -pattern enable_gate_% t:ICGx1_ASAP7_75t_$primary

# ==========================================================================
# Flops and logic
# ==========================================================================

# Flops are named after their register, which dfflibmap keeps.
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $primary_seq {*}$dont_use_args
opt

set constraints $build_dir/lib/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period_ps
opt_clean -purge

# ==========================================================================
# Ties, buffers and names
# ==========================================================================

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
check -assert
hierarchy -check -top $level

# ==========================================================================
# Reports and netlist
# ==========================================================================

set stat_args {}
foreach lib [concat $cell_libs $flop_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat -top $level {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
