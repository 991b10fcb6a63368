# ============================================================================
# hold_classes.tcl  Hold buffers of a routed level sorted by cause
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/backend.tcl

proc stop {message} {
  puts "HOLD FAIL  $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![info exists ::env(HOLD_OUT)] || $::env(HOLD_OUT) eq ""} {
  stop "HOLD_OUT names no output folder"
}
set out $::env(HOLD_OUT)
set checkpoint [expr {[info exists ::env(HOLD_CHECKPOINT)] ? $::env(HOLD_CHECKPOINT) : "final/$design"}]
foreach file [list $build/$checkpoint.odb $build/$checkpoint.spef] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
if {[lsort $corners] ne {ff ss}} {
  stop "the corners must be ss and ff, as in the flow's repair, not $corners"
}

open_checkpoint $checkpoint
read_corner_spef $build/$checkpoint.spef
read_built_constraints
file mkdir $out

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

lassign [cell_figures] cells cell_area utilisation slvt
if {$cells == 0} {
  stop "the database holds no standard cells"
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# The resizer names its hold buffers holdN. The delay cells of the ECO are
# holdmend_N, those of the top's tree stage treemend_N.
set hold_rule {^(hold[0-9]+|holdmend_[0-9]+|treemend_[0-9]+)$}
set hold_names [dict create]
set hold_kinds [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set named  [regexp $hold_rule $name]
  if {$named && ![regexp {^(BUF|HB)} $master]} {
    stop "$name is named as a hold buffer but is a $master"
  }
  if {!$named && [string match HB* $master]} {
    stop "delay cell $name ($master) is outside the naming rule"
  }
  if {$named} {
    dict set hold_names $name $inst
    regexp {^([a-z]+)} $name -> kind
    dict lappend hold_kinds $kind $inst
  }
}
if {[dict size $hold_names] == 0} {
  stop "no hold buffers found"
}

proc is_hold {inst} {
  return [dict exists $::hold_names [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc sum_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [area_of $inst]}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Cells on the clock nets by the names that the builder and the tree stage
# give them. Registers, RAMs and blocks end the tree.
set tree_rule {
  {port register delay buffers}   {^clkport_[0-9]+$}
  {clock port buffer}             {^clkport}
  {clock wire repeaters}          {^(wire|max_length)[0-9]+$}
  {clock tree buffers}            {^(clkbuf_|clkclone_|clksplit_|clkrep_|clkram_|clkmacro_)}
  {clock builder delay buffers}   {^delaybuf_}
  {clock balancing delay buffers} {^clkdelay_}
  {clock dummy loads}             {^clkload}
}
set tree_cells [dict create]
foreach iterm [clock_tree_pins] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set tree_cells {clock gates} [$inst getName] $inst
    }
    continue
  }
  if {![regexp {^(BUF|INV|CKINV)} $master]} continue
  set found ""
  foreach {group pattern} $tree_rule {
    if {[regexp $pattern [$inst getName]]} {
      set found $group
      break
    }
  }
  if {$found eq ""} {
    stop "clock cell [$inst getName] ($master) matches no group of the tree"
  }
  dict set tree_cells $found [$inst getName] $inst
}

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

# The sign-off's measure: each register's clock pin midway between early
# and late arrival, SRAMs and blocks left out
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set latest 0.0
set latest_pin ""
set latest_flop 0.0
set latest_flop_pin ""
dict for {pin by_corner} $latencies {
  set time [sta::time_sta_ui [dict get $by_corner ss]]
  if {$time > $latest} {
    set latest $time
    set latest_pin [get_full_name $pin]
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {![regexp {^(DLL|DHL)} [$master getName]] && $time > $latest_flop} {
    set latest_flop $time
    set latest_flop_pin [get_full_name $pin]
  }
}
set mean_ss [mean_clock_arrival clk ss]
set mean_ff [mean_clock_arrival clk ff]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Earliest or latest arrival (ps) at a pin at one corner over every clock,
# on both edges for data and on the rising edge for clock pins
proc arrival_at {pin corner side {edges {rise fall}}} {
  set found ""
  foreach edge $edges {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> scene] || $scene ne $corner} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

# A pin of the timing graph by name, that of a port included
proc timing_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {$pin eq ""} {
    stop "$name is not in the timing graph"
  }
  return $pin
}

# Delay of a hold buffer at the fast or slow corner, early paths
proc buffer_delay {inst corner} {
  set from [arrival_at [timing_pin [pin_name [$inst findITerm A]]] $corner min]
  set to   [arrival_at [timing_pin [pin_name [$inst findITerm Y]]] $corner min]
  if {$from eq "" || $to eq ""} {
    stop "hold buffer [$inst getName] has no arrival at $corner"
  }
  return [expr {$to - $from}]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Pins that a hold buffer reaches through further hold buffers
proc chain_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    stop "hold buffer [$inst getName] drives nothing"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_hold [$iterm getInst]]} {
      lappend ends {*}[chain_ends [$iterm getInst]]
    } else {
      lappend ends [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return $ends
}

# What drives a chain, through buffers of any kind: an input port or a
# cell's output pin
proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      stop "the chain through [$inst getName] has no driver"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin [pin_name $driver]]
    }
  }
}

# Hold buffers between a pin and the nearest cell upstream that is not one
proc chain_above {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Last clock pin shared by the launch and capture paths
proc common_clock_pin {path_end} {
  set launch [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  set capture [lreverse [lmap pin [[$path_end target_clk_path] pins] {get_full_name $pin}]]
  set common ""
  foreach one $launch other $capture {
    if {$one ne $other || $one eq ""} break
    set common $one
  }
  return $common
}

# Kind of a timing endpoint: scan input, register D, gate enable, SRAM pin,
# block pin or output port
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return output_port
  }
  set iterm  [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set port   [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[$master getName] in [env_list HARD_BLOCKS] ? "block_pin" : "sram_pin"}]
  }
  if {[string match ICG* [$master getName]] && $port eq "ENA"} {
    return gate_enable
  }
  if {[regexp {^(SDF|DFF|DH|DLL)} [$master getName]]} {
    if {$port eq "SI"} {
      return scan_input
    }
    if {$port eq "D"} {
      return register_d
    }
  }
  return ""
}

# Midway between early and late arrival of a clock pin (ps)
proc clock_midpoint {pin corner} {
  return [expr {([arrival_at $pin $corner max rise] + [arrival_at $pin $corner min rise]) / 2.0}]
}

# Figures of the worst hold path through an end pin at one corner (ps):
# slack, library hold time, capture clock (late), launch clock (early, or
# the port's arrival), reconvergence credit, the nominal offset of the
# capture clock after the launch clock (the port's reference register and
# input delay for a port), endpoint and its kind
proc end_timing {name corner} {
  set pin [timing_pin $name]
  set path_ends [find_timing_paths -path_delay min -through $pin -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return {}
  }
  set path_end [lindex $path_ends 0]
  set endpoint [$path_end pin]
  set start    [[$path_end path] start_path]
  set start_pin [$start pin]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set capture_pin [[$path_end target_clk_path] pin]
  if {[get_property $start_pin is_port]} {
    set launch [sta::time_sta_ui [$start arrival]]
    set credit 0.0
    set early [arrival_at $::reference_pin $corner min rise]
    set launch_midpoint [expr {$launch - $early + [clock_midpoint $::reference_pin $corner]}]
  } else {
    set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    set index [lsearch -exact $pins [get_full_name $start_pin]]
    set clock_pin [timing_pin [lindex $pins [expr {$index + 1}]]]
    set launch [arrival_at $clock_pin $corner min rise]
    set launch_midpoint [clock_midpoint $clock_pin $corner]
    set common [common_clock_pin $path_end]
    set credit 0.0
    if {$common ne ""} {
      set common_pin [timing_pin $common]
      set credit [expr {[arrival_at $common_pin $corner max rise] - [arrival_at $common_pin $corner min rise]}]
    }
  }
  return [dict create \
    slack    [sta::time_sta_ui [$path_end slack]] \
    hold     [sta::time_sta_ui [$path_end margin]] \
    capture  $capture \
    launch   $launch \
    credit   $credit \
    offset   [expr {[clock_midpoint $capture_pin $corner] - $launch_midpoint}] \
    start    [get_full_name $start_pin] \
    endpoint [get_full_name $endpoint] \
    kind     [endpoint_kind $endpoint]]
}

# Input delays count from the register that at_mean_arrival chose
set references [array names ::clock_arrival::chosen clk,*]
if {[llength $references] != 1} {
  stop "the constraints name [llength $references] reference registers for clk, not one"
}
set reference_pin $::clock_arrival::chosen([lindex $references 0])

# Paths are read before the first slack query of the session frees them
sta::worst_slack_cmd min

# The flow's repair margin at the tree stage and global route
set margin $hold_margin

# Class order: the first that applies
set class_order {scan_input input_port sram_pin register_d gate_enable block_pin output_port}
set class_title [dict create \
  scan_input  "scan input (SI), shift mode" \
  input_port  "input port" \
  sram_pin    "SRAM input pin" \
  register_d  "register D" \
  gate_enable "clock-gate enable (ENA)" \
  block_pin   "slice pin" \
  output_port "output port"]

set end_figures [dict create]
set timing_ends {}
dict for {name inst} $hold_names {
  foreach end [chain_ends $inst] {
    if {![dict exists $end_figures $end]} {
      dict set end_figures $end {}
      lappend timing_ends $end
    }
  }
}

foreach end $timing_ends {
  set chain [chain_above $end]
  set source [chain_source [lindex $chain end]]
  set figures [dict create source $source chain [llength $chain]]
  foreach corner {ff ss} {
    set timing [end_timing $end $corner]
    if {[dict size $timing] == 0} {
      dict set figures $corner {}
      continue
    }
    set delay 0.0
    foreach inst $chain {
      set delay [expr {$delay + [buffer_delay $inst $corner]}]
    }
    dict set timing delay $delay
    dict set timing without [expr {[dict get $timing slack] - $delay}]
    dict set timing skew [expr {[dict get $timing capture] - [dict get $timing credit] - [dict get $timing launch]}]
    dict set figures $corner $timing
  }
  set timing [dict get $figures ff]
  if {[dict size $timing] == 0} {
    set timing [dict get $figures ss]
  }
  if {[dict size $timing] == 0} {
    stop "no hold path runs through $end, the end of a hold chain"
  }
  if {[dict get $timing kind] eq "scan_input"} {
    set class scan_input
  } elseif {[lindex $source 0] eq "port"} {
    set class input_port
  } else {
    set class [dict get $timing kind]
  }
  if {$class ni $class_order} {
    stop "chain ending on $end (worst hold path to [dict get $timing endpoint]) fits no class"
  }
  dict set figures class $class
  dict set figures timing $timing
  dict set end_figures $end $figures
}

# A hold buffer takes the class of its tightest end at the fast corner
proc tightest_end {inst} {
  set best ""
  set best_slack ""
  foreach end [chain_ends $inst] {
    set without [dict get [dict get $::end_figures $end] timing without]
    if {$best eq "" || $without < $best_slack} {
      set best $end
      set best_slack $without
    }
  }
  return $best
}

set class_buffers [dict create]
set buffer_rows {}

proc class_buffers {class} {
  if {![dict exists $::class_buffers $class]} {
    return {}
  }
  return [dict get $::class_buffers $class]
}
dict for {name inst} $hold_names {
  set end [tightest_end $inst]
  set figures [dict get $end_figures $end]
  set class [dict get $figures class]
  dict lappend class_buffers $class $inst
  lappend buffer_rows [list $name [[$inst getMaster] getName] [format %.4f [area_of $inst]] $class $end \
    [format %.1f [dict get $figures timing without]]]
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set channel [open $out/${design}_hold_buffers.tsv w]
puts $channel [join {buffer master area_um2 class tightest_end slack_without_ps} \t]
foreach row [lsort -index 0 $buffer_rows] {
  puts $channel [join $row \t]
}
close $channel

set channel [open $out/${design}_hold_ends.tsv w]
puts $channel [join {end class source chain corner endpoint start slack_ps chain_ps without_ps hold_ps capture_ps launch_ps credit_ps skew_ps offset_ps} \t]
foreach end [lsort $timing_ends] {
  set figures [dict get $end_figures $end]
  foreach corner {ff ss} {
    set timing [dict get $figures $corner]
    if {[dict size $timing] == 0} continue
    set row [list $end [dict get $figures class] [join [dict get $figures source] :] [dict get $figures chain] $corner \
      [dict get $timing endpoint] [dict get $timing start]]
    foreach key {slack delay without hold capture launch credit skew offset} {
      lappend row [format %.1f [dict get $timing $key]]
    }
    puts $channel [join $row \t]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc count_below {values limit} {
  set count 0
  foreach value $values {
    if {$value < $limit} {
      incr count
    }
  }
  return $count
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Ends of a class and the corner figure named by key
proc class_values {class corner key} {
  set values {}
  dict for {end figures} $::end_figures {
    if {[dict get $figures class] ne $class} continue
    set timing [dict get $figures $corner]
    if {[dict size $timing] == 0} continue
    lappend values [dict get $timing $key]
  }
  return $values
}

# Hold buffers of a class whose tightest end reaches the margin at both
# corners once its slack gains the given amount (ps). With offset as the
# amount, the gain is the end's own nominal offset at the fast corner, as if
# its capture clock had the launch clock's nominal arrival.
proc removable {class gain} {
  set count 0
  set area 0.0
  foreach inst [class_buffers $class] {
    set figures [dict get $::end_figures [tightest_end $inst]]
    set amount [expr {$gain eq "offset" ? max([dict get $figures timing offset], 0.0) : $gain}]
    set met 1
    foreach corner {ff ss} {
      set timing [dict get $figures $corner]
      if {[dict size $timing] > 0 && [dict get $timing without] + $amount < $::margin} {
        set met 0
      }
    }
    if {$met} {
      incr count
      set area [expr {$area + [area_of $inst]}]
    }
  }
  return [list $count $area]
}

# Gains of the target rows (ps)
set gains [expr {[info exists ::env(HOLD_GAINS)] ? $::env(HOLD_GAINS) : "10 20 30 40 50"}]
foreach gain $gains {
  if {![string is double -strict $gain] || $gain <= 0} {
    stop "HOLD_GAINS holds $gain, not a positive time in ps"
  }
}

set lines {}
lappend lines "$design, $checkpoint, func mode with scan_en free as in the flow, corners ss and ff"
lappend lines ""
lappend lines [format "%-40s %10d" "cells (no taps or fill)" $cells]
lappend lines [format "%-40s %10.1f" "cell area (um2)" $cell_area]
lappend lines [format "%-40s %10.1f" "utilisation (%)" $utilisation]
set all_holds [dict values $hold_names]
lappend lines [format "%-40s %10d %10.1f" "hold buffers, count and area (um2)" [llength $all_holds] [sum_area $all_holds]]
dict for {kind insts} $hold_kinds {
  lappend lines [format "  %-38s %10d %10.1f" "named $kind*" [llength $insts] [sum_area $insts]]
}
foreach {group pattern} [concat $tree_rule {{clock gates} ICG}] {
  set insts [expr {[dict exists $tree_cells $group] ? [dict values [dict get $tree_cells $group]] : {}}]
  lappend lines [format "%-40s %10d %10.1f" $group [llength $insts] [sum_area $insts]]
}
lappend lines [format "%-40s %10.1f" "clk mean register latency at ss (ps)" $mean_ss]
lappend lines [format "%-40s %10.1f" "clk mean register latency at ff (ps)" $mean_ff]
lappend lines [format "%-40s %10.1f  %s" "clk latest register at ss (ps)" $latest $latest_pin]
lappend lines [format "%-40s %10.1f  %s" "clk latest flip-flop at ss (ps)" $latest_flop $latest_flop_pin]
lappend lines [format "%-40s %10d" "registers on clk" [dict size $latencies]]
lappend lines ""
lappend lines "Hold chains by class. Slack without the chain is the slack of the worst hold path"
lappend lines "through the chain's end less the delay of the chain's buffers on it, at ff (ss in brackets)."
lappend lines "Skew is the capture clock (late) less reconvergence credit less the launch clock"
lappend lines "(early, or the input port's arrival). The nominal offset takes both clocks midway"
lappend lines "between early and late. Margin of the repair $margin ps."
set total_count 0
foreach class $class_order {
  set insts [class_buffers $class]
  if {[llength $insts] == 0} continue
  set ends [class_values $class ff without]
  set ends_ss [class_values $class ss without]
  set heads 0
  foreach inst $insts {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
      incr heads
    }
  }
  set ff_needed [count_below $ends $margin]
  set ss_needed [count_below $ends_ss $margin]
  lappend lines ""
  lappend lines [dict get $class_title $class]
  lappend lines [format "  %-38s %10d %10.1f" "hold buffers, count and area (um2)" [llength $insts] [sum_area $insts]]
  lappend lines [format "  %-38s %10d" "chains (first buffer)" $heads]
  lappend lines [format "  %-38s %10d" "end pins" [llength $ends]]
  lappend lines [format "  %-38s %10d %10d" "ends under the margin at ff, ss" $ff_needed $ss_needed]
  lappend lines [format "  %-38s %10.1f %10.1f (%.1f)" "slack without chain, worst and mean" \
    [tcl::mathfunc::min {*}$ends] [mean $ends] [mean $ends_ss]]
  lappend lines [format "  %-38s %10.1f %10.1f" "chain delay at ff, mean and largest" \
    [mean [class_values $class ff delay]] [tcl::mathfunc::max {*}[class_values $class ff delay]]]
  lappend lines [format "  %-38s %10.1f %10.1f" "skew at ff, mean and largest" \
    [mean [class_values $class ff skew]] [tcl::mathfunc::max {*}[class_values $class ff skew]]]
  lappend lines [format "  %-38s %10.1f %10.1f" "nominal offset at ff, mean and largest" \
    [mean [class_values $class ff offset]] [tcl::mathfunc::max {*}[class_values $class ff offset]]]
  lappend lines [format "  %-38s %10.1f" "reconvergence credit at ff, mean" [mean [class_values $class ff credit]]]
  lappend lines [format "  %-38s %10.1f %10.1f" "library hold time at ff, mean and largest" \
    [mean [class_values $class ff hold]] [tcl::mathfunc::max {*}[class_values $class ff hold]]]
  foreach gain [concat 0 offset $gains] {
    lassign [removable $class $gain] count area
    if {$gain eq "0"} {
      set label "met without chain (both corners)"
    } elseif {$gain eq "offset"} {
      set label "met at zero nominal offset"
    } else {
      set label "met with $gain ps more slack"
    }
    lappend lines [format "  %-38s %10d %10.1f" $label $count $area]
  }
  set sources [dict create]
  foreach inst $insts {
    set source [dict get [dict get $end_figures [tightest_end $inst]] source]
    if {[lindex $source 0] eq "port"} {
      dict incr sources [regsub {\[[0-9]+\]$} [lindex $source 1] {}]
    }
  }
  dict for {port count} $sources {
    lappend lines [format "  %-38s %10d" "hold buffers from port $port" $count]
  }
  incr total_count [llength $insts]
}
if {$total_count != [llength $all_holds]} {
  stop "$total_count of [llength $all_holds] hold buffers are classified"
}

set channel [open $out/${design}_hold_classes.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "HOLD DONE  $design: [llength $all_holds] hold buffers in [llength [dict keys $class_buffers]] classes, files in $out"
