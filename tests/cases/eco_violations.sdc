# Appended to the lane's functional constraints for the ECO test: one
# register made to miss setup by about 0.13 ns and one to miss hold by about
# 0.05 ns, and an output loaded past its driver's capacitance limit.
set_clock_uncertainty -setup 0.73 [get_pins {g_pixel\[0\].u_previous.luminance\[6\]$_DFF_P_/CLK}]
set_clock_uncertainty -hold 0.3 [get_pins {u_table.g_entry\[44\].stored\[8\]$_DFF_PN0_/CLK}]
set_load 0.6 [get_ports {scan_out[0]}]
