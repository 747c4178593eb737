# one fault for each group of checks, on an otherwise good database
set block [ord::get_db_block]

# macro turned
set bank [lindex [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] 0]
set turned [$block findInst $bank]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus LOCKED

# pin moved off its edge
set pin [lindex [[$block findBTerm {done0_valid}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 50000 40000 50024 40240

# supply pin left open
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set supply [$inst findITerm VDD]
    if {$supply ne "NULL"} {
        $supply disconnect
        break
    }
}

# chain broken
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# cell in a macro halo
set box [[$block findInst $bank] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
        break
    }
}

# fence drawn tight around one flop
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set fence [odb::dbRegion_create $block fence_fault]
        $fence setRegionType INCLUSIVE
        odb::dbBox_create $fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        break
    }
}
