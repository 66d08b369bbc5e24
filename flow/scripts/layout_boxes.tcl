# LAYOUT PICTURE
# Writes each instance's box with a group name: macros, clock and hold
# buffers, flops by the unit that holds them, and other cells. The picture is
# drawn from this list by layout_image.py.
proc layout_boxes {file_name} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set file [open $file_name w]
  set die [$block getDieArea]
  puts $file "die 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
      set group macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    } elseif {[regexp {^clk|^clkbuf|^clkload} $name] && [regexp {^BUF|^INV} $master]} {
      set group clock
    } elseif {[regexp {^hold} $name] || [regexp {^HB} $master]} {
      set group hold
    } elseif {[regexp {^SDFH|^DFF} $master]} {
      if {[regexp {^u_lane([0-3])} $name -> lane]} {
        set group lane$lane
      } elseif {[regexp {^u_core\.(u_[a-z_]+)} $name -> unit]} {
        set group $unit
      } elseif {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        set group $unit
      } else {
        set group flop
      }
    } else {
      set group logic
    }
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  close $file
}
