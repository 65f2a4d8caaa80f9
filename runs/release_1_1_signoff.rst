.. ============================================================================
.. release_1_1_signoff.rst   sign-off of record and release bars, release 1.1
.. ============================================================================

=====================================
Release 1.1, sign-off of record
=====================================

1. Run of record
================

A clean clone of commit d191b7e, with ``build/`` linked to an empty cache
folder, ran ``make signoff THREADS=8`` as one command. It built both levels
to GDS, signed off the bank (``-j 8``) and then the top (``-j 8``), whose
``levels`` check read the bank's run, and ran the own checks on the top's
sign-off extraction. The two release runs, ``signoff run --release``,
started on the same build once the spare tables were written, the bank's on
two workers and the top's on six, beside the run of record. ``make
handoff`` followed ``make signoff``. The final DEFs of both levels were
byte-identical to those of the trial build whose figures were recorded.

=======================================  ==========================================
Step                                     Result
=======================================  ==========================================
flow of the bank, synthesis to GDS       15,380 cells after synthesis, 18,456
                                         routed (196 of them spare and tie cells)
                                         at 66.9%, no router violation
flow of the top, synthesis to GDS        12,682 cells after synthesis, 20,090
                                         routed (770 spare and tie cells) at
                                         63.9%, no router violation
pin and spare tables                     written; largest distance to a cluster
                                         21.90 µm (bank) and 21.78 µm (top)
``signoff:dir_bank``                     SIGNOFF PASS, 30 checks passed
``signoff:gerfalcon_ha``                 SIGNOFF PASS, 31 checks passed
flat timing, both modes at SS and FF     func +35.5 ps setup, +9.9 ps hold; shift
                                         +134.0 ps setup, +10.9 ps hold; bank ports
                                         80.7 to 228.1 ps of their 550 ps outside
budget tables                            both written from the flat timing logs
port clocks                              worst skew 11.7 ps at SS and 13.6 ps at
                                         FF, of 25 ps
SLVT share                               0% at each level and in all
utilization                              bank 66.1% of its core (66.9% with taps),
                                         top 6.8% of its free core, all passed
four-state reset run                     pass
scan shift, bank and top                 2 chains of 3,345 flops and 20 chains of
                                         31,298 flops, every bit compared right;
                                         the spare flops are in no chain
equivalence, bank and top                both routed netlists, spares included,
                                         proved equivalent to the RTL, with
                                         scan_en at 0 and the registers matched
                                         freely
``signoff:release_dir_bank``             SIGNOFF PASS, 30 checks passed
``signoff:release_gerfalcon_ha``         SIGNOFF PASS, 31 checks passed (second run)
``make handoff``                         13 files a level; the check passed its 13
                                         items at each level (on 93bda66)
``make test-check-handoff``              every bad copy failed the checks it
                                         breaks (13 passed, 0 failed)
=======================================  ==========================================

The hand-off step ran twice. On commit d191b7e its check failed one item
of the top, the slack of func setup at SS, 1.264 ps from sign-off's
against a tolerance of 1 ps. The hand-off step had taken its port
budgets from another register near the mean clock arrival than sign-off
had (gen_spine[1].u_spine_stage.req_tag[0], 491.9 ps late, against
spare_c18_dff1 at 490.7 ps). Commit 93bda66 measures the arrival at the
register of sign-off's effective constraints, and changes nothing else
(``flow/common/handoff_arrivals.tcl`` and ``scripts/handoff.mk``), so its
flows and sign-off are those of d191b7e. The checkout was moved to it in
the same build folder, and ``make handoff`` ran again there. Release 1.1 is
commit 93bda66.

The verdict lines read::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gerfalcon_ha: 31 passed; not applicable: frozen, antenna, faults
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dir_bank: 30 passed; not applicable: frozen, antenna, levels, faults

The bank's release run reads, for the mutant draw of review finding D7::

    97,control,caught,test=latency,"rtl/bank_input.sv:48: bit 0 of a constant
    inverted in 'if (reset) begin', in the logic of u_input.rollback"

so draw 97 is caught by the bank's own bench at a release, where release
1.0 missed it (19 of 20 there). ``signoff run --release --only mutants``
was refused ("a release runs every check: drop --only"), so the complete
release run stands in its place.

2. Figures against release 1.0
==============================

The table below gives the main figures of both releases.

===============================  =================  =================
Figure                           Release 1.0        Release 1.1
===============================  =================  =================
bank setup, SS                   +34.0 ps           +39.4 ps
bank hold, FF                    +10.2 ps           +11.4 ps
bank IR drop, VDD and VSS        0.42%, 0.38%       0.43%, 0.38%
bank power, TT                   102.6 mW           102.8 mW
top setup, SS                    +47.1 ps           +31.7 ps
top hold, FF                     +15.4 ps           +17.3 ps
top IR drop, VDD and VSS         1.88%, 1.80%       1.88%, 1.81%
top power, TT                    833.3 mW           835.3 mW
top cells, synthesis             13,014             12,682
flat func setup, SS              +29.9 ps           +35.5 ps
flat func hold, FF               +10.6 ps           +9.9 ps
flat shift setup, SS             +169.6 ps          +134.0 ps
flat shift hold, FF              +10.6 ps           +10.9 ps
port skew, worst                 20.4 ps            13.6 ps
coverage, top lines/branches     99.6%, 99.3%       99.6%, 99.3%
mutants, bank all/control        29/30, 20/20       29/30, 20/20
mutants at a release, bank       29/30, 19/20       29/30, 20/20
mutants, top all/control         29/30, 20/20       29/30, 20/20
===============================  =================  =================

The top synthesizes to fewer cells because it reads the bank's timing
views, which changed with the bank's layout.

The top's worst setup path at SS fell from +47.1 to +31.7 ps. In both
releases it starts at the input epoch_cmd_valid and ends in the epoch
controller, in release 1.0 at nack_active and now at command_ready. The
port's budget counts from the mean clock arrival at the top's registers,
which rose from 464.1 ps (at a ring_word flop of the ingress) to 490.7 ps
(at spare_c18_dff1, a spare flop on tap 1, whose tree was rebuilt with the
clusters' flops among its sinks). The capturing flop's clock rose from
406.5 to 426.2 ps, so the path lost 6.9 ps on its clocks, and won the same
back on the capturing flop's setup time (22.7 against 29.6 ps). Its data
path, the input buffer, a hold buffer of 46 ps and five gates of the epoch
controller, is 261.1 ps against 245.7 ps, which is the 15.4 ps lost. The
path meets timing, but release 1.0's margin is not kept. The first trial
layout gave +52.3 ps on the same RTL, so the margin depends on where the
repair puts the hold buffers of this input, and a later release can pin
them.

Flat func hold fell 0.7 ps, to +9.9 ps, on the input epoch_evt_ready into
u_epoch_ctrl.event_valid, a path of the top alone. Its minimum input delay
counts from the early clock arrival at the same reference register as the
setup path's. Release 1.0's worst flat hold was a scan link in u_bank_1. Flat shift setup fell from
+169.6 to +134.0 ps on the register port crossing, u_reg_port.held_address
to u_csr_block.read_data under its 900 ps maximum delay, whose data path
now passes two repair buffers (rebuffer2023 and rebuffer2024) and reads
742.6 ps against 699.8 ps. The flat func setup path is the top's epoch
input path of the section above, at +35.5 ps (+31.7 ps in sign-off, which
reads the bank through its timing views), and no longer a path inside a
bank: inside the banks the flat run now finds more than +35.5 ps.

3. Changes behind the run
=========================

Release 1.1 adds spare cell clusters at both levels (Gerfalcon-HA
specification, section 8.6) and changes no RTL but an assertion. A first
trial placed the clusters ahead of detailed placement. Its routed top had
1,572 logic cells farther than 25 µm from a cluster, since the south
strip's eight clusters were legalized out of the strip, which is a region
of its own, and the bank had 231, the memories' input and hold buffers in
the channels between the memories, which are closed to placement until the
clock tree. The step now runs at the start of the clock tree stage, where
the channels are open, gives each channel of the bank a cluster, and puts a
cluster inside a region into the region's group. The spare tables of the
trial of record then read::

    spare_table.py: 14 clusters of dir_bank, largest distance 21.90 um
    spare_table.py: 55 clusters of gerfalcon_ha, largest distance 21.78 um

The final stage of the top writes its DEF again from the final database,
so that the TSV field's routing blockages on M1 to M4, which the stock
final report deletes before it writes the DEF, stay in the DEF and the
hand-off DEF (design review D12). The flat timing run prints the worst path
of each mode and corner (D13). The epoch controller asserts, for
simulation only, that no bank reports replay done or failed outside a
rollback (D7), and synthesis does not see the assertion. The pictures of
both levels are drawn at 2,000 pixels (D14).

The bank's global route ended at 176 tracks over on 155 gcell edges
(release 1.0: 544 on 384) and the top's at 6 on 6 (10 on 10). Detailed
routing ended with no violation at either level.

4. Not run or left open
=======================

* The top's setup margin of release 1.0 is not kept (section 2).
* The first release run of the top started while the bank's run of record
  was still under way. It failed levels ("no run of its own has judged this
  GDS") and record (power 13.3 mW against 835.3 mW, the banks' power
  missing), passing its 29 other checks. It was run again once the bank's
  run had ended, and that run is the one given above. Each other step ran
  once.
* The bank's final DEF, and so its hand-off DEF, lacks the twelve M5
  routing blockages of its routed database.
* The spare cells are 4.2% of the top's logic cells, set by reach.
* No metal-only change has been made with the spares; the next release
  makes the first.
* The integration notes and the floorplan note keep release 1.0's figures
  for clocks, scan, power and the wires across the TSV field, except where
  they say release 1.1.
* No dry run of ``.ci/run`` was made for this release.
