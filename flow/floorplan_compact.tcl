# outline of the area-recovery level from its netlist, by the formula of flow/floorplan.tcl
# (floorplan document, sections "Outline" and "Area recovery"), with the spare cells counted
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  upvar dbu dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }

  # flops count at the size of the scan twin that replaces them after the floorplan
  if {[regsub {^DFFHQNx([0-9])_} [$master getName] {SDFHx\1_} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# the spare clusters are placed after global placement, so they are counted here by number:
# SPARE_COUNTED gives the plain and the full clusters, whose cells SPARE_CLUSTER and
# SPARE_CLUSTER_FULL give, each with its tie cell
proc cluster_area {contents} {
  upvar db db
  set area 0.0
  foreach item $contents {
    lassign [split $item :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "floorplan: spare cell $name is not in the libraries"
    }
    set area [expr {$area + $count * [uplevel 1 [list master_area $master]]}]
  }
  set tie [$db findMaster [lindex $::env(SPARE_TIE_CELL) 0]]
  if {$tie eq "NULL"} {
    error "floorplan: the spare tie cell is not in the libraries"
  }
  expr {$area + [uplevel 1 [list master_area $tie]]}
}
if {![info exists ::env(SPARE_COUNTED)] || [llength $::env(SPARE_COUNTED)] != 2} {
  error "floorplan: SPARE_COUNTED wants the number of plain and of full spare clusters"
}
lassign $::env(SPARE_COUNTED) plain_clusters full_clusters
set spare_area [expr {$plain_clusters * [cluster_area $::env(SPARE_CLUSTER)] \
  + $full_clusters * [cluster_area $::env(SPARE_CLUSTER_FULL)]}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $spare_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# die of 3:2, height in pairs of rows so that the width stays on the site grid
set height [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_area)) / 3.0}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set width [expr {1.5 * $height}]
set sites [expr {round($width / $site_width)}]
if {abs($sites * $site_width - $width) > 1e-6} {
  error "die width $width um is off the site grid"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set utilization $::env(CORE_UTILIZATION)
unset ::env(CORE_UTILIZATION)

set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
puts [format "floorplan: cells %.1f um2, spares %.1f um2 (%d and %d clusters), macros %.1f um2, target %s %%" \
  $cell_area $spare_area $plain_clusters $full_clusters $macro_area $utilization]
puts [format "floorplan: core area wanted %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um = %.1f um2, utilization %.2f %%" \
  $core_area $core_width $core_height $width $height [expr {$width * $height}] \
  [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
