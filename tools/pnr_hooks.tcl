# laypnr settings beyond OpenROAD's commands, sourced by flow/setup.tcl

# A few ends cannot meet at all (APB port-to-port paths under full input and output budgets): repair
# closes the others instead of giving the whole clock up as out of reach.
set_opt_config -close_reachable 1

# The top's strip is about an eighth full, yet at the default price of area its setup repair strung
# BUFx2 and BUFx3 along the crossbar's 300 to 400 um nets (RSZ-9933), so area is priced lower there.
if {$design eq "pewee_sfd"} {
  set_opt_config -area_per_period 20
  # Repair strung BUFx2 to BUFx6 every 50 um along the crossbar and write-data nets, 25 to 40 ps a
  # stage (R12): it now chooses among all buffers, and long late nets on the global routes may take
  # twice the least width.
  set_opt_config -disable_buffer_pruning 1
  set_opt_config -wide_late_nets 2
}

# Repair on the routed database for the ECO stage: rounds of repair, routing and extraction, each
# taken back when it made timing worse. Its design repair counts 1,766 pins at or over its own limits
# on the top where sign-off counts 14 over the Liberty slew limit, and buffered 4,590 nets in one
# round, so it is left out; the ECO stage mends slews itself.
proc repair_routed {setup_margin hold_margin rounds rules} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -skip_design
}
