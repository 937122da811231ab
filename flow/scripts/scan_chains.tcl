# Scan chain procedures for the stitch after global placement and the one after the clock tree

# Stitching units, each {x y flops}. A synchronizer's first stage is followed
# at once by its second, so that no chain ends on it and it drives nothing but
# its own second stage.
proc scan_units {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }

  set units {}
  set paired {}
  dict for {name inst} $flops {
    if {[regexp {^(.*)stage0(.*)$} $name -> head tail] && [dict exists $flops ${head}stage1$tail]} {
      dict set paired ${head}stage1$tail 1
      set box [$inst getBBox]
      lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [list $inst [dict get $flops ${head}stage1$tail]]]
    }
  }
  dict for {name inst} $flops {
    if {[regexp {^(.*)stage0(.*)$} $name -> head tail] && [dict exists $flops ${head}stage1$tail]} continue
    if {[dict exists $paired $name]} continue
    set box [$inst getBBox]
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [list $inst]]
  }
  if {[llength $units] < $::env(SCAN_CHAINS)} {
    error "scan stitch: [llength $units] flops for $::env(SCAN_CHAINS) chains"
  }
  return $units
}

# The units, in the order given, cut into as many columns as there are
# chains, each holding the same number of flops
proc scan_columns {units chains} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set columns {}
  set column {}
  set count 0
  set chain 0
  foreach unit $units {
    lappend column $unit
    incr count [llength [lindex $unit 2]]
    if {$chain < $chains - 1 && $count >= ($chain + 1) * $total / double($chains)} {
      lappend columns $column
      set column {}
      incr chain
    }
  }
  lappend columns $column
  return $columns
}

# Net on a port, made if the port has none
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# Net on a flop's output, made if the output is unused
proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Tie cells and buffers left driving nothing once a scan net is rewired
proc scan_remove_dangling {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {[llength [$net getBTerms]]} {
      return
    }
    set next NULL
    if {$driver ne "NULL"} {
      if {![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
        return
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch chain k through its units from the net given, and end it on
# scan_out[k] through a buffer by the pin, so the port's load stays off the
# last flop's functional net. SDFH drives only QN, so each flop passes on the
# complement of what it holds; the chain list carries that parity for the
# shift test.
proc scan_link_chain {block chain head units report} {
  set previous $head
  set length 0
  set parity 0
  puts $report "chain $chain"
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $block $inst]
      set parity [expr {1 - $parity}]
      incr length
      puts $report "  [$inst getName] $parity"
    }
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$buffer eq "NULL"} {
    set tied [$out getNet]
    if {$tied ne "NULL"} {
      $out disconnect
      scan_remove_dangling $tied
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$chain]
    set pin_box [$out getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm Y] connect $buffered
    $out connect $buffered
  }
  [$buffer findITerm A] connect $previous
  puts $report "  length $length"
  puts "scan chain $chain: $length flops"
}
