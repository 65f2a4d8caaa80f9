.. ============================================================================
.. design_review.rst   findings against the plan and their fixes
.. ============================================================================

===============================
Gerfalcon-HA design review
===============================

1 Findings
==========

The plan was checked against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding has a failing case. Findings R1 to R10 come from the
first pass and S1 and S2 from a second pass over the revised plan, and the
plan was fixed for them before design work began. D1 to D10 were found in
the design itself and fixed there: D1 in the layout, D2 by the epoch run of
the testbench, D3 and D5 by sign-off, D4 by the port clock check, and D6
to D10 by reading the signed-off design and its surviving mutants. D11 to
D14 came from reading release 1.0 and were fixed in release 1.1. N1 to N5
were found by reading release 1.1 (section 3), and P1 to P5 in the review
of the plan for release 1.2 (section 4), which was changed for them, and
P6 while its testbench was written. Q1 to Q3 come from reading release 1.2
(section 5), and the release 1.3 plan was reviewed for S1 to S5 (section
6); these two sets are numbered within their sections, apart from the S1
and S2 of the first pass. T1 to T4 come from reading release 1.3 (section
7), and U1 to U5 from the review of the plan for release 1.4 (section 8). High marks a wrong result at the ports or a
missed target, and medium a fault that costs margin. Section
numbers refer to the Gerfalcon-HA specification or, where marked, to the
Gerfalcon-HA interface, and the runs are those of section 11.2 of the
specification.

The findings are listed below.

====  ==================================  ========  ==================================  ==============================
No.   Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ==============================
R1    A miss that displaces a valid       high      No transaction tag, since the       directory run, a displacement
      entry needed 98 response bits                 reserved slot matches the           with every field checked
      (tag, status, state, sharers,                 response. At most 60 bits of
      displaced tag and sharers), more              status, state, sharers and
      than the 64-bit word.                         displaced tag (interface 3.2).

R2    An update up to four slots after a  high      The record holds the value after    pipeline model, update, commit
      write to the same entry, with a               forwarding, encoded again           and update at distances 1 to
      commit between them, logged the               (specification 2.5).                4, and the same in the hazard
      stale array value, so a rollback                                                  run followed by a rollback
      would undo the committed write.

R3    With the log count, flags and       high      All of them change at the S4 edge.  hazard run, log count of 511,
      pseudo-LRU bits written at S5, two            Flags and pseudo-LRU bits are read  one entry at distance 1, two
      back-to-back first updates at 511             at S3 and take the change of the    misses to a full set
      records wrapped to record 0, one              slot one ahead at S4
      entry was logged twice and one way            (specification 2.3).
      displaced twice.

R4    Eight initial credit pulses after   medium    Each mesh stop starts with 8        mesh-stop model of every run,
      link-up overlapped the first                  credits at link-up, and the wire    from the first cycle after
      grant's pulse, and the mesh stop              carries only grant pulses           link-up
      reserved slots that no request                (interface 3.6).
      filled.

R5    A directory pair in a 6 µm channel  medium    10 µm channels for the way pairs,   trial global route of the
      brought about 211 nets to a mouth             84.5 µm rows, soft blockages and    bank, with the 10 µm directory
      of 291 M3 and M5 tracks, about 80%            hold buffers at the mouths          mouths at 38 to 46% and the
      full with straps.                             (specification 8.1).                6 µm log mouths at 66 to 71%,
                                                                                        and the detailed route of the
                                                                                        bank, closed with 0 router
                                                                                        violations

R6    With four banks a 21-bit tag        high      Tag of 24 - log2(NUM_BANKS) bits    bank testbench dir_bank_r6_tb
      mapped lines 0x0000_0000 and                  in a (64,57) code, and response     built with four banks
      0x8000_0000 to one entry, and two             fields that fit both widths.        (GHA_FOUR_BANKS), two lines
      cores could both gain write                                                       differing only in address bit
      permission.                                                                       31. The top names its eight
                                                                                        bank instances one by one and
                                                                                        builds only with eight banks
                                                                                        (specification 11.2).

R7    A core reset after the acknowledge  high      Address and data flops without      reset run, each reset alone
      was sampled gave reg_ack with zero            reset, acknowledge and data held    and together in every cycle of
      read data. A register reset while             until the request falls, a          a register read and write
      the core captured address and data            core-reset flag on clk_reg, core
      wrote a register that was never               reset of at least 3 clk_reg cycles
      addressed.                                    (specification 5.2, 6).

R8    A synchronous reset took three      high      Asynchronous assertion and          reset run, each reset in
      edges to arrive, and in between               synchronous release. DFFASRHQNx1    mid-transfer, and the
      epoch_cmd_ready accepted a                    synchronizers, out of the chains,   four-state simulation with
      rollback that the reset then                  gate every handshake output at      reset released alone and
      erased. The handshake outputs were            once (specification 6.1).           both, in either order
      unknown at power-up.

R9    A log that had reported high-water  medium    The report is armed again whenever  epoch run, high-water,
      and was cleared by a rollback                 the log is cleared, by commit or    rollback and refill with a
      refilled with no second report,               by rollback (specification 2.3).    second report
      and first changes then got retry
      unannounced.

R10   With bumps 50 µm apart the top      high      0.5% in a bank and 2.5% at the      sign-off IR-drop check at both
      dropped about 2.6% against a 2.0%             top, bumps at most 40 µm apart on   levels in the first full pass,
      share, and the drop along the                 each rail, M8 and M9 straps of 1.6  with the bump array as the
      banks' straps was counted at                  µm or more, and the bank's run fed  supply
      neither level.                                where the top's M6 straps cross
                                                    its M5 straps (specification 9).

S1    A miss to a full set replaced its   high      The victim stays in the evicting    directory run, and the message
      victim at once, so a later read               state, and requests for it get      model with two lines competing
      own for the displaced line could              retry until its sharers are         for one way
      make a second owner while the                 removed (interface 3.3, 3.4).
      first still held it modified.

S2    A record word with a double-bit     high      The rollback failed event is        ecc run, a two-bit error
      error was skipped in the replay,              raised instead of done, and every   planted in a record word
      and done was reported with that               request gets nack until the core    before a rollback
      entry left at its new value.                  reset (interface 5.2, 5.3).

D1    Two scan_out ports and a constant   high      The stitch gives each scan_out a    floorplan and scan check of
      flop input shared one tie net, and            net and a buffer of its own and     the placed layouts in CI
      stitching the chains rewired that             leaves the tie net to its other
      net, removing a flag flop.                    loads (specification 7).

D2    High-water status cleared at the    medium    HW_STATUS clears when the commit    epoch run of the testbench
      commit's done event lost a report             marker's log clear has come down
      of the new epoch, and two waiting             the status path, and each bank
      reports of one bank merged.                   counts its waiting reports
                                                    (interface 5.2, 6.2).

D3    The bank's memory clock buffers     medium    M5 straps every 2.16 µm instead     sign-off IR-drop check of the
      at the channel row ends dropped               of 5.4 µm (specification 9).        bank, fed at the top's M6
      1.1%, four times from the nearest                                                 crossings
      strap along the rails.

D4    The top's trunk read the bank's     medium    The bank's latency is read at the   make port-clocks, skew at
      latency at 0 ps input slew, so                slew measured at each bank's        every bank boundary at SS
      port registers of the banks with              clock pin (specification 5.1).      and FF
      the slowest clock edges were
      clocked 28.6 ps after the spine
      registers facing them.

D5    Single M9 straps of 10 µm broke     high      Four M9 straps of 2 µm under each   sign-off DRC check of the top
      the rules' 2 µm width limit                   bump column (specification 9).
      under every bump.

D6    The pipeline model checked the      medium    The model takes the macro write     make model (pass, 5,362,640
      planned pipeline, with the write              one edge after S5, with the         states) and make model-breaks,
      at the S5 edge. The built bank's              one-entry history, the              whose BREAK_NO_LAST_WRITE
      distance-5 bypass, for an update              last-write register and the         gives a counterexample; the
      followed five slots later by a                replay as built (specification      arrays run's read of each
      read or a rollback, had only                  11.4).                              macro at distance 5, and the
      directed runs.                                                                    epoch run's updates zero to
                                                                                        five cycles before a rollback
                                                                                        and two updates at distance 5

D7    A bank whose replay engine left     medium    The bank's own bench checks at      dir_bank_r6_tb (test=r6), and
      reset as in a rollback pulsed                 the bank's pins that every status   the replay status assertion
      sts_replay_done after reset, and              output stays idle from reset to     in the epoch controller,
      no bench looked at the bank's                 the first request. The epoch        which fails the workload run on
      own pins.                                     controller asserts, in simulation   draw 97's fault (case
                                                    only, that the replay done and      rollback_resets_high, make
                                                    failed levels from the banks stay   test-sim-replay-status).
                                                    low outside a rollback and from     At release 1.1 the bank's
                                                    reset to the first rollback         release run catches draw 97 by
                                                    (specification 11.2).               test=latency (signoff:
                                                                                        release_dir_bank)

D8    The epoch field of the record       high      Each replayed record's epoch is     epoch run, records of another
      word was written and never read.              compared with the epoch             epoch planted through
      A bank that missed a commit                   controller's number, sent on        ERR_INJECT target 3; the
      marker, or whose log count was                ctl_epoch, and a record of          bank's sign-off mutant check
      too high, replayed records of an              another epoch ends the rollback     catches draw 11 (the epoch
      earlier epoch and undid committed             failed (specification 2.5, 2.7;     never steps) by test=epoch;
      updates, and a bank whose epoch               interface 5.3, 6.2).                draw 29's fault (bit 13 stuck
      never stepped passed every run.                                                   at 1) is no longer drawn and
                                                                                        make test-sim-epoch shows it
                                                                                        and draw 11 caught

D9    The bank's IR run was fed at the    medium    The bank's IR run was made from     sign-off IR-drop check of the
      crossings of u_bank_0 only, while             the feed of each pair, and the      bank, fed at the crossings of
      the pairs' crossings differ in                configuration takes that of pair    u_bank_6
      number by about 2%.                           3, the worst (specification 9).

D10   Once the epoch compare was in, a    medium    The epoch run also plants two       epoch run; make test-sim-epoch
      record decoder that never flagged             bits outside the epoch field (a     with the decoder's flag tied
      a double-bit error survived: the              set bit and a check bit) in each    low
      only double error of the epoch                bank's first record of an epoch,
      run reached into the epoch field,             which only the decoder's flag can
      and the compare failed the                    report (specification 11.2).
      rollback in its place (bank draw
      23, top draw 20).

D11   Neither level had spare cells, so   medium    Clusters of thirteen spare gates    make spare-tables, in CI and
      any logic fix after tape-out                  and flops with their own tie cell,  make signoff, with make
      needed new base layers at both                placed at the start of the clock    test-spare-table; equivalence,
      levels and in all eight bank                  tree step so that every logic cell  scan shift, gate-level runs
      copies.                                       has one within 25 µm                and sign-off with the spares
                                                    (specification 8.6).                in

D12   The final DEF of the top, and so    medium    The final stage writes the DEF      hand-off check 'def
      the hand-off DEF, lost the TSV                again from the final database,      blockages', failed by the case
      field's routing blockages on M1 to            which keeps them (floorplan note    handoff_field_blockage in make
      M4, which the stock final report              2.4).                               test-check-handoff
      deletes before writing it.

D13   Flat timing printed a path only     low       Every run prints its worst path     make flat-timing; make
      when one failed, so its worst path            with stages, clock arrivals, banks  test-flat-timing with the path
      of each mode and corner was never             crossed and slack, and fails        section cut out
      named.                                        without it.

D14   The layout picture was 360 pixels   low       make picture draws both levels at   pictures of the floorplan
      wide, so its fences, TSV field and            2,000 pixels with labelled          note, sections 3 and 6, from
      pin bands could not be told apart.            outlines of banks, memories,        the release build
                                                    fences, the south strip, the TSV
                                                    field and the spare clusters.
====  ==================================  ========  ==================================  ==============================

2 Review of the epoch field change
==================================

Finding D8 changes the architecture after the RTL freeze. The change to
specification sections 2.5 and 2.7 and interface sections 4 and 5 was
reviewed before the RTL was changed, against the requirements and the two
specification documents alone, with no access to the RTL. The review
accepted the change with the changes below, and found no legal sequence in
which a correct design reports a false mismatch (a commit in progress, a
rollback right after a commit, the first epoch, a reset of either domain,
the record written at the marker's S4 edge, nack slots, a full log). The
table below gives each of its findings and how it was settled.

====  =========================================  ========  ==========================================
No.   Finding                                    Severity  Settled by
====  =========================================  ========  ==========================================
E1    The interface defined the field as the     high      The field is the epoch of the request by
      epoch of STATUS when the record is                   its grant order; STATUS steps later at the
      written, which a request granted right               done event (interface 4; specification
      after a commit contradicts.                          2.5).
E2    No legal sequence at the ports can make    high      ERR_INJECT target 3 changes the epoch
      a mismatch, so the compare could not be              field before encoding (interface 6.2);
      tested.                                              epoch run cases in the newest record and
                                                           in record 0.
E3    ctl_epoch adds 16 pins a bank and 144      medium    Kept: a compare with the bank's own number
      flops; the bank's own number finds the               misses a bank that skipped a commit
      same stale records.                                  marker, whose number and log both stay
                                                           old. ctl_epoch is held in a bank control
                                                           flop; the pin and flop figures follow the
                                                           new build (specification 7, 8).
E4    The stage at which a record takes the      medium    The bank's number as it stands in the
      epoch was not stated.                                request's S4 cycle (specification 2.5);
                                                           epoch run, first updates two to four
                                                           cycles after a commit.
E5    The first replay read against the last     medium    Stated: the first replay read takes its
      record's macro write was not stated.                 address at least two edges after the last
                                                           record is written (specification 2.7);
                                                           pipeline model with the write one edge
                                                           after S5.
E6    The reason claimed more than the compare   medium    Specification 2.5 claims only a missed
      finds (a count too low, records before a             commit marker and a count too high, and
      core reset, the 16-bit wrap).                        lists what is not found.
E7    A rollback of an empty log was not         low       Stated (specification 2.7, interface
      defined.                                             5.3); epoch run, empty logs in epoch 0
                                                           and after a commit of a full log.
E8    The wrap of the 16-bit number was not      low       Modulo 2^16 (interface 6.2); a wrap run
      stated.                                              of 65,536 commits is not made.
E9    The compare's stage and its order          low       Taken from the record word's flop after
      against done were not given.                         correction; the failed flag is set at
                                                           least two edges before done
                                                           (specification 2.7).
E10   Wording: stability of ctl_epoch, the       low       Reworded (specification 2.7, interface
      compare on the corrected word, records               5.3). LOG_COUNT and HW_STATUS after a
      covered.                                             failed rollback are left as specified for
                                                           any rollback.
E11   Test tables and models not updated.        medium    Specification 11.2 lists the new cases;
                                                           the pipeline model carries no epoch field,
                                                           which specification 11.4 states.
====  =========================================  ========  ==========================================

3 Findings on release 1.1
=========================

The findings below come from reading release 1.1 (release commit 93bda66),
its status, run record, spare cell tables and pictures and the bank's S3
logic, with no flow run. Release 1.2 fixes N1, N2, N4 and N5, and N3 is
open. The table below gives each finding and its fix.

====  ==================================  ========  ==================================  ==============================
No.   Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ==============================
N1    A request with opcode 6 or 7 that   medium    Status 7, unsupported, with every   unsupported run of the top
      hit was answered hit with the                 field zero and nothing changed,     testbench and the case of
      entry's state and sharers and                 made in the metal layers on the     opcodes 6 and 7 in
      moved the set's pseudo-LRU bits.              spare cells of release 1.1          dir_bank_r6_tb, equivalence of
      The requester could not tell that             (specification 12, interface 3.1    the patched netlist, and
      it was not understood, and the                and 3.4).                           sign-off of the ECO at both
      next miss in a full set displaced                                                 levels
      another way.

N2    The bank's final and hand-off DEF   medium    The patched bank's DEF is written   hand-off check 'def blockages'
      lacked the twelve M5 routing                  from its database with the          of the bank, failed by the
      blockages of its routed database,             blockages. The base flow stays as   case handoff_bank_m5_blockage
      so a tool that routes from the DEF            released (specification 12.4).      in make test-check-handoff
      could use M5 where the database
      forbids it.

N3    Top setup fell from +47.1 to +31.7  medium    Closed in release 1.3: every flop   Closed. The top's worst setup,
      ps on the path from                           that the sideband inputs reach      a sideband input, is +94.4 ps
      epoch_cmd_valid into                          takes them through one or two       at 900 ps and +27.4 ps at 833
      u_epoch_ctrl.command_ready. Its               gates, with the rest of its next    ps at SS (signoff:gerfalcon_ha
      data path is 15.4 ps longer and               value decoded from flops            and signoff:gerfalcon_ha_1200,
      holds a 46 ps hold buffer, and a              beforehand (section 6, S1).         layout of commit 8b8b526)
      trial layout of the same RTL gave
      +52.3 ps, so the margin rests on
      where hold repair lands.

N4    The top's row of runs/signoff.csv   low       The record is renewed from          runs/signoff.csv renewed with
      was renewed from a run of eight               complete runs of both levels.       --record from complete runs of
      checks, and the complete record                                                   the ECO levels, and the record
      run was stopped during DRC.                                                       check of the release run

N5    The integration and floorplan       low       Each note gives the figures of the  the integration notes and the
      notes gave release 1.0's clock,               release that it ships with and      floorplan note of release 1.2,
      scan, power, IR and TSV wire                  names the run of each.              each figure with the run that
      figures, so an integrator read                                                    gave it
      figures of a layout that was not
      shipped.
====  ==================================  ========  ==================================  ==============================

4 Review of the release 1.2 plan
================================

The plan for release 1.2 was reviewed against the requirements and the
released design, for faults in operation, at limits and mode changes, and
against the budgets. Each finding was checked against the files that it
names, and the plan was changed for all five. The table below gives them.

====  ==================================  ========  ==================================  ==============================
No.   Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ==============================
P1    The top's flow merges the bank's    high      The top's GDS is streamed again     levels and LVS checks of the
      GDS when it builds, so a top built            from its unchanged database with    top's ECO sign-off, and the
      against the base bank would ship              the patched bank's GDS, and the     hand-off check of the top
      release 1.1's bank, and the top's             top's ECO sign-off reads the
      sign-off would read that GDS.                 patched bank's netlist, views and
      Either LVS would fail or a GDS                GDS (specification 12.5).
      without the fix would be released.

P2    During a rollback, or after a       medium    The flag is set from the S2 live    unsupported run, opcodes 6 and
      failed one, slots are valid but               bit and the opcode (specification   7 during a rollback and after
      not live. A flag set from the S2              12.2).                              a failed one
      valid bit would be set by opcode 6
      or 7 in such a slot and force
      status 7 instead of nack.

P3    Detailed routing on the routed      medium    Every untouched net is held as it   nets_rerouted goal of the
      bank moves neighbouring wires and             was and the routes of the touched   frozen check, make
      clock trunks, so the bank's clock             nets are spliced back, so only      eco-compare-views, and flat
      latency and port arcs would shift             those are rerouted. The patched     timing and port clocks on the
      under a frozen top that cannot be             views' clock latency and port arcs  ECO build
      rebalanced, with flat hold at +9.9            are compared with the base views
      ps and port skew at 13.6 of 25 ps.            (specification 12.4, 12.5).

P4    The spare flop's input comes from   medium    Each new path is timed at SS and    hold at FF in the bank's ECO
      S2 flops through two or three                 FF on the base before its cluster   sign-off, and flat timing of
      gates and its output reaches S4               is chosen, a spare flop near the    the ECO build
      flops through one or two. Short               S4 flops' clock leaf is taken
      paths of this kind needed hold                where one is in reach, and spare
      buffers in the bank, and a                    buffers and inverter pairs are
      metal-only change can add no cell.            kept for hold delay (specification
                                                    12.4).

P5    CI proved each level's last routed  low       CI builds both variants, proves     .ci/run on the release commit
      netlist against rtl/, so the                  the base against rtl/ and the
      patched bank would be proved                  patched netlist against the
      against release 1.1's RTL and                 patched copy, and runs the
      fail, or be left out of CI.                   testbench on the patched copy
                                                    (specification 12.7).

P6    The reference model counted a       medium    The model counts such a request     unsupported run, its ECC case
      request with both a corrected and             in both counters, as interface      with both kinds of error in one
      an uncorrectable way as                       section 4 gives and the RTL does    set
      uncorrectable only, which no run              (eco/model.patch).
      of release 1.1 reached. It was
      found while the unsupported
      cases were written.
====  ==================================  ========  ==================================  ==============================

5 Findings on release 1.2
=========================

The findings below come from reading release 1.2 (release commit 2da0bfb):
its README, the run record of the patch, the patch script and the ECO
sign-off configurations. No flow was run for them. Release 1.3 fixes all
three. The table below gives each finding and its fix.

====  ==================================  ========  ==================================  ==============================
No.   Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ==============================
Q1    The shipped function lived in       medium    The patches are folded into rtl/,   lock check on the release
      patches beside the sources, so a              tb/ and model/ in the first commit  commit; the locked bench of
      full layout built from rtl/ would             of release 1.3, the bench and       release 1.2 on the RTL and on
      answer opcodes 6 and 7 as lookups             model of release 1.2 are locked,    both netlists (bench and
      again.                                        and release 1.2 stays buildable     gatesim checks); equivalence
                                                    from its commit.                    of both routed netlists with
                                                                                        rtl/

Q2    s3_unsupported was a spare flop     low       An ordinary S3 flop, reset with     scan shift of every chain. The
      with no reset and no scan, so its             s3_live and stitched into a chain   four-state reset check sends
      stuck-at faults were untested and             like its neighbours.                no request, so it does not
      its value after reset unknown                                                     see this flop.
      until the first live slot.

Q3    The bank's setup figure of record   low       Run records give the worst path of  run record of release 1.3,
      (+40.1 ps) was a scan_en path,                the logic beside the worst path     sections 1 and 4 (make
      timed in the functional mode                  overall.                            path-groups and
      against 550 ps outside, so it said                                                path-groups-signoff)
      nothing of the logic's own margin.
====  ==================================  ========  ==================================  ==============================

6 Review of the release 1.3 plan
================================

The plan for the 1.2 GHz grade was reviewed against the requirements and
the released design, for faults in operation, at limits and mode changes,
and against the budgets. Each finding was checked against the files that it
names, and the plan was changed for all five. The table below gives them.

====  ==================================  ========  ==================================  ==============================
No.   Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ==============================
S1    A register or skid buffer in front  high      The inputs act in the cycle they    the locked bench (epoch, random
      of the sideband inputs moves                  arrive. Every flop that they reach  and core reset runs) on the RTL
      command_ready, the state, the                 takes them through one or two       and both netlists; sideband
      commit slot, the nack and the                 gates, and the rest of its next     setup at SS and hold at FF in
      event register by one edge, which             value is decoded from flops         the top's sign-off at 833 ps
      the bench checks every cycle.                 beforehand; hold comes from the
      Without a fix the input path has              capture clock, not a buffer
      313 ps inside at 833 ps and falls             chain.
      to about -35 ps.

S2    An update prepared at S3 as a       high      S3 prepares no value. The bank      make model-breaks, with
      value misses the write of the slot            keeps the whole update at S4 on     BREAK_PREPARED_VALUE giving a
      one ahead: two reads shared to one            the distance-1 select, and the      counterexample; the locked
      entry back to back drop the first             pipeline model checks that split.   bench's directory run
      sharer, and the state, the lowest
      invalid way and the victim go
      stale the same way.

S3    Cutting the clock trunk's           medium    The mean clk_core arrival stays     hand-off check 'mean arrival'
      insertion delay moves the block's             within 5 ps of release 1.2's at SS  (457.9 ps at SS and 281.9 ps
      mean arrival, from which every                and FF. The trunk keeps its         at FF, 5 ps), failed by a
      port delay counts and at which the            length, and the hub's repeater      reference 20 ps off in make
      chip clocks the facing registers.             sets the mean.                      test-check-handoff; 457.4 ps
                                                                                        and 283.1 ps on the layout of
                                                                                        commit 8b8b526

S4    No sign-off runs the unsupported    medium    The bank's design file adds the     bench and mutant checks of
      opcodes once the ECO configuration            unsupported run as its twelfth, at  dir_bank and dir_bank_1200
      retires.                                      both grades.

S5    The locked bench is release 1.2's   low       The fold-in is the first commit of  lock check on the release
      patched copy, so every landing                release 1.3; release 1.2 is judged  commit, and a lock check of a
      before the fold-in, and every                 against the lock of its day, the    clean checkout of 2da0bfb
      sign-off of a release 1.2                     two limits files that its commit    against its own two limits
      checkout, fails the lock.                     holds.                              files (run record, section 4)
====  ==================================  ========  ==================================  ==============================

7 Findings on release 1.3
=========================

Release 1.3 was read from its README, closure record, constraints and
layout pictures, and from the kit's Liberty of the buffers and memories.
The table below gives the four findings and their fixes in release 1.4.

====  ==================================  ========  ==================================  ==============================
No.   Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ==============================
T1    The memories have a typical view    medium    Slow and fast views of each macro   memory path groups (setup at
      only, derated by 10%, while the               are written in the build, scaled    SS, hold at FF) of every bank
      kit's BUFx4 RVT is 1.28 to 1.58               by the kit's own SS/TT and FF/TT    run of release 1.4
      times slower at SS than at TT, so             ratios of BUFx4 RVT (section 4.1),  (make path-groups-signoff);
      every slack at a memory pin is                and the 10% derate stays on top     make test-macro-views, whose
      optimistic by up to 100 ps.                   as an estimate's margin.            four damaged inputs each stop
                                                                                        the generator

T2    The README had 517 lines with the   low       The README keeps the design, one    the README of the release
      step tables of four releases, so              picture, the targets, closed and    commit
      the design's state was hard to                open, building and one row a
      find.                                         release; steps and history stand
                                                    in the run records.

T3    One mutant of each level survived   low       Both survivors were read: the       the mutant check of every level
      at each grade of release 1.3 and              bank's draw 5 and the top's draw    of release 1.4; the survivors
      was not read.                                 27 only move a write half a cycle   record, section on release 1.3
                                                    earlier with the same values, and
                                                    a bypass replaces the one read in
                                                    between, so both are equivalent.

T4    CI took 52 minutes against an aim   low       The checks of both products run     the dry run of .ci/run on the
      of 30, and two more levels would              side by side, each job started      release's inputs, its time
      add their flows and checks.                   when its prerequisites have ended   recorded in the release record
                                                    and its cores are free; no check
                                                    is left out.
====  ==================================  ========  ==================================  ==============================

8 Review of the release 1.4 plan
================================

The plan for the four-bank derivative and the memory views was reviewed
against the requirements and the released design, for faults in
operation, at limits and mode changes, and against the budgets. Each
finding was checked against the files that it names, and the plan was
changed for all five. The table below gives them.

====  ==================================  ========  ==================================  ==============================
No.   Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ==============================
U1    A derate on the memories' checks    high      Slow and fast views by corner       memory path groups of every
      alone would apply the SS ratio at             (T1), so that the hold check at FF  bank run of release 1.4: no
      FF too, adding 20 to 30 ps of hold            takes the FF ratio; the 10%         memory input misses hold at
      at about 870 memory inputs a bank             derate stays on top.                FF; the channel mouths at the
      whose margin was +10.2 ps.                                                        trial global route

U2    With GHA_FOUR_BANKS defined, the    high      The banks 4 to 7 and the module     bench and mutant checks of
      top still named u_bank_4 to                   names are under the define, which   dir_bank4 and gerfalcon_ha4;
      u_bank_7, the model fixed eight               reaches synthesis, equivalence,     make equiv-release at ef4786b
      banks and the bench took a 21-bit             simulation and both design files;   (the eight-bank netlists
      tag, so the derivative could not              the model and bench take their      against the RTL of f233af8),
      be built or checked.                          sizes from it.                      failed by make
                                                                                        test-equiv-release-bank

U3    Flat timing set its own memory      medium    One constraint file holds the       flat timing of both products
      derate, so a fix in the bank's                derate and is read by every bank    at SS and FF on the corner
      constraints alone would leave it              constraint file and by the flat     views (make flat-timing)
      100 ps more optimistic on the                 run, which also takes the corner
      read path than the bank's                     views.
      sign-off.

U4    A write of ERR_INJECT naming a      medium    The write is refused: bit 31        the missing_bank run of the
      missing bank had three outcomes:              reads 0 at once and nothing is      top bench of gerfalcon_ha4,
      the RTL cleared bit 31, the model             planted (section 2.4 and            failed by make
      kept it and the interface said it             interface, section 6.2).            test-sim-missing-bank
      stayed set.

U5    The derivative's hub sits about     low       The repeater swap is a setting of   the derivative's clock stage
      116 um up, under the span at                  the eight-bank top alone            in CI and its port clocks check
      which the trunk gets a repeater,              (CLOCK_HUB_REPEATER); the
      so the step that swaps it to an               derivative's trunk runs root to
      LVT BUFx24 found none and stopped.            hub in one stage.
====  ==================================  ========  ==================================  ==============================

9 Findings on release 1.4
=========================

The faults below were found at the top-level ports and in the checks of
the release 1.4 working build, after its layout. The RTL mend was laid out
once, by a new run of all four levels. The table below gives them.

====  ==================================  ========  ==================================  ==============================
No.   Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ==============================
V1    A write of ERR_INJECT did not       high      Every write reaches every bank as   the registers run, cases A to
      withdraw an arm that had not                  a ctl_inject_write pulse, at        D at both products, which
      planted: with bit 31 clear,                   which the arm takes                 failed on the RTL of 0f8f1a7
      refused, or naming another bank,              ctl_inject_arm, and done reports
      the earlier bank still planted,               within four edges of a write are
      and its done could clear bit 31               ignored (specification 2.4,
      of the next write.                            interface 6.2).

V2    one_hit_way fired on a legal        medium    The assertion holds for live        the ecc run, aliased tags in
      double error in two tag bits                  requests without an                 two banks, which failed on
      that made two ways of a set read              uncorrectable way. The model and    the RTL of 0f8f1a7
      with one tag.                                 bench compare no tag of an
                                                    uncorrectable read.

V3    The four-state reset check never    medium    Three copies release each reset     make sim-xprop at both
      released the resets, so only a                alone and both, in either order,    products; make test-sim-xprop
      synchronizer fault could fail it.             and are checked for 400 cycles      with link_up without its reset
                                                    after each release
                                                    (specification 11.5).

V4    make sim-vl-NAME and sim-r6         low       Each run keeps its exit status and  make sim-vl-nosuchrun, a run
      exited 0 on BENCH FAIL.                       the verdict decides.                that the bench fails

V5    Interface 3.6, 5.1 to 5.3, 6.1      low       Each rule is stated once where a    documents only; the RTL
      and 6.2 left eight rules                      reader looks for it, and            already behaved so, but for
      unstated, and specification 2.7               specification 2.7 names the         V1
      said that grants resume after a               requests that are served again.
      rollback's done event.
====  ==================================  ========  ==================================  ==============================
