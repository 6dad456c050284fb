=======================
ARRAS-AMQ specification
=======================

1 Design
========

ARRAS-AMQ is the target-side active-message dispatcher of a four-port NIC, built in ASAP7 at 900 MHz. It takes
messages from four port MACs, checks them, stores their payload in per-ring buffers and tells the handler cores by
doorbell when a batch of messages is ready. The cores read the payload over AXI4 and return ring heads. The ports,
budgets and registers seen from outside are given in the ARRAS-AMQ interface document.

The design has two levels. The top arras_amq holds the shared logic and all 11 SRAM macros, and places four copies of
one hardened port partition amq_port (u_port0 to u_port3), each with no parameter override.

The levels are listed below with their sizes after synthesis at 64 rings. The top's cell count includes its four
partition instances and 11 macros, one cell each.

=========  ==========  ===========================  ==========  =========  ======
Level      Module      Instances                    Cells       Registers  Macros
=========  ==========  ===========================  ==========  =========  ======
top        arras_amq   1                            39,865      15,230     11
partition  amq_port    u_port0, u_port1, u_port2,   13,187      5,715      none
                       u_port3
=========  ==========  ===========================  ==========  =========  ======

After layout the partition holds 15,854 cells of 3,327.8 um2 (the run record 'amq_port to GDS and sign-off'). ECO 2
adds 64 registers to the top, one reached flag a ring (section 10).

1.1 Data flow
~~~~~~~~~~~~~

A message passes through the block in the following order.

1. The partition registers the beats at its south edge, checks the header and the CRC-32, and packs the payload into
   128-bit words.
2. The words are written into the port FIFO as they arrive. A failed message is rolled back and counted. A committed
   message crosses to core_clk as a step of a Gray-coded message count.
3. The partition's core side sends one word per core cycle to the top on the word interface.
4. The top assembles each port's message in one of two assembly buffers, and the ingest arbiter grants one whole
   message per core cycle into the update pipeline.
5. The update pipeline looks the handler up, checks the ring's space, reserves the message's words at the ring's tail,
   updates the batch counts and writes all its words in one cycle into the payload banks.
6. A batch closes on count or bytes in the commit that reaches the limit, or on age through the seal arbiter. The
   closed batch waits in its ring's doorbell slot until the doorbell arbiter sends it.
7. The cores read the batch over AXI4 and return the new head on the consume port.

1.2 Units
~~~~~~~~~

The partition's units are listed below.

================  ==================  ==============================================================================
Unit              Clock               Function
================  ==================  ==============================================================================
stream input      port_clk            input registers, beat framing, credit count and credit return
header and CRC    port_clk            header fields, CRC-32 over a full beat and over a half beat, compare at tlast
packer            port_clk            payload into 128-bit words, descriptor with the first word
port FIFO         port_clk, core_clk  32 words, commit and roll-back, Gray-coded counts across the clocks
word interface    core_clk            FIFO read, output register with one skid entry
ring node         ring_clk            ring stage, partition registers, bridges to port_clk and core_clk
================  ==================  ==============================================================================

The top's units are listed below. All run on core_clk except the ring node.

================  ==============================================================================================
Unit              Function
================  ==============================================================================================
word receive      input register, two assembly buffers per port, flush on port reset (four copies)
ingest arbiter    one op per cycle into I0, slot priority, round robin over ports
handler map       256 x 32 macro, one entry per handler ID
update pipeline   stages I0 to I4, two ring state macros, one-deep bypass, initialization walk
payload store     4-to-8 crossbar, eight 256 x 128 banks, bank arbitration
seal timers       time base, per-ring deadline, open, reached and due flags
seal arbiter      round robin over rings that request a seal, one grant per cycle
doorbell          per-ring doorbell slot, round robin doorbell arbiter, output register with one skid entry
AXI4 read         AR and R channels, bank pair reads, R register with a two-entry skid
consume           head returns, per-ring head and closed-end registers
ring node         top registers and per-ring limits, bridge to core_clk
================  ==============================================================================================

1.3 Sizing parameter
~~~~~~~~~~~~~~~~~~~~

The ring count NUM_RINGS is a parameter of the top, legal from 16 to 64 and built at 64. Each ring owns RING_WORDS
words of payload, the largest power of two not above 2048 / NUM_RINGS (32 words, 512 bytes, at 64 rings). Ring sizes
are therefore multiples of 8 words, a message never puts two words into one bank, and ring pointers wrap as bit fields.

The ring count was chosen after the first synthesis so that four partitions and the top come nearest to the planned
114,000 placed cells. At 32 rings they gave 92,480 (the run record 'first synthesis and place'). Only the per-ring
registers (limits, head, closed end, deadline, flags and doorbell slot) grow with the count, by about 129 flops a ring
at the top (15,230 registers at 64 rings against 11,104 at 32, before ECO 2's reached flags), so 64 rings comes
nearest.

2 Clocks, resets and modes
==========================

2.1 Clocks
~~~~~~~~~~

The four kinds of clock are asynchronous to each other. No clock is divided or generated, and the time base of the seal
timers is an enable, never a clock. The clocks are listed below, with times in ps.

============  ===========  ======  ========================  ============================  ===========================
Clock         Levels       Period  Uncertainty, hold/setup   Insertion, most               Skew, most
============  ===========  ======  ========================  ============================  ===========================
core_clk      both         1111    10 / 30                   595, port to any flop or      80 in a partition, 100
                                                             macro through the partition   across levels
port_clk0..3  both         5120    10 / 120                  350                           80 in a partition
ring_clk      both         10000   10 / 120                  not limited                   80 in a partition
scan_clk      both         10000   10 / 120                  not limited                   not limited
============  ===========  ======  ========================  ============================  ===========================

2.2 Resets
~~~~~~~~~~

Each domain has an active-low reset port (core_rst_n, port_rst_n0 to port_rst_n3, ring_rst_n). It is asserted
asynchronously and released through a two-flop reset synchronizer of its own domain. Every other flop takes the
synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. In test_mode the raw reset
passes through the synchronizer so that scan controls it. The bypass is one kit AND-OR cell (AO22x1) inside the
synchronizer's wrapper, so that synthesis cannot add a consensus term. Such a term kept a timing arc from the raw
reset to the synchronized one while test_mode is 0, and the crossing check then saw every register on that reset as
an unsynchronized crossing. Section 16 gives what each reset does and its minimum length.

2.3 Modes
~~~~~~~~~

The two timing modes below are closed on one layout.

======  =========  =======  ================================================
Mode    test_mode  scan_en  Clocks timed
======  =========  =======  ================================================
func    0          0        core_clk, port_clk0..3, ring_clk
shift   1          1        scan_clk alone, on every flop
======  =========  =======  ================================================

The clocks that a mode does not time are held low in it (section 17.2). Capture runs with test_mode 1 and scan_en 0 on
scan_clk and is not a timed mode (section 17.4).

3 Message format
================

3.1 Beats
~~~~~~~~~

A message is 1 to 3 beats of 256 bits on the port stream. Beat 0 carries the header in tdata[127:0] and payload word 0
in tdata[255:128]. Each later beat carries two payload words, the lower-numbered in tdata[127:0]. The beats of each
word count are listed below.

==========  =====  ====================  ================================  ================================
Word count  Beats  Beat 0                Beat 1                            Beat 2
==========  =====  ====================  ================================  ================================
1           1      header, word 0, keep  -                                 -
                   all ones, tlast
2           2      header, word 0, keep  word 1, keep 0x0000FFFF, tlast    -
                   all ones
3           2      header, word 0, keep  words 1 and 2, keep all ones,     -
                   all ones              tlast
4           3      header, word 0, keep  words 1 and 2, keep all ones      word 3, keep 0x0000FFFF, tlast
                   all ones
==========  =====  ====================  ================================  ================================

3.2 Header
~~~~~~~~~~

The header occupies tdata[127:0] of beat 0, with byte 0 in tdata[7:0] and multi-byte fields little-endian. Its fields
are listed below.

=========  ===============  ===================================================================================
Bits       Field            Rule
=========  ===============  ===================================================================================
[7:0]      handler ID       any value, looked up in the handler map
[11:8]     version          must be 1
[14:12]    word count       1 to 4
[15]       reserved         must be 0
[22:16]    byte count       16 x (word count - 1) + 1 to 16 x word count
[31:23]    reserved         must be 0
[63:32]    sequence number  port-local, informational, not checked
[95:64]    reserved         must be 0
[127:96]   CRC-32           IEEE 802.3 CRC-32 (reflected, initial value and final XOR 0xFFFFFFFF) over the 16
                            header bytes with this field zero, then all 16 x word count payload bytes, byte 0 first
=========  ===============  ===================================================================================

Note that the CRC covers every payload byte of the last word, including bytes beyond the byte count.

3.3 Errors
~~~~~~~~~~

A message that fails a check is dropped and counted, and the partition drops beats until the next tlast. Each failed
message counts once, by its first fault. Faults are taken beat by beat, and within one beat in the order of the table
below, so a message whose first faulty beat has no credit and a bad header counts in CREDIT_ERR. Beats dropped after the
first fault are not checked and count nowhere.

===========  ==============================================================================================
Counter      Cause
===========  ==============================================================================================
CREDIT_ERR   a beat arrives while the MAC holds no credit. The beat is dropped and its message rolled back.
HDR_ERR      version, word count 0 or above 4, byte count out of range, a reserved bit set, tlast on another
             beat than the last, or a tkeep value other than those of section 3.1
CRC_ERR      CRC-32 mismatch at the last beat
===========  ==============================================================================================

A beat dropped after an error returns its credit as a stored beat would. A message cut off by the flush at the start of
a core reset (section 16.1) is dropped without being counted. The handler checks are made later, at the top
(section 8.4).

4 Credits
=========

4.1 Credit return
~~~~~~~~~~~~~~~~~

One credit allows one beat. The partition pulses axis_credit for one port_clk cycle per credit, at most one per cycle.
When it grants a credit it reserves two words of FIFO space, and a beat that turns out to carry one word frees the
unused word at once. Credits are returned as FIFO space is freed, so the partition keeps at most 16 credits out.

4.2 Credit loop and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To run at line rate the MAC must never wait for a credit, so the credit count must cover the loop from a credit's
pulse to the pulse that returns the same FIFO space. The MAC is assumed to send a beat within 4 port_clk cycles of
sampling its credit. The loop is counted below in port_clk cycles for the worst case, the first beat of a 3-beat
message.

=====================================================================  ======
Step                                                                   Cycles
=====================================================================  ======
credit register to the MAC's sample                                    1
MAC turnaround, assumed                                                4
input register                                                         1
header check, CRC and packer to the FIFO write                         2
wait for the message's two later beats                                 2
commit after the CRC compare                                           1
message count to core_clk and read of 4 words (about 7 core cycles)    2
read pointer back to port_clk through two flops                        2
free space to the credit register                                      1
total                                                                  16
=====================================================================  ======

The partition therefore grants 16 credits, and its own share of the loop, from the input register to the credit
register, must not exceed 11 cycles. A MAC that needs k cycles more than the assumed turnaround reaches 16 / (16 + k)
of the line rate. Each credit reserves two words, so the port FIFO holds 2 x 16 = 32 words. The same depth holds the
16 beats that the MAC may send during a core-only reset (section 16.2).

4.3 MAC rules
~~~~~~~~~~~~~

The MAC connected to a port must follow the rules below, which the testbench's MAC models.

1. port_rst_n also resets the MAC's credit count to zero, and the MAC keeps tvalid low while it is asserted.
2. The MAC takes credit pulses from the 16th port_clk cycle after port_rst_n is released. The partition waits 16 cycles
   after its synchronized reset is released and then returns 16 credits, one per cycle.
3. The MAC sends a beat only while it holds a credit, and within the assumed turnaround of section 4.2 to reach the
   line rate.

5 Port FIFO
===========

The port FIFO holds 32 entries of a 128-bit word, a last-word flag and the message descriptor, in flops. The port side
writes words as they arrive, at a write pointer that is private to port_clk. At the last beat of a good message the
message is committed, which moves the committed write pointer by its word count. A failed message is rolled back by
restoring the write pointer to the committed one.

A commit moves the write pointer by up to 4 entries at once, so that pointer cannot cross as a Gray code. What crosses
to core_clk instead is a 6-bit Gray-coded count of published messages. The port side publishes at most one committed
message per port_clk cycle, so the count steps by one. The core side starts a message when the count is ahead of the
messages it has started, and ends it at the entry whose last-word flag is set. Its word read pointer, which steps by one
per core cycle, crosses back to port_clk in Gray code and frees space for credits.
Both crossings use two-flop synchronizers, and every synchronized Gray value differs from the previous one in at most
one bit. An assertion in the FIFO checks this.

A reset of either side flushes the FIFO (section 16). The port side sees core_rst_n through a two-flop synchronizer
used as a data input. While it sees the core in reset it still commits messages but publishes none of them, and once it
sees the reset end it publishes them one per port_clk cycle.

6 Word interface
================

6.1 Transfer
~~~~~~~~~~~~

The partition's core side reads one word per core cycle into its output register and offers it on word_valid. The top
drives word_ready from a flop, so the partition keeps one skid entry behind its output register, which lets one word per
cycle flow with a registered ready. The descriptor travels with the first word of each message, with the fields below.

=======  ============  ======================
Bits     Field         Meaning
=======  ============  ======================
[7:0]    handler ID    from the header
[10:8]   word count    1 to 4
[17:11]  byte count    1 to 64
=======  ============  ======================

6.2 Receive at the top
~~~~~~~~~~~~~~~~~~~~~~

The top registers every word interface input before use. A word_first while the top holds a partly assembled message
from that port discards the partial message.

The top sees the port's reset through its own synchronizer, and the reset's first edge is the first core_clk edge at
which that synchronized reset is low. The top keeps a last word that is in its input register at that edge, and a last
word that crosses at that edge (section 7.1). Such a word completes its message, waiting in the input register while
its assembly buffer is still occupied. The partly assembled message and a word that is not a last word are discarded.
Complete messages in the assembly buffers are kept, and every kept message goes on to its verdict at I3 like any other
(section 8.4). A port reset therefore discards exactly the messages that were not wholly taken into the top, those
whose last word never crossed with word_valid and word_ready high.

6.3 Timing budget at the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ends of every word interface net are flops, and the registers on the two levels are balanced within 30 ps. The
period of 1,111 ps is split as follows, counted from the mean clock arrival at each level's registers.

=================================================  ======  =================================================
Item                                               ps      Applies to
=================================================  ======  =================================================
period                                             1111
setup uncertainty                                  30      both levels
skew between the levels' registers                 30      both levels
partition share, register to pin                   450     word_valid, word_data, word_first, word_last,
                                                           word_desc
top share, pin to register setup                   601     same
partition output delay, maximum                    631     1111 - 30 - 450
partition output delay, minimum                    -30     hold, top register up to 30 ps late
top share, register to partition pin               570     word_ready
partition share, pin to register setup             481     word_ready
partition input delay, maximum                     600     570 + 30
partition input delay, minimum                     0       hold, top clock-to-output covers the skew
=================================================  ======  =================================================

The top is timed through the partition's timing view, and the flat timing across both levels checks the sum.

7 Assembly buffers and ingest arbiter
=====================================

7.1 Assembly buffers
~~~~~~~~~~~~~~~~~~~~

Each port has two assembly buffers of 4 words and a descriptor. Words fill the free buffer, and a buffer that holds a
whole message requests the ingest arbiter. A buffer is freed only by a commit or drop verdict at I3. A refused message
keeps its buffer and is offered again, so messages from one port to one ring keep their order. A port gets no new grant
before its previous message's I3 verdict, so a port is granted at most every fourth cycle. With two buffers, four ports
that each deliver one word per cycle keep the ingest full.

word_ready comes from a flop, which each edge loads for the cycle that follows. It is low during core reset and the
initialization walk, and while the input register holds a first word whose assembly buffer is still occupied. The
port's reset, as the top's synchronizer gives it, loads word_ready low at the reset's first edge and keeps it low
until the first edge after the synchronized reset is released. word_ready can therefore still be high in the cycle
that ends at the reset's first edge, and a word that the partition offers in that cycle crosses at that edge. Section
6.2 gives which of these words the top keeps.

7.2 Slot priority
~~~~~~~~~~~~~~~~~

The update pipeline has one op slot per cycle, and the ingest arbiter fills it in the priority order below. Each row
gives the bound on the wait of a request of that kind, counted in core cycles from the cycle its request reaches the
arbiter.

========================  ========  ===========================================================================
Op                        Priority  Wait, most
========================  ========  ===========================================================================
handler map access        1         none, granted in the cycle its request is seen, except during the
                                    initialization walk, which it waits out
age seal                  2         NUM_RINGS cycles (64), one cycle per other ring's seal ahead of it in
                                    the round robin, plus 1 cycle per handler map access. Accesses come at most
                                    once per register frame (63 core cycles).
message                   3         NUM_RINGS + 8 cycles (72), three other ports' messages, one seal per ring,
                                    up to three seals caused by those messages (by a commit, or in ECO 1 by a
                                    refusal), and one handler map access
========================  ========  ===========================================================================

Seals cannot starve messages, because a ring can be sealed only while its doorbell slot is empty and a seal that closes
a batch fills the slot. A refusal is not a wait: the refused message is offered again and its order is kept. Without
this priority, retried refused messages to a full ring could take every slot and lock out the age seal that would free
the ring.

8 Update pipeline
=================

8.1 Handler map entry
~~~~~~~~~~~~~~~~~~~~~

The handler map holds one 32-bit entry per handler ID, at the address equal to the ID. The fields are listed below.

=======  ==============  ================================================================================
Bits     Field           Meaning
=======  ==============  ================================================================================
[5:0]    ring            ring number. An entry naming a ring at or above NUM_RINGS counts as invalid.
[7:6]    reserved        0
[11:8]   allowed ports   bit p allows port p
[18:12]  length limit    largest byte count accepted, 1 to 64
[30:19]  reserved        0
[31]     valid           1 for a mapped handler
=======  ==============  ================================================================================

8.2 Ring state row
~~~~~~~~~~~~~~~~~~

Ring state is held in two fakeregfile_32x46 macros, ring r in macro r[0] at row r[5:1], so up to 64 rings fit. Pointers
are 11-bit word counts that run free modulo 2048. The row's fields are listed below.

=======  ===============  ===========================================================
Bits     Field            Meaning
=======  ===============  ===========================================================
[10:0]   tail             pointer one past the last reserved word
[21:11]  batch start      pointer to the first word of the open batch
[29:22]  batch messages   messages in the open batch
[41:30]  batch bytes      sum of their byte counts
[45:42]  batch sequence   sequence number of the open batch, 0 after initialization
=======  ===============  ===========================================================

The physical word address of ring pointer p of ring r is r x RING_WORDS + (p mod RING_WORDS).

8.3 Stages
~~~~~~~~~~

The stages and the work of each are listed below.

=====  ==================================================================================================
Stage  Work
=====  ==================================================================================================
I0     grant, the message leaves its assembly buffer, or a seal or handler map access takes the slot
I1     handler map read at the handler ID (or the handler map access reads or writes its entry)
I2     entry checked (valid, ring below NUM_RINGS, port allowed, byte count within the limit), ring known,
       ring's head and limits read, ring state read of both macros issued at the end of I2. Seal ops carry
       their ring and skip the check.
I3     ring state from the ring's macro or the bypass, space check, due flag, new tail and batch counts,
       limit compare, ring state, doorbell-slot flag and due flag written at the end of I3, verdict to the
       assembly buffer. The committed words are copied into the I4 write register.
I4     payload written through the crossbar, closed batch's descriptor written into its doorbell slot,
       closed end to the consume unit, seal timers updated
=====  ==================================================================================================

Both ring state macros are read at the end of I2 for every ring op, and I3 takes the row from the macro that its
ring's parity selects. Every ring op writes its row back at the end of I3, even when the row is unchanged. Ring ops are
seals and messages that passed the handler checks, committed or refused. The next op reads at the same edge as that
write, so I3 takes the state from a one-deep bypass register whenever the previous op was a ring op on the same ring.
The doorbell-slot flag and the due flag of each ring are flops set at the end of I3, so the next op to that ring sees
them in its own I3.

8.4 Verdicts
~~~~~~~~~~~~

A message gets one verdict at I3, the first of the list below that applies.

1. Dropped and counted in DROP_HANDLER if the entry is not valid, its ring is not below NUM_RINGS, or the entry does
   not allow the message's port.
2. Dropped and counted in DROP_LENGTH if the byte count is above the entry's length limit.
3. Refused if the ring's due flag is set, or if the message does not fit. It fits when its word count is at most
   RING_WORDS - ((tail - head) mod 2048). The head is read in I2, so it can be one cycle old. That can only refuse a
   message that would just have fitted, and the message is then offered again.
4. Committed otherwise. The tail advances by the word count, and the batch messages and bytes grow by one and by the
   byte count.

A commit then compares the batch against the ring's limits. The count limit is reached when it is non-zero and the
batch messages are at least the limit, and the byte limit likewise. If either is reached and the doorbell slot is
empty, the batch closes at I3 with reason count (1) or, if only the byte limit is reached, bytes (2). If the slot is
full the batch is marked due with that reason instead.

A seal op at I3 does nothing if the batch has no messages. Otherwise, if the slot is full, it marks the batch due with
reason age (3) unless it is already due. Otherwise it closes the batch with the due reason if one is set, or age.

ECO 1 adds one case to the rules above. A message that is refused because it does not fit (item 3), to a ring whose due
flag is clear and whose open batch holds at least one message, closes that batch at its I3 with reason ring full (0) if
the doorbell slot is empty, and otherwise marks the batch due with reason ring full. The message itself stays refused
and is offered again. A message refused by the due flag, and a refusal to a ring whose open batch is empty, change
nothing. Release 1.2 has no such case: there a refusal never changes the ring's state, and a batch closes only on a
limit or a seal. The test for messages in the open batch reads the batch messages field of the ring state row, from
the macro or the bypass, so a refusal in the cycle after a closing commit to the same ring finds the batch empty and
changes nothing. Because the head is read in I2, a refusal on a head one cycle old can close the open batch while the
ring has just gained room, and the batch is then announced early with reason ring full. A close by refusal writes no
payload at I4. Its descriptor, the closed end to the consume unit and the timers' update are written as for any
other close.

A close sets the slot flag, clears the due flag, and leaves the ring with batch start equal to the new tail, zero
messages and bytes, and the sequence number plus one modulo 16. The doorbell takes the closed batch's start, word
count (tail minus start), messages, bytes, sequence and reason.

8.5 Handler map access
~~~~~~~~~~~~~~~~~~~~~~

A handler map access from the register ring takes the op slot with the highest priority, in the cycle in which its
request is seen. It reads or writes the macro at the end of its I1 stage, and no other op uses the macro at that edge.
The acknowledge, with the read data, reaches the register block 3 cycles after the grant.

The macro is enabled only at the edges at which it is read or written. These are the end of I1 of every granted
message, which reads the message's entry whether the message then commits, is dropped or is refused, the end of I1 of
every handler map access, and the 256 writes of the initialization walk (section 8.6). A refused message is read again
at each later grant. Age seals do not use the macro. The enable is low at every other edge, core reset included,
because the macro's power is set by its enabled cycles.

No port shows the enable, so the testbench checks it at the macro's own pins, on RTL and on every netlist that it runs.
The macro's simulation model logs each enabled edge with its clock edge, address, write bit and data, and the
testbench judges every one. No edge is enabled while core_rst_n is low. After each release the walk writes zero at
256 consecutive edges, each handler ID once, from edge 4 (the end of I1 of the walk op at edge 3) to edge 259, and
from edge 2 in test mode, where the reset passes raw. Every HMAP_DATA write answered without the error bit writes the
macro exactly once, at HMAP_INDEX and with the written data, one answered with the error bit writes nothing, and no
other write is made. Every HMAP_DATA read answered without the error bit reads the macro at HMAP_INDEX. Every other
enabled edge must be a read at the handler ID of a message that has passed the partition's checks, and each
such message that no reset has cut must have been read within 24 core cycles of the point at which every port holds
its 16 credits again. The testbench does not see refusals, so it takes further reads of a handler only while a
message for it has not yet appeared in a doorbell, and it does not count them.

8.6 Initialization walk
~~~~~~~~~~~~~~~~~~~~~~~

No reset clears a macro. After core_rst_n is released, the walk uses the op slot to write zero into all 32 rows of both
ring state macros and all 256 handler map entries, which takes 256 core cycles. STATUS bit 0 is set within 300 core
cycles of the release of core_rst_n. Until then word_ready, cons_ready and axi_arready are low, and register accesses
to HMAP_DATA wait. Every macro enable and address comes from a flop that is reset, so no unknown address reaches a
macro.

9 Payload store
===============

The payload space holds 2,048 words of 16 bytes (32 KiB). Word w lies in bank w mod 8 at row w div 8. A commit writes
its 1 to 4 words in one cycle at I4. Word i of a message whose first word is at ring pointer p of ring r goes to the
physical address r x RING_WORDS + ((p + i) mod RING_WORDS), so the words fall into distinct banks even where the ring
wraps. The 4-to-8 crossbar gives bank b the word whose address is b modulo 8. Every word is stored as received,
including the bytes of the last word beyond the byte count.

An AXI beat reads bank pair (2k, 2k+1) at one row. The commit write always wins a bank. An AXI read whose pair
includes a bank written in that cycle waits one cycle and tries again. The banks are single-port, so a read and a write
never meet on one location in one cycle. A batch's words are written at its I4, before its doorbell can leave, so a
core that reads after the doorbell always reads the committed data. A macro's read output keeps the last word read
through write and idle cycles, and the project's own macro models behave the same way.

Note that a commit stream that writes one bank pair in every cycle can hold an AXI read back for as long as it lasts.
At the line rate of 200 Gb/s fewer than half the cycles carry a commit, so the read always proceeds.

10 Seal timers
==============

A 16-bit time base advances one tick every CONTROL[15:0] core cycles (900 after reset, 1 us). A down-counter counts
the period to the next tick and is reloaded at each tick, so a newly written period takes effect from the next tick.
The first tick comes at the first core_clk edge after the core reset ends. A period of zero holds both the counter and
the time base. Each ring has a deadline, an open flag, a reached flag, a due flag with its reason, and a registered
seal request.

When a commit adds the first message of a batch without closing it, its I4 sets the ring's deadline to the time base
plus the ring's age limit and sets the open flag. The due flag and its reason are set at the end of the I3 that finds
the slot full, and a due batch keeps its first reason. In ECO 1 a refusal for room that finds the slot full is such an
I3 too, and sets the due flag with reason ring full (0). The seal request that a due flag raises once the slot is
empty then closes the batch with that reason. A seal that closes the batch clears the due flag at the end of its I3,
and every close clears the open flag at its I4.

A ring's deadline is reached when the ring is open and the time base minus the deadline is non-negative as a signed
16-bit value. The reached flag is set at the end of the first cycle in which the deadline is reached, and cleared by
the I4 that closes the batch or opens the next one, so the deadline stays reached until the batch closes, whatever
the doorbell slot and the age limit do meanwhile. The batch is expired while its reached flag is set and the ring's
present age limit is non-zero. A ring requests an age seal when its batch is expired and its doorbell slot is empty.
It also requests a seal when its due flag is set and its slot is empty. A ring whose seal op is in I0 to I4 does not
request again. The requests are registered, so the compare over all rings stays off the arbiter's path.

An age seal therefore closes a batch between (A - 1) x P and A x P + 8 core cycles after the commit that opened it,
where A is the age limit and P the tick period, when no other op contends. A batch whose deadline is reached while its
doorbell slot is full, or while the age limit is 0, keeps it reached. Its seal request is registered at the end of the
first cycle in which the slot is empty and the age limit non-zero, however long that took, and then waits as section
7.2 gives.

The age limit must be 0 (no age seal) or 1 to 32,767, because the deadline compare is signed and 16 bits wide. A value
from 32,770 to 65,535 puts the deadline behind the time base as soon as it is set, so the batch is expired at once and
is sealed as soon as its seal op passes I3. The values 32,768 and 32,769 are not supported either.

The deadline is set from the age limit in force when the batch opens, while the enable is the present age limit.
Writing 0 therefore stops the age seal of the open batch, and a later non-zero value lets the batch expire at its
deadline, or at once if the deadline has been reached meanwhile. A batch that opened with age 0 has its deadline at
its opening, so writing a non-zero value to its ring makes that batch expire at once, however long ago it opened.

11 Seal arbiter
===============

The seal arbiter grants one ring per cycle, round robin over the rings that request a seal, leaving out rings whose
slot has filled since the request was registered and rings with a seal op in flight. The grant enters the ingest
arbiter as an age seal op with priority 2 and the ring's number. The round-robin pointer moves only when the ingest
arbiter takes the seal.

12 Doorbells
============

12.1 Doorbell arbiter
~~~~~~~~~~~~~~~~~~~~~

Each ring has one doorbell slot, whose flag is set at the end of the I3 that closes a batch and whose descriptor is
written at the following I4. The doorbell arbiter picks one full slot per cycle, round robin over rings, whenever the
skid entry is empty. The slot flag is cleared then. A slot takes part in the arbitration from the cycle after its I4,
when its descriptor is in place.

The picked descriptor goes into the db_data output register when that register is empty or is being taken, and into
the skid entry otherwise. A full skid entry moves into the output register at the next transfer, ahead of any new
pick, and stops the arbiter until then. So db_ready only steers the output register and the skid entry, and its path
from the port is one gate deep; the earlier design let it reach the arbiter and the 32 slot flags, which set the
top's worst setup path. While db_ready stays high, the skid entry stays empty and the latency is as before. One
doorbell leaves per cycle while db_ready is high. Under back-pressure one more descriptor leaves its slot, so a ring's
slot can refill one batch earlier, and the doorbells of one ring still leave in order.

12.2 Doorbell format
~~~~~~~~~~~~~~~~~~~~

The 64-bit doorbell has the fields below.

=======  ===============  ==================================================================================
Bits     Field            Meaning
=======  ===============  ==================================================================================
[7:0]    ring             ring number
[18:8]   batch start      ring pointer of the batch's first word
[26:19]  word count       words in the batch, 1 to RING_WORDS
[34:27]  message count    messages in the batch
[46:35]  byte count       sum of the messages' byte counts
[50:47]  sequence         batch sequence number of the ring, modulo 16
[52:51]  close reason     0 ring full (ECO 1 only, section 8.4), 1 count limit, 2 byte limit, 3 age
[63:53]  reserved         0
=======  ===============  ==================================================================================

The AXI byte address of the batch start is 16 x (ring x RING_WORDS + (start mod RING_WORDS)). A batch that runs past
the ring's end continues at the ring's first word, so the core reads it in two bursts.

13 AXI4 read
============

The read slave registers the AR fields in every cycle in which axi_arready is high, so the accepted burst's fields are
frozen at the accept. It then issues one beat address per cycle. Each address reads bank pair (2k, 2k+1) at one row,
subject to the bank arbitration of section 9. The macros' outputs go in the next cycle into the R output register or,
when that register is held, into a two-entry skid. A beat is issued only when the register and the skid can take every
beat in flight, because the issue decision uses registered state only. axi_rready may therefore stall at any time
without a beat being lost or repeated, and every R output comes from a flop. With axi_rready high and no bank conflict,
the slave returns one beat per cycle. An unsupported burst reads no bank and returns beats of zero data with SLVERR.
The slave takes the next burst in the cycle after the previous burst's last beat has been issued, while that beat may
still wait on the R channel. The rules seen at the port are given in section 3.4 of the ARRAS-AMQ interface document.

14 Consume
==========

14.1 Consume format
~~~~~~~~~~~~~~~~~~~

A head return on cons_data has the fields below.

=======  ==========  ===========================================
Bits     Field       Meaning
=======  ==========  ===========================================
[7:0]    ring        ring number
[18:8]   new head    ring pointer one past the last word consumed
[31:19]  reserved    ignored
=======  ==========  ===========================================

14.2 Head check
~~~~~~~~~~~~~~~

Each ring has a head register and a closed-end register, both zero after core reset. The closed end is the tail after
the ring's last close, updated at that close's I4 whether or not its doorbell has left. cons_data is registered at the
transfer and checked in the next cycle, and the head register changes at the edge that ends that cycle. A head return
is applied when its ring is below NUM_RINGS and (new head - head) mod 2048 is at most (closed end - head) mod 2048.
Otherwise it is ignored and counted in CONS_ERR. A head may end inside a batch, and one return may cover several
batches.

15 Register ring
================

The register ring is an 8-bit daisy chain on ring_clk that passes through one node per level: ring_in, the top (node
0), u_port0 to u_port3 (nodes 1 to 4) and ring_out. Each node delays a byte by one ring_clk cycle. Frames are 7 bytes
and the node field is a hop count, because the four partitions are one module with no parameter.

A node that consumes a request passes it to the register's domain through a four-phase handshake bridge. The bridge
holds the request, address and data stable until the target domain acknowledges with the read data and an error flag. In
the target domain the request is held until the register block answers with a one-cycle acknowledge. The bridge answers
the node only after the full four-phase return, when both the request and the acknowledge are low again, so every access
finds the handshake idle. A bridge whose target domain is in reset answers with the error flag. Frames, responses and
the register map are given in sections 3.6 and 4 of the ARRAS-AMQ interface document.

16 Resets
=========

16.1 Reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other domains running, and no port accepts a transfer while the logic behind it is in
reset. Every crossing (port FIFO, credit return, register bridge) is flushed by a reset of either side, and a flush
returns every credit that it frees. Each reset alone does what the table below says.

================  ==================================================================================================
Reset             Effect
================  ==================================================================================================
port_rst_nN       The port side of partition N is flushed: FIFO empty, partial message dropped, no credits, counters
                  MSG_COUNT, CRC_ERR, HDR_ERR and CREDIT_ERR cleared. The core side of that FIFO is flushed. The top
                  keeps every message whose last word has crossed the word interface, a last word taken at the
                  reset's first edge included, and commits it as usual. It discards the port's partly assembled
                  message and a word that is not a last word (section 6.2), so a port reset loses exactly the
                  messages that were not wholly taken into the top. Credits restart as section 4.3 says.
core_rst_n        The top and every partition's core side are reset, and WORDS_OUT is cleared. Each port side sees
                  the reset through its synchronizer, flushes its FIFO once at the start, drops the rest of a
                  message that was being received without counting it, and withholds credits until it sees the
                  reset end. Messages sent on credits the MAC already holds are stored, published after the reset
                  (section 5) and delivered after the initialization walk. The walk runs after release.
ring_rst_n        Every node drops the frame it holds. An access already handed into a register domain completes
                  there, and its response is lost.
================  ==================================================================================================

16.2 Credits across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush at the start of a core reset frees the space of every stored beat, and the partition returns those credits
after the reset ends, so the bound of rule 3 in section 3.1 of the ARRAS-AMQ interface document still holds. The MAC
can send at most 16 beats on the credits it holds, which fit the 32 words of the flushed FIFO.

16.3 Minimum reset length
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset must last until every domain that has to see it has taken it through a synchronizer, and until a register
handshake that it breaks has returned to idle. A synchronizer takes up to three periods of its clock. The requirement
of each reset is derived below.

===========  =================================  ============================================  ======
Reset        Seen by                            Handshake to return to idle                   ns
===========  =================================  ============================================  ======
core_rst_n   core, port (x4), ring: 3 x 10,000  request fall in core, acknowledge fall in     63.3
             ps = 30 ns                         ring: 3 x 1.111 + 3 x 10 = 33.3 ns
port_rst_nN  port, core, ring: 30 ns            request fall in port, acknowledge fall in     75.4
                                                ring: 3 x 5.12 + 3 x 10 = 45.4 ns
ring_rst_n   ring, core, port: 30 ns            request fall seen in port: 3 x 5.12 =         45.4
                                                15.4 ns
===========  =================================  ============================================  ======

The longest is 75.4 ns. Every reset must therefore be asserted for at least 100 ns (90 core_clk, 19.5 port_clk or 10
ring_clk periods), which leaves margin for the phases of three asynchronous clocks. The testbench applies each reset
at this length.

17 Scan and clock structure
===========================

17.1 Scan chains
~~~~~~~~~~~~~~~~

Each level has 8 scan chains (scan_in[7:0], scan_out[7:0]), stitched by location after a first global placement.
Within a partition a chain runs through one clock tree after another, port_clk first, then core_clk, then ring_clk,
so it changes tree at most twice. The top's own flops lie on its core_clk and ring_clk trees. At the top, chain i
threads the segments listed below in order, so every chain crosses every domain.

=====  ===============================================================================
Step   Segment
=====  ===============================================================================
1      top scan_in[i] to the top's own segment i
2      u_port0 scan_in[i] to scan_out[i]
3      u_port1 scan_in[i] to scan_out[i]
4      u_port2 scan_in[i] to scan_out[i]
5      u_port3 scan_in[i] to scan_out[i], then top scan_out[i]
=====  ===============================================================================

Within each clock tree of a partition the flops are ordered clock gate by clock gate. The flops behind one gate form a
serpentine of their own, and the groups follow each other from west to east. When each tree was a single serpentine,
neighbouring flops on a chain sat behind different port FIFO entry gates, and an early launch from one gated subtree
raced a late capture in the next. That took 4,970 hold buffers, against 726 with the chains grouped by gate (the run
record 'amq_port to GDS and sign-off'). The top orders its own flops the same way, since its first pass, with the flops
of each tree ordered by place alone, took about 15,000 hold buffers on such pairs.

A lockup latch (DLLx1, transparent while its clock is low) follows each change of clock tree along a chain. It takes
the clock of the flop before it, so each segment's last element, including the partitions' scan_out, is a lockup
latch. No chain ends on a synchronizer's first stage. The reset synchronizers' flops have an asynchronous reset, so
they have no scan twin and stay off the chains.

Because the last latch opens on the falling edge of scan_clk, scan_out changes half a period after the flops shift.
Its output budget in shift mode is therefore 2,500 ps, while scan_in and every other input take 5,000 ps.

While scan_en is 1, every scan flop takes its SI input, so the value at its D input is never captured. The kit's scan
flops time D whatever the value of SE, so the shift-mode constraints exclude the paths that end at D. Without that, a
path between two functional clock trees would be timed as a shift path on one clock, while the trees' insertions
differ by up to 250 ps in shift mode. The scan shift simulation (make scan-sim) shifts patterns through every chain of
each final netlist with the functional logic running, and fails if any flop takes its D input. The tester holds
every reset inactive during shift, which the shift-mode constraints state by case analysis.

The shift-mode budgets count from the mean arrival of scan_clk over the registers of both levels. Most flops sit in
the partitions behind their short port_clk trees, so that mean lies up to 110 ps (SS) before the mean over the top's
own registers. Where the partitions are read as their timing views, only the top's registers are seen, so scan_in's
hold counts 110 ps earlier there. Flat timing over both levels' netlists counts from the true mean with a bound of 0.

The top has 15,216 scan flops (15,230 registers less 14 reset synchronizer flops) and each partition 5,703 (5,715 less
12). A chain at the top therefore holds 1,902 + 4 x 713 = 4,754 flops, and one shift takes about 48 us at 100 MHz.

17.2 Clock muxes
~~~~~~~~~~~~~~~~

The top has one clock mux for each functional clock (core_clk, port_clk0 to port_clk3, ring_clk), behind a wrapper
at the clock's entry, that selects scan_clk while test_mode is 1. The muxed clock feeds the top's tree and the
partitions' clock pins alike, so shift mode keeps the balance that the functional trees have across levels. The
partition therefore has no scan_clk port and no clock mux, and its shift-mode constraints create scan_clk on its
core_clk, port_clk and ring_clk ports.

The muxes are mapped from plain logic that keeps a consensus term, so the clock that a mux does not select must be
still. In func mode scan_clk is held low, and in shift mode core_clk, port_clk0 to port_clk3 and ring_clk are held low.
The constraints of both modes set these values by case analysis, and the chip must keep to them.

17.3 Clock gates
~~~~~~~~~~~~~~~~

Clock gates are ICG cells behind a wrapper. Their SE pin is driven by scan_en, so every gate is open during shift.
The gated groups are listed below.

=========  ==========================================  =============  =================
Level      Gated group                                 Gates          At 64 rings
=========  ==========================================  =============  =================
top        assembly buffer words (4 ports x 2 x 4)     32             32
top        word receive input registers                4              4
top        commit data register (I4)                   1              1
top        doorbell slot descriptors                   NUM_RINGS      64
top        seal deadlines                              NUM_RINGS      64
top        total                                       37 + 2 x       165
                                                       NUM_RINGS
partition  port FIFO entries                           32             32
partition  word interface output register and skid     2              2
=========  ==========================================  =============  =================

17.4 Capture
~~~~~~~~~~~~

Capture runs on scan_clk through trees whose insertion ranges from about 350 ps (port clocks) to 595 ps (core_clk).
A capture path between two domains that are asynchronous in func mode can therefore see about 245 ps of skew, and no
timed mode checks it. The flops that take data from another functional clock are listed from each level's latest
layout by make capture-mask, in build/<level>/scan/capture_mask.txt, and the patterns must mask them. The lists hold
347 flops of the partition and 84 of the top, the latter counted at 32 rings.

17.5 Clock trees
~~~~~~~~~~~~~~~~

The partition's mean insertion from each clock port to its registers is listed below in ps (the run record 'amq_port to
GDS and sign-off').

=========  ====  ====  ====
Clock      SS    TT    FF
=========  ====  ====  ====
core_clk   160   117   93
port_clk   184   136   108
ring_clk   61    45    37
=========  ====  ====  ====

The top's core_clk tree reaches each partition's core_clk pin early by that insertion, read from the partition's timing
view, so that flops on both levels see the same arrival. The word interface registers on both levels are balanced
within 30 ps. The macros' clock pins hang on the register tree, only below the core_clk/scan_clk mux, and arrive 20 to
60 ps (40 ps nominal) ahead of the flops that drive their inputs. Their write and address paths keep at least 1111 - 30 - 50 - 60 = 971 ps of the period
before the macro's setup, which a registered address or a four-way crossbar needs only a fraction of. Register clock
pins at ports lie within 30 ps of their clock's mean arrival.

The tree stage builds one register tree for each functional clock and leaves the macros' clock pins and the
partitions' core_clk pins off it. Each of these 15 hung instances (eight banks, the handler map, two ring-state
macros and four partitions) is then driven by a chain of its own. The chain starts with a buffer beside the sink of a
tree net (its tap) that lies nearest to the instance, runs up or down through the logic region and then along the
band at the pins' height (the north band for the banks, the band above the partitions for the core_clk pins), and
ends at the pins. The stage rules are listed below.

==========================  ==============  ==========================================================
Item                        Value           Reason
==========================  ==============  ==========================================================
Chain cell                  BUFx16f, LVT    drives a stage of 80 um with an edge of 33 to 47 ps at SS
Last cell, two-pin memory   BUFx24, LVT     a ring-state macro's rclk and wclk load it with 2 x 25 fF
Longest stage               80 um           edge at the next cell within 47 ps at SS on M4
Longest last stage, memory  30 um           25 fF of clock pin behind the wire, within 43 ps at SS
Same, two-pin memory        15 um           50 fF behind the wire, within 47 ps at SS
==========================  ==============  ==========================================================

A BUFx16f at SS gives a 26 ps edge into 23 fF and 45 ps into 46 fF by its Liberty tables. A stage's wire adds about
0.15 to 0.19 fF and 12 to 20 ohm per um (the kit's M4 to M7 values), and its resistance slows the edge at the far end
as the square of its length. Over 80 um the edge at the next cell reaches about 47 ps at SS on M4 and 33 ps on M6
or M7, where a single BUFx12f over 174 um gave 111 ps in release 1.1. A BUFx24 into a ring-state macro's two pins
over 30 um of M4 would give 71 ps, so its last stage stops at 15 um. The edges shrink by only 10 to 15% from SS to
TT, since the wire sets much of them. The register trees that the tree builder makes hold the ways between their
cells to 60 um, below a chain's stage, because a net that branches carries the wire of every branch: in a trial the
net behind one assembly buffer word's clock gate branched 78 and 65 um from its driver and gave its far buffer
61.2 ps at SS.

A chain's delay is a fixed part, about 30 ps for each stage and a small part for each um. The tree stage's last pass
fitted -3.4 ps, 32.2 ps a stage and 0.046 ps per um at SS to its 15 chains (run record 'release 1.2'), so the delay
steps with the stage count and is nearly flat between steps. Each delay is read from the router's estimate, which
follows the kit's extraction rules at this stage. Without those rules the estimate took the layer values alone and
read release 1.1's 147 um hang to bank 7 at 170.7 ps, where sign-off's extraction gave 92.4 ps, and its slew at
324 ps against 150 ps. With the rules the same layout read 95.0 ps. No correction is applied to the estimate. The
stages after the tree estimate from global routes, whose layers are known, and keep the layer values, since with the
extraction rules at placement and routing the route stage's repairs left 34,290 gcell edges over capacity and
global routing stopped.

The target of each chain is the arrival that the hung pins must see at SS. A memory's target is the mean arrival at
the registers that drive its inputs, less a lead of 40 ps. A partition's target is the mean arrival at the top's
registers of its word interface, less the partition's own insertion, which its slow timing view gives at the slew
that the pin sees. The tap is the tree net whose nearest sink's arrival and the chain's delay from there come closest
to the target, with 0.05 ps of cost for each um of chain, so that a near tap wins over a far one of nearly the same
arrival. A candidate's delay is the fit for its own stage count and length, plus what the fit missed on the
instance's present chain. The first of up to eight passes builds every chain; each later pass builds again only the
chains that missed their target by more than 5 ps, then legalizes, estimates, measures every chain and fits the three
parts again. The last pass's chains stand.

The lead and the balance are set at SS. Every delay of the chains and trees shrinks at the faster corners, so the
lead is smaller there (10 to 24 ps at FF in release 1.2, against 29 to 50 ps at SS), and hold repair, which works at
every corner, covers the memory inputs. The word interface registers stay within 30 ps of each other at every corner (the tree stage's clock
report).

scan_clk reaches the six clock muxes through repeater chains to the same rules. The first repeater stands at the
scan_clk pin on the west edge and serves as the port's buffer. The way to a port_clk mux, which stands under the
partition row beside its pin on the south edge, runs down the west column to the band above the partitions, along the
band in stages of at most 80 um, and from a repeater at the band's point above the mux down over the partition
(66 um), where no cell can stand. The core_clk and ring_clk muxes lie within 25 um of the pin and take one repeater.

Every pin of the clock trees is held to an edge of at most 60 ps at every corner and in both modes, by
set_max_transition -clock_path in the top's constraints. Sign-off holds the kit's register clock pins to 60 ps at
TT, and a tree that meets that figure at SS meets it at every corner. The memory macros' Liberty characterizes their
clock pins from 9 to 227 ps with flat tables, so the models cannot show what a slow edge costs, and the register rule
is taken for them too. The partition's view allows 317 ps at its core_clk pin, but its internal insertion grows with
the edge it is given, so the same limit applies there. The tree builder aims its leaves at 46 ps to meet it. The
partition's own constraints are unchanged, and its own trees reach 48.6 ps at SS (release 1.1). The clock tree check
(make check-clock-tree) reads the slew at every pin of the clock network at each corner and mode and fails where one
is over.

18 Latency
==========

Without contention (no other op in the slot, the ring has space, its doorbell slot is empty and db_ready is high) a
message is stored and counted within 8 core cycles of its last word leaving the port FIFO. The edges are counted below.

====  ======================================================================================
Edge  Event
====  ======================================================================================
0     last word read from the port FIFO into the partition's output register
1     word taken into the top's input register
2     word written into the assembly buffer, request raised
3     grant, end of I0
4     end of I1, handler map address taken
5     end of I2, ring state address taken
6     end of I3, ring state written: the message is counted
7     end of I4, words written into the banks: the message is stored
====  ======================================================================================

This leaves one cycle of the bound spare. A closed batch's doorbell leaves within 4 core cycles of the seal, counted
below from the end of the I3 that closes it.

====  ======================================================================================
Edge  Event
====  ======================================================================================
0     end of the closing I3, slot flag set
1     end of I4, descriptor written into the slot
2     doorbell arbiter moves it into the output register, db_valid high
====  ======================================================================================

19 Throughput
=============

The ingest takes one 64-byte message per core cycle, 4 x 128 bits x 900 MHz = 460.8 Gb/s. Four ports at line rate
offer 4 x 256 bits x 195.3125 MHz = 200 Gb/s of beats. The two figures are measured in separate testbench runs.

1. The saturation run (test=saturate) drives the port clocks at 1.25 ns, so the FIFOs never run dry, and sends
   64-byte messages to rings with count limit 1. Each port sends to four rings of its own, 16 in all, so a ring gets at
   most one message every fourth cycle (section 7.1) and finds its doorbell slot empty. The cores take every doorbell
   and return heads at once. ingest_gbps is the payload bits of the doorbells that leave in a window of at least 2,000
   core cycles, divided by the window's length. Its goal is at least 460.
2. The workload run (test=workload) runs the port clocks at 5,120 ps with MACs that send whenever they hold a credit.
   line_gbps is 256 bits times the beats of committed messages in a window of at least 2,000 port_clk cycles, divided
   by the window's length. 200 is expected, and a figure below 198 shows that the credit loop stalls the MAC.

The ingest figure of 460 holds for traffic that gives no ring a message while its doorbell slot is full. Such a
message marks the ring's batch due (section 8.4), and the ring's later messages are refused until a seal op has closed
the batch. A refused message stays at the head of its port's assembly buffers, so the port's later messages wait
behind it.

20 Floorplan
============

20.1 Partition
~~~~~~~~~~~~~~

The partition is a rectangle, wide side horizontal, sized from its synthesized netlist for 62% starting utilization.
Each flop counts at the area of the scan flop that replaces it right after the floorplan, so the figure holds for the
scan netlist. Die sizes are whole steps of a 0.432 x 2.16 um grid, shared with the top so that the partition's pins
land on the top's tracks. Of the two die heights next to the ideal one, the floorplan takes the one whose die comes
nearer to 1.6:1. The outline was derived below for the netlist at RTL freeze, and it is kept for a later netlist
while that fills at most 64% of its core, so that the top's partition row does not move with a small RTL change.

=================================  =================  ==================================================
Item                               Value              Derivation
=================================  =================  ==================================================
cell area, synthesized             2,634.8 um2        13,187 cells, 5,715 flops
cell area with scan flops          3,050.5 um2        415.7 um2 more for the scan swap
core area, aimed at                4,920.2 um2        3,050.5 / 0.62
margin, each side                  1.08 um            four rows, for pins and boundary taps
die height                         58.32 um           27 grid steps, die 1.54:1 (26 steps give 1.66:1)
core height                        56.16 um           208 rows of 0.27
die width                          89.856 um          4,920.2 / 56.16 + 2 x 1.08, rounded to 208 steps
core width                         87.696 um          1,624 sites of 0.054
core                               4,925.0 um2        87.696 x 56.16, 1.56:1
utilization                        61.9%              3,050.5 / 4,925.0, and 62.4% with the taps
=================================  =================  ==================================================

After layout the partition held 3,327.8 um2 of cells, 68.1% of its core with the taps (the run record 'amq_port to
GDS and sign-off'). The netlist with the kit cells in the reset bypass (section 2.2) has 13,459 cells and 3,035.8 um2
with scan flops, 61.6% of the frozen core. Derived afresh it would have taken the other die height and a die 3 um
wider, which widened the top by 12 um and put it over its area goal.

Port stream and credit pins are on the south edge in bit order, with port_clk at their centre. The word interface and
core_clk are on the north edge. The register ring enters on the west and leaves on the east, and scan, ring_clk,
the resets, scan_en and test_mode are on the west. Data flows north from the input registers through the check, CRC
and packer to the FIFO, whose core side sits at the north edge. The partition routes on M1 to M6, and its supply pins
are its M6 straps.

20.2 Top
~~~~~~~~

The four partitions sit in a row along the top's south edge, u_port0 in the west, with channels of at most 10 um
between them. Above them lie a logic band, one macro row that spans the die, and a north band under the doorbell,
AXI4 and consume pins. Bank pairs 0 and 1 stand at the west end of the macro row and pairs 2 and 3 at its east end.
The top's logic fills the region between the inner pairs, with the handler map and the two ring state macros at its
centre. The floorplan is selected by the make variable TOP_FLOORPLAN: spread, the default from release 1.1, is the floorplan
described here, and centred is the floorplan of release 1.0 (section 20.3).

Every kit macro has its pins on its west edge on M4 and blocks M1 to M4, so the top's wires cross the macros on M5 to
M7. In each pair the west bank is placed MY and the east one R0, so that both pin edges face the pin channel between
them, and the backs of neighbouring pairs abut. Pair k holds banks 2k and 2k+1, which form one AXI beat. The handler
map is placed R0 with its pins toward the west half of the logic region, and the two ring state macros MY, stacked
2.16 um apart, with their pins toward the east half. Macros keep their M4 supply stripes horizontal (R0 or MY only).
The macro sizes are those of the kit's abstracts, listed below.

=================  ===================  =====  ========
Macro              Size, um             Count  Use
=================  ===================  =====  ========
fakeram_256x128    16.72 x 84.0         8      payload banks
fakeram7_256x32    8.36 x 42.0          1      handler map
fakeregfile_32x46  6.08 x 16.8          2      ring state
=================  ===================  =====  ========

The banks stand at the ends because every wire between a bank and the logic then crosses only the banks of its own
side. That crossing sets the die's height, since over a bank only M6 runs horizontally. The buses that the plan sends
across the cut at the east edge of pair 1, the worst one, are listed below.

================================================  ======  =================================================
Wires across the cut at the east edge of pair 1   Count   Source
================================================  ======  =================================================
bank inputs of banks 0 to 3                       552     4 x (128 data, 8 address, write and enable)
bank outputs of banks 0 to 3                      512     4 x 128, before the read mux
word interface of u_port0                         150     149 into the top and word_ready
west pins to the logic                            41      register ring, scan, clocks and resets
total                                             1,255
================================================  ======  =================================================

The supply across that cut is estimated below from the layer pitches, with the router's adjustments of 0.50 on M2,
0.30 on M4 and 0.25 on M6, which leave the rest of each layer to the router's detours.

=========================================  ==========  ================  ==============================
Part of the cut                            Height, um  Tracks, adjusted  Layers
=========================================  ==========  ================  ==============================
south margin under the partitions          4.32        174               M2, M4, M6
logic band with both halos                 10.8        434               M2, M4, M6
macro row                                  84.0        866               M6, less 12% for its straps
north band with the halo                   4.02        161               M2, M4, M6
total                                      103.14      1,635
=========================================  ==========  ================  ==============================

The plan's buses take 77% of that estimate. The router counts fewer tracks than the estimate (1,291 where it gives
1,570 on the first trial's die, about 82%), and the routed layout crosses the cut with 1,699 nets, since the ring node,
the bridge and some per-ring registers stand west of it and the logic band under the west pairs holds cells too. The
router then uses part of the adjusted-away capacity, as it did in release 1.0, whose cuts through the inner pairs
carried 2,395 to 2,666 nets over bands of 12.05 and 19.84 um. With the bands of the first trial (4.32 um and 1.86 um)
and logic spread over columns on both sides of every pair, 2,074 nets had to cross a cut through bank 3 and global
routing failed (the run record 'top area recovery'). No cell may therefore stand beside a bank but those that serve
it: the four pin channels carry soft placement blockages, which keep the global placer out and leave them to the
banks' own input buffers and the buffers that repair adds.

The die's width is set by the partition row and its height by the partition, the bank height and the two bands, as
derived below. Every position is rounded to the grid of 0.432 um across and 2.16 um up.

============================================  ================  ==============================================
Item                                          um                Derivation
============================================  ================  ==============================================
partition row                                 386.424           4 x 89.856 + 3 x 9.0 (channels)
die width                                     390.528           row plus 2.0 each side, rounded up
partition origins                             2.16, 100.656,    row centred and each origin rounded down,
                                              199.584, 298.512  u_port0 rounded up to keep its halo on the die
channels                                      8.64, 9.072,      between the partitions as placed
                                              9.072
south margin                                  4.32              port input buffers in rows outside the
                                                                partition halo
partition                                     58.32
halo above the partitions                     2.16
logic band                                    6.48              the word interface's buffers and 434 tracks
                                                                across the bank cuts with the halos
macro halo                                    2.16
macro row base                                73.44             sum of the above, 34 grid steps
macro row                                     84.0              bank height
macro halo                                    2.16
north band                                    1.86              what the rounding to the grid leaves, 6 rows
                                                                for the north pins' buffers
core margin                                   0.54
die height                                    162.0             sum, 75 grid steps
die area                                      63,266 um2        13.8% below release 1.0's 73,388 um2
west column                                   11.124            core edge to pair 0 at x = 11.664, for the
                                                                ring node, bridge and resets at the west pins
pair width                                    43.632            two banks and the pin channel, rounded up
pairs 0 to 3                                  11.664, 55.296,   pairs 0 and 1 from the west column, pairs 2
                                              302.4, 346.032    and 3 from the east core edge, rounded down
logic region                                  98.928 to 302.4   between the inner pairs, 203.5 um
centre macros                                 192.24 to         16.848 wide, centred in the logic region
                                              209.088
============================================  ================  ==============================================

The pin channels are 10.064 um wide as placed, the pair width less two banks after the east bank is rounded down to
the grid. The specification's 10 um limit on channels applies to the channels between the partitions, and release 1.0
had the same pin channels.

The rows hold the top's own cells at the utilization listed below. The figures of release 1.0 come from the run
record 'clean-checkout sign-off run', those of the spread floorplan from its run in the run record 'top area
recovery'.

=========================================  ==============  ==============
Item                                       centred (1.0)   spread
=========================================  ==============  ==============
die area, um2                              73,388          63,266
row area between partitions and macros     34,124          24,182
row pieces                                 3,296           2,872
top cells after placement, um2             9,123           9,192
top cells after layout, um2                10,334          10,155
utilization after layout, taps included    31.1%           42.9%
=========================================  ==============  ==============

The logic region holds 19,282 um2 of the rows, and 9,353 um2 of the top's cells stand in it after layout (48.5%). The placer
is not fenced. It keeps the word receive units beside the ingest arbiter, the per-ring registers beside the update
pipeline and the seal arbiter beside the ingest arbiter, so the one-cycle loop between the two arbiters stays inside
the logic region.

Pins are placed as follows: the doorbell, AXI4 and consume pins on the north edge, centred over the die at a pitch of
0.384 um (399 pins over 153 um, above the logic region); the register ring, core_clk, ring_clk, scan_clk, scan_en,
test_mode, scan and the core and ring resets on the west edge, above the partition row; and each port's stream,
credit, clock and reset pins on the south edge under its partition, in the partition's pin order.

20.3 Release 1.0 floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The centred floorplan of release 1.0 places the macro row at the die's centre, with flanks of 21.6 um beside the
centre macros and no column between the pairs, between a logic band and a north band. Each band was sized from the
cell area of its own units at 50% density over the partition row's width. It is derived below.

============================================  ================  ==============================================
Item                                          um                Derivation
============================================  ================  ==============================================
partition row and die width                   386.424, 390.528  as in section 20.2
south margin, partition, halo                 4.32, 58.32,
                                              2.16
logic band                                    12.05             word receive and ingest arbiter, about
                                                                2,330 um2 at 50% over 386.4 um
macro halo                                    2.16
macro row base                                79.92             sum of the above, 79.01, rounded up
macro row                                     84.0              bank height
macro halo                                    2.16
north band                                    19.84             AXI4, doorbell, consume, registers and ring
                                                                node, about 3,830 um2 at 50%
core margin                                   0.54
die height                                    187.92            sum, 186.46, rounded up
macro row width                               234.576           4 x 43.632 + 2 x 21.6 (flanks) + 16.848
============================================  ================  ==============================================

The die is 390.528 x 187.92 um (73,388 um2). The macro row leaves 154.9 um of the core's width free, about 77 um at
each end, which the placer filled only with the per-ring registers and part of the word receive units.

20.4 Rows, taps and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every row segment gets well taps, those in channels narrower than 14 um included, because the flow leaves such rows
without them and a cell there would be more than 30 um from a tap. The top's floorplan stops if one of its row pieces
(2,872 in the spread floorplan and 3,296 in the centred one, at 64 rings) has no tap. Macros get a 2.16 um halo. The top routes signals on M1 to M7, and M8 and M9 carry
power only.

21 Hold-buffer budget
=====================

21.1 Budget
~~~~~~~~~~~

Hold buffers must stay under 8% of standard-cell area in each partition and 10% at the top, where the partitions and
macros do not count. At the start of layout, with every flop at its scan flop's area, the partition holds 3,050.5 um2
and the top's own cells about 8,400 um2 (7,295 um2 after synthesis), which gives budgets of 244 um2 and 840 um2.

The partition ended with 726 hold buffers, 52.2 um2 or 1.57% of its final 3,327.8 um2 of cells (the run record
'amq_port to GDS and sign-off'). The top's result is given at the end of section 21.3.

21.2 Unit figures
~~~~~~~~~~~~~~~~~

The need of each interface is derived at the fast corner from the figures below, with the 5% early derate applied to
cell delays. The macro figures rest on the typical-only views and are estimates.

==================================================  ===========  =======================================
Figure                                              Value        Source
==================================================  ===========  =======================================
scan flop clock to output (SDFHx1, FF, derated)     33 ps        Liberty
scan flop hold                                      5 ps         Liberty, falling data at FF (+2 to +6 ps)
macro input hold                                    50 ps        typical-only view, estimate
hold uncertainty                                    10 ps        clock table
delay cell HB1xp67 (FF)                             13 ps        0.058 um2
delay cells HB4xp67 and HB1xp67 in series (FF)      48 ps        0.160 um2
==================================================  ===========  =======================================

21.3 Need per interface
~~~~~~~~~~~~~~~~~~~~~~~

Before the fix, the plan's review found about 1,262 macro input pins needing 50 ps of hold and 524 word interface bits
seeing up to 100 ps of skew, which needed 284 to 505 um2 against 278 um2. The fix clocks the macros' clock pins 40 ps
ahead of their drivers (20 ps at worst) and balances the word interface registers within 30 ps across levels. The
need that remains is derived below, taking every endpoint of an interface as needing the worst case.

=========================  =====================  ========  ===================================  ========
Interface                  Endpoints              Need, ps  Cells each                           um2
=========================  =====================  ========  ===================================  ========
top: macro inputs          1,262                  7         one HB1 (50 + 10 - 20 - 33)          73.6
top: word interface in     596 (4 x 149)          12        one HB1 (30 + 10 + 5 - 33)           34.8
top: core and ring inputs  77                     40        HB4 + HB1 (30 ps port register       12.3
                                                            window + 10)
top: scan_in               8                      40        HB4 + HB1                            1.3
top: scan shift pairs      3,804 (a quarter of    12        one HB1                              221.8
                           15,216)
top: total                                                                                       343.8
partition: stream inputs   290                    40        HB4 + HB1                            46.4
partition: word_ready,     18                     40        HB4 + HB1                            2.9
ring_in, scan_in
partition: scan shift      1,426 (a quarter of    12        one HB1                              83.2
pairs                      5,703)
partition: total                                                                                 132.5
=========================  =====================  ========  ===================================  ========

A flop endpoint needs the scan flop's 5 ps of hold on top, so the rows of one HB1 need 12 ps, which one HB1 gives
(13 ps, 12.35 ps after the 5% early derate). The 1,262 macro inputs are the address, data, write and enable pins of the eight banks (8 x 138), the handler map (42)
and the two ring state macros (2 x 58). Their 92 write-mask pins are tied high and need none. The review counted 524
word interface bits, and the interface carries 149 into the top per port. The quarter of the shift pairs is an
estimate from a placed ASAP7 block in which about a quarter of the flops took a hold buffer.

The top's 343.8 um2 leave 496 um2 (59%) of its 840 um2 for internal paths, and the partition's 132.5 um2 leave
112 um2 (46%) of 244 um2. The partition's result of 52.2 um2 over all its paths shows the quarter to be pessimistic
once the chains follow the clock gates (section 17.1). Outputs need none, since the output hold bound of 0 is met by
the clock to output and the output buffer. Crossings between clocks have no hold check and need none. The hold-buffer
report of each level is split by these interfaces so that an overrun can be traced.

The top's result on its signed-off layout (the run record 'arras_amq fifth sign-off run') is 618.7 um2, 6.05% of its
10,234 um2 of cells. The macro inputs (1.5 um2), word interface (22.4 um2) and core and ring inputs (1.6 um2) stay
within their need. The scan shift pairs took 292.3 um2 and the internal paths 299.4 um2, most of the latter on the
stream inputs, whose hold the partition's view asks for at its pins (57 to 70 ps), and scan_in took 1.6 um2 for its 110
ps offset in shift mode (section 17.1). On release 1.1's spread layout the top holds 646.6 um2 of hold buffers, 6.37% of
its 10,154.6 um2 of cells, of which 34.6 um2 on the macro inputs and 261.5 um2 on the scan shift pairs (the run record
'release 1.1').

22 Power grid and IR drop
=========================

22.1 Grid
~~~~~~~~~

Each level has M1 and M2 rails with M5 and M6 straps, and M5 straps over every macro's M4 supply stripes. The top adds
an M8 and M9 mesh, joined to the partitions' M6 supply pins through M7. The top is fed from a bump grid on M9: each
rail's feed points lie 40 um apart in both directions, VDD at x = 16 + 40i and VSS at x = 36 + 40i, both at
y = 15 + 40j, which gives 40 VDD and 36 VSS points on the spread floorplan's 390.528 x 162.0 um die (four rows,
at y = 15 to 135 um) and 50 VDD and 45 VSS points on the centred one's 187.92 um die. Each point spreads over the three
M9 straps under a 16 um pad.

The top's straps are listed below. M8 stays under 1.805 um, the width from which every via to it needs two cuts, and
the three M9 straps under a pad stay under 2 um, from which the generator leaves out the middle one.

=====  ======================================  ===========  ============  ==========
Layer  Where                                   Width (um)   Pitch (um)    Direction
=====  ======================================  ===========  ============  ==========
M5     core                                    0.12         5.4           vertical
M6     core                                    0.288        5.4           horizontal
M7     core and over the partitions            0.544        10.8          vertical
M8     core                                    1.8          5.6           horizontal
M9     three under each pad, 4 um apart        1.8          40 per rail   vertical
M5     over the banks                          0.12         2.16          vertical
M5     over the handler map and ring state     0.216        1.2           vertical
M6     over the handler map and ring state     0.288        2.16          horizontal
M7     over the handler map and ring state     0.544        3.24          vertical
=====  ======================================  ===========  ============  ==========

The handler map and the ring-state macros draw their current from a few short M4 stripes, and a ring-state macro is
only 6.08 x 16.8 um, so no core M7 strap need cross it. Their own M6 and M7 straps join them straight to the M8 mesh.
With the core straps alone they read 21 to 25 mV of drop, 10 mV more than the cells beside them (the run record 'arras_amq
second sign-off run').

22.2 IR budget
~~~~~~~~~~~~~~

Static IR drop is at most 3% per rail, shared as 2% at the top and 1% in a partition, because the two levels' drops
add. The power behind the figures is listed below at the typical corner, as sign-off's power check gave it on the
workload (the run record 'arras_amq second sign-off run'). Sign-off adds the specification's macro power (6 mW a bank,
2 mW for each other macro) to the macros' own Liberty power, so the macro figures are estimates.

=====================================  ========  ==================================================
Load                                   mW        Basis
=====================================  ========  ==================================================
payload banks                          68.5      8 x 8.56 mW, Liberty power and 6 mW each
handler map and ring state macros      18.5      4.55 + 2 x 6.98 mW, Liberty power and 2 mW each
top logic and clock trees              14.6      the top's cells on the workload
partitions                             6.1       4 x 1.51 mW, the partition on the workload
total                                  107.65    1.70 W/mm2 over the spread die's 0.063 mm2
=====================================  ========  ==================================================

The budget per level is listed below at the 0.7 V typical supply.

=========  ======  =====  =====================================================================
Level      Share   mV     Drop
=========  ======  =====  =====================================================================
top        2%      14     the top's sign-off figure, in the runs table
partition  1%      7      0.18%, the partition alone on the workload
total      3%      21
=========  ======  =====  =====================================================================

At 107.65 mW each of the spread die's 40 VDD points carries about 3.8 mA on average (3.1 mA on the centred die's
50). The drop builds mostly in the M8 and M9 mesh between the pads and in
the straps over the small macros, which draw up to 10 mA a rail each.

23 Protocol models
==================

.. include:: protocol_models.rst
