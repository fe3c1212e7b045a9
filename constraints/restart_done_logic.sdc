# HCLK
create_clock -name hclk -period 20 [get_ports hclk]

# PORTS
# Every input of the changed logic is a register output or a buffered bus input of the top,
# and its two outputs feed registers, so half the period is given to each side.
set_input_delay 10 -clock hclk [delete_from_list [all_inputs] [get_ports hclk]]
set_output_delay 5 -clock hclk [all_outputs]
