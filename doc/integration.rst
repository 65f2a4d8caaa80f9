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
Gerfalcon-HA floorplan note. It runs on clk_core and on clk_reg at 10 ns,
in the modes func and shift.

One layout of each level is built and signed off at two speed grades,
which differ in the clk_core period of func mode alone: 900 ps at the base
grade and 833 ps at the 1.2 GHz grade (Gerfalcon-HA specification, section
13.1). Both grades are a drop-in for release 1.2, with its function cycle
for cycle, its outline, pin edges and port names, and its mean clk_core
arrival. Release 1.2's answer to the opcodes 6 and 7 is part of the bank's
RTL.

Setup is closed at SS (0.63 V, 100 C), hold at FF (0.77 V, 0 C), and power
and static IR drop are taken at TT (0.7 V, 25 C). Times are in ps unless a
unit is given.

The figures come from the build of release 1.3, whose layouts were closed
with the constraints of the 1.2 GHz grade, except in sections 9 and 14,
which give those of the release 1.4 build of commit 43d54e4. Where a figure depends on the
grade, both are given. Section 11 names the run behind each figure.

2 Clocks
========

2.1 Clock pins
--------------

The block has two clock pins, which are listed below. The two clocks are
asynchronous, and chip integration need not relate their phases.

=========  ===========================  ===============  ==========  ===========================
Clock      Pin                          func             shift       Uncertainty, setup and hold
=========  ===========================  ===============  ==========  ===========================
clk_core   south edge, M5, x = 131.292  900 or 833 ps    10 ns       25 and 8
clk_reg    west edge, M4, y = 16.668    10 ns            10 ns       25 and 8
=========  ===========================  ===============  ==========  ===========================

clk_core drives the top's 4,474 clk_core registers, 108 spare flops and
the clock pins of the eight banks through a trunk in the spine. clk_reg
drives the 74 registers of the register port and no spare flop. The
insertion delays below assume a BUFx4_ASAP7_75t_R driving each clock pin,
as every other input.

2.2 Insertion delay at the top's registers
------------------------------------------

Each register's arrival is taken midway between its early and late
arrival, with the 5% derates of the constraints. The arrivals over all the
top's registers are given below. They do not depend on the grade, and both
sign-off runs of the top give the same figures.

=========  =========  ======================  ======================  ======================
Clock      Registers  SS mean (range)         TT mean (range)         FF mean (range)
=========  =========  ======================  ======================  ======================
clk_core   4,582      457.4 (448.1 to 468.9)  346.5 (340.0 to 356.4)  283.1 (274.5 to 295.3)
clk_reg    74         173.4 (172.3 to 174.5)  121.8 (120.3 to 122.9)  93.7 (92.0 to 94.9)
=========  =========  ======================  ======================  ======================

The clk_core count includes the spare flops, which hang on the same tree.

The registers behind the top's ports arrive as below.

===============  ===========================  =========  ================  ================
Ports            Registers                    Count      SS                FF
===============  ===========================  =========  ================  ================
mesh_req*        mesh ingress units           1,540      448.1 to 465.0    280.0 to 295.3
mesh_rsp*        response crossbar egress     244        448.4 to 464.5    279.0 to 294.7
epoch_*          epoch controller             64         451.2 to 458.4    278.1 to 285.3
reg_*            register port                74         172.3 to 174.5    92.0 to 94.9
===============  ===========================  =========  ================  ================

Every port delay of the block counts from the mean arrival of its clock.
The chip's tree must therefore treat the block's clk_core pin as a sink
with an insertion delay of 457.4 ps at SS and 283.1 ps at FF, and clock its
own registers that face the block at that mean. These are release 1.2's
457.9 ps and 281.9 ps within the 5 ps that the hand-off check allows
(Gerfalcon-HA specification, section 13.3), so a chip tree built for
release 1.2 can stay as it is. The delay changes by 174.3 ps between SS and
FF, so a chip tree that is balanced at one corner is offset at the other by
the difference between its own change and the block's. Timing must be
closed at both corners with the numbers of the hand-off constraints
(section 10). The same holds for clk_reg with 173.4 ps at SS and 93.7 ps at
FF, which is 5.0 ps and 2.5 ps earlier than release 1.2's.

The top's clk_core registers lie within 20.8 ps of each other at SS. Those
behind the ports lie within 11.5 ps of the mean at SS and 12.2 ps at FF,
against the 5% of the clk_core period (41.65 ps at 833 ps) that sign-off's
clock check allows.

2.3 Clocks at the banks
-----------------------

The bank clock pins lie inside the block and are balanced by its trunk, so
chip integration has nothing to balance there. The figures below let the
balance be judged. The mean clock arrival is that of every register of the
bank, from the top's clock port, in the flat timing run at SS. The skew is
that of every launching and capturing pair across the bank's boundary,
which the bank's budgets bound by the 25 ps of setup uncertainty
(Gerfalcon-HA specification, section 5.1). Neither depends on the grade. In
the bank's own sign-off runs its registers lie 207.4 ps behind its clock
pin at SS and 113.6 ps at FF.

The mean register arrival and the worst skew of each bank are given below.
The skew is the largest of the launching and capturing pairs at SS and at
FF, of either sign.

=========  ==========================  ==================
Bank       Mean register arrival, SS   Worst skew, SS/FF
=========  ==========================  ==================
u_bank_0   454.5                       10.7 / 10.0
u_bank_1   467.6                       16.7 / 4.9
u_bank_2   459.1                       16.3 / 19.7
u_bank_3   458.1                       16.7 / 16.9
u_bank_4   456.8                       5.9 / 9.7
u_bank_5   454.4                       7.6 / 11.8
u_bank_6   453.6                       15.7 / 14.8
u_bank_7   449.0                       19.7 / 18.4
=========  ==========================  ==================

The mean arrivals of the banks differ by up to 18.6 ps, and every bank
keeps its worst skew within the 25 ps at both corners.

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

Each reset has an input delay of 0 on its own clock. In func mode it is
bounded by a maximum delay of one clk_core period from the pin, without
clock latency, less the output delay where it reaches a port. The bound is
900 ps at the base grade and 833 ps at the 1.2 GHz grade, and shift mode
keeps 833 ps at both. Removal and hold are not checked. The slack in func
mode at SS is given below.

===========  ==============  ==============
Reset        900 ps grade    833 ps grade
===========  ==============  ==============
rst_core_n   +873.4          +806.4
rst_reg_n    +819.0          +752.0
===========  ==============  ==============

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
of the crossing. In func mode they are bounded to one clk_core period
without clock latency in both directions, 900 ps or 833 ps by grade, and
shift mode keeps 833 ps. Hold is not checked across. scan_en reaches the
clk_reg scan flops under a bound of 4.5 ns of its own. The chip's timing
must keep these exceptions, which the hand-off constraints of each grade
carry.

5 Scan
======

5.1 Chains
----------

The block has 20 scan chains, from scan_in[k] to scan_out[k], which hold
31,306 flops. Each chain holds flops of one clock, so no shift path crosses
between the clocks. The ten synchronizer flops, six of the resets and four
of the register handshake, stand on no chain, and neither do the spare
flops. The register u_check.s3_unsupported of each bank is reset and
stands on a chain like its neighbours (Gerfalcon-HA specification, section
13.2). The chains are listed below.

======  ================  ========  ======  =========  =================================
Chains  Flops             Clock     Pins    Inverting  Content
======  ================  ========  ======  =========  =================================
2b      1,673             clk_core  south   yes        u_bank_b, b = 0 to 7, first chain
2b+1    1,673             clk_core  south   yes        u_bank_b, second chain
16      1,490             clk_core  south   no         top, clk_core flops
17      1,490             clk_core  south   no         top, clk_core flops
18      1,490             clk_core  south   no         top, clk_core flops
19      68                clk_reg   west    no         register port
======  ================  ========  ======  =========  =================================

An inverting chain delivers at scan_out the complement of what entered at
scan_in. The longest chain takes 16.73 µs to load at the 10 ns shift
period. The chains were traced on the routed netlists of this build, the
bank's within the top's.

5.2 Modes and scan_en
---------------------

In shift mode scan_en is held at 1 and both clocks run at 10 ns. scan_en
is then a constant, and the timing of its change lies in functional mode.
There it has an input delay of 90 ps against the mean arrival of clk_core,
so that it reaches every scan flop and every bank's scan_en pin within the
clk_core cycle. Its setup slack at SS is +116.7 ps at the base grade and
+49.7 ps at the 1.2 GHz grade, and its hold slack at FF is +62.8 ps at
both, each at the scan_en pin of a bank. scan_en must change only with both clocks at the shift period.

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
uniform random requests on all four ports at the saturated rate, without
cell delays, so glitch power is left out. The workload runs over 10,053 ns
at the base grade and over 9,531 ns at the 1.2 GHz grade, whose clk_core
the power check measured at 834 ps. The results are given below, with the
current of each rail at 0.7 V.

================  =======  ============  ================  ================
Level             Grade    Power         Of it, memories   Current per rail
================  =======  ============  ================  ================
dir_bank          900 ps   102.9 mW      98.4 mW           147 mA
dir_bank          833 ps   111.1 mW      106.2 mW          159 mA
gerfalcon_ha      900 ps   836.5 mW      786.9 mW          1,195 mA
gerfalcon_ha      833 ps   902.8 mW      849.4 mW          1,290 mA
================  =======  ============  ================  ================

The current of a rail is the power over the 0.7 V supply, for the block at
the 1.2 GHz grade 902.8 mW / 0.7 V = 1,290 mA. The top's run counts each bank with the
power of the bank's run at the same grade. At the 1.2 GHz grade the eight
banks take 888.4 mW of the block's 902.8 mW and the top's own cells
14.4 mW, of which 0.0066 mW is leakage.

6.2 Bumps and supply
--------------------

The block is supplied through the bump array of the Gerfalcon-HA floorplan
note, section 5. Chip integration must provide a pad 16 µm square at every
bump, over the M9 straps of its rail, because the pads are not drawn in
the block's layout. The rails are given below, with the mean current a bump
at each grade. It is the rail's current of section 6.1 over the rail's
bumps, for VDD at the 1.2 GHz grade 1,290 mA / 91 = 14.2 mA.

=====  =====  =========================  ================  ============  ============
Rail   Bumps  First bump                 Pitch on a rail   900 ps grade  833 ps grade
=====  =====  =========================  ================  ============  ============
VDD    91     (11.274, 15.95)            40 µm             13.1 mA       14.2 mA
VSS    78     (31.274, 35.95)            40 µm             15.3 mA       16.5 mA
=====  =====  =========================  ================  ============  ============

In the DEF the VDD and VSS pins are the ends of the M9 straps at the
north and south edges.

6.3 Static IR drop
------------------

The static IR-drop limit is 3% of the supply on each rail, counted from the
bumps, which the runs hold at 0.7 V. It is shared as 0.5% in a bank and
2.5% at the top, because the drops of the two levels add. The bank's run
is fed where the top's M6 straps cross its M5 pins at u_bank_6, and the
top's at the bump pads on M9. The measured drops are given below.

============  =======  ===============  ===============  =====
Level         Grade    VDD              VSS              Share
============  =======  ===============  ===============  =====
dir_bank      900 ps   0.43% (2.98 mV)  0.38% (2.67 mV)  0.5%
dir_bank      833 ps   0.46% (3.21 mV)  0.41% (2.88 mV)  0.5%
gerfalcon_ha  900 ps   1.89% (13.2 mV)  1.81% (12.7 mV)  2.5%
gerfalcon_ha  833 ps   2.04% (14.3 mV)  1.95% (13.7 mV)  2.5%
============  =======  ===============  ===============  =====

The bank's worst points are its memory clock buffers, clkbuf_memory_2 on
VDD and clkbuf_memory_6 on VSS, at both grades. The top's worst points lie
on the bank pins, on u_bank_0 at (67.534, 90.209) for VDD and on u_bank_5
at (195.423, 343.074) for VSS. The sums of the two levels against the 3%
limit are given below.

=======  ========  ========
Grade    VDD       VSS
=======  ========  ========
900 ps   2.31%     2.19%
833 ps   2.50%     2.36%
=======  ========  ========

The top's run loads each bank at its M5 pins and so counts the drop along
them a second time, so the sum of the two levels is on the safe side.

7 Port timing
=============

The port budgets are those of the Gerfalcon-HA specification, section
10.1, and Gerfalcon-HA port budgets gives them with their use at each
grade. Every input is driven by a BUFx4_ASAP7_75t_R and every output sees
10 fF. Every delay counts from the mean clock arrival of its clock (section
2.2), and every minimum is 0. The budgets are the same in time at both
grades, and they are given below.

======================  =========  ============  ============  =======================
Ports                   Clock      func, max     shift, max    Note
======================  =========  ============  ============  =======================
mesh_*                  clk_core   360           4,000         in and out
epoch_*                 clk_core   495           5,500         in and out
reg_*                   clk_reg    4,500         4,500         in and out
scan_en                 clk_core   90            held at 1     input
chain ports 0 to 18     clk_core   360           4,000         hold only in func
chain ports 19          clk_reg    4,000         4,000         hold only in func
rst_core_n, rst_reg_n   own clock  0             0             bound of section 3
======================  =========  ============  ============  =======================

Gerfalcon-HA port budgets tabulates the slack at each port from flat
timing at each grade. The top's sign-off runs give the worst slacks below in
func mode, setup at SS and hold at FF.

======================  ============  ============  ==============================================
Figure                  900 ps grade  833 ps grade  Path
======================  ============  ============  ==============================================
setup                   +94.4         +27.4         epoch_cmd_valid to u_epoch_ctrl.state[1]
hold                    +14.9         +14.9         scan path between two flops of the ingress
                                                    unit of port 2
hold of an epoch input  +15.4         +15.4         epoch_cmd_op[0] to u_epoch_ctrl.commit_slot
hold of a mesh input    +15.2         +15.2         mesh_req0_data[10] into the ingress unit of
                                                    port 0
setup of an output      +192.9        +125.9        u_epoch_ctrl.command_ready to epoch_cmd_ready
======================  ============  ============  ==============================================

The epoch inputs hold the block's worst setup slack at both grades. Their
495 ps outside leaves 380 ps inside at 900 ps and 313 ps at 833 ps, after
the 25 ps of setup uncertainty. Each sideband input passes one or two gates
to the flops that it reaches (Gerfalcon-HA specification, section 13.2).

Sign-off times the top with the banks as their timing views. Flat timing
of both levels, on sign-off's extraction of the top with the bank's routed
netlist and parasitics, gives the worst slacks below.

======================  ============  ============  ==========================================
Figure                  900 ps grade  833 ps grade  Path
======================  ============  ============  ==========================================
func setup at SS        +91.4         +24.4         epoch_cmd_valid to u_epoch_ctrl.state[1]
func hold at FF         +7.7          +7.7          mesh_req0_data[10] into the ingress unit
                                                    of port 0
shift setup at SS       +113.7        +113.7        u_reg_port.held_address[1] to
                                                    u_csr_block.read_data[0]
shift hold at FF        +7.8          +7.8          as func hold
======================  ============  ============  ==========================================

The worst flat paths lie in the top alone. The flat hold of the mesh input
is 7.5 ps less than sign-off's figure for the same path. The bank ports use
99.1 to 244.5 ps of their outside budget, which is 550 ps at the base grade
and 483 ps at the 1.2 GHz grade, and 193.3 to 237.1 ps of the 325 ps
inside.

8 TSV field
===========

The field for the stacked cache die is 36 x 36 µm, its stress keep-out
included, at x = 101.274 to 137.274 and y = 194.76 to 230.76 (Gerfalcon-HA
specification, section 8.3). The block places no TSV. It keeps the field
free of cells and of wires and supply shapes on M1 to M4. The layers
above are not kept free. Signal wires cross the field on M5 to M7 (239,
184 and 126 nets) with their repeaters outside it, and supply straps cross
it on M5 to M9. The final DEF, and so the hand-off DEF, holds the field's
placement blockage and its routing blockages on M1 to M4, as the routed
database does.

9 Memory corner views
=====================

The fakeram memories have a typical Liberty view alone. From release 1.4
the build derives a slow and a fast view of each from it, scaled by the
kit's own corner ratios of BUFx4 RVT (Gerfalcon-HA specification, section
4.1), and the flow, the bank's timing views and sign-off read them by
corner, with the memories' cell delays derated by 10% early and late on
top. The figures below come from the release 1.4 build of commit 43d54e4
(runs signoff:dir_bank, signoff:dir_bank_1200 and signoff:dir_bank4, with
make path-groups-signoff on their extraction). They rest on derived views
and are estimates.

===========================================  ==============  ==============  ==============
Figure                                       dir_bank,       dir_bank,       dir_bank4,
                                             900 ps          833 ps          900 ps
===========================================  ==============  ==============  ==============
setup slack into a memory pin, SS            +289.8          +222.8          +344.6
setup slack out of a memory pin, SS          +317.2          +250.2          +298.6
hold slack into a memory pin, FF             +13.9           +13.9           +15.6
hold slack out of a memory pin, FF           +128.9          +128.9          +134.5
memory power, a bank, TT                     98.4 mW         106.2 mW        98.4 mW
===========================================  ==============  ==============  ==============

The bank's ports are driven and captured by flops, so no port arc of the
bank's timing views passes a memory pin, and the top's timing does not rest
on the memory views.

10 Hand-off views
=================

``make handoff`` writes the views of each level once for each grade, for
gerfalcon_ha and for dir_bank, into build/handoff/LEVEL for the base grade
and build/handoff_1200/LEVEL for the 1.2 GHz grade. Each folder holds a
manifest of the checksums of its files, with its grade and the sign-off run
of that grade. Both folders are written from one layout of each level, and
only the functional constraints follow the grade. The views are listed
below.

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
Liberty         LEVEL_slow.lib,             one timing view for each corner,
                LEVEL_typical.lib,          written from the functional
                LEVEL_fast.lib              constraints of the folder's grade
netlist         LEVEL.v                     the routed netlist without fill, decap
                                            and tap cells
SPEF            LEVEL_slow.spef,            the extraction of the grade's sign-off
                LEVEL_typical.spef,         run, one copy for each corner
                LEVEL_fast.spef
SDC             LEVEL_func.sdc,             one standalone file for each mode,
                LEVEL_shift.sdc             whose port delays carry the mean
                                            clock arrival of each corner as
                                            numbers, with the func file at the
                                            folder's clk_core period
==============  ==========================  ======================================

The chip routes nothing across the block, because the top's abstract
closes all its layers. The timing views are written from the constraints
without their driving cell, so that no arc counts the assumed driver. The
standalone constraints hold plain SDC commands alone, and their port
delays hold only for the layout they were written from. The kit has one
set of RC rules, so the three SPEF files are alike and the corners differ
in their cells alone.

Each folder is checked against the sign-off runs of its own grade. Among
other items the check compares the clock periods of the func SDC with
those of the run, and it fails a top whose mean clk_core arrival lies more
than 5 ps from 457.9 ps at SS or 281.9 ps at FF. A folder must be taken
with the SDC of its own grade. The hand-off folders of release 1.3 were
written from the layouts of record at both grades, and their check passed
every item, 14 for the bank and 15 for the top. It read the top's mean
clk_core arrival as 457.4 ps at SS and 283.2 ps at FF. The check was seen
to fail on each of its 20 bad inputs.

11 Runs behind the figures
==========================

The figures of this document come from the runs below, all on the build of
release 1.3. A run named signoff:NAME is a sign-off run of that build, and
a run named make TARGET is one of the project's own checks.

=================================  ===============================================
Run                                Figures
=================================  ===============================================
signoff:gerfalcon_ha and           insertion delays and their ranges, port skew,
signoff:gerfalcon_ha_1200          worst port slacks, reset and scan_en slacks,
                                   each read from the run's timing at SS, TT
                                   and FF, the top's power, IR drop, DRC windows,
                                   mutants and cell count
signoff:dir_bank and               bank power and memory power, bank IR drop
signoff:dir_bank_1200              fed at the crossings of u_bank_6, slack at
                                   memory pins, the bank's own clock latency,
                                   the bank's proof and mutants, DRC windows
make flat-timing, at each grade    flat slacks, the bank ports' use of their
                                   budgets, mean register arrival of each bank
make port-clocks                   worst skew across each bank boundary
make handoff and                   the hand-off folders of both grades, their
make test-check-handoff            check and its bad inputs
make scan-sim-top                  every chain, its length, clock and
                                   inversion, on the routed netlists of this
                                   build
final DEF of each level            pins, bumps, TSV field and spare cells, as in
                                   the Gerfalcon-HA floorplan note
=================================  ===============================================

All four sign-off runs passed in full. The top's power at the base grade
comes from signoff:gerfalcon_ha, which counts each bank with the 102.9 mW
of signoff:dir_bank. The top's runs at 833 ps read signoff:dir_bank_1200.
Flat timing ran on sign-off's netlist and extraction of the top at each
grade, and the port clock check on those of signoff:gerfalcon_ha, which
hold the same layout. The scan shift simulation of every chain through
both levels (make scan-sim-bank and make scan-sim-top) ran on the routed
netlists and passed, with every bit compared right. These runs were made
in the working build and again, as the release, in a clean checkout of
commit f233af8 with an empty build folder: make signoff passed every step,
make handoff and its check passed at both grades, and the release sign-off
(signoff run --release) of each level at each grade gave SIGNOFF PASS. The
clean build's final DEFs equal the working build's, and its runs gave the
same figures.

12 Spare cells
==============

Both levels carry clusters of spare cells for a metal-only fix (Gerfalcon-HA
specification, section 8.6). Every cluster holds the same cells, with all
inputs tied low by its own tie cell on the net spare_cNN_tie_lo and all
outputs open until a fix uses them, and every instance is named
spare_cNN_ROLE. A dir_bank holds 14 clusters and the top's own logic 54, so
the block holds 166 in all. No spare cell is used in release 1.3. The table
below counts the cells of one bank, of the top's own logic and of the whole
block with its eight banks.

====================  ======  =======  ======  ==================================
Cell                    Bank  Top own   Block  Use
====================  ======  =======  ======  ==================================
INVx2_ASAP7_75t_R         28      108     332  inverter, or the select of the mux
BUFx4f_ASAP7_75t_R        14       54     166  buffer
NAND2x2_ASAP7_75t_R       28      108     332  2-input NAND
NOR2x2_ASAP7_75t_R        28      108     332  2-input NOR
AOI22x1_ASAP7_75t_R       14       54     166  AND-OR-invert
OAI22x1_ASAP7_75t_R       14       54     166  OR-AND-invert
XOR2x2_ASAP7_75t_R        14       54     166  exclusive OR
AO22x2_ASAP7_75t_R        14       54     166  2:1 mux with an inverter
DFFHQNx1_ASAP7_75t_R      28      108     332  flop on the local clock tree
TIELOx1_ASAP7_75t_R       14       54     166  tie of the cluster's inputs
====================  ======  =======  ======  ==================================

The gates and tie cells are dont_touch in the layout databases. The spare
flops have no reset and no scan, and hang on the local clock tree, so a fix
that uses one needs no clock wiring. In this layout every spare flop of
both levels hangs on clk_core. No logic cell lies farther than 21.83 µm
from a cluster in the bank and 21.79 µm at the top, against the 25 µm that
the specification allows. The position of every cluster, the cells nearest
each and the largest distance are given in the spare cell tables of
dir_bank and gerfalcon_ha, which the build writes from the routed DEF.

13 Known limits
===============

The limits below were known when this document was written.

* The bank's IR run is fed at the crossings of u_bank_6, in pair 3, which
  gave the largest drop of the four pairs (Gerfalcon-HA specification,
  section 9). The top's IR run loads each bank at its M5 pins and so counts
  the drop along them a second time.
* The design is smaller than the plan's 272,000 logic cells (Gerfalcon-HA
  specification, section 8.5), with 15,554 in each bank and 13,913 in the
  top's own logic, 138,345 in all. It is neither padded nor cut.
* One layout of each level serves both grades. It was closed at 833 ps, and
  the base grade is signed off on that layout rather than on one closed at
  900 ps. The shift constraints are shared and bound the resets and the
  crossing at 833 ps.
* The memories have no layout, so the GDS is incomplete and LVS traced
  wires to the memories' pins only. The kit has no LVS deck, so no device
  was extracted.
* Sign-off's DRC deck ran on 292 of the top's 1,458 windows and on 36 of
  the bank's 117 at each grade, and did not judge 411,664 markers in 16
  rules at the top and 22,951 in 11 rules in the bank, which the kit's
  stock blocks break too. The chip's own run must cover the rest.
* The bump pads are not drawn, and current density is not judged.
* Crosstalk is neither constrained nor checked.
* The bank's proofs compare with scan_en at 0 alone. Its proof against its
  RTL is not complete, since 348 of its 11,520 compare points rest on 64
  random runs of 20,000 cycles instead.
* The scan shift simulation has no delays and tests shift alone, not
  capture.
* Two mutants survive the testbench at both grades, and both change
  timing only: draw 5 of the bank, an inverted clock of a pseudo-LRU clock
  gate, and draw 27 of the top, an inverted write clock of one directory
  memory. The top's bench covers 99.7% of the lines and of the branches.

14 Four-bank derivative
=======================

The four-bank derivative is a second block, gerfalcon_ha4, of 262.548 x
279.18 µm, built from the same RTL with four banks and signed off at the
900 ps grade alone. Its four banks are hardened partitions of the cell
dir_bank4, of the same outline as dir_bank, with a 22-bit tag and one more
pin, req_tag[21]. Both products' cells have names of their own, so their
views can stand in one library. The derivative's ports, protocols,
registers, modes and resets are those of gerfalcon_ha (Gerfalcon-HA
specification, section 1.3), except that scan_in and scan_out have 12
bits. Its mesh, sideband and register pins stand where they stand on
gerfalcon_ha, at the same pitch, and its bumps keep the pitch of section
6.2 (85 bumps). The figures below come from the release 1.4 build of
commit 43d54e4 (runs signoff:dir_bank4 and signoff:gerfalcon_ha4, and the
own checks with PRODUCT=four on their extraction).

=========================================  ==========================================
Figure                                     gerfalcon_ha4
=========================================  ==========================================
mean clk_core arrival at the top's         338.8 ps at SS, 201.5 ps at FF
registers
setup and hold slack, sign-off             +88.2 ps at SS, +16.6 ps at FF
flat timing, func                          setup +33.8 ps (inside u_bank_1), hold
                                           +10.9 ps
flat timing, shift                         setup +135.8 ps, hold +10.9 ps
bank boundary skew                         21.2 ps at most (25 ps allowed)
power at TT, with its four banks           422.2 mW
static IR drop                             1.87% (2.5% allowed); the bank 0.42%
                                           (0.5% allowed), fed at u_bank_0
lookups a cycle, uniform addresses         2.611 (2.5 required)
latency                                    11 cycles at every bank and port
scan chains                                0 to 7 through the banks, 8 to 10 with
                                           1,060, 1,060 and 1,059 clk_core flops
                                           of the top, 11 with the 68 clk_reg flops
=========================================  ==========================================

The chip clocks the facing registers of gerfalcon_ha4 at its own mean
arrival, since it replaces no earlier block. Its hand-off views are written
by make handoff PRODUCT=four into build/handoff_gerfalcon_ha4, with the
check of section 10, and its port budgets are in Gerfalcon-HA port budgets
of the four-bank derivative.

