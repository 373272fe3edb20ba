# pewee_sfd settings by stage

set design pewee_sfd
set macro_masters {fakeram_256x128}
set block_masters {sfd_lane}

# floorplan
# The outline is 5:1 around four partitions in a row along the north edge and the strip below them.
set top_aspect 5.0
# channels come out at 9.5 um once the partitions snap to the tracks
set top_channel 8.0
set top_margin 2.16
# rows between the partitions and the north core edge for the SerDes ports' input buffers, which
# otherwise went to the strip and back
set port_band 2.16
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}

# the ten 256x128 macros flush with the south core edge, in facing pairs, west to east;
# a pair is {west macro, pins east (MY)} {east macro, pins west (R0)}
set macro_pairs {
  {u_bank0.* u_bank1.*}
  {u_bank2.* u_bank3.*}
  {u_log0.*  u_log1.*}
  {u_bank4.* u_bank5.*}
  {u_bank6.* u_bank7.*}
}
# output registers and the hold buffers of both macros share the channel between a pair
set macro_pair_channel 14.0
# Registers are fenced where the read path plans them: each bank's output register in its pair's
# channel, arbiter and lane feeds in the middle, crossbar stage 2 below its partition. Crossbar stage 1
# is fenced for each lane and half, halfway between the half's banks and the lane's stage 2 (in the
# middle of each half alone, stage 2 of lane 1 missed by 156 ps).
# The data entries of the banks' write queues and their read pointer are fenced halfway to their
# bank. Fenced in the pair channels, they cost 12,500 more cells and left core_clk with 32 ps instead
# of 76 at the slow corner (R11); left free, they stayed in the middle (R12).
set fence_queue_registers {u_pat_in.g_queue*.data*}
set fence_queue_width 40.0
set fence_middle_width 80.0
# The APB's lane access registers join them: from the west edge the shared configuration bus ran up to
# 750 um to lane 3 in its 500 ps (R12). So do the pattern input register and pat_ready, beside the
# pattern pins: left free, the input register went up to 280 um towards one of its two write queues and
# missed the 270 ps input budget by 82 ps (R12).
set fence_middle_registers {u_arb.* u_feed* u_xbar.bank_macro* u_xbar.valid_macro* u_apb.cfg_*
                            u_pat_in.in_* u_pat_in.pat_ready*}
# Stage 2 takes the upper rows of the band above the macros, stage 1 the lower ones: 129 registers
# need about 50 um2 of a lane's 1,240.
set fence_lane_depth 6.48
# rec_ready joins them: from the collector in the middle it reached lane 3 through 290 um of wire and
# missed by 140 ps at global route, where the partition leaves it 200 ps of the core period
set fence_lane_registers {u_xbar.exp_data* u_xbar.exp_valid* u_collect.rec_ready*}
set fence_stage1_width 40.0
set fence_stage1_registers {u_xbar.stage1*}
# slivers left where fences meet are dropped
set fence_min_size 1.0
set macro_halo_x 1.08
set macro_halo_y 1.08
# the partitions keep their own rows; the top's rows stop this far from them
set block_halo 1.08

set tap_distance 25

# pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_groups {
  {north     lane0      {rx0_* rx_wclk0}}
  {north     lane1      {rx1_* rx_wclk1}}
  {north     lane2      {rx2_* rx_wclk2}}
  {north     lane3      {rx3_* rx_wclk3}}
  {south     pattern    {pat_valid pat_ready* pat_lane* pat_data*}}
  {south     fail       {fail_valid fail_ready fail_data*}}
  {west      all        {core_clk rate_a rate_b pclk scan_clk core_rst_n lane_rst_n presetn
                         psel penable pwrite paddr* pwdata* prdata* pready pslverr irq
                         scan_mode scan_en scan_in* scan_out*}}
}
# span of the pattern pins, centred on the south edge; the fail pins follow east of it
set pattern_span 160.0
set fail_span 60.0

# routing and power
set min_routing_layer M2
set max_routing_layer M7
# The grid is sized in the specification's power grid section. On M5 straps of 0.12 um 5.4 um apart and
# M7 straps 21.6 um apart, the clock buffers at the row ends beside the macros dropped 3.0% (R12).
set m5_strap_width 0.216
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 10.8
set block_m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_spacing 0.128
set m7_strap_pitch 10.8

# scan: the top's own chains, scan_in[32] upwards; chains 0 to 31 belong to the partitions
set scan_enable_port scan_en
set scan_port_base 32
set scan_domains {
  {core {core_clk} 7}
  {apb  {pclk}     1}
}
set scan_exclude {*.stage1$* *.stage2$*}
set scan_enable_fanout 32

# raw resets: repeater lines to the partitions' reset pins, below the clock trunks
set reset_trunks {core_rst_n lane_rst_n}
set reset_trunk_buffer BUFx12f_ASAP7_75t_SL
set reset_repeater_distance 130.0
set reset_trunk_depth 6.0
set reset_trunk_layers M6-M7

# placement
# Wires are priced as M6, where the timing plan puts the long crossbar, request and pattern nets
# (about 12 ohm and 0.17 fF a micron); the kit's default prices every wire as the lowest layers.
# Priced as M4, repair before routing strung and sized cells on the bank write paths until core_clk
# missed by 136 ps after the clock tree, with 26.7% SLVT (R11).
set signal_wire_layer M6
# Long nets get a repeater at least every 150 um, as the timing plan assumes, whatever layer the router
# gives them: on the global routes of R11 repair only resized cells and core_clk stayed 81 ps short.
set max_wire_length 150
# The strip is far from full: a density well above the utilization keeps the top's logic near the
# macros, pins and partition edges that it joins instead of spreading it thinly.
set place_density 0.60
set setup_margin 0
set hold_margin 10

# clock tree
# Trunks run from the west pins along the strip, one row apart under the partitions, to the middle of
# the partition clock pins, and branch there in an H to the four pins. pclk has no partition pin, so
# its trunk ends at its test mux in the middle.
set clock_trunks {core_clk rate_a rate_b scan_clk pclk}
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_repeater_distance 150.0
set clock_trunk_depth 4.0
set clock_mux_rows 6
# M7 runs north and south in this kit, so the east-west runs of the trunks lie on M6
set clock_trunk_layers M6-M7
set clock_tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_delay_buffer BUFx4f_ASAP7_75t_SL
set clock_macro_buffer BUFx6f_ASAP7_75t_SL
# skew and slew aims of the tree builder at the slow corner, against 60 ps of clock pin slew at the
# typical corner in sign-off
set clock_max_skew 30.0
set clock_max_slew 60.0
set clock_cluster_size 12
set clock_cluster_diameter 15
# partition latency from clock pin to sink at the slow corner, for views that carry none
set clock_partition_latency {core_clk 140.0 scan_clk 230.0}
set tree_setup_margin 0
set tree_hold_margin 10
# Repair also times shift on its own constraints, as in the partition, so that hold of the stream
# inputs against the scan_clk tree is seen before sign-off.
set repair_modes {shift}
# every switching port gets a buffer before the tree, which later repair keeps
set port_buffers 1

# global route
# The crossbar and the pattern and fail buses run east-west along the strip, so the horizontal layers
# M2, M4 and M6 keep their whole capacity, as in the partition. M3 and M5 keep a little for the vias
# that pass them: 0.10 and 0.05, since the grid's straps 2.7 um apart and their via stacks now take 16%
# of M5 and 4% more of M3 themselves. With 0.15 on both, one M3 gcell overflowed where the clock trunks
# branch in the middle (R13). M7 is the top layer.
set global_route_adjustments {M2 0 M3 0.10 M4 0 M5 0.05 M6 0 M7 0}
# Slew and wire repair on the global routes ahead of timing repair took 20 minutes and left hold
# misses of 194 ps on scan paths (R11), so the route stage repairs timing alone.
set route_repair_design 0
set route_setup_margin 0
# buffer chains on paths under 30 ps of slack that run more than 1.5 times the straight distance are
# buffered again (R13: -77 ps to +2 ps on the global routes)
set detour_slack 30.0
set detour_ratio 1.5
# Repair chose SLVT for a quarter of the top's cells (25.8% in R11, against at most 25%). After it,
# cells on the paths with most slack go back to LVT until the target share is met; taken down to 10.7%
# at 30 ps of slack, core_clk lost 80 ps (R12).
set slvt_recover_margin 40.0
set slvt_target 0.24
set route_hold_margin 12

# eco: repair on the routed wires, where the global routes' estimate missed
# Port registers more than 24 ps from core_clk's mean arrival at SS, against sign-off's 33.9 ps (5% of the
# period), are brought near it. Built to a 30 ps skew aim, the tree left a leaf of pattern input
# registers 37.6 ps late on the routed wires (R13), and in R18 two branches of them 46 to 54 ps late.
# First a late leaf's buffer takes its input from the nearest other net of the tree, within 80 um,
# that brings the leaf's port registers within 6 ps of the mean (at most two leaves a net); the
# leaf's own wires stay, so the slew at its registers does not change. Registers still late then
# move to the nearest leaf within 80 um that lies within 6 ps of the mean. In R18 the second step
# alone moved 307 registers to the leaf nearest the mean, up to 80 um away, and sign-off found the
# clock slew at 129 of their pins up to 82.8 ps at TT, against 60 ps. Setup at the pattern inputs
# then has little room (the route stage padded them for hold while their leaves were late), so the
# repair aims for 3 ps of setup margin.
set port_skew_clocks {core_clk}
set port_skew_aim 24.0
set port_skew_near 6.0
set port_skew_reach 80.0
set port_skew_max_sinks 16
set port_skew_leaf_moves 2
set eco_rounds 3
set eco_slew_rounds 3
# Sign-off's extraction read 325.9 ps at SS at _38309_/B, 202 um from its BUFx10, where the flow's read
# 314.6 ps against the 320 ps limit (R20), so the ECO stage repairs slew to 300 ps.
set eco_max_slew 300.0
set eco_setup_margin 3
set eco_hold_margin 10
# On the routed R14 top, sign-off's extraction has scan_clk reach the four partitions' pins 30 to 34 ps
# later at FF than the flow's extraction does, and the top's registers about 21 ps later, so hold at
# the partitions' pins in shift read 4 to 16.5 ps worse in sign-off (worst +0.3 ps, u_lane1/exp_data[26],
# where the flow read +12.6 ps). Timed with sign-off's parasitics, the flow's own timer gives sign-off's
# slack to 0.1 ps: the gap is the extraction's. In shift the ECO stage therefore times the partitions'
# scan_clk pins with the clock's 8 ps of hold uncertainty and the largest gap measured, 16.5 ps.
set eco_pin_hold_uncertainty {shift u_lane*/scan_clk 24.5}

# fill
# each flavour has its own fillers, which continue its implant beside the cells
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
