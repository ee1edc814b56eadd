# parasitics of a routed database at one corner or several
#   EXTRACT_DB      database to extract (read only)
#   EXTRACT_CORNER  slow, typ or fast, or a list of them
#   EXTRACT_SPEF    output; with several corners it holds {corner}, replaced by each name
#
# the kit has one set of OpenRCX rules, at nominal. sign-off times the slow corner with maximum and the fast
# corner with minimum RC, about 11% from nominal ('signoff help timing'), and the kit's LibreLane rule sets
# for min, nom and max gave -10.6 ns of setup where sign-off read -0.342 ns (run T6). the corners are therefore
# the nominal extraction with its capacitance scaled, which matched sign-off's worst setup and hold on T6 to
# the picosecond (runs/flow_correlation.rst)
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corners $::env(EXTRACT_CORNER)
set target $::env(EXTRACT_SPEF)
if {[llength $corners] > 1 && [string first "{corner}" $target] < 0} {
  error "EXTRACT_SPEF must hold {corner} when EXTRACT_CORNER names several corners"
}
foreach corner $corners {
  if {![dict exists $capacitance_scale $corner]} {
    error "unknown corner $corner: slow, typ or fast"
  }
}

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set raw [file rootname [string map {"{corner}" nominal} $target]].raw.spef
write_spef $raw

# the scale goes into the unit line, which every reader applies to each capacitance of the file
set stream [open $raw]
set text [read $stream]
close $stream
file delete $raw
if {[string first "*D_NET" $text] < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
  error "extraction of $::env(EXTRACT_DB) wrote no routed net or an unexpected capacitance unit"
}
foreach corner $corners {
  set spef [string map [list "{corner}" $corner] $target]
  set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_scale $corner] PF"] $text]
  set stream [open $spef w]
  puts -nonewline $stream $scaled
  close $stream
  puts "extract: $corner written to $spef"
}
