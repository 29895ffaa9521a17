# Router settings of the top

# Leave out the router's noise cures. On the first routed top they buffered
# 14,169 nets that run into or over the partitions (15,861 buffers), which no
# limit of the specification asks for, and the repair after global routing
# then lost 190 ps of setup slack.
set_signoff_parts -noise_cures 0
