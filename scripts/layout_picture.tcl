# Picture of a layout: openroad -no_init -exit scripts/layout_picture.tcl
# with LEFS (technology LEF first), DEF and PNG in the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width_px 600
if {[info exists ::env(WIDTH)]} {
  set width_px $::env(WIDTH)
}
save_image -width $width_px $::env(PNG)
