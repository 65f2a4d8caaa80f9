.. ============================================================================
.. dir_bank_first_signoff.rst   first complete sign-off run of the bank
.. ============================================================================

==================================
dir_bank, first complete sign-off
==================================

This is the first complete run of the sign-off command on the routed bank,
``signoff run signoff/dir_bank.toml --out build/signoff/full_bank -j 4``,
on the layout of ``make ci-flow-bank`` with the sources of commit 4032609.
It took 21 minutes. The verdict was SIGNOFF FAIL, with 21 checks passed and
7 failed. Nothing was listed as pending at the time.

1. Checks
=========

The checks and their outcome are listed below.

==============================================================  =========
Checks                                                          Outcome
==============================================================  =========
lock, design, bench, coverage, size, crossings                  pass
placement, grid, macros, routing, power, drc, lvs               pass
corners, parasitics, slack, clocks, electrical, sdc,            pass
constrained, exceptions
structure, equiv, rtl                                           fail
gatesim                                                         fail
ir                                                              fail
mutants                                                         fail
record                                                          fail
frozen, antenna, rebuilt, levels, goals, faults                 N/A
==============================================================  =========

The main figures of the run are given below.

========================  ===================
Figure                    Value
========================  ===================
setup slack, SS           +40.5 ps
hold slack, FF            +8.7 ps
clock latency             189 ps
clock skew                30.5 ps
port skew                 16.0 ps
clock slew, TT            30.4 ps
router violations         0
utilization               66.3%
placed cells              17,330
power at TT               102.5 mW, of it 98.4 mW in the memories
static drop               1.11% VDD, 1.15% VSS
========================  ===================

2. Failures, cause and fix
==========================

``structure``, ``equiv`` and ``rtl`` failed on one net::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    fail registers: 1 of 3329 registers' next states differ from the synthesised netlist: u_check.s3_tag[21]

The chain stitch gave scan_out[0] a net of its own but left the old tie net
under the port's name, so the written netlist joined the chain's end to the
constant input of ``u_check.s3_tag[21]``. The stitch script now renames a
net that keeps the port's name. The fix is in the flow and was not run
again in this record.

``gatesim`` failed in every run from every start::

    %Error: mesh_ingress.sv:186: Assertion failed in gerfalcon_ha_tb.dut.gen_port[1].u_ingress.head_filled_first

From a random start the top's pipelined reset can read high at the first
edge, before the raw reset reaches it. The top's assertions now also wait for
the reset synchronizer's output. The bank's own assertions wait only for the
bank's retimed reset and can fire in the first two edges from a random start
in a run of the top's gate-level netlist; that stands open.

``ir`` failed on both rails::

    fail drop/VDD: 1.113 % (at most 0.5), 7.79 mV at clkbuf_memory_3 (21.006, 32.4)
    fail drop/VSS: 1.1543 % (at most 0.5), 8.08 mV at clkbuf_memory_3 (21.006, 32.13)

The run fed the grid over all 51 M5 pin shapes, so the drop is the rails'
and straps' own. The memories draw 98 mW of the bank's 102 mW, against the
37 mW that the plan's IR split assumed, and the worst point is at a memory
clock buffer between two memories. The M5 strap pitch over the memories and
the M1 and M2 rails beside them need rework. Open.

``mutants`` caught 22 of 30 over all modules (73%, at least 85) and passed
in control logic. The survivors lie in logic that only a few sets, banks or
records use (pseudo-LRU and flags of single sets, the second log pair,
record-word SEC-DED), and in the epoch number of the log record word, which
no port shows. The testbench is being extended with sweeps over every set and
record.

``record`` failed because ``runs/signoff.csv`` did not exist yet.
