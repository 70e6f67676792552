# tile width from the cell area after the scan swap
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]

set height [expr {$tile_rows * $row_height}]
set core_height [expr {$height - 2 * $core_margin_y}]
set core_width [expr {$cell_area / ($core_utilization * $core_height)}]
set width [expr {ceil(($core_width + 2 * $core_margin_x) / $width_step) * $width_step}]
puts [format "outline: cell area %.1f um2, tile %.3f x %.3f um" $cell_area $width $height]

set die_area [list 0 0 $width $height]
set core_area [list $core_margin_x $core_margin_y \
  [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
