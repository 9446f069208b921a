# PIN SIDES
# The stream enters on the west, the write masters leave on the east, and descriptors, ring,
# test, resets and both clocks sit on the north around its middle, over the intake and ring stop.
# clk enters there because the middle of the north edge is the nearest edge point to the die's
# centre, where the tree's root goes.
set north_begin [expr {$die_width / 2 - 45}]
set north_end [expr {$die_width / 2 + 45}]
set west_ports [get_ports s_axis_*]
set east_ports [get_ports {m_data_* m_meta_*}]
set north_ports [get_ports {desc_* ring_* scan_* rst_n clk}]

set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $north_ports -region top:$north_begin-$north_end

# Buses keep their bit order along the edge.
foreach bus {s_axis_tdata s_axis_tkeep m_data_wdata m_data_wstrb m_data_awaddr m_meta_wdata m_meta_awaddr desc_data ring_in_data ring_out_data} {
    set_io_pin_constraint -pin_names [get_ports $bus*] -group -order
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
