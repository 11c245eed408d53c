proc check_link {} {
    set unlinked {}
    foreach inst [get_cells -hierarchical *] {
        if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $inst] }
    }
    if {[llength $unlinked]} { error "[llength $unlinked] cells have no Liberty, among them [lrange $unlinked 0 4]" }
}
