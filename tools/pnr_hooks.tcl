# laypnr settings beyond OpenROAD's commands, sourced by flow/setup.tcl

# A few ends cannot meet at all (APB port-to-port paths under full input and output budgets): repair
# closes the others instead of giving the whole clock up as out of reach.
set_opt_config -close_reachable 1

# The top's strip is about an eighth full, yet at the default price of area its setup repair strung
# BUFx2 and BUFx3 along the crossbar's 300 to 400 um nets (RSZ-9933), so area is priced lower there.
if {$design eq "pewee_sfd"} {
  set_opt_config -area_per_period 20
}
