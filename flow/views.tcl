read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set view_dir $::env(VIEW_DIR)

# NETLIST
# Fillers are left out. Antenna diodes stay, because the extraction has their pins on the
# nets that they protect.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $view_dir/crossbeam_stab.v

# DIE OUTLINE
source [file join [file dirname [info script]] views_outline.tcl]
set outline [die_outline $block]
set slabs [outline_slabs $outline]

# ABSTRACT
# write_abstract_lef gives the bounding box as SIZE and writes the die's notch obstruction
# on every layer, TopMetal2 and the notch included, which would keep the chip out of both.
# Its obstructions are therefore replaced: the L on the overlap layer, and the L on every
# layer that holds the block's own shapes.
set raw_lef $view_dir/crossbeam_stab.abstract.lef
write_abstract_lef $raw_lef
set channel [open $raw_lef]
set lines [split [read $channel] \n]
close $channel

set start [lsearch -exact $lines "  OBS"]
set finish [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $finish < 0} {
  error "no obstruction section in $raw_lef"
}
set occupied {}
foreach line [lrange $lines [expr {$start + 1}] [expr {$finish - 1}]] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
    continue
  }
  if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    error "unparsed obstruction line in $raw_lef: $line"
  }
  if {$layer ni $occupied && [area_inside [list $x0 $y0 $x1 $y1] $slabs] > 0} {
    lappend occupied $layer
  }
}

set obstructions [list "  OBS" "    LAYER OVERLAP ;" "      POLYGON $outline ;"]
foreach layer $occupied {
  lappend obstructions "    LAYER $layer ;"
  foreach slab $slabs {
    lappend obstructions "      RECT $slab ;"
  }
}
set channel [open $view_dir/crossbeam_stab.lef w]
puts $channel [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstructions [lrange $lines $finish end]] \n]
close $channel
file delete $raw_lef
utl::info FLW 1010 "abstract: outline $outline, obstructions on [join $occupied {, }]"
