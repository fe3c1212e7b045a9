source constraints/ccr_top.sdc

# A clock-path slew limit that the placed design cannot meet, to see the slew check fail
set_max_transition 0.02 -clock_path [get_clocks {clk_core gclk_q*}]
