
source [file join [file dirname [info script]] .. flow lib scan.tcl]

read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unit_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(level)"}]
}

proc is_buffer {master} {
  return [string match sg13g2_buf_* $master]
}

array set cells {}
array set buffers {}
array set area {}
array set buffer_area {}
array set flops {}
array set scan_area {}
array set domain {}
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_flop_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set unit [unit_of [$inst getName]]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach table {cells buffers area buffer_area flops scan_area} {
    if {![info exists ${table}($unit)]} {
      set ${table}($unit) 0
    }
  }
  incr cells($unit)
  set area($unit) [expr {$area($unit) + $size}]
  if {[is_buffer $name]} {
    incr buffers($unit)
    set buffer_area($unit) [expr {$buffer_area($unit) + $size}]
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    incr flops($unit)
    set scan_area($unit) [expr {$scan_area($unit) + max(0.0, $scan_flop_area - $size)}]
    set root [clock_root $clock]
    set gated [expr {[llength [gating_cells $clock]] > 0 ? "gated" : "ungated"}]
    set key "[expr {$root eq {} ? {(none)} : $root}] $gated"
    if {![info exists domain($key)]} {
      set domain($key) 0
    }
    incr domain($key)
  }
}

set report [open $::env(UNITS_REPORT) w]
set line [format "%-22s %8s %8s %10s %8s %12s %12s" unit cells buffers "no buffers" flops "area um2" "scan um2"]
puts $report $line
set totals {0 0 0 0 0.0 0.0}
foreach unit [lsort [array names cells]] {
  set without [expr {$cells($unit) - $buffers($unit)}]
  set logic_area [expr {$area($unit) - $buffer_area($unit)}]
  set scanned [expr {$logic_area + $scan_area($unit)}]
  puts $report [format "%-22s %8d %8d %10d %8d %12.0f %12.0f" $unit $cells($unit) $buffers($unit) $without $flops($unit) $logic_area $scanned]
  set totals [lmap total $totals value [list $cells($unit) $buffers($unit) $without $flops($unit) $logic_area $scanned] {expr {$total + $value}}]
}
puts $report [format "%-22s %8d %8d %10d %8d %12.0f %12.0f" total {*}$totals]
puts $report ""
puts $report "area counts cells without buffers; scan um2 adds the mux-D flop in place of every flop"
puts $report ""
puts $report [format "%-22s %8s" "clock domain" flops]
foreach key [lsort [array names domain]] {
  puts $report [format "%-22s %8d" $key $domain($key)]
}
close $report
puts [exec cat $::env(UNITS_REPORT)]
