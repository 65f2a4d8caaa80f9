.. ============================================================================
.. spec.rst   design specification of Gerfalcon-HA
.. ============================================================================

==============================
Gerfalcon-HA specification
==============================

1 Design
========

Gerfalcon-HA is the directory and checkpoint-log array of one home agent,
built in ASAP7 for a core clock of 900 ps (1.11 GHz). Eight bank partitions
stand in two columns of four on either side of a vertical spine. Requests
arrive on four mesh ports at the south edge and pass an ingress flop and an
8-entry credit FIFO for each port. A 4x8 crossbar at the south end of the
spine grants them to the banks. Each bank looks up, updates and logs one
request a cycle in a six-stage pipeline. Responses return down the spine
through an 8x4 crossbar to the port that sent the request, 11 edges after
the ingress flop. An epoch controller in the spine runs commit and rollback
over the sideband, and a register port on its own 100 MHz clock gives
configuration and status.

A bank holds 1,024 directory entries (4 ways by 256 sets) in eight 128x64
register files, two for each way, and a log of up to 512 records in two
256x64 and two 256x32 SRAMs. The first change of an entry in an epoch
appends the entry's previous value to the log. Commit empties the logs.
Rollback answers new requests with nack, lets the requests in flight finish,
and replays every log from the newest record down, which returns the
directory to its value at the start of the epoch.

What is seen at the ports, the field encodings and the registers are given
in the Gerfalcon-HA interface document and are not repeated here. The bank
count is set by the sizing parameter NUM_BANKS, 8 as planned and 4 as the
accepted lower size, which is selected by defining GHA_FOUR_BANKS. From
release 1.4 both sizes are built as products, the four-bank one as a
derivative with cells of its own names (section 1.3). Figures in this
document are for eight banks unless both are given. Release 1.2
answers the opcodes 6 and 7 as unsupported, by a change in the bank's metal
layers (section 12).

1.1 Names
---------

The names below are used in the RTL, the constraints and the sign-off
configuration. The locked limits refer to them, so they do not change.

====================  ======================================================
Item                  Name
====================  ======================================================
top level             gerfalcon_ha
partition             dir_bank, instances u_bank_0 to u_bank_7
sizing parameter      NUM_BANKS in gha_pkg, 8, or 4 with GHA_FOUR_BANKS
core clock            clk_core, 900 ps
register clock        clk_reg, 10 ns, asynchronous to clk_core
resets                rst_core_n and rst_reg_n, active low
modes                 func, and shift
====================  ======================================================

A top port that is added later takes the prefix of its interface (the
link-up output is mesh_link_up), so that the port budgets of section 10
cover it.

1.2 Top units
-------------

The top holds the units below, each in a file of its own.

==================  ========================================================
Unit                Content
==================  ========================================================
mesh_ingress (4)    ingress flop, 8-entry credit FIFO with fall-through,
                    credit pulse
req_xbar            round-robin arbiter for each bank over the four FIFO
                    heads, 4x8 mux, crossbar flop at the spine's south end
spine_stage         one request and one response flop stage for each bank,
                    placed on the spine
rsp_xbar            grant delay line, 8x4 response mux, egress flops
epoch_ctrl          commit and rollback sequencing, nack, drain count,
                    completion and high-water events
reg_port            register port on clk_reg, handshake into clk_core
csr_block           registers on clk_core
==================  ========================================================

1.3 Four-bank derivative
------------------------

The derivative is built from the same RTL with GHA_FOUR_BANKS defined. Its
top gerfalcon_ha4 holds four banks of the cell dir_bank4, placed as u_bank_0
to u_bank_3. Ports, protocols, registers, modes, resets and latency are
those of the eight-bank design. The sizes that follow from the bank count
are given below for both products.

=========================  ===================  ===================
Item                       Eight banks          Four banks
=========================  ===================  ===================
Top level                  gerfalcon_ha         gerfalcon_ha4
Bank cell                  dir_bank             dir_bank4
Bank field of an address   3 bits               2 bits
Tag of a bank              21 bits              22 bits
Tag field of an entry      22 bits, top bit 0   22 bits
Codeword of a way          57 data, 7 check     57 data, 7 check
Request crossbar           4x8                  4x4
Response crossbar          8x4                  4x4
Scan chains                20                   12
=========================  ===================  ===================

The codeword holds 22 + 3 + 32 = 57 data bits at both sizes, because the
entry's tag field is sized for the four-bank tag.

2 Bank pipeline
===============

2.1 Stages
----------

A bank takes one request slot every cycle, with no stall, back to back to
one set included. Its inputs enter S0 flops directly and its outputs leave
S5 and status flops. Every macro input also comes from a flop, so the
directory and log macros take a write one edge after the S5 flop, from write
registers that S5 loads. The stages are given below for a slot that enters
S0 at edge t.

======  ============================  ============================================
Edge    Flops loaded                  Work in the cycle before the edge
======  ============================  ============================================
t       S0 input flops, read enable   half enables from set bit 7, after the
        of each directory half        spine stage
t+1     S1, macro read                read address from the S0 flops to the eight
                                      directory macros
t+2     S2                            read of four ways, half select by set
                                      bit 7, or the codeword that the macros
                                      took at edge t+1 (section 2.2)
t+3     S3, flags and pseudo-LRU      SEC-DED check and correction of four ways,
        bits of the set               merge of distances 2 to 4, tag compare,
                                      flag and pseudo-LRU read by the S2 set
t+4     S4, flags, pseudo-LRU bits,   distance-1 select, hit, way select, state
        log count, record address     and sharer update, victim choice,
                                      logged-flag test
t+5     S5, directory and log write   encoding of the new entry, of the old
        registers, response           value and of the record word, planted
                                      errors
t+6     directory and log macros,     none
        write history, last-write
        register
======  ============================  ============================================

For back-to-back requests to one set the S4 work forms a one-cycle loop from
the S4 flop through the distance-1 select, hit, way select and update back
into the S4 flop. The tag compare and the merge of distances 2 to 4 are done
at S3 to keep this loop short. In the layout the worst paths of the bank end
at S3, at the tag compare after the check and at the pseudo-LRU read.

2.2 Forwarding
--------------

The directory macros take a read address at the S1 edge of a slot and a
write one edge after its S5 edge. Consider a request P that writes an entry
and enters S0 at edge t, and a request A to the same set that enters S0 at
edge t+d. The macros take P's write at edge t+6 and A's read address at edge
t+d+1. A reads P's result from the array only when t+d+1 is later than t+6,
that is for d of 6 or more. At d = 5 the read and the write fall on the same
edge, and the macro returns the row as it was before the write. Inside the
bank the stale window is therefore five slots wide.

P's new value is loaded into the S4 flop at edge t+4, into the S5 flop at
t+5 and into the write history at t+6. The codeword that the macros take at
t+6 is held in a last-write register beside the array for the next cycle. A
merges the values of its set at S3, in the cycle that ends at edge t+d+3,
and the value of the slot one ahead at S4. The table below gives where A
finds P's new value.

========  ===========  =====  ==============================================
Distance  A's read     Merge  P's new value
========  ===========  =====  ==============================================
1         t+2          S4     S4 flop, in A's S4 cycle (t+4 to t+5)
2         t+3          S3     S4 flop, in A's S3 cycle (t+4 to t+5)
3         t+4          S3     S5 flop (t+5 to t+6)
4         t+5          S3     write history (t+6 to t+7)
5         t+6          S2     last-write register, into the S2 flop at t+7
6         t+7          \-     array, written at t+6
========  ===========  =====  ==============================================

The S4 flop, the S5 flop, a one-entry write history and the last-write
register are thus both necessary and sufficient. The first three hold the
set, the way and the new value of one write each. At S3 each of the four
ways takes the newest matching value, in the order S4 flop, S5 flop, history
entry, and else the checked value from the S2 flop. At S4 a way that the
slot one ahead writes in the same set takes that slot's new value instead.
Its tag match against A was found in that slot's own S4 cycle, so only a
select is left in the S4 loop. Only slots that write an entry load a valid
write (Gerfalcon-HA interface, section 3.5), so lookups, unsupported
requests, misses, retries and nacks do not forward. A forwarded value has
not been through the array, so it is not checked, and a way that takes one
ignores the error status of its array read.

The last-write register holds every codeword that the macros take, from
requests, replay and initialization alike. The S2 flop takes it in place of
the macro output for each way whose macro and row it matches. At distance 5
A therefore sees exactly what a later read of the array would return, a
planted error included, and checks it as usual. The ports see the window of
distances 1 to 4 given in the Gerfalcon-HA interface, section 3.7.

2.3 Flags, pseudo-LRU bits and log count
----------------------------------------

The 1,024 logged flags and the 768 pseudo-LRU bits (3 for each set) are
flops. They are read at S3 by the set in S2 into S3 flops and written at the
S4 edge. A request at distance 1 reads them at the edge at which the slot
one ahead writes them, so S4 applies that slot's change from the S4 flop
when both have the same set: the flag of the way it logged and its new
pseudo-LRU bits. A clear by a commit marker at that edge is applied to the
read itself. A request at distance 2 or more reads them after the change.

The log count and the record address are flops that S4 reads and the S4
edge writes. A request at distance 1 does its S4 work in the cycle right
after its predecessor's S4 edge, so it sees the predecessor's count without
a bypass. Writing any of them a stage later would let two back-to-back first
updates both read a count of 511 and put the second record on record 0, log
one entry twice, or displace one way twice.

A request that writes an entry whose flag is clear takes the record at the
current count, increments the count and sets the flag at its S4 edge. The
record enters the log's write registers at its S5 edge and the log macros
one edge later. When the count is already 512, the request is answered retry
and writes nothing. The first append after which the count is at least
ctl_hw_threshold gives one sts_highwater pulse, and the report is armed
again when the log is next cleared.

2.4 Error protection
--------------------

Entries are protected by a (64,57) Hsiao SEC-DED code and record words by a
(32,26) Hsiao code, both with odd-weight columns. Each way read from the
array is checked at S3. A single-bit error is corrected, the request
proceeds and sts_ecc_corrected pulses. A double-bit error in any way read
from the array makes the request uncorrectable and pulses
sts_ecc_uncorrectable. A request with both kinds pulses both. An
uncorrectable request changes nothing, which leaves the flags, pseudo-LRU
bits and count as they were.

Every write of ERR_INJECT reaches every bank as a ctl_inject_write pulse,
which replaces the bank's arm with ctl_inject_arm. An armed error is planted
in the next write of its target that reaches S5, after encoding and on its
way into the write register. That write may belong to a request that was
already in the pipeline when the arm arrived. Initialization and replay
writes are never planted. The values forwarded at distances 1 to 4 keep the
correct data.

The register block arms only the bank that a write names, and only where it
is present. With four banks the 3-bit bank field of ERR_INJECT can name
banks 4 to 7, and such a write is refused: no bank is armed, nothing is
planted, and bit 31 of ERR_INJECT reads 0 at once (Gerfalcon-HA interface,
section 6.2). The write pulse reaches the bank two edges after the register
write, and a plant of the replaced arm up to then is reported two edges
later, so the register block ignores the done reports of the four edges
after each write.

2.5 Log records
---------------

A record is 96 bits. The first 64 hold the entry's value just before this
request, taken after forwarding and encoded again at S5. Logging the
codeword as read from the array would be wrong at distances 1 to 4, where it
predates a write that may belong to the previous epoch, and a later rollback
would then undo a committed update. The other 32 bits hold set, way, the
bank's 16-bit epoch number and six check bits of a (32,26) code. Records 0 to
255 lie in the first 256x64 and 256x32 pair, and records 256 to 511 in the
second.

The epoch field holds the number of the epoch to which the request belongs
by its grant order (Gerfalcon-HA interface, section 5.3). The bank keeps its
own 16-bit epoch number, cleared by the core reset and stepped at the commit
marker's S4 edge, and a record takes that number as it stands in the
request's S4 cycle. A request ahead of the marker is in S4 before that edge
and a request behind it after, so each record carries the epoch of its
request. The number counts modulo 2^16.

The field lets a rollback find records that the log count should not cover.
If a bank missed a commit marker, or its count were too high, the replay
would read records of an earlier epoch, whose check bits are correct, and
write back values from before a commit. The replay therefore checks the
field against the epoch controller's own number (section 2.7). A count that
is too low, records of an epoch that lies 2^16 commits back, and records of
an earlier, rolled-back attempt at the same epoch are not found. The last
are harmless, since they hold values from the start of the same epoch. The
core reset clears the count and both epoch numbers but not the log, so its
old records can only be reached through a count that is too high.

2.6 Commit
----------

The commit marker (ctl_commit) rides in a slot with req_valid low, which the
epoch controller sends to every bank in the same crossbar cycle. When it
reaches S4 the bank clears all flags and its log count, arms the high-water
report and steps its epoch number. Requests ahead of the marker belong to
the old epoch and requests behind it to the new one.

2.7 Rollback
------------

The first slot with req_nack high reaches S0 together with the rise of
ctl_rollback. Nack slots pass S0 to S5 and are answered with status nack and
every other field zero, and they touch no array, flag, pseudo-LRU bit or
count. The slots ahead of the first nack complete normally and are logged.

When the last of them has left S5, the bank reads its log from record
count-1 down to record 0, one record a cycle. It checks each record word,
corrects a single-bit error, and writes the stored old codeword back to the
set and way that the record names. A record word with a double-bit error
names no usable set or way, so it is skipped and sts_replay_failed is set
until the next core reset.

The bank also compares the epoch field of each corrected record word with
the epoch controller's number. The epoch controller clears its number at the
core reset and steps it at the edge at which a commit's done event is
raised, after the marker has passed every bank, and takes no command while
one is in progress. During a rollback its number therefore equals the epoch
of every record that the log count covers. It reaches each bank on
ctl_epoch through the bank's spine stage, two edges after it steps, and the
bank holds it in a control flop. A record with another epoch sets
sts_replay_failed until the next core reset, as a double-bit error does.
Its set and way are still written, since after a failed rollback every
request gets nack until the core reset, whose sweep clears the array. The
compare is made on the record word's flop after correction and only loads
the failed flag, so it stays off the write path, and the flag is set at
least two edges before the done flop is loaded. ERR_INJECT target 3 changes
the epoch field of the next record before it is encoded, which gives a
record of another epoch with correct check bits (Gerfalcon-HA interface,
section 6.2).

The first replay read takes its address at least two edges after the
macros have taken the last record, because the drain waits until S5 is
empty. A log count of zero reads no record, and the done flop is loaded
once the replay pipeline is empty.

After the last record the bank clears its flags
and count, arms the high-water report and holds sts_replay_done until
ctl_rollback falls. A full log replays in 512 cycles, and a rollback ends
within about 530 cycles of its acceptance.

Replay writes need no forwarding. A replay read takes four edges to reach
the directory write register, and the macros take the write at the fifth.
The bank's done flop is loaded one edge after the last replay write reaches
the macros. The level passes the spine stage, the epoch controller raises
the done event one edge later, and requests granted one cycle after that
are served again. The first request served after a rollback therefore has
its read address taken at least seven edges after the last replay write.
When a bank reports a failed replay, the top keeps every request at nack
until the core reset (Gerfalcon-HA interface, section 5.3).

2.8 Initialization
------------------

After the core reset ends, the bank writes the all-zero (invalid) codeword
to all 128 rows of its eight directory macros in parallel, then raises
sts_ready two edges after the last row has entered the write register. The
sweep takes 128 cycles after the bank's reset pipeline. The
top holds mesh_link_up low until every bank's sts_ready is high, so no
request reaches a bank before its sweep has finished.

3 Latency and throughput
========================

3.1 Latency
-----------

The path below holds for every bank. Edges are counted from the ingress
flop.

====  =========================================================
Edge  Flop
====  =========================================================
0     ingress flop
1     crossbar flop at the spine's south end (grant)
2     spine stage, up
3-8   bank S0 to S5
9     spine stage, down
10    response flop at the spine's south end
11    egress flop, after the 8x4 mux
====  =========================================================

A request therefore reaches the egress flop 11 edges after its ingress flop,
one less than the 12 allowed. The north pair's run is the longest, but every
bank has one spine stage up and one down, so every bank answers alike. The
credit pulse is loaded at the grant edge and the response at edge 11, so a
response is on the port 10 cycles after its credit pulse, which is the slot
that the mesh stop reserves. A port's FIFO head is granted by at most one
bank in a cycle, so at most one response for a port reaches the 8x4 mux in
any cycle, and the mux never has to choose. The grant delay line carries each
bank's granted port from edge 1 to edge 11 to steer it.

3.2 Throughput
--------------

Each bank grants one of the FIFO heads that address it, by round robin over
the ports, and a head that loses waits. With uniform addresses and the four
heads taken as independent, a bank is busy when at least one head addresses
it, which gives a bound of

   N x (1 - ((N-1)/N)^4) lookups a cycle,

8 x (1 - (7/8)^4) = 3.31 for eight banks and 4 x (1 - (3/4)^4) = 2.73 for
four. The heads are not independent, because a head that lost stays and
meets the same bank again. A cycle-based model of the arbiters, with every
FIFO head always occupied and uniform addresses, gives the rates below.

=====  ===================  ===============  ========
Banks  Independent heads    Saturated model  Required
=====  ===================  ===============  ========
8      3.31                 3.27             3.0
4      2.73                 2.62             2.5
=====  ===================  ===============  ========

The margins are 9% with eight banks and 5% with four. They hold only while
the credit loop keeps every FIFO head occupied. A granted request's credit
pulse is high in the cycle after the grant. If the mesh stop presents the
next request t cycles after that pulse, the credit is away from the FIFO for
t+1 cycles, and a port is granted at most once a cycle, so at most t+1 of
its 8 credits are in flight. The FIFO keeps a head for any turnaround t up to
6 cycles. The testbench's mesh-stop model states its turnaround, which must
lie within that.

4 Memories
==========

Each bank holds the macros below. Their pins lie on one vertical edge, on
M4. The power figures are the specification's values for the IR-drop
analysis.

====================  ===================  =====  =============  ==========
Macro                 Use                  Count  Size (µm)      Power (IR)
====================  ===================  =====  =============  ==========
fakeregfile_128x64    directory, one way,  8      8.36 x 33.60   3 mW
                      half of the sets
fakeram_256x64        log, old codeword    2      16.72 x 42.00  4 mW
fakeram7_256x32       log, record word     2      8.36 x 42.00   2.5 mW
====================  ===================  =====  =============  ==========

The macros take 4,354 µm² and 37 mW a bank. Each macro stands behind a
wrapper with the project's own behavioural model, because the kit's models
are missing or have other ports. The kit's timing views are typical only,
so slow and fast views are derived from them (section 4.1). Timing at a
macro pin is derated by 10% on top of those views and reported as an
estimate, and so is every figure that depends on them.

4.1 Corner views
----------------

A slow and a fast view of each macro are written in the build from the
kit's typical view (TT, 0.7 V, 25 C), and the flow and sign-off read them at
SS and FF. Synthesis and the steps that read a single corner take the slow
view. Every time in the typical view is multiplied by a corner ratio of the
kit's own SS, TT and FF Liberty of BUFx4_ASAP7_75t_R (RVT). The ratio is the
buffer's cell_rise or cell_fall delay at the corner divided by its delay at
TT for the same input slew and load. It is taken at every breakpoint of the
buffer's tables within the range that the macros' tables span, and at the
ends of that range by interpolation. The slews run from 9 to 227 ps and the
loads from 5 fF to 184.32 fF, which is the buffer's largest load (the
macros' tables reach 500 fF). That gives 49 points for each of the two
arcs.

The ratios used and the values that each one scales are given below.

======  ======  =====================  =============================================
Corner  Ratio   Where                  Values scaled
======  ======  =====================  =============================================
SS      1.5823  largest, rise, 9 ps,   clock-to-output delay, output transition,
                184.32 fF              setup, hold, minimum period
FF      0.6828  smallest, rise, 9 ps,  clock-to-output delay, output transition
                184.32 fF
FF      0.7749  largest, rise, 40 ps,  setup, hold, minimum period
                5 fF
======  ======  =====================  =============================================

Over the same range the SS ratio falls to 1.2760, and the FF ratio spans
0.6828 to 0.7749. Each value takes the end of the range that is pessimistic
in its own check. At SS the largest ratio makes the read access, the output
edges and the macro's setup requirement as long as the buffer gives, for
setup, and it also gives the largest hold requirement for the hold check at
SS. At FF the smallest ratio gives the earliest read data and the fastest
output edges, for hold at the registers that the memories feed, while the
macro's own setup and hold requirements take the largest FF ratio, because
a shorter hold requirement would be optimistic at the macro's inputs.

Capacitances, power tables, the slew and load breakpoints, and the maximum
transition and capacitance stay as the kit gives them. Each view carries its
corner's operating conditions (SS at 0.63 V and 100 C, FF at 0.77 V and
0 C, as the buffer's Liberty states them) and a library name of its own with
the suffix _ss or _ff, while the cell name stays the kit's. The 10% derate
on the macros' arcs (0.90 early and 1.10 late, in place of the 5% on every
other cell) stays on top of the views as the margin of an estimate. It is
set in one constraint file, which every bank constraint file and the flat
timing run read.

The views give the figures below at every macro. All of them are estimates,
and so is every slack at a memory pin.

==================  =========  =========  =========
Figure              Typical    SS view    FF view
==================  =========  =========  =========
Read access         218 ps     344.9 ps   148.9 ps
Setup and hold      50 ps      79.1 ps    38.7 ps
Minimum period      157 ps     248.4 ps   121.7 ps
==================  =========  =========  =========

With the derate the read access is 379.4 ps late at SS and 134.0 ps early at
FF.

5 Clocks
========

5.1 Clock distribution
----------------------

clk_core has a period of 900 ps. Setup is checked at SS, 0.63 V and 100 C
and hold also at FF, with an uncertainty of 25 ps for setup and 8 ps for
hold. clk_core enters at the south edge below the spine. Its trunk runs up
the spine and taps to each bank's clock pin and to the top's register
groups. The top's registers are balanced against the bank's internal clock
latency, taken from the slow timing view at the slew measured at each
bank's clock pin.

The bank's port budgets (550 ps outside, 325 ps inside and 25 ps of
uncertainty) are all counted from one mean clock arrival, so the skew
between a bank's port registers and the top's registers that face them must
stay within the 25 ps of uncertainty. The port clock check holds every
launching and capturing pair across each bank boundary to that bound at SS
and FF.

clk_reg has a period of 10 ns and is asynchronous to clk_core. It enters at
the west edge beside the register port and clocks reg_port alone.

Clock gates and synchronizers stand behind wrappers. Clock gates (ICGx1,
with the test enable on scan_en) gate the flag and pseudo-LRU flops, 16 for
each array, one for each group of 16 sets. A group's clock runs for every
live slot of the group, and each set keeps its own write enable, so the gate
enables come from S3 flops rather than from the end of the S4 loop.

In a bank each memory clock pin gets a buffer of its own, driven from the
net ahead of the nearest ungated leaf buffer of the register tree and placed
in the memory's channel. No memory is clocked behind a clock gate, and no
leaf carries several memory clock pins.

5.2 Register crossing
---------------------

The register port uses a four-phase handshake across the two clocks. The
request crosses into clk_core and the acknowledge back into clk_reg, each
through a two-flop synchronizer. Address, write data and the write flag are
not synchronized. They stay in reg_port's flops, which are not reset, and
are held while the request is up. The core side holds its acknowledge and
the read data until it sees the request fall.

The path from reg_req to reg_ack takes one clk_reg edge into reg_port, at
most three clk_core cycles through the request synchronizer, two clk_core
cycles for the access, and at most three clk_reg cycles through the
acknowledge synchronizer. The five clk_core cycles (4.5 ns) fit in one
clk_reg cycle, so reg_ack rises within about six clk_reg cycles, half of the
12 allowed.

The fall takes the same path back. reg_port lowers its request at the
clk_reg edge that samples reg_req low, the core side drops its acknowledge
within four clk_core cycles, less than one clk_reg cycle, and the
acknowledge synchronizer and output flop take the rest, so reg_ack is low
by the third clk_reg edge after that edge.

The paths between the two clocks carry the only timing exception of the
crossing. Each is bounded by a maximum delay of one clk_core period instead
of being timed as a synchronous path. The request and acknowledge are
resolved by their synchronizers, and the held address, data and read data
are stable for at least two edges of the capturing clock before they are
used.

6 Resets
========

6.1 Assertion and release
-------------------------

Each reset is asserted asynchronously and released synchronously. The raw
input clears a two-flop synchronizer of asynchronous-reset flops
(DFFASRHQNx1), which are kept out of the scan chains. The synchronizer's
output gates every ready, credit, valid, acknowledge and link-up output of
its domain at once, so no port accepts or offers a transfer from the edge of
the reset on. The same output resets every other flop synchronously, because
ASAP7's scan flops have no asynchronous reset. It reaches them through a
reset pipeline of at most two flops, which for clk_core is one flop in the
top and one in each bank. reg_ack is gated by both synchronizers, so either
reset forces it low at once.

6.2 Minimum lengths
-------------------

The minimum lengths below are those of the Gerfalcon-HA interface, section 7.

===========  ================================  ==============================
Reset        Minimum low time                  Set by
===========  ================================  ==============================
rst_core_n   3 clk_core cycles and             reset pipeline of clk_core,
             3 clk_reg cycles                  core-reset flag in clk_reg
rst_reg_n    3 clk_reg cycles                  reset pipeline of clk_reg
===========  ================================  ==============================

A reset is seen by the synchronizer at once, by the first pipeline flop at
the first edge and by the second at the second edge, and the last flops of
the domain are reset by the third edge. Three edges with the input low
therefore put the whole domain in its reset state, handshake synchronizers
included, before the release begins, so the release starts from the same
state whatever the domain was doing.

The register side must also see a core reset. Otherwise its acknowledge
synchronizer could still hold an acknowledge sampled before the reset, and
raise reg_ack with lost read data once the gate opens. The clk_reg domain
therefore keeps a core-reset flag, which is the core's reset state sampled by
a two-flop synchronizer on clk_reg. The first clk_reg edge after the core
reset asserts may resolve either way, and three clk_reg cycles of core reset
give at least two more edges that sample it cleanly. The flag is then always
seen. It discards any acknowledge sampled before the reset and keeps the
request pending until the core is out of reset.

6.3 One domain in reset
-----------------------

A core reset alone clears the core side of the register crossing, while
reg_port keeps its state. reg_ack is low from the edge of the reset on, and
the core-reset flag keeps it low until the core is out of reset. A request
that was pending or in progress is not acknowledged then, and it is served
again after the core reset ends, so a write is made again and a read returns
the value after the reset. reg_ack can fall before reg_req in this case. The
register port also works during the initialization sweep that follows.

A register reset alone clears reg_port's request, acknowledge synchronizer
and output, and leaves its address and data flops as they were. The core
side sees the request fall through its synchronizer, drops its acknowledge
and completes the handshake on its own side. A write in progress may or may
not take effect, but no register that was never addressed is written. A
request that is high when rst_reg_n rises is served as a new one. The
clk_core domain, the mesh ports and the sideband are not affected.

Both resets together act as each alone, and their order of release is free.

7 Test
======

The design has two modes. In func, scan_en is low. In shift, scan_en is held
at 1 and both clocks run at 10 ns. Scan flops replace plain ones after the
floorplan, and the chains are stitched by location after global placement.
A chain holds at most 2,000 flops, all of one clock, so no shift path
crosses between clocks. The reset and handshake synchronizer flops stay out
of the chains.

The chains are assigned as below. With N = NUM_BANKS there are 2N + 4
chains (20 with eight banks and 12 with four).

==============  ===========================================================
Chains          Flops
==============  ===========================================================
2b and 2b+1     bank u_bank_b, through its scan ports
2N to 2N+2      top, clk_core
2N+3            top, clk_reg
==============  ===========================================================

A bank's 3,345 flops give two chains of 1,673 and 1,672. The top's clk_core
flops, mostly the credit FIFOs and the spine stages, were estimated at about
4,500 and fit in three chains, which the stitch fills with 1,490 flops each.
The bank's scan_out is tied low in the RTL until the chains are stitched.
The tie net can also feed constant flop inputs, so the stitch moves each
scan_out port onto a net and buffer of its own and leaves the tie net to its
other loads.

8 Floorplan
===========

The sizes below are derived from the first synthesis. Section 8.5 compares
its figures, those of the frozen RTL and those of the epoch reader with the
estimates. Partitions route on M1 to M5, the top on M1 to M7, and M8 and M9
carry power.

8.1 Bank
--------

The first synthesis of the bank gave 14,561 cells, 3,329 of them flops, and
6,428 µm² with the twelve macros. The outline was set from a slightly earlier
state of the RTL: 2,131 µm² of cells, 240 µm² more once every flop is a scan
flop, and 4,354 µm² of macros by their LEF, 6,725 µm² in all. At a start
utilization of 63%, macros counted, the core needs 10,675 µm².

Over a macro only M5 is free in a partition, and M5 runs north and south, so
no wire can cross a macro from east to west. The macros therefore stand in
two rows, along the north and south edges, and leave the spine-facing end of
each row free. In each row the two halves of one way face each other across
a 10 µm pin channel, with two such pairs a row. The log pair (256x64 facing
256x32) stands at the outer end across a 6 µm channel. A row is 2 x (8.36 +
10 + 8.36) + (16.72 + 6 + 8.36) = 84.5 µm of macros and channels, and 42 µm
tall. Macros that stand back to back are 0.154 µm apart, so that their
obstructions on M1 to M3 keep their spacing, and M5 is barred over a 0.1 µm
strip along every macro pin edge, so that the router reaches the macro pins
on M4 from the channel. The north row is the south row mirrored.

The rows fix the width. The core is 1,650 sites (89.1 µm) wide, which leaves
4.25 µm free at the spine end of each row. The 10,675 µm² then take 444 rows
(119.88 µm), and the core stops one row short of the outline at the north and
south edges, so the outline is 89.1 x 120.42 µm. This is 1.35:1 rather than
the estimated 1.5:1. The bank came out smaller than estimated while the row
length is set by the macros, so the start utilization shortens the height
against the estimated 133 µm and leaves the width. The floorplan reads 64.0%
once the flops are scan flops and the taps are in. The routed bank of the
current RTL holds 18,093 cells, its macros included, at 66.8% (section 8.5).

The datapath fills the middle band, which is about 36 µm tall between the
log macros. The bank's 168 pins (169 with four banks) lie on M4 on the
spine-facing edge beside it, four tracks apart, from 44.2 to 76.2 µm above
the bank's south edge.

The nets of each channel leave through its mouth on M3 and M5. The
estimated loads before supply straps and hold buffers are given below, with
the use that the trial global route of the placed bank measured at the
mouths.

===========  =======  ========================  ==========  =========  ===========
Channel      Width    Tracks (M3 + M5)          Nets        Estimate   Trial route
===========  =======  ========================  ==========  =========  ===========
way pair     10 µm    277 + 208 = 485           about 211   44%        38 to 46%
log pair     6 µm     166 + 125 = 291           about 203   70%        66 to 71%
===========  =======  ========================  ==========  =========  ===========

The channels carry soft blockages, and the hold buffers of the macro inputs
stand at their mouths. The log channel is the fuller of the two. In the
routed bank's global route the mouth of the north log channel was the
tightest area, over the adjusted capacity but with free tracks left, and the
detailed route closed with no violation.

The master's pins lie on its west edge, so the west instances are mirrored
about the vertical axis, and one pin order serves all eight.

8.2 Top
-------

Each column holds four banks, one above the other. The bank origins sit on
the M4 track pitch upward, so the pair pitch is 120.42 + 6 µm rounded up to
126.432 µm, and the channels between the banks are 6.012 µm. A channel
between partitions must not be wider than 12 µm. Below the columns a 30 µm
south strip holds the ingress and egress flops and the credit FIFOs. The
spine is 80 µm wide, 80.028 µm on the site grid, and holds the crossbars, the
spine stages and epoch_ctrl. Margins of 2.16 µm (eight rows) at the east,
west and north edges keep the bank outlines off the die boundary. The die
height is rounded up to whole rows, which makes the north margin 2.184 µm.
The top is thus 2.16 + 89.1 + 80.028 + 89.1 + 2.16 = 262.548 µm wide and
30 + 3 x 126.432 + 120.42 + 2.184 = 531.9 µm tall.

Pair k (0 to 3 from the south) holds u_bank_2k in the west column and
u_bank_2k+1 in the east column. Each bank's spine stage is fenced into a
10 µm strip of the spine beside the bank's pin band, reaching about 4 µm
beyond the band at each end (section 10.2).

About 1,000 bus wires run up the spine. M5 and M7 give about 2,900 vertical
tracks across its 80 µm width, so the buses take about a third of them
before the straps.

8.3 TSV field
-------------

The TSV field for the stacked cache die is 36 x 36 µm, its stress keep-out
included. Its centre lies 40% of the die height above the south edge
(0.4 x 531.9 = 212.76 µm) and 12 µm west of the vertical centre line
(131.274 µm), at (119.274, 212.76) µm from the southwest corner. It thus
covers x = 101.274 to 137.274 µm and y = 194.76 to 230.76 µm. It is a hard
placement blockage, widened to whole sites and rows, with routing blockages
on M1 to M4, and it is kept clear of rails. Buses cross it on M5 to M7 and
their repeaters stand outside it.

The field lies in front of the pin band of u_bank_2, the west bank of the
second pair, whose pins span y = 200.7 to 232.6 µm. Its wires leave through
the 10 µm strip between the field and the west column and cross the field on
M5 to M7.

8.4 Pins
--------

The mesh ports and the sideband lie on the south edge in the order of the
port list of the Gerfalcon-HA interface (section 2.1), port 0 at the west
end. They are 533 pins on 262.5 µm, one every 0.49 µm on average. clk_core and
rst_core_n enter below the spine, and the test ports follow the sideband.
The register port, with clk_reg and rst_reg_n, is 81 pins on the west edge
within 60 µm of the southwest corner. At 0.37 µm a pin they fit beside the
30 µm south strip, where reg_port is placed.

8.5 Outline of the frozen RTL and the epoch change
--------------------------------------------------

The table below compares the plan's estimates with the first synthesis,
with the synthesis of the frozen RTL and with that of the epoch reader, the
frozen RTL with ctl_epoch and the replay's epoch compare (section 2.7). It
gives the outlines derived from them in sections 8.1 and 8.2. Cell areas
count every flop as the scan flop that replaces it (SDFHx1, 0.3645 µm²),
and no tap, fill or buffer of the later stages.

==========================  =================  ==================  ==================  ==================
Figure                      Estimate           First synthesis     Frozen RTL          Epoch reader
==========================  =================  ==================  ==================  ==================
bank cells                  30,300             14,561              14,549              15,380
bank flops                  3,300              3,329               3,329               3,345
bank cell area              3,100 µm²          2,405 µm²           2,405 µm²           2,407 µm²
bank macro area             4,354 µm²          4,354 µm²           4,354 µm²           4,354 µm²
bank core at 63%            11,800 µm²         10,675 µm²          10,729 µm²          10,731 µm²
bank outline                89 x 133 µm        89.1 x 120.42 µm    89.1 x 120.42 µm    89.1 x 120.42 µm
top cells (own)             32,000             12,329              12,416              13,014
top flops (own)             n/a                4,420               4,420               4,548
top cell area (own)         n/a                n/a                 2,439 µm²           2,516 µm²
top outline                 262 x 590 µm       262.548 x 531.9 µm  262.548 x 531.9 µm  262.548 x 531.9 µm
==========================  =================  ==================  ==================  ==================

The frozen RTL gives 2,162 µm² of cells in synthesis, 2,405 µm² once its
3,329 flops are scan flops, and 6,759 µm² with the macros. At 63%, macros
counted, the core needs 10,729 µm², which at the width of 1,650 sites that
the macro rows fix (section 8.1) is 120.4 µm, or 446 rows. The bank keeps
its 444 rows (a core of 89.1 x 119.88 µm, 10,681 µm²), on which the frozen
RTL starts at 63.3%, 0.3 points over the target. Two more rows would
change no channel, and would move every bank and the die by 0.54 µm, so
the outline stays 89.1 x 120.42 µm. The routed bank of the frozen RTL held
17,504 cells at 66.5%.

The epoch reader adds 16 flops to the bank, which hold ctl_epoch, and the
compare in the replay. Its bank gives 2,163 µm² of cells in synthesis, 2,407
µm² once its 3,345 flops are scan flops, and 6,761 µm² with the macros. At
63% the core would need 10,731 µm², 120.44 µm at the same width, or 447
rows. On the kept 444 rows it starts at 63.3%, as the frozen RTL did, so the
outline still holds at 89.1 x 120.42 µm and no bank or die edge moves. The
routed bank holds 18,232 cells, its macros included, at 66.4%.

The channels follow from the macros and are unchanged: 10 µm between the
two halves of a way, 6 µm across the log pair, and 6.012 µm between the
banks of a column. The top's own cells, 2,439 µm² with scan flops, fill
the 80.028 µm spine and the 30 µm south strip at 6.3% of the top's free
core, so the spine width is set by its buses (section 8.2) and not by its
cells, and the die follows from the bank outline alone. The epoch reader
adds 128 flops to the top, the ctl_epoch stage of each of the eight spine
stages, and brings the top's own cells to 2,516 µm², which leaves the spine
and the die as they are. The die is 262.548 x 531.9 µm, so die_area_um2 is
139,650.

The planned 272,000 cells are not reached. Against 30,000 a bank and 32,000
at the top, synthesis of the epoch reader gives 15,380 cells a bank and
13,014 at the top, about 136,000 in all (about 129,000 for the frozen RTL).
The design is neither padded nor cut to meet the figure.

8.6 Spare cells
---------------

Both levels carry clusters of spare cells, so that a logic fix found after
tape-out can be made in the metal layers alone. Every cluster holds the
same thirteen cells and one tie cell, listed in the table below. The gates
are of the drive strengths that the logic uses for a few loads over 20 µm.
The library has no 2:1 mux, so an AO22x2 with one of the cluster's
inverters on the select serves as one.

=========================  ====================  =====
Instances                  Cell                  Count
=========================  ====================  =====
spare_cNN_inv0, _inv1      INVx2_ASAP7_75t_R     2
spare_cNN_buf0             BUFx4f_ASAP7_75t_R    1
spare_cNN_nand0, _nand1    NAND2x2_ASAP7_75t_R   2
spare_cNN_nor0, _nor1      NOR2x2_ASAP7_75t_R    2
spare_cNN_aoi0             AOI22x1_ASAP7_75t_R   1
spare_cNN_oai0             OAI22x1_ASAP7_75t_R   1
spare_cNN_xor0             XOR2x2_ASAP7_75t_R    1
spare_cNN_mux0             AO22x2_ASAP7_75t_R    1
spare_cNN_dff0, _dff1      DFFHQNx2_ASAP7_75t_R  2
spare_cNN_tie              TIELOx1_ASAP7_75t_R   1
=========================  ====================  =====

NN is the cluster's number at its level. Every input of a cluster is tied
low by its own tie cell, on the net spare_cNN_tie_lo, and every output is
left open. The gates and the tie cell are dont_touch, so that no repair
sizes, moves into a buffer chain or removes them. A fix connects a spare
by rewiring its inputs from the tie net and its output to the logic.

The spare flops have no reset and no scan. Their clock pin is joined to
the clock port's net before the clock tree is built, on the clock of the
nearest flop that the port clocks directly (clk_core, or clk_reg beside the
register port), so that the tree builder puts them on the local clock
tree and a fix needs no clock wiring. They are left out of the scan chains
because a flop whose D input is tied adds no test coverage and a used spare
would change a chain's length. They are not dont_touch, because the tree
builder cannot take a dont_touch sink. A fix that needs a reset gates D
with a spare NAND2 or NOR2.

The clusters are placed by the flow after placement, at the start of the
clock tree step, and legalized there, so that the spare flops join the tree.
Every logic cell must have a cluster within 25 µm, the reach of a short
metal fix on M2 to M4 without a repeater. The placement step plans for 22
µm, which leaves 3 µm for the cells that the clock tree and repair add
later. Clusters stand first at fixed places and then wherever the step still
finds a logic cell out of reach, as follows.

* In the bank, eight clusters stand in two rows of four across the middle
  band (y = 42.288 to 78.12 µm), where about four fifths of the logic lies,
  and one in each of the six channels of the memory rows, where the
  memories' input and hold buffers stand.
* At the top, one cluster stands at the centre of each spine stage fence,
  eight along the south strip, one beside the epoch controller and one
  beside the register port. The others follow the buses and repeaters up
  the spine.

The bank's logic lies densely in its middle band, so its 14 clusters, 182
spare cells and 14 tie cells in 29 µm², are 1.1% of the 16,973 logic cells
that the clock tree step finds, close to the usual 1%. The top's own logic
is spread thinly over the 80 x 500 µm spine and the 262.5 x 30 µm south
strip, about 48,000 µm², so reach and not count sets the number there: 55
clusters, 715 spare cells and 55 tie cells in 114 µm², 4.2% of the top's
17,228 logic cells. The clusters of each level, with their positions in the
routed layout and the distance from every logic cell to the nearest one, are
listed in the spare cell tables that the build generates from the final DEF.
Section 12.4 gives the first fix made on them.

9 Power
=======

A bank uses M1 and M2 rails and M5 straps over its whole outline, 0.12 µm
wide and 2.16 µm apart for each net. The M5 straps are its supply pins and
cross the macros' M4 supply bars. The top adds M6 straps every 2.7 µm and
M7 straps every 5.4 µm for each net, which reach the banks' M5 pins, M8
straps of 2 µm every 10 µm, and under each bump column four M9 straps of
2 µm, 3 µm apart, 2 µm being the widest M9 that the rules allow. They are fed from a bump
array centred on the die, in which VDD and VSS bumps alternate every 20 µm
in both directions, so each rail has a bump every 40 µm. Each bump stands
on a 16 µm pad over the M9 strap of its rail.

The static IR-drop limit of 3% per rail is divided between the levels,
because their drops add: 0.5% in a bank and 2.5% at the top. The split
was made from the plan's 37 mW of macro power a bank. The power runs of
sign-off give each bank 102.6 mW at TT, of which 98.4 mW is in the
memories (their Liberty power and the macro figures of the limits), and
the whole block 833 mW, 6.0 W/mm² over the die. The grid was sized to that
load, and the drops of the sign-off runs are given below.

=========  ==================================  =======  =======  =====
Level      Feed                                VDD      VSS      Limit
=========  ==================================  =======  =======  =====
dir_bank   top M6 crossings of its M5 pins     0.42%    0.38%    0.5%
top        bump pads on M9                     1.88%    1.80%    2.5%
=========  ==================================  =======  =======  =====

The bank's own IR run is fed where the top's M6 straps cross its M5 pins,
so that the drop along the bank's M5 straps is counted in the bank. The
pairs lie 126.432 µm apart, which is not a multiple of the M6 pitch, so the
crossings of each pair lie 2.232 µm from those of the next, and their number
differs by about 2%. The two banks of a pair have the same crossings in
their own coordinates. The bank's IR run was made from the crossings of each
pair, and the sign-off configuration takes those of pair 3 (u_bank_6), which
gave the largest drop. The table below gives the four runs.

====  ========  ==========  ==========  ========  ========
Pair  Instance  VDD points  VSS points  VDD drop  VSS drop
====  ========  ==========  ==========  ========  ========
0     u_bank_0  1,780       1,890       0.4206%   0.3841%
1     u_bank_2  1,779       1,890       0.4187%   0.3831%
2     u_bank_4  1,819       1,848       0.4229%   0.3786%
3     u_bank_6  1,819       1,848       0.4239%   0.3816%
====  ========  ==========  ==========  ========  ========

The spread is under 0.006 points of the supply on either rail, well inside
the bank's 0.5% share. The top's IR run loads each bank at its M5 pins and so
counts the drop along them again.

10 Budgets
==========

10.1 Top ports
--------------

The port delays of the top are given below. A minimum of 0 ps applies to
all. Every input is driven by BUFx4_ASAP7_75t_R and every output sees 10 fF.

==============  ========  ===========  ============  ========  ===========
Interface       Ports     Input delay  Output delay  Clock     Shift share
==============  ========  ===========  ============  ========  ===========
mesh            mesh_*    360 ps       360 ps        clk_core  40%
epoch sideband  epoch_*   495 ps       495 ps        clk_core  55%
register port   reg_*     4.5 ns       4.5 ns        clk_reg   45%
==============  ========  ===========  ============  ========  ===========

In shift mode each interface keeps the same share of the 10 ns period. At
most 35% of the cells at each level are SLVT.

10.2 Bank
---------

Every bank input is captured by an S0 or control flop with at most a gate or
a load enable ahead of it, and every output is driven by an S5 or status
flop. A path across the bank boundary therefore runs from one flop to
another through one wire, and the 875 ps left of the period after the setup
uncertainty is split into one set of budgets for all eight instances.

==========  ====================================  ==========================
Side        Covers                                Budget
==========  ====================================  ==========================
outside     spine stage flop and the wire to or   550 ps
            from the bank pin
inside      bank pin and its flop                 325 ps
==========  ====================================  ==========================

The inside share is the same in every context, since every instance is the
same block. The outside share depends on the wire from the spine stage. Each
spine stage stands in its strip beside the bank's pin band (section 8.2), so
this wire crosses at most the 10 µm of the strip and runs along the band,
alike for all eight banks, and one budget holds in every context. The long
run lies inside the top, from the crossbar flop at the spine's south end,
30 µm above the south edge, to the spine stage, and back down to the
response flop. It has the whole period, and the table below derives it from
the floorplan of section 8.2. Each run also crosses up to 40 µm of the
spine.

====  ==========  ===============  ========================
Pair  Banks       Pin band centre  Crossbar to spine stage
====  ==========  ===============  ========================
0     0 and 1     90.2 µm          60 µm
1     2 and 3     216.6 µm         187 µm
2     4 and 5     343.1 µm         313 µm
3     6 and 7     469.5 µm         440 µm
====  ==========  ===============  ========================

Flat timing of both levels with extracted parasitics must agree with the
bank budget, and must close the north pair's runs within the period.

11 Verification
===============

11.1 Order of work
------------------

The specification and the reference model come before the RTL. The
reference model is a SystemVerilog class package that the testbench's
scoreboard uses. It predicts every response, credit, event and register
value from the Gerfalcon-HA interface document, including the outcomes where
requests meet. The two protocol models of section 11.3 are checked before
the bank and epoch RTL is written.

11.2 Testbench runs
-------------------

The self-checking top-level testbench drives the mesh stops, the sideband
master and the register master, and compares every output with the
reference model. Its mesh-stop model checks each response against the slot
it reserved at the credit pulse, from the first cycle after link-up.

The epoch controller also carries an assertion, for simulation only, that no
bank reports replay done or replay failed where these levels enter it
outside a rollback, and so from the core reset to the first rollback, since
no port shows them (review finding D7). A rollback counts from the edge at
which rollback_active rises to five edges after it falls at the completion,
by which ctl_rollback has fallen at the bank and the bank's done level has
come back down its spine stage. After a rollback failed event the failed
level may stay high until the core reset. A failed assertion fails the run
of the testbench like any of its own checks.

The runs are listed below.

============  ================================================================
Run           Content
============  ================================================================
workload      uniform random addresses on all four ports at the saturated
              rate, lookups then a mix of opcodes, for the throughput figure
              and the activity for power
latency       single requests from every port to every bank without
              contention, one bank from four ports, back to back with no stall
directory     every row of the directory outcome, displacement with every
              response field checked, the evicting state with two lines
              competing for one way, two misses to a full set, forwarding at
              distances 1 to 4, contention
epoch         commit boundary and grant stop, update, commit and update of one
              entry followed by a rollback, the nack window, back-to-back
              rollbacks, a log count of 511 and a full log, high-water then
              rollback then refill, events held and ordered, reserved
              commands, a two-bit error in a record word before a rollback
              (once reaching into the epoch field, and in every bank once
              outside it), a record of another epoch (ERR_INJECT target 3)
              in the newest record and in record 0, a single-bit error in
              the epoch field, first updates granted two to four cycles
              after a commit's acceptance and then rolled back, updates
              granted zero to five cycles before a rollback's acceptance,
              two updates of one entry five cycles apart, empty logs rolled
              back in epoch 0 and after a commit of a full log
ecc           single and double errors planted in every target, forwarded
              values unchecked, a record-word error during replay, both
              counters saturating, a double error in two tag bits that makes
              two ways of a set read with one tag, and a lookup of that tag
reset_core    mid-traffic core resets at four phases, minimum length, during a
              command, an event, the replay and the sweep, both resets in
              either release order, a command in the link-up cycle
reset_reg     core, register and both resets in every clk_reg cycle of a read
              and of a write, a request high when the reset ends
registers     reset values, read and write, read-only bits, every word
              address, unmapped addresses, the epoch field, an arm of
              ERR_INJECT replaced before it planted by a write with bit 31
              clear, by a refused write (four banks) and by an arm of another
              bank, and a second arm of one bank written from 20 cycles before
              to 20 after the request that plants the first
random        two seeds of a constrained mix with commits, rollbacks,
              reserved commands, threshold changes and a core reset
arrays        every set, record and memory of every bank, single errors in
              each memory, both log pairs restored, a macro write and a read
              of the same entry five grants apart
protocol      the three cases of section 11.4 found by the protocol models,
              a stale clean evict, several sharers of an evicting entry and
              every retried opcode at a full log
unsupported   opcodes 6 and 7 at a hit, a miss, a hit on an evicting entry
              and a full set, back to back to one set before and after a
              write, during a rollback, after a failed one and during the
              replay, at a full log, on an entry with a corrected and one with
              an uncorrectable error, through every port to every bank
missing_bank  ERR_INJECT naming the bank numbers 0 to 7 in turn: a bank that is
              present stays armed until its next directory write, and a write
              naming a missing bank reads bit 31 as 0 at once and plants
              nothing in any target, as seen by lookups, both ECC counters and
              a rollback
============  ================================================================

The runs serve both products. The four-bank bank is also run alone: a bank
testbench built with GHA_FOUR_BANKS
defined drives two lines that differ only in address bit 31 and checks that
they keep separate entries. The same bench checks at the bank's own pins
that every status output stays idle from reset until the first request,
and that sts_ready rises once at the end of the sweep. From release 1.2 it
also sends opcodes 6 and 7 and checks their status. The unsupported run and
this case come with the testbench patch of release 1.2, so they run on the
patched copy of the sources (section 12.3).

The runs print the figures below, one line each in the form FIGURE name
value.

======================  ========  ==================================  =======
Figure                  Run       Definition                          Target
======================  ========  ==================================  =======
lookups_per_cycle       workload  requests granted per clk_core       3.0 or
                                  cycle over the measured window      more
latency_cycles          latency   clk_core edges from the ingress     12 or
                                  flop to the egress flop, largest    less
                                  over every bank and port (the
                                  response cycle less the request
                                  cycle less one, 11 by design)
latency_spread_cycles   latency   largest less smallest of the        0
                                  above, over every bank and port
======================  ========  ==================================  =======

11.3 Protocol models
--------------------

Two Murphi models are checked, at the smallest size at which requests
collide. The message model has two cores, two lines that compete for one way
of one bank, and commit and rollback, and a message that a state does not
expect is an error in it. The pipeline model follows one bank cycle by cycle,
with S0 to S5, the macro write one edge after S5, the S4 and S5 flops, the
write history, the last-write register, the flags, the pseudo-LRU bits, the
log and the replay, and only the stalls and bypasses that this document
states. Both check ownership, data (every entry after a rollback
equals its value at the start of the epoch), order and deadlock. They run
with make model, outside CI. A model that runs past five minutes is cut
down, and section 11.4 states what it then leaves out. Each counterexample
becomes a testbench case.

11.4 Protocol model results
---------------------------

Both models run with rumur on four threads, compiled with gcc -O2 -mcx16,
and pass. The table below gives their size and run time, measured while a
layout run held eight of the machine's fifteen cores.

==========  ====================================================  ==========  ======
Model       Size                                                  States      Time
==========  ====================================================  ==========  ======
messages    2 cores, 2 lines competing for one way, one bank,     7,875,990   230 s
            commit and one rollback
pipeline    S0 to S5 and the macro write cycle by cycle, with     5,362,640   209 s
            the replay; one set of 2 ways with 3 tags and one
            entry of another set, a log of one record,
            high-water threshold 1
==========  ====================================================  ==========  ======

The pipeline model follows the bank as built (section 2.2). The macros take
a write one edge after S5, the S2 flop takes the last-write register for a
read at distance 5, the S3 merge takes the S4 flop, the S5 flop and the
one-entry write history at distances 2 to 4, and the replay starts once no
live slot is left in S0 to S5. It is cut down to fit five minutes: its log
holds one record, so the order of several replayed records is not checked,
and it leaves out read shared, lookup, writeback and invalidate, sharer
vectors, error correction, planted errors and the record word's epoch field,
four ways, more than one bank and the sweep after reset. Copies with read
shared and with a two-record log were run only on an earlier model of the
planned pipeline, with the write at the S5 edge: with read shared it passed
in 800 s, and with a two-record log it reached 48 million states without an
error before it was stopped.

Each model carries named faults, off by default, and make model-breaks
turns each on in turn and fails unless it gives a counterexample. The
faults are a merge without the write history, an S2 flop without the
last-write register (distance 5), forwarding that ignores the set, a log of
the array value (R2), tables changed at S5 (R3), no re-arm after a rollback
(R9), an S4 update that writes a value prepared at S3 and misses the write
of the slot one ahead, a home agent that grants on nack, an eviction ended
by one invalidate, reordered messages to one core, a commit with
transactions open, and a home agent that holds retried requests. Every one
gives a counterexample.

Writing the models settled the rules below, which this document and the
interface follow.

- A read and a write of one macro row at the same edge return the old row,
  so a read at distance 5 takes the last-write register.
- Forwarding compares set and way.
- Clean evict, writeback and invalidate of an entry whose flag is clear need
  a record, so they are answered retry when the log is full.
- A clean evict or writeback of an evicting entry removes that core and keeps
  the state evicting, and the entry turns invalid with its last sharer.
- The replay starts once no live slot is left in S0 to S5. The S5 flop, the
  write history and the last-write register need no clearing at rollback.
- The record written at the marker's S4 edge by the request ahead of it
  belongs to the old epoch.

The message model also fixes what the home agent must do with the
responses. Writeback data goes to memory only when the response is hit and
lists that core among the old sharers. An eviction clears its victim with a
clean evict or writeback for each probed sharer, never with one invalidate,
and it waits until no transaction holds the victim line. Messages from the
home agent to one core arrive in order. A nack grants nothing, and a
request answered retry goes back to its core rather than being held, since a
held request would stop both the commit and the drain that it needs. The
epoch controller commits only when the home agent is quiet, and the
processor and memory controller take their checkpoints at the same point and
restore the caches and memory on a rollback.

The counterexamples map onto testbench cases as follows. History depth, set
compare, R2, R3, R9 and the nack window are in the directory and epoch runs.
The counterexample of the distance-5 fault, an allocation read back five
grants later, is the arrays run's read of every directory macro at distance
5. The epoch run holds the model's distance-5 covers: an update granted zero
to five cycles before a rollback's acceptance is undone, and two updates of
one entry five cycles apart log once and roll back together.
The protocol run holds the other three cases (TC7 to TC9 of Gerfalcon-HA
protocol models, section 6). A clean evict and a writeback from a core
that arrive after their line was freed and allocated again to another core
hit and leave the new entry as it is. A victim displaced with several
sharers stays evicting through clean evicts, writebacks and a clean evict
from a core that is not a sharer, and its way is free only when the last
sharer has gone. Clean evict, writeback and invalidate of entries whose flag
is clear are retried while the log holds 512 records, complete after the
commit, and are undone by a rollback. The first two cases also run at grant
distances 1 to 4, and the retries at distance 1. The remaining faults are
rules for the home agent and give no case for this block.

11.5 Further checks
-------------------

The project's own scripts cover the checks below, and the sign-off command
covers the rest.

- A scan shift simulation flushes a pattern through every chain of the
  stitched netlist in shift mode and checks it at scan_out.
- A short four-state simulation holds both resets low with no clock running,
  then starts the clocks and releases the resets, and checks that no control
  output is unknown at any time.
- Flat timing across both levels with extracted parasitics is compared with
  the bank budgets of section 10.2.

12 Release 1.2
==============

Release 1.2 answers the opcodes 6 and 7 as unsupported (design review
finding N1). Release 1.1, signed off at both levels, is the base. The change
is made in the bank's metal layers on the spare cells of section 8.6, as a
logic fix after tape-out would be, and the top's layout is not touched. The
figures of the patched bank and of its sign-off are given in the run record
of release 1.2. Sections 12.3 to 12.7 describe release 1.2 as its commit
builds it. From release 1.3 on the change is part of rtl/, tb/ and model/,
and the register of section 12.2 is an ordinary S3 flop (section 13.2).

12.1 Function
-------------

A request with opcode 6 or 7 is answered with status 7, unsupported, and
every other field zero. It writes no entry, sets no logged flag, appends no
record and leaves the pseudo-LRU bits of its set as they were. A nack,
during a rollback or after a failed one, takes precedence over it, and it
takes precedence over uncorrectable, retry, hit and miss. The set is still
read and checked, so sts_ecc_corrected and sts_ecc_uncorrectable pulse as
for a lookup. The latency does not change, and neither does the top's RTL.
Up to release 1.1 these opcodes were handled as lookups. The outcome at the
ports is given in the Gerfalcon-HA interface, sections 3.1 to 3.5.

12.2 RTL
--------

The bank gains one S3 register in bank_check, u_check.s3_unsupported, which
is loaded with s2_live & (op[2:1] == 2'b11) from the S2 slot. In bank_update
the status takes STATUS_UNSUPPORTED (3'd7 in gha_pkg) right after the nack
case, and the pseudo-LRU update is masked with the register ahead of the S4
flop s4_plru_update. The request one slot behind at the same set therefore
finds no update to forward (section 2.3). Writes and appends need no mask,
because opcodes 6 and 7 decode as none of the opcodes that write.

The register is set from the live bit and not from the valid bit. Slots
granted during a rollback or after a failed one are valid but not live, and
a flag taken from the valid bit would be set in such a slot and could force
status 7 over its nack in the patched gates (finding P2). Like the spare
flop that holds it, the register has no reset. It needs none, because the
S2 live bit is low in reset and every use of the register is qualified by
the S3 live bit.

12.3 Sources and builds
-----------------------

The directories rtl/, tb/ and model/ and the flow stay as release 1.1 left
them, so make still builds release 1.1's database, which is the base of the
change. The changes to the RTL, the reference model and the testbench are
patches in eco/. make eco-source copies rtl/, tb/ and model/ to
build/eco/source/ and applies the patches there, and every step of release
1.2 reads that copy.

12.4 Metal-only change of the bank
----------------------------------

make eco-bank runs a stage of its own on the base's routed bank database,
in the build folder build/dir_bank_eco. It connects spare gates and one
spare flop of the clusters near the S3 logic. The flop holds
s3_unsupported, its input is formed from S2 flops and its output is folded
into the status and pseudo-LRU logic by moving base pins onto the new nets.
The inputs of the spares that are used are cut from their tie cell. No cell
is added, removed, moved or resized.

The new paths are short, from S2 flops through a few gates into the spare
flop and from it through one or two gates into S4 flops, and paths of this
kind needed hold buffers in the base. A metal-only change cannot add a
buffer, so every new path is timed at SS and FF on the base before its
cluster is chosen. The spare flop is taken near the clock leaf of the S4
flops where one is in reach, and the cluster's spare buffer and inverter
pairs are kept as hold delay (finding P4).

The router moves neighbouring wires and clock trunks when it runs on a
routed block, which would shift the bank's clock latency and port arcs
under a top that cannot be rebalanced. Every net that the patch does not
touch is therefore held as it was, the touched nets alone are routed, and
their wiring is spliced back into the patched database (finding P3). The
patched DEF is written from that database with the bank's twelve M5 routing
blockages, which the base's DEF lacks (finding N2).

12.5 Views and the top
----------------------

The bank's views are rebuilt from the patched database: the LEF, the
Liberty views at slow, typical and fast, each corner in a session of its
own, the netlist and the GDS. Pins and obstructions must equal those of the
base. make eco-compare-views compares the clock latency and the port arcs
of the patched views with the base views and reports each difference. The
top is frozen, so these differences are judged by flat timing and the port
clock check (section 5.1) of the ECO build before the top is signed off.

The top's layout is that of release 1.1, built against the base bank's
views, and is not touched. Its GDS is streamed again from that database
with the patched bank's GDS in place of the base one (make eco-gds-top), so
that the shipped top holds the fix. The top's sign-off of the ECO reads the
patched bank's netlist, views and GDS (finding P1).

12.6 Sign-off
-------------

Each level has a sign-off configuration of its own for the ECO, with the
same locked limits as release 1.1. Its frozen table holds the level to its
start, as listed below.

============  ==============================================================
Level         Kept as at the start
============  ==============================================================
dir_bank      ports, clock tree, placement, base layers, pins, pin order,
              outline and the routing layers that the patch does not use
gerfalcon_ha  every item and every routing layer
============  ==============================================================

Both configurations carry the goals below.

=============  ===========================================
Goal           Bound
=============  ===========================================
cells_added    0
cells_removed  0
cells_moved    0
cells_resized  0
nets_rerouted  at most the number of nets that the patch
               touches
=============  ===========================================

12.7 Checks
-----------

The checks below are made on release 1.2 besides its sign-off.

* The patched netlist is proved equivalent to the synthesis of the patched
  RTL and to the patched RTL. Proved against release 1.1's RTL it must fail
  at the status and pseudo-LRU points, and the run record of release 1.2
  quotes that failure.
* Timing at SS and FF with the constraints of release 1.1 keeps a slack of
  zero or more at both levels, hold at FF in the bank included, and so does
  flat timing of the ECO build.
* The new register is in no scan chain, so scan does not cover its faults.
  The chains are unchanged.
* The unsupported run of the top testbench and the case in the bank bench
  run on the patched copy of the sources (section 11.2).
* CI builds the base and the patched variant, proves the base against rtl/
  and the patched netlist against the patched copy, and runs the testbench
  on the patched copy (finding P5).

13 Release 1.3
==============

Release 1.3 closes the block at a clk_core period of 833 ps (1.2 GHz), the
processor's top speed grade, as a drop-in for release 1.2. The function is
the same cycle for cycle, and the outline, pin edges, port names and mean
clock arrival are release 1.2's. One layout of each level is built and
signed off at both grades. The run record of release 1.3 gives the first
run at 833 ps, the fixes and the figures of both grades.

13.1 Grades
-----------

The two grades differ in the period of clk_core and in what derives from
it. Every other limit is the same, and the port delays of the top are the
same in time.

=======================  ===================  ===================
Item                     900 ps grade         1.2 GHz grade
=======================  ===================  ===================
Levels                   dir_bank,            dir_bank_1200,
                         gerfalcon_ha         gerfalcon_ha_1200
clk_core period          900 ps               833 ps
Bank port, outside       550 ps               483 ps
Bank port, inside        325 ps               325 ps
Reset and crossing       900 ps               833 ps
bounds, func mode
Memory power             3.0, 4.0, 2.5 mW     3.25, 4.33, 2.71 mW
=======================  ===================  ===================

Synthesis and the layout read the 1.2 GHz constraints, so the 900 ps grade
is met with 67 ps more on every register path. The bank keeps its 325 ps
inside, and the spine's side of each bank port gives up the 67 ps (section
10.2 and the port budgets document). The shift constraints are shared; their
reset and crossing bounds are 833 ps. The workload of the 1.2 GHz sign-off
runs clk_core at 833 ps.

13.2 RTL
--------

The patch of release 1.2 is part of rtl/, and u_check.s3_unsupported is
reset with s3_live and stitched into a scan chain like its neighbours
(design review Q2). The bank's pipeline is unchanged: S3 prepares no value
of the update, and S4 computes the whole update on the distance-1 select
(design review S2, section 11.4).

The epoch controller takes each sideband input through one or two gates to
the flops that it reaches. The rest of each such flop's next value is
decoded from flops beforehand and kept as a named net, so that synthesis
does not fold the inputs back into the state decode, and the held phase is
a flop of its own. The inputs still act in the cycle they arrive, so no
handshake moves by a cycle (design review S1).

13.3 Clocks
-----------

In the bank, a leaf parent of the tree that a memory clock buffer loads is
an x4 cell at least, and the tree's cells are kept out of timing repair.
At the top, the repeater below the trunk's hub is an LVT BUFx24, which sets
the mean clk_core arrival at the top's registers to release 1.2's within
5 ps at SS and FF (457.9 ps and 281.9 ps), since the chip clocks the
facing registers at that arrival (design review S3). The hand-off check
fails a top whose mean arrival lies further off.

13.4 Sign-off and hand-off
--------------------------

make signoff builds both levels once and signs each off at both grades,
the two runs of a level side by side, then runs flat timing and the budget
tables at each grade and the other own checks once. The bank's sign-off
bench holds the unsupported run as its twelfth at both grades (design
review S4). make handoff writes one folder a grade, each with that grade's
functional constraints and checked against that grade's sign-off runs.
Release 1.2 is judged against the two limits files that its commit holds
(design review S5).
