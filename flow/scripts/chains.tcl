proc chain_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# The clock of a register is the port that its clock pin traces back to,
# through the tree's buffers and the clock gates.
proc chain_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [chain_driver $net]
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "chains: no clock port behind [$inst getName]"
}

# The next element of a chain: an SI pin, a lockup latch's D pin or a scan
# output, reached from the net through buffers and inverter pairs alone.
proc chain_successor {net} {
  set found {}
  set inversions {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net parity
      foreach port [$net getBTerms] {
        if {[regexp {^scan_out\[} [$port getName]]} {
          lappend found [list port $port]
          lappend inversions $parity
        }
      }
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [regexp {^DLL} $master])} {
          lappend found [list pin $term]
          lappend inversions $parity
        } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next [list $out [expr {$kind eq "INV" ? !$parity : $parity}]]
          }
        }
      }
    }
    set front $next
  }
  if {[llength $found] != 1} {
    error "chains: [llength $found] scan successors behind net [$net getName]"
  }
  if {[lindex $inversions 0]} {
    error "chains: an odd number of inverters behind net [$net getName]"
  }
  return [lindex $found 0]
}

# Chains as a dict of chain number to a list of {instance kind clock}, kind
# being flop or lockup, in shift order from the scan input.
proc trace_chains {block} {
  set chains [dict create]
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
      continue
    }
    set members {}
    lassign [chain_successor [$port getNet]] kind element
    while {$kind eq "pin"} {
      set inst [$element getInst]
      if {[regexp {^DLL} [[$inst getMaster] getName]]} {
        lappend members [list $inst lockup [chain_clock $inst]]
        set output Q
      } else {
        lappend members [list $inst flop [chain_clock $inst]]
        set output QN
      }
      if {[llength $members] > 100000} {
        error "chains: chain $chain does not end"
      }
      lassign [chain_successor [[$inst findITerm $output] getNet]] kind element
    }
    if {[$element getName] ne "scan_out\[$chain\]"} {
      error "chains: chain $chain ends at [$element getName]"
    }
    dict set chains $chain $members
  }
  return $chains
}

# one line a flop, the lockup latches as comments ahead of the flop they feed
proc write_chains {chains path} {
  set file [open $path w]
  puts $file "# chain position instance clock"
  foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
      lassign $member inst kind clock
      set name [string map {\\ ""} [$inst getName]]
      if {$kind eq "lockup"} {
        puts $file "# lockup $chain $position $name $clock"
      } else {
        puts $file "$chain $position $name $clock"
        incr position
      }
    }
  }
  close $file
}

proc report_chains {chains} {
  set lengths {}
  set lockups 0
  dict for {chain members} $chains {
    set flops 0
    foreach member $members {
      if {[lindex $member 1] eq "flop"} {
        incr flops
      } else {
        incr lockups
      }
    }
    lappend lengths $flops
  }
  puts "chains: [dict size $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
}
