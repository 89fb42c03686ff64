# Each stage's stamp holds the checksum of the database that the stage
# started from. Results count as one build's when every stamp in the list is
# there and names the database that the stage before it holds now. Dates
# cannot show this, because a stage that runs again on equal inputs writes
# an equal database with a new date.
proc stamp_chain_problems {build stages} {
    set problems {}
    set first [lindex $stages 0]
    if {![file exists $build/$first.stamp]} {
        lappend problems "$build/$first.stamp missing"
    }
    foreach earlier [lrange $stages 0 end-1] later [lrange $stages 1 end] {
        set stamp_file $build/$later.stamp
        if {![file exists $stamp_file]} {
            lappend problems "$stamp_file missing"
            continue
        }
        if {![file exists $build/$earlier.odb]} {
            lappend problems "$build/$earlier.odb missing"
            continue
        }
        set channel [open $stamp_file]
        set stamp [read $channel]
        close $channel
        set named {}
        foreach line [split $stamp "\n"] {
            if {[regexp {^([0-9a-f]{64}) (\S*/)?([^/\s]+)$} $line -> sum - name] && $name eq "$earlier.odb"} {
                lappend named $sum
            }
        }
        if {[llength $named] != 1} {
            lappend problems "$stamp_file names $earlier.odb [llength $named] times"
            continue
        }
        set sum [lindex [exec sha256sum $build/$earlier.odb] 0]
        if {$sum ne [lindex $named 0]} {
            lappend problems "$earlier.odb differs from the one that $later started from"
        }
    }
    return $problems
}
