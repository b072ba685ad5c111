source $::env(MTT_TOP_FLOW)/sizes.tcl

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# request and segment ports over the north channel mouth
set north_west [expr {$centre_x - $north_pin_span / 2.0}]
set north_east [expr {$centre_x + $north_pin_span / 2.0}]
set_io_pin_constraint -pin_names [port_names {req_*}] -region top:[span $north_west $centre_x]
set_io_pin_constraint -pin_names [port_names {seg_*}] -region top:[span $centre_x $north_east]

# payload bus across the spine
set spine_low [expr {$spine_bottom + $pin_margin}]
set spine_high [expr {$spine_top - $pin_margin}]
set_io_pin_constraint -pin_names [port_names {pld_in_*}] -region left:[span $spine_low $spine_high]

# east edge: AXI level with the fill buffers, payload out above it
set axi_high [expr {$bank_bottom + $fill_height + 8.0}]
set_io_pin_constraint -pin_names [port_names {axi_*}] -region right:[span $spine_low $axi_high]
set_io_pin_constraint -pin_names [port_names {pld_out_*}] -region right:[span [expr {$axi_high + 1.0}] $spine_high]

# clock, reset, test, register port and sensor alarm at the south channel mouth
set south_ports [port_names {clk rst_n reg_* therm_* scan_* test_mode}]
set south_west [expr {$centre_x - $south_pin_span / 2.0}]
set south_east [expr {$centre_x + $south_pin_span / 2.0}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[span $south_west $south_east]
