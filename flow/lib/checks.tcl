# Reads a constraint file and stops on any warning. Most such warnings name an object that matches
# nothing, and the timer would go on without the constraint.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^(?:\[WARNING|Warning:).*$} $messages]
    # The fast libraries lack a few arcs of the slow ones (STA-1122), which the timer reports when the
    # constraints first time the design with both corners loaded.
    set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
    if {[llength $warnings] > 0} {
        error "[llength $warnings] warnings while reading $file, the first: [lindex $warnings 0]"
    }
}

# Stops on any gap that check_setup finds: endpoints without a check, ports without a delay, registers
# without a clock, loops, and the rest.
proc require_constrained {} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        error "check_setup is not clean: [lindex [split $messages \n] 0]"
    }
    puts "Checks: every endpoint and port constrained"
}

# Stops on a hardened block that is not fixed, not upright, off the rows, outside the core or over
# another block.
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ne "R0"} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {[llength $rows] > 0} {
            set row [lindex $rows 0]
            set site [$row getSite]
            lassign [$row getOrigin] row_x row_y
            if {([$box xMin] - $row_x) % [$site getWidth] != 0 || ([$box yMin] - $row_y) % [$site getHeight] != 0} {
                lappend faults "$name is off the site grid"
            }
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults {
        puts "Fault: $fault"
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] macro faults"
    }
    puts "Checks: [llength $macros] macros fixed, upright and apart"
}

# Connects supply pins by the global rules, then stops on any supply pin left open.
proc require_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins unconnected, the first: [lindex $open 0]"
    }
    puts "Checks: every supply pin connected"
}
