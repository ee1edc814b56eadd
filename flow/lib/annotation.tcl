# whether the parasitics read in the session reach every load of every driver: OpenSTA's annotation report lists
# each driver whose net the SPEF does not reach to all its loads ("partially unannotated"), which a net left open
# in pieces gives. such a driver is an error; the count of drivers without any parasitics (ports, and the SRAMs'
# outputs, whose nets the extraction writes under the macro's side) is only reported.
proc check_annotation {what} {
  sta::with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    utl::error FLW 880 "$what: the annotation report has no count of unannotated drivers"
  }
  if {![regexp {Found (\d+) partially unannotated drivers\.\n((?:[ ].*\n?)*)} $text -> partial listing]} {
    utl::error FLW 881 "$what: the annotation report has no count of partially unannotated drivers"
  }
  utl::info FLW 882 "$what: $unannotated drivers without parasitics, $partial with parasitics that miss a load"
  if {$partial > 0} {
    utl::error FLW 883 "$what: $partial drivers whose net the parasitics do not reach to every load, an open\
 net:\n$listing"
  }
}
