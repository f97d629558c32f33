# Scan chain tracing, shared by the stitch and finish stages

# Cells that pass a scan bit on unchanged or inverted
proc scan_repeater_inverts {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master_name]} {
    return 1
  }
  return -1
}

# Scan inputs and output ports fed by a net, through repeaters, each with the
# number of inversions on the way
proc scan_loads {net} {
  set pins {}
  set ports {}
  set waiting [list [list $net 0]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting item]
    lassign $item net flips
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [list [$bterm getName] $flips]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inverts [scan_repeater_inverts [[$inst getMaster] getName]]

      # Each scan_out gate passes its chain on at A while scan_en is high
      if {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set inverts 0
      }
      if {$inverts >= 0} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [list [$out getNet] [expr {$flips + $inverts}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend pins [list $iterm $flips]
      }
    }
  }
  return [list $pins $ports]
}

# Follows each chain from scan_in to scan_out and writes one line per flop.
# A flop is inverted when it holds the complement of the bit that entered at
# scan_in. Fails on a chain that forks, breaks or misses its scan_out port.
proc write_scan_chains {path chain_count} {
  set block [ord::get_db_block]
  set channel [open $path w]
  puts $channel "# chain position instance inverted"
  puts $channel "# inverted is 1 where the flop holds the complement of the bit shifted in at scan_in\[chain\]."
  puts $channel "# Each chain's summary says whether the stream leaves at scan_out\[chain\] complemented."
  set lines {}
  set summaries {}
  set seen [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end_name "scan_out\[$chain\]"
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      close $channel
      error "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$port getNet]
    set parity 0
    set position 0
    while {1} {
      lassign [scan_loads $net] pins ports
      if {![llength $pins]} {
        set ends [lsearch -all -inline -exact -index 0 $ports $end_name]
        if {[llength $ends] != 1} {
          close $channel
          error "chain $chain ends after $position flops without reaching $end_name"
        }
        set out_parity [expr {($parity + [lindex $ends 0 1]) % 2}]
        lappend summaries "# chain $chain: $position flops, $end_name inverted $out_parity"
        break
      }
      if {[llength $pins] != 1} {
        close $channel
        error "chain $chain forks after $position flops into [llength $pins] scan inputs"
      }
      lassign [lindex $pins 0] iterm flips
      set flop [$iterm getInst]
      set name [$flop getName]
      if {[dict exists $seen $name]} {
        close $channel
        error "chain $chain meets $name again"
      }
      dict set seen $name $chain
      set parity [expr {($parity + $flips) % 2}]
      lappend lines "$chain $position [string map {\\ {}} $name] $parity"
      incr position

      # SDFH drives QN alone, so the next stage sees the state inverted
      set output [$flop findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        close $channel
        error "$name has no connected QN"
      }
      set parity [expr {1 - $parity}]
      set net [$output getNet]
    }
  }
  foreach summary $summaries {
    puts $channel $summary
  }
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  return [dict size $seen]
}
