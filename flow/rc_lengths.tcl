read_db $::env(RC_ODB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set columns {}
set kinds {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] != 0} {
    lappend columns [$layer getName]
    lappend kinds routing
  } elseif {[$layer getType] eq "CUT"} {
    lappend columns [$layer getName]
    lappend kinds cut
  } else {
    lappend columns ""
    lappend kinds other
  }
}
set out [open $::env(RC_CSV) w]
set header {net type}
foreach name $columns kind $kinds {
  if {$kind ne "other"} { lappend header $name }
}
puts $out [join $header ,]
set written 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths [drt::route_layer_lengths $wire]
  set row [list [$net getName] [string tolower $type]]
  set i 0
  foreach kind $kinds {
    set value [lindex $lengths $i]
    if {$value eq ""} { set value 0 }
    if {$kind eq "routing"} {
      lappend row [format %.3f [ord::dbu_to_microns $value]]
    } elseif {$kind eq "cut"} {
      lappend row $value
    }
    incr i
  }
  puts $out [join $row ,]
  incr written
}
close $out
if {$written == 0} {
  utl::error FLW 990 "no routed net in $::env(RC_ODB)"
}
utl::info FLW 991 "$written routed nets written to $::env(RC_CSV)"
