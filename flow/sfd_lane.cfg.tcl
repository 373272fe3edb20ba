# sfd_lane settings by stage

set design sfd_lane
set macro_masters {fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28}
set block_masters {}

# floorplan
# The outline follows the synthesized area: at the end of the flow, cells, taps and macros fill 62% of
# the core. Its aspect is chosen so that four partitions in a row, the channels and the top's strip
# make a 5:1 top.
set target_utilization 0.62
# The outline stays the one derived at RTL freeze (specification, section Outline at RTL freeze), which the
# top's outline and the specification's die area rest on; the floorplan check holds the utilization to the
# target within 1%.
set core_size {187.758 50.220}
# cell and tap area of the routed partition over the area after scan (run R09: 3,883.5 um2 after scan,
# 4,325.3 um2 of cells and 82.1 um2 of taps routed)
set layout_growth 1.14
# the core edge sits on the M4 track grid (0.048 um) as well as on rows, so that macro pins flush
# with it land on tracks
set core_margin 2.16
set top_aspect 5.0
set top_strip 100.0
set top_channel 8.0
set top_margin 2.16

# five macros along the south edge, flush with the core; R0 has its pins on the west edge, MY on the east
set macro_row {
  {exp_pair  {fakeregfile_64x64 u_exp_fifo.u_data.* MY}  {fakeregfile_64x64 u_exp_fifo.u_mask.* R0}}
  {rec_pair  {fakeregfile_32x46 u_rec_fifo.u_high.* MY} {fakeregfile_32x46 u_rec_fifo.u_low.* R0}}
  {table     {fakeram7_64x28 u_schedule.u_table.* R0}}
}
# The core-clock pins sit in the middle, between the two FIFO pairs. The facing pins of a pair share
# one channel; both channel and gap are 30 um because the row of tall macros leaves only the 12 um above
# them for east-west wires, and with 16 um a fifth of the core overflowed at global routing.
set macro_clock_gap 30.0
set macro_pair_channel 30.0
set macro_group_gap 10.0
# macros with a core-clock side, held near the clock pins
set core_clock_macros {fakeregfile_64x64 fakeregfile_32x46}
# rows stop this far from a macro
set macro_halo_x 1.08
set macro_halo_y 1.08

set tap_distance 25

# pins: layers and regions by group; a region is an edge and a span named after the macro row
set pin_hor_layers {M4}
set pin_ver_layers {M3 M5}
set pin_groups {
  {north     all        {rx_wclk rx_valid rx_data*}}
  {south     clock_gap  {core_clk rate_a rate_b scan_clk}}
  {south     exp_pair   {exp_valid exp_data* exp_credit*}}
  {south     rec_pair   {rec_valid rec_ready rec_data*}}
  {south     east_end   {cfg_* rate_sel_b irq_req* irq_ack*}}
  {south     west_end   {core_rst_n lane_rst_n scan_mode scan_en scan_in* scan_out*}}
}

# routing and power
set min_routing_layer M2
set max_routing_layer M5
set supply_pin_layer M5
set m5_strap_width 0.12
set m5_strap_spacing 0.072
# On a pitch of 5.4 um the thin rails left 0.65% of drop at the hold buffers beside the macros' pins
set m5_strap_pitch 4.32
# wide straps over the macros, five of each supply across the narrowest (6.08 um); three on a pitch
# of 2.16 left 0.65% of drop on VSS
set macro_strap_width 0.312
set macro_strap_spacing 0.096
set macro_strap_pitch 1.08
set macro_strap_offset 0.3

# scan: chains by clock domain, numbered in this order from scan_in[0]
set scan_enable_port scan_en
set scan_port_base 0
set scan_domains {
  {lane {rate_a rate_b} 6}
  {rx   {rx_wclk}       1}
  {core {core_clk}      1}
}
# synchronizer stages and the glitch-free mux select flops stay out of the chains
set scan_exclude {*.stage1$* *.stage2$* u_clocks.u_rate_mux.sync_* u_clocks.u_rate_mux.enable_*}
set scan_enable_fanout 32

# placement
# Uniform density spreads the cells over the whole core, so repair buffers and the clock tree find
# room everywhere, the FIFO channels between the macros included.
set place_density uniform
# Hold is repaired at the fast corner with ideal clocks: the margin covers the macros' hold on their
# inputs and the short scan paths, and leaves the tree's own skew to the clock tree step.
set setup_margin 0
set hold_margin 10

# clock tree
# SLVT buffers throughout, the largest at the roots. BUFx4f is left out: leaves of it with 38 to 41
# registers reached 97 ps of clock pin slew at the typical corner once routed.
# Estimates price clock wires as M5, on which the trunks are routed, instead of the platform's 51 ohm/um.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_route_layers M4-M5
# Skew and slew bounds of the tree builder at the slow corner, against the specification's 60 ps of
# skew within a clock and sign-off's 60 ps of clock pin slew at the typical corner. Leaves built to
# 50 ps here reached 63 ps at the typical corner once routed in the wider outline of R11.
set clock_max_skew 40
set clock_max_slew 40
# buffers ahead of the core_clk test mux, which bring the partition's core_clk sinks to the top's
set core_clock_delay_cell BUFx4f_ASAP7_75t_SL
set core_clock_delay_stages 4
set tree_setup_margin 0
set tree_hold_margin 10
# Repair also times shift on its own constraints, where the expected-data inputs count from the
# scan_clk mean of the lane registers and reach core_clk registers about 30 ps later (sign-off shift
# hold at FF missed by 3.7 ps with the flow constraints alone), and func_a, whose chain ends carry a
# budget of their own that the flow constraints leave to shift (scan_out[7] missed by 18 ps in R11).
set repair_modes {shift func_a}
# every switching port gets a buffer before the tree, which later repair keeps
set port_buffers 1

# global route
# The strip is 4.3 times as wide as it is tall and its east-west demand is 1.4 times the north-south,
# so the horizontal layers M2 and M4 keep their whole capacity: with 0.5 and 0.3 on them 7,000 gcell
# edges overflowed, most around the record FIFO pair. M3, a third used, keeps 0.15 for the vias that
# pass it, none since the M5 straps stand 4.32 um apart and wide ones cover the macros' columns (at 0.15
# two gcells above a record FIFO macro overflowed, and at 0.1 four to seven above it once the chains
# ended at their pins). M5 is the top layer, so no via lands on it from above, and its free tracks are needed
# over the record FIFO macro's corner, where 0.15 left one edge short.
set global_route_adjustments {M2 0 M3 0 M4 0 M5 0}
set route_setup_margin 0
set route_hold_margin 12

# eco
# The layout of the mended RTL left 30 pins over the slew limit after one round of buffering, on nets
# whose weak driver still gave the new buffer a slow edge: an INVx2 over 78 um, an SDFHx1 behind a
# BUFx12f (R20). Drivers are sized up and buffered again for up to three rounds.
set eco_slew_rounds 3

# fill
# each flavour has its own fillers, which continue its implant beside the cells
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
