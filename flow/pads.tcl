make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# pin order: west and east bottom to top, north and south left to right
set west {
    u_pad_w_iovss_0
    u_pad_w_rx_data_0 u_pad_w_rx_data_1 u_pad_w_rx_data_2 u_pad_w_rx_data_3
    u_pad_w_rx_data_4 u_pad_w_rx_data_5 u_pad_w_rx_data_6 u_pad_w_rx_data_7
    u_pad_w_iovdd_0
    u_pad_w_rx_clk u_pad_w_rx_valid u_pad_w_rx_start u_pad_w_rx_rst_n
    u_pad_w_iovss_1
    u_pad_w_rx_data_8 u_pad_w_rx_data_9 u_pad_w_rx_data_10 u_pad_w_rx_data_11
    u_pad_w_rx_data_12 u_pad_w_rx_data_13 u_pad_w_rx_data_14 u_pad_w_rx_data_15
    u_pad_w_iovdd_1
}
set east {
    u_pad_e_iovss_0
    u_pad_e_tx_data_0 u_pad_e_tx_data_1 u_pad_e_tx_data_2 u_pad_e_tx_data_3
    u_pad_e_tx_data_4 u_pad_e_tx_data_5 u_pad_e_tx_data_6 u_pad_e_tx_data_7
    u_pad_e_iovdd_0
    u_pad_e_tx_clk u_pad_e_tx_valid u_pad_e_tx_start
    u_pad_e_iovss_1
    u_pad_e_tx_data_8 u_pad_e_tx_data_9 u_pad_e_tx_data_10 u_pad_e_tx_data_11
    u_pad_e_tx_data_12 u_pad_e_tx_data_13 u_pad_e_tx_data_14 u_pad_e_tx_data_15
    u_pad_e_iovdd_1
}
set north {
    u_pad_n_vdd_0 u_pad_n_vss_0 u_pad_n_core_rst_n u_pad_n_test_mode
    u_pad_n_vdd_1 u_pad_n_vss_1 u_pad_n_core_clk u_pad_n_scan_en
    u_pad_n_vdd_2 u_pad_n_vss_2
}
set south {
    u_pad_s_vdd_0 u_pad_s_vss_0 u_pad_s_ring_clk u_pad_s_ring_rst_n
    u_pad_s_vdd_1 u_pad_s_vss_1 u_pad_s_ring_sel u_pad_s_ring_din u_pad_s_ring_dout
    u_pad_s_vdd_2 u_pad_s_vss_2
}

place_pads -row IO_WEST $west
place_pads -row IO_EAST $east
place_pads -row IO_NORTH $north
place_pads -row IO_SOUTH $south

place_corners sg13g2_Corner

# fillers close every gap, so that no supply pad abuts another pad
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows
