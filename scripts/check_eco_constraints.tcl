#!/usr/bin/env tclsh
# Usage: check_eco_constraints.tcl REVISION_A.sdc REVISION_B.sdc
#
# Revision B's main-mode constraints must be revision A's apart from the semaphore bus's port
# delays, which rise from 40% to 45% of the period. Both files are read in a bare interpreter
# that records every constraint command with its arguments evaluated, and the two records are
# compared line by line.

if {[llength $argv] != 2} {
    puts "FAIL usage: check_eco_constraints.tcl REVISION_A.sdc REVISION_B.sdc"
    exit 1
}
lassign $argv file_a file_b

set semaphore_ports {sem_valid sem_address* sem_increment* sem_status* sem_ready}
set period 909.0
set pct_a 40
set pct_b 45

# RECORDING INTERPRETER
# Object queries return their own text, so a constraint records the patterns that it names.
proc record_file {path} {
    set child [interp create]
    $child eval {
        set ::record {}
        rename source ::tcl_source
        proc source {path} {
            # the port budget helpers that the sign-off tool installs
            if {[string match /opt/signoff/* $path]} { return }
            uplevel 1 [list ::tcl_source $path]
        }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs
                       all_outputs all_registers all_clocks} {
            proc $query {args} "return \[list $query {*}\$args\]"
        }
        proc unknown {command args} {
            lappend ::record [list $command {*}$args]
            return ""
        }
    }
    if {[catch {$child eval [list source $path]} message]} {
        puts "FAIL $path cannot be read: $message"
        exit 1
    }
    set lines [$child eval {set ::record}]
    interp delete $child
    return $lines
}

# A semaphore port delay: set_input_delay or set_output_delay -max naming only semaphore ports.
proc semaphore_delay {line} {
    global semaphore_ports
    set command [lindex $line 0]
    if {$command ni {set_input_delay set_output_delay} || "-max" ni $line} {
        return ""
    }
    set ports [lindex $line end]
    if {[lindex $ports 0] ne "get_ports"} {
        return ""
    }
    foreach pattern [concat {*}[lrange $ports 1 end]] {
        if {$pattern ni $semaphore_ports} {
            return ""
        }
    }
    return [lindex $line [expr {[lsearch -exact $line -max] + 1}]]
}

set lines_a [record_file $file_a]
set lines_b [record_file $file_b]
if {[llength $lines_a] == 0 || [llength $lines_b] == 0} {
    puts "FAIL no constraint was recorded ([llength $lines_a] in $file_a, [llength $lines_b] in $file_b)"
    exit 1
}

# COMPARISON
set failures 0
set budgets 0
set count [expr {max([llength $lines_a], [llength $lines_b])}]
for {set i 0} {$i < $count} {incr i} {
    set line_a [lindex $lines_a $i]
    set line_b [lindex $lines_b $i]
    if {$line_a eq $line_b} {
        continue
    }
    set delay_a [semaphore_delay $line_a]
    set delay_b [semaphore_delay $line_b]
    set expect_a [expr {$pct_a / 100.0 * $period}]
    set expect_b [expr {$pct_b / 100.0 * $period}]
    if {$delay_a ne "" && $delay_b ne ""
        && [lreplace $line_a end-1 end-1] eq [lreplace $line_b end-1 end-1]
        && abs($delay_a - $expect_a) < 0.01 && abs($delay_b - $expect_b) < 0.01} {
        incr budgets
        continue
    }
    puts "FAIL constraint [expr {$i + 1}] differs"
    puts "  revision A: $line_a"
    puts "  revision B: $line_b"
    incr failures
    break
}

if {$failures == 0 && $budgets == 0} {
    puts "FAIL revision B does not raise the semaphore budget from $pct_a% to $pct_b%"
    exit 1
}
if {$failures} {
    exit 1
}
puts "PASS revision B's constraints equal revision A's ([llength $lines_a] commands) apart from $budgets semaphore delays at $pct_b% of the period"
