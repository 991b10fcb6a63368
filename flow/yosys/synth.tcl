# ============================================================================
# synth.tcl  Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

set design  $::env(DESIGN)
set build   $::env(LEVEL_BUILD)
set reports $build/reports
file mkdir $reports

set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Cells, macros and a hardened slice come in as black boxes
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
read_liberty -lib $::env(GATE_LIB)
foreach lib $::env(BLACKBOX_LIBS) {
  read_liberty -lib $lib
}

# Each instance keeps its own module until mapping is done, so that cells can
# be counted per unit and keep the unit's name after flattening.
read_slang --keep-hierarchy --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design -run :fine
synth -top $design -run fine:check -noabc -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay. The driver and load match a BUFx2 on every input.
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
abc -D $::env(ABC_DELAY) -constr $constraints {*}$liberty_args {*}$dont_use_args

# Public names survive flattening with their unit's prefix
yosys rename -enumerate -pattern g% t:*
tee -o $reports/synth_modules.txt stat {*}$liberty_args

# ----------------------------------------------------------------------------
# Flatten and clean up
# ----------------------------------------------------------------------------

flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------------

set units {}
foreach path [split [string trim [tee -q -s result.string select -list $design/t:*]] "\n"] {
  set name [lindex [split $path /] 1]
  set dot [string first . $name]
  set unit (top)
  if {$dot > 0 && ![string match {$*} $name]} {
    set unit [string range $name 0 [expr {$dot - 1}]]
  }
  dict incr units $unit
}

set channel [open $reports/synth_units.txt w]
puts $channel [format "%-20s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $units]] {
  set count [dict get $units $unit]
  incr total $count
  puts $channel [format "%-20s %8d" $unit $count]
}
puts $channel [format "%-20s %8d" total $total]
close $channel
log [exec cat $reports/synth_units.txt]

tee -o $reports/synth_stat.txt stat {*}$liberty_args
file mkdir $build/synth
write_verilog -noattr -noexpr -nohex -nodec $build/synth/$design.v
