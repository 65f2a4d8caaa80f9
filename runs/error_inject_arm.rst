.. ============================================================================
.. error_inject_arm.rst   ERR_INJECT arm replacement and its layout
.. ============================================================================

=================================================
ERR_INJECT arm replacement, layout and sign-off
=================================================

1. Faults
=========

Two faults of the RTL were seen at the top-level ports of both products.

A write of ERR_INJECT did not withdraw an arm that had not yet planted.
The register block sent the named bank an arm pulse when bit 31 was set,
and the bank's arm flop (``error_inject.armed``) was cleared only by its
own plant or a core reset. A later write with bit 31 clear, a refused write
naming a missing bank, or an arm of another bank therefore left the first
bank armed while ERR_INJECT read not armed, and the bank planted its error
at its next write of the target. In random traffic this gave sets that
answered uncorrectable, and record words that ended a rollback with
rollback failed.

The bank's done report of a replaced arm could also clear bit 31 of the
later write. The report takes two edges to come back through the spine
stage, and the register block took any done of the bank that the register
named.

The assertion ``bank_update.one_hit_way`` held that at most one way of a
live request hits. A double error planted in two tag bits of way 1 can
make its tag equal to way 0's, so two ways hit. The request is answered
uncorrectable and changes nothing, as interface section 4 specifies, but
the assertion stopped the simulation.

2. Mend
=======

Every write of ERR_INJECT now reaches every bank as a ``ctl_inject_write``
pulse, a new bank input beside ``ctl_inject_arm`` that passes the same
spine stage flop. At the pulse the bank's arm takes ``ctl_inject_arm``,
which is set for the bank that the write names, where it is present and
bit 31 is set. The pulse reaches the bank two edges after the register
write, so an old arm can still plant up to then, and its done report
reaches the register block two edges later. The register block ignores
done reports for four edges after each write (``csr_block.inject_history``).
A new arm plants at the earliest one edge after the pulse, so its report
comes later than that window.

``one_hit_way`` now holds for live requests without an uncorrectable way.
No other assertion, nor the reference model, compares tags of a read that
is uncorrectable: the model answers uncorrectable before it compares tags.

3. Tests
========

The registers run replaces an arm before it plants by a write with bit 31
clear (case A), by a refused write at four banks (case B) and by an arm of
another bank (case C), each from a core reset, and sweeps a second arm of
one bank from 20 cycles before to 20 cycles after the request that plants
the first (case D). The ecc run plants a double error in two tag bits of
bank 2 and of bank 6 (bank 2 twice at four banks) and looks up the aliased
tag. Both were run with the event simulator on the RTL before the mend
(commit 0f8f1a7) and after it (commit da31f3a), with the testbench of
commit 43d54e4.

==========  =======  ===========================================  ========
Run         Product  RTL before the mend                          Mended
==========  =======  ===========================================  ========
registers   eight    FAIL: case A (ECC_CORRECTED 5 +1), case C    pass
                     (ECC_CORRECTED 0 +1), case D at 0, 1 and 2
                     cycles ("ERR_INJECT reads 00291803,
                     expected 80291803")
registers   four     FAIL: cases A, B, C and D                    pass
ecc         eight    FAIL: one_hit_way in u_bank_2 and u_bank_6   pass
ecc         four     FAIL: one_hit_way in u_bank_2                pass
==========  =======  ===========================================  ========

The other twelve runs of the simulator pass on the mended RTL at both
products. Sign-off's bench check runs the same registers and ecc runs in
every level's sign-off (section 5).

4. Four-state reset check
=========================

The four-state check held both resets low, ran the clocks and ended, so
every watched output stayed gated by a reset synchronizer at 0 and only a
fault of the synchronizers could fail it. Three copies of the top now
start unknown with no clock, release the core reset first, the register
reset first or both together, run 400 clk_core cycles after each release,
are reset again, each side alone or both, and are released again. Every
control output is checked for unknowns at each change, and data outputs
while their valid or reg_ack is high.

===========================================  ==================  ==================================
Input                                        Check before        Check now
===========================================  ==================  ==================================
RTL as it stands, eight and four banks       XPROP PASS          XPROP PASS
synchronizer without its clear               XPROP FAIL          XPROP FAIL, reg_ack unknown at
                                                                 1.004 ns
link_up without its reset (epoch_ctrl)       XPROP PASS          XPROP FAIL, mesh_link_up unknown
                                                                 at 50.351 ns, epoch_cmd_ready at
                                                                 52.151 ns
===========================================  ==================  ==================================

The check sends no request, so flops seen only through a valid response,
such as ``s3_unsupported``, are not observed by it.

5. Layout and sign-off
======================

The mend changes both levels: the bank has a new input, and the spine
stage and the register block have new flops. All four levels were laid out
again from synthesis by the flows of commit 43d54e4, with no setting
changed, and the ECO stage still swaps the eight-bank top's root buffer to
RVT. The bank has 168 signal pins against 167, and the pin and spare tables
were written again. Clean clones of commits a6d5481 and 12cfedd, built by
CI's dry runs, gave the four final DEFs byte for byte alike.

``make signoff SIGNOFF_FLAGS=--record`` ran in 114 minutes on the
otherwise idle machine: the three bank runs side by side (38, 38 and 28
minutes), then the three top runs (57, 57 and 34 minutes), then every own
check. All six runs gave SIGNOFF PASS and every own check passed::

    SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dir_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dir_bank4: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS gerfalcon_ha: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS gerfalcon_ha_1200: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS gerfalcon_ha4: 30 passed; not applicable: frozen, antenna, faults, record
    signoff: every step passed

The table below sets the sign-off figures against the ``--record`` runs of
the layouts before the mend (banks and derivative of commit e1b59b5,
eight-bank top of commit 4f21687). Slacks are in ps, setup at SS and hold
at FF, and power is at TT.

=================  ===============  ===============  ===============  ===============
Configuration      Setup, before    Setup, now       Hold, before     Hold, now
=================  ===============  ===============  ===============  ===============
dir_bank           +27.0            +30.2            +10.0            +10.3
dir_bank_1200      +27.0            +25.7            +10.0            +10.3
dir_bank4          +21.8            +22.5            +9.9             +10.5
gerfalcon_ha       +93.6            +103.6           +12.5            +12.4
gerfalcon_ha_1200  +26.6            +36.6            +12.5            +12.4
gerfalcon_ha4      +116.8           +88.2            +16.6            +16.6
=================  ===============  ===============  ===============  ===============

The worst setup path of dir_bank_1200 is now a logic path,
u_input.s1_request to u_directory.read_data, where it was a scan_en path.
gerfalcon_ha4's worst setup path runs from the port epoch_evt_ready to
u_epoch_ctrl.command_ready, with 28.6 ps less than before. Power and the
static IR drop moved little: gerfalcon_ha_1200 has 901.8 mW against 900.6
mW and 2.04% against 2.03%. The
mutant checks caught 29 of 30 and 20 of 20 at every bank and eight-bank top
run, and 30 of 30 and 19 of 20 at gerfalcon_ha4; the survivors are draws 5,
27 and 104, which ``mutant_survivors.rst`` shows to be equivalent.

The own checks of make signoff on the same runs gave the figures below.

=========================================  ==================  ==================
Check                                      Eight banks         Four banks
=========================================  ==================  ==================
flat timing, func setup SS, 900 / 833 ps   +85.7 / +18.7       +33.8
flat timing, func hold FF                  +6.4                +10.9
flat timing, shift setup SS and hold FF    +129.4 and +4.5     +135.8 and +10.9
largest bank budget use, inside            241.3 of 325        240.6 of 325
largest bank budget use, outside           237.2 of 550 / 483  228.0 of 550
bank boundary skew, largest                16.1 (u_bank_7 FF)  21.2 (u_bank_3 SS)
mean clk_core arrival, SS and FF           461.6 and 281.6     338.8 and 201.5
=========================================  ==================  ==================

The eight-bank arrival was 459.2 and 279.5 ps before the mend. It stays
within 5 ps of release 1.2's 457.9 and 281.9 ps, 1.3 ps from the upper
bound at SS; the new layout was not timed without the root buffer swap.
``make handoff`` wrote and checked the views of both products on these
runs.

6. Simulation rules
===================

With one shell per recipe, the leading '-' of the Verilator runs ignored
the errors of the whole recipe, so ``make sim-vl-NAME`` and ``make sim-r6``
exited 0 on BENCH FAIL, and a simulator run that exited non-zero lost its
verdict line. Neither is run by CI or make signoff. Each run now keeps its
exit status and the verdict decides; ``make sim-vl-nosuchrun``, a run name
that the bench fails, now fails make with its verdict line.

7. CI, limits and what was not run
==================================

* No release runs (``--release``) were made, and no clean checkout was
  built with ``make release``.
* ``make equiv-release`` no longer runs in CI or make signoff, because the
  mend changes both eight-bank levels against release 1.3. It passes at
  commit ef4786b.
* CI was run dry twice in a clean clone with an empty HOME: commit a6d5481
  beside the three bank sign-off runs (73 of 73 checks in 35.0 minutes),
  and commit 12cfedd on the otherwise idle machine (73 of 73 in 17.4
  minutes). Both built the four final DEFs byte for byte alike to the
  working build's.
* The four-state check sends no request, so it observes no flop that only
  a valid response shows.
* Case B of the registers run needs a missing bank and runs at four banks
  only.
