.. ============================================================================
.. release_1_4.rst   memory corner views and the four-bank derivative
.. ============================================================================

=====================================================
Release 1.4, memory corner views and four banks
=====================================================

1. Memory corner views
======================

Until release 1.3 the memories had a typical view only, derated by 1.10
late and 0.90 early at both corners (design review T1). Release 1.4 writes
a slow and a fast view of each macro in the build, scaled by the kit's own
corner ratios of BUFx4 RVT (Gerfalcon-HA specification, section 4.1): 1.5823
at SS for every value, and at FF 0.6828 for delays and output transitions
and 0.7749 for setup, hold and minimum period. The read access becomes
344.9 ps at SS and 148.9 ps at FF against 218 ps typical, and the macros'
setup and hold 79.1 ps and 38.7 ps against 50 ps. The flow's two corners,
the bank's timing views, the flat timing run and sign-off's [[macro]]
entries read them by corner, and the 10% derate stays on top in one
constraint file that every bank constraint file and the flat run read
(review findings U1 and U3).

The first measurement timed release 1.3's routed bank (extraction of the
flow, one thread, derate on) with the typical view and then with the
corner views, without changing the layout. The worst slack of the memory
path groups is given below in ps.

=====  ==========================  ==============  ============
Grade  Group and check             Typical view    Corner views
=====  ==========================  ==============  ============
833    memory inputs, setup SS     +193.9          +164.8
833    memory outputs, setup SS    +384.8          +242.2
900    memory inputs, setup SS     +260.9          +231.8
900    memory outputs, setup SS    +451.8          +309.2
both   memory inputs, hold FF      +19.1           +30.3
both   memory outputs, hold FF     +190.2          +126.7
=====  ==========================  ==============  ============

No memory input missed hold at FF with either view (0 of 872). The read
paths lose 142 ps of setup margin, which they have, and the hold check at
the memory inputs gains 11 ps, because the FF view's hold requirement is
38.7 ps rather than 50 ps. A derate on the checks alone would have added
about 25 ps of hold at every memory input instead (finding U1).

The bank was then built again with the views and nothing else changed
(commit 3e5f488, eight threads). A control build with the typical view
repeated release 1.3's layout exactly, so the differences below come from
the views. Synthesis reads the slow view, so the netlist itself differs
(15,443 cells against 15,570).

==============================  =====================  =====================
Bank at 833 ps                  Typical view (1.3)     Corner views (1.4)
==============================  =====================  =====================
placed setup, ideal clocks      -2.5 ps (scan_en)      +5.7 ps
clock tree setup / hold FF      +13.0 / +9.9 ps        +17.0 / +9.9 ps
routed setup / hold FF          +20.5 / +10.5 ps       +24.8 / +10.5 ps
hold buffers                    761                    335
cells at the end                18,852                 18,222
global route overflow           572 tracks             46 tracks
north log mouth, M3 / M5        87% / 85%              71% / 68%
==============================  =====================  =====================

The channel mouths were measured by a trial global route of the clock tree
database (flow/dir_bank/channel_route.tcl). The north log mouth, which held
736 hold buffers in the first release, is the one that moved; the other
five moved by 4 points or less. Only 14 of the 761 hold buffers of release
1.3 and 7 of the 335 now lie on chains that end at a memory input, so most
of the drop follows from the different netlist rather than from the memory
checks, and a later netlist need not repeat it. The placed bank now meets
setup with ideal clocks, so the pending row placed_dir_bank of release 1.3
is closed.

2. Four-bank derivative, first build
====================================

The derivative dir_bank4 and gerfalcon_ha4 is built from the same RTL with
GHA_FOUR_BANKS defined, at 900 ps with the eight-bank product's 900 ps
constraints (PRODUCT=four). Its bank keeps the base bank's outline, macros,
channels, grid and pin band, with one more pin, req_tag[21], in the base's
pin order. Its top is two mirrored pairs on the base's 80.028 um spine
above the 30 um south strip, 262.548 x 279.18 um (1,034 rows), with the TSV
field centred at (119.274, 111.672) um, 10.0 um east of the spine's west
edge in front of u_bank_0's pin band, and stage 0 in the strip beside it.
The floorplan check passed every item at both levels.

The first build's figures at each stage are given below (setup at SS, hold
at FF, ps).

=======================  ===============  ===============  ==================
Stage                    dir_bank4        gerfalcon_ha4    Note
=======================  ===============  ===============  ==================
placement                +52.6 / +0.7     +106.4 / +17.3   ideal clocks
clock tree               +20.9 / +10.0    +110.8 / +18.0
global route overflow    20 tracks        22 tracks        one track each
routed                   +21.0 / +10.0    +114.5 / +16.5   0 router violations
utilization              66.8%            61.7%
=======================  ===============  ===============  ==================

The global route was judged before the detailed route, as the plan's known
risk asks. The overflow lies at the corners of the south pair along the
strip's edge, where it lies in the eight-bank top too, at 101% at most
(165.3, 28.5 um). None lies around the TSV field or in the crossbar's
fan-out to the north pair: 62, 32 and 46 nets pass over the field on M5,
M6 and M7, and none on M1 to M4. The picture is
``runs/gerfalcon_ha4_groute.png``. Nothing was changed for it.

The clock trunk of gerfalcon_ha4 has five buffers with its hub at 115.8 um
and no repeater below the hub, so the hub repeater's swap, now a setting of
the eight-bank top alone, does not arise (review finding U5). The taps'
arrivals after the clock tree lay between 335.9 and 341.9 ps at SS.

The first build spread the south pins evenly, 0.462 and 0.451 um apart,
because the derivative has 16 fewer scan ports. The south edge now keeps
slots for the eight-bank product's 19 clk_core chain ports on each side
(PIN_SCAN_SLOTS), so that every mesh and sideband pin stands where, and as
far apart as, it does in the eight-bank top (0.449 and 0.438 um). The
build of section 3 has this pin placement.

3. Build and sign-off of record
===============================

Both products were built from commit e1b59b5 with the flows' pinned thread
counts, and each of the six configurations was run with ``--record``. The
three bank runs and the derivative's top gave SIGNOFF PASS at once, with
the figures below (ps, mW).

=================  ======  =====  =======  =======  =========================
Run                Setup   Hold   Power    IR drop  Mutants, all and control
=================  ======  =====  =======  =======  =========================
dir_bank           +27.0   +10.0  102.70   0.43%    29 of 30, 20 of 20
dir_bank_1200      +27.0   +10.0  110.84   0.46%    29 of 30, 20 of 20
dir_bank4          +21.8   +9.9   103.34   0.42%    29 of 30, 20 of 20
gerfalcon_ha4      +116.8  +16.6  422.46   1.87%    28 of 30, 19 of 20
=================  ======  =====  =======  =======  =========================

The memory path groups of each bank run (make path-groups-signoff, setup at
SS and hold at FF on sign-off's extraction) are given below against those
of release 1.3's run of record at 833 ps.

======================  ===============  ===============  ===============  ===============
Group                   dir_bank_1200,   dir_bank_1200    dir_bank, 900    dir_bank4, 900
                        release 1.3
======================  ===============  ===============  ===============  ===============
memory inputs, setup    +201.2           +153.9           +220.9           +245.9
memory outputs, setup   +386.7           +249.8           +316.8           +299.4
memory inputs, hold     n/a              +15.1            +15.1            +14.3
memory outputs, hold    n/a              +127.1           +127.1           +123.9
whole bank, setup       +21.7 (scan_en)  +27.4 (scan_en)  +27.4 (scan_en)  +23.8 (scan_en)
whole bank, hold        n/a              +10.1            +10.1            +9.9
======================  ===============  ===============  ===============  ===============

Release 1.3's runs reported setup at SS alone. The memory inputs' hold at
FF is +15.1 ps against +19.1 ps on release 1.3's layout with the typical
view (section 1), because hold repair now stops at its 10 ps margin with
fewer buffers.

The first top runs of the eight-bank product, on the LVT BUFx24 below the
clock trunk's hub that release 1.3 chose, also passed, with setup +92.7 ps
at 900 ps and +25.7 ps at 833 ps and hold +11.2 ps. Their mean clk_core
arrival at SS was 452.6 ps, 5.3 ps before release 1.2's 457.9 ps, and the
hand-off check failed on it in a CI dry run. The bank's views had changed
with the memories', and with them the top's placement and tree. Timed on
that routed netlist with sign-off's extraction at 833 ps
(flow/common/register_arrivals.tcl, the cell of clk_core_middle_hub_buf
replaced), the registers' mean arrival moved as below against the LVT
BUFx24.

=============================  ===========  ===========
Cell below the hub             SS ps        FF ps
=============================  ===========  ===========
BUFx24 LVT (release 1.3)       0            0
BUFx16f RVT                    +7.0         +1.6
BUFx10 LVT                     +0.4         -2.7
=============================  ===========  ===========

The RVT BUFx16f brings the mean to about 459.6 ps at SS and within 2 ps of
release 1.2's at FF, and is the cell since commit 9a635f8. The tree was
built and routed again from the placed database. The derivative's final
DEF came out unchanged, byte for byte.

4. Survivors and bench changes
==============================

The survivors of release 1.3's mutants, and then those of the six runs of
section 3, were read (survivors record, sections on releases 1.3 and 1.4).
Draws 5 and 27, which survive at the eight-bank levels since release 1.0,
and draw 104 of the four-bank top are equivalent. Two draws of the
four-bank top showed weaknesses of the bench, and reading the earlier
survivors showed a third:

=======================================  =========================================  ======================
Weakness                                 Better test                                Bad input
=======================================  =========================================  ======================
draw 15: reg_ack falls a clk_reg cycle   reg_ack must fall by the third clk_reg     reg_ack_late,
late, and the bench allowed 12           edge after reg_req is seen low; the        test-sim-bench-faults
                                         interface, section 6.1, gives the bound
draw 32: one bank's uncorrectable        the ecc run saturates both error counters  ecc_saturate_bank0,
count stops at 0xDFFF, and the ecc run   of every bank                              test-sim-bench-faults
saturated two banks' counters only
the pseudo-LRU bits forwarded to the     the directory run hits one way of a full   plru_no_forward,
next slot of a set were checked by the   set and misses in the next slot, and       test-sim-plru-forward
random runs alone                        expects the updated bits' victim
=======================================  =========================================  ======================

The bench's reset_reg run, paced by clk_reg, also ran out of its
400,000-cycle watchdog at 833 ps; its limit now grows as the clk_core
period shrinks. The three bank runs and gerfalcon_ha4's of section 3 ran
the bench of commit 4d398f5, before these changes, and the eight-bank top
runs of record ran the bench with all of them (commit c5ea151). Every run
of both products' benches passes with the changes in the simulator, with
unchanged FIGURE lines, and each new check fails on its bad input; the
release's sign-off runs them at every level.

5. Mean clock arrival of the eight-bank top
===========================================

The hand-off check holds the eight-bank top's mean clk_core arrival within
5 ps of release 1.2's, 457.9 ps at SS and 281.9 ps at FF (design review
S3). On the layout of section 3 it read 450.4 ps at SS and 276.6 ps at FF,
7.5 and 5.3 ps early, and the check failed at both grades. The hand-off
check reads ``signoff/pending``: a row keyed handoff_LEVEL covers a failed
item only where it quotes every fault of the item, so a listed miss is
printed as PEND and any other fault, or the same item against another
reference, still fails (make test-check-handoff, case 'arrival'). The miss
stood there until the third attempt below closed it.

The attempts are given below, with the figures of sign-off's reference
measure (the register nearest the mean arrival, the midpoint of its early
and late arrival) and of the mean late arrival over every register clock
pin (flow/common/register_arrivals.tcl, which runs about 33 ps later).

=================================  ==============  ==============  ================  =========================
Trunk cells                        Sign-off, SS    Sign-off, FF    All registers,    Note
                                                                   SS
=================================  ==============  ==============  ================  =========================
BUFx24 LVT below the hub           452.6 ps        n/a             485.8 ps          first build, e1b59b5
(release 1.3)
BUFx16f RVT below the hub,         about 459.6 ps  n/a             492.8 ps          the cell swapped in the
foreseen                                                                             routed netlist
BUFx16f RVT below the hub, built   450.3 ps        276.6 ps        483.5 ps          tree and route rebuilt,
                                                                                     9a635f8
root buffer LVT to RVT, foreseen   459.2 ps        279.5 ps        493.1 ps          swapped on sign-off's
                                                                                     layout of 9a635f8
root buffer LVT to RVT, ECO stage  459.3 ps        279.5 ps        493.1 ps          the ECO stage's database,
                                                                                     sign-off's extraction
=================================  ==============  ==============  ================  =========================

The flow's own estimate after the clock tree moved every tap and bank 6.9
ps later with the RVT BUFx16f, as foreseen, but the routed layout came 2.3
ps earlier than the first. So the tree's and the route's response to the
swap, not the cell, set the result, and a third attempt that rebuilt the
tree was not well founded.

The third attempt changes the routed database only. A new stage between
the detailed route and the final report (flow/gerfalcon_ha/eco.tcl, make
stage eco-top) gives each instance that ECO_CELL_SWAPS names a cell of the
same footprint: it checks that size, pins and pin shapes are equal, swaps
the cell in place and saves the database that the final report reads.
Nothing is placed or routed again. The eight-bank top swaps the trunk's
root buffer, clk_core_root_buf, from BUFx16f_ASAP7_75t_L to
BUFx16f_ASAP7_75t_R. It drives every tap and bank, so all of them move
alike and no skew inside the top changes. A swap at the hub
(clk_core_node_hub_buf) was also timed and came to 463.0 ps at SS, over
the 462.9 ps bound, so it was not taken.

The foreseen figures come from the timer on sign-off's layout and
extraction of 9a635f8 with the cell replaced, one corner a session, and
its figures before the swap lie within 0.1 ps of the hand-off check's (450.4 and 276.6 ps). The
figures of the ECO stage's database were timed the same way with sign-off's
extraction of the routed layout, which the swap leaves unchanged. The
flow's stage check of the final database read setup at SS, at 833 ps, 1.3
ps lower than before (+21.7 ps) and hold at FF 0.5 ps lower (+16.0 ps).
The whole top flow ran again from the floorplan with the new setting, and
its routed DEF equals the earlier one byte for byte; the final DEF differs
in the root buffer's cell alone. The four-bank top swaps nothing, and its
final DEF is unchanged. The row handoff_gerfalcon_ha has left
``signoff/pending``.

On the ECO stage's layout (commit 4f21687), slack-only sign-off runs of
both levels at both grades and ``make handoff`` gave the mean arrival as
459.2 ps at SS and 279.5 ps at FF, and the hand-off check passed 15 of 15
items at the top. The two eight-bank top runs were then made again with
``--record``, beside the release build and on three cores each, 173
minutes each; both gave SIGNOFF PASS with 30 checks, and
``runs/signoff.csv`` holds their figures.

=================  ======  =====  =======  =======  =========================
Run                Setup   Hold   Power    IR drop  Mutants, all and control
=================  ======  =====  =======  =======  =========================
gerfalcon_ha       +93.6   +12.5  834.52   1.88%    29 of 30, 20 of 20
gerfalcon_ha_1200  +26.6   +12.5  900.65   2.03%    29 of 30, 20 of 20
=================  ======  =====  =======  =======  =========================

Against the runs of 9a635f8, setup fell by 1.3 ps at both grades and hold
by 0.5 ps. Power and IR drop are unchanged to within 0.01 mW and 0.01%.
The release build (section 7) judges the arrival again.

6. CI dry runs
==============

A dry run of .ci/run on commit c0a7eab (clean clone, empty HOME, nice 10,
CI_SLOTS=10) beside the two eight-bank top sign-off runs of section 5 took
68.5 minutes and passed 72 of 74 checks. The two failures were the
eight-bank hand-off and its bad-input test, both on the mean arrival, which
the pending row above now covers. Its final DEFs of all four levels equal
the working build's byte for byte. The bank functions had taken the cores
that the banks' flows waited for, so every layout check started about 25
minutes late; since commit 6a969b6 no job of three cores or more is
overtaken by another such job. An earlier dry run, of commit 58ed625,
failed the four-bank scan shift simulations, which lacked the cell models
of the product's bank; commit 25be90c fixed them.

CI itself ran commit 4cc95b4 in 36.6 minutes (2198 s, eight threads) and
passed 70 of 74 checks. Both products' bank flows had started at once, and
both wrote the memories' corner views: the second found the views' stamp
moved away by the first and stopped, and the eight-bank bank's scan shift,
its bad-input test and its equivalence proof, which need that flow, failed
behind it. Three concurrent runs of ``make macro-views`` on an empty build
failed two of three in the same way. Since commit bafd1f0 the step holds a
lock while it writes the views, and the same three runs pass.

A dry run of commit 3e59c45 (clean clone, empty HOME, eight threads, the
machine otherwise idle) passed all 75 checks, the ECO stage's bad-input
test among them, in 35.4 minutes (2126 s of the scheduler, 311 CPU
minutes), with at most 9.7 GB of memory in use. Its final DEFs of all
four levels equal the working build's byte for byte. This is the CI time
of the release's inputs against the aim of 30 minutes; the tops' mutant
runs remain the longest jobs (function_gerfalcon_ha about 23 minutes).

7. First release build, stopped
================================

A clean clone of commit 4f21687 with an empty build folder ran ``make
signoff`` from 06:38. ``signoff lock`` passed (0 of 6 locked files
missing or changed). Two more eight-bank top runs (section 5, ``--record``)
ran in the working build beside it, and the bank release runs started
beside make signoff's top runs, so that up to eight sign-off runs shared
the machine's 47 GB. The steps gave the following.

=====================================  ============================================
Step                                   Result
=====================================  ============================================
flows of both products                 passed
signoff:dir_bank, dir_bank_1200,       SIGNOFF PASS, 30 checks each
dir_bank4
signoff:gerfalcon_ha_1200              SIGNOFF PASS, 31 checks, record among them
signoff:gerfalcon_ha4                  SIGNOFF PASS, 31 checks, record among them
signoff:gerfalcon_ha                   no verdict: the kernel's out-of-memory
                                       killer ended the sign-off process (7.5 GB)
                                       25 minutes in, after 7 checks had passed
release runs of the three banks        SIGNOFF PASS, 30 checks each, 114 to 141
                                       minutes on two cores each
flat timing, eight banks, both grades  passed; func setup +91.8 and +24.8 ps at
                                       SS, hold +7.7 ps at FF
budget tables, 900 ps                  failed: no report of signoff:gerfalcon_ha
port clocks, equivalence of every      passed
eight-bank routed netlist and against
release 1.3's RTL
=====================================  ============================================

The killed run was started again in its own folder, beside the release
runs of gerfalcon_ha and gerfalcon_ha4. The router session of the release
run's routing check was killed for memory in turn, with the flat timing
runs of make signoff beside it, so that run could no longer pass. The
build was stopped at 10:43, with no release made. No step failed on the
design: every check that ended gave its pass, and the one failure (budget
tables) lacked the killed run's report.

``make release`` (scripts/release.sh) now makes the release steps of a
clean checkout in one command: make signoff, the six release runs and
make handoff with make test-check-handoff for both products, each once.
The bank release runs overlap make signoff's top runs; the top release
runs start one at a time, once those have ended, each only with at least
24 GB of memory available and 15 minutes after the previous one. Each
step's exit status and minutes go to build/release/status.txt. The script
was run with stand-ins for make and the sign-off command, which passed
every step, and with one release run made to fail, which failed the
script.
