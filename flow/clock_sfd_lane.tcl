set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_route_layers

# The lane tree hangs below the glitch-free mux and serves both rates; core_clk and rx_wclk get a tree
# below their test muxes. scan_clk reaches every tree through the test muxes, and the tree builder
# delays its branches to the core and rx muxes to match the two gates of the lane path.
set macro_clock_pins [detach_macro_clock_pins]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

hang_macro_clock_pins $macro_clock_pins

# The top's own core_clk registers hang about 80 ps further behind the trunk than the partition's
# sinks, so core_clk enters the partition's test mux through a short buffer chain. The chain sits
# ahead of the mux, so scan_clk keeps its own balance with the lane tree.
for {set stage 0} {$stage < $core_clock_delay_stages} {incr stage} {
  insert_buffer -buffer_cell $core_clock_delay_cell -load_pins [get_pins u_clocks.u_tmux_core.u_mux/A1] \
    -buffer_name core_clk_delay -net_name core_clk_delay
}
