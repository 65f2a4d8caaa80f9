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
