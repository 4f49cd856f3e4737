#!/usr/bin/env tclsh
# Approved cell list

proc usage {} {
    puts stderr "usage: tclsh scripts/cell_list.tcl PLATFORM_DIR OUT_DIR MACRO..."
    exit 2
}

proc fail {message} {
    puts stderr "cell_list: FAIL: $message"
    exit 1
}

if {[llength $argv] < 2} usage
lassign $argv platform out
set macros [lrange $argv 2 end]

set flavors {R RVT L LVT SL SLVT}
set corners {SS TT FF}
set groups {AO INVBUF OA SEQ SIMPLE}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

# Parse one Liberty file into {cell {sequential 0|1 outputs {pin function ...} inputs {pin ...}}}
proc parse_liberty {path} {
    set cells {}
    set depth 0
    set cell ""
    set pin ""
    foreach line [split [read_text $path] "\n"] {
        set line [string trim $line]
        if {$depth == 1 && [regexp {^cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            dict set cells $cell [dict create sequential 0 outputs {} inputs {}]
        } elseif {$cell ne "" && $depth == 2 && [regexp {^pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {$cell ne "" && $depth == 2 && [regexp {^(ff|latch|statetable)\s*\(|^clock_gating_integrated_cell\s*:} $line]} {
            dict set cells $cell sequential 1
        } elseif {$pin ne "" && $depth == 3 && [regexp {^direction\s*:\s*"?(\w+)"?} $line -> direction]} {
            if {$direction eq "input"} { dict with cells $cell { lappend inputs $pin } }
        } elseif {$pin ne "" && $depth == 3 && [regexp {^function\s*:\s*"([^"]*)"} $line -> function]} {
            dict with cells $cell { lappend outputs $pin $function }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth < 3} { set pin "" }
        if {$depth < 2} { set cell "" }
    }
    return $cells
}

# Evaluate a Liberty function for one assignment of its inputs
proc evaluate {function inputs values} {
    set expression [string map {* && + ||} $function]
    set map {}
    foreach input $inputs value $values { lappend map $input $value }
    set expression [regsub -all {\m([A-Za-z_]\w*)\M} $expression {[dict get $map \1]}]
    return [expr [subst $expression]]
}

# Minimal input sets that force the output low when they are high (the AND
# terms of an AND-OR-invert cell) or high when they are low (the OR terms of
# an OR-AND-invert cell), as bit masks over the inputs
proc forcing_sets {function inputs family} {
    set count [llength $inputs]
    set forcing {}
    for {set mask 1} {$mask < (1 << $count)} {incr mask} {
        set values {}
        for {set bit 0} {$bit < $count} {incr bit} {
            set member [expr {($mask >> $bit) & 1}]
            lappend values [expr {$family eq "AOI" ? $member : !$member}]
        }
        set output [evaluate $function $inputs $values]
        if {($family eq "AOI" && !$output) || ($family eq "OAI" && $output)} { lappend forcing $mask }
    }
    set minimal {}
    foreach mask $forcing {
        set smallest 1
        foreach other $forcing {
            if {$other != $mask && ($other & $mask) == $other} { set smallest 0; break }
        }
        if {$smallest} { lappend minimal $mask }
    }
    return $minimal
}

proc set_size {mask} {
    set size 0
    while {$mask} { incr size [expr {$mask & 1}]; set mask [expr {$mask >> 1}] }
    return $size
}

proc legs {function inputs family} {
    return [lsort -integer -decreasing [lmap mask [forcing_sets $function $inputs $family] { set_size $mask }]]
}

# Whether the output never rises when an input rises
proc inverting {function inputs} {
    set count [llength $inputs]
    for {set mask 0} {$mask < (1 << $count)} {incr mask} {
        set values {}
        for {set bit 0} {$bit < $count} {incr bit} { lappend values [expr {($mask >> $bit) & 1}] }
        if {[evaluate $function $inputs $values]} continue
        for {set bit 0} {$bit < $count} {incr bit} {
            if {($mask >> $bit) & 1} continue
            if {[evaluate $function $inputs [lreplace $values $bit $bit 1]]} { return 0 }
        }
    }
    return 1
}

# Whether the sets split into groups with no input in common, that is, whether
# the terms join at the top of the function
proc splits {sets} {
    set groups {}
    foreach mask $sets {
        set joined $mask
        set others {}
        foreach group $groups {
            if {$group & $joined} { set joined [expr {$joined | $group}] } else { lappend others $group }
        }
        set groups [concat $others [list $joined]]
    }
    return [expr {[llength $groups] > 1}]
}

# Family of a single-output inverting cell with two levels or more, from its
# function: AND-OR-invert when the AND terms join at the top by an OR, as in
# A2O1A1O1I, !(A1 A2 C + B C + D), OR-AND-invert when the OR terms join at the
# top by an AND. A function that splits neither way is judged both ways.
# NAND, NOR and inverters have one term or one leg and are not compound.
proc compound_families {function inputs} {
    if {![inverting $function $inputs]} { return {} }
    set and_terms [forcing_sets $function $inputs AOI]
    set or_terms [forcing_sets $function $inputs OAI]
    if {[llength $and_terms] < 2 || [llength $or_terms] < 2} { return {} }
    if {[splits $and_terms]} { return AOI }
    if {[splits $or_terms]} { return OAI }
    return {AOI OAI}
}

# Read every flavor at every corner
set library {}
foreach {suffix flavor} $flavors {
    set names_by_corner {}
    foreach corner $corners {
        set names {}
        foreach group $groups {
            set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
            if {![llength $files]} { fail "no $group $flavor $corner Liberty file" }
            foreach file $files {
                puts "cell_list: reading [file tail $file]"
                dict for {cell data} [parse_liberty $file] {
                    if {![string match *_ASAP7_75t_$suffix $cell]} { fail "$cell in [file tail $file] is not of flavor $flavor" }
                    lappend names $cell
                    if {$corner eq "SS"} { dict set library $cell [dict merge $data [dict create flavor $suffix]] }
                }
            }
        }
        dict set names_by_corner $corner [lsort -unique $names]
    }
    foreach corner [lrange $corners 1 end] {
        if {[dict get $names_by_corner $corner] ne [dict get $names_by_corner SS]} {
            fail "$flavor cells differ between SS and $corner"
        }
    }
}
puts "cell_list: [dict size $library] logic cells in [llength [dict keys $flavors]] flavors"

# Apply the rules. A leg is one AND term of an AND-OR-invert cell or one OR
# term of an OR-AND-invert cell, found from the Liberty function of every
# single-output combinational cell, whatever its name. For the cells named
# AOI and OAI, the legs must also agree with the name (AOI321 has legs of 3,
# 2 and 1 inputs).
set removed {}
set compound {}
dict for {cell data} $library {
    if {![regexp {^([A-Z0-9]+?)x([0-9p]+[a-zA-Z]*)_ASAP7_75t_} $cell -> base drive]} { fail "cannot split $cell into function and drive" }
    set rules {}
    if {$drive eq "p33"} { lappend rules "xp33 drive" }
    if {$base in {NAND4 NOR4}} { lappend rules "four-input $base" }
    set outputs [dict get $data outputs]
    set families {}
    if {![dict get $data sequential] && [llength $outputs] == 2} {
        set families [compound_families [lindex $outputs 1] [dict get $data inputs]]
    }
    if {[regexp {^(AOI|OAI)(\d+)$} $base -> family digits]} {
        if {[llength $outputs] != 2} { fail "$cell has [expr {[llength $outputs] / 2}] outputs" }
        if {$families ne $family} { fail "$cell: the function reads as [expr {$families eq {} ? {no compound cell} : $families}], not $family" }
        set named [lsort -integer -decreasing [split $digits ""]]
        set found [legs [lindex $outputs 1] [dict get $data inputs] $family]
        if {$found ne $named} { fail "$cell: legs from the function ($found) differ from the name ($named)" }
    }
    set widest 0
    foreach family $families {
        set found [legs [lindex $outputs 1] [dict get $data inputs] $family]
        if {[lindex $found 0] > $widest} { set widest [lindex $found 0] }
    }
    if {[llength $families]} { dict set compound $base "[join $families /] legs up to $widest" }
    if {$widest >= 3} { lappend rules "three-input leg" }
    if {[dict get $data flavor] eq "SL" && [dict get $data sequential]} { lappend rules "SLVT sequential" }
    if {[llength $rules]} { dict set removed $cell $rules }
}

# Add cells without signal pins (taps, fillers, decaps) from the cell LEFs
set physical {}
foreach {suffix flavor} $flavors {
    set files [glob -nocomplain $platform/lef/asap7sc7p5t_28_${suffix}_1x_*.lef]
    if {[llength $files] != 1} { fail "expected one $flavor cell LEF, found [llength $files]" }
    set master ""
    set signal 0
    foreach line [split [read_text [lindex $files 0]] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
            set signal 0
        } elseif {$master ne "" && [regexp {^\s+USE\s+SIGNAL} $line]} {
            set signal 1
        } elseif {$master ne "" && [regexp "^END\\s+$master\\s*\$" $line]} {
            if {!$signal && ![dict exists $library $master]} { lappend physical $master }
            set master ""
        }
    }
}

# Check the macros against their Liberty
foreach macro $macros {
    if {![file exists $platform/lib/NLDM/$macro.lib]} { fail "no Liberty for macro $macro" }
    if {![file exists $platform/lef/$macro.lef]} { fail "no LEF for macro $macro" }
}

# Write the lists
file mkdir $out
set approved [lsort [concat [lmap cell [dict keys $library] { expr {[dict exists $removed $cell] ? [continue] : $cell} }] $physical $macros]]
set dont_use [lsort [dict keys $removed]]

set channel [open $out/approved.txt w]
puts $channel [join $approved "\n"]
close $channel

set channel [open $out/dont_use.txt w]
puts $channel [join $dont_use "\n"]
close $channel

set channel [open $out/removed.tsv w]
foreach cell $dont_use { puts $channel "$cell\t[join [dict get $removed $cell] {, }]" }
close $channel

dict for {base text} $compound { puts "cell_list: $base is a compound cell, $text" }
set counts {}
dict for {cell rules} $removed { foreach rule $rules { dict incr counts $rule } }
dict for {rule count} $counts { puts [format "cell_list: %4d cells match %s" $count $rule] }
puts "cell_list: [llength $approved] approved ([llength $physical] physical, [llength $macros] macros), [llength $dont_use] removed"
puts "cell_list: wrote $out/approved.txt, $out/dont_use.txt, $out/removed.tsv"
