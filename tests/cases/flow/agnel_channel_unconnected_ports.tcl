# the placed partition's own abstract, and two broken copies in which the buffer of a port is replaced by an antenna
# diode: an input that reaches no gate, and an output without a driver
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

proc replace_by_diode {port diode_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set cells [$net getITerms]
  foreach iterm $cells {
    $iterm disconnect
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $diode_name]
  [$diode findITerm A] connect $net
  return [list $net $cells $diode]
}

lassign [replace_by_diode {acc_addr[0]} floating_input_diode] input_net input_cells input_diode
write_db $::env(FLOATING_INPUT_DB)

# the input is mended first, so that the second copy has one fault only
odb::dbInst_destroy $input_diode
foreach iterm $input_cells {
  $iterm connect $input_net
}
replace_by_diode acc_ack undriven_output_diode
write_db $::env(UNDRIVEN_OUTPUT_DB)
