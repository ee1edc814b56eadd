if {[catch {

foreach name {POWER_LEVEL POWER_STAGE POWER_DB POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set level $::env(POWER_LEVEL)
set stage $::env(POWER_STAGE)
set out $::env(POWER_OUT)
set project [file normalize [file join [file dirname [info script]] ..]]
foreach file [list $::env(POWER_DB) $::env(POWER_ACTIVITY)] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}
set started [clock milliseconds]

read_db $::env(POWER_DB)

# typical corner
# The cells' liberty is the kit's. With POWER_LIBERTY=platform it is the flow platform's copy, an earlier
# revision with smaller pin capacitances, which the flow and sign-off read.
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty_files [list $library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
if {[info exists ::env(POWER_LIBERTY)] && $::env(POWER_LIBERTY) eq "platform"} {
  set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
}
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend liberty_files $library/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
if {$level eq "agnel_ed"} {
  lappend liberty_files $::env(POWER_CHANNEL_LIB)
}
foreach file $liberty_files {
  if {![file isfile $file]} {
    error "no liberty $file"
  }
  read_liberty $file
}

# functional constraints, for the port loads and drivers
set clock_tree_built [expr {$stage ni {3_place 3_5_place_dp}}]
read_sdc [file join $project constraints ${level}_func.sdc]

# parasitics
switch -glob $stage {
  3_* - 4_* {
    source [file join $project flow lib set_rc.tcl]
    estimate_parasitics -placement
    set wire_model "estimated from placement"
  }
  5_1_grt {
    source [file join $project flow lib set_rc.tcl]
    estimate_parasitics -global_routing
    set wire_model "estimated from the global route"
  }
  default {
    if {![info exists ::env(POWER_SPEF)] || ![file isfile $::env(POWER_SPEF)]} {
      error "stage $stage needs extracted parasitics in POWER_SPEF"
    }
    read_spef $::env(POWER_SPEF)
    set wire_model "extracted, [file tail $::env(POWER_SPEF)]"
  }
}

# activity of each net on all of its pins
set stream [open $::env(POWER_ACTIVITY)]
set window ""
set activity [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^# scope (\S+) window ([0-9.]+) ns} $line -> scope window]} {
    continue
  }
  lassign [split $line \t] net density duty
  if {$net ne "net" && $net ne ""} {
    dict set activity $net [list $density $duty]
  }
}
close $stream
if {$window eq ""} {
  error "$::env(POWER_ACTIVITY) names no window"
}

set matched 0
set missing {}
foreach net [get_nets *] {
  # the simulation names nets without the escapes that the network puts before brackets
  set name [string map {\\ ""} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  incr matched
}

# Output ports stay unannotated, since set_power_activity takes only input ports. Their nets' power comes from
# the drivers, which are annotated.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# The clock tree's dummy loads (clkload) have no output net, so their outputs stay unannotated too, and the
# tool propagates their activity from the input.

# annotation share
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set stream [open $out/unannotated.txt w]
puts $stream $annotation
close $stream
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
    if {$origin eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  error "no pin in the activity annotation report"
}
set share [expr {100.0 * $annotated / $pins}]

# power
report_power > $out/power.rpt
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
  error "unexpected design power figures: $figures"
}
foreach group $groups {
  foreach kind {internal switching leakage total} {
    dict set power $group $kind [lindex $figures 0]
    set figures [lrange $figures 1 end]
  }
}

# each instance, and the partitions' own share at the top
set stream [open $out/instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set partitions 0.0
set partition_count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $stream "[get_full_name $inst]\t$cell\t$internal\t$switching\t$leakage\t$total"
  if {$cell eq "agnel_channel"} {
    set partitions [expr {$partitions + $total}]
    incr partition_count
  }
}
close $stream

set stream [open $out/summary.txt w]
proc line {stream text} {
  puts $stream $text
  puts $text
}
line $stream "power estimate $level $stage"
line $stream "database $::env(POWER_DB)"
line $stream "liberty [join $liberty_files {, }]"
line $stream "parasitics $wire_model"
line $stream "activity $::env(POWER_ACTIVITY), window $window ns"
line $stream [format "nets %d with activity, %d without%s" $matched [llength $missing] \
  [expr {[llength $missing] > 0 ? ", first [lrange $missing 0 4]" : ""}]]
line $stream [format "pins annotated %.2f %% (%d of %d)" $share $annotated $pins]
foreach group $groups {
  set figure [dict get $power $group]
  line $stream [format "%-14s total %9.4f mW  internal %9.4f  switching %9.4f  leakage %9.5f" $group \
    [expr {1e3 * [dict get $figure total]}] [expr {1e3 * [dict get $figure internal]}] \
    [expr {1e3 * [dict get $figure switching]}] [expr {1e3 * [dict get $figure leakage]}]]
}
set own [expr {1e3 * ([dict get $power total total] - $partitions)}]
line $stream [format "own cells %.4f mW" $own]
if {$level eq "agnel_ed"} {
  set channel_summary $::env(POWER_CHANNEL_SUMMARY)
  if {![file isfile $channel_summary]} {
    error "no partition estimate $channel_summary"
  }
  set channel [open $channel_summary]
  set channel_text [read $channel]
  close $channel
  if {![regexp -line {^own cells ([0-9.]+) mW$} $channel_text -> channel_mw]} {
    error "no own cells figure in $channel_summary"
  }
  line $stream [format "partition %.4f mW from %s, %d instances" $channel_mw $channel_summary $partition_count]
  line $stream [format "block total %.4f mW = own cells %.4f + %d x %.4f" \
    [expr {$own + $partition_count * $channel_mw}] $own $partition_count $channel_mw]
}
line $stream [format "run time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $stream

if {$share < 95.0} {
  error [format "only %.2f %% of pins annotated, at least 95 %% needed, see %s" $share $out/unannotated.txt]
}

} message]} {
  puts "FAIL power-estimate: $message"
  exit 1
}
puts "power-estimate: $::env(POWER_OUT)/summary.txt"
