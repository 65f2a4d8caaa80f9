.. ============================================================================
.. mutant_survivors.rst   surviving mutants of both levels
.. ============================================================================

===========================
Surviving mutants, analysed
===========================

The draws below are those of the RTL with the epoch reader (design review
D8), from the bank's and the top's function runs fn2_dir_bank and
fn2_gerfalcon_ha (``signoff run --only lock,design,bench,coverage,mutants``)
on commit 78e40b4. The bank's mutant check caught 29 of 30 mutants over all
modules and 20 of 20 in control logic, one more being set aside by rule, and
the top's 29 of 30 and 20 of 20, with 21 set aside by rule and redrawn. Both
are above the bars of 85% and 70%. By the bank's own bench alone, which is
what binds at a release, the bank has 29 of 30 and 19 of 20, because draw 97
is caught only by the extra bench dir_bank_r6_tb.

The survivors and the reason each stays invisible at the ports are listed
below. Both change timing only, which the sign-off timing checks cover and
no zero-delay simulation can show. An earlier pass applied each such
survivor by hand to a copy of the RTL and ran all twelve testbench runs, and
the logs at every top-level output equalled those of the unchanged design.

=====  ======  ==============================================  ==================================================
Draw   Level   Mutation                                        Why no port or register shows it
=====  ======  ==============================================  ==================================================
5      bank    clock of the pseudo-LRU gate of sets 0 to 15    the bits are written half a cycle early with the
               inverted                                        same values, and read only at rising edges,
                                                               directly or through the S4 bypass
27     top     write clock of one directory macro inverted     the macro takes each write half a cycle early with
                                                               the same address and data, and the last-write
                                                               register already covers the read five grants later
97     bank    the rollback flag resets to 1 (at a release     caught by the bank's own bench dir_bank_r6_tb,
               only)                                           which checks the bank's status outputs from reset
                                                               (review D7), but an extra bench does not count at
                                                               a release
=====  ======  ==============================================  ==================================================

Three survivors of the earlier draws are now caught. Draw 11 of the bank
(the epoch never steps) fails the epoch run since the replay reads the
epoch field (review D8). The fault of the earlier draw 29 (bit 13 of the
bank's epoch stuck at 1) is no longer drawn, and make test-sim-epoch shows
it caught by the epoch run, as it does draw 11. Draw 23 of the bank and
draw 20 of the top (the record decoder never flags a double-bit error)
survived the first function run after the epoch change, because the only
double error of the epoch run reached into the epoch field and the compare
failed the rollback in its place. The epoch run now plants a double error
outside the field in every bank (review D10), and both are caught.

Release 1.3
===========

The figures below come from the four release runs of commit f233af8
(``signoff:release_dir_bank``, ``signoff:release_dir_bank_1200``,
``signoff:release_gerfalcon_ha`` and ``signoff:release_gerfalcon_ha_1200``),
made on a clean checkout of that commit. The four runs of ``make signoff``
in the same build, and the working build's runs of the same names, drew the
same mutants and gave the same verdicts. Each level caught 29 of 30 mutants
over all modules and 20 of 20 in control logic, at both grades. The bank
had one control mutant proved equivalent (draw 101) and one set aside (draw
105), and the top two proved equivalent (draws 12 and 22) and one set aside
(draw 21), all of them redrawn. Draw 97 of the bank is caught by the bank's
own bench at a release, by test=latency (design review D7), so the release
figures equal those of the working runs.

The survivors are draws 5 and 27 of the earlier record, on RTL whose text
at those places has not changed. They are listed below with the reason why
no port shows them.

=====  ============  ====  ==========================================  ==========  ==========================================
Level  Grade         Draw  Mutation                                    Verdict     Reason
=====  ============  ====  ==========================================  ==========  ==========================================
bank   900, 833 ps   5     rtl/clock_gate.sv line 12, CLK pin of the   equivalent  the gate enable and every data input of
                           gate cell of u_plru.g_group[0] (sets 0 to               the bits come from clk_core flops, so the
                           15) driven by the inverted clock                        bits take the same values at the falling
                                                                                   edge. The only read in between is the S3
                                                                                   read of the next slot. If it reads the
                                                                                   same set, s3_same_set_ahead is set and
                                                                                   s4_plru replaces s3_plru, whatever the
                                                                                   slot's validity
top    900, 833 ps   27    rtl/sram_rf_128x64.sv line 16, wclk of      equivalent  the macro takes each write at the falling
                           macro 6 of bank 6 driven by the inverted                edge with the row and data of the write
                           clock                                                   register. The only read in between is
                                                                                   the one at the next rising edge, and for
                                                                                   the written row S2 takes last_data
                                                                                   (same_edge_write) in place of the macro
                                                                                   word. A later slot that is not live can
                                                                                   take the macro's held word, but its error
                                                                                   flags, writes and response data are
                                                                                   gated off
=====  ============  ====  ==========================================  ==========  ==========================================

Both mutants change timing only. In silicon each is a half-cycle path that
the sign-off timing checks would fail, and no zero-delay simulation can show
it. The proof of the mutant check ended undecided on both, so the reasons
above rest on reading the RTL and on the simulation below.

Each mutant was applied by hand to a copy of the release RTL, and the
thirteen runs of the two benches (the twelve of each level) were made with
every output port of the top printed at each rising edge of its clock where
one changed. At +period_ns=0.9, which sign-off uses at both grades, and at
0.833, the traces of both mutants equalled those of the unchanged design in
every run. To show that the comparison sees such a change, each mutant was
also run on a copy without the bypass that hides it. With plru_ahead tied
low, draw 5 changed the trace of test=random +seed=1. With same_edge_write
tied low, draw 27 changed the traces of test=arrays and of both random runs.

One run did not pass. At +period_ns=0.833 the reset_reg run of the
unchanged design stops at the bench's watchdog of 400,000 clk_core cycles,
because it is timed by clk_reg and needs about 418,000 at that period. Its
traces were the same for all three designs. Sign-off runs the bench at 0.9
ns at both grades, so no sign-off run is affected.
