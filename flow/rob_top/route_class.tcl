source flow/openroad.tcl
read_db $::env(SOURCE_ODB)

set class $::env(SLICE_CLASS)
foreach master $partitions {
    set found NULL
    foreach lib [[ord::get_db] getLibs] {
        set cell [$lib findMaster $master]
        if {$cell ne "NULL"} { set found $cell }
    }
    if {$found eq "NULL"} { error "no master $master" }
    $found setType $class
    puts "route_class: $master is [$found getType]"
}
write_db $::env(OUT_ODB)
