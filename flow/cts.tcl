set build $::env(FRE_BUILD)
set flow [file dirname [info script]]

read_db $build/4_place.odb
source $flow/scripts/libraries.tcl
source $flow/scripts/settings.tcl
source $flow/scripts/repair.tcl
source $flow/scripts/timing_report.tcl
read_sdc $::env(FRE_SDC_FUNC)
set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed from M4 up, so it is estimated on M5 rather than with the
# platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own and clock them
# well ahead of the registers. They are taken off before the tree is built and
# hung on the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] >= 0 && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held back"

# TREES
# Designed trees (flow/scripts/clock_trees.tcl): each clock mux at its clock's
# pin, a trunk and taps placed here, and the builder's trees only below the
# taps and the clock gates. Clock cells are SLVT, which is about a fifth
# faster than LVT and adds a few hundred cells to the SLVT share.
source $flow/scripts/clock_trees.tcl
fre_tree::build_core core_clock u_core_clock_mux.u_cell core_clk
foreach lane {0 1 2 3} {
  fre_tree::build_lane $lane lane${lane}_clock u_lane${lane}_clock_mux.u_cell rx_fclk$lane
}
detailed_placement
clock_tree_synthesis -clk_nets [join [lmap net $fre_tree::tap_nets {$net getName}] " "] \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -dont_use_dummy_load \
  -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Each SRAM clock pin is clocked from the branch of the core tree that passes
# nearest to the pin, so that it is clocked with the registers.
proc net_distance {net x y} {
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set nearest [expr {min($nearest, abs($ix - $x) + abs($iy - $y))}]
  }
  return $nearest
}

# The pin gets a buffer of its own beside it, fed from the nearest branch
# buffer's net and balanced as a branch of its own. Hung on a leaf net, it
# stretched that net across the macro's halo and made the leaf's registers up
# to 125 ps late; hung on a tap's net, it made the whole tap 50 ps late
# (run 12, run 13's first tree).
set core_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^core_branch[0-9]+$} [$inst getName]]} {
    lappend core_leaves [fre_tree::output_net $inst]
  }
}
set sram_index 0
set useful_skew {}
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 1e12
  foreach leaf [lsort -unique $core_leaves] {
    set distance [net_distance $leaf $x $y]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no branch found for [[$iterm getInst] getName]"
  }
  set name sram_clock[incr sram_index]
  set buffer [fre_tree::add_buffer $name BUFx12f_ASAP7_75t_SL $x $y]
  [$buffer findITerm A] connect $best
  $iterm connect [fre_tree::output_net $buffer]
  lappend fre_tree::branches [list core $buffer]
  if {[[$iterm getInst] getName] eq "u_core.u_links.u_link" && [[$iterm getMTerm] getName] eq "rclk"} {
    dict set useful_skew $name {-30 10}
  }
  puts [format "cts: %s/%s on %s through %s, %.1f um from its nearest pin" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] $name [expr {$best_distance / 1000.0}]]
}
detailed_placement

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists. The helper picks the
# register nearest the mean when the constraints are read, so the wires are
# estimated first: read before them, in run 13, it picked from arrivals
# without wires, and shift hold at the first flop of a chain read +13.2 ps in
# the flow and -79.9 ps at sign-off.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_FUNC)
set_propagated_clock [all_clocks]
fre_tree::report_branches "branches as built, slow corner"
write_db $build/5_1_cts_tree.odb
if {[info exists ::env(FRE_TREE_ONLY)]} { exit }

# BALANCE
# Delay cells ahead of the early branches bring each domain's branches within
# 20 ps of its latest one (the smallest cell is about 25 ps). A lane's capture
# tap joins its packer branch, because the pause output makes the lane's
# packer registers port registers too, and signoff judges every port register
# of a lane against their mean arrival.
#
# The link file's read clock is brought 30 ps ahead of the latest branch,
# within 10 ps. Its read data reach the chunk SRAMs' addresses through the
# next-chunk logic, the worst setup path of run 13 (-28.1 ps at SS after the
# ECO, with the read clock 64 ps after the chunk SRAMs' clocks), while its
# read address had 56.6 ps to spare on the same wires. 30 ps keeps the pin
# above the earliest registers (341 ps at SS in run 13), so the core skew
# stays as it was.
if {[dict size $useful_skew] != 1} {
  error "cts: the link file's read clock pin was not found"
}
fre_tree::balance {^core$} 20 8 $useful_skew
foreach lane {0 1 2 3} {
  fre_tree::balance "^lane${lane}(_packer|_capture)?\$" 20 8
}
detailed_placement
estimate_parasitics -placement
fre_tree::report_branches "branches balanced, slow corner"
report_clock_skew
stage_report 5_1_cts_before_repair

# TIMING REPAIR
# The split clock gates share their enable nets, which now cross the die, so
# the nets are repaired before timing, with the scan ports freed as in
# placement. The HB delay cells are freed for hold, which takes far fewer of
# them than of buffers. Every SRAM input needs about 50 ps of hold.
fre_repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]

# LEGALIZATION
detailed_placement
check_placement

estimate_parasitics -placement
stage_report 5_1_cts
write_db $build/5_1_cts.odb
