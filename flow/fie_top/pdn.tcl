# Power grid of fie_top: rails in the top's rows, M7 straps over everything, M8 and M9 mesh under the bumps

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps are placed from absolute die positions, so offsets count from the core's corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Bumps stand on a 40 um grid, centred on the die, and VDD and VSS alternate along each row and column.
# Under each bump the mesh puts two straps of either net, 4 um either side of a strap of the other.
set bump_pitch 40.0
set mesh_width 1.6
set mesh_pitch 8.0
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set bump_columns [expr {round($die_width / $bump_pitch)}]
set bump_rows [expr {round($die_height / $bump_pitch)}]
set first_bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set first_bump_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set ::fie_bumps [list $first_bump_x $first_bump_y $bump_columns $bump_rows $bump_pitch]

proc mesh_offset {bump_centre origin pitch} {
  set first [expr {$bump_centre - 2.0 - $origin}]
  expr {$first - floor($first / $pitch) * $pitch}
}

set m9_offset [mesh_offset $first_bump_x $core_x $mesh_pitch]
set m8_offset [mesh_offset $first_bump_y $core_y $mesh_pitch]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# M7 straps, one pair every 5.4 um, so that every column and channel row meets both nets
set strap_width 0.544
set strap_pitch 5.4
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]

# Core grid
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# The default cut arrays of V6, in the stack from the rails, and of V8 break the deck's cut spacing.
# The stack from the rails to the M7 straps is one cut wide. A stack as wide as the strap (7 cuts, 0.5 um)
# stood at every rail under every strap and so closed some 14 M3 and 10 M5 tracks under each, a fifth
# of the vertical tracks of the 10 um columns beside the partitions, which carry the top's vertical
# traffic: the global route ended 8 gcell edges over the adjusted capacity in the base top and 30 in the
# drop's, most of them beside a strap.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps. Default V6 arrays break the deck's cut spacing.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {fie_slice fie_observer}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
