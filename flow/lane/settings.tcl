# Lane settings that the stages and the floorplan check both read

# floorplan
set utilization 0.53
# The lane's height is set by the top: four lanes and three 26.46 um
# channels span the ring column of four bank pairs (1,816.74 um), so each
# lane is 115 rows tall with its margins, and its width follows from the
# utilization.
set core_rows 113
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
