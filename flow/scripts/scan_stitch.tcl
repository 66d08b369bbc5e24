# SCAN CHAINS
# Chains 0 to 7 take the core_clk flops and chains 8 to 15 two of each lane's
# domain, so no chain crosses a clock domain and none needs a lockup latch.
# Flops are ordered by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_ports {core_clk rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Functional clock ports behind a net, traced back through the clock muxes,
# gates and buffers. Scan_clk is left out, since every domain shares it.
proc clock_sources {net depth} {
  global clock_ports trace_memo
  if {[info exists trace_memo($net)]} {
    return $trace_memo($net)
  }
  set sources {}
  set complete 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    if {$depth == 0} {
      set complete 0
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set sources [concat $sources [clock_sources [$input getNet] [expr {$depth - 1}]]]
      }
    }
  }
  set sources [lsort -unique $sources]
  if {$complete} {
    set trace_memo($net) $sources
  }
  return $sources
}

# Flops that feed the D input within three gates, or a port on the way
proc driving_flops {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found port:[$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] || [string match DFF* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set found [concat $found [driving_flops [$input getNet] [expr {$depth - 1}]]]
        }
      }
    }
  }
  return $found
}

# DOMAINS
array unset domain_flops
array set flop_domain {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set sources [clock_sources [[$inst findITerm CLK] getNet] 12]
  if {[llength $sources] != 1} {
    error "flop [$inst getName] has clock sources {$sources}"
  }
  set flop_domain($inst) $sources
  lappend domain_flops($sources) $inst
}

# A chain must not end on the first stage of a synchronizer, so the last flop
# is one whose D input comes only from flops of its own domain.
proc safe_end {inst} {
  global flop_domain
  foreach source [driving_flops [[$inst findITerm D] getNet] 3] {
    if {[string match port:* $source]} {
      return 0
    }
    if {![info exists flop_domain($source)] || $flop_domain($source) ne $flop_domain($inst)} {
      return 0
    }
  }
  return 1
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a domain's flops into strips of equal count from west to east. Each
# strip is walked in an even number of columns, up and down in turn, so a
# chain starts and ends near the south edge where its scan pins are.
proc order_chains {flops chains} {
  set placed {}
  foreach inst $flops {
    lappend placed [concat [list $inst] [location $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set columns [expr {2 * max(1, round([llength $strip] / 600.0))}]
    set count [llength $strip]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $strip [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
      if {$column % 2} {
        set part [lsort -integer -decreasing -index 2 $part]
      } else {
        set part [lsort -integer -index 2 $part]
      }
      foreach entry $part {
        lappend order [lindex $entry 0]
      }
    }
    lappend result $order
  }
  return $result
}

set chains {}
lappend chains {*}[order_chains $domain_flops(core_clk) 8]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend chains {*}[order_chains $domain_flops(rx_fclk$lane) 2]
}
set unchained 0
foreach domain [array names domain_flops] {
  if {[lsearch -exact $clock_ports $domain] < 0} {
    incr unchained [llength $domain_flops($domain)]
  }
}
if {$unchained > 0} {
  error "$unchained flops outside the five functional domains"
}

# A tie cell or buffer whose output no longer drives anything is removed,
# and so is the tie behind such a buffer.
proc remove_dangling {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
      remove_dangling $driver
    }
  }
}

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(FRE_BUILD)/reports/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set order [lindex $chains $chain]
  for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
    if {[safe_end [lindex $order $end]]} {
      break
    }
  }
  if {$end < 0} {
    error "chain $chain has no flop that can end it"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  set previous [$block findNet "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, and after synthesis the port may share the
  # constant net with other tied inputs. The port then gets a net of its own,
  # driven by a buffer from the end of the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set shared [expr {[llength [$port_net getBTerms]] > 1}]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {$shared} {
    if {[$port_net getName] eq [$port getName]} {
      $port_net rename "scan_out_tie_$chain"
    }
    $port disconnect
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
  } else {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        remove_dangling [$iterm getInst]
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [location [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set last [lindex $order end]

  set domain $flop_domain([lindex $order 0])
  puts "scan: chain $chain in $domain, [llength $order] flops, ends on [$last getName]"
  puts $report "chain $chain $domain [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
