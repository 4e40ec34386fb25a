# Scan chains by clock domain and location, after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set domains {clk_fast clk_div2 clk_div4}

# Follows a clock net back through buffers, inverters and any clock gate but the two
# divider gates. Returns the domain, or the source for clk_fast, and the inversions passed.
proc scan_clock_source { net } {
  set inversions 0
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list "net [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      foreach domain {clk_div2 clk_div4} gate {u_gate_div2 u_gate_div4} {
        if { [regexp [format {(^|[./\\])%s([./\\]|$)} $gate] [$inst getName]] } {
          return [list $domain $inversions]
        }
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master_name] } {
      if { [string match INV* $master_name] } {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $inversions]
    }
  }
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A name that no instance or net has yet, so that stitching again leaves the old cells to
# be dropped as unloaded
proc scan_free_name { block name } {
  set free $name
  for { set count 1 } { [$block findInst $free] != "NULL" || [$block findNet $free] != "NULL" } { incr count } {
    set free ${name}_$count
  }
  return $free
}

proc scan_place { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Removes an instance whose outputs drive nothing, then its fan-in the same way, and the
# nets that are left without pins
proc scan_remove_unloaded { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] && ([$net getITermCount] > 1 || [$net getBTermCount] > 0) } {
      return
    }
    lappend nets $net
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    scan_drop_unloaded $net
  }
}

# Drops a net that no longer has loads, with whatever drove only it
proc scan_drop_unloaded { net } {
  if { $net == "NULL" || [$net getBTermCount] > 0 } {
    return
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" && [$net getITermCount] == 0 } {
    odb::dbNet_destroy $net
  } elseif { $driver != "NULL" && [$net getITermCount] == 1 } {
    scan_remove_unloaded [$driver getInst]
  }
}

# Drives an output port from the source net. The RTL ties scan_out low: a port buffer that
# placement put there now takes the source in place of the tie, and otherwise a buffer of
# the given master replaces the tie.
proc scan_drive_output { block port source master name } {
  set net [$port getNet]
  if { $net != "NULL" && [$net getBTermCount] == 1 && [$net getITermCount] == 1 } {
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set input [[$driver getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $source
      scan_drop_unloaded $old
      return [$driver getInst]
    }
  }

  if { $net != "NULL" && [$net getBTermCount] == 1 && [$net getITermCount] <= 1 } {
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      $driver disconnect
      scan_remove_unloaded [$driver getInst]
    }
  } else {
    if { $net != "NULL" } {
      $port disconnect
      scan_drop_unloaded $net
    }
    set net [odb::dbNet_create $block [scan_free_name $block [$port getName]]]
    $port connect $net
  }
  set buffer [odb::dbInst_create $block $master [scan_free_name $block $name]]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Scan flops and their domains. Only SDFH cells are stitched, so no chain can end on a
# reset synchronizer stage, which keeps its asynchronous flop.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] < $chain_count } {
  error "scan_stitch: [llength $flops] scan flops for $chain_count chains; run scan_swap.tcl after the floorplan"
}

# The flow skips its first global placement when the floorplan has fixed every pin, and
# the chains need one, so place here in that case.
if { ![[lindex $flops 0] isPlaced] } {
  if { [info procs place_density_with_lb_addon] != "" } {
    set density [place_density_with_lb_addon]
  } else {
    set density 0.6
  }
  puts "scan_stitch: placing first, at density $density"
  global_placement -skip_io -density $density
}

set sources [dict create]
set members_of [dict create]
set domain_of [dict create]
set fast_sources {}
foreach inst $flops {
  if { ![$inst isPlaced] } {
    error "scan_stitch: [$inst getName] is not placed; the chains follow the first global placement"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    error "scan_stitch: [$inst getName] has no clock"
  }
  if { ![dict exists $sources [$clock_net getName]] } {
    dict set sources [$clock_net getName] [scan_clock_source $clock_net]
  }
  lassign [dict get $sources [$clock_net getName]] domain inversions
  if { $inversions % 2 } {
    error "scan_stitch: [$inst getName] is clocked on the falling edge of $domain"
  }
  if { $domain ni {clk_div2 clk_div4} } {
    if { $domain ni $fast_sources } {
      lappend fast_sources $domain
    }
    set domain clk_fast
  }
  dict lappend members_of $domain $inst
}
# Every flop that no divider gate clocks must hang on the one root mux
if { [llength $fast_sources] != 1 } {
  error "scan_stitch: clk_fast flops are clocked from [llength $fast_sources] sources: $fast_sources"
}

# Serpentine order in each domain
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set order {}
foreach domain $domains {
  if { ![dict exists $members_of $domain] } {
    continue
  }
  set members [dict get $members_of $domain]
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach inst $members {
    lassign [scan_center $inst] x y
    set x_min [expr { min($x_min, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set x_max [expr { max($x_max, $x) }]
    set y_max [expr { max($y_max, $y) }]
  }

  # Bands as tall as the mean distance between flops keep links short both ways
  set band [expr { sqrt(double($x_max - $x_min + $row_height) * ($y_max - $y_min + $row_height) / [llength $members]) }]
  set band [expr { max(1, round($band / $row_height)) * $row_height }]
  set keyed {}
  foreach inst $members {
    lassign [scan_center $inst] x y
    set index [expr { int(($y - $y_min) / $band) }]
    lappend keyed [list $inst $index [expr { $index % 2 ? -$x : $x }]]
  }
  set members {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend members [lindex $item 0]
  }

  # Enter each domain from the end nearer the previous one
  if { [llength $order] > 0 } {
    lassign [scan_center [lindex $order end]] x y
    lassign [scan_center [lindex $members 0]] first_x first_y
    lassign [scan_center [lindex $members end]] last_x last_y
    if { abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y) } {
      set members [lreverse $members]
    }
  }
  foreach inst $members {
    lappend order $inst
    dict set domain_of [$inst getName] $domain
  }
}

# Cut into equal chains and stitch
set total [llength $order]
set flavour [lindex [split [[[lindex $order 0] getMaster] getName] _] end]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavour]
set output_master [$db findMaster BUFx2_ASAP7_75t_$flavour]

if { [info exists ::env(RESULTS_DIR)] } {
  set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
} else {
  set chain_file scan_chains.tsv
}
set chain_list [open $chain_file w]
puts $chain_list "chain\tflops\tlockups\tinversions\tscan_in\tscan_out\tdomains\tfirst\tlast"
set order_list [open [file rootname $chain_file]_order.tsv w]
puts $order_list "chain\tposition\tinstance\tdomain"

set lockup_count 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lrange $order [expr { $chain * $total / $chain_count }] [expr { ($chain + 1) * $total / $chain_count - 1 }]]

  set scan_in [$block findBTerm [format {scan_in[%d]} $chain]]
  set scan_out [$block findBTerm [format {scan_out[%d]} $chain]]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan_stitch: the block has no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set previous_net [$scan_in getNet]
  if { $previous_net == "NULL" } {
    set previous_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous_net
  }

  set previous_domain {}
  set previous_clock NULL
  set chain_domains {}
  set lockups 0
  set position 0
  foreach inst $members {
    set domain [dict get $domain_of [$inst getName]]

    # Lockup latch, transparent while the launching clock is low, where the chain changes domain
    if { $previous_clock != "NULL" && $domain != $previous_domain } {
      set name [scan_free_name $block scan_lockup_${chain}_$lockups]
      set latch [odb::dbInst_create $block $latch_master $name]
      set net [odb::dbNet_create $block [scan_free_name $block ${name}_q]]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $net
      scan_place $latch {*}[scan_center $previous_inst]
      puts $order_list "$chain\t$position\t$name\t$previous_domain"
      puts "scan_stitch: chain $chain goes from $previous_domain to $domain through $name"
      set previous_net $net
      incr lockups
      incr position
    }
    if { $domain ni $chain_domains } {
      lappend chain_domains $domain
    }

    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous_net
    scan_drop_unloaded $old_net
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      set net [odb::dbNet_create $block [scan_free_name $block scan_[$inst getName]]]
      $output connect $net
    }
    set previous_net [$output getNet]
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_domain $domain
    set previous_inst $inst
    puts $order_list "$chain\t$position\t[$inst getName]\t$domain"
    incr position
  }

  set buffer [scan_drive_output $block $scan_out $previous_net $output_master scan_out_buffer_$chain]
  if { ![$buffer isPlaced] } {
    scan_place $buffer {*}[scan_center $previous_inst]
  }

  incr lockup_count $lockups
  puts $chain_list [join [list $chain [llength $members] $lockups [llength $members] [$scan_in getName] \
    [$scan_out getName] [join $chain_domains ,] [[lindex $members 0] getName] [$previous_inst getName]] \t]
  puts "scan_stitch: chain $chain has [llength $members] flops and $lockups lockup latches in [join $chain_domains {, }]"
}
close $chain_list
close $order_list

# scan_en
# The swap put every SE pin on scan_en, and placement or the resize step's repair_design
# buffers that net, with clock inverters among its cells. Check that each SE pin still
# follows the port, through buffers and inverter pairs.
set scan_enable [[$block findBTerm scan_en] getNet]
set inverted [dict create [$scan_enable getName] 0]
foreach inst $order {
  set net [[$inst findITerm SE] getNet]
  set path {}
  while { ![dict exists $inverted [$net getName]] } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      error "scan_stitch: SE of [$inst getName] does not come from scan_en (net [$net getName] has no driver)"
    }
    if { ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]] } {
      error "scan_stitch: SE of [$inst getName] does not come from scan_en\
        ([[$driver getInst] getName], [[[$driver getInst] getMaster] getName], drives [$net getName])"
    }
    lappend path [list [$net getName] [regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set parity [dict get $inverted [$net getName]]
  foreach step [lreverse $path] {
    lassign $step name inverting
    set parity [expr { $parity ^ $inverting }]
    dict set inverted $name $parity
  }
  if { [dict get $inverted [[[$inst findITerm SE] getNet] getName]] } {
    error "scan_stitch: SE of [$inst getName] takes scan_en inverted"
  }
}

puts "scan_stitch: $total flops in $chain_count chains, $lockup_count lockup latches, scan_en on [dict size $inverted] nets"
foreach domain $domains {
  if { [dict exists $members_of $domain] } {
    puts "scan_stitch: $domain has [llength [dict get $members_of $domain]] flops"
  }
}
puts "scan_stitch: chain list in $chain_file"
