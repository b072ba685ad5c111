# floorplan sizes in um, shared by config.mk and the floorplan, pin and grid scripts

# kit grid
set site_width 0.054
set row_height 0.270

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# the slice outline is taken from its abstract
proc lef_size {path macro} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp "MACRO $macro\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)\\s*;" $text -> width height]} {
    error "no SIZE of $macro in $path"
  }
  return [list $width $height]
}

set standalone [expr {[info script] eq $::argv0}]
if {$standalone} {
  set ::env(MTT_SLICE_LEF) [lindex $::argv 0]
}
lassign [lef_size $::env(MTT_SLICE_LEF) mtt_slice] slice_width slice_height

# outline
set edge 4.32
set channel_min 10.0
set spine_min 130.0

set core_width [snap_up [expr {2 * $slice_width + $channel_min}] $site_width]
set core_height [snap_up [expr {2 * $slice_height + $spine_min}] $row_height]
set die_width [expr {$core_width + 2 * $edge}]
set die_height [expr {$core_height + 2 * $edge}]

set core_llx $edge
set core_lly $edge
set core_urx [expr {$edge + $core_width}]
set core_ury [expr {$edge + $core_height}]

set channel [expr {$core_width - 2 * $slice_width}]
set spine [expr {$core_height - 2 * $slice_height}]
set centre_x [expr {$die_width / 2.0}]
set spine_bottom [expr {$core_lly + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]

# thermal sensor at 40% of the width
set sensor_width 16.0
set sensor_height 12.0
set sensor_halo 4.0
set sensor_centre_x [expr {0.40 * $die_width}]

# descriptor banks, two facing pairs against the south edge of the spine
# The row stands west of the slices' pin groups and of the sensor, because
# over the pin groups the south slices' pins had only the strip under the
# banks to escape through, and global routing overflowed there.
set bank_width 16.72
set bank_height 84.0
set bank_band 40.0
set bank_pin_channel 12.0
set bank_back_gap 4.0
set bank_sensor_gap 8.0
set bank_standoff [snap_down [expr {$spine - $bank_height - $bank_band}] $row_height]
set bank_row_width [expr {4 * $bank_width + 2 * $bank_pin_channel + $bank_back_gap}]
set bank_east [snap_down [expr {$sensor_centre_x - $sensor_width / 2.0 - $sensor_halo - $bank_sensor_gap}] $site_width]
set bank_west [snap_down [expr {$bank_east - $bank_row_width}] $site_width]
set bank_east [expr {$bank_west + $bank_row_width}]
# The SRAMs' M4 pins lie on tracks only when the macro stands on a multiple of
# the M4 pitch, as in the slice. At 112.86 um every pin lay 12 nm off its track
# and detailed routing found no path to the west bank's pins (DRT-0255).
set bank_bottom [snap_down [expr {$spine_bottom + $bank_standoff}] 0.048]

# payload station columns across the spine
# Station 2 stands east of the east slices' pin groups, well clear of the
# banks' band.
set station_width [snap_up 10.0 $site_width]
set station1_centre 30.0
set station3_centre 30.0
set station2_offset 100.0
set station1_west [snap_down [expr {$station1_centre - $station_width / 2.0}] $site_width]
set station3_west [snap_down [expr {$die_width - $station3_centre - $station_width / 2.0}] $site_width]
set station2_west [snap_up [expr {$centre_x + $station2_offset - $station_width / 2.0}] $site_width]

# fill buffers, a facing pair at the east end west of station 3
set fill_width 33.25
set fill_height 46.8
set fill_pin_channel 12.0
set fill_east [snap_down [expr {$station3_west - 8.0}] $site_width]
set fill_west [snap_down [expr {$fill_east - 2 * $fill_width - $fill_pin_channel}] $site_width]

# thermal sensor, level with the banks so that the band north of them stays clear
set sensor_centre_y [expr {$bank_bottom + $bank_height / 2.0}]
set sensor_llx [snap_down [expr {$sensor_centre_x - $sensor_width / 2.0}] $site_width]
set sensor_lly [snap_down [expr {$sensor_centre_y - $sensor_height / 2.0}] $row_height]

# ports
set north_pin_span 40.0
set south_pin_span 24.0
set pin_margin 2.0

if {$standalone} {
  switch [lindex $::argv 1] {
    die { puts [format "0 0 %.3f %.3f" $die_width $die_height] }
    core { puts [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury] }
    default { error "usage: sizes.tcl SLICE_LEF die|core" }
  }
}
