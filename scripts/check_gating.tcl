# Clock gating check

set odb_file [expr {[info exists ::env(GATING_DB)] ? $::env(GATING_DB) : "build/flow/results/asap7/mca/base/3_place.odb"}]
if {![file readable $odb_file]} {
    puts "check_gating: FAIL: $odb_file can't be read"
    exit 1
}
puts "check_gating: reading $odb_file"
read_db $odb_file

# Apply damage to the database, for the check's own bad input
if {[info exists ::env(GATING_DAMAGE)] && $::env(GATING_DAMAGE) ne ""} {
    puts "check_gating: applying [file tail $::env(GATING_DAMAGE)]"
    source $::env(GATING_DAMAGE)
}

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    incr failures
    if {$failures <= 40} { puts "check_gating: FAIL: $message" }
}

# A register narrower than this may run on the free clock, because its
# gate would cost as much as the flops that it saves
set min_gated_width 3

# Wider registers that run on the free clock by design
set free_running {
    u_in.held_q        "descriptors held, counted on most cycles of traffic"
    u_in.inflight_q    "descriptors in flight, counted on most cycles of traffic"
    u_outq.count_q     "queue count, written on most cycles of traffic"
    u_outq.rd_ptr_q    "queue read pointer, written on most cycles of traffic"
    u_outq.wr_ptr_q    "queue write pointer, written on most cycles of traffic"
    u_pool.last_entry_q "entry of the last allocation, read by the next one"
    u_pool.req_head_q  "read request buffer pointer"
    u_pool.req_tail_q  "read request buffer pointer"
    u_regs.deq_err_q   "sticky dequeue errors: the gate enabled by the OR of 64 slices missed setup"
}

# Follow a clock pin's net up through buffers and inverters to a clock
# gate (gated), a block port (free clock) or anything else (an error)
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return "unconnected" }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] > 0} { return "port" }
            return "undriven"
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match ICG* $name]} { return "gate" }
        if {![regexp {^(BUF|INV|HB|CKINV)} $name]} { return "cell $name" }
        set input ""
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} { set input $pin }
        }
        if {$input eq ""} { return "cell $name" }
        set net [$input getNet]
    }
    return "too deep"
}

# Sort every flip-flop and latch by its clock source
set sequential 0
set gated 0
set gates 0
set free [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match ICG* [$master getName]]} {
        incr gates
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    incr sequential
    set source [clock_source $clock]
    set name [string map {\\ ""} [$inst getName]]
    switch -- $source {
        gate { incr gated }
        port {
            regsub {\$_[A-Z0-9_]+_$} $name "" register
            regsub {\[[0-9]+\]$} $register "" register
            dict lappend free $register $name
        }
        default { fail "$name: clock pin reaches $source" }
    }
}
if {$sequential == 0} {
    fail "no flip-flop or latch in $odb_file"
    exit 1
}

# Report the free-running registers and judge each one
set share [expr {100.0 * $gated / $sequential}]
puts [format "check_gating: %d flip-flops and latches, %d behind %d clock gates (%.1f%%), %d on the free clock" \
    $sequential $gated $gates $share [expr {$sequential - $gated}]]
set small 0
dict for {register names} $free {
    set width [llength $names]
    if {$width < $min_gated_width} {
        incr small $width
        continue
    }
    if {[dict exists $free_running $register]} {
        puts [format "check_gating: %-24s %3d bits free, %s" $register $width [dict get $free_running $register]]
    } else {
        fail "$register: $width bits on the free clock, not behind a clock gate"
    }
}
puts "check_gating: $small bits in registers of fewer than $min_gated_width bits on the free clock"
dict for {register reason} $free_running {
    if {![dict exists $free $register]} { puts "check_gating: note: $register is behind a clock gate now" }
}

if {$failures > 0} {
    puts "check_gating: FAIL: $failures faults"
    exit 1
}
puts "check_gating: pass"
