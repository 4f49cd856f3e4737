# Cell audit

set slvt_limit 28.0

# Take the approved list and the netlists and databases from the environment
foreach name {AUDIT_LIST AUDIT_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "audit: FAIL: $name is not set"
        exit 1
    }
}

# Read the approved list
set channel [open $::env(AUDIT_LIST)]
set approved {}
foreach cell [split [read $channel] "\n"] {
    if {$cell ne ""} { dict set approved $cell 1 }
}
close $channel
if {![dict size $approved]} {
    puts "audit: FAIL: $::env(AUDIT_LIST) is empty"
    exit 1
}

# Instances of a Verilog netlist: {instance master}. Modules defined in the file
# are hierarchy, not cells.
proc netlist_instances {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all {\(\*.*?\*\)} $text "" text
    regsub -all -line {//.*$} $text "" text
    set modules [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;#]} $text]
    set defined {}
    foreach {match module} $modules { lappend defined $module }
    set keywords {module endmodule input output inout wire reg assign always initial supply0 supply1 parameter localparam}
    set instances {}
    foreach {match master name} [regexp -all -inline -line {^\s*([A-Za-z_\\][^\s(]*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(} $text] {
        if {$master in $keywords || $master in $defined} continue
        lappend instances $name $master
    }
    return $instances
}

# Instances of a database
proc database_instances {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set instances {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        lappend instances [$inst getName] [[$inst getMaster] getName]
    }
    odb::dbDatabase_destroy $db
    return $instances
}

set failures 0
foreach path $::env(AUDIT_FILES) {
    if {![file readable $path]} {
        puts "audit: FAIL: $path can't be read"
        incr failures
        continue
    }
    if {[string match *.odb $path]} {
        set instances [database_instances $path]
    } else {
        set instances [netlist_instances $path]
    }
    if {![llength $instances]} {
        puts "audit: FAIL: $path has no instances"
        incr failures
        continue
    }

    set off {}
    set logic 0
    set slvt 0
    foreach {name master} $instances {
        if {![dict exists $approved $master]} { dict lappend off $master $name }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![string match *_ASAP7_75t_* $master]} continue
        incr logic
        if {[string match *_SL $master]} { incr slvt }
    }
    set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
    puts [format "audit: %s: %d instances, %d logic cells, SLVT %.1f%%" [file tail $path] [expr {[llength $instances] / 2}] $logic $share]
    dict for {master names} $off {
        puts [format "audit: FAIL: %s: %d instances of %s, off the approved list (%s)" \
            [file tail $path] [llength $names] $master [join [lrange $names 0 2] ", "]]
        incr failures
    }
    if {$share > $slvt_limit} {
        puts [format "audit: FAIL: %s: SLVT share %.1f%% is over %.0f%%" [file tail $path] $share $slvt_limit]
        incr failures
    }
}

if {$failures} {
    puts "audit: $failures failures"
    exit 1
}
puts "audit: every instance is on the approved list"
