# Regions for the spine stages, from the register names of spine_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# slice row and bands
set west_slice [$block findInst u_slice0]
set slice_box [$west_slice getBBox]
set slice_width [expr {double([$slice_box xMax] - [$slice_box xMin]) / $dbu}]
set slice_x0 [expr {double([$slice_box xMin]) / $dbu}]
set slice_pitch [expr {$slice_width + $channel}]
set bands [dict create \
  north [list [expr {double([$slice_box yMax]) / $dbu + $halo}] [expr {double([$core yMax]) / $dbu}]] \
  south [list [expr {double([$core yMin]) / $dbu}] [expr {double([$slice_box yMin]) / $dbu - $halo}]]]

# spot centres: channels 1|2 and 5|6, the middle, and halfway between
set middle [expr {double([$die xMax] + [$die xMin]) / 2 / $dbu}]
set quarter_west [expr {$slice_x0 + 2 * $slice_pitch - $channel / 2}]
set quarter_east [expr {$slice_x0 + 6 * $slice_pitch - $channel / 2}]
set centres [dict create \
  q0 $quarter_west q1 $quarter_east m $middle \
  h0 [expr {($quarter_west + $middle) / 2}] h1 [expr {($quarter_east + $middle) / 2}]]

proc spine_spot {name} {
  global spine_rules
  foreach rule $spine_rules {
    lassign $rule pattern band spot divisor
    if {![regexp $pattern $name -> group index]} {
      continue
    }
    switch $spot {
      q -
      h {
        return [list $band $spot[expr {$index / $divisor}]]
      }
      s {
        set index [expr {$index / $divisor}]
        if {$index < 2} {
          return [list $band q0]
        } elseif {$index > 5} {
          return [list $band q1]
        }
        return [list $band m]
      }
      default {
        return [list $band m]
      }
    }
  }
  return {}
}

# members and their area
set members [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set key [spine_spot [string map {\\ {}} [$inst getName]]]
  if {$key eq {}} {
    continue
  }
  dict lappend members $key $inst
  dict incr areas $key [expr {[$master getWidth] * [$master getHeight]}]
}

# One region a spot and band, as tall as the band and wide enough to hold its
# registers at spine_fill, so that the logic between them finds room too.
dict for {key insts} $members {
  lassign $key band spot
  lassign [dict get $bands $band] y0 y1
  set area [expr {double([dict get $areas $key]) / $dbu / $dbu}]
  set width [expr {max($spine_min_width, $area / ($y1 - $y0) / $spine_fill)}]
  set x0 [expr {[dict get $centres $spot] - $width / 2}]
  set x1 [expr {$x0 + $width}]

  set name "spine_${band}_$spot"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.0f um2, x %.1f to %.1f, y %.1f to %.1f" \
    $name [llength $insts] $area $x0 $x1 $y0 $y1]
}
