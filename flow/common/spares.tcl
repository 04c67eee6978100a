# Spare cell groups

# Give the spare grid's lattice: cells across and up, and their pitch in um
proc spare_lattice {} {
    global spare_pitch block dbu
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set width [expr {[$core dx] / double($dbu)}]
    set height [expr {[$core dy] / double($dbu)}]
    set columns [expr {max(1, round($width / $spare_pitch))}]
    set rows [expr {max(1, round($height / $spare_pitch))}]
    return [list $x0 $y0 $columns $rows [expr {$width / $columns}] [expr {$height / $rows}]]
}

# Count the cells of the dense units around each inner lattice point of a trial placement
proc spare_write_density {path} {
    global spare_dense_units block dbu
    lassign [spare_lattice] x0 y0 columns rows pitch_x pitch_y
    set counts [dict create]
    set matched 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
        set name [$inst getName]
        set hit 0
        foreach pattern $spare_dense_units {
            if {[string match $pattern $name]} { set hit 1; break }
        }
        if {!$hit} continue
        incr matched
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set i [expr {int(round(($x - $x0) / $pitch_x))}]
        set j [expr {int(round(($y - $y0) / $pitch_y))}]
        if {$i < 1 || $i >= $columns || $j < 1 || $j >= $rows} continue
        dict incr counts "$i $j"
    }
    set file [open $path w]
    puts $file "# Cells of the dense units around each inner point of the spare lattice, from a trial placement"
    puts $file "# lattice $columns x $rows, pitch [format %.3f $pitch_x] x [format %.3f $pitch_y] um, $matched unit cells"
    dict for {point count} $counts { puts $file "$point $count" }
    close $file
    puts "spares: $matched cells of the dense units counted over [dict size $counts] lattice points"
}

# Read the density counts back, most crowded first
proc spare_read_density {path} {
    set points {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\d+) (\d+) (\d+)$} $line -> i j count]} {
            puts "spares: unparsed line in $path: $line"
            exit 1
        }
        lappend points [list $i $j $count]
    }
    close $file
    return [lsort -integer -decreasing -index 2 [lsort -integer -index 1 [lsort -integer -index 0 $points]]]
}

# Give the boxes that spares keep out of: the macros with their halos, the
# blockages, narrow fences, and every gap under the channel width between two
# macros or between a macro and the core edge
proc spare_keepouts {} {
    global spare_halo spare_channel spare_region_gap block dbu
    set core [$block getCoreArea]
    set edges [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set halo [expr {round($spare_halo * $dbu)}]
    set channel [expr {round($spare_channel * $dbu)}]
    set macros {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend macros $outline
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Keep out of fences no wider than a channel, and of the gap around them
    # that is left free for the wires into a partition's pins
    set gap [expr {round($spare_region_gap * $dbu)}]
    set fences 0
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {min([$box dx], [$box dy]) > $channel} continue
            lappend boxes [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
            incr fences
        }
    }
    set channels 0
    foreach a $macros {
        lassign $a ax0 ay0 ax1 ay1
        lassign $edges cx0 cy0 cx1 cy1
        if {$ax0 - $cx0 > 0 && $ax0 - $cx0 <= $channel} { lappend boxes [list $cx0 $ay0 $ax0 $ay1]; incr channels }
        if {$cx1 - $ax1 > 0 && $cx1 - $ax1 <= $channel} { lappend boxes [list $ax1 $ay0 $cx1 $ay1]; incr channels }
        if {$ay0 - $cy0 > 0 && $ay0 - $cy0 <= $channel} { lappend boxes [list $ax0 $cy0 $ax1 $ay0]; incr channels }
        if {$cy1 - $ay1 > 0 && $cy1 - $ay1 <= $channel} { lappend boxes [list $ax0 $ay1 $ax1 $cy1]; incr channels }
        foreach b $macros {
            lassign $b bx0 by0 bx1 by1
            set low_y [expr {max($ay0, $by0)}]
            set high_y [expr {min($ay1, $by1)}]
            if {$bx0 >= $ax1 && $bx0 - $ax1 <= $channel && $high_y > $low_y} {
                lappend boxes [list $ax1 $low_y $bx0 $high_y]; incr channels
            }
            set low_x [expr {max($ax0, $bx0)}]
            set high_x [expr {min($ax1, $bx1)}]
            if {$by0 >= $ay1 && $by0 - $ay1 <= $channel && $high_x > $low_x} {
                lappend boxes [list $low_x $ay1 $high_x $by0]; incr channels
            }
        }
    }
    puts "spares: [llength $macros] macros, [llength [$block getBlockages]] blockages, $fences narrow fences and $channels channels kept free"
    return $boxes
}

# Find the free stretches of each row, with taps, macros and keep-outs taken out
proc spare_free_rows {keepouts} {
    global block
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set cuts [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$ky0 < $y1 && $ky1 > $y0} { lappend cuts [list $kx0 $kx1] }
        }
        set free {}
        set start [$box xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cx0 cx1
            if {$cx1 <= $start} continue
            if {$cx0 > $start} { lappend free [list $start [expr {min($cx0, [$box xMax])}]] }
            set start [expr {max($start, $cx1)}]
        }
        if {$start < [$box xMax]} { lappend free [list $start [$box xMax]] }
        lappend rows [list $y0 $y1 [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth] $free]
    }
    return $rows
}

# Find the nearest place for a group of the given width near a point, within
# half a lattice pitch, and take it out of its row
proc spare_find_place {rows_name x y width reach_x reach_y} {
    upvar $rows_name rows
    set best {}
    set best_cost {}
    set index 0
    foreach row $rows {
        lassign $row y0 y1 orient origin site free
        set dy [expr {abs(($y0 + $y1) / 2.0 - $y)}]
        if {$dy > $reach_y} { incr index; continue }
        set stretch 0
        foreach span $free {
            lassign $span a b
            set left [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
            set right [expr {$origin + int(floor(double($b - $width - $origin) / $site)) * $site}]
            if {$right >= $left} {
                set want [expr {round($x - $width / 2.0)}]
                set at [expr {$origin + int(round(double($want - $origin) / $site)) * $site}]
                set at [expr {min(max($at, $left), $right)}]
                set dx [expr {abs($at + $width / 2.0 - $x)}]
                set cost [expr {$dx + $dy}]
                if {$dx <= $reach_x && ($best_cost eq "" || $cost < $best_cost)} {
                    set best [list $index $stretch $at $y0 $orient]
                    set best_cost $cost
                }
            }
            incr stretch
        }
        incr index
    }
    if {$best eq ""} { return {} }
    lassign $best index stretch at y0 orient
    set row [lindex $rows $index]
    set free [lindex $row 5]
    lassign [lindex $free $stretch] a b
    set pieces {}
    if {$at > $a} { lappend pieces [list $a $at] }
    if {$at + $width < $b} { lappend pieces [list [expr {$at + $width}] $b] }
    lset rows $index 5 [lreplace $free $stretch $stretch {*}$pieces]
    return [list $at $y0 $orient]
}

# Place one group at a found place, tie every input low and fix it
proc spare_build_group {group kind place masters list_file} {
    global spare_prefix spare_tie_low spare_tie_high block dbu
    lassign $place x y orient
    set db [ord::get_db]
    set tag [format "%sg%03d" $spare_prefix $group]
    set net [odb::dbNet_create $block ${tag}_low]
    set names {}
    set index 0
    set at $x
    foreach name [concat $masters [list $spare_tie_low $spare_tie_high]] {
        set master [$db findMaster $name]
        if {$name eq $spare_tie_low} {
            set instance ${tag}_tielo
        } elseif {$name eq $spare_tie_high} {
            set instance ${tag}_tiehi
        } else {
            set instance [format "%s_u%02d" $tag $index]
            incr index
        }
        set inst [odb::dbInst_create $block $master $instance]
        $inst setOrient $orient
        $inst setLocation $at $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT" || ($name eq $spare_tie_low && [$mterm getName] eq "L")} {
                $iterm connect $net
            }
        }
        lappend names $instance
        lappend cells [list $instance $name $at]
        set at [expr {$at + [$master getWidth]}]
    }
    set width [expr {$at - $x}]
    set def_orient [dict get {R0 N MX FS MY FN R180 S} $orient]
    puts $list_file [format "group %d %s %.3f %.3f %.3f" $group $kind [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$width / double($dbu)}]]
    foreach cell $cells {
        lassign $cell instance name cell_x
        puts $list_file [format "cell %d %s %s %.3f %.3f %s" $group $instance $name [expr {$cell_x / double($dbu)}] \
            [expr {$y / double($dbu)}] $def_orient]
    }
    set_dont_touch [concat $names [list ${tag}_low]]
    return [llength $names]
}

# Place the groups: the lattice's cell centres first, then the inner points
# with the most cells of the dense units, in turns, until the planned count
proc spare_place_groups {density_path list_path} {
    global spare_cells spare_groups block dbu
    set masters {}
    foreach {name count} $spare_cells {
        if {[[ord::get_db] findMaster $name] eq "NULL"} {
            puts "spares: no cell $name in the libraries"
            exit 1
        }
        lappend masters {*}[lrepeat $count $name]
    }
    set width 0
    foreach name [concat $masters [list $::spare_tie_low $::spare_tie_high]] {
        incr width [[[ord::get_db] findMaster $name] getWidth]
    }
    lassign [spare_lattice] x0 y0 columns rows pitch_x pitch_y
    set free [spare_free_rows [spare_keepouts]]
    set reach_x [expr {$pitch_x / 2.0 * $dbu}]
    set reach_y [expr {$pitch_y / 2.0 * $dbu}]
    set list_file [open $list_path w]
    puts $list_file "# Spare cells of [$block getName], written by the spare stage"
    puts $list_file "# lattice $columns x $rows, pitch [format %.3f $pitch_x] x [format %.3f $pitch_y] um, group width [format %.3f [expr {$width / double($dbu)}]] um"
    set group 0
    set cells 0
    set skipped 0
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {($x0 + ($i + 0.5) * $pitch_x) * $dbu}]
            set y [expr {($y0 + ($j + 0.5) * $pitch_y) * $dbu}]
            set place [spare_find_place free $x $y $width $reach_x $reach_y]
            if {$place eq ""} { incr skipped; continue }
            incr cells [spare_build_group $group base $place $masters $list_file]
            incr group
        }
    }
    set base $group
    set points [spare_read_density $density_path]
    set added 1
    while {$group < $spare_groups && $added} {
        set added 0
        foreach point $points {
            if {$group >= $spare_groups} break
            lassign $point i j count
            set x [expr {($x0 + $i * $pitch_x) * $dbu}]
            set y [expr {($y0 + $j * $pitch_y) * $dbu}]
            set place [spare_find_place free $x $y $width $reach_x $reach_y]
            if {$place eq ""} continue
            incr cells [spare_build_group $group dense $place $masters $list_file]
            incr group
            incr added
        }
    }
    close $list_file
    puts "spares: $base groups on the lattice ($skipped points without room), [expr {$group - $base}] in the dense units, $cells cells"
    check_report "spare groups as planned" [expr {$group != $spare_groups}] "$group of $spare_groups groups placed"
}
