.. ============================================================================
.. gerfalcon_ha_port_skew.rst   clock skew at the bank ports
.. ============================================================================

==========================================
gerfalcon_ha, clock skew at the bank ports
==========================================

The top level was taken from the clock tree to GDS on the current bank
views, on four threads, and judged with ``make port-clocks`` on the flow's
own final netlist and SPEF. That check compares the clock arrival of each
bank's port registers (S0 input flops, S5 and status output flops) with
that of the spine registers that launch into them or capture from them, and
bounds the difference by the 25 ps setup uncertainty, since the bank's
budgets count from one mean clock arrival. On the previous layout u_bank_0
read 25.2 ps and u_bank_6 27.7 ps at SS, with the bank's port registers
clocked after the spine registers facing them.

1. Cause
========

``post_cts.tcl`` balances the bank's clock pin against the taps with the
bank's latency from its slow timing view, the midpoint of
``min_clock_tree_path`` and ``max_clock_tree_path``. It took the first
entry of these tables, at zero input slew, where the midpoint is 190.4 ps.
The trunk's pair nodes give the banks' pins 12 to 41 ps of slew at SS, and
the view's midpoint then lies 4 to 14 ps higher (204.6 ps at 40 ps). The
banks with the slowest edges (u_bank_0, u_bank_6 and u_bank_7, 28 to 41 ps)
were therefore clocked latest against their spine registers.

The error can be seen at the clock tree stage. Taking the bank's latency at
each pin's own slew, the mean arrival of its port registers less the mean
arrival of the spine registers facing it, on placement estimates at SS,
came out as below. The routed layout read 1 to 4 ps lower at SS on every
bank and within 2 ps of it at FF.

The table below gives that estimate on the old tree.

=========  ==========  ============  ============  ======================
Bank       Pin slew    Latency,      Latency,      Port registers less
           SS          zero slew     pin slew      spine registers, SS
=========  ==========  ============  ============  ======================
u_bank_0   41.0 ps     190.4 ps      204.9 ps      +14.4 ps
u_bank_1   37.3 ps     190.4 ps      203.7 ps      +9.4 ps
u_bank_2   12.6 ps     190.4 ps      195.1 ps      -0.5 ps
u_bank_3   17.7 ps     190.4 ps      197.0 ps      +0.6 ps
u_bank_4   12.6 ps     190.4 ps      195.1 ps      +2.7 ps
u_bank_5   17.7 ps     190.4 ps      197.0 ps      +2.8 ps
u_bank_6   31.6 ps     190.4 ps      201.8 ps      +16.5 ps
u_bank_7   27.5 ps     190.4 ps      200.4 ps      +11.2 ps
=========  ==========  ============  ============  ======================

The balance also stopped a tap as soon as it was within one delay buffer
(20 ps at SS) of the latest, so a tap could be left up to 20 ps early. The
view's midpoint covers all the bank's registers. Measured on the bank's own
layout, its port registers alone lie 4.7 ps below it at SS, which makes
them earlier and works against the error above.

2. Fix
======

``post_cts.tcl`` now reads the two tables of the slow view with their slew
index and takes each bank's latency at the slew at its pin, measured at SS
in every round of the balance. A tap is padded to the nearest buffer
rather than to the one below, which leaves it within half a buffer of the
target, and the target is that of the first round, so that a tap that
overshoots does not raise the others. The trunk, the tree and the other
stages were not changed. The flow added 47 delay buffers, against 36 before.

A second change was tried and dropped. It balanced the mean of the SS and
FF arrivals, with the fast view at the fast slew, and chose each delay
buffer from five masters (BUFx2, BUFx4f and BUFx12f in LVT, BUFx2 and
BUFx4f in RVT) by trial, judged after legalization. FF improved to 13.7 ps
at most, but u_bank_6 read 25.0 ps at SS, because no buffer was small
enough to close its last 5 ps, and the corners split it 7 ps apart.

3. Results
==========

The table below gives the worst skew at each bank from ``make port-clocks``
on the flow's final netlist and SPEF. The kept fix is the first change.

=========  ===============  ===============  ===============
Bank       Before, SS / FF  Fix, SS / FF     Dropped, SS / FF
=========  ===============  ===============  ===============
u_bank_0   25.2 / 10.2      18.5 / 15.0      14.7 / 7.7
u_bank_1   18.5 / 9.1       21.4 / 8.3       18.7 / 10.5
u_bank_2   17.4 / 17.3      15.5 / 16.2      17.0 / 10.6
u_bank_3   17.1 / 18.2      16.1 / 17.3      13.6 / 13.7
u_bank_4   14.4 / 12.9      14.4 / 12.9      16.5 / 9.7
u_bank_5   15.3 / 14.6      15.1 / 14.7      15.9 / 10.2
u_bank_6   27.7 / 12.1      16.5 / 12.5      25.0 / 9.4
u_bank_7   22.7 / 8.1       20.1 / 16.5      13.9 / 11.5
=========  ===============  ===============  ===============

Every bank now keeps 3.6 ps or more below the bound. u_bank_1 is the worst
at SS. It was padded once, which left it 9 ps after the tap of its level
(460.4 against 451.3 ps on the estimates).

The table below compares the slacks. The flow's figures are those of
``make ci-flow-top``, and the flat ones those of ``make flat-timing`` on the
same netlist and SPEF, before and after. The flow's setup before is the
figure of the previous run, which was not checked again.

==============================  ========  ========
Figure                          Before    Fix
==============================  ========  ========
flow setup, SS, func            +51       +42.4
flow hold, FF, func and shift   +17       +17.1
flat setup, SS, func            +32.1     +32.1
flat hold, FF, func             +11.0     +11.0
flat hold, FF, shift            +11.9     +8.9
flat setup, SS, shift           +145.1    +140.3
sign-off setup, SS              n/a       +42.4
sign-off hold, FF               n/a       +15.4
==============================  ========  ========

The taps are padded up to the later banks, so the spine registers are
clocked 9 to 13 ps later at SS in the flat timing. The flow's worst setup
paths run from the epoch command inputs into ``u_epoch_ctrl``, and their 495
ps input delay counts from the mean clock arrival, which is now 464.5 ps
against 443.4 ps before. Flat hold in shift mode lost 3.0 ps and keeps +8.9
ps. The sign-off run (``signoff:skew_timing``) passed its timing groups
only. Static IR drop was not run again, and the top's power grid and bumps
were not changed.
