# fal_top layout settings, by stage

set lane_master fal_lane
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set lane_index_pattern {u_lane(\d+)}
set bank_index_pattern {bank\W*(\d+)}

# floorplan, west to east and south to north, in um
set die_margin_x 11.0
set die_margin_y 15.0
set edge_strip 50.0
set port_column 15.0
set lane_channel 25.0
set lane_halo 2.0
set ring_channel 25.0
set bank_channel_rows 10
set bank_halo_pins 10.0
set bank_pair_gap 3.78
set bank_halo 10.0
set bank_halo_west 5.0
set target_utilization 0.53
# Release 2.0's die width, which the utilization gave its cells and which
# release 3.0 keeps with the outline.
set die_width_release 2640.48
set site CoreSite

# repair
# Repair keeps every slew under 0.75 ns, 30% of the cells' 2.5 ns limit, as
# in the lane: sign-off read T1 to T2 0.68 ns below the flow, behind a T1
# flop driving 167 fF at a slew of 1.06 ns (record 028).
set slew_margin 70

# power grid
set supply_net VDD
set ground_net VSS
set rail_width 0.44
set metal5_width 2.0
set bank_strap_pitch 20.0
set topmetal1_width 6.0
set topmetal1_pitch 100.0
set narrow_spacing 2.0
set topmetal2_width 10.0
set topmetal2_spacing 5.0
set topmetal2_straps_per_lane 3
set edge_strap_offset 12.0
set edge_strap_width 15.0
set edge_strap_spacing 5.0
set tap_width 10.0
set tap_offset_ground 40.0
set bridge_width 10.0
set bridge_spacing 3.0
set topvia2_array {4 4}

# placement
set signal_layers Metal1-TopMetal1
set place_density 0.60
set crossing_repeater sg13g2_buf_8
set reset_port rst_n
set reset_buffer sg13g2_buf_16

# clock tree
# A ring bank's read takes 6.74 ns to its data at the slow corner, derated,
# and 7.39 ns with the capture register's setup and the uncertainty, which
# is 0.66 ns over the period. The banks therefore take their clock from a
# branch of its own at the clock port, at least this lead before their
# capture registers.
set bank_clock_lead 1.1
set bank_clock_buffer sg13g2_buf_8
set bank_clock_root sg13g2_buf_16
set capture_clock_buffer sg13g2_buf_2

# spare cells, by the registers of the units where fixes are likely
# 1.9%: at 2%, release 3.0's 8,464 synthesized cells rounded up to 11 groups,
# which with the control cells made 2.13%, over the 2% that the floorplan
# check allows (record 029).
set spare_share 0.019
set spare_flop_clocks {pclk}
set spare_units {
    registers {u_regs.*}
    flash     {u_measure.u_flash.*}
    maxima    {u_measure.u_max_*}
    ring      {u_measure.u_ring.u_fetch.* u_measure.u_ring.track_*}
}

# scan: the top's own chains, after the sixteen lane chains
set scan_chains {16 clk 17 clk 18 clk 19 pclk}
set scan_not_last {*sync*.stage1*}
