# Run after global placement (POST_GLOBAL_PLACE_TCL). The bank registers that
# flow/bank_bands.tcl held FIRM in front of their pins become ordinary placed cells for
# the legaliser and the repairs, and its channel blockages go. Scan stitching then
# orders the chains by the placement.
global bank_band_insts bank_channel_blockages
set block [ord::get_db_block]
if {![info exists bank_band_insts] || ![info exists bank_channel_blockages]} {
  utl::error FLW 925 "flow/bank_bands.tcl did not run before global placement"
}
foreach name $bank_band_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 926 "bank cell $name is gone after global placement"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 927 "bank cell $name was moved by global placement"
  }
  $inst setPlacementStatus PLACED
}
foreach blockage $bank_channel_blockages {
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 928 "[llength $bank_band_insts] bank cells released, [llength $bank_channel_blockages] channel blockages removed"
source $::env(FLOW_DIR)/scan_stitch.tcl
