.. ============================================================================
.. gerfalcon_ha_signoff.rst   complete sign-off runs of the top
.. ============================================================================

===============================
gerfalcon_ha, complete sign-off
===============================

The top was signed off as a whole twice. Both runs read the routed top of
``make ci-flow-top`` and the bank's sign-off report, and took about an hour
on six workers (``-j 4`` and ``-j 6``).

1. First run
============

``signoff run signoff/gerfalcon_ha.toml --out build/signoff/gerfalcon_ha
-j 4`` on the sources of commit 48b35f5 ended with SIGNOFF FAIL, 25 checks
passed and six failed.

==========  ==================================================================
Check       Cause and fix
==========  ==================================================================
structure   the reserved bits of the request and response words and the
            unused register-port bits (109 inputs, 16 outputs) were not
            listed; they are now listed under [[allow]] with their reason
crossings   the register handshake had no [[crossing]] entry; its request
            and acknowledge levels are now listed as synchronizers and the
            held address, write data and read data as qualified by them
gatesim     the bank's assertions fired from two of four random starts,
            because its reset flop's own start value armed them; they now
            wait for four edges of reset (commit c83fab4)
drc         M9 straps of 10 um broke the deck's 2 um width limit; each bump
            column now stands over four straps of 2 um (commit dab6581)
levels      the bank's report was older than its RTL; the bank was signed
            off again on the frozen RTL
record      the top had no row in ``runs/signoff.csv``
==========  ==================================================================

The DRC markers read::

    fail: 13 of 'Max. width of M9 : 2000nm' at (111.27, 265.95) in gerfalcon_ha,
          (151.27, 265.95) in gerfalcon_ha, (131.27, 265.95) in gerfalcon_ha and 10 more

2. Run of record
================

``signoff run signoff/gerfalcon_ha.toml --record --out
build/signoff/gerfalcon_ha -j 6`` on the sources of commit dab6581 ended
with SIGNOFF PASS, 30 checks passed and 4 not applicable (frozen, antenna,
faults, record). The levels check read ``build/signoff/dir_bank``, which
says PASS on the same GDS and RTL. Its main figures are given below.

============================  ===================================
Figure                        Value
============================  ===================================
setup slack, SS               +44.5 ps
hold slack, FF                +15.7 ps, both modes
setup slack, shift, SS        +146.7 ps
clock latency, SS             441 ps
clock skew                    21.4 ps
clock slew                    42.1 ps
router violations             0
DRC violations                0 (292 of 1,458 windows run)
static drop                   1.88% VDD, 1.80% VSS
power at TT                   833 mW, of it 821 mW in the banks
utilization                   63.8%
placed cells                  19,072, and 128,754 logic cells in all
coverage                      99.6% of lines, 99.3% of branches
mutants                       29 of 30, control 20 of 20
============================  ===================================

The DRC deck ran on 292 of the die's 1,458 windows, and passes over
411,946 markers in 16 rules that stock blocks break too. The rtl and equiv
checks compare with scan_en held at 0 and leave the scan outputs out.

3. Own checks on the extraction
===============================

The project's checks then ran on this run's netlist and parasitics, with
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` pointed at
``build/signoff/gerfalcon_ha``. All passed.

=====================  ================================================
Check                  Result
=====================  ================================================
make flat-timing       func +32.1 ps setup, +9.1 ps hold; shift
                       +146.7 ps setup, +7.0 ps hold; bank ports use
                       102 to 238 ps of their 550 ps outside
make port-clocks       at most 21.5 ps of skew at SS and 17.0 ps at FF
                       across any bank boundary, against 25 ps
make vt-share          no SLVT cell at either level
make utilization       bank 65.8% (66.5% with taps), top 6.5% of its
                       free core, 44.8% in all
=====================  ================================================
