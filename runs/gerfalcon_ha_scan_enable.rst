===========================================
gerfalcon_ha, scan enable tree at placement
===========================================

The top level places 4,410 scan flops on the spine and in the south strip,
and scan_en reaches them and the scan_en pins of the eight banks from the
south edge. In functional mode scan_en keeps 90 ps of the 900 ps period
outside and is timed to every scan flop and bank, so that the flow also
pads the shift paths for hold. The banks' views ask for scan_en at their
pins about 284 ps before the clock edge, which leaves about 500 ps for the
way up the spine to the north pair. Placed timing must reach a worst setup
slack of -45 ps or better at SS (0.63 V, 100 C) with 5% derates and 25 ps of
setup uncertainty. The tools' own log lines behind this record are kept in
``tools/excerpts/gerfalcon_ha_scan_enable.txt``.

1. Cause
========

The last placement missed by 117.9 ps, on scan_en to ``u_bank_7`` and
``u_bank_6`` alone. Timing-driven global placement had buffered scan_en as
one chain of twelve buffers from the port to the north pair, with its
fan-out to the scan flops hung along it, so the chain carried slews of up to
99 ps and reached ``u_bank_7`` at 709 ps.

2. Fix
======

``flow/gerfalcon_ha/scan_enable_tree.tcl`` runs before repair at placement
(``PRE_RESIZE_TCL``). It takes out the buffers and inverter pairs that
placement put on scan_en, checks that every scan flop and bank is among
the loads, and rebuilds the net as a trunk of BUFx16f cells up the lane
between the TSV field and the east spine stages (x = 149.3 um), with a node
at the south strip and at each pair's pin band. Each pair's node drives
both banks' scan_en pins. At each level a tap drives a tree of BUFx4f leaf
buffers of at most 24 scan enables and BUFx8 branches of at most 8 leaves,
each at the centre of what it drives. The trunk is dont_touch and routed on
M6 and M7, and the trees are left to repair. The procedures shared with the
clock trunk stand in ``flow/gerfalcon_ha/trunk.tcl``.

A first version left each level's fan-out to repair, which buffered it for
the slew limit of 320 ps alone (run B below). The trees of run C replaced
that.

Setup is now also repaired at placement
(``flow/gerfalcon_ha/post_resize.tcl``), because on the final bank views
the placed timing fell to between -67 and -186 ps on crossbar and register
paths, which placement alone does not repair. That repair
neither rebuilds logic nor removes buffers. In a trial that allowed both, a
rebuilt cell of spine stage 6 was placed beside the crossbar, legalization
moved it 320 um back into its fence, and the slack fell to -1,093 ps. Cells
that repair leaves inside a spine stage fence now join that fence
(``flow/gerfalcon_ha/fences.tcl``).

The synchronizer flops are out of the chains. With ``SCAN_EXCLUDE`` the
scan swap leaves the four flops of the request and acknowledge
synchronizers plain, beside the six reset synchronizer flops that have no
scan twin. On the current RTL 4,410 flops are swapped, the chains hold
1,448, 1,448, 1,446 and 68 flops, and ``make check-floorplan`` finds none of
the 10 synchronizer flops on a chain. ``tie_ports.tcl`` was removed, because
the stitch script now gives each scan output its own net and buffer. After
placement scan_out[16] to scan_out[19] are each driven by their own buffer,
and no tie cell is left without a load.

3. Results
==========

The table below gives the placed timing of each run. Run A used the bank
views from a placed bank in a scratch folder, runs B and C the bank's own
views of its placement, and run D the views of the routed bank. Hold is on
ideal clocks and only indicative.

=====  ==============================  ==========  ===========  =========  ===============
Run    scan_en                         WNS (ps)    TNS (ps)     Hold (ps)  u_bank_7/scan_en
=====  ==============================  ==========  ===========  =========  ===============
A      placement's own chain           -117.9      -167.0       +40.7      -117.9
B      trunk, taps left to repair      -21.4       -1,731.0     +13.8      not reported
C      trunk and fan-out trees         +28.3       0            +13.3      +49.0 (bank 6)
D      as C, setup repair, final view  +55.9       0            +12.7      +230.1
=====  ==============================  ==========  ===========  =========  ===============

In run D scan_en reaches ``u_bank_7`` at 408 ps on ideal clocks, against
709 ps in run A. The placement has 17,393 cells, and the design area is
88,887 um2 with the banks (63.7% of the core).

The early sign-off run on the placed DEF of run D passed, as shown below
(``build/signoff/top_early``, 40 s).

::

    PASS  placement    2 of 2 items passed, 7 s
    PASS  exceptions   3 of 3 items passed, 38 s
    PASS  constrained  19 of 19 items passed, 39 s
    PASS  sdc          21 of 21 items passed, 39 s
    SIGNOFF PARTIAL gerfalcon_ha (not signed off): 5 passed; ...

4. Constraint change
====================

With the clock tree built, the port delays count from a register at the
mean clock arrival, about 400 ps into the tree by the flow's estimate. scan_en also reaches the
clk_reg scan flops, and the crossing bound of 900 ps from clk_core to
clk_reg, which ignores the capture clock's latency but not the launch
reference's, then failed by 154 ps on their scan enables.
``constraints/gerfalcon_ha.sdc`` now bounds scan_en to the clk_reg flops by
the register port's 4.5 ns, because scan_en switches only between shift and
capture with both clocks at the shift period. scan_en was not put under
case analysis in the functional mode.

5. Not run or not checked
=========================

Shift-mode timing was not run in the flow, though sign-off's slack check
passes it on the final layout. A scan shift through the
stitched chains was not simulated, and the equivalence of the placed
netlist with the RTL was not checked. Run B was stopped at placement.
