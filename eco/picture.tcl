# Pictures of the ECO's database: the block with the scan_out gates' place
# marked, and the row beside the scan_out pins with each gate outlined in
# red and its port buffer in green
source flow/load.tcl
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set gates {}
set buffers {}
foreach inst [$block getInsts] {
  if {[string match scan_out_gate_* [$inst getName]]} {
    lappend gates $inst
    set output [[[$inst findITerm Y] getNet] getITerms]
    foreach iterm $output {
      if {[$iterm isInputSignal]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
}
if {[llength $gates] != 8 || [llength $buffers] != 8} {
  error "[llength $gates] scan_out gates and [llength $buffers] port buffers in $::env(PICTURE_ODB)"
}
set x_min 1e9
set x_max 0
foreach inst $gates {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [ord::dbu_to_microns [$box xMin]])}]
  set x_max [expr {max($x_max, [ord::dbu_to_microns [$box xMax]])}]
}

# Pixel rectangle of a box in um, for an image of AREA at RESOLUTION um a pixel
proc pixels {box area resolution} {
  lassign $area area_x area_y area_x1 area_y1
  lassign $box x0 y0 x1 y1
  format "%d,%d %d,%d" [expr {int(($x0 - $area_x) / $resolution)}] [expr {int(($area_y1 - $y1) / $resolution)}] \
    [expr {int(($x1 - $area_x) / $resolution)}] [expr {int(($area_y1 - $y0) / $resolution)}]
}
proc microns {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
set display {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  -display_option {{Instances/Physical/Fill cell} false}}

# Whole block, the gates inside a red box
set area [list 0 0 $die_width $die_height]
save_image -resolution 0.25 -area $area {*}$display $::env(PICTURE_PNG)
set mark [pixels [list [expr {$x_min - 6}] [expr {$die_height - 8}] [expr {$x_max + 6}] $die_height] $area 0.25]
exec convert $::env(PICTURE_PNG) -fill none -stroke red -strokewidth 3 -draw "rectangle $mark" \
  -resize 640x -colors 64 $::env(PICTURE_PNG)

# The row beside the pins
set area [list [expr {$x_min - 4}] [expr {$die_height - 5}] [expr {$x_max + 4}] $die_height]
save_image -resolution 0.01 -area $area {*}$display $::env(PICTURE_ZOOM_PNG)
set draw {}
foreach inst $gates {
  lappend draw -stroke red -draw "rectangle [pixels [microns $inst] $area 0.01]"
}
foreach inst $buffers {
  lappend draw -stroke lime -draw "rectangle [pixels [microns $inst] $area 0.01]"
}
exec convert $::env(PICTURE_ZOOM_PNG) -fill none -strokewidth 4 {*}$draw -resize 960x -colors 64 \
  $::env(PICTURE_ZOOM_PNG)
puts "picture: $::env(PICTURE_PNG) and $::env(PICTURE_ZOOM_PNG), gates from [format %.3f $x_min] to [format %.3f $x_max] um"
