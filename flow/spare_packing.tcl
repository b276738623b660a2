# SPARE PACKING
# Sourced after the clock tree is built and repaired, before its detailed placement. Each spare cluster's ten spares
# go onto free sites of the row at the cluster's place and the rows next to it, each at the site nearest the place
# that is still free, the kinds with one cell in a cluster first. Fixed cells (taps) and spares already packed are
# stepped over, and the spares are FIRM, so the detailed placement that follows moves the logic around them. Their
# tie cells stay where they are.
#
# The spares stage stacks a cluster's cells at its place and lets the legalizer spread them, which left the
# farthest row site up to 11.7 um from a spare of some kind. Packed like this before the tree, the spares moved
# the tree builder's leaves from about 600 to about 900 buffers (run record r25-tree), so they are packed once the
# tree stands.
source $build_dir/spare_places.tcl
set block [ord::get_db_block]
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

set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# The first x at or beyond x (or at or before, going left) where a cell of the width fits on the row clear of
# fixed cells and of the cells already packed there
proc free_x {row x width direction} {
  set box [$row getBBox]
  set spans [expr {[dict exists $::fixed_spans [$box yMin]] ? [dict get $::fixed_spans [$box yMin]] : {}}]
  while {1} {
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      return ""
    }
    set moved 0
    foreach span $spans {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {$direction > 0 ? $x1 : $x0 - $width}]
        set moved 1
      }
    }
    if {!$moved} {
      return $x
    }
  }
}

proc place_cluster {cells x y} {
  set height [[lindex [$::block getRows] 0] getBBox]
  set height [expr {[$height yMax] - [$height yMin]}]
  set rows {}
  foreach step {0 1 -1 2 -2 3 -3} {
    set row [row_at $x [expr {$y + $step * $height}]]
    if {$row ne "" && $row ni $rows} {
      lappend rows $row
    }
  }
  set index 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
      foreach direction {1 -1} {
        set candidate [expr {$direction > 0 ? $start : $start - $width}]
        set candidate [free_x $row $candidate $width $direction]
        if {$candidate eq "" || [in_keepout [expr {$candidate + $width / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
          continue
        }
        set cost [expr {abs($candidate + $width / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $candidate]
        }
      }
    }
    if {$best eq ""} {
      error "no free site near ($x, $y) for [$inst getName]"
    }
    lassign $best cost row candidate
    set box [$row getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation $candidate [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend ::fixed_spans [$box yMin] [list $candidate [expr {$candidate + $width}]]
    incr index
  }
}

# The kinds with one cell in a cluster are packed first, nearest the place
set packing_order {}
foreach single {1 0} {
  foreach {kind name count} $spare_cells {
    if {($count == 1) == $single} {
      lappend packing_order $kind $name $count
    }
  }
}

# Every spare cell and tie cell moves from here until the detailed placement after the packing
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

set packed 0
dict for {prefix place} $spare_places {
  lassign $place place_x place_y
  set cells {}
  foreach {kind name count} $packing_order {
    for {set index 0} {$index < $count} {incr index} {
      set inst [$block findInst ${prefix}_${kind}_$index]
      if {$inst eq "NULL"} {
        error "spare ${prefix}_${kind}_$index is missing"
      }
      lappend cells $inst
    }
  }
  place_cluster $cells [expr {round($place_x * $dbu)}] [expr {round($place_y * $dbu)}]
  incr packed [llength $cells]
}
puts "Spares packed: $packed cells in [dict size $spare_places] clusters"
