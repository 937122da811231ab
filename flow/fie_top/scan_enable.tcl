# Slew of the scan enable's nets
# Both modes hold scan_en by case analysis (0 in functional operation, 1 in scan shift), and the timer
# gives a driver whose input is constant no output slew. The scan enable's buffers and its nets to the
# top's scan flops and clock gates were then left out of every slew check and repair of the layout flow,
# while sign-off reads their slew as that of a switching net: 388 ps against the limit of 320 at one
# routed top whose own checks showed none over. Slew is therefore repaired, and checked, with scan_en
# free, and the case analysis is put back for timing repair.

# Lift the case analysis on scan_en in every mode given (none: the session's only mode)
proc fie_free_scan_enable {{modes {}}} {
  if {![llength $modes]} {
    unset_case_analysis [get_ports scan_en]
    return
  }
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
}

# Put it back as the constraints set it: 0 in func, 1 in shift
proc fie_hold_scan_enable {modes} {
  foreach mode $modes {
    set_mode $mode
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
  }
}
