# ==============================================================================
# rows.tcl : Rows cut around macros
# ==============================================================================

# Cutting the rows keeps cells out of each macro's halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Channel rows
# At the top the 40 um channels beside each partition get rows back from
# RXBF_CHANNEL_HALO out to the halo, because the clock tree puts buffers at
# the partitions' edges and they cannot be legalized without rows nearby.
# Placement blockages would serve too, but the global placer counts their
# area into every fence region.
if {[info exists ::env(RXBF_CHANNEL_HALO)]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set first [lindex [$block getRows] 0]
    set site  [$first getSite]
    set site_width  [$site getWidth]
    set site_height [$site getHeight]
    set inner [expr {round($::env(RXBF_CHANNEL_HALO) * $dbu)}]
    set outer [expr {round($halo_x * $dbu)}]

    # Row orientation alternates from the bottom of the core.
    set orients [dict create]
    foreach row [$block getRows] {
        set index [expr {([lindex [$row getOrigin] 1] - [$core yMin]) / $site_height}]
        dict set orients [expr {$index % 2}] [$row getOrient]
    }

    # The cut rows end and start on the site grid outside the halo, and the
    # channel rows start and end on it inside the halo, so one site could be
    # left between them with no row: no filler reaches it, and in run T27
    # cells facing each other across it broke the implant spacing pSD.b at
    # three places. Each channel row is therefore stretched to meet a cut
    # row within one site of it.
    set cut_ends   [dict create]
    set cut_starts [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend cut_ends   [$box yMin] [$box xMax]
        dict lappend cut_starts [$box yMin] [$box xMin]
    }
    set stretched 0

    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} continue
        set box [$inst getBBox]
        foreach {x0 x1} [list [expr {[$box xMin] - $outer}] [expr {[$box xMin] - $inner}] \
                              [expr {[$box xMax] + $inner}] [expr {[$box xMax] + $outer}]] {
            set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_width)) * $site_width}]
            set sites [expr {($x1 - $x0) / $site_width}]
            set first_row [expr {int(ceil(double([$box yMin] - [$core yMin]) / $site_height))}]
            set last_row  [expr {int(floor(double([$box yMax] - [$core yMin]) / $site_height)) - 1}]
            for {set index $first_row} {$index <= $last_row} {incr index} {
                set y [expr {[$core yMin] + $index * $site_height}]
                set start $x0
                set width $sites
                if {[dict exists $cut_ends $y]} {
                    foreach end [dict get $cut_ends $y] {
                        if {$end < $start && $end >= $start - $site_width} {
                            set width [expr {$width + ($start - $end) / $site_width}]
                            set start $end
                            incr stretched
                        }
                    }
                }
                if {[dict exists $cut_starts $y]} {
                    set stop [expr {$start + $width * $site_width}]
                    foreach begin [dict get $cut_starts $y] {
                        if {$begin > $stop && $begin <= $stop + $site_width} {
                            set width [expr {$width + ($begin - $stop) / $site_width}]
                            incr stretched
                        }
                    }
                }
                odb::dbRow_create $block "channel_row_$count" $site $start $y \
                    [dict get $orients [expr {$index % 2}]] HORIZONTAL $width $site_width
                incr count
            }
        }
    }
    puts "rows: $count channel rows beside the partitions, $stretched ends stretched to a cut row"
}
