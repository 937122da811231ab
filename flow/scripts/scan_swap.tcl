# Scan flop swap after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQNxN becomes SDFHxN (DFFLQN becomes SDFL): with SE low both store D and
# drive its complement on QN, so the function is unchanged. SE joins scan_en
# now and SI stays open until the chains are stitched. The twin has two pins
# more, which the database's master swap refuses, so each flop is made anew
# under its own name with its nets.
set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> edge size vt]} {
    set twin [$db findMaster "SDF${edge}x${size}_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} {
      lappend unscannable "[$inst getName] ($name)"
      continue
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {![regexp {^(SDF[HL]|ICG)} $name]} {
    lappend unscannable "[$inst getName] ($name)"
  }
}

if {[llength $unscannable]} {
  error "flops without a scan twin: [llength $unscannable], such as [lrange $unscannable 0 9]"
}
puts "scan swap: $swapped flops"
