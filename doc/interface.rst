.. ============================================================================
.. interface.rst   ports, encodings and registers of Gerfalcon-HA
.. ============================================================================

===========================
Gerfalcon-HA interface
===========================

1 Overview
==========

Gerfalcon-HA is the directory and checkpoint-log array of one home agent.
It is reached from the mesh through four request ports and four response
ports, from the epoch controller of the home agent through a command and
event sideband, and from the configuration master through a register port
on its own clock. This document gives what is seen at these ports, and the
outcome wherever two requests can meet on one address or resource. It is
written for the testbench and for the home agent's designers.
NUM_BANKS is 8 unless a figure is given for both sizes.

2 Ports
=======

2.1 Port list
-------------

The ports of the top level gerfalcon_ha are listed below. All are
synchronous to clk_core unless another clock is named. Here p is 0 to 3 and
K is 2 x NUM_BANKS + 4 (20 with eight banks and 12 with four).

================================  =====  =======  ========================================
Port                              Dir    Width    Function
================================  =====  =======  ========================================
clk_core                          in     1        core clock, 900 ps
rst_core_n                        in     1        core reset, active low, asynchronous
clk_reg                           in     1        register clock, 10 ns, asynchronous
rst_reg_n                         in     1        register reset, active low, asynchronous
mesh_req<p>_valid                 in     1        request word present
mesh_req<p>_data                  in     64       request word (section 3.1)
mesh_req<p>_credit                out    1        one-cycle pulse for each granted request
mesh_rsp<p>_valid                 out    1        response word present, for one cycle
mesh_rsp<p>_data                  out    64       response word (section 3.2)
mesh_link_up                      out    1        directory initialized, requests may be sent
epoch_cmd_valid                   in     1        epoch command present
epoch_cmd_op                      in     2        epoch command (section 5.1)
epoch_cmd_ready                   out    1        command accepted at this edge if valid
epoch_evt_valid                   out    1        epoch event present
epoch_evt_code                    out    2        epoch event (section 5.2)
epoch_evt_ready                   in     1        event taken at this edge if valid
reg_req                           in     1        register request, clk_reg, four-phase
reg_write                         in     1        1 for a write, clk_reg
reg_addr                          in     12       byte address, clk_reg
reg_wdata                         in     32       write data, clk_reg
reg_ack                           out    1        register acknowledge, clk_reg
reg_rdata                         out    32       read data, valid while reg_ack is high, clk_reg
scan_en                           in     1        scan shift enable
scan_in                           in     K        scan chain inputs
scan_out                          out    K        scan chain outputs
================================  =====  =======  ========================================

2.2 Cycle numbering
-------------------

A cycle is the time between two rising edges of clk_core. An input is
presented in a cycle and captured at the edge that ends it. An output that
a flop drives changes just after an edge and holds for the cycle that
follows.

3 Mesh ports
============

3.1 Request word
----------------

The request word carries an opcode, the number of the requesting core and
the home agent's own 32-bit line address. The fields are given below.

=========  ======  ==================================================
Bits       Field   Meaning
=========  ======  ==================================================
2:0        op      opcode (table below)
7:3        core    requesting core, 0 to 31
39:8       addr    line address within this home agent
63:40      \-      ignored
=========  ======  ==================================================

The address is split as shown below. B is log2(NUM_BANKS).

=================  ==============  ==============
Field              8 banks         4 banks
=================  ==============  ==============
bank               addr[2:0]       addr[1:0]
set                addr[10:3]      addr[9:2]
tag                addr[31:11]     addr[31:10]
tag width          21 bits         22 bits
=================  ==============  ==============

The opcodes are listed below.

=====  ==============  ===================================================
Code   Opcode          Effect on the entry of the line
=====  ==============  ===================================================
0      lookup          none
1      read shared     adds the core as a sharer
2      read own        makes the core the only owner, state modified
3      clean evict     removes the core from the sharers
4      writeback       removes the core from the sharers
5      invalidate      makes the entry invalid
6, 7   unsupported     none, answered unsupported (section 3.4)
=====  ==============  ===================================================

Opcodes 6 and 7 are answered unsupported from release 1.2 on. Up to release
1.1 they were handled as lookups, so a hit returned the entry's state and
sharers and moved the set's pseudo-LRU bits.

3.2 Response word
-----------------

A response is matched to its request by the slot that the mesh stop
reserved when it saw the credit pulse, so it carries no transaction tag.
Its fields are given below. Fields that a status does not use are zero.

=========  =========  ====================================================
Bits       Field      Meaning
=========  =========  ====================================================
2:0        status     outcome (table below)
5:3        state      state of the entry before the request, or of the
                      displaced entry
37:6       sharers    sharer vector before the request, bit n for core n,
                      or of the displaced entry
59:38      tag        tag of the displaced entry, bit 59 zero with 8 banks
63:60      \-         zero
=========  =========  ====================================================

The status codes are listed below.

=====  ==============  ===================================================
Code   Status          Fields used
=====  ==============  ===================================================
0      hit             state, sharers
1      allocated       none (the entry was invalid)
2      displaced       state, sharers, tag of the victim
3      nack            none
4      retry           none
5      uncorrectable   none
6      miss            none
7      unsupported     none
=====  ==============  ===================================================

3.3 Entry states
----------------

An entry holds a tag, a 3-bit state and a 32-bit sharer vector. The state
codes are listed below. The evicting state marks a victim whose sharers the
home agent must still invalidate.

=====  ==========  =====================================================
Code   State       Sharer vector
=====  ==========  =====================================================
0      invalid     zero
1      shared      one or more sharers
2      exclusive   exactly one owner
3      modified    exactly one owner
4      evicting    the sharers still to be invalidated
5-7    not used
=====  ==========  =====================================================

3.4 Directory outcome
---------------------

A request hits when a way of its set holds its tag in any state but
invalid. The outcome of each opcode on core c is given below. Old and new
refer to the entry before and after the request.

===============  =====================  ===========================================
Opcode           Case                   Outcome
===============  =====================  ===========================================
lookup           hit                    hit, no change
lookup           miss                   miss
read shared      hit, old sharers {c}   hit, no change to the value
read shared      hit, otherwise         hit, new state shared, sharers old or c
read shared      hit on evicting        retry, no change
read shared      miss, an invalid way   allocated, lowest invalid way gets the tag,
                                        exclusive, sharers {c}
read shared      miss, set full         displaced, the victim way becomes evicting
                                        with its tag and sharers; no allocation
read shared      miss, set full, a way  retry, no change
                 already evicting
read own         hit                    hit, new state modified, sharers {c}
read own         hit on evicting        retry, no change
read own         miss                   as read shared, but allocated as modified
clean evict      hit                    hit, sharers old and not c; invalid when
                                        no sharer is left
clean evict      miss                   miss
writeback        hit or miss            as clean evict
invalidate       hit                    hit, entry invalid
invalidate       miss                   miss
6 or 7           any                    unsupported, no change
===============  =====================  ===========================================

Where more than one outcome applies, a request is answered with the first
of nack (section 5.3), unsupported, uncorrectable (section 4) and retry, and
otherwise as the table gives. An unsupported request is thus never answered
retry, not even at an evicting entry or a full log.

The victim of a full set is chosen by the set's pseudo-LRU tree. Its three
bits start at zero. Bit 0 selects ways 0 and 1 (0) or ways 2 and 3 (1), bit 1
selects way 0 (0) or way 1 (1), and bit 2 selects way 2 (0) or way 3 (1). A
request that hits, allocates or displaces way w makes the bits on w's path
point away from w. A request answered miss, retry, nack, uncorrectable or
unsupported leaves them unchanged.

A displaced line stays in its evicting entry until the home agent has
removed its sharers by writeback or clean evict on their behalf, or by
invalidate. Until then every read shared or read own for that line gets
retry, and so does every miss in its set that finds no invalid way. Hits on
the other lines of the set, and misses that find an invalid way, are served
as usual. Clean evict and writeback keep the state evicting while sharers
remain, and make the entry invalid when none is left. The rows for an
evicting entry take precedence over the other hit rows. The requester of
the displacing request must send it again once the way is free.

3.5 Writes and the checkpoint log
---------------------------------

A request writes its entry when it hits with opcodes 1 to 5 (even where the
value does not change), allocates, or displaces. Lookups and the statuses
miss, retry, nack, uncorrectable and unsupported write nothing.

Each bank keeps a flag for each of its 1,024 entries and a log of up to 512
records. When a request writes an entry whose flag is clear, the bank
appends a record of the entry's value just before this request, as later
requests see it, and sets the flag. When the log already holds 512 records,
such a request is not made and is answered retry.

3.6 Timing
----------

The mesh stop holds 8 credits for each request port from the cycle after
mesh_link_up rises, and sends a request only while it holds a credit. A
credit can be used in the cycle of its pulse. A request presented in cycle
n with mesh_req<p>_valid high is captured at the end of cycle n. Each
port's requests go through an 8-entry FIFO in order. Every cycle, each bank
grants one of the requests at the heads of the four FIFOs that address it,
by round robin over the ports. The credit pulse of a request granted at the
end of cycle g is high in cycle g+1, and its response is on
mesh_rsp<p>_valid and mesh_rsp<p>_data in cycle g+11, exactly ten cycles
after the credit pulse. Without contention g is n+1, so a response comes 12
cycles after its request was presented, and 11 edges lie between the
ingress flop and the egress flop. This holds for every bank and port.

3.7 Requests that meet
----------------------

The outcomes where requests meet on one address or resource are given
below.

===========================================  ==================================================
Case                                         Outcome
===========================================  ==================================================
two ports, one bank, same cycle              one is granted, by round robin; the other waits
two requests to one set, back to back        the second sees the first's result
(distance 1 to 4 in grant order)             (write history forwarding), with no stall
two requests to one entry, same epoch        the first writer logs, the second finds the
                                             flag set and does not log
two misses to one full set, back to back     the first displaces the pseudo-LRU victim,
                                             the second gets retry
an unsupported request and another request   the unsupported request reads the set as a
to its set, back to back (distance 1 to 4)   lookup does, an earlier write forwarded, and
                                             updates nothing, so a later request sees the
                                             entries, flags and pseudo-LRU bits unchanged
a request and a commit                       requests granted before the commit marker
                                             belong to the old epoch, later ones to the new
a request and a rollback                     see section 5.3
===========================================  ==================================================

4 Error protection
==================

Each entry is stored as a (64,57) SEC-DED codeword. Bits 31:0 hold the
sharers, bits 34:32 the state and bits 56:35 the tag, and bits 63:57 the
check bits. The tag field is 22 bits at both sizes, and bit 56 is zero with
eight banks. The invalid codeword is all zeros.

A log record is 96 bits. The first 64 bits hold the old entry codeword.
The record word holds the set in bits 7:0, the way in bits 9:8, the epoch
in bits 25:10 and the six check bits of a (32,26) SEC-DED code in bits
31:26. The epoch is the number of the epoch to which the request belongs by
its grant order (section 5.3). STATUS shows that number from the commit's
done event on, while requests granted after the commit may already be
logged with it. A rollback checks it against the epoch being rolled back
(section 5.3).

A request reads the four ways of its set. A single-bit error in a way read
from the array is corrected and counted, and the request proceeds. A
double-bit error in any way read from the array makes the request's
status uncorrectable, and the request changes nothing. A request with both
a corrected and an uncorrectable way counts in both ECC_CORRECTED and
ECC_UNCORRECT. Such a set answers uncorrectable until the way is rewritten,
by the replay of a rollback where the entry was logged in that epoch, or by
the sweep after a core reset. A way whose value is forwarded from a recent
write is not checked.

A request with opcode 6 or 7 reads and checks its set as a lookup does, and
counts in ECC_CORRECTED and ECC_UNCORRECT as a lookup would. Its status stays
unsupported (section 3.4).

Errors can be planted through the ERR_INJECT register (section 6).

5 Epoch sideband
================

5.1 Commands
------------

A command is taken at an edge where epoch_cmd_valid and epoch_cmd_ready are
both high. The controller holds epoch_cmd_valid and epoch_cmd_op until the
command is taken. epoch_cmd_ready is high while the core is out of reset,
mesh_link_up is high, no command is in progress and no rollback has failed.
A command is in progress from its acceptance until its completion event has
been taken. The commands are listed below.

=====  ==========  =========================================================
Code   Command     Effect
=====  ==========  =========================================================
0      commit      ends the epoch: flags and logs cleared, epoch number + 1
1      rollback    restores every entry to its value at the epoch's start
2, 3   reserved    no effect, completed with a done event
=====  ==========  =========================================================

5.2 Events
----------

An event is held on epoch_evt_valid and epoch_evt_code until an edge with
epoch_evt_ready high. Completion events go before high-water events. A
completion event waits until an event already on the channel has been
taken. The event codes are listed below.

=====  ================  ======================================================
Code   Event             Meaning
=====  ================  ======================================================
0      done              the command in progress has completed
1      log high-water    a bank's log has reached HW_THRESHOLD records
2      rollback failed   a log record could not be read, or belongs to
                         another epoch; requests get nack until the core
                         reset
3      not used
=====  ================  ======================================================

A bank reports high-water once, at the append after which its log holds at
least HW_THRESHOLD records. HW_STATUS names the banks. The report is armed
again whenever the bank's log is cleared, by commit or by rollback. Every
report gives one event. Up to three reports of one bank wait for the event
register, and a further report of that bank gives no event.

5.3 Commit and rollback against requests
----------------------------------------

A command accepted at the end of cycle a acts on the requests as follows.

A commit stops all grants at the end of cycle a+1 and sends the commit
marker to every bank in their place. Requests granted up to the end of
cycle a belong to the old epoch and requests granted from the end of cycle
a+2 to the new one. The done event follows once the marker has passed
every bank.

A rollback marks every request granted from the end of cycle a+1 on as
nack. Such a request keeps its slot and is answered nack, and changes
nothing. Requests granted earlier complete normally, and are logged. When
they have passed, each bank replays its log from the newest record to the
oldest, one record a cycle, and writes each old codeword back to its set
and way. When every bank has finished, flags and logs are cleared, the done
event is raised at the end of cycle d, and requests granted from the end of
cycle d+1 on are served again. d can therefore lie after the end of the
replay, and nack lasts until then. Every entry then holds its value from
the start of the epoch. Pseudo-LRU bits are not restored.

A record word with a single-bit error is corrected and replayed. A record
word with a double-bit error cannot be replayed, because its set and way
are unknown. The bank replays the rest, the rollback failed event is
raised instead of done, and every request gets nack until the core reset.
An old codeword is written back as it was stored, errors included, so a
damaged one shows as uncorrectable at its next use.

The epoch field of each corrected record word, from the newest record to
record 0, must equal the epoch number of STATUS, which is the epoch being
rolled back. A single-bit error in the field is corrected first and so
gives done. A record of another epoch means that a bank's log count or
epoch number is wrong. The bank still writes it back, the rollback ends
with the rollback failed event instead of done, and every request gets nack
until the core reset. A rollback of an empty log reads no record and ends
with done.

6 Register port
===============

6.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake on
clk_reg. The master raises reg_req with reg_write, reg_addr and reg_wdata
stable, and holds them until reg_ack is high. reg_rdata is valid while
reg_ack is high. The master then lowers reg_req, and may raise it again
once reg_ack is low. reg_ack rises within 12 clk_reg cycles of reg_req
while both resets are high. For a request that is high during a reset, the
12 cycles count from the release of that reset, or of the later one where
both were low. It then falls by the third clk_reg edge after the edge that
samples reg_req low. The low two address bits are ignored.

6.2 Registers
-------------

The registers are listed below. Here b is 0 to NUM_BANKS - 1, so with four
banks the counters of banks 4 to 7 are not listed. Addresses that are not
listed read as zero and ignore writes.

=========  =================  ====  ======  ====================================================
Address    Register           Type  Reset   Content
=========  =================  ====  ======  ====================================================
0x000      ID                 RO    \-      0x4748_01NN, NN = NUM_BANKS
0x004      STATUS             RO    0       bit 0 link up, bit 1 nack active, bit 2 command in
                                            progress, bit 3 rollback failed, 31:16 epoch number
0x008      HW_THRESHOLD       RW    448     9:0 log high-water threshold in records
0x00C      HW_STATUS          RO    0       bit b: bank b has reported high-water since its
                                            log was last cleared
0x010      ERR_INJECT         RW    0       2:0 bank, 5:4 target, 13:8 bit a, 21:16 bit b,
                                            31 armed
0x020+4b   LOG_COUNT b        RO    0       9:0 records in bank b's log
0x040+4b   ECC_CORRECTED b    RO    0       15:0 requests with a corrected way, saturating
0x060+4b   ECC_UNCORRECT. b   RO    0       15:0 requests with an uncorrectable way, saturating
=========  =================  ====  ======  ====================================================

Bits outside the listed fields read as zero and ignore writes. The epoch
number in STATUS steps at the edge at which a commit's done event is
raised, and counts modulo 2^16.

ERR_INJECT plants an error in the named bank, in the next write of its
target that reaches the bank's write stage after the register write. That
write may belong to a request that was already in flight. The error is
planted after the write is encoded, and bits a and b of the stored word are
inverted, only one bit where a equals b. The targets are 0 (directory
entry, bits 0 to 63), 1 (log old codeword, bits 0 to 63), 2 (log record
word, bits 0 to 31) and 3 (epoch field of the log record, bits 0 to 15).
For target 2 a bit number of 32 or more, and for target 3 one of 16 or
more, plants nothing at that bit, and the other bit is still planted, but
the bank still reports the write as done, so bit 31 reads 0. Target 3
changes the epoch before the record word is encoded, so the stored word has
correct check bits and names another epoch, which the next rollback reports
as failed. Bit 31 reads 0 once the error has been planted, and stays 1
while nothing has been planted. A write replaces the arm that has not yet
planted, so only the bank that the last write names can plant, and only
where that write set bit 31. Initialization and replay writes are never
planted, and forwarded values are not affected.

A write that names a bank number of NUM_BANKS or more is refused. Bit 31
then reads 0 at once, the other fields read as written, and no bank plants
anything, whatever the target. The 3-bit field can name a missing bank only
with four banks (4 to 7).

7 Resets
========

7.1 Core reset
--------------

rst_core_n is asserted asynchronously and released synchronously. It
must stay low for at least three clk_core cycles and at least three clk_reg
cycles. While it is low, mesh_link_up, every mesh_req<p>_credit,
mesh_rsp<p>_valid, epoch_cmd_ready, epoch_evt_valid and reg_ack are low,
from the edge of rst_core_n on. Requests and responses in flight, pending
events and the contents of the directory are lost. Registers return to
their reset values.

After rst_core_n rises, every bank writes the invalid codeword to all its
directory rows, which takes about 140 cycles. mesh_link_up then rises and
stays high until the next core reset. The mesh stops send nothing while
mesh_link_up is low. The register port works during this time.

A register request that is pending or in progress when the core reset
asserts is not acknowledged during the reset. It is served after the
core reset ends, so a write is done again and a read returns the value
after the reset. reg_ack can fall before reg_req does in this case.

7.2 Register reset
------------------

rst_reg_n is asserted asynchronously and released synchronously. It must
stay low for at least three clk_reg cycles. While it is low, reg_ack is
low. The clk_core domain is not reset. A register write in progress when
rst_reg_n asserts may or may not take effect. A request that is high when
rst_reg_n rises is served as a new one.

7.3 Both resets
---------------

Both resets together act as each alone. Their order of release is free.

8 Test
======

In shift mode, scan_en is high and both clocks run at 10 ns. The chains run
from scan_in[k] to scan_out[k]. Chains 0 to 2 x NUM_BANKS - 1 pass through
the banks, two a bank, chains 2 x NUM_BANKS to 2 x NUM_BANKS + 2 hold the
top's clk_core flops and chain 2 x NUM_BANKS + 3 its clk_reg flops. A
chain holds at most 2,000 flops. scan_en is low in functional mode.
