# Router settings of both levels

# Leave out the router's noise cures at the top. On the first routed top they
# buffered 14,169 nets that run into or over the partitions (15,861 buffers),
# which no limit of the specification asks for, and the repair after global
# routing then lost 190 ps of setup slack.
if {$design eq "torus_engine"} {
  set_signoff_parts -noise_cures 0
}

# Pad only the ends that miss the hold margin. By default hold repair also
# pads ends that meet it narrowly: the top's ECO on E18 found 38 ends under
# its 10 ps margin and added 1,623 buffers, whose ends kept 10 ps or more
# without them in 1,408 of 1,437 cases.
set hold_repair_options {-hold_missed_only}
