# Router settings of its own

set_effort normal

# No noise cures at the top from the clock tree on
# Repair sharpened every edge into or over the tiles to 71 ps, which no limit asks for, with about 4,800
# buffers and 3,600 larger cells on the cluster's global routes. The setting is kept in the database.
# Placement keeps them: without them its placement came out otherwise, and detailed routing left four
# shorts between spans.
if {$::env(LEVEL) eq "mxu_cluster" && [info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) eq "5_place.odb"} {
    set_signoff_parts -noise_cures 0
}

# Route the spans between the cluster's bands first
# Detailed routing of some clock trees left hundreds of spans sharing M7 tracks with each other, which the
# router did not clear in 20 iterations. Spans routed first keep to their guides and others give way.
set detailed_route_options {}
if {$::env(LEVEL) eq "mxu_cluster"} {
    set span_names [lmap net [[ord::get_db_block] getNets] {
        expr {[string match long_link_net_* [$net getName]] ? [$net getName] : [continue]}
    }]
    if {[llength $span_names]} {
        set detailed_route_options [list -first_nets $span_names]
    }
}

# Crosstalk terms in the timer, for the crosstalk timing report
# The aim's other factors stay at 1 or 0 and its fitted terms are left out, so that the terms are the only
# change against plain timing. Virtual clocks keep the latency that the constraints give them.
proc crosstalk_terms {state} {
    switch -- $state {
        plain {
            set_signoff_aim -off
            set_signoff_parts -reset
        }
        off - on {
            set_signoff_aim -share 1 -early 1 -stacks 0 -pins 0 -ports 0 -coupling 2
            align_virtual_clocks -stop
            set_signoff_parts -fitted_terms 0 -crosstalk_terms [expr {$state eq "on"}]
        }
        default {
            error "crosstalk_terms: state $state is none of plain, off and on"
        }
    }
}
