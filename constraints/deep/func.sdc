# Functional mode of the deep build
source [file join [file dirname [info script]] .. func.sdc]

# Two-cycle reads of the lane buffers. A lane buffer macro changes A_DOUT only on a read or a write-through
# (its datasheet's timing diagram and its model), and its wrapper ties A_REN to the inverse of A_WEN, so a
# write or an idle cycle holds the read data. The RTL never accesses a lane buffer in the cycle after a read,
# which the bench asserts, and the head registers and the BIST byte compares take the read data on the
# second edge after the read. Setup is checked at that edge, and hold stays at the launch edge.
set lane_macro_clocks [get_pins {u_core.g_lane_order[*].u_lane_buf.u_sram.g_1024x64.u_macro/A_CLK}]
set lane_read_registers [get_cells {u_core.g_lane_order[*].u_lane_buf.head_word_q[*]* u_core.u_mbist.lane_groups[*]*}]
set_multicycle_path 2 -setup -from $lane_macro_clocks -to $lane_read_registers
# hold of the same two-cycle reads, back at the edge of the read
set_multicycle_path 1 -hold -from $lane_macro_clocks -to $lane_read_registers
