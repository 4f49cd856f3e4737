# Netlist view check

# Report failures
set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "netlist: FAIL: $message"
}
proc stop {message} {
    puts "netlist: FAIL: $message"
    exit 1
}

# Check the inputs
foreach name {NETLIST_V NETLIST_DB NETLIST_APPROVED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
    if {![file readable $::env($name)]} { stop "$::env($name) can't be read" }
}

# Read the approved list
puts "netlist: reading the approved list $::env(NETLIST_APPROVED)"
set channel [open $::env(NETLIST_APPROVED)]
set approved {}
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {$line eq ""} continue
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $line]} { stop "$::env(NETLIST_APPROVED) line $number: can't parse '$line'" }
    dict set approved $line 1
}
close $channel
if {![dict size $approved]} { stop "$::env(NETLIST_APPROVED) is empty" }

# Read the netlist statements of one flat module
puts "netlist: reading $::env(NETLIST_V)"
set channel [open $::env(NETLIST_V)]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all -line {//.*$} $text "" text
regsub -all {\(\*.*?\*\)} $text " " text
set netlist {}
set modules {}
set line 1
foreach statement [split $text ";"] {
    regexp {^\s*} $statement lead
    set at [expr {$line + [regexp -all "\n" $lead]}]
    incr line [regexp -all "\n" $statement]
    set body [string trim $statement]
    # Strip endmodule, which has no ';' and so opens the next statement
    while {[regexp {^endmodule\s*(.*)$} $body -> rest]} {
        if {![llength $modules]} { stop "$::env(NETLIST_V) line $at: endmodule outside a module" }
        set open_module ""
        set body [string trim $rest]
    }
    if {$body eq ""} continue
    if {[regexp {^module\s+(\S+?)\s*\(} $body -> module]} {
        lappend modules $module
        set open_module $module
    } elseif {[regexp {^(input|output|inout|wire|supply0|supply1|tri)\s} $body]} {
        # declarations
    } elseif {[regexp {^assign\s+\S.*=} $body]} {
        # net aliases
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $body -> master name pins]} {
        if {![info exists open_module] || $open_module eq ""} { stop "$::env(NETLIST_V) line $at: an instance outside a module" }
        if {[dict exists $netlist $name]} { stop "$::env(NETLIST_V) line $at: instance $name twice" }
        dict set netlist [string trimleft $name \\] $master
    } else {
        stop "$::env(NETLIST_V) line $at: can't parse '[string range [regsub -all {\s+} $body " "] 0 70]'"
    }
}
if {[llength $modules] != 1} { stop "$::env(NETLIST_V) defines [llength $modules] modules ([join $modules {, }]); the check expects one flat module" }
if {![dict size $netlist]} { stop "$::env(NETLIST_V) has no instances" }

# Count the database instances by class
puts "netlist: reading $::env(NETLIST_DB)"
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $::env(NETLIST_DB)} message]} { stop "$::env(NETLIST_DB) can't be read: $message" }
set block [[$db getChip] getBlock]

# Leave out the cells that the final netlist omits (ORFS's
# find_physical_only_masters). Fillers and decaps are CORE_SPACER and taps
# CORE_WELLTAP, while tie cells and the SRAMs are in both views.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP* COVER* RING PAD_SPACER}
proc physical_only {master} {
    global physical_types
    foreach pattern $physical_types {
        if {[string match $pattern [$master getType]]} { return 1 }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { return 0 }
    }
    return 1
}
set logical {}
set classes {}
set total 0
foreach inst [$block getInsts] {
    incr total
    set master [$inst getMaster]
    if {[physical_only $master]} {
        dict incr classes "[$master getType] [regsub {_ASAP7.*$} [$master getName] {}]"
    } else {
        # Unescape brackets, as the netlist writes them plainly
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        if {[dict exists $logical $name]} { stop "two database instances read as $name" }
        dict set logical $name [$master getName]
        dict incr classes [expr {[$master isBlock] ? "BLOCK (SRAM)" : "[$master getType] (logic)"}]
    }
}
set physical [expr {$total - [dict size $logical]}]
puts [format "netlist: %s: %d instances, %d of them physical-only, %d others" \
    [file tail $::env(NETLIST_DB)] $total $physical [dict size $logical]]
foreach key [lsort [dict keys $classes]] {
    puts [format "netlist:   %-28s %7d" $key [dict get $classes $key]]
}
puts [format "netlist: %s: %d instances" [file tail $::env(NETLIST_V)] [dict size $netlist]]

# Compare instance by instance
set missing {}
set extra {}
set changed {}
dict for {name master} $logical {
    if {![dict exists $netlist $name]} {
        lappend missing $name
    } elseif {[dict get $netlist $name] ne $master} {
        lappend changed "$name ([dict get $netlist $name] in the netlist, $master in the database)"
    }
}
dict for {name master} $netlist {
    if {![dict exists $logical $name]} { lappend extra "$name ($master)" }
}
if {[dict size $netlist] != [dict size $logical]} {
    fail "[dict size $netlist] instances in the netlist, [dict size $logical] in the database without its $physical physical-only cells"
}
foreach {list text} [list $missing "in the database, missing from the netlist" $extra "in the netlist, not in the database" \
        $changed "with another master"] {
    if {[llength $list]} { fail "[llength $list] instances $text: [join [lrange $list 0 2] {, }]" }
}

# Check the masters against the approved list
set off {}
dict for {name master} $netlist {
    if {![dict exists $approved $master]} { dict lappend off $master $name }
}
dict for {master names} $off {
    fail "[llength $names] instances of $master, off the approved list ([join [lrange $names 0 2] {, }])"
}
set masters [llength [lsort -unique [dict values $netlist]]]
puts "netlist: $masters masters in the netlist, [dict size $off] of them off the approved list of [dict size $approved]"

if {$failures} {
    puts "netlist: FAIL: $failures failures"
    exit 1
}
puts "netlist: PASS: the netlist holds the database's [dict size $logical] instances that are not physical-only, all on the approved list"
