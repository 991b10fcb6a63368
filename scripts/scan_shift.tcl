# ============================================================================
# scan_shift.tcl  Scan chain lengths and polarity from a netlist
# ============================================================================

# usage: tclsh scan_shift.tcl OUT_FILE TOP NETLIST [SLICE_NETLIST]

lassign $argv out_file top netlist slice_netlist
set chain_count 8

proc stop {message} {
  puts "SCAN FAIL  $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

# Names lose the escape and the trailing blank, so that \a[0]  and a[0] match
proc clean {name} {
  string trim [string map {\\ ""} $name]
}

# Connections of one pin, one net a bit, least significant bit first
proc pin_bits {text} {
  set text [string trim $text]
  if {[string index $text 0] ne "\{"} {
    return [list [clean $text]]
  }
  set bits {}
  foreach item [split [string range $text 1 end-1] ,] {
    set bits [linsert $bits 0 [clean $item]]
  }
  return $bits
}

# Fills ::cell(module,inst), ::pins(module,inst) as {pin bit net ...} and
# ::loads(module,net) as {inst pin bit ...}
proc read_netlist {path} {
  if {[catch {open $path} channel]} {
    stop "cannot read $path"
  }
  set text [read $channel]
  close $channel
  set modules {}
  foreach chunk [lrange [split [string map [list endmodule \x01] $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\S+)} $chunk -> name]} {
      continue
    }
    lappend modules $name
    set body [string range $chunk [string first ");" $chunk] end]
    foreach statement [lrange [split $body ";"] 1 end] {
      if {![regexp {^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master inst connections]} {
        continue
      }
      if {$master in {input output inout wire assign}} {
        continue
      }
      set inst [clean $inst]
      set ::cell($name,$inst) $master
      set pin_list {}
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $connections] {
        set bit 0
        foreach net_bit [pin_bits $net] {
          lappend pin_list $pin $bit $net_bit
          lappend ::loads($name,$net_bit) $inst $pin $bit
          incr bit
        }
      }
      set ::pins($name,$inst) $pin_list
    }
  }
  if {[llength $modules] == 0} {
    stop "no module in $path"
  }
  return $modules
}

proc pin_net {module inst pin bit} {
  foreach {name index net} $::pins($module,$inst) {
    if {$name eq $pin && $index == $bit} {
      return $net
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain tracer
# ----------------------------------------------------------------------------

# From a net, through buffers, inverters and lockup latches, to the next
# stage: a scan flop, a block's scan input or a scan output port. Returns
# {kind inst bit inverters latches}.
proc next_stage {module net} {
  set found {}
  set queue [list [list $net 0 0]]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverters latches
    if {[regexp {^scan_out\[(\d+)\]$} $net -> port_bit]} {
      lappend found [list port scan_out $port_bit $inverters $latches]
    }
    if {![info exists ::loads($module,$net)]} {
      continue
    }
    foreach {inst pin bit} $::loads($module,$net) {
      set master $::cell($module,$inst)
      set through ""
      set invert 0
      set latch 0
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst 0 $inverters $latches]
      } elseif {[info exists ::block($master)] && $pin eq "scan_in"} {
        lappend found [list block $inst $bit $inverters $latches]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        set through Y
      } elseif {[string match INV* $master] && $pin eq "A"} {
        set through Y
        set invert 1
      } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
        set through Q
        set latch 1
      }
      if {$through eq ""} {
        continue
      }
      set output [pin_net $module $inst $through 0]
      if {$output ne "" && ![dict exists $seen $output]} {
        dict set seen $output 1
        lappend queue [list $output [expr {$inverters + $invert}] [expr {$latches + $latch}]]
      }
    }
  }
  return $found
}

# Returns {length inverting latches end_bit} of the chain from scan_in[bit]
proc trace_chain {module bit} {
  set net "scan_in\[$bit\]"
  set length 0
  set inverting 0
  set latches 0
  while {1} {
    set found [next_stage $module $net]
    if {[llength $found] == 0} {
      stop "$module chain $bit is open after $length flops (net $net)"
    }
    if {[llength $found] > 1} {
      stop "$module chain $bit forks after $length flops (net $net): [lrange $found 0 3]"
    }
    lassign [lindex $found 0] kind inst stage_bit inverters stage_latches
    incr inverting $inverters
    incr latches $stage_latches
    switch $kind {
      port {
        return [list $length $inverting $latches $stage_bit]
      }
      flop {
        if {[info exists ::on_chain($module,$inst)]} {
          stop "$module chain $bit meets $inst a second time"
        }
        set ::on_chain($module,$inst) $bit
        incr length
        incr inverting
        set net [pin_net $module $inst QN 0]
        if {$net eq ""} {
          stop "$module scan flop $inst drives no net from QN"
        }
      }
      block {
        lassign [dict get $::block($::cell($module,$inst)) $stage_bit] block_length block_inverting block_latches block_end
        incr length $block_length
        incr inverting $block_inverting
        incr latches $block_latches
        set net [pin_net $module $inst scan_out $block_end]
        if {$net eq ""} {
          stop "$module block $inst drives no net from scan_out\[$block_end\]"
        }
      }
    }
  }
}

# A spare flop drives nothing from QN
proc idle_spare {module inst} {
  if {![string match spare_* $inst]} {
    return 0
  }
  foreach {pin bit net} $::pins($module,$inst) {
    if {$pin eq "QN" && $net ne "" && [llength $::loads($module,$net)] > 3} {
      return 0
    }
  }
  return 1
}

# Every scan flop of the module must be on a chain, spares aside
proc check_cover {module} {
  set missing {}
  foreach key [array names ::cell $module,*] {
    set inst [string range $key [string length $module,] end]
    if {[string match SDF* $::cell($key)] && ![info exists ::on_chain($module,$inst)] && ![idle_spare $module $inst]} {
      lappend missing $inst
    }
  }
  if {[llength $missing] > 0} {
    stop "$module has [llength $missing] scan flops on no chain, for example [lrange $missing 0 2]"
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A slice without its netlist is a black box that joins scan_in to scan_out
# bit for bit, as the simulation's stub does.
set block_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set block_chains $chain [list 0 0 0 $chain]
}
set ::block(oht_slice) $block_chains

if {$top eq "oht_slice"} {
  set slice_netlist $netlist
}
if {$slice_netlist ne ""} {
  read_netlist $slice_netlist
  if {![info exists ::loads(oht_slice,scan_in\[0\])]} {
    stop "$slice_netlist holds no oht_slice with scan ports"
  }
  set block_chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set block_chains $chain [trace_chain oht_slice $chain]
  }
  check_cover oht_slice
  set ::block(oht_slice) $block_chains
}

if {$top ne "oht_slice"} {
  if {$top ni [read_netlist $netlist]} {
    stop "$netlist holds no module $top"
  }
}

set channel [open $out_file w]
puts [format "%-6s %8s %8s %10s  %-12s %s" chain length lockups inverting output expected]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$top eq "oht_slice"} {
    lassign [dict get $block_chains $chain] length inverting latches end_bit
  } else {
    lassign [trace_chain $top $chain] length inverting latches end_bit
  }
  if {$end_bit != $chain} {
    stop "$top chain $chain ends at scan_out\[$end_bit\]"
  }
  if {$length == 0} {
    stop "$top chain $chain holds no flop"
  }
  set invert [expr {$inverting % 2}]
  set expected [expr {$invert ? "inverted" : "as shifted in"}]
  puts [format "%-6d %8d %8d %10d  %-12s %s" $chain $length $latches $inverting "scan_out\[$end_bit\]" $expected]
  puts -nonewline $channel "+length$chain=$length +invert$chain=$invert "
}
close $channel
if {$top ne "oht_slice"} {
  check_cover $top
}
