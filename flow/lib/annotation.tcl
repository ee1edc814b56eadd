# whether the parasitics read in the session reach every load of every driver: OpenSTA's annotation report lists
# each driver whose net the SPEF does not reach to all its loads ("partially unannotated"), which a net left open
# in pieces gives. such a driver is an error. drivers without any parasitics are only counted: at the top they are
# 216 pins that drive no wire (149 dummy loads of the trees, the input ports that nothing reads: paddr[1:0] and
# penable, and the 64 read outputs of the log SRAMs' write ports, each on a net of its own).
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
