# ============================================================================
# spare_list.tcl  List of the spares that a change uses and frees
# ============================================================================

# The list's path from ECO_SPARES, or "" when no change was made
proc spare_list_path {} {
    if {![info exists ::env(ECO_SPARES)]} {
        return ""
    }
    string trim $::env(ECO_SPARES)
}

# Returns a dict of three entries. "used" maps each instance to its group
# number, role and a dict of pins to nets, "freed" maps each instance to its
# reason, and "faults" holds the lines that were not understood. Names are
# kept without the DEF's escapes, as clean_name gives them.
proc read_spare_list {path} {
    set used   [dict create]
    set freed  [dict create]
    set faults {}
    set file   [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set text [string trim [regsub {#.*$} $line {}]]
        if {$text eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $text]
        set kind  [lindex $words 0]
        set name  [string map {\\ {}} [lindex $words 1]]
        if {[dict exists $used $name] || [dict exists $freed $name]} {
            lappend faults "line $number: $name is listed twice"
            continue
        }
        switch -- $kind {
            used {
                lassign $words -> -> group role
                if {[llength $words] < 5 || ![regexp {^g([0-9]{2,})$} $group -> group_number]} {
                    lappend faults "line $number: not \"used INSTANCE gNN ROLE PIN=NET ...\""
                    continue
                }
                set pins [dict create]
                foreach pair [lrange $words 4 end] {
                    if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} {
                        lappend faults "line $number: $pair is not PIN=NET"
                    } elseif {[dict exists $pins $pin]} {
                        lappend faults "line $number: pin $pin is listed twice"
                    } else {
                        dict set pins $pin [string map {\\ {}} $net]
                    }
                }
                dict set used $name [list $group_number $role $pins]
            }
            freed {
                if {![regexp {^\S+\s+\S+\s+(\S.*)$} $text -> reason]} {
                    lappend faults "line $number: freed $name has no reason"
                    continue
                }
                dict set freed $name $reason
            }
            default {
                lappend faults "line $number: $kind is neither used nor freed"
            }
        }
    }
    close $file
    dict create used $used freed $freed faults $faults
}

# Reads the list for one check, or prints the check's verdict and stops
# when the list cannot be read or has lines that were not understood
proc load_spare_list {check path} {
    if {![file readable $path]} {
        puts "$check FAIL cannot read the list of used spares $path"
        exit 1
    }
    set list [read_spare_list $path]
    set faults [dict get $list faults]
    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 9] {
            puts "  list $fault"
        }
        puts "$check FAIL [llength $faults] lines of $path not understood"
        exit 1
    }
    return $list
}
