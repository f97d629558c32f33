# Views shared by the OpenROAD stages
source flow/config.tcl
source $platform/liberty_suppressions.tcl
set out $::env(FLOW_OUT)

# save_image draws without a display
set ::env(QT_QPA_PLATFORM) offscreen
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Liberty for the named corners (ss, tt, ff). The macros have a typical view
# only, which serves at every corner and is derated by the SDC.
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set kit [string toupper $corner]
    foreach lib [concat [cell_libs $kit L] [cell_libs $kit SL] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# The flow's constraints. While clocks are ideal, their slew is set to an
# estimate of the tree's, or the timer drives every clock pin from the port's
# buffer through the whole clock net and reads setup times of 800 ps.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_max_fanout $::max_fanout [current_design]
  if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_transition $::ideal_clock_slew_ps [all_clocks]
  }
}

# Every supply pin on its net; fails on any that global_connect can't reach
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# Macros must be upright, placed, inside the core, on the manufacturing grid
# and apart by both halos
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set gap [ord::microns_to_dbu [expr {2 * $::macro_halo}]]
  set checked {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend problems "orientation [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "off the manufacturing grid"
    }
    foreach other $checked {
      set near [$other getBBox]
      set apart_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
      set apart_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
      if {max($apart_x, $apart_y) < $gap} {
        lappend problems "within the halos of [$other getName]"
      }
    }
    foreach problem $problems {
      puts "illegal macro $name: $problem"
      incr faults
    }
    lappend checked $inst
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "macros: [llength $checked] placed legally"
}

# Port buffers. Sign-off wants a buffer or pad at every port that switches,
# and synthesis wires some ports straight to their logic. A
# port that feeds, or is driven by, any other cell gets a buffer of its own
# beside its pin. Inverters and delay cells count as buffers.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc buffer_bare_ports {tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::buffer_cell 0]]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal]) && ![is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
    if {!$bare} continue

    # The port keeps its net, and the cells move to a new one behind the
    # buffer, so that the netlist's port names stay on the port nets
    set cell_net [odb::dbNet_create $block "${tag}_port_buffer_net_$added"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $cell_net
    }
    set buffer [odb::dbInst_create $block $master "${tag}_port_buffer_$added"]
    if {$input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $cell_net
    } else {
      [$buffer findITerm A] connect $cell_net
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$tag: port [$bterm getName] ([string tolower [$bterm getIoType]]) buffered"
    incr added
  }
  return $added
}

# Verilog keeps one name space for a module's wires and instances, so a net
# named like an instance breaks every reader of the netlist. The tree
# stage's first repeaters did that in the release run of record 16.
proc check_name_clashes {} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  set clashes {}
  foreach net [$block getNets] {
    if {[dict exists $names [$net getName]]} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "[llength $clashes] nets are named like instances: [lrange $clashes 0 4]"
  }
}
