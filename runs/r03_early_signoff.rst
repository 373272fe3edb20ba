R03: early sign-off of the placed levels
========================================

``signoff run --early`` was run on each placed DEF of R02. It times every mode and corner with ideal
clocks and no parasitics, and judges the constraints and taps.

First run: ``constrained`` failed on both levels.

- sfd_lane, func_a and func_b: ``8 inputs have no set_input_delay: scan_in[0] ...`` and the same for
  ``scan_out``.
- pewee_sfd, func_a and func_b: ``scan_clk`` had no input delay and ``u_lane0/scan_clk`` had no clock;
  ``rate_a to pclk, rate_b to pclk: no bound on the paths to u_apb.g_ack[0].u_ack_sync.stage1``.
- pewee_sfd, shift: the functional clock ports had no input delay, and the partitions' functional clock
  pins no clock.

Fixes: chain ends get delays against the clock of their own chain outside shift; clocks that reach only
test muxes in a mode are still defined there, so that the partition views' clock pins are clocked; the
lane-to-pclk crossings are bounded by one pclk period at clock level, because a partition output pin is
no valid start point. The bounds of crossings through partition pins were split: the partition keeps
500 ps of the lane period for pclk signals, and its view carries that share as the setup of the pin, so
the top bounds the whole path by the full period.

Second run: ``constrained`` and ``exceptions`` pass on both levels. ``sdc`` then asked for port entries
for the chain ends outside shift and for clock entries of the clocks defined outside their own modes,
which the sign-off configurations now give.
