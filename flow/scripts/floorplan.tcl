set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesised area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core and die
# Taps are not in the netlist yet. The kit's tap cells, about one every 25 um
# of each row plus one at each row end, take about 0.4% of the core.
set utilisation [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set margin $::env(CORE_MARGIN)
set tap_share 0.004
set row_height 0.27
set site_width 0.054

set core_area [expr {($cell_area + $macro_area) / ($utilisation - $tap_share)}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]

# The outline was published at the RTL freeze (doc/outline.rst), sized as above
# from the netlist of that time. The clock gates took 9% off the cell area
# since, and the published core stays.
set published_width 255.960
set published_height 170.640
utl::info FLW 112 [format "the netlist alone would give a core of %.3f x %.3f um" $core_width $core_height]
if {$core_width > $published_width || $core_height > $published_height} {
  utl::error FLW 113 "the cells no longer fit the published core at $::env(CORE_UTILIZATION)% utilisation"
}
set core_width $published_width
set core_height $published_height
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

utl::info FLW 110 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# The stock initialisation counts no taps, so the floorplan is made again at
# the derived size.
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_centre [expr {($core_left + $core_right) / 2}]

# data macros
# Pair p holds columns with c[1:0] = p. Its macro A (bits 127:0) is mirrored and
# its macro B (bits 255:128) is not, so both pin edges face the channel between
# them. Neighbouring pairs abut back to back and the band is flush with the
# north and side edges of the core, because rows in any narrower gap would get
# no tap. The width left over goes to the four channels, in whole sites.
set ram_width 16.72
set ram_height 84.0
set channel [expr {floor(($core_right - $core_left - 8 * $ram_width) / 4 / $site_width) * $site_width}]
if {$channel < 16.0} {
  utl::error FLW 111 [format "the macro channels would be %.1f um, under 16 um" $channel]
}
set pair_width [expr {2 * $ram_width + $channel}]

# The SRAM pins sit on the M4 track pitch of 0.048 um, to which place_macro
# snaps, so the band is rounded down to keep it inside the core.
set band_bottom [expr {floor(($core_top - $ram_height) / 0.048) * 0.048}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_channel\\\[(\d)\\\]\.u_data_([ab])} $name -> pair half]} {
    utl::error FLW 112 "data macro $name has no pair and half in its name"
  }
  set left [expr {$core_left + $pair * $pair_width}]
  if {$half eq "a"} {
    place_macro -macro_name $name -location [list $left $band_bottom] -orientation MY
  } else {
    set left [expr {$left + $ram_width + $channel}]
    place_macro -macro_name $name -location [list $left $band_bottom] -orientation R0
  }
}

# check macros
# Check macro 0 (mirrored) and check macro 1 face each other across a 16 um
# channel on the centre line, below pairs 1 and 2, with a band of full rows
# above them for the codeword register.
set rf_channel 16.0
set rf_width 8.36
set rf_height 33.6
set rf_drop 14.0
set rf_bottom [expr {$band_bottom - $rf_drop - $rf_height}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_check\\\[(\d)\\\]\.u_check} $name -> index]} {
    utl::error FLW 113 "check macro $name has no index in its name"
  }
  if {$index == 0} {
    set left [expr {$core_centre - $rf_channel / 2 - $rf_width}]
    place_macro -macro_name $name -location [list $left $rf_bottom] -orientation MY
  } else {
    set left [expr {$core_centre + $rf_channel / 2}]
    place_macro -macro_name $name -location [list $left $rf_bottom] -orientation R0
  }
}
