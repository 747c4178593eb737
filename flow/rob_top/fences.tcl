# Each slice's steering registers, reset stage and root clock gate, and the cells that drive its input
# pins, are fenced in the rows in front of its pin edge, across the pins that they drive.
set members_of {
    {u_issue_steer.gen_slice\[%d\].steer_*}
    {u_issue_steer.gen_slice\[%d\].u_steer_gate.*}
    {u_done_steer.gen_slice\[%d\].*}
    {u_clock_ctrl.gen_slice\[%d\].*}
}

proc cut_row {y low high} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y || [$box xMax] <= $low || [$box xMin] >= $high} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set left [expr {[$box xMin] + (($low - [$box xMin]) / $step) * $step}]
        set right [expr {[$box xMin] + (($high - [$box xMin] + $step - 1) / $step) * $step}]
        odb::dbRow_destroy $row
        if {$left > [$box xMin]} {
            odb::dbRow_create $::block ${name}_west $site [$box xMin] $y $orient HORIZONTAL \
                [expr {($left - [$box xMin]) / $step}] $step
        }
        if {$right < [$box xMax]} {
            odb::dbRow_create $::block ${name}_east $site $right $y $orient HORIZONTAL \
                [expr {([$box xMax] - $right) / $step}] $step
        }
    }
}

foreach name $slices {
    set inst [$block findInst $name]
    regexp {(\d+)$} $name -> number
    set members {}
    foreach pattern $members_of {
        set pattern [format $pattern $number]
        foreach candidate [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$candidate getName]]]} {
                dict set members [$candidate getName] $candidate
            }
        }
    }
    if {![dict size $members]} { error "no steering or clock cells found for $name" }

    # the drivers of the slice's inputs, and the span of the pins they drive
    set low {}
    set high {}
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        foreach driver [[$pin getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            dict set members [[$driver getInst] getName] [$driver getInst]
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set low [expr {$low eq "" ? $x : min($low, $x)}]
            set high [expr {$high eq "" ? $x : max($high, $x)}]
        }
    }

    set area 0
    dict for {member cell} $members {
        set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight]}]
    }
    set x_low [expr {max($low - round($fence_margin * $dbu), [[$inst getBBox] xMin])}]
    set x_high [expr {min($high + round($fence_margin * $dbu), [[$inst getBBox] xMax])}]
    set row [expr {round($row_height * $dbu)}]
    set rows [expr {int(ceil($area / $fence_utilization / ($x_high - $x_low) / $row))}]
    set halo [expr {round($macro_halo * $dbu)}]
    if {$number < $slice_columns} {
        set y_high [expr {[[$inst getBBox] yMin] - $halo}]
        set y_low [expr {$y_high - $rows * $row}]
    } else {
        set y_low [expr {[[$inst getBBox] yMax] + $halo}]
        set y_high [expr {$y_low + $rows * $row}]
    }

    # Detailed placement's check takes the top row of a region for outside it, so the box reaches one row
    # higher and that row is cut under the fence. A placement blockage there upsets global placement.
    set region [odb::dbRegion_create $block fence_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low $y_low $x_high [expr {$y_high + $row}]
    cut_row $y_high $x_low $x_high
    set group [odb::dbGroup_create $region fence_$name]
    dict for {member cell} $members { $group addInst $cell }
    puts [format "fence %s: %d cells, %.1f um2, %d rows from x %.3f to %.3f" $name [dict size $members] \
        [expr {$area / double($dbu * $dbu)}] $rows [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}]]
}
