.. ============================================================================
.. release_1_3_closure.rst   closure of the 1.2 GHz grade, release 1.3
.. ============================================================================

==============================================
Release 1.3, closure at 833 ps and sign-off
==============================================

1. First run
============

Release 1.3 closes one layout of each level at a clk_core period of 833 ps
(specification section 13) and signs it off at 900 ps and at 833 ps. It
replaces release 1.2 with the same function cycle for cycle, the same
outline, pin edges, port names and mean clock arrival. Release 1.2's patch
is folded into ``rtl/``, ``tb/`` and ``model/``, whose bench and reference
model are locked, and its ECO stages have left the mainline. The
unsupported opcodes are now part of the bank's RTL, their register reset
and scanned (design review N1, Q1 and Q2), and release 1.2 stays buildable
from its commit (section 4). The first run took the folded function
(commit 909d911) through placement at both levels with the grade's
constraints, scan flops, clock gates, the 5% derates and the 25 ps setup
uncertainty, and nothing else changed. ``make path-groups`` gives the worst path of each
group on the placed databases, with ideal clocks and placement parasitics.

================================  =============  =========================================================
Bank group, placed, 833 ps        Slack ps       Worst path
================================  =============  =========================================================
S3 check and tag compare          +40.9          u_directory.read_data[36] to u_check.s3_base_tag_equal[0]
pseudo-LRU read                   +69.7          u_input.s2_request[22] to u_plru.s3_plru[0]
S4 same-set loop                  +66.7          u_update.s4_write_way[2] to u_update.s4_new_evicting
memory inputs                     +279.5         u_directory.write_data[53] to g_macro[7] wdata_in[53]
memory outputs                    +391.2         g_macro[7] rdata_out[17] to u_directory.read_data[209]
spine inputs, outputs             +138.2, +99.5
scan_en (overall worst)           -2.5           scan_en to u_write.rsp_data[0] SE
logic (register to register)      +40.9          the S3 tag compare above
================================  =============  =========================================================

================================  ==============  =======================================================
Top group, placed, 833 ps         Slack ps        Worst path
================================  ==============  =======================================================
sideband inputs (overall worst)   +45.3           epoch_cmd_valid to u_epoch_ctrl.command_ready
sideband outputs                  +69.9           u_epoch_ctrl.command_ready to epoch_cmd_ready
mesh inputs, outputs              +216.4, +77.1
spine down (to the bank pins)     +149.7          scan_en to u_bank_6/scan_en
spine up (from the bank pins)     +525.8          u_bank_0/sts_replay_failed to the pair's spine stage
register crossing, return         +117.5, +626.9
logic (register to register)      +78.4           gen_port[2] ingress_word[8] to u_req_xbar.slot_tag[159]
================================  ==============  =======================================================

At placement 35 of the bank's 10,989 setup endpoints lay below 0 ps, all of
them scan_en pins, and 18 more below 20 ps; the top's worst endpoint was
+45.3 ps, with 17 endpoints below 80 ps. The placement cannot show the
clock: release 1.2's routed top, timed flat at 833 ps with the grade's
constraints, gave -23.7 ps on epoch_cmd_valid into
``u_epoch_ctrl.command_ready``, five gates after the input buffer
(AND2, AND4, AO332, OR5, INV), which is design review S1's case.

The first routed bank, signed off at 833 ps (slack and clock checks only),
gave the figures below. ``make path-groups-signoff`` reads sign-off's own
extraction at SS.

=================================  ====================  =====================================================
First routed bank, 833 ps          Figure                Note
=================================  ====================  =====================================================
worst path overall                 +26.6 ps              scan_en to u_log.word_data[25] SE, inside 325 ps
worst path of the logic            +42.9 ps              u_directory.read_data[50] to s3_base_tag_equal[0]
pseudo-LRU read, S4 loop           +82.8 ps, +68.5 ps
memory inputs, outputs             +158.0 ps, +309.9 ps
hold at FF                         +10.3 ps
port skew, clk_core at SS          52.6 ps               limit 41.65 ps (5% of 833 ps): clock check failed
=================================  ====================  =====================================================

So the logic of the bank met 833 ps with 42.9 ps in hand and needed no RTL
change: the flow repaired the S3 check and tag compare, the pseudo-LRU read
and the S4 loop at the grade's constraints with RVT and LVT cells alone. The
bank's worst figure is the scan_en path, as at release 1.2 (design review
Q3), and it does not depend on the period, because the inside budget stays
325 ps. The clock check failed instead (section 2.2).

2. Fixes
========

2.1 Sideband inputs of the top (S1, N3)
---------------------------------------

Every flop of the epoch controller that epoch_cmd_valid, epoch_cmd_op or
epoch_evt_ready reaches now takes the input through one or two gates, and
the rest of its next value is decoded from flops beforehand and kept as a
net (commit 64f5aaf). The held phase became a flop of its own. No register
stands in front of the inputs, and no output moves by a cycle: every
simulator run gave the same log as before the change, and a random
comparison of the old and new module (40 million cycles from reset) found
no difference. After synthesis two cells remain on most input paths, three
into nack_active and rollback_active.

2.2 Memory clock parents in the bank
------------------------------------

The tree builder drove some leaf parents with INVx1 and INVx2 inverters.
The memory clock buffers, hung on the parent of the nearest leaf after the
tree is built, loaded two of those INVx1 with a BUFx12f each, so the leaves
below them arrived about 50 ps late: 24 port registers of the directory's
read data (``u_directory.read_data[206]`` at 260.3 ps against a mean of
207.7 ps) broke the 41.65 ps port skew limit. Such parents are now taken to
the x4 cell of their kind (seven in this tree), and the tree's cells are
kept out of the repair (commit b373172). Port skew fell to 12.9 ps and the
clock check passed.

2.3 Mean clock arrival of the top (S3)
--------------------------------------

Each tap of the top's trunk is padded to the latest tap, so the mean
arrival follows the slowest tap and the banks' latency. With the new bank,
the mean clk_core arrival at the top's registers came to 448.8 ps at SS and
277.0 ps at FF, 9.1 ps and 4.9 ps before release 1.2's. The repeater below
the trunk's hub, common to every tap and bank, is now an RVT buffer (commit
9c425e6), which adds about 10 ps at SS to every tap without a change of
length or of branch points.

=============================  ===========  ===========  ===========  ===========  ==========
Top at 833 ps, sign-off        Setup ps     Hold ps      Mean SS ps   Mean FF ps   Port skew
=============================  ===========  ===========  ===========  ===========  ==========
release 1.2 (900 ps)           +31.7        +17.3        457.9        281.9        16.2 ps
with the first bank's views    +18.6        +14.6        491.1        302.0        14.7 ps
with the fixed bank            +11.6        +15.6        448.8        277.0        16.0 ps
RVT hub repeater               +17.0        +15.7        459.0        281.4        15.6 ps
=============================  ===========  ===========  ===========  ===========  ==========

The first row is release 1.2's top at 900 ps. The second row shows how the
late leaves of the first bank raised its clock latency in its views and so
the pad of every tap. At the last row the worst path of the top is the
sideband input epoch_evt_ready into ``u_epoch_ctrl.held``, +17.4 ps at 833
ps by ``make path-groups-signoff``, against -23.7 ps for release 1.2's top.

2.4 South rows of the top (IR drop)
-----------------------------------

The first complete IR run of the top at 833 ps, on the layout of commit
9c425e6, read 2.62% of VDD drop against the top's 2.5%, on ingress flops in
row 0 at x = 85.8 um. The VDD rail between rows 0 and 1 (y = 0.27 um)
reached M5 only at x = 1.4 um and from x = 131 um east, because the south
pins leave no room for via stacks under them, so those cells drew their
current along 130 um of M1 rail. Rows 0 and 1 are cut with their rails and
blocked (commit edd8c33): the slack, clock and IR checks at 833 ps then gave
setup +4.5 ps, hold +14.6 ps and 2.04% of drop.

2.5 Hub repeater of the top's trunk (S3, again)
-----------------------------------------------

The cut moved every cell of the south rows and with them the trunk's taps:
the mean clk_core arrival came to 463.2 ps at SS and 284.2 ps at FF, 5.3 ps
after release 1.2's at SS, and the hand-off check failed on it. The
repeater below the hub is common to every tap and bank. Timed on that routed
netlist with sign-off's extraction, with the repeater's cell swapped, the
mean register arrival moved by:

=============================  ===========  ===========
Cell below the hub             SS ps        FF ps
=============================  ===========  ===========
BUFx16f RVT (commit 9c425e6)   0            0
BUFx16f LVT                    -11.0        -5.1
BUFx12f LVT                    -13.2        -7.4
BUFx10 LVT                     -6.1         -4.2
BUFx24 LVT                     -6.5         -1.4
BUFx24 RVT                     +5.1         +4.0
=============================  ===========  ===========

The figures come from ``flow/common/register_arrivals.tcl``, one timer
run a corner on sign-off's netlist (``layout/final.v``, with the cell of
``clk_core_middle_hub_buf`` replaced by ``sed``) and its
``parasitics/SS.spef`` or ``FF.spef`` of the slack and clock run at 833 ps
on the layout of commit edd8c33, with the grade's constraints. Its mean
takes every register clock pin on clk_core, about 33 ps later at SS than
sign-off's figure, so only the moves are tabled. On the layout of commit
8b8b526 it gives 490.64 ps at SS and 302.82 ps at FF, -6.2 and -1.3 ps from
edd8c33's, as the table foresaw. An LVT BUFx24 came nearest release 1.2's figures at both corners and is the
cell since commit 8b8b526; the tree was built and routed again from the
placed database, with no change of length or of branch points. Section 3
gives the figures of that layout.

3. Results at both grades
=========================

The layouts of record are the bank of commit 9c425e6 and the top of commit
8b8b526, built once and signed off at both grades with ``--record``. Every
run gave SIGNOFF PASS: dir_bank and dir_bank_1200 with 29 checks each,
gerfalcon_ha and gerfalcon_ha_1200 with 30. The run names below are the
folders under ``build/signoff``.

The verdict lines of the four runs::

    SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dir_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS gerfalcon_ha: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS gerfalcon_ha_1200: 30 passed; not applicable: frozen, antenna, faults, record

The first run of gerfalcon_ha on this layout counted each bank with its
833 ps power, because its configuration named no bank run; commit 01f4653
names build/signoff/dir_bank, and the run of record was made again. Its
timing, clock and other figures were the same; its power was 901.8 mW and
its IR drop 2.04%.

3.1 Margins
-----------

The worst paths by group come from ``make path-groups-signoff`` on each
run's own extraction at SS, and the overall figures from the runs.

================================  ===============  ===============  =========================================================
Group                             900 ps           833 ps           Worst path
================================  ===============  ===============  =========================================================
bank, overall (scan_en)           +21.7            +21.7            scan_en to u_flags...entry_flag[0] SE
bank, S3 check and tag compare    +113.2           +46.2            u_directory.read_data[52] to s3_base_tag_equal[0]
bank, pseudo-LRU read             +149.7           +82.7            u_input.s2_request[21] to u_plru.s3_plru[0]
bank, S4 same-set loop            +155.5           +88.5            u_update.s4_write_way[1] to s4_new_evicting
bank, memory inputs, outputs      +268.2, +453.7   +201.2, +386.7
bank, hold at FF                  +10.2            +10.2
top, sideband inputs (overall)    +93.2            +26.2            epoch_cmd_valid to u_epoch_ctrl.state[1]
top, mesh inputs                  +155.6           +88.6            mesh_req0_data[23] to ingress_word[23]
top, spine down, up               +422.8, +545.0   +355.8, +478.0
top, register crossing            +180.7           +113.7           u_reg_port.held_address[1] to read_data[0]
top, logic                        +150.1           +83.1            gen_port[3] ingress_word[9] to gen_port[0] held_word[11]
top, setup and hold (sign-off)    +94.4, +14.9     +27.4, +14.9
================================  ===============  ===============  =========================================================

The margins of release 1.2 at its own grade and those of release 1.3 at
both grades are given below.

=========================  ==============  ==============  ==============
Figure                     Release 1.2     1.3 at 900 ps   1.3 at 833 ps
=========================  ==============  ==============  ==============
Bank setup, overall        +40.1 ps        +21.7 ps        +21.7 ps
Bank setup, logic          not recorded    +113.2 ps       +46.2 ps
Bank hold at FF            +11.3 ps        +10.2 ps        +10.2 ps
Top setup                  +31.7 ps        +94.4 ps        +27.4 ps
Top hold at FF             +17.3 ps        +14.9 ps        +14.9 ps
=========================  ==============  ==============  ==============

Against release 1.2 the figures moved as follows.

- The bank's overall figure is still a scan_en path, whose budget inside
  the bank stays 325 ps at both grades, so it is the same at both. It is
  18.4 ps below release 1.2's, in a layout placed and repaired for 833 ps.
  The logic itself keeps 113.2 ps at 900 ps and 46.2 ps at 833 ps.
- The bank's hold is 1.1 ps below release 1.2's, on a scan path.
- The top's worst path was release 1.2's sideband input at +31.7 ps, as in
  release 1.1. With the predecoded inputs (section 2.1) it is +94.4 ps at
  900 ps and +27.4 ps at 833 ps, still the top's worst path, so N3, the
  top's sideband input margin, closes.
- The top's hold is 2.4 ps below release 1.2's. Its worst hold path at FF
  is a scan path inside an ingress port (ring_word[5][37] to the SI pin of
  held_word[37]); flat timing, which adds the bank boundaries, gives +7.7
  ps on mesh_req0_data[10] into its ingress register.

At edd8c33 the top's worst path had been mesh_req0_data[32] into
``gen_port[0].u_ingress.ingress_word[32]`` at +4.5 ps, through the input
buffer and three hold buffers (174 ps) that the repair after the first tree
had put there. The tree built again for commit 8b8b526 gives the mesh
inputs +88.6 ps.

3.2 Flat timing and budgets
---------------------------

``make flat-timing`` on both netlists with sign-off's extraction gives, at
900 ps and at 833 ps, setup +91.4 and +24.4 ps at SS (the sideband input
above) and hold +7.7 ps at FF in func mode, and +113.7 and +7.8 ps in shift
mode. Every bank's port budget holds in all eight contexts: at most 237.1
ps of the 325 ps inside and 244.5 ps outside, against 550 ps at 900 ps
and 483 ps at 833 ps (``doc/budgets.rst``). ``make port-clocks`` gives at
most 19.7 ps of clock skew at the bank ports at SS and at FF, against 25
ps.

3.3 Power and IR drop
---------------------

Power is sign-off's at the typical corner on the workload run, each bank of
the top counted with its own run's power at the same grade. Release 1.2's
totals are those recorded in ``runs/signoff.csv`` at commit 2da0bfb (runs
dir_bank_eco and gerfalcon_ha_eco); the split and the leakage come from the
reports of a run of those configurations whose totals equal the recorded
ones.

==========================  ==============  ==============  ==============
Power at TT                 Release 1.2     1.3 at 900 ps   1.3 at 833 ps
==========================  ==============  ==============  ==============
bank, total                 102.8 mW        102.9 mW        111.1 mW
bank, memories              98.4 mW         98.4 mW         106.2 mW
bank, leakage               1.55 mW         1.55 mW         1.55 mW
top, total with 8 banks     835.3 mW        836.5 mW        902.8 mW
top, own cells              13.3 mW         13.4 mW         14.4 mW
top, own cells' leakage     0.005 mW        0.007 mW        0.007 mW
==========================  ==============  ==============  ==============

The memories' power was scaled with the clock (3.25, 4.33 and 2.71 mW a
macro at 833 ps). The top's own cells draw about 8% more at 833 ps than
at 900 ps, as the clock does. At 900 ps they draw 0.1 mW more than release
1.2's, on 124 µm² more cell area (3,319.2 against 3,195.2 µm²).

=====================  ==============  ==============  ==============
Static IR drop         Release 1.2     1.3 at 900 ps   1.3 at 833 ps
=====================  ==============  ==============  ==============
bank (limit 0.5%)      0.43%           0.43%, 0.38%    0.46%, 0.41%
top (limit 2.5%)       1.88%           1.89%, 1.81%    2.04%, 1.95%
=====================  ==============  ==============  ==============

Where two figures are given they are VDD and VSS. The top's worst VDD
drop lies at u_bank_0's pins (67.5, 90.2 µm) at both grades. At 900 ps it
is release 1.2's within 0.01 points; at 833 ps it rises with the banks'
power, which the top's run loads at their pins, and stays 0.46 points
inside the limit.

3.4 Cells
---------

No SLVT cell is used at either level (``make vt-share``): the bank has
3,487 LVT cells of 18,840 and the top 2,812 of 22,266, 30,708 of 172,986
in the whole block. The bank's leakage is that of release 1.2 within 0.01
mW, because the memories hold most of it; LVT was the only faster flavour
that the repair took, and SLVT was not needed.

4. Release 1.2 against the lock of its day
==========================================

Design review S5 asks that release 1.2 stay buildable and be judged
against the limits files that its commit holds. On a clean checkout of
commit 2da0bfb the lock check against those two files passes, and against
today's lock it fails on the five files that release 1.3 changed or added,
as it must::

    $ signoff lock --shared LOCK_1_2   # LOCK_1_2/lock/signoff: 2da0bfb's two limits files
    pass files: 0 of 2 locked files are missing or changed
    LOCK PASS
    $ signoff lock                     # the lock of release 1.3
    fail files: 5 of 11 locked files are missing or changed: model/gha_ref_pkg.sv,
      signoff/dir_bank_1200.limits.toml, signoff/gerfalcon_ha_1200.limits.toml,
      tb/dir_bank_r6_tb.sv, tb/gerfalcon_ha_tb.sv
    LOCK FAIL

5. Release runs
===============

The release commit is f233af8. A clean clone of it, with an empty
``build/`` folder, ran ``make signoff`` as one command (24 steps, 149
minutes beside the release runs). The release runs of the bank started on the same build once
``make signoff`` had passed the bank's two runs, beside the top's, on three
workers each; those of the top started once the top's two runs had passed,
beside the own checks, on five workers each. ``make handoff`` and ``make
test-check-handoff`` ran in the same build folder once ``make signoff`` had
ended. The final DEFs of both levels equal those of the working build
whose runs are recorded in section 3, byte for byte; the GDS files differ
in their write dates.

=======================================  =================================================
Step                                     Result
=======================================  =================================================
``make signoff``                         every step passed: both flows to GDS with their
                                         stage checks, the pin and spare tables, the four
                                         sign-off runs, flat timing and budget tables at
                                         both grades, port clocks, SLVT share,
                                         utilization, four-state reset run, scan shift of
                                         both levels, equivalence of both routed netlists,
                                         the path groups of the four runs
``signoff:dir_bank``                     SIGNOFF PASS, 30 checks, rebuilt and record among
                                         them; setup +21.7 ps, hold +10.2 ps, 102.9 mW
``signoff:dir_bank_1200``                SIGNOFF PASS, 30 checks; setup +21.7 ps, hold
                                         +10.2 ps, 111.05 mW
``signoff:gerfalcon_ha``                 SIGNOFF PASS, 31 checks, levels and record among
                                         them; setup +94.4 ps, hold +14.9 ps, 836.55 mW
``signoff:gerfalcon_ha_1200``            SIGNOFF PASS, 31 checks; setup +27.4 ps, hold
                                         +14.9 ps, 902.81 mW
flat timing, func mode, SS and FF        +91.4 / +7.7 ps at 900 ps, +24.4 / +7.7 ps at
                                         833 ps; shift +113.7 / +7.8 ps at both
port clocks                              worst skew 19.7 ps at SS and at FF (25 ps)
SLVT share                               0% at both levels
``signoff run --release``, dir_bank      SIGNOFF PASS, 30 checks (run
                                         ``signoff:release_dir_bank``), 45 minutes
``signoff run --release``,               SIGNOFF PASS, 30 checks (run
dir_bank_1200                            ``signoff:release_dir_bank_1200``), 45 minutes
``signoff run --release``, gerfalcon_ha  SIGNOFF PASS, 31 checks (run
                                         ``signoff:release_gerfalcon_ha``), 103 minutes
``signoff run --release``,               SIGNOFF PASS, 31 checks (run
gerfalcon_ha_1200                        ``signoff:release_gerfalcon_ha_1200``), 103
                                         minutes
``make handoff``                         both grades; 14 items passed at the bank and 15
                                         at the top, at each grade; mean clk_core arrival
                                         457.4 ps at SS and 283.2 ps at FF
``make test-check-handoff``              every bad copy failed the checks it breaks (20
                                         passed, 0 failed)
=======================================  =================================================

The verdict lines of the four release runs::

    SIGNOFF PASS dir_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dir_bank_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS gerfalcon_ha: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS gerfalcon_ha_1200: 31 passed; not applicable: frozen, antenna, faults

Their figures, and those of the four runs of ``make signoff``, equal those
of the runs of record with the same names in section 3 and in
``runs/signoff.csv``. The runs of section 3 were made with ``--record``,
which leaves out the record check, so they count one check fewer.

A first clean build, of commit f872ac4, failed ``make signoff``: the
bank's two runs, started while the top was being built, found no
``build/gerfalcon_ha/results/dir_bank_sources.toml`` (the top's feed
points of the bank's IR run, written by the top's floorplan) and failed
their rebuilt check; their other 29 checks passed. In the working build an
older copy of that file had hidden the race. Commit f233af8 builds both
levels and the tables before the bank's runs, and the release was made
again from it. It differs from f872ac4 in the order of the steps of
``make signoff`` alone. The commits that followed it for the release (fa476c1,
b9e7123 and 1eae434) change documents and one comment of the Makefile
only.

From this release on there is one hand-off folder for each grade,
``build/handoff`` at 900 ps and ``build/handoff_1200`` at 833 ps, which
differ in their functional constraints and in the runs that they are
checked against. Each holds, for each level, the routed database, DEF and
GDS, an abstract LEF, a netlist, Liberty views at slow, typical and fast,
sign-off's SPEF for each of the three corners, a standalone SDC for each
of the modes func and shift, and a manifest with the checksum of each file
and of the database that they were written from. The check compares the
views with the database and with the sign-off run: pins, layers and
obstructions, the top's DEF blockages over the TSV field and the bank's
twelve M5 blockages, Liberty ports and corners, SDC reasons, the slack of
each mode and corner, the clock periods against the run's, and the top's
mean clock arrival against release 1.2's.

6. CI dry runs
==============

A dry run of ``.ci/run`` on commit edd8c33 failed 3 of 40 checks. The
hand-off check and its bad-input test failed on the top's mean clk_core
arrival (463.2 ps at SS, section 2.5), and the bad-input test of the spare
table expected the cell counts of an earlier layout. Commits 42717e5 and
8b8b526 fix them. A dry run on commit b0e4483, which holds every input of
the build, in a clean clone with an empty HOME, then passed 40 of 40
checks in 52 minutes at nice 10, beside a sign-off run of the top. CI
passed on commit f872ac4.
