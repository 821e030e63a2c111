# Spare-cell clusters: kind, cell and count in each cluster, and the reach that the level's
# clusters must keep. The insertion script and the floorplan check both read this.
set ::spare_kinds {
  BUF   BUFx2_ASAP7_75t_R   2
  INV   INVx2_ASAP7_75t_R   2
  NAND2 NAND2x1_ASAP7_75t_R 2
  NOR2  NOR2x1_ASAP7_75t_R  2
  AND2  AND2x2_ASAP7_75t_R  2
  OR2   OR2x2_ASAP7_75t_R   2
  AO21  AO21x1_ASAP7_75t_R  1
  OA21  OA21x2_ASAP7_75t_R  1
  XOR2  XOR2x2_ASAP7_75t_R  1
  OR4   OR4x1_ASAP7_75t_R   1
  FF    SDFHx1_ASAP7_75t_R  2
}
set ::spare_tie_cell TIELOx1_ASAP7_75t_R

# clusters per level: grid columns and rows over the region, the places beside other
# objects, the region (core, or the band and north strip above the lanes) and the reach in um
set ::spare_levels {
  tie_lane { columns 4 rows 9 extras {} region core reach 15.0 }
  tie_top { columns 14 rows 2 extras {lane_pins register_port lane_south} region north reach 30.0 }
}

# the region as x0 y0 x1 y1 in database units
proc spare_region { block level } {
  global spare_levels
  set core [$block getCoreArea]
  set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  if { [dict get $spare_levels $level region] eq "north" } {
    set lane_top [$core yMin]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "tie_lane" } {
        set lane_top [expr { max($lane_top, [[$inst getBBox] yMax]) }]
      }
    }
    lset region 1 $lane_top
  }
  return $region
}

# the areas that the clusters must reach, as boxes in database units: the grid's region, and
# at the top the south strip under the lanes too
proc spare_reach_regions { block level } {
  set regions [list [spare_region $block $level]]
  if { $level eq "tie_top" } {
    set core [$block getCoreArea]
    set lane_bottom [$core yMax]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "tie_lane" } {
        set lane_bottom [expr { min($lane_bottom, [[$inst getBBox] yMin]) }]
      }
    }
    lappend regions [list [$core xMin] [$core yMin] [$core xMax] $lane_bottom]
  }
  return $regions
}

# macros and hardened blocks, as boxes that no cluster centre may fall in
proc spare_obstacles { block margin } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    }
  }
  return $boxes
}
