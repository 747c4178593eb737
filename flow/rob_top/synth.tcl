yosys -import
source flow/settings.tcl
source flow/$::env(DESIGN)/settings.tcl
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

# plain-text Liberty for dfflibmap and abc
file mkdir $build/lib
set libs {}
foreach file [kit_libs $synth_corner $synth_flavors] {
    set plain $build/lib/[regsub {\.gz$} [file tail $file] {}]
    if {[file extension $file] eq ".gz"} {
        exec gzip -dc $file > $plain
    } else {
        file copy -force $file $plain
    }
    lappend libs $plain
}
set seq_lib [lsearch -inline $libs *_SEQ_RVT_*]

set dont_use {}
foreach cell [concat [banned_cells] $avoid_cells $synth_avoid_cells] {
    lappend dont_use -dont_use $cell
}

# kit cells and macros as black boxes
foreach lib [concat $libs [macro_files lib]] {
    read_liberty -lib $lib
}

# design; a hardened partition stays a black box with the ports of its RTL
foreach file $::env(RTL_FILES) {
    if {[file rootname [file tail $file]] in $partitions} {
        read_verilog -lib -sv $file
    } else {
        read_verilog -defer -sv $file
    }
}
if {![info exists top_parameters]} { set top_parameters [list CONNS $::env(CONNS)] }
set chparam {}
foreach {name value} $top_parameters { lappend chparam -chparam $name $value }
hierarchy -check -top $design {*}$chparam

# The merges' select chains keep one stage per slice column. Flat mapping otherwise folds them into
# AO222 trees across columns, so that every slice's data bus runs the length of the spine.
foreach module $chain_modules {
    setattr -set keep 1 $module/w:chain*
}

# generic synthesis by module; the clock gates stand in the RTL, so none are inferred
synth -noabc
select -assert-none t:\$dlatch* t:\$_DLATCH*

# flops take the names of the registers they hold, under their instance path
splitnets
yosys rename -wire t:\$_*DFF*
flatten
opt -purge
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# logic at the slow corner, aimed at the clock period
set constr $build/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell [lindex $port_buffer 0]"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty {}
foreach lib $libs { lappend liberty -liberty $lib }
abc -D $clock_period -constr $constr {*}$liberty {*}$dont_use
opt_clean

# constants and feedthroughs
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
opt_clean -purge

# insbuf numbers the buffers that it puts on the chains' constant and pass-through stages in the order of
# the wires after splitnets and flatten, and that order changes with the process environment, so the
# netlist did too. The buffers take the numbering of the release 1.0 netlist from a list instead.
proc selected {args} {
    set file $::build/selection.txt
    tee -q -o $file select -list {*}$args
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}
set handle [open flow/rob_top/chain_buffer_order.txt]
set release_order [lsearch -all -inline -not -glob [split [string trim [read $handle]] \n] #*]
close $handle

set buffers [lsort [selected w:*.chain* {%ci1:+[Y]} {n:$auto$insbuf*} %i]]
set driver {}
foreach buffer $buffers {
    set net [lindex [selected $buffer {%co1:+[Y]} w:* %i] 0]
    dict set driver [string range $net [string length $design/] end] [string range $buffer [string length $design/] end]
}
set order {}
foreach net $release_order {
    if {[dict exists $driver $net]} { lappend order $net }
}
set unlisted {}
foreach net [dict keys $driver] {
    if {$net ni $order} { lappend unlisted $net }
}
if {[llength $unlisted]} {
    error "chain buffers on nets that flow/rob_top/chain_buffer_order.txt does not list: $unlisted"
}
yosys cd $design
set names [lmap buffer $buffers { string range $buffer [string length $design/] end }]
dict for {net cell} $driver { yosys rename $cell chain_buffer_[lsearch -exact $order $net] }
foreach net $order name $names { yosys rename chain_buffer_[lsearch -exact $order $net] $name }
yosys cd ..
puts "synth: [llength $order] chain buffers numbered as in release 1.0"
select -assert-none t:\$*
check

tee -o $build/1_synth.stat stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $::env(OUT)
