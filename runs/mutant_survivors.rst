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

Release 1.4
===========

The figures below come from six complete sign-off runs of the working
build, all on the RTL of commit 972292a, which is unchanged at 29873c8. The
bank was run at both grades (dir_bank and dir_bank_1200) and at four banks
(dir_bank4), and the top likewise (gerfalcon_ha, gerfalcon_ha_1200 and
gerfalcon_ha4). A level marked (4) in the tables below is the
four-bank build. The four-bank runs build the RTL with GHA_FOUR_BANKS
defined, and no four-bank run was made at 833 ps. The reports of the three bank
runs name the bench of commit 4d398f5, from before the directory run
checked the pseudo-LRU bits forwarded to the next slot, and those of the
three top runs name the bench of commit 7d01587.

The caught counts of each run are listed below. Every run is above the bars
of 85% over all modules and 70% in control logic. Mutants proved equivalent
or set aside by rule were redrawn and are not counted.

=================  ==========  =============  ==========  =====================  =========
Run                Level       All modules    Control     Proved equivalent      Set aside
=================  ==========  =============  ==========  =====================  =========
dir_bank           bank        29 of 30       20 of 20    101 (control)          105
dir_bank_1200      bank        29 of 30       20 of 20    101 (control)          105
dir_bank4          bank (4)    29 of 30       20 of 20    101 (control)          105
gerfalcon_ha       top         29 of 30       20 of 20    12, 22                 21
gerfalcon_ha_1200  top         29 of 30       20 of 20    12, 22                 21
gerfalcon_ha4      top (4)     28 of 30       19 of 20    10, 23, 25             18, 28
=================  ==========  =============  ==========  =====================  =========

The draws are the same at both grades of a level, and the bank draws the
same mutants at four banks as at eight. Draws 5 and 27 are therefore those
of release 1.3, on RTL whose text at those places has not changed, and
draws 15, 32 and 104 of gerfalcon_ha4 are new. The survivors and their
verdicts are listed below.

=======  ===========  ====  ==========================================  ==========  ==========================================
Level    Grade        Draw  Mutation                                    Verdict     Reason
=======  ===========  ====  ==========================================  ==========  ==========================================
bank     900, 833 ps  5     rtl/clock_gate.sv line 12, CLK pin of the   equivalent  as in release 1.3. The gate enable and
                            gate cell of u_plru.g_group[0] (sets 0 to               the bits' data come from clk_core flops,
                            15) driven by the inverted clock, at eight              and the only read between the falling
                            and at four banks                                       and the rising edge is the S3 read of the
                                                                                    next slot, which s4_plru replaces when it
                                                                                    reads the same set. GHA_FOUR_BANKS
                                                                                    changes only the tag width, which none of
                                                                                    these paths carries
top      900, 833 ps  27    rtl/sram_rf_128x64.sv line 16, wclk of      equivalent  as in release 1.3. The macro takes each
                            macro 6 of bank 6 driven by the inverted                write at the falling edge with the row
                            clock                                                   and data of the write register, and for
                                                                                    the written row S2 takes last_data
                                                                                    (same_edge_write) in place of the macro
                                                                                    word at the next rising edge
top (4)  900 ps       15    rtl/reg_port.sv line 97, '!reg_req' stuck   weakness    request_level falls one clk_reg edge
                            at 0 in 'released || !reg_req', so the                  after reg_req is seen low instead of at
                            request falls only once released is set                 that edge, so reg_ack falls one clk_reg
                                                                                    cycle later and every transfer takes one
                                                                                    cycle more. The interface bounds only
                                                                                    the rise of reg_ack, and the bench
                                                                                    allows 12 cycles for its fall
top (4)  900 ps       32    rtl/csr_block.sv line 152, bit 13 of        weakness    ECC_UNCORRECT 0 stops at 0xDFFF instead
                            bank 0's uncorrectable count inverted in                of 0xFFFF. The ecc run saturates only
                            the saturation compare                                  the corrected count of bank_of(6) and
                                                                                    the uncorrectable count of bank_of(7),
                                                                                    banks 2 and 3 at four banks and 6 and 7
                                                                                    at eight, and no run takes bank 0 past
                                                                                    0xDFFF
top (4)  900 ps       104   rtl/dir_bank.sv line 411, 's0_live |        equivalent  the replay engine reads pipeline_busy
                            s1_live' stuck at 0 in pipeline_busy of                 only in DRAIN, where the bank's rollback
                            bank 0                                                  flop is high. The rollback level and the
                                                                                    nack of each slot leave the crossbar flop
                                                                                    together (nack_active is high whenever
                                                                                    rollback_active is) and pass the same
                                                                                    number of flops to S0, so s0_live is low
                                                                                    whenever rollback is high, and s1_live is
                                                                                    low from the first DRAIN cycle on
=======  ===========  ====  ==========================================  ==========  ==========================================

Draws 5, 27 and 104 are equivalent at the ports. Draws 5 and 27 change
timing only, which the sign-off timing checks cover and no zero-delay
simulation can show. Draw 104 rests on an invariant across the epoch
controller, the crossbar and the spine, which the mutant check did not
prove (its proof log for the draw is empty). The bank's assertion
nack_during_rollback checks the same invariant in every run.

Draws 15 and 32 are real weaknesses of the bench. The fall of reg_ack
follows from the crossing as its rise does. reg_port sees reg_req low at a
clk_reg edge, the core drops its acknowledge within four clk_core cycles,
which is less than one clk_reg cycle, and the acknowledge synchronizer and
output flop take three more edges. reg_ack is therefore low at the third
clk_reg edge after the one that samples reg_req low, and the bench sees it
high for three samples after it lowers reg_req. Draw 15 makes that four.
Neither the Gerfalcon-HA interface, section 6.1, nor the bench holds the
fall to this bound. The ECC counters can carry a fault of their saturation
logic in any bank, but only two banks' counters are driven to saturation,
so the counters of every other bank are checked only at the small counts
that the other runs reach.

Each mutant was applied by hand, behind a switch, to a copy of the RTL, and
the runs of the bench were made in Verilator with the options and seed that
sign-off uses, at +period_ns=0.9. Every output port of the top was printed
at each falling edge of its clock where one had changed, and the traces
were compared with those of the unchanged design. The results are listed
below.

=====  ===========  ======================================  ==========  ======================================
Draw   Build        Runs                                    Verdicts    Traces against the unchanged design
=====  ===========  ======================================  ==========  ======================================
5      eight banks  13, all but missing_bank                all pass    equal in every run
5      four banks   all 14                                  all pass    equal in every run
27     eight banks  13, all but missing_bank                all pass    equal in every run
15     four banks   all 14                                  all pass    differ in every run
32     four banks   all 14                                  all pass    equal in every run
104    four banks   all 14                                  all pass    equal in every run
=====  ===========  ======================================  ==========  ======================================

With draw 15 reg_ack stayed high for five clk_reg samples in each of 5,740
transfers without a reset, against four in each of 5,488 for the unchanged
design, and the reset_reg run measured a read of 11 clk_reg cycles against
10. The trace of draw 32 is unchanged because no run drives bank 0's
uncorrectable count past 0xDFFF. The traces were not taken at 0.833 ns, no
four-bank run was made at that period, and draws 5 and 27 were not run
again on copies without the bypass that hides them, which release 1.3 did.
The bench changes that would catch draws 15 and 32 are not made here, and
were not run.
