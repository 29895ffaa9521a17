# Flat timing case: one link output without a delay

# The pin is then untimed, which the constraint check must find
unset_output_delay -clock clk [get_ports {xp_tx_data[0]}]
