# Lane settings that the stages and the floorplan check both read

# floorplan
set utilization 0.53
# The lane's height is set by the top. Four lanes and three 26.46 um
# channels must fit in the ring column's 1,795.50 um of core less two edge
# strips of at least 52.92 um, so a lane is at most 104 rows tall. With the
# top logic column of release 2.0 (186 um), 104 rows give a 1.39:1 die, so
# the lanes take 98 rows and grow wider, for 1.44:1 within the die-area
# goals (specification, Floorplan). Release 2.0 derived its width from the
# utilization.
set core_rows 98
# The core's width is the one that the utilization gave release 2.0's
# cells, 1,572.96 um, which release 3.0 keeps with the outline.
set core_width_release 1572.96
# The core starts one row above the die edge, because rows are counted from
# the die origin, and five sites in from its sides.
set core_margin_x 2.40
set core_margin_y 3.78
set sram_halo 10.0
set sram_orientation MX

# pins
set pin_sides {
    left   {pix_*}
    right  {lum_* cnt_* cfg_*}
    top    {clk rst_n}
    bottom {test_mode scan_en scan_in* scan_out*}
}
set signal_layers Metal1-TopMetal1

# scan
set scan_chains {0 clk 1 clk 2 clk 3 clk}

# repair
# Repair keeps every slew under 0.75 ns, 30% of the cells' 2.5 ns limit. At
# 6.73 ns sign-off read the converter's entry read up to 0.42 ns below the
# flow's own extraction, on small gates driving long wires at slews of 0.85
# to 1.29 ns, which its 12% more capacitance makes much worse (record 028).
set slew_margin 70

# spare cells, by the registers of the units where fixes are likely
set spare_share 0.015
set spare_units {
    table      {u_table.*}
    converters {g_pixel*}
    classifier {u_classify.*}
    cells      {u_cells.*}
}
