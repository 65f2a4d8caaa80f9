.. ============================================================================
.. mutant_survivors.rst   surviving mutants of both levels
.. ============================================================================

===========================
Surviving mutants, analysed
===========================

The sign-off mutant check of the bank (runs mut_bank_b and dir_bank) caught
27 of 30 mutants over all modules and 19 of 20 in control logic, and the
top's (run mut_top_b) 29 of 30 and 20 of 20, with two more proved
equivalent and one set aside. Both are above the bars of 85% and 70%. Each
survivor was applied by hand to a copy of the RTL and run through all
twelve testbench runs in the sign-off simulator, and six of them, with
random seeds 3 to 8, in the project's simulator, with every top-level
output logged with its time. Internal probes showed each mutation active.
The logs equal those of the unchanged design in every run, so no test of
the testbench, which may not reach inside the design, can catch them. The
survivors and the reason each stays invisible at the ports are listed
below.

=====  ======  ==============================================  ==================================================
Draw   Level   Mutation                                        Why no port or register shows it
=====  ======  ==============================================  ==================================================
4      bank    clock of the pseudo-LRU gate of sets 0 to 15    the bits are written half a cycle early with the
               inverted                                        same values, and read only at rising edges,
                                                               directly or through the S4 bypass
11     bank    the bank's epoch never steps                    the bank's epoch goes only into bits 25:10 of the
                                                               log record word, which replay does not use and no
                                                               register or response shows
29     bank    bit 13 of the bank's epoch stuck at 1           as draw 11
96     bank    the rollback flag resets to 1                   one empty replay and a done pulse about 4 cycles
                                                               after reset, at least 120 cycles before link-up,
                                                               which the epoch controller ignores outside a
                                                               rollback
27     top     write clock of one directory macro inverted     the macro takes each write half a cycle early with
                                                               the same address and data, and the last-write
                                                               register already covers the read five grants later
=====  ======  ==============================================  ==================================================

Draws 4 and 27 change timing only, which the sign-off timing checks cover
and no zero-delay simulation can show. Draws 11 and 29 leave a field of
the record word that no bench can read without a read path to the log,
which the interface does not have, so that field is unverified. Draw 96
would need the bank's done output to be observed at the bank's own pins.
These remain listed weaknesses of the testbench.
