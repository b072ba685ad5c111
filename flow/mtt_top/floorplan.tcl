source $::env(MTT_TOP_FLOW)/sizes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc instances_under {prefix} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [$inst getName]] || [string match "${prefix}/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# slices, signal pins towards the spine centre
set slices [instances_of mtt_slice]
if {[llength $slices] != 4} {
  error "expected four mtt_slice instances, found [llength $slices]"
}
set slice_west $core_llx
set slice_east [expr {$core_urx - $slice_width}]
set slice_north [expr {$core_ury - $slice_height}]
set slice_south $core_lly
set slice_places {
  u_slice0 {slice_west slice_north R0}
  u_slice1 {slice_east slice_north MY}
  u_slice2 {slice_west slice_south MX}
  u_slice3 {slice_east slice_south R180}
}
foreach inst $slices {
  lassign [dict get $slice_places [$inst getName]] x_name y_name orient
  place $inst [set $x_name] [set $y_name] $orient
}

# Mirrored in x, the slice's M5 pins fall 12 nm off the top's M5 tracks, and
# the router then finds no access to the clock pin (DRT-0073). Such a slice
# moves west until its clock pin is centred on a track.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_offset [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_offset}]
foreach inst $slices {
  set box [[$inst findITerm clk] getBBox]
  set off_track [expr {(([$box xMin] + [$box xMax]) / 2 - $m5_offset) % $m5_pitch}]
  if {$off_track != 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $off_track}] $y
    $inst setPlacementStatus FIRM
  }
}

# descriptor banks in facing pairs, pins into the channel between each pair
# Every macro stands on the site grid, so that the rows beside it stay whole.
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 4} {
  error "expected four descriptor banks, found [llength $banks]"
}
set x $bank_west
foreach inst $banks orient {MY R0 MY R0} gap [list $bank_pin_channel $bank_back_gap $bank_pin_channel 0] {
  place $inst $x $bank_bottom $orient
  set x [snap_up [expr {$x + $bank_width + $gap}] $site_width]
}

# fill buffers, the same facing pair at the east end
set fill_buffers [instances_of fakeram7_64x256]
if {[llength $fill_buffers] != 2} {
  error "expected two fill buffers, found [llength $fill_buffers]"
}
place [lindex $fill_buffers 0] $fill_west $bank_bottom MY
place [lindex $fill_buffers 1] [snap_down [expr {$fill_east - $fill_width}] $site_width] $bank_bottom R0

# thermal sensor, pins on its north edge facing the band
set sensor [lindex [instances_of thermal_sensor] 0]
place $sensor $sensor_llx $sensor_lly R0

# sensor keep-out for placement
set sensor_box [$sensor getBBox]
set keep_llx [expr {[$sensor_box xMin] - [um $sensor_halo]}]
set keep_lly [expr {[$sensor_box yMin] - [um $sensor_halo]}]
set keep_urx [expr {[$sensor_box xMax] + [um $sensor_halo]}]
set keep_ury [expr {[$sensor_box yMax] + [um $sensor_halo]}]
odb::dbBlockage_create $block $keep_llx $keep_lly $keep_urx $keep_ury

# sensor keep-out for routing
# M1 to M3 are closed. On M4 and M5 the only openings are one column above
# each signal pin, on M5 from the pin up to 0.35 um above it and on M4 at the
# pin itself. The sensor's nets leave their pins by a via to M5 and a second
# to M6 within about 0.3 um (third build); with the M5 columns open up to the
# keep-out's north edge, 15 other nets changed M6 tracks by M5 jogs inside
# them (47 shapes). A wider strip over the pin row let other nets route
# through it. Each opening stands 0.1 um clear of its pin all round, room for
# the via's enclosure and the end-of-line rules: openings exactly a pin wide
# left 59 violations against the blockage that the router could not clear.
# The clock pin has its column too: with signal pins alone, its net kept two
# violations against the blockage over it.
set pin_lly [$sensor_box yMax]
set pin_ury [$sensor_box yMin]
set columns {}
foreach iterm [$sensor getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$iterm getBBox]
  lappend columns [list [expr {[$pin_box xMin] - [um 0.1]}] [expr {[$pin_box xMax] + [um 0.1]}]]
  set pin_lly [expr {min($pin_lly, [$pin_box yMin] - [um 0.1])}]
  set pin_ury [expr {max($pin_ury, [$pin_box yMax] + [um 0.1])}]
}
set columns [lsort -integer -index 0 $columns]
set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $keep_llx $keep_lly $keep_urx $keep_ury
}

proc obstruct_between_columns {layer columns llx lly urx ury} {
  set block [ord::get_db_block]
  set x $llx
  foreach column $columns {
    lassign $column column_llx column_urx
    if {$column_llx > $x} {
      odb::dbObstruction_create $block $layer $x $lly $column_llx $ury
    }
    set x [expr {max($x, $column_urx)}]
  }
  if {$urx > $x} {
    odb::dbObstruction_create $block $layer $x $lly $urx $ury
  }
}

set m4 [$tech findLayer M4]
odb::dbObstruction_create $block $m4 $keep_llx $keep_lly $keep_urx $pin_lly
obstruct_between_columns $m4 $columns $keep_llx $pin_lly $keep_urx $pin_ury
odb::dbObstruction_create $block $m4 $keep_llx $pin_ury $keep_urx $keep_ury
set m5 [$tech findLayer M5]
set column_ury [expr {$pin_ury + [um 0.35]}]
odb::dbObstruction_create $block $m5 $keep_llx $keep_lly $keep_urx $pin_lly
obstruct_between_columns $m5 $columns $keep_llx $pin_lly $keep_urx $column_ury
odb::dbObstruction_create $block $m5 $keep_llx $column_ury $keep_urx $keep_ury

# payload stations, each a column across the spine
proc fence {name type llx lly urx ury members} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [um $llx] [um $lly] [um $urx] [um $ury]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "fence $name: [llength $members] instances in ($llx $lly) ($urx $ury)"
}

# the column keeps to whole rows and sites, or cells in its last site stand across its edge
set column_lly [expr {$spine_bottom + 8 * $row_height}]
set column_ury [expr {$spine_top - 8 * $row_height}]
foreach station {1 2 3} {
  set west [set station${station}_west]
  set members [instances_under u_payload_station$station]
  fence payload_station$station EXCLUSIVE $west $column_lly [expr {$west + $station_width}] $column_ury $members
}
