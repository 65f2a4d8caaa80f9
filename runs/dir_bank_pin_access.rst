=============================================
dir_bank, router violations at memory pins
=============================================

The first detailed routes of the directory bank left violations at the
memories and at the bank's own pins. Four floorplans were routed with
``make route-bank`` on 8 threads, each from its own placement and clock
tree, and three variants of the router were tried on one global route. The
tools' own log lines are kept in ``tools/excerpts/dir_bank_pin_access.txt``.

1. Causes
=========

The memories of a row stand back to back in pairs, and the site grid left
10 nm between them. Their obstructions on M1 to M3 then broke the spacing
rule along the whole joint, 12 violations in all.

The memories' signal pins are 24 nm squares on M4 at the pin edge, and
their M4 supply bars start 48 nm inside it. Some pins lie 24 nm beside a
bar, and where the router dropped a via onto such a pin from M5, the via's
M4 enclosure broke the corner, end-of-line and spacing rules to the bar.

The bank's own pins on the west edge were 0.24 um long and ended where the
first M5 strap begins. Beside a rail, the strap's via stack on M4 lay within
the corner spacing of the pin's end.

2. Runs
=======

Run 2 kept the memories on the site grid. Run 3 moved the memories behind
each back-to-back joint one site (54 nm) west, which moved their pins
against the M3 and M5 tracks. Its route did not converge, and the router
gave up after 20 rounds with 1,328 violations, nearly all at memory pins.
Run 4
moved them by 0.144 um instead, three M3 and M5 pitches, so that each pin
keeps its place among the tracks. Run 5 added an M5 obstruction 0.1 um
wide along the pin edge of each memory and shortened the bank's pins to
0.192 um. The table below gives the router's figures, with the overflow of
the first global route, in tracks over the adjusted capacity.

=====  ==========================  ==================  ===========
Run    Change                      Overflow            Violations
=====  ==========================  ==================  ===========
2      memories on the site grid   223 on 212 edges    18
3      joints one site wider       523 on 306 edges    1,328
4      joints 0.144 um wider       539 on 411 edges    18
5      M5 strips, shorter pins     380 on 279 edges    0
=====  ==========================  ==================  ===========

Every overflow edge of these runs still had free tracks, because the
adjusted capacity keeps a quarter of the tracks back. The detailed route
took 43 s in run 2, over 60 s in run 3 and 6 s on the final layout. The violations of run 4 were at
the pins of three memories and at two of the bank's pins, rsp_data[5] and
ctl_hw_threshold[9], which lie on the tracks of rails at 46.71 and
63.99 um.

The global route of run 4 was routed again in detail with each variant
below, as a trial.

=============================================  ===========
Variant                                        Violations
=============================================  ===========
as in the flow                                 18
vias kept inside the pins on M4                18
wires free to leave the tracks                 18
M5 obstruction along the memories' pin edges   4
=============================================  ===========

The obstruction left only the two bank pins, which the shorter pins of
run 5 cleared.

3. Fix
======

``flow/dir_bank/macros.tcl`` now widens each back-to-back joint to
0.154 um and bars M5 over a 0.1 um strip along each memory's pin edge, so
that the router reaches the memory pins on M4 from the channel.
``flow/dir_bank/pins.tcl`` makes the bank's pins 0.192 um long. The free
west end of each memory row shrank from 4.54 to 4.25 um. The pins stay on
M4 at the west edge in the same order and on the same tracks.

4. Not checked
==============

The variants were tried on one global route only. The M5 strips are
routing obstructions in the bank's database, and the final DEF is written
without them. The kit's DRC deck and sign-off's routing check were not run.
