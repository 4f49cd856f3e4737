# Scan chain check

set chain_count 8
set max_spread 1.05
set odb_file [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/flow/results/asap7/mca/base/3_place.odb"}]
if {![file readable $odb_file]} {
    puts "check_scan: FAIL: $odb_file can't be read"
    exit 1
}
puts "check_scan: reading $odb_file"
read_db $odb_file

# Apply damage to the database, for the check's own bad input
if {[info exists ::env(SCAN_DAMAGE)] && $::env(SCAN_DAMAGE) ne ""} {
    puts "check_scan: applying [file tail $::env(SCAN_DAMAGE)]"
    source $::env(SCAN_DAMAGE)
}

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    incr failures
    if {$failures <= 40} { puts "check_scan: FAIL: $message" }
}

# Walk up from a net through buffers (and inverters when allowed) to the
# net they start from, keeping the answers because the scan_en and clock
# nets have thousands of pins
proc driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc source_net {net pattern} {
    global source_of
    set key "$net $pattern"
    if {[info exists source_of($key)]} { return $source_of($key) }
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "" || ![regexp $pattern [[[$iterm getInst] getMaster] getName]]} break
        set net [[[$iterm getInst] findITerm A] getNet]
    }
    set source_of($key) $net
    return $net
}

# Follow a clock net up through buffers, inverters and clock gates to its port
proc clock_domain {net} {
    global domain_of
    set start $net
    if {[info exists domain_of($start)]} { return $domain_of($start) }
    set domain ""
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set domain [[lindex $bterms 0] getName]
            break
        }
        set iterm [driver $net]
        if {$iterm eq ""} break
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    set domain_of($start) $domain
    return $domain
}

set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
puts "check_scan: [llength $flops] scan flops"

# Check the scan ports
set ports_in [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set ports_out [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
if {$ports_in != $chain_count || $ports_out != $chain_count} {
    fail "$ports_in scan_in and $ports_out scan_out ports, not $chain_count"
}

# Trace each chain back from its output gate to its scan_in port
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stages {}
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$out_port eq "NULL" || $in_port eq "NULL"} {
        fail "chain $chain: no scan_in\[$chain\] or scan_out\[$chain\] port"
        lappend lengths 0
        continue
    }

    # Find the gate and its scan_en input
    set gate_output [driver [source_net [$out_port getNet] {^(BUF|HB)}]]
    set gate [expr {$gate_output eq "" ? "" : [$gate_output getInst]}]
    if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
        fail "chain $chain: scan_out\[$chain\] is not driven by an AND2 gate"
        lappend lengths 0
        continue
    }
    set net ""
    set enables 0
    foreach pin {A B} {
        set input [[$gate findITerm $pin] getNet]
        if {[source_net $input {^(BUF|HB)}] eq $scan_en} { incr enables } else { set net $input }
    }
    if {$enables != 1} {
        fail "chain $chain: gate [$gate getName] has $enables inputs on scan_en, not one"
    }

    # Walk back through the flops and lockup latches
    set ended 0
    while {$net ne "" && [llength $stages] <= [llength $flops]} {
        set net [source_net $net {^(BUF|HB|INV)}]
        if {$net eq [$in_port getNet]} {
            set ended 1
            break
        }
        if {[llength [$net getBTerms]]} {
            fail "chain $chain: starts at port [[lindex [$net getBTerms] 0] getName]"
            break
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            fail "chain $chain: net [$net getName] has no driver"
            break
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "QN"} {
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $master]} {
            set net [[$inst findITerm D] getNet]
        } elseif {[string match DFF* $master]} {
            fail "chain $chain: non-scan flop [$inst getName] ($master) in the chain"
            break
        } else {
            fail "chain $chain: reaches [$inst getName] ($master) instead of a scan flop"
            break
        }
        set stages [linsert $stages 0 $inst]
        if {$net eq "NULL"} {
            fail "chain $chain: [$inst getName] has an open scan input"
            break
        }
    }
    if {!$ended && [llength $stages] > [llength $flops]} {
        fail "chain $chain: loops"
    }

    # Check each flop and every change of clock domain
    set length 0
    set previous ""
    set lockup ""
    set counts {}
    foreach inst $stages {
        set name [$inst getName]
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
        if {$domain ni {core_clk fab_clk}} {
            fail "chain $chain: clock of $name is not traced to core_clk or fab_clk"
        }
        if {[string match DLL* [[$inst getMaster] getName]]} {
            if {$previous eq "" || $domain ne [lindex $previous 1]} {
                fail "chain $chain: lockup $name is not clocked from the launching domain"
            }
            set lockup $name
            lappend counts $name
            continue
        }
        incr length
        if {[lindex $counts end-1] eq $domain} {
            lset counts end [expr {[lindex $counts end] + 1}]
        } else {
            lappend counts $domain 1
        }
        set in_chain($name) [expr {[info exists in_chain($name)] ? $in_chain($name) + 1 : 1}]
        if {[source_net [[$inst findITerm SE] getNet] {^(BUF|HB)}] ne $scan_en} {
            fail "chain $chain: SE of $name is not on scan_en"
        }
        if {[string match *sync* $name]} {
            fail "chain $chain: synchronizer flop $name in the chain"
        }
        if {$previous ne "" && $domain ne [lindex $previous 1] && $lockup eq ""} {
            fail "chain $chain: [lindex $previous 0] ([lindex $previous 1]) to $name ($domain) without a lockup latch"
        }
        set previous [list $name $domain]
        set lockup ""
    }
    puts "check_scan: chain $chain: $length flops[expr {$ended ? "" : ", broken"}][expr {[llength $counts] ? " ($counts)" : ""}]"
    lappend lengths $length
}

# Check that every scan flop sits in exactly one chain
set missing 0
set repeated 0
foreach inst $flops {
    set name [$inst getName]
    if {![info exists in_chain($name)]} {
        if {[incr missing] <= 3} { fail "scan flop $name is in no chain" }
    } elseif {$in_chain($name) > 1} {
        if {[incr repeated] <= 3} { fail "scan flop $name is in $in_chain($name) chains" }
    }
}
if {$missing > 3 || $repeated > 3} {
    fail "$missing scan flops in no chain, $repeated in more than one"
}

# Check the balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > $max_spread * $shortest} {
    fail "chain lengths $shortest to $longest differ by more than 5%"
}

puts "check_scan: lengths $shortest to $longest, $failures failures"
if {$failures} {
    puts "check_scan: FAIL"
    exit 1
}
puts "check_scan: PASS"
