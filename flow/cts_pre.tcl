source $::env(FLOW_DIR)/lookup.tcl
set block [ord::get_db_block]

# CLOCK GATES
# Each gate goes to the centre of its registers, so that its subtree starts where its
# leaves are and the trunk above it carries one net instead of a fan of branches.
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach sink [[$output getNet] getITerms] {
    if {$sink eq $output} continue
    set box [[$sink getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set before [$gate getLocation]
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  utl::info FLW 960 "[$gate getName] to the centre of $count sinks, from ([microns [lindex $before 0]], [microns [lindex $before 1]]) to ([microns [expr {$sum_x / $count}]], [microns [expr {$sum_y / $count}]])"
}
detailed_placement

# SRAM CLOCK PINS
# The SRAMs' clock pins come off their nets here and are hung on an earlier branch of
# the built tree by cts_post.tcl, because the tree builder would balance them with the
# registers and an SRAM read takes most of the cycle.
set ::sram_clock_pins {}
foreach bank [concat [tile_banks] [phase_banks] [line_banks]] {
  foreach pin {A_CLK B_CLK} {
    set iterm [$bank findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$bank getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 961 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
