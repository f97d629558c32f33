# Worst clock-pin slew on the net of every clock gate and leaf buffer, at the
# corner of a sign-off timing run, on sign-off's extraction. A probe for the
# tree stage's leaf sizing rule (run record "Sign-off of the fanout trial,
# and the clock gates' size rule"), not a check.
#
#   openroad -no_splash -exit scripts/clock_leaf_slew.tcl
#
# Reads the libraries, database and SPEF that sign-off's own timing script
# of that corner names (LEAF_SLEW_RUN, default
# build/signoff/trento_cse/timing/func/TT/sta.tcl) and writes one line per
# driver to LEAF_SLEW_OUT (default build/checks/clock_leaf_slew.tsv):
# instance, cell, loads, half perimeter of the net's pins (um), worst slew
# at a load (ns). It stops on a script that names none of the three.
set run [expr {[info exists ::env(LEAF_SLEW_RUN)] ? $::env(LEAF_SLEW_RUN) : "build/signoff/trento_cse/timing/func/TT/sta.tcl"}]
set out_path [expr {[info exists ::env(LEAF_SLEW_OUT)] ? $::env(LEAF_SLEW_OUT) : "build/checks/clock_leaf_slew.tsv"}]
namespace eval ::so {}
set handle [open $run]
set lines [split [read $handle] \n]
close $handle
foreach name {libs odb spef} {
  set line [lsearch -inline -regexp $lines "^set ::so::$name "]
  if {$line eq ""} { error "$run names no ::so::$name" }
  eval $line
}
suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
read_sdc constraints/trento_cse_func.sdc
set_propagated_clock [all_clocks]
file mkdir [file dirname $out_path]
set out [open $out_path w]
set drivers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG|BUF)} $master]} continue
  set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set worst 0
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {![$iterm isInputSignal]} continue
    incr loads
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  puts $out [join [list [$inst getName] $master $loads $span $worst] \t]
  incr drivers
}
close $out
if {!$drivers} { error "no clock gate or leaf buffer drives a clock net" }
puts "clock_leaf_slew: $drivers drivers written to $out_path"
