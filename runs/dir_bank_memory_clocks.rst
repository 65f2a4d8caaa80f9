==========================================
dir_bank, memory clocks on the clock tree
==========================================

The directory bank has 3,329 scan flops and twelve memories on clk_core,
whose clock pins (rclk and wclk on each fakeregfile_128x64, clk on each log
memory) load 25 fF each. The tree builder would put the memories on a tree
of their own, so ``flow/dir_bank/pre_cts.tcl`` takes their clock pins off
the clock net and ``flow/dir_bank/post_cts.tcl`` hangs them on the register
tree once it is built. Three ways of hanging them were run with
``make cts-bank`` and judged by the stage checks and by sign-off. The tools'
own log lines are kept in ``tools/excerpts/dir_bank_memory_clocks.txt``.

1. Runs
=======

In the first run each memory clock pin joined the leaf net with a pin
nearest to it. Four memories landed on leaves behind the clock gates of
``u_flags`` and ``u_plru``, whose enables would have stopped their clocks.
The second run took only leaves that reach the clock port through buffers
alone. That run went on to the final layout, and sign-off found the worst
clock-pin slew of the bank on a leaf that carried four memory clock pins
(120 fF at a BUFx8), 259 ps at SS and 170 ps at TT, against the 60 ps at TT
that the clocks check allows. The third run gives each memory a BUFx12f of
its own, driven from the net ahead of the nearest ungated leaf buffer and
placed 1 um out in the memory's channel, so that the memory is clocked one
buffer after the same branch as the registers around it.

The table below compares the three runs after the clock tree. Runs 1 and 2
had another memory placement (see ``dir_bank_pin_access.rst``), and their
slacks are the flow's own after repair. Run 3 is the final layout.

=========================  ============  ============  ============
Figure                     Run 1         Run 2         Run 3
=========================  ============  ============  ============
memory clock hook-up       nearest leaf  ungated leaf  own buffer
setup WNS after repair     +4.8 ps       +10.6 ps      +20.4 ps
hold WNS after repair      +10.1 ps      +10.1 ps      +10.2 ps
hold buffers               826           1,008         326
worst clock-pin slew, TT   not timed     170 ps        30 ps
=========================  ============  ============  ============

The slew of run 2 is from the run with the final memory placement, which
had the same hook-up and 736 hold buffers.

2. Result
=========

With the memory buffers the tree has 187.8 to 207.4 ps of latency at SS and
19.6 ps of skew, and sign-off's clocks check passes on the routed bank, as
shown below (``build/signoff/bank_clocks``).

::

    slew/func/TT 30.436 ps (at most 60), u_check.s3_base[208]$_DFF_P_/CLK; 0 of 3329 pins over
    port_skew/func/SS/clk_core 0.015974 ns (at most 0.045), ...; 0 of 3329 port registers over
    figures: clock_latency_ns=0.189 clock_skew_ns=0.030 clock_slew_ps=30.4

The hold buffers fell from 736 to 326, because the memories are no longer
clocked late by a slow edge, and the hold buffers that had crowded the
mouth of the north log channel went with them (see
``dir_bank_first_route.rst``).

3. Not checked
==============

The memories' clock arrival is not balanced against the registers on
purpose: each memory buffer stands one level beside a leaf, up to 25 um from
it. The memories have a typical view only, so their clock-pin timing is an
estimate at SS and FF.
