# Holding the start database's wires through an ECO's detailed route.
#
# The detailed router reroutes regular nets with wires near its markers (release 1.1's first ECO
# run rerouted about 210 start nets so), and by 'signoff help closing' neither wire type FIXED nor
# do-not-touch stops it. It never routes a special net: it reads a
# special net's special wires as fixed shapes. So each net that keeps its wires is made special
# for the route, with a special-wire copy of every segment, via and patch of its wire. Three more
# things are needed:
# - the router writes its result by destroying the wire of every net, special or not, unless the
#   wire is FIXED (read in its writer, io::Writer::updateDb); the held net's wire is therefore
#   detached from the net for the route;
# - the router stops on a special net's global-route guides (DRT-0218, not connected to the
#   design; seen here), so they are taken off and put back afterwards;
# - the router crashes writing access points for a special net's pins that still name access
#   points from the start database (a segmentation fault in dbITerm::setAccessPoint; seen here),
#   so those pins lose their preferred access points, which the next route computes again.
# After the route the copies are destroyed, the flag cleared, the wire attached and the guides put
# back, and each held wire is compared with what it was before.

# Every shape of a net's wire, as "layer x1 y1 x2 y2" for segments and patches and "via name x y"
# for vias. Segments and vias come from the path iterator, which gives each segment with its
# extensions; patches (RECT) only appear to the decoder, as offsets from the point before them.
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "hold wires: [[$wire getNet] getName] has a block via, which is not held"
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]]
      }
    }
  }
  # the decoder gives no patch's offsets to Tcl, so they are read from the wire's own
  # encoding: a patch is a RECT opcode (14 in its low five bits) and three operands
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set x ""
  set y ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      error "hold wires: [[$wire getNet] getName] has a block via, which is not held"
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$layer eq "" || $x eq ""} {
        error "hold wires: [[$wire getNet] getName] has a patch without a point before it"
      }
      if {![llength $offsets]} {
        error "hold wires: [[$wire getNet] getName] has more patches than RECT opcodes"
      }
      set offsets [lassign $offsets offset]
      lassign $offset left bottom right top
      lappend shapes [list [$layer getName] [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] \
        [expr {$y + $top}]]
    }
  }
  if {[llength $offsets]} {
    error "hold wires: [[$wire getNet] getName] has RECT opcodes that the decoder did not give"
  }
  return $shapes
}

# The router does not check one fixed shape against another, so a held wire that overlaps or
# crowds a new cell's own geometry would stay as it is and short it (seen here: 25 shorts at
# sign-off's LVS). So a net with a shape within `halo` of a new cell, on a layer where that cell
# has geometry, is not held: M1 in every cell, V1 and M2 in the flip-flops. A via counts on its
# bottom and top metal and its cut. The new cells' boxes are sorted into bins of 5000 database
# units.
proc cell_layers {master} {
  set layers [dict create]
  foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}

# the bins of a list of boxes, each "x1 y1 x2 y2 layers", grown by halo
proc box_index {boxes halo} {
  set bins [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 layers
    set entry [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}] $layers]
    lassign $entry x1 y1 x2 y2
    for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
      for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
        dict lappend bins $bx,$by $entry
      }
    }
  }
  return $bins
}

proc cell_boxes {insts} {
  lmap inst $insts {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [cell_layers [$inst getMaster]]
  }
}

# the layers of a shape from wire_shapes and its box, a via as its point
proc shape_box {shape tech} {
  if {[lindex $shape 0] eq "via"} {
    lassign $shape - name x y
    set via [$tech findVia $name]
    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    foreach box [$via getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
    return [list $x $y $x $y [lsort -unique $layers]]
  }
  lassign $shape layer x1 y1 x2 y2
  return [list $x1 $y1 $x2 $y2 [list $layer]]
}

proc near_boxes {shapes bins tech} {
  foreach shape $shapes {
    lassign [shape_box $shape $tech] x1 y1 x2 y2 layers
    for {set bx [expr {$x1 / 5000}]} {$bx <= $x2 / 5000} {incr bx} {
      for {set by [expr {$y1 / 5000}]} {$by <= $y2 / 5000} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach entry [dict get $bins $bx,$by] {
          lassign $entry cx1 cy1 cx2 cy2 box_layers
          if {$x1 <= $cx2 && $x2 >= $cx1 && $y1 <= $cy2 && $y2 >= $cy1} {
            foreach layer $layers {
              if {$layer in $box_layers} {
                return 1
              }
            }
          }
        }
      }
    }
  }
  return 0
}

# Holds every regular net with wires except the nets in the dict `free` and those near the new
# cells (`bins` from box_index), whose names go into the list variable `near`. Returns a
# dict from net name to its shapes, guides and detached wire.
proc hold_wires {block free bins near_var} {
  upvar $near_var near
  set near {}
  set tech [[$block getDb] getTech]
  set held [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $free [$net getName]]} {
      continue
    }
    set shapes [wire_shapes $wire]
    if {[near_boxes $shapes $bins $tech]} {
      lappend near [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
        # a shape type other than NONE keeps the router from extending the ends
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE $direction
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $shapes $guides $wire]
  }
  return $held
}

# Puts each held net back, and fails unless its wire is as it was.
proc release_wires {block held} {
  set changed {}
  dict for {name kept} $held {
    lassign $kept shapes guides wire
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      lappend changed $name
      continue
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "hold wires: the route changed [llength $changed] held nets, such as [lrange $changed 0 4]"
  }
}

# The router does not judge the end of a fixed wire either: at sign-off an end-of-line rule on M3
# failed between a held wire's end and a new wire beside it (4 markers, release run of 842e533).
# So a clean route is checked with every wire regular, by the router's own checker over the box
# of the new wires (`wired` names their nets) grown by `halo`, and the nets that a marker names
# together with a new wire's net are returned. Other markers are left to sign-off's routing
# check: on the routed database's grid this checker also marks shapes that sign-off passes (over
# the same box, 88 markers on release 1.0's final database, 77 of them naming one net), and the
# router judged every pair of free nets itself. Net names stay as the report gives them, which is
# how the database spells them.
proc held_against_wires {block wired halo report} {
  set tech [[$block getDb] getTech]
  set x1 ""
  foreach name $wired {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      error "hold wires: new net $name has no wire"
    }
    foreach shape [wire_shapes $wire] {
      lassign [shape_box $shape $tech] sx1 sy1 sx2 sy2
      if {$x1 eq ""} {
        lassign [list $sx1 $sy1 $sx2 $sy2] x1 y1 x2 y2
      }
      lassign [list [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}] [expr {max($x2, $sx2)}] \
        [expr {max($y2, $sy2)}]] x1 y1 x2 y2
    }
  }
  if {$x1 eq ""} {
    error "hold wires: no new wire to check"
  }
  set box [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  drt::check_drc -box $box -output_file $report -marker_name eco_check
  set category [$block findMarkerCategory eco_check]
  if {$category eq "NULL"} {
    error "hold wires: the router's check left no marker category"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -inline -line {^\s*srcs:.*$} $text]
  if {[llength $markers] != [$category getMarkerCount]} {
    error "hold wires: [llength $markers] markers read from $report, the router counted [$category getMarkerCount]"
  }
  set new [dict create]
  foreach name $wired {
    dict set new $name 1
  }
  set against {}
  foreach line $markers {
    set nets [lmap source [regexp -all -inline {\S+} [string range $line [string first : $line]+1 end]] {
      expr {[regexp {^net:(.+)$} $source -> name] ? $name : [continue]}
    }]
    set others [lmap name $nets {expr {[dict exists $new $name] ? [continue] : $name}}]
    if {[llength $others] < [llength $nets]} {
      lappend against {*}$others
    }
  }
  return [list [lsort -unique $against] [llength $markers] $box]
}
