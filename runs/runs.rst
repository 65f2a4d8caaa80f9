===================
Gerfalcon-HA runs
===================

Every run that decided something has a row here and a record of its own.
Slacks are in ps at SS, 0.63 V and 100 C, with 5% derates (10% on the
memories) and 25 ps of setup uncertainty. Until the clock tree is built the
clocks are ideal, so hold is only indicative. The synthesis slack is
synthesis's own estimate of the layout. Areas count cells and memories, and
slack at a memory pin rests on a typical-only view, so it is an estimate.

1. Directory bank
=================

The table below lists the runs of dir_bank at full size.

==========================  ================  ======  =====  =====  ========================  =====  ==================  ===============================
Run                         Stage reached     WNS     TNS    Hold   Overflow                  DRC    Area                Record
==========================  ================  ======  =====  =====  ========================  =====  ==================  ===============================
First RTL, synthesis        synthesis         0 est.  0      n/a    n/a                       n/a    6,428 um2           `dir_bank_first_place.rst`_
First RTL, floorplan        floorplan         +57.0   0      n/a    n/a                       n/a    6,841 um2, 64.0%    `dir_bank_first_place.rst`_
First RTL, placement        placement         +31.7   0      +15.2  n/a                       n/a    6,995 um2, 65.5%    `dir_bank_first_place.rst`_
First RTL, trial route      global route      n/a     n/a    n/a    5 tracks on 4 edges       n/a    6,995 um2, 65.5%    `dir_bank_first_place.rst`_
==========================  ================  ======  =====  =====  ========================  =====  ==================  ===============================

.. _dir_bank_first_place.rst: dir_bank_first_place.rst
