# constraints read on the patched database, new ports included, which the patch stage's own session cannot do.
# a sign-off mode (ECO_HOLD_MODE) is read as sign-off reads it, and gives the hold slack of the listed pins. the
# flow's constraints are read as the flow reads them, and written for the stages after the patch
if {[catch {

# corners and parasitics
set corners $::env(ECO_HOLD_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_HOLD_DB)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# constraints
set ::clock_tree_built 1
set signoff [expr {[info exists ::env(ECO_HOLD_MODE)] && $::env(ECO_HOLD_MODE) ne ""}]
if {$signoff} {
  if {[llength $corners] != 1} {
    error "a sign-off mode is timed at one corner a session, not at $corners"
  }
  set library [file rootname [file tail [lindex $::env([string toupper $corners]_LIB_FILES) 0]]]
  if {![regexp {_((?:slow|typ|fast)_[^_]+_[^_]+)$} $library -> signoff_corner]} {
    error "no corner name in the library $library"
  }
  foreach {name value} [list SIGNOFF_CORNER $signoff_corner SIGNOFF_ROLE $corners SIGNOFF_MODE $::env(ECO_HOLD_MODE)] {
    set ::$name $value
    set ::env($name) $value
  }
}
foreach sdc $::env(ECO_HOLD_SDC) {
  if {$signoff} {
    source $sdc
  } else {
    read_sdc $sdc
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {$signoff} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
estimate_parasitics -placement

if {[info exists ::env(ECO_HOLD_WRITE)] && $::env(ECO_HOLD_WRITE) ne ""} {
  write_sdc -no_timestamp $::env(ECO_HOLD_WRITE)
}

# hold slacks
if {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) ne ""} {
  set stream [open $::env(ECO_HOLD_PINS)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set out [open $::env(ECO_HOLD_SLACKS) w]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "pin $name matches [llength $pin] pins"
    }
    puts $out "slack $name [get_property $pin slack_min]"
  }
  puts $out "worst [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $out end
  close $out
}

} message]} {
  puts "Error: $message"
  exit 1
}
