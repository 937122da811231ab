# Scan stitching by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set strip [expr {round(4 * 0.27 * $dbu)}]

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set flops [$inst getName] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [dict size $flops]
if {$total < $chains} {
  error "scan stitch: $total flops for $chains chains"
}

# A synchronizer's first stage is followed at once by its second, so that no
# chain ends on it and it drives nothing but its own second stage.
set units {}
set paired {}
dict for {name entry} $flops {
  if {[regexp {^(.*)stage0(.*)$} $name -> head tail] && [dict exists $flops ${head}stage1$tail]} {
    lappend paired ${head}stage1$tail
    lassign $entry inst x y
    lappend units [list $x $y [list $inst [lindex [dict get $flops ${head}stage1$tail] 0]]]
  }
}
dict for {name entry} $flops {
  if {[regexp {^(.*)stage0(.*)$} $name -> head tail] && [dict exists $flops ${head}stage1$tail]} continue
  if {$name in $paired} continue
  lassign $entry inst x y
  lappend units [list $x $y [list $inst]]
}

# The core is cut into as many columns as there are chains, each holding the
# same number of flops, and chain k runs through column k from its scan_in pin
# on the north edge to its scan_out pin on the south edge.
set units [lsort -integer -index 0 $units]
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

# Net on a port, made if the port has none
proc port_net {block name} {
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
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Tie cells and buffers left driving nothing once a scan output is rewired
proc remove_dangling {net} {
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
      if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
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

# SDFH drives only QN, so each flop passes on the complement of what it
# holds; the chain list carries that parity for the shift test.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# flop, then 1 where its QN carries the complement of the bit that entered the chain"
set chain 0
foreach column $columns {
  # Strips of four rows, north to south, snaking east and west
  set ordered {}
  set top [tcl::mathfunc::max {*}[lmap unit $column { lindex $unit 1 }]]
  foreach unit $column {
    lassign $unit x y members
    set band [expr {($top - $y) / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $along $members]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  set previous [port_net $block "scan_in\[$chain\]"]
  set length 0
  set parity 0
  puts $report "chain $chain"
  foreach unit $ordered {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
      set parity [expr {1 - $parity}]
      incr length
      puts $report "  [$inst getName] $parity"
    }
  }

  # The last flop drives scan_out, in place of the RTL's tie, through a
  # buffer by the pin, so the port's load stays off its functional net.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    remove_dangling $tied
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  set pin_box [$out getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set buffered [odb::dbNet_create $block scan_out_net_$chain]
  [$buffer findITerm Y] connect $buffered
  $out connect $buffered
  puts $report "  length $length"
  puts "scan chain $chain: $length flops"
  incr chain
}
close $report

# Supplies of the new buffers
global_connect
