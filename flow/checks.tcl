# a constraint whose pattern matches nothing only warns in the timer, so the
# stages read the SDC through this and stop on any such warning
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $sdc failed: $message"
    }
    set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $log]
    if {$unmatched} {
        utl::error FLW 2 "$unmatched constraints in $sdc match nothing"
    }
}

proc check_constraints {} {
    if {![check_setup -verbose]} {
        utl::error FLW 3 "check_setup found unconstrained or unclocked timing"
    }
}
