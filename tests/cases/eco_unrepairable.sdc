# Appended to the lane's functional constraints for the ECO's failing case: a
# hold uncertainty longer than the clock period, which no hold cell can meet
# without breaking setup on the same register.
set_clock_uncertainty -hold 20.0 [get_pins {u_table.g_entry\[44\].stored\[8\]$_DFF_PN0_/CLK}]
