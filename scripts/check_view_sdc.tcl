source flow/settings.tcl
source flow/$::env(DESIGN)/settings.tcl
source scripts/kit_liberty.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set sdc $::env(SDC)
set name [file tail $sdc]

proc fail {message} {
    puts "views: FAIL $::name: $message"
    exit 1
}

# kit, macros and partitions, and the netlist view
read_lef $tech_lef
foreach flavor $place_flavors { read_lef [cell_lef $flavor] }
foreach lef [macro_files lef] { read_lef $lef }
foreach lef $::env(PARTITION_LEFS) { read_lef $lef }
source $platform_dir/liberty_suppressions.tcl
read_kit_liberty $corner $::env(LIBERTY_DIR)
foreach lib [macro_files lib] { read_liberty $lib }
foreach lib $::env(PARTITION_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design

# the view alone, sourcing nothing
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\M.*$} $text line]} { fail "sources another file ([string trim $line])" }

utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} { fail "read_sdc stops: $message" }
set errors [regexp -all -inline -line {^(?:\[ERROR.*|Error.*)$} $log]
if {[llength $errors]} { fail "[llength $errors] errors: [join [lrange $errors 0 4] {; }]" }
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].* not found\.$} $log]
if {[llength $unmatched]} { fail "[llength $unmatched] names match nothing: [join [lrange $unmatched 0 4] {; }]" }
foreach helper {at_mean_arrival mean_clock_arrival} {
    if {[info commands $helper] ne ""} { fail "$helper is defined in the session" }
}

# endpoints and clocks
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set log [utl::redirectStringEnd]
puts -nonewline $log
set unconstrained 0
set unclocked 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $log -> unconstrained
regexp {There (?:is|are) (\d+) (?:register/latch pins?|pins?) with no clock} $log -> unclocked
if {$unconstrained > 0} { fail "$unconstrained unconstrained endpoints" }
if {$unclocked > 0} { fail "$unclocked register clock pins without a clock" }

set clocks [lmap clock [all_clocks] { get_name $clock }]
puts "views: $name reads clean on [file tail $::env(NETLIST)] at [string toupper $corner], clocks [join $clocks {, }],\
    no unconstrained endpoint, no register without a clock"
