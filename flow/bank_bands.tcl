# Run before global placement (PRE_GLOBAL_PLACE_TCL).
#
# SRAM pins lie on one long edge of each macro, and no routing layer below TopMetal1
# crosses a macro from its pin edge to its back edge: Metal2 and Metal4 are blocked
# inside it and Metal5 runs along it. A register on the far side of its macro therefore
# costs a detour round the macro (route 3: T4's A_DOUT[4] ran 2,623 um for a 30 um gap),
# and the placer, which counts bounding boxes, cannot see that.
#
# 1. BANK REGISTERS: the read data registers that take a bank's output pins are put in
#    rows in front of the pin edge, in the order of their pins, and held FIRM while the
#    placer runs. The rest of the logic is then placed against them. With
#    BANK_BAND_INPUTS = 1 the registers and gates that drive the bank's input pins
#    (address, write data, mask, enables) and its tie cells go there too; route 4b did
#    that, and its global route still overflowed by about 1,200 after 20 passes (route 3,
#    with no bands, by 6 after 20): the placer then puts each write multiplexer beside its
#    register in the channel, so that every source bus enters the channel instead of one
#    registered bus. A read register adds no net at the channel's exits.
# 2. CHANNELS, only with BANK_CHANNEL_BLOCKAGES = 1: the gaps between macros, and
#    between a macro and the core's edge, that are at most 100 um wide get hard
#    placement blockages, so that the placer puts no logic into them that would split a
#    net across a macro. Route 4's first try closed them, and its global route ended
#    50 passes with about 1,000 overflowing cells, nearly all at the exits of the elbow
#    channel that the pins of P0, P1, P2 and T4 face (phase_wdata and phase_rdata): with
#    no logic inside, every bank net has to leave the channel. They stay open.
# Both are undone after global placement (flow/global_place_post.tcl): the detailed placer
# and the repairs may use the channels, and the registers are legalised with the rest.
source $::env(FLOW_DIR)/lookup.tcl
global bank_band_insts bank_channel_blockages
set block [ord::get_db_block]

set band_fill 0.75
set band_depth 40.0
set channel_limit 100.0

proc to_dbu {value} { return [ord::microns_to_dbu $value] }

# The edge that holds a macro's signal pins: south or north.
proc pin_edge {inst} {
  set bbox [$inst getBBox]
  set south 0
  set north 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$bbox yMin] < [$bbox yMax] - [$pin yMax]} { incr south } else { incr north }
  }
  if {$south > 0 && $north > 0} {
    utl::error FLW 920 "[$inst getName] has signal pins on both long edges"
  }
  return [expr {$south > 0 ? "south" : "north"}]
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# The cells of one bank that go in front of its pins, each with the x of its pin.
proc band_cells {macro} {
  set cells [dict create]
  set macro_name [$macro getName]
  set inputs_too [expr {[info exists ::env(BANK_BAND_INPUTS)] && $::env(BANK_BAND_INPUTS)}]
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {!$inputs_too && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [dict exists $cells [$inst getName]]} continue
      if {[is_register $inst]} {
        dict set cells [$inst getName] [list $inst $x]
      } elseif {[is_tie $inst]} {
        # A tie cell goes to the bank only if this bank is all that it drives.
        set own 1
        foreach load [$net getITerms] {
          if {[$load getInst] ne $macro && [$load getInst] ne $inst} { set own 0 }
        }
        if {$own} { dict set cells [$inst getName] [list $inst $x] }
      } elseif {[$other isOutputSignal]} {
        # A gate that drives the pin from the bank's own registers (A_REN, B_MEN).
        set inputs {}
        set own 1
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set source ""
          foreach candidate [[$input getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set source [$candidate getInst] }
          }
          if {$source eq "" || ![is_register $source]} { set own 0; break }
          lappend inputs $source
        }
        if {$own} {
          dict set cells [$inst getName] [list $inst $x]
          foreach source $inputs {
            if {![dict exists $cells [$source getName]]} {
              dict set cells [$source getName] [list $source $x]
            }
          }
        }
      }
    }
  }
  return [dict values $cells]
}

# Rows in front of a macro's pin edge, nearest first, cut to the macro's width.
proc band_rows {macro edge depth} {
  set bbox [$macro getBBox]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set rb [$row getBBox]
    if {[$rb xMax] <= [$bbox xMin] || [$rb xMin] >= [$bbox xMax]} continue
    if {$edge eq "south"} {
      if {[$rb yMax] > [$bbox yMin] || [$rb yMin] < [$bbox yMin] - [to_dbu $depth]} continue
      set distance [expr {[$bbox yMin] - [$rb yMax]}]
    } else {
      if {[$rb yMin] < [$bbox yMax] || [$rb yMax] > [$bbox yMax] + [to_dbu $depth]} continue
      set distance [expr {[$rb yMin] - [$bbox yMax]}]
    }
    set left [expr {max([$rb xMin], [$bbox xMin])}]
    set right [expr {min([$rb xMax], [$bbox xMax])}]
    lappend rows [list $distance $row $left $right]
  }
  return [lsort -integer -index 0 $rows]
}

# Packs the cells into the rows by pin order: each row takes cells until band_fill of
# its width is used, so that the legaliser and the repairs keep room between them.
proc pack_band {macro cells rows fill} {
  set total 0
  foreach entry $cells {
    incr total [[[lindex $entry 0] getMaster] getWidth]
  }
  set needed 0
  set capacity 0
  foreach entry $rows {
    lassign $entry distance row left right
    incr needed
    set capacity [expr {$capacity + $fill * ($right - $left)}]
    if {$capacity >= $total} break
  }
  if {$capacity < $total} {
    utl::error FLW 921 "[$macro getName]: [llength $cells] band cells do not fit in front of its pins"
  }
  set rows [lrange $rows 0 [expr {$needed - 1}]]
  set sorted [lsort -integer -index 1 $cells]
  # Cells are dealt to the rows in pin order, each row taking a contiguous x range.
  set per_row [expr {int(ceil([llength $sorted] / double($needed)))}]
  set index 0
  set placed 0
  foreach entry $rows {
    lassign $entry distance row left right
    set slice [lrange $sorted $index [expr {$index + $per_row - 1}]]
    incr index $per_row
    if {![llength $slice]} break
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set y [[$row getBBox] yMin]
    set width 0
    foreach cell $slice { incr width [[[lindex $cell 0] getMaster] getWidth] }
    # Spread evenly between the first and last pin of the slice, inside the row.
    set first [lindex $slice 0 1]
    set last [lindex $slice end 1]
    set span [expr {max($last - $first, $width)}]
    set start [expr {max($left, min($right - $span, ($first + $last - $span) / 2))}]
    set gap [expr {double($span - $width) / max(1, [llength $slice] - 1)}]
    set x $start
    foreach cell $slice {
      set inst [lindex $cell 0]
      set snapped [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $snapped $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
      incr placed
    }
  }
  return $placed
}

# Synthesis merges equal registers, so one address register can serve several banks:
# such a register is left to the placer.
set bank_band_insts {}
set banks [concat [tile_banks] [phase_banks] [line_banks]]
set claims [dict create]
foreach macro $banks {
  set cells($macro) [band_cells $macro]
  foreach cell $cells($macro) { dict incr claims [[lindex $cell 0] getName] }
}
set shared 0
foreach macro $banks {
  set own {}
  foreach cell $cells($macro) {
    if {[dict get $claims [[lindex $cell 0] getName]] == 1} { lappend own $cell } else { incr shared }
  }
  set edge [pin_edge $macro]
  set placed [pack_band $macro $own [band_rows $macro $edge $band_depth] $band_fill]
  foreach cell $own { lappend bank_band_insts [[lindex $cell 0] getName] }
  utl::info FLW 922 "[$macro getName]: $placed cells held on its $edge pin edge"
}
utl::info FLW 924 "[dict size [dict filter $claims value {[2-9]*}]] cells serve more than one bank and are left to the placer"


# CHANNELS
# For each macro side, the nearest macro or core edge in front of it; a gap of at most
# channel_limit is blocked over the side's length.
set core [$block getCoreArea]
lassign [notch_corner [$block getCoreAreaPolygon]] notch_x notch_y
set notch_x [to_dbu $notch_x]
set notch_y [to_dbu $notch_y]
proc overlaps {low_a high_a low_b high_b} {
  return [expr {$low_a < $high_b && $low_b < $high_a}]
}
set bank_channel_blockages {}
set blocked_area 0.0
set close_channels [expr {[info exists ::env(BANK_CHANNEL_BLOCKAGES)] && $::env(BANK_CHANNEL_BLOCKAGES)}]
set limit [to_dbu $channel_limit]
foreach macro [expr {$close_channels ? $banks : {}}] {
  set m [$macro getBBox]
  foreach side {south north west east} {
    switch $side {
      south { set reach [$core yMin] }
      north { set reach [expr {[$m xMax] > $notch_x ? $notch_y : [$core yMax]}] }
      west  { set reach [$core xMin] }
      east  { set reach [expr {[$m yMax] > $notch_y ? $notch_x : [$core xMax]}] }
    }
    foreach other $banks {
      if {$other eq $macro} continue
      set o [$other getBBox]
      switch $side {
        south { if {[overlaps [$m xMin] [$m xMax] [$o xMin] [$o xMax]] && [$o yMax] <= [$m yMin]} { set reach [expr {max($reach, [$o yMax])}] } }
        north { if {[overlaps [$m xMin] [$m xMax] [$o xMin] [$o xMax]] && [$o yMin] >= [$m yMax]} { set reach [expr {min($reach, [$o yMin])}] } }
        west  { if {[overlaps [$m yMin] [$m yMax] [$o yMin] [$o yMax]] && [$o xMax] <= [$m xMin]} { set reach [expr {max($reach, [$o xMax])}] } }
        east  { if {[overlaps [$m yMin] [$m yMax] [$o yMin] [$o yMax]] && [$o xMin] >= [$m xMax]} { set reach [expr {min($reach, [$o xMin])}] } }
      }
    }
    switch $side {
      south { set rect [list [$m xMin] $reach [$m xMax] [$m yMin]] }
      north { set rect [list [$m xMin] [$m yMax] [$m xMax] $reach] }
      west  { set rect [list $reach [$m yMin] [$m xMin] [$m yMax]] }
      east  { set rect [list [$m xMax] [$m yMin] $reach [$m yMax]] }
    }
    lassign $rect left bottom right top
    if {$right - $left <= 0 || $top - $bottom <= 0} continue
    set width [expr {$side in {south north} ? $top - $bottom : $right - $left}]
    if {$width > $limit} continue
    set key [join $rect ,]
    if {[info exists seen($key)]} continue
    set seen($key) 1
    lappend bank_channel_blockages [odb::dbBlockage_create $block $left $bottom $right $top]
    set blocked_area [expr {$blocked_area + [microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]]}]
  }
}
utl::info FLW 923 "[llength $bank_band_insts] bank cells held FIRM, [llength $bank_channel_blockages] channel blockages over [format %.0f $blocked_area] um2 for global placement"
