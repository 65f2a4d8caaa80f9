.. ============================================================================
.. integration.rst   what chip integration provides and can expect
.. ============================================================================

=================================
Gerfalcon-HA integration notes
=================================

1 Block
=======

Gerfalcon-HA is delivered to chip integration as one hardened block,
gerfalcon_ha, of 262.548 x 531.9 µm in ASAP7. It holds eight copies of the
hardened bank partition dir_bank (89.1 x 120.42 µm, u_bank_0 to u_bank_7)
around a vertical spine. Its ports and their protocol are given in the
Gerfalcon-HA interface, and its outline, pins, grid and bumps in the
Gerfalcon-HA floorplan note. It runs on clk_core at 900 ps and on clk_reg at
10 ns, in the modes func and shift.

Setup is closed at SS (0.63 V, 100 C), hold at FF (0.77 V, 0 C), and power
and static IR drop are taken at TT (0.7 V, 25 C). Times are in ps unless a
unit is given.

The figures come from the build of release 1.2. Release 1.2 changes the
bank in its metal layers alone, on the spare cells of release 1.1 (commit
93bda66), so that it answers the opcodes 6 and 7 as unsupported
(Gerfalcon-HA specification, section 12). The top's layout is release
1.1's, and its final DEF in this build is byte-identical to it, while its
GDS holds the patched bank. Every figure below was read from the runs of
this build, including those that equal release 1.1's. Section 11 names the
run behind each figure.

2 Clocks
========

2.1 Clock pins
--------------

The block has two clock pins, which are listed below. The two clocks are
asynchronous, and chip integration need not relate their phases.

=========  ===========================  =======  ==========  ===========================
Clock      Pin                          func     shift       Uncertainty, setup and hold
=========  ===========================  =======  ==========  ===========================
clk_core   south edge, M5, x = 131.292  900 ps   10 ns       25 and 8
clk_reg    west edge, M4, y = 16.668    10 ns    10 ns       25 and 8
=========  ===========================  =======  ==========  ===========================

clk_core drives the top's 4,474 clk_core registers, 106 spare flops and
the clock pins of the eight banks through a trunk in the spine. clk_reg
drives the 74 registers of the register port and 4 spare flops. The
insertion delays below assume a BUFx4_ASAP7_75t_R driving each clock pin,
as every other input.

2.2 Insertion delay at the top's registers
------------------------------------------

Each register's arrival is taken midway between its early and late
arrival, with the 5% derates of the constraints. The arrivals over all the
top's registers are given below.

=========  =========  ======================  ======================  ======================
Clock      Registers  SS mean (range)         TT mean (range)         FF mean (range)
=========  =========  ======================  ======================  ======================
clk_core   4,580      457.9 (445.6 to 471.6)  345.9 (333.6 to 360.7)  281.9 (268.4 to 298.2)
clk_reg    78         178.4 (177.3 to 179.3)  125.2 (124.4 to 125.8)  96.2 (95.6 to 97.0)
=========  =========  ======================  ======================  ======================

The counts include the spare flops, which hang on the same trees.

The registers behind the top's ports arrive as below.

===============  ===========================  =========  ================  ================
Ports            Registers                    Count      SS                FF
===============  ===========================  =========  ================  ================
mesh_req*        mesh ingress units           1,540      456.8 to 471.6    283.1 to 298.2
mesh_rsp*        response crossbar egress     244        453.5 to 471.4    282.2 to 297.9
epoch_*          epoch controller             64         457.7 to 461.9    281.8 to 284.4
reg_*            register port                74         177.3 to 179.3    95.6 to 97.0
===============  ===========================  =========  ================  ================

Every port delay of the block counts from the mean arrival of its clock.
The chip's tree must therefore treat the block's clk_core pin as a sink
with an insertion delay of 457.9 ps at SS and 281.9 ps at FF, and clock its
own registers that face the block at that mean. The delay changes by 175.9
ps between SS and FF, so a chip tree that is balanced at one corner is
offset at the other by the difference between its own change and the
block's. Timing must be closed at both corners with the numbers of the
hand-off constraints (section 10). The same holds for clk_reg with 178.4 ps
at SS and 96.2 ps at FF.

The top's clk_core registers lie within 25.9 ps of each other at SS, and
those on port paths within 13.7 ps of the mean.

2.3 Clocks at the banks
-----------------------

The bank clock pins lie inside the block and are balanced by its trunk, so
chip integration has nothing to balance there. The figures below let the
balance be judged. The mean clock arrival is that of every register of the
bank, from the top's clock port, in the flat timing run at SS. The skew is
that of every launching and capturing pair across the bank's boundary,
which the bank's budgets bound by the 25 ps of setup uncertainty
(Gerfalcon-HA specification, section 5.1). In the bank's own sign-off run
its registers lie 215.2 ps behind its clock pin at SS and 116.8 ps at FF.

=========  ==========================  ==================
Bank       Mean register arrival, SS   Worst skew, SS/FF
=========  ==========================  ==================
u_bank_0   456.2                       7.8 / 11.1
u_bank_1   450.9                       11.6 / 10.9
u_bank_2   458.8                       10.5 / 7.8
u_bank_3   456.5                       5.0 / 13.6
u_bank_4   454.1                       10.0 / 5.2
u_bank_5   450.9                       8.0 / 9.5
u_bank_6   451.5                       8.5 / 7.4
u_bank_7   447.4                       7.5 / 11.0
=========  ==========================  ==================

The mean arrivals of the banks differ by up to 11.4 ps, because the trunk
balances each bank's clock pin against the bank's latency at that pin's own
slew rather than against the arrivals themselves.

3 Resets
========

Both resets are active low, asserted asynchronously and released
synchronously inside the block. The chip can drive them from any source
and needs no synchronizer of its own. Their minimum lengths are given
below (Gerfalcon-HA specification, section 6.2).

===========  ================================  ====================================
Reset        Minimum low time                  Held low while it is low
===========  ================================  ====================================
rst_core_n   3 clk_core cycles and             mesh_link_up, every mesh_req<p>_credit
             3 clk_reg cycles                  and mesh_rsp<p>_valid,
                                               epoch_cmd_ready, epoch_evt_valid,
                                               reg_ack
rst_reg_n    3 clk_reg cycles                  reg_ack
===========  ================================  ====================================

The outputs go low from the edge of the reset on. Both resets may be
asserted together, and their order of release is free. After rst_core_n
rises the banks clear their directories in about 140 cycles, and then
mesh_link_up rises and stays high until the next core reset. The mesh
stops must send nothing while it is low. The register port works during
that time.

Each reset has an input delay of 0 on its own clock and a maximum delay of
900 ps from the pin, without clock latency, less the output delay where it
reaches a port. Removal and hold are not checked. At SS rst_core_n keeps
+866.7 ps of slack against its bound and rst_reg_n +832.5 ps.

4 Register port crossing
========================

The register port is a four-phase handshake on clk_reg (Gerfalcon-HA
interface, section 6). The request crosses into clk_core and the
acknowledge back into clk_reg, each through a two-flop synchronizer, while
address, write data and the write flag stay in the register port's flops.
The master must hold reg_write, reg_addr and reg_wdata stable from the
rise of reg_req until reg_ack is high, and must wait for reg_ack to fall
before it raises reg_req again. reg_rdata is valid while reg_ack is high.
reg_ack rises within about six clk_reg cycles of reg_req, against the 12
that the interface allows (Gerfalcon-HA specification, section 5.2).

The paths between the two clocks carry the block's only timing exception
of the crossing. They are bounded to 900 ps without clock latency in both
directions, and hold is not checked across. scan_en reaches the clk_reg
scan flops under a bound of 4.5 ns of its own. The chip's timing must keep
these exceptions, which the hand-off constraints carry.

5 Scan
======

5.1 Chains
----------

The block has 20 scan chains, from scan_in[k] to scan_out[k], which hold
31,298 flops. Each chain holds flops of one clock, so no shift path crosses
between the clocks. The ten synchronizer flops, six of the resets and four
of the register handshake, stand on no chain, and neither do the spare
flops, among them the register s3_unsupported of each patched bank
(section 12). The chains are listed below.

======  ================  ========  ======  =========  =================================
Chains  Flops             Clock     Pins    Inverting  Content
======  ================  ========  ======  =========  =================================
2b      1,673             clk_core  south   yes        u_bank_b, b = 0 to 7, first chain
2b+1    1,672             clk_core  south   no         u_bank_b, second chain
16      1,490             clk_core  south   no         top, clk_core flops
17      1,490             clk_core  south   no         top, clk_core flops
18      1,490             clk_core  south   no         top, clk_core flops
19      68                clk_reg   west    no         register port
======  ================  ========  ======  =========  =================================

An inverting chain delivers at scan_out the complement of what entered at
scan_in. The longest chain takes 16.73 µs to load at the 10 ns shift
period. The bank's two chains were traced on the patched bank's routed
netlist of this build, and the top's on its routed netlist with the patched
bank, 31,298 flops in 20 chains, as in release 1.1.

5.2 Modes and scan_en
---------------------

In shift mode scan_en is held at 1 and both clocks run at 10 ns. scan_en
is then a constant, and the timing of its change lies in functional mode.
There it has an input delay of 90 ps against the mean arrival of clk_core,
so that it reaches every scan flop and every bank's scan_en pin within the
900 ps cycle. It keeps +158.5 ps of setup at SS and +69.9 ps of hold at FF.
scan_en must change only with both clocks at the shift period.

The chain ports are timed in shift mode with 4.0 ns outside, 40% of the
period, for every chain. In functional mode the clk_core chain ports keep
360 ps and the clk_reg chain 4.0 ns, and their setup is not checked, since
they carry data only while scan_en is high. Capture has not been
simulated, and the project has made no test patterns.

6 Power
=======

6.1 Power at TT
---------------

The power runs of sign-off use the activity of the testbench's workload,
uniform random requests on all four ports at the saturated rate over
10,053 ns, without cell delays, so glitch power is left out. The results
are given below, with the current of each rail at 0.7 V.

================  ==========  ================  =========================
Level             Power       Of it, memories   Current per rail
================  ==========  ================  =========================
dir_bank          102.8 mW    98.4 mW           147 mA
gerfalcon_ha      835.3 mW    787 mW            1.19 A
================  ==========  ================  =========================

The banks draw 822.0 mW of the top's power, each with its own run's
figure, and the top's own cells 13.3 mW. The block draws 6.0 W/mm² over
its die.

6.2 Bumps and supply
--------------------

The block is supplied through the bump array of the Gerfalcon-HA floorplan
note, section 5. Chip integration must provide a pad 16 µm square at every
bump, over the M9 straps of its rail, because the pads are not drawn in
the block's layout. The rails are given below.

=====  =====  =========================  ================  ===================
Rail   Bumps  First bump                 Pitch on a rail   Mean current a bump
=====  =====  =========================  ================  ===================
VDD    91     (11.274, 15.95)            40 µm             13.1 mA
VSS    78     (31.274, 35.95)            40 µm             15.3 mA
=====  =====  =========================  ================  ===================

In the DEF the VDD and VSS pins are the ends of the M9 straps at the
north and south edges.

6.3 Static IR drop
------------------

The static IR-drop limit is 3% of the supply on each rail, counted from the
bumps, which the runs hold at 0.7 V. It is shared as 0.5% in a bank and
2.5% at the top, because the drops of the two levels add. The measured
drops are given below.

============  ===========================  ===============  ===============  =====
Level         Feed                         VDD              VSS              Share
============  ===========================  ===============  ===============  =====
dir_bank      top's M6 crossings of its    0.43% (2.97 mV)  0.38% (2.67 mV)  0.5%
              M5 pins at u_bank_6
gerfalcon_ha  bump pads on M9              1.88% (13.2 mV)  1.81% (12.6 mV)  2.5%
both          sum                          2.31%            2.19%            3%
============  ===========================  ===============  ===============  =====

The bank's worst point is its memory clock buffer clkbuf_memory_6 on both
rails. The top's worst points lie in u_bank_0 on VDD, at (67.534, 90.209),
and in u_bank_5 on VSS, at (195.423, 343.074). The top's run loads each
bank at its M5 pins and so counts the drop along them a second time, and
the sum is therefore on the safe side.

7 Port timing
=============

The port budgets are those of the Gerfalcon-HA specification, section
10.1, and Gerfalcon-HA port budgets gives them with their use. Every input
is driven by a BUFx4_ASAP7_75t_R and every output sees 10 fF. Every delay
counts from the mean clock arrival of its clock (section 2.2), and every
minimum is 0. The budgets are given below.

======================  =========  ============  ============  ================
Ports                   Clock      func, max     shift, max    Note
======================  =========  ============  ============  ================
mesh_*                  clk_core   360           4,000         in and out
epoch_*                 clk_core   495           5,500         in and out
reg_*                   clk_reg    4,500         4,500         in and out
scan_en                 clk_core   90            held at 1     input
chain ports 0 to 18     clk_core   360           4,000         hold only in func
chain ports 19          clk_reg    4,000         4,000         hold only in func
rst_core_n, rst_reg_n   own clock  0             0             900 ps bound
======================  =========  ============  ============  ================

Gerfalcon-HA port budgets tabulates the slack at each port, from the flat
timing of this build. In sign-off the epoch command inputs hold the
block's worst setup slack, +31.7 ps of the 380 ps that their 495 ps outside
leaves inside, on the path from epoch_cmd_valid to
u_epoch_ctrl.command_ready. The worst hold slack, +17.3 ps at FF, lies on a
scan path between two flops of the ingress unit of port 0. Of the inputs,
epoch_evt_ready keeps the least hold, +19.0 ps into
u_epoch_ctrl.event_valid, and the mesh inputs keep +28.6 ps.

Sign-off times the top with the banks as their timing views. Flat timing
of both levels, on the same extraction with the patched bank's own netlist
and parasitics, closes with +35.0 ps of setup and +9.9 ps of hold in func,
and +134.0 ps and +10.5 ps in shift. The worst flat paths in func are epoch
input paths of the top alone, from epoch_cmd_valid into
u_epoch_ctrl.command_ready for setup and from epoch_evt_ready into
u_epoch_ctrl.event_valid for hold, and in shift setup it is the register
port crossing into u_csr_block.read_data. The bank ports use 80.7 to 228.0
ps of their 550 ps outside.

8 TSV field
===========

The field for the stacked cache die is 36 x 36 µm, its stress keep-out
included, at x = 101.274 to 137.274 and y = 194.76 to 230.76 (Gerfalcon-HA
specification, section 8.3). The block places no TSV. It keeps the field
free of cells and of wires and supply shapes on M1 to M4. The layers
above are not kept free. Signal wires cross the field on M5 to M7 (244,
172 and 110 nets) with their repeaters outside it, and supply straps cross
it on M5 to M9. The final DEF, and so the hand-off DEF, holds the field's
placement blockage and its routing blockages on M1 to M4, as the routed
database does.

9 Typical-only memory views
===========================

The fakeram memories have a typical Liberty view alone. The flow and
sign-off use it at every corner, with the memories' cell delays derated by
10% early and late. The figures below rest on those views and are
estimates.

===========================================  ===============================
Figure                                       Value
===========================================  ===============================
bank setup slack at a memory pin, SS         +351.5 or more
bank hold slack at a memory pin, FF          +17.2 or more
memory power                                 98.4 mW a bank, 787 mW in all
power, currents and IR drops of section 6    as given there
===========================================  ===============================

The bank's ports are driven and captured by flops, so no port arc of the
bank's timing views passes a memory pin, and the top's timing does not rest
on the memory views.

10 Hand-off views
=================

``make handoff`` writes the views of each level into build/handoff/LEVEL,
for gerfalcon_ha and for dir_bank, with a manifest of their checksums. They
are listed below.

==============  ==========================  ======================================
View            File                        Content
==============  ==========================  ======================================
database        LEVEL.odb                   the routed layout in the router's own
                                            format, which other tools read
                                            through the DEF
DEF             LEVEL.def                   the routed layout
GDS             LEVEL.gds                   the layout, with the bank's GDS inside
                                            the top's and the memories as empty
                                            cells
LEF             LEVEL.lef                   the abstract, which closes every
                                            layer over the die, M1 to M9 at the
                                            top and M1 to M5 in the bank
Liberty         LEVEL_slow.lib,             one timing view for each corner
                LEVEL_typical.lib,
                LEVEL_fast.lib
netlist         LEVEL.v                     the routed netlist without fill, decap
                                            and tap cells
SPEF            LEVEL_slow.spef,            sign-off's extraction, one copy for
                LEVEL_typical.spef,         each corner
                LEVEL_fast.spef
SDC             LEVEL_func.sdc,             one standalone file for each mode,
                LEVEL_shift.sdc             whose port delays carry the mean
                                            clock arrival of each corner as
                                            numbers
==============  ==========================  ======================================

The chip routes nothing across the block, because the top's abstract
closes all its layers. The timing views are written from the constraints
without their driving cell, so that no arc counts the assumed driver. The
standalone constraints hold plain SDC commands alone, and their port
delays hold only for the layout they were written from. The kit has one
set of RC rules, so the three SPEF files are alike and the corners differ
in their cells alone. The figures of this document come from the sign-off
runs and were not read back from the hand-off views.

11 Runs behind the figures
==========================

The figures of this document come from the runs below, all on the build of
release 1.2. A run named signoff:NAME is a sign-off run of that build, and
a run named make TARGET is one of the project's own checks, which it runs
on the top's sign-off extraction with the patched bank's own netlist and
parasitics.

===============================  ===============================================
Run                              Figures
===============================  ===============================================
signoff:gerfalcon_ha_eco         insertion delays and their ranges, clock
                                 skew and port skew of the top, worst port
                                 slacks, reset and scan_en slacks, top power,
                                 top IR drop, DRC windows, mutants of the top
signoff:dir_bank_eco             bank power and memory power, bank IR drop
                                 fed at the crossings of u_bank_6, slack at
                                 memory pins, the bank's own clock latency,
                                 mutants of the bank
make port-clocks                 worst skew across each bank boundary
make flat-timing                 flat slacks of both levels, bank port use,
                                 mean clock arrival at each bank's registers
chain trace of make              every chain, its length, clock and
scan-sim-top                     inversion, on the routed netlists of this
                                 build with the patched bank
final DEF of each level          pins, bumps, TSV field and spare cells, as in
                                 the Gerfalcon-HA floorplan note
===============================  ===============================================

The top's final DEF is release 1.1's, byte for byte, and the bank's is that
of the patch. The scan shift simulation of every chain through both levels
(make scan-sim-bank and make scan-sim-top) ran on the routed netlists with
the patched bank and passed, with every bit compared right. The top's
netlist is unchanged from release 1.1, which the frozen check of
signoff:gerfalcon_ha_eco confirms. The README gives the verdicts of both
sign-off runs and of the release bars.

12 Spare cells
==============

Both levels carry clusters of spare cells for a metal-only fix (Gerfalcon-HA
specification, section 8.6). Every cluster holds the same cells, with all
inputs tied low by its own tie cell on the net spare_cNN_tie_lo and all
outputs open until a fix uses them, and every instance is named
spare_cNN_ROLE. A dir_bank holds 14 clusters and the top's own logic 55, so
the block holds 167 in all. The table below counts the cells of one bank, of
the top's own logic and of the whole block with its eight banks, and the
cells of each bank that release 1.2 uses.

====================  ======  =======  ======  ==========  ==================================
Cell                    Bank  Top own   Block  Used, bank  Use
====================  ======  =======  ======  ==========  ==================================
INVx2_ASAP7_75t_R         28      110     334           1  inverter, or the select of the mux
BUFx4f_ASAP7_75t_R        14       55     167           0  buffer
NAND2x2_ASAP7_75t_R       28      110     334           2  2-input NAND
NOR2x2_ASAP7_75t_R        28      110     334           2  2-input NOR
AOI22x1_ASAP7_75t_R       14       55     167           0  AND-OR-invert
OAI22x1_ASAP7_75t_R       14       55     167           0  OR-AND-invert
XOR2x2_ASAP7_75t_R        14       55     167           0  exclusive OR
AO22x2_ASAP7_75t_R        14       55     167           1  2:1 mux with an inverter
DFFHQNx1_ASAP7_75t_R      28      110     334           1  flop on the local clock tree
TIELOx1_ASAP7_75t_R       14       55     167           0  tie of the cluster's inputs
====================  ======  =======  ======  ==========  ==================================

The gates and tie cells are dont_touch in the layout databases. The spare
flops have no reset and no scan, and hang on the local clock tree (clk_core,
or clk_reg beside the register port), so a fix that uses one needs no clock
wiring. Every logic cell of either level has a cluster within 25 µm of it.
The position of every cluster, the cells nearest each and the largest
distance are given in the spare cell tables of dir_bank and gerfalcon_ha,
which the build writes from the routed DEF.

Release 1.2 uses 7 spare cells of each bank, all in the clusters c04 and
c05, and none of the top's. The patched bank's spare cell table (dir_bank
spare cells, written from the final DEF of release 1.2's bank) lists them
in its section 4 with the net of every pin. They are given below with the
net that each drives.

========  =====  ====================  =======================
Cluster   Role   Cell                  Output net
========  =====  ====================  =======================
c04       nand0  NAND2x2_ASAP7_75t_R   eco_s2_op_reserved_n
c04       nor0   NOR2x2_ASAP7_75t_R    eco_s2_unsupported
c04       dff0   DFFHQNx1_ASAP7_75t_R  eco_s3_unsupported_n
c05       nor0   NOR2x2_ASAP7_75t_R    eco_s3_unsupported_live
c05       nand1  NAND2x2_ASAP7_75t_R   eco_s3_not_served
c05       inv0   INVx2_ASAP7_75t_R     eco_s3_served
c04       mux0   AO22x2_ASAP7_75t_R    eco_s4_status_2_next
========  =====  ====================  =======================

The new register s3_unsupported is the spare flop dff0 of c04. It hangs on
the bank's clock tree like every spare flop, has no reset and stands in no
scan chain, so scan does not cover its faults. The chains are unchanged
(section 5.1). The register needs no reset, because the S2 live bit is low
in reset and every use of the register is qualified by the S3 live bit
(Gerfalcon-HA specification, section 12.2). Every cluster of the patched
bank keeps an unused gate, and no logic cell of the bank lies farther than
21.9 µm from such a cluster.

13 Known limits
===============

The limits below were known when this document was written.

* The bank's IR run is fed at the crossings of u_bank_6, in pair 3, which
  gave the largest drop of the four pairs (Gerfalcon-HA specification,
  section 9). The top's IR run loads each bank at its M5 pins and so counts
  the drop along them a second time.
* The design has 134,940 logic cells against the plan's 272,000
  (Gerfalcon-HA specification, section 8.5). It is neither padded nor cut.
* The top's layout was built and balanced against release 1.1's bank views.
  The patched bank's views keep its clock latency and differ from those
  views by at most 1.56 ps on a port arc at the slow corner (make
  eco-compare-views). Sign-off, flat timing and the port clock check of the
  top read the patched bank.
* The memories have no layout, so the GDS is incomplete and LVS traced
  wires to the memories' pins only. The kit has no LVS deck, so no device
  was extracted.
* Sign-off's DRC deck ran on 292 of the top's 1,458 windows and on 36 of
  the bank's 117, and did not judge 409,409 markers in 16 rules at the top
  and 22,865 in 11 rules in the bank, which the kit's stock blocks break
  too. The chip's own run must cover the rest.
* The bump pads are not drawn, and current density is not judged.
* Crosstalk is neither constrained nor checked.
* The equivalence proofs match registers freely rather than one to one and
  let an X of the reference take either value, and the top's run has the
  glitch and crossing rules off. The patched bank's proof against its RTL
  is not complete, since 344 of its 11,520 compare points rest on 64
  random runs of 20,000 cycles instead.
* The register s3_unsupported of each bank is in no scan chain, so scan
  does not cover its faults.
* The scan shift simulation has no delays and tests shift alone, not
  capture.
* Two mutants survive the testbench, and both change timing only: draw 5 of
  the bank, an inverted clock of a pseudo-LRU clock gate, and draw 27 of
  the top, an inverted write clock of one directory macro. Counted with the
  bank's own bench alone, as at a release, the bank's run reads the same.
