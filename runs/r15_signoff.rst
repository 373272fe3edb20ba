R15: hold at the partitions' pins in shift, and the R14 routing check
=====================================================================

Run R15 is the top of commit (see the README's status) rebuilt after one change to the ECO stage. Its
partition is R14's: the partition's ECO stage ran again on the new script and wrote the same database,
so its final database, GDS and views are R14's.

The R14 routing check, run alone
--------------------------------

The whole sign-off of R14 (record R14) had not ended; the logs of its routing check held router markers
in four of five strips. Run alone on the same layout (``signoff run signoff/pewee_sfd.toml --only routing
-j 4`` in the clean clone of b4dfdf9, 01:15 to 01:51 UTC)::

    PASS  routing      5 of 5 items passed, 2131 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The markers of the first logs are not in the check's verdict.

Hold at the partitions' pins in shift, flow against sign-off
------------------------------------------------------------

R14's sign-off read the top's worst hold in shift at FF as +0.3 ps (``u_xbar.exp_data[154]`` to
``u_lane1/exp_data[26]``, through the partition's view), and flat timing -0.6 ps on the same path; the
flow's ECO stage had ended at +10.1 ps. Timer sessions on R14's final database, shift at FF:

================================================ ============= ==========================================
Session                                          that path     worst hold, shift FF
================================================ ============= ==========================================
flow extraction, SS and FF loaded (as the ECO)   +12.6 ps      +10.1 ps (``pat_data`` input registers)
flow extraction, FF alone                        +12.6 ps      +7.3 ps (the same registers)
flow extraction, resistors not split             +14.8 ps      +7.0 ps
sign-off's FF parasitics read into the flow      +0.3 ps       +0.3 ps
================================================ ============= ==========================================

With sign-off's parasitics the flow's own timer gives sign-off's slack to 0.1 ps, so the difference is
the extraction's, not the timer's or the view's. Along the path, sign-off's parasitics have ``scan_clk``
reach the partitions' pins 30 to 34 ps later at FF than the flow's extraction (``u_lane1/scan_clk`` 243.4
against 209.4 ps; mean of early and late), and the top's registers about 21 ps later, so the capture
side gains more than the launch side. The trunk net into lanes 0 and 1 has the same total resistance in
both (2,646 and 2,655 ohm) and 5% more capacitance in sign-off; sign-off's extraction keeps each branch
as one resistor of about 1.1 kohm with its capacitance at the branch's nodes, the flow's splits it into
resistors under 50 ohm with the capacitance spread along it. Letting the flow's extraction keep long
resistors (``-max_res``) did not close the gap (the path then read +14.8 ps).

The gap at the partitions' input pins, shift at FF, endpoint by endpoint (all pins with slack under
40 ps in either session):

=========== ========= =============================================
Partition   pins      flow slack minus sign-off slack
=========== ========= =============================================
u_lane0     37        4.1 to 9.8 ps, median 5.7
u_lane1     115       10.0 to 16.5 ps, median 12.9
u_lane2     70        4.1 to 7.9 ps, median 6.6
u_lane3     129       6.0 to 9.3 ps, median 7.7
=========== ========= =============================================

In sign-off, the 19 endpoints under 5 ps in shift at FF are all partition pins (106 of the 131 under
10 ps); in func_a at FF there are none under 8 ps.

The fix: in shift, the ECO stage times the partitions' ``scan_clk`` pins with 24.5 ps of hold
uncertainty (the clock's 8 ps and the largest gap measured, 16.5 ps) in place of the clock's own,
and repairs to its 10 ps hold margin as before (``eco_pin_hold_uncertainty`` in the top's settings).
Only the ECO's session carries it; the constraints that sign-off and the hand-off read are unchanged.
A session of the flow with the pin uncertainty set gave the R14 path +0.6 ps (from +12.6 ps), so the
value replaces the clock's uncertainty at those pins rather than adding to it.
