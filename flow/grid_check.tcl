# supply shorts
# VDD and VSS shapes above Metal1 are compared layer by layer, TopVia2 arrays by their
# outline, because check_power_grid reports open straps but not a short.
set grid_block [ord::get_db_block]
set grid_shapes {}
foreach net_name {VDD VSS} {
  foreach wire [[$grid_block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      set layers {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] == "TopMetal2"} {
          set layers {TopMetal1 TopMetal2}
        }
      } elseif {[[$box getTechLayer] getName] != "Metal1"} {
        set layers [[$box getTechLayer] getName]
      }
      foreach layer $layers {
        lappend grid_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer $net_name]
      }
    }
  }
}

# sweep in x
set grid_shorts 0
set open {}
foreach shape [lsort -integer -index 0 $grid_shapes] {
  lassign $shape x0 y0 x1 y1 layer net_name
  set still {}
  foreach other $open {
    lassign $other ox0 oy0 ox1 oy1 olayer onet
    if {$ox1 <= $x0} {
      continue
    }
    lappend still $other
    if {$olayer == $layer && $onet != $net_name && $y0 < $oy1 && $oy0 < $y1} {
      incr grid_shorts
      if {$grid_shorts <= 10} {
        puts "grid short on $layer at [um $x0] [um [expr {max($y0, $oy0)}]] um"
      }
    }
  }
  set open [lappend still $shape]
}
if {$grid_shorts > 0} {
  utl::error FLW 12 "$grid_shorts VDD to VSS overlaps in the power grid"
}
puts "grid shorts 0 in [llength $grid_shapes] shapes"
