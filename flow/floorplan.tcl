source flow/load.tcl
source flow/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# AREA
# The scan swap comes after the floorplan, so its growth is counted here from
# the flops of the netlist.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_equivalent [$master getName]]} {
    set scan_master [$db findMaster [dict get $scan_equivalent [$master getName]]]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}
puts [format "Cells %.0f um2, scan swap %.0f um2 (%.1f%%), SRAMs %.0f um2" \
  $cell_area $scan_area [expr {100.0 * $scan_area / $cell_area}] $macro_area]

# OUTLINE
set site_width 0.48
set row_height 3.78
set used_area [expr {$cell_area + $scan_area + $macro_area}]
if {[info exists ::env(CORE_AREA)] && [info exists ::env(DIE_AREA)]} {
  # A frozen outline is given in the settings and only checked here.
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
  if {$die_x0 != 0 || $die_y0 != 0} {
    error "the die must start at 0 0, not at $die_x0 $die_y0"
  }
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  foreach {value pitch what} [list $core_x0 $site_width "core origin x" $core_width $site_width "core width" \
                                  $core_y0 $row_height "core origin y" $core_height $row_height "core height"] {
    if {abs($value / $pitch - round($value / $pitch)) > 1e-6} {
      error [format "%s %.3f um is off the %.2f um grid" $what $value $pitch]
    }
  }
  set margin_east [expr {$die_width - $core_x1}]
  puts [format "Core %.2f x %.2f um, utilization %.1f%%, outline from the settings" $core_width $core_height \
    [expr {100.0 * $used_area / ($core_width * $core_height)}]]
} else {
  set core_area [expr {$used_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set ratio $::env(CORE_WIDTH_OVER_HEIGHT)
  set core_height [expr {round(sqrt($core_area / $ratio) / $row_height) * $row_height}]
  set core_width [expr {round($ratio * $core_height / $site_width) * $site_width}]
  set core_x0 [expr {$::env(CORE_MARGIN_WEST_SITES) * $site_width}]
  set core_y0 [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
  puts [format "Core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * $used_area / ($core_width * $core_height)}]]

  # The die is the outline that the chip places, so it is the 3:2 rectangle. Its
  # width is rounded to the manufacturing grid, and the east margin takes what
  # the site grid leaves over.
  set die_height [expr {$core_y1 + $core_y0}]
  set die_width [expr {round($::env(DIE_WIDTH_OVER_HEIGHT) * $die_height / 0.005) * 0.005}]
  set margin_east [expr {$die_width - $core_x1}]
  if {$margin_east < $site_width || $margin_east > $core_x0 + $site_width} {
    error [format "east margin %.2f um against %.2f um on the west side" $margin_east $core_x0]
  }
}
puts [format "Die %.2f x %.2f um, margins %.2f um west, %.2f um east, %.2f um south and north" \
  $die_width $die_height $core_x0 $margin_east $core_y0]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Vertical tracks on the site grid and horizontal ones on the row grid, so that
# every cell pin lies on both.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
# A macro goes on the site and row grid, at or east of and at or below the
# asked place.
proc place_sram {inst x y orientation} {
  global core_x0 core_y0 site_width row_height
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Halos are hard blockages, wider on the outer sides and narrow on the pin side
# so that the capture flops stay near DOUT.
proc keep_out {inst pin_side} {
  global dbu core_x0 core_y0 core_x1 core_y1
  set outer $::env(MACRO_HALO)
  set pin $::env(MACRO_PIN_HALO)
  set box [$inst getBBox]
  set halo [dict create left $outer bottom $outer right $outer top $outer]
  dict set halo $pin_side $pin
  set_macro_halo -macro_name [$inst getName] \
    -halo [list [dict get $halo left] [dict get $halo bottom] [dict get $halo right] [dict get $halo top]]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($core_x0, [$box xMin] / double($dbu) - [dict get $halo left])}] \
    [expr {max($core_y0, [$box yMin] / double($dbu) - [dict get $halo bottom])}] \
    [expr {min($core_x1, [$box xMax] / double($dbu) + [dict get $halo right])}] \
    [expr {min($core_y1, [$box yMax] / double($dbu) + [dict get $halo top])}]]
}

# Delay SRAMs, west column
# Pairs 2c and 2c+1 face channel c, which lies at the height of its own four
# lanes' band (channel 0 northmost). With an odd number of pairs the last
# channel has one SRAM, above it. The pins lie on the macro's south edge, so
# the even pair stands R0 above the channel and the odd pair MX below it.
set delay_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(DELAY_SRAM)} continue
  if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> pair]} {
    error "no pair index in the name of [$inst getName]"
  }
  lappend delay_srams [list $pair $inst]
}
set channels [expr {([llength $delay_srams] + 1) / 2}]
set band [expr {$core_height / $channels}]
set sram_x [expr {$core_x0 + $::env(MACRO_HALO)}]
foreach entry [lsort -integer -index 0 $delay_srams] {
  lassign $entry pair inst
  set sram_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set channel [expr {$pair / 2}]
  set middle [expr {$core_y1 - ($channel + 0.5) * $band}]
  if {$pair % 2 == 0} {
    place_sram $inst $sram_x [expr {$middle + $::env(DELAY_CHANNEL) / 2.0}] R0
    keep_out $inst bottom
  } else {
    place_sram $inst $sram_x [expr {$middle - $::env(DELAY_CHANNEL) / 2.0 - $sram_height}] MX
    keep_out $inst top
  }
}

# Covariance SRAM, north edge of the filter region, pins facing south
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(COVARIANCE_SRAM)} continue
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$core_x0 + $core_width * 5.0 / 6.0 - $width / 2.0}]
  set y [expr {$core_y1 - $::env(MACRO_HALO) - $height}]
  place_sram $inst $x $y R0
  keep_out $inst bottom
}

# Rows end a pin halo short of every macro, so no rail runs over its
# obstructions. The blockages keep the rest of the outer halos free.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_PIN_HALO)

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "%s %s at %.2f %.2f .. %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
