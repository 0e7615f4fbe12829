set_input_delay -clock clk -max 500 [get_ports n_rs3]
