set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

# Bits of a bus in index order, bit 0 first.
proc bus_bits {block name} {
  set bits {}
  foreach term [$block getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      return [list $name]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $term_name -> base index] && $base eq $name} {
      lappend bits [list $index $term_name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pairs up two buses bit by bit, the way a lane carries them.
proc lanes {block first second} {
  set order {}
  foreach a [bus_bits $block $first] b [bus_bits $block $second] {
    lappend order $a $b
  }
  return [lsearch -all -inline -not -exact $order {}]
}

# south edge, west to east
# The phy sits south-west and the bridge south-east, so the phy lanes come
# first with write and read bits of a lane side by side, then ck_dev, then the
# link channels in the bridge's order and ck_bs.
set south {}
lappend south {*}[bus_bits $block phy_cmd]
lappend south {*}[lanes $block phy_wdata phy_rdata]
lappend south {*}[lanes $block phy_wcrc phy_rcrc]
lappend south {*}[bus_bits $block phy_rsev]
lappend south ck_dev
foreach name {bl_req_valid bl_req_write bl_req_row bl_req_ready} {
  lappend south {*}[bus_bits $block $name]
}
foreach name {bl_wb_valid bl_wb_data bl_wb_sev bl_wb_ready} {
  lappend south {*}[bus_bits $block $name]
}
foreach name {bl_fill_valid bl_fill_data bl_fill_sev bl_fill_ready} {
  lappend south {*}[bus_bits $block $name]
}
lappend south ck_bs

# Alternate pins go to M5 and M7, so each layer sees twice the average pitch.
set edge_margin 4.0
set pitch [expr {($die_right - $die_left - 2 * $edge_margin) / [llength $south]}]
set x [expr {$die_left + $edge_margin + $pitch / 2}]
set layer M5
foreach name $south {
  place_pin -pin_name $name -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
  set x [expr {$x + $pitch}]
  set layer [expr {$layer eq "M5" ? "M7" : "M5"}]
}

# west edge, south to north
# The data macros are flush with the west edge of the core, so the west pins
# stay below the macro band and its halo.
set west {rst_dev_n rst_bs_n presetn pclk}
foreach name {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot apb_prdata apb_pready apb_pslverr} {
  lappend west {*}[bus_bits $block $name]
}
lappend west test_mode test_occ_sel scan_en scan_clk
lappend west {*}[lanes $block scan_in scan_out]

set band_bottom $die_right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set band_bottom [expr {min($band_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set west_top [expr {$band_bottom - $edge_margin}]
set pitch [expr {($west_top - $die_bottom - $edge_margin) / [llength $west]}]
set y [expr {$die_bottom + $edge_margin + $pitch / 2}]
set layer M4
foreach name $west {
  place_pin -pin_name $name -layer $layer -location [list $die_left $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
  set layer [expr {$layer eq "M4" ? "M6" : "M4"}]
}

# Every port must have a side, so a port missing from both lists stops the flow.
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getName] ni $south && [$term getName] ni $west} {
    utl::error FLW 120 "port [$term getName] has no place on the south or west edge"
  }
}
