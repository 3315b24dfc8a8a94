# laypnr hooks of the layout stages (sourced by flow/common.tcl)

# laypnr's repair_timing pads endpoints that meet the hold margin narrowly
# ("RSZ-9495 ... meet hold too narrowly for coupling and variation"), up to
# 0.6% of the area, unless -hold_missed_only is given. With HOLD_PADDING off
# the flow's own margins stand alone.
if {[info exists ::env(HOLD_PADDING)] && $::env(HOLD_PADDING) eq "off"} {
    proc repair_hold_step {margin} {
        repair_timing -hold -hold_margin $margin -hold_missed_only
    }
}

# laypnr's repair also buffers nets into and over hardened blocks against
# switching neighbours ("RSZ-9972 Found 6644 net(s) into or over blocks that
# need sharper edges" at the top's global route, one buffer on each), which
# no limit of the slice asks for. set_signoff_parts -noise_cures 0 ends those
# cures; the setting is kept in the database. With CROSSTALK_REPAIR off the
# repair keeps to the libraries' limits of slew and load.
if {[info exists ::env(CROSSTALK_REPAIR)] && $::env(CROSSTALK_REPAIR) eq "off"} {
    proc layout_settings {} {
        set_signoff_parts -noise_cures 0
    }
}
