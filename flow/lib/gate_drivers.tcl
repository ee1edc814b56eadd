# the regional gates (sg13g2_slgcp_1, the kit's only gate with a test enable, drive 1) each drive their
# region's tree through a buffer placed beside them, so that the gate itself sees one short wire. the tree
# builder then works below the buffer and balances the regions with it in place
set gate_driver_cell sg13g2_buf_16
set block [ord::get_db_block]
set ::gate_driver_nets {}

foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName /]]
    }
  }
  if {[llength $loads] == 0} {
    utl::error FLW 841 "regional gate [$gate getName] drives nothing"
  }

  set name [string map {/u_cell {} / _} [$gate getName]]_driver
  insert_buffer -buffer_cell $gate_driver_cell -load_pins $loads -buffer_name $name -net_name ${name}_out
  set net ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $gate_driver_cell]} {
      set driver [$iterm getInst]
      set net [[$driver findITerm X] getNet]
    }
  }
  if {$net eq "" || [llength [[$output getNet] getITerms]] != 2} {
    utl::error FLW 842 "no driver was inserted behind [$gate getName]"
  }
  $driver rename $name

  # fixed in the gate's row, on the nearest free sites east of it or else west, so that legalisation cannot
  # move it away
  set box [$gate getBBox]
  set core [$block getCoreArea]
  set width [[$driver getMaster] getWidth]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set fixed {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other isFixed] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend fixed [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set x [expr {[$box xMax] + $site_width}]
  set step 1
  while {1} {
    set clear 1
    foreach span $fixed {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        set x [expr {$step > 0 ? [lindex $span 1] : [lindex $span 0] - $width}]
      }
    }
    if {$step > 0 && $x + $width > [$core xMax]} {
      set step -1
      set x [expr {[$box xMin] - $site_width - $width}]
      continue
    }
    if {$x < [$core xMin]} {
      utl::error FLW 844 "no free sites beside [$gate getName]"
    }
    if {$clear} {
      break
    }
  }
  $driver setOrient [$gate getOrient]
  $driver setLocation $x [$box yMin]
  $driver setPlacementStatus FIRM
  $net rename ${name}_out
  $net setSigType CLOCK
  [[$driver findITerm A] getNet] setSigType CLOCK
  lappend ::gate_driver_nets $net
  utl::info FLW 843 "[$gate getName]: $name drives [llength $loads] clock pins"
}
