R07: CI flow at the landed slot count (K = 8)
=============================================

The whole CI (``bash .ci/run``, which runs ``make ci``) was run on a clean clone of commit 890debb with
an empty HOME: lock, design and bench of both levels, mutants, the flow of both levels through
placement, the partition views, the early sign-off of each placed DEF and the own checks' bad cases.

=============== ============================== ==================================================
Figure          sfd_lane                       pewee_sfd
=============== ============================== ==================================================
cells           22,962 synthesized, 25,437     32,159 synthesized, 53,733 placed
                placed
setup at SS     rate_a +47.6 ps, core_clk      core_clk -47.7 ps (TNS -84.6 ps), rx_wclk3
                +193.6 ps, rx_wclk +301.9 ps   -36.9 ps, pclk +3162 ps
hold SS, FF     met                            met
floorplan check 39 of 39                       45 of 45
bench           10 of 10 runs                  8 of 10 runs, lane_rate_pct 100
mutants         28 of 30, 19 of 20             not run (two bench runs fail)
=============== ============================== ==================================================

Both misses at the top are open.

- core_clk, ``u_xbar.stage1[217]``: the crossbar's first stage again. With the smaller K = 8
  partition the outline, and with it the macros and the stage 1 fences, moved against R06, where the
  same flow met by 41.6 ps. The failing paths of this run have not been read yet; the stage 1 fences,
  which moved with the outline, are the first suspect.
- rx_wclk3, ``u_lane3/lane_rst_n``: the top bounds a raw reset through the partition pin by one core
  period (677.9 ps), but the partition keeps 700 ps of its own for the reset into its rx_wclk and lane
  domains, so the sum cannot meet. The partition's share for those domains must come down to the core
  domain's 377.9 ps, since the top's single bound through the pin covers every domain the reset reaches.
