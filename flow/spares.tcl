source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/scan_stitch.odb
source $build_dir/spare_places.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The row under a point, or an empty string where no row covers it
proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

# MASTERS
set masters {}
foreach {kind name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name of kind $kind is not in the libraries"
  }
  dict set masters $kind $master
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  error "spare tie cell $spare_tie is not in the libraries"
}

# CLUSTERS
# Every cell of a cluster goes in at its grid point on the row's site grid, and detailed placement spreads
# them to legal sites nearby. Each spare's inputs are held low by a tie cell of its own beside it, and the
# outputs stay open. Repair later splits the tie cells to about one input pin each, 20 in a cluster, named after
# the spare they hold.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set offset [expr {round($spare_offset * $dbu)}]
set clusters 0
set cells 0
set skipped 0
for {set row_index 0} {[$core yMin] + $offset + $row_index * $pitch < [$core yMax]} {incr row_index} {
  set y [expr {[$core yMin] + $offset + $row_index * $pitch}]
  for {set column 0} {[$core xMin] + $offset + $column * $pitch < [$core xMax]} {incr column} {
    set y [expr {[$core yMin] + $offset + $row_index * $pitch}]
    set x [expr {[$core xMin] + $offset + $column * $pitch}]
    set row [row_at $x $y]
    if {$row eq "" || [in_keepout $x $y]} {
      incr skipped
      continue
    }
    set origin [$row getBBox]
    set site [[$row getSite] getWidth]
    set site_x [expr {[$origin xMin] + ($x - [$origin xMin]) / $site * $site}]

    set prefix spare_${row_index}_${column}
    lassign [dict get $spare_places $prefix] place_x place_y
    set x [expr {round($place_x * $dbu)}]
    set y [expr {round($place_y * $dbu)}]
    set row [row_at $x $y]
    if {$row eq "" || [in_keepout $x $y]} {
      error "cluster $prefix off the rows"
    }
    set origin [$row getBBox]
    set site_x [expr {[$origin xMin] + ($x - [$origin xMin]) / $site * $site}]
    set members {}
    foreach {kind name count} $spare_cells {
      for {set index 0} {$index < $count} {incr index} {
        set spare ${prefix}_${kind}_$index
        set tie [odb::dbInst_create $block $tie_master ${spare}_tielo]
        set low [odb::dbNet_create $block ${spare}_low]
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $low
          }
        }
        set inst [odb::dbInst_create $block [dict get $masters $kind] $spare]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend members $tie $inst
      }
    }
    foreach inst $members {
      $inst setOrient [$row getOrient]
      $inst setLocation $site_x [$origin yMin]
      $inst setPlacementStatus PLACED
    }
    incr clusters
    incr cells [llength $members]
  }
}
puts [format "Spares: %d clusters, %d cells on a %.1f um grid, %d grid points skipped in keep-outs or off the rows" \
  $clusters $cells $spare_pitch $skipped]

write_db $build_dir/spares.odb
write_def $build_dir/spares.def
