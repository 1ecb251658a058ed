# ==============================================================================
# fence.tcl : Placement fence for a group of instances
# ==============================================================================

proc fence {name box patterns} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    # Region edges on site and row boundaries, inward, or the placement check
    # finds cells astride them.
    lassign $box x0 y0 x1 y1
    set core [$block getCoreArea]
    set site_x [expr {[$core xMin] / double($dbu)}]
    set row_y  [expr {[$core yMin] / double($dbu)}]
    set x0 [expr {$site_x + ceil(($x0 - $site_x) / 0.48 - 1e-6) * 0.48}]
    set x1 [expr {$site_x + floor(($x1 - $site_x) / 0.48 + 1e-6) * 0.48}]
    set y0 [expr {$row_y + ceil(($y0 - $row_y) / 3.78 - 1e-6) * 3.78}]
    set y1 [expr {$row_y + floor(($y1 - $row_y) / 3.78 + 1e-6) * 3.78}]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "fence $name: no instance matches $patterns"
    }
    puts "fence $name: $members instances"
}
