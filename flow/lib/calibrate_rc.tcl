# the OpenROAD sessions of scripts/calibrate_rc.py (scripts/rc_calibration.mk), at the slow corner
if {[catch {

foreach name {CALIBRATE_MODE CALIBRATE_DB CALIBRATE_SDC CALIBRATE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(CALIBRATE_MODE)
if {$mode ni {steiner global_route global_route_lengths pins}} {
  error "unknown CALIBRATE_MODE $mode: steiner, global_route, global_route_lengths or pins"
}
set inputs [list $::env(CALIBRATE_DB) $::env(CALIBRATE_SDC)]
foreach name {CALIBRATE_PARTITION_LIB CALIBRATE_RC CALIBRATE_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend inputs $::env($name)
  }
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "no file $file"
  }
}

# slow corner, as the flow's repair and balance read it
define_corners slow
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
if {[info exists ::env(CALIBRATE_PARTITION_LIB)] && $::env(CALIBRATE_PARTITION_LIB) ne ""} {
  read_liberty -corner slow $::env(CALIBRATE_PARTITION_LIB)
}
read_db $::env(CALIBRATE_DB)
read_sdc $::env(CALIBRATE_SDC)

# steiner: the placement's Steiner tree of every net as a SPEF. with these unit figures a net's capacitance
# reads its horizontal length plus twice its vertical one, and its resistance the sum of both, in um
if {$mode eq "steiner"} {
  foreach kind {-signal -clock} {
    set_wire_rc $kind -h_resistance 1e-3 -v_resistance 1e-3 -h_capacitance 1e-3 -v_capacitance 2e-3
  }
  estimate_parasitics -placement -spef_file $::env(CALIBRATE_OUT)
  if {![file isfile $::env(CALIBRATE_OUT)]} {
    error "estimate_parasitics wrote no $::env(CALIBRATE_OUT)"
  }
  puts "calibrate_rc: Steiner lengths of $::env(CALIBRATE_DB) written to $::env(CALIBRATE_OUT)"
  exit 0
}

# global_route_lengths: the global route's length on each layer, in two SPEF files ({pass} in CALIBRATE_OUT).
# each pass puts one layer in the capacitance and one in the resistance, 1e-3 pF or kohm per um, and the others
# and the vias next to nothing
if {$mode eq "global_route_lengths"} {
  if {[string first "{pass}" $::env(CALIBRATE_OUT)] < 0} {
    error "CALIBRATE_OUT must hold {pass}"
  }
  set layers {Metal2 Metal3 Metal4 Metal5}
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 1e-12
  }
  foreach {pass cap res} {1 Metal2 Metal3 2 Metal4 Metal5} {
    foreach layer $layers {
      set_layer_rc -layer $layer -capacitance [expr {$layer eq $cap ? 1e-3 : 1e-12}] \
        -resistance [expr {$layer eq $res ? 1e-3 : 1e-12}]
    }
    set spef [string map [list "{pass}" $pass] $::env(CALIBRATE_OUT)]
    estimate_parasitics -global_routing -spef_file $spef
    if {![file isfile $spef]} {
      error "estimate_parasitics wrote no $spef"
    }
  }
  puts "calibrate_rc: global route lengths of $::env(CALIBRATE_DB) written to $::env(CALIBRATE_OUT)"
  exit 0
}

# global_route: the global route's parasitics with the figures of CALIBRATE_RC
if {$mode eq "global_route"} {
  if {![info exists ::env(CALIBRATE_RC)] || $::env(CALIBRATE_RC) eq ""} {
    error "global_route mode needs CALIBRATE_RC"
  }
  source $::env(CALIBRATE_RC)
  estimate_parasitics -global_routing -spef_file $::env(CALIBRATE_OUT)
  if {![file isfile $::env(CALIBRATE_OUT)]} {
    error "estimate_parasitics wrote no $::env(CALIBRATE_OUT)"
  }
  puts "calibrate_rc: global route parasitics of $::env(CALIBRATE_DB) written to $::env(CALIBRATE_OUT)"
  exit 0
}

# pins: every pin's slew and clock arrival, on an extraction (CALIBRATE_SPEF) or on placement parasitics with the
# figures of CALIBRATE_RC
if {[info exists ::env(CALIBRATE_SPEF)] && $::env(CALIBRATE_SPEF) ne ""} {
  read_spef -corner slow $::env(CALIBRATE_SPEF)
  set source $::env(CALIBRATE_SPEF)
} elseif {[info exists ::env(CALIBRATE_RC)] && $::env(CALIBRATE_RC) ne ""} {
  source $::env(CALIBRATE_RC)
  estimate_parasitics -placement
  set source "placement parasitics with $::env(CALIBRATE_RC)"
} else {
  error "pins mode needs CALIBRATE_SPEF or CALIBRATE_RC"
}
sta::find_timing

# pin, net, net type, cell, direction, slews and arrival of the rising edge in ns
proc calibrate_pin_line {pin object cell} {
  set net [$object getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  return [join [list [get_full_name $pin] [$net getName] [$net getSigType] $cell [get_property $pin direction] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] [get_property $pin arrival_max_rise]]]
}

set lines {}
foreach pin [get_pins *] {
  if {[get_property $pin direction] in {input output}} {
    set object [sta::sta_to_db_pin $pin]
    lappend lines [calibrate_pin_line $pin $object [[[$object getInst] getMaster] getName]]
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    lappend lines [calibrate_pin_line [sta::get_port_pin $port] [sta::sta_to_db_port $port] port]
  }
}
set stream [open $::env(CALIBRATE_OUT) w]
puts $stream "# $::env(CALIBRATE_DB), $source"
set count 0
foreach line $lines {
  if {$line ne ""} {
    puts $stream $line
    incr count
  }
}
close $stream
if {$count == 0} {
  error "no pin of $::env(CALIBRATE_DB) was written"
}
puts "calibrate_rc: $count pins of $::env(CALIBRATE_DB) written to $::env(CALIBRATE_OUT)"

} message]} {
  puts "calibrate_rc: cannot run: $message"
  exit 1
}
