.. ============================================================================
.. release_1_2_eco.rst   metal-only patch of the bank, release 1.2
.. ============================================================================

=============================================
Release 1.2, metal-only patch and sign-off
=============================================

1. Change
=========

Release 1.2 answers the opcodes 6 and 7 with status 7, unsupported
(specification section 12, design review N1). The RTL patch ``eco/rtl.patch``
adds the S3 register ``u_check.s3_unsupported`` = s2_live & (op[2:1] ==
2'b11), puts status 7 behind the nack and masks ``plru_update``. The layout
change is made on release 1.1's routed bank by ``make eco-bank``. The base
was built first and held to release 1.1: a clean clone of commit 93bda66
gave the final DEF sums that ``eco/release_1_1.sha256`` records, and every
build of release 1.2 checks its base against them (``make eco-base-check``).

2. Mapping onto the spares
==========================

The patched function was mapped by hand onto the base netlist, so that
every forced term carries s3_live and the nack keeps precedence. Four base
pins move and no base cell changes.

==============================  ============================================
Base pin                        New net and its function
==============================  ============================================
remap2926 A (was _1230_)        eco_s3_served = s3_live & ~s3_unsupported,
                                which sets status bit 0 and stops every
                                pseudo-LRU update through _1413_ and _1422_
u_update._1268_ A1, B1, C1      eco_s3_not_served = ~s3_live |
(were net352)                   s3_unsupported, status bit 1
s4_status[2] D (was _0354_)     AO22 of _0354_ with s3_live & s3_unsupported
==============================  ============================================

Seven spare cells are used: in c04, by the S2 flops and the status flop,
nand0 and nor0 form s2_live & op[2] & op[1], dff0 holds it (its QN is
eco_s3_unsupported_n) and mux0 is the AO22; in c05, by the S3 logic, nand1,
inv0 and nor0 form the served terms. ``doc/dir_bank_eco_spares.rst`` lists
their nets. 15 nets are touched: the two clusters' tie nets, seven new nets
and six base nets (u_check._2333_, u_check._2329_, _1204_, _1230_, net352,
u_update._0354_).

The clusters were chosen from ``make eco-plan``, which gives the base's
slack at the joined pins and each cluster's distances and flop clock on
sign-off's parasitics. A few rows:

.. code-block:: text

   eco_plan.tcl: corner FF
   eco_plan.tcl: base u_update.s4_status[2]$_SDFF_PP0_/D setup slack 533.1 ps  hold slack 86.5 ps
   eco_plan.tcl: cluster    S2 um    S3 um    S4 um   clock ps    skew ps
   eco_plan.tcl: c00         30.7     42.3     19.1      107.4      -18.6
   eco_plan.tcl: c04         12.4     35.4      5.7      110.3      -15.7
   eco_plan.tcl: c05         34.0     13.9     26.2      105.3      -20.7

No spare flop hangs on the S4 status flops' leaves (clknet_leaf_21 and
_41). c04's flop has the latest clock at FF of the near clusters, which
leaves most hold margin on the one-gate path into s4_status[2], and lies
5.7 µm from that flop, so the flop and the OR into bit 2 went there. c05
lies nearest the S3 pins. No spare buffer or inverter pair was needed for
hold: the shortest new path keeps +37.9 ps of hold at FF.

3. Attempts
===========

Three mappings were routed and timed before the one above.

===============================  ============================================
Attempt                          Result
===============================  ============================================
all gates and the flop in c04,   routed clean, but setup -83.2 ps at SS: the
OAI22 into status bit 2 taking   long branches to c04 loaded s3_live's x1
_1188_ and _0353_                flop (slew 167 ps) and the INVx1 of _1230_
flop and S3 gates in c05         14, then 1 router violations left in the
(dff0, nand0)                    crowded corner of c05 by its tie cell
flop in c04, OAI22 in c05        1 short between _0353_ and the tie net at
                                 the OAI22's doubled inputs
flop and AO22 in c04, S3 gates   routed clean, setup and hold as the base's
in c05 (kept)                    worst, in 40 s
===============================  ============================================

The router moves neighbours when it runs on a routed block, so every
untouched net is made special with its shapes as special wires, in the same
router run as the edit, and only the touched nets are routed. The global route
reports congestion where held wires fill a cell and is allowed to, because
the detailed route must still end with no violation and no antenna fault,
which the stage checks. ``splice_def.py`` puts the routed nets into the DEF
of the edit and fails unless every other net, cell and supply entry equals
the base's DEF.

4. Sign-off
===========

Each ECO level has its own configuration with the locked limits, a frozen
table and the goals of the change. The trial build gave:

=================================  ==========================================
Run                                Result
=================================  ==========================================
signoff:dir_bank_eco, --record     SIGNOFF PASS, 30 checks; frozen 11 of 11,
                                   0 cells added, removed, moved or resized,
                                   15 nets rerouted
signoff:gerfalcon_ha_eco,          29 checks passed, frozen 26 of 26 with
--record                           nothing changed, levels, goals; failed
                                   design (13 bench runs, at most 12) and
                                   rebuilt (pin table not yet written)
=================================  ==========================================

The top's bench was cut back to release 1.1's twelve runs; the unsupported
run goes through the same bench at every port in the bank's sign-off.
Sign-off refuses a frozen start that equals the final DEF byte for byte
("frozen.start is the final layout itself"), which the untouched top's
does, so the top's start is release 1.1's routed DEF, against which all 26
items passed.

Equivalence of the patched netlist with the synthesis of the patched RTL
passed in sign-off, and ``make eco-equiv-bank`` proved it against the
patched RTL. Against release 1.1's RTL it fails, as it must
(``make test-eco-equiv-base-rtl``):

.. code-block:: text

   Found difference for PO: rsp_data[1] (index 0)
   diagnosis: registers without partner (none found): candidate spare_c04_dff0
   Verdict: NOT-EQUIVALENT (exit 1)

5. Release runs
===============

A clean clone of commit cb1780d, with ``build/`` linked to an empty cache
folder, ran ``make signoff THREADS=8`` as one command (107 minutes). The
release runs started on the same build, the bank's once its ECO sign-off
had passed and the top's beside the top's sign-off, on six workers each.
``make handoff`` and its test ran on commit 2da0bfb in the same build
folder, once ``make signoff`` had ended. The final DEFs equal the trial
build's byte for byte.

=======================================  ==========================================
Step                                     Result
=======================================  ==========================================
``make signoff``, on cb1780d             every step passed in 107 minutes
base flows to GDS                        both final DEFs equal to release 1.1's
patch, and the top with it               passed
``signoff:dir_bank_eco``                 SIGNOFF PASS, 31 checks, frozen, equiv,
                                         goals and record among them
``signoff:gerfalcon_ha_eco``             SIGNOFF PASS, 32 checks, levels and record
                                         among them
flat timing, both modes at SS and FF     func +35.0 / +9.9 ps, shift +134.0 /
                                         +10.5 ps
other own checks                         passed: budget tables, SLVT share,
                                         utilization, four-state reset run, scan
                                         shift
port clocks                              worst skew 11.6 ps at SS, 13.6 ps at FF
equivalence                              patched netlist equivalent to the patched
                                         RTL, not equivalent to release 1.1's; the
                                         top's proof passed
``signoff run --release``, bank          SIGNOFF PASS, 31 checks (run
                                         ``signoff:release_dir_bank_eco``)
``signoff run --release``, top           SIGNOFF PASS, 32 checks (run
                                         ``signoff:release_gerfalcon_ha_eco``)
``make handoff``, on 2da0bfb             13 files a level, the check passed its 13
                                         items at each level
``make test-check-handoff``              every bad copy failed the checks it breaks
                                         (14 passed, 0 failed)
=======================================  ==========================================

Commit 2da0bfb differs from cb1780d in the hand-off check alone
(``scripts/check_handoff.py`` and ``scripts/handoff.mk``), which takes the
DEF path that the ECO configurations name, so its builds and sign-off are
those of cb1780d.

Before it, a CI dry run (``.ci/run`` in a clean clone of 4c6d1bf, empty
HOME, at nice 10 beside the trial sign-off runs) passed 54 of 57 checks in
68 minutes and failed three: the hand-off check looked for the base's DEF
path in the ECO runs, the test of that check failed with it, and the top's
ECO function run had thirteen bench runs. All three were fixed before the
release. A second dry run, on commit c0ad459, which holds the release's
inputs, in a clean clone with an empty HOME at nice 10 beside the release
runs, passed 57 of 57 checks in 47 minutes, the function checks of both
ECO levels on the patched copy among them.

6. Margins
==========

The margins of release 1.1 stay positive. Each that moved is explained by
its path below the table.

==========================  ===============  ===============
Figure                      Release 1.1      Release 1.2
==========================  ===============  ===============
bank setup / hold           +39.4 / +11.4    +40.1 / +11.3
top setup / hold            +31.7 / +17.3    +31.7 / +17.3
flat func setup / hold      +35.5 / +9.9     +35.0 / +9.9
flat shift setup / hold     +134.0 / +10.9   +134.0 / +10.5
port skew, SS / FF          11.7 / 13.6      11.6 / 13.6
bank IR, VDD                0.43%            0.43%
==========================  ===============  ===============

* Bank hold, -0.1 ps: the same path, history_value[18] into s5_value[17].
  Its capture leaf, clkbuf_leaf_19, runs through cluster c05 and carries
  0.26 fF more from the patch's wires there, so its clock comes 0.1 ps
  later. Bank setup gained 0.7 ps on the same scan_en path.
* Flat func setup, -0.5 ps, and flat shift hold, -0.4 ps: the same
  top-only paths (epoch_cmd_valid and epoch_evt_ready into the epoch
  controller). Their port delays count from the register nearest the mean
  clock arrival, which moved with the patched bank's clocks, from
  u_bank_5 s3_base[150] at 486.9 ps to u_bank_3 s4_old_value[45] at 487.5
  ps in func at SS, and from 254.3 to 254.0 ps in shift at FF. A flat run
  on the base build (CI's extraction of release 1.1's top) gave release
  1.1's figures.

The patched views keep the clock latency within 0.01 ps and differ from
the base's by at most 1.56 ps, on ctl_epoch[12]'s setup arc at the slow
corner (``make eco-compare-views``, 648 rows over 0.01 ps, none over the 2
ps tolerance). Every untouched net equals the base's, so these come from
the 15 rerouted nets, on those paths or beside them.

7. Not done or limited
======================

* The nack of a bank that is not ready (reset sweep) cannot be reached
  through the top, because the bench sends nothing before link-up, so the
  unsupported cases test nack during and after rollbacks only.
* The bank's final GDS differs from the trial build's in bytes although the
  DEFs are identical, because the stream carries its write date.
* The reference model's fix (a request with a corrected and an
  uncorrectable way counts in both counters) rides in ``eco/model.patch``;
  release 1.1's model keeps the old count, which no run of 1.1 reached.
