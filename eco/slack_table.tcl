# Setup and hold slack of every timing endpoint of one database, mode and
# corner, on sign-off's parasitics, with the hand-off's views
source flow/load.tcl
source flow/handoff.tcl

define_corners [string tolower $corner]
foreach lib [handoff_libs $corner] {
  read_liberty $lib
}
read_db $::env(SLACK_ODB)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# Register and macro data pins, and the output ports
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      lappend endpoints $pin
    }
  }
}

set channel [open $::env(SLACK_TABLE) w]
foreach endpoint $endpoints {
  set figures {}
  foreach delay {max min} {
    set slack [get_property $endpoint slack_$delay]
    lappend figures [expr {$slack eq "INF" || $slack eq "-INF" ? $slack : [format %.2f $slack]}]
  }
  puts $channel "[get_full_name $endpoint]\t[join $figures \t]"
}
close $channel
puts "slack table: [llength $endpoints] endpoints to $::env(SLACK_TABLE)"
