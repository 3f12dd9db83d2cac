proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return $found
}

# lower-left corner in microns; the pins' edge is then moved onto the M4 tracks
proc place {inst x y orient} {
  set block [ord::get_db_block]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift [expr {($pitch - ($center - [lindex $tracks 0]) % $pitch) % $pitch}]
  if {[[$inst getBBox] yMax] + $shift > [[$block getCoreArea] yMax]} {
    set shift [expr {$shift - $pitch}]
  }
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# every macro has its pins on the west edge, read data at the south end; MX and R180 turn the
# read pins north, R180 and MY move the pins to the east edge
set ram [find_macro fakeram7_64x256 *window*g_window?0?*low*]
set ram_width [ord::dbu_to_microns [[$ram getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[$ram getMaster] getHeight]]
set halo 2.0
set channel [expr {18.0 + 2 * $halo}]

# window macros along the south edge of the west region: the low pair under slices 0 to 15,
# the high pair under 16 to 31, each pair's pins facing its own channel, read pins north
set pair_width [expr {2 * $ram_width + $channel}]
set x $core_left
foreach half {low high} {
  place [find_macro fakeram7_64x256 *g_window?0?*$half*] $x $core_bottom R180
  place [find_macro fakeram7_64x256 *g_window?1?*$half*] [expr {$x + $ram_width + $channel}] $core_bottom MX
  set x [expr {$x + $pair_width + 2 * $halo}]
}

# coefficients in the south-east corner, pins west towards the slices, read pins north
place [find_macro fakeram7_64x256 *coef*] [expr {$core_right - $ram_width}] $core_bottom MX

# label tiles in the north-east corner under the label pins: the two columns face the
# arbiter between them, ID macros on top for the drain, read pins towards the middle
set tile [find_macro fakeregfile_128x64 *g_tile?0?*id*]
set tile_width [ord::dbu_to_microns [[$tile getMaster] getWidth]]
set tile_height [ord::dbu_to_microns [[$tile getMaster] getHeight]]
set west_column [expr {$core_right - 2 * $tile_width - $channel}]
set east_column [expr {$core_right - $tile_width}]
set upper_row [expr {$core_top - $tile_height}]
set lower_row [expr {$core_top - 2 * $tile_height - 2 * $halo}]
place $tile $west_column $upper_row MY
place [find_macro fakeregfile_128x64 *g_tile?1?*id*] $east_column $upper_row R0
place [find_macro fakeregfile_128x64 *g_tile?0?*prob*] $west_column $lower_row R180
place [find_macro fakeregfile_128x64 *g_tile?1?*prob*] $east_column $lower_row MX

# box memory beside the label tiles, under the instance pins
set box [find_macro fakeregfile_64x64 *box*]
set box_width [ord::dbu_to_microns [[$box getMaster] getWidth]]
set box_height [ord::dbu_to_microns [[$box getMaster] getHeight]]
place $box [expr {$west_column - 2 * $halo - $box_width}] [expr {$core_top - $box_height}] R0

# The window channels carry 786 nets each, so logic is kept out of them. The blockages are soft:
# the resizer may still put its buffers there, among them the hold buffers of the macro inputs.
set x $core_left
foreach half {low high} {
  create_blockage -soft -region [list [expr {$x + $ram_width}] $core_bottom [expr {$x + $ram_width + $channel}] \
    [expr {$core_bottom + $ram_height}]]
  set x [expr {$x + $pair_width + 2 * $halo}]
}
