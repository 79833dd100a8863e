# Mulanje-TDI flow settings

# floorplan
# The die and core are frozen with the RTL. Utilization and aspect only check them.
set floorplan_die {2849.70 2042.72}
set floorplan_core {10.12 10.88 2839.58 2031.84}
set floorplan_utilization 0.46
set floorplan_aspect 1.4
set floorplan_macro_gap 59.56
set floorplan_macro_grid 6.9
set floorplan_macro_top 0.8
set floorplan_macro_drop 9
set floorplan_mouth_depth 40.0
set floorplan_pin_spacing 2.72
set floorplan_corner_avoidance 10.0
set floorplan_tap_distance 14

# routing
set route_signal_layers met1-met4
set route_clock_layers met3-met4

# power grid
set pdn_strap_width 3.2
set pdn_strap_pitch 100.0
set pdn_first_vdd 25.0
set pdn_met4_width 1.6
set pdn_met4_pitch 100.0

# placement
set place_density 0.60
set place_setup_margin 0.0
set place_slew_margin 20
set place_macro_buffer sky130_fd_sc_hd__buf_4
# A copy of a register gate drives its registers one stage after its own clock pin: at
# placement each copy's clock pin is set this far ahead of its registers' (sdlclkp_4 at
# about 25 fF at ss in the kit's tables). The copy groups are drawn together as blocks
# whose register columns stand this many register widths apart, and no block comes
# within the clearance of a macro or a channel blockage.
set place_copy_lead 0.47
set place_draw_spread 1.6
set place_draw_clearance 5.0

# clock-tree trial
set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size 60
set cts_cluster_diameter 100
set cts_root_offset 5.0
set cts_gate_reach 1500.0
set cts_gate_tries 6
set cts_stage_reach 300.0

# clock tree
set cts_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set cts_row_pitch 250.0
set cts_tap_pitch 125.0
set cts_tap_span 300.0
set cts_tap_min_sinks 100
set cts_tap_least_sinks 10
set cts_leaf_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_leaf_cluster_size 30
set cts_leaf_cluster_diameter 60
set cts_gate_copy_cell sky130_fd_sc_hd__sdlclkp_4
set cts_gate_cluster_size 8
set cts_gate_cluster_reach 60.0
set cts_tap_max_loads 16
set cts_leaf_registers 10
set cts_wide_width {met1 0.28 met2 0.28 met3 0.6 met4 0.6}
set cts_wide_spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6}

# scan
set scan_chains 8
set scan_column_width 30.0
set scan_lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_port_buffer sky130_fd_sc_hd__buf_4

# repair after the tree
set repair_setup_margin 0.05
set repair_hold_margin 0.1
set repair_hold_buffers 20

# routing
set route_antenna_iterations 5
set route_antenna_margin 30
set route_fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set route_end_iteration 64
set route_antenna_rounds 3
set route_late_fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1}
