set build $::env(FRE_BUILD)
set flow [file dirname [info script]]

read_db $build/2_floorplan.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, then M5 and M6 straps at the platform's 5.4 um pitch.
# The M5 straps also pass over the macros and feed their M4 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps sit in the free part of the M7 reservation pattern, which repeats
# every 3.072 um with tracks 32 to 47 reserved. One rail takes the middle of
# the free part of one period and the other that of the period two on, so the
# pair repeats every 12.288 um. Strap offsets give the centre line from the
# core edge.
set period 3.072
set free_centre 1.008
set m7_width 0.544
set first_period [expr {int(ceil(($core_x + 0.5 - $free_centre + $m7_width / 2) / $period))}]
set m7_offset [expr {$first_period * $period + $free_centre - $core_x}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch [expr {4 * $period}] \
  -spacing [expr {2 * $period - $m7_width}] -offset $m7_offset

# M8 and M9 carry the bump feeds. The bump lattice has a site of each rail
# every 50 um in both directions, VSS at multiples of 50 um and VDD offset by
# 25 um in x and y, and an M8 and an M9 strap of that rail cross at each site.
# Straps that alternate every 25/3 um meet both rails' sites, and M8 is that
# dense everywhere, since no signal uses it. Straps take the layers' widest
# rule (2 um) for the drop north of the last VSS row.
set wide 2.0
set fine [expr {25.0 / 3}]
add_pdn_stripe -grid core -layer M8 -width $wide -pitch [expr {2 * $fine}] -spacing [expr {$fine - $wide}] \
  -offset [expr {25 - $core_y}] -starts_with POWER

# M9 alternates every 25 um and every 25/3 um over the chunk block, which
# draws about 2.2 W/mm2 against 1.55 on average.
set chunk_west 1e9
set chunk_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    set chunk_west [expr {min($chunk_west, [$box xMin] / double($dbu))}]
    set chunk_east [expr {max($chunk_east, [$box xMax] / double($dbu))}]
  }
}
set core_east [expr {[$core xMax] / double($dbu)}]
set m9_straps 0
for {set site 1} {25 * $site + $wide / 2 <= $core_east} {incr site} {
  set step [expr {25 * $site > $chunk_west - 25 && 25 * $site < $chunk_east ? 3 : 1}]
  for {set part 0} {$part < $step} {incr part} {
    set x [expr {25 * $site + $part * 25.0 / $step}]
    if {$x + $wide / 2 > $core_east} {
      break
    }
    set net [expr {(3 * $site + $part * 3 / $step) % 2 ? "VDD" : "VSS"}]
    add_pdn_stripe -grid core -layer M9 -width $wide -pitch 25 -number_of_straps 1 -nets $net \
      -offset [expr {$x - $core_x}]
    incr m9_straps
  }
}
puts "pdn: $m9_straps M9 straps, chunk block from $chunk_west to $chunk_east um"

# Cut pitches keep the generated via arrays inside the spacing rules of the
# deck (V6 at 45 nm, V8 at 57 nm), which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# A register file draws about 13 mA a rail on 281 um2, over thirty times the
# density of the logic, and its 45 M4 pins a rail reach only one or two core
# M5 straps across its 8.36 um width. Its own M5 straps, a pair every
# 1.08 um, cross every pin about seven times and hand the current to the M6
# straps above.
define_pdn_grid -name macro_regfile -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macro_regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macro_regfile -layers {M4 M5}
add_pdn_connect -grid macro_regfile -layers {M5 M6}

foreach orient {{R0 R180 MX MY} {R90 R270 MXR90 MYR90}} {
  define_pdn_grid -name macro_[lindex $orient 0] -voltage_domains CORE -macro -orient $orient \
    -halo {2.0 2.0 2.0 2.0} -default
  add_pdn_connect -grid macro_[lindex $orient 0] -layers {M4 M5}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/3_pdn.odb
