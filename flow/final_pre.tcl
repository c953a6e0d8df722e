# NOTCH OBSTRUCTIONS
# The final report deletes every routing obstruction before it writes the DEF, but the
# notch's obstructions belong to the rectilinear die and cannot be deleted (ODB-1111).
# They stay, and the others go as before.
if {[info commands ::odb::dbObstruction_destroy_all] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_all
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::odb::dbObstruction_destroy_all $obstruction
  }
}
