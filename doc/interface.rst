=====================
ARRAS-AMQ interface
=====================

The top level arras_amq connects to four port MACs, the handler cores and a register ring host, and contains four
copies of the port partition amq_port. Field layouts of messages, doorbells, head returns and handler map entries are
given in the ARRAS-AMQ specification, which is cited below by section number.

All budgets are in func mode, in ps, and count from the mean clock arrival at the registers behind the port. For the
port streams and credits these are the port_clkN registers inside partition u_portN, behind the partition's own clock
tree. The figure is the maximum input or output delay. The minimum is 0 unless a second figure follows after a slash. The reset
value of an output is the value it takes at the first edge of its clock after its domain's reset is asserted, and holds
until that reset has been released through its synchronizer. A data output whose reset value is given as - is not
reset, and its value counts only while its valid signal is high.

1 Top-level ports
=================

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. Resets are active low, asserted asynchronously and released through a
two-stage synchronizer of their own domain. Section 16 of the specification gives each reset's minimum length.

==============  =====  ===  ========  ======  =====  ==========================================================
Port            Width  Dir  Clock     Budget  Reset  Meaning
==============  =====  ===  ========  ======  =====  ==========================================================
core_clk        1      in   -         -       -      core clock, 900 MHz (1,111 ps)
core_rst_n      1      in   async     -       -      reset of the top's logic and of every partition's core side
port_clk0..3    1      in   -         -       -      clock of port N's MAC, 195.3125 MHz (5,120 ps)
port_rst_n0..3  1      in   async     -       -      reset of port N's stream side, shared with port N's MAC
ring_clk        1      in   -         -       -      register ring clock, 100 MHz (10,000 ps)
ring_rst_n      1      in   async     -       -      reset of every register ring node
scan_clk        1      in   -         -       -      shift clock, 100 MHz, selected for every clock when test_mode is 1
scan_en         1      in   scan_clk  5000    -      1 selects the scan path of every flop and forces every clock gate open
test_mode       1      in   static    -       -      1 selects scan_clk at every clock mux and passes the raw resets
scan_in[7:0]    8      in   scan_clk  5000    -      head of scan chain i
scan_out[7:0]   8      out  scan_clk  2500    0      tail of scan chain i (low in the RTL, chain data after stitching)
==============  =====  ===  ========  ======  =====  ==========================================================

The scan budgets apply in shift mode. scan_out changes on the falling edge of scan_clk, because each chain ends on a
lockup latch, so its budget is half that of scan_in. In func mode, test_mode and scan_en must be low. Both are held by
case analysis in every timed mode, so a change of either must settle one scan_clk period before the next active clock
edge.

The clock muxes are mapped from plain logic, so the clock that they do not select must be still. scan_clk must be held
low in func mode, and core_clk, port_clk0..3 and ring_clk must be stopped low during shift.

In func mode a synchronizer releases its output at the second rising edge of its clock after the reset port rises, and
the logic behind it runs from the third. The first effect of each release is listed below, counted in rising edges of
the given clock, with edge 1 the first edge after the release. The counts hold for a release that meets the setup time
of edge 1, with the other domains out of reset.

===========  =========  ====  ===========================================================================================
Reset        Clock      Edge  First effect
===========  =========  ====  ===========================================================================================
port_rst_nN  port_clkN  19    first pulse on portN_credit, after the 16 cycles of wait of section 4.3 of the
                              specification (edges 3 to 18). With the port's FIFO empty the 16 credits come at edges 19
                              to 34.
core_rst_n   core_clk   259   cons_ready and axi_arready high, after the 256 cycles of the initialization walk (edges 3 to
                              258)
ring_rst_n   ring_clk   3     the top takes a frame byte. Bytes at edges 1 and 2 are ignored, so a frame that starts
                              earlier loses them and its remaining bytes are taken as a new frame.
port_rst_nN  ring_clk   3     a port-domain register of partition N is accessed. An access handed over at edge 1 or 2
                              is answered with the error bit.
core_rst_n   ring_clk   3     a core-domain register of any node is accessed. An access handed over at edge 1 or 2 is
                              answered with the error bit.
===========  =========  ====  ===========================================================================================

A node hands an access over to the register's domain at the ring_clk edge after the one at which it takes the frame's
last byte. The domain's own logic leaves reset long before the access reaches it, because its clock is faster than
ring_clk.

1.2 Port streams and credits
----------------------------

Each of the four ports (N = 0 to 3) has the stream and credit ports below. The stream has no ready signal, because flow
control is by credit (section 3.1).

====================  =====  ===  =========  ======  =====  ===================================================
Port                  Width  Dir  Clock      Budget  Reset  Meaning
====================  =====  ===  =========  ======  =====  ===================================================
portN_axis_tdata      256    in   port_clkN  2300    -      beat data
portN_axis_tkeep      32     in   port_clkN  2300    -      byte enables, bit b for tdata[8b+7:8b]
portN_axis_tlast      1      in   port_clkN  2300    -      last beat of a message
portN_axis_tvalid     1      in   port_clkN  2300    -      beat present, ignored while port_rst_nN is low
portN_credit          1      out  port_clkN  2050    0      one credit returned in each cycle in which it is high
====================  =====  ===  =========  ======  =====  ===================================================

1.3 Doorbell
------------

The doorbell port sends one 64-bit descriptor per closed batch to the handler cores.

==========  =====  ===  ========  ======  =====  ===============================================================
Port        Width  Dir  Clock     Budget  Reset  Meaning
==========  =====  ===  ========  ======  =====  ===============================================================
db_valid    1      out  core_clk  610     0      db_data holds a doorbell
db_data     64     out  core_clk  610     -      doorbell (specification, section 12.2)
db_ready    1      in   core_clk  610     -      the cores take the doorbell, transfer when db_valid and db_ready are high
==========  =====  ===  ========  ======  =====  ===============================================================

1.4 AXI4 read
-------------

The AXI4 read port gives the cores the payload space. The write channels do not exist. Signals not listed (arlock,
arcache, arprot, arqos, arregion, aruser) are not ports and are taken as their AXI4 defaults.

===========  =====  ===  ========  ======  =====  ==============================================================
Port         Width  Dir  Clock     Budget  Reset  Meaning
===========  =====  ===  ========  ======  =====  ==============================================================
axi_arid     4      in   core_clk  450     -      burst ID, returned on axi_rid
axi_araddr   15     in   core_clk  450     -      byte address in the 32 KiB payload space
axi_arlen    8      in   core_clk  450     -      beats minus one
axi_arsize   3      in   core_clk  450     -      beat size, only 5 (32 bytes) is supported
axi_arburst  2      in   core_clk  450     -      0 FIXED, 1 INCR are supported
axi_arvalid  1      in   core_clk  450     -      address valid
axi_arready  1      out  core_clk  555     0      address accepted
axi_rid      4      out  core_clk  555     0      ID of the burst
axi_rdata    256    out  core_clk  555     -      words 2k (bits 127:0) and 2k+1 (bits 255:128)
axi_rresp    2      out  core_clk  555     0      0 OKAY, 2 SLVERR
axi_rlast    1      out  core_clk  555     0      last beat of the burst
axi_rvalid   1      out  core_clk  555     0      read data valid
axi_rready   1      in   core_clk  450     -      read data accepted
===========  =====  ===  ========  ======  =====  ==============================================================

1.5 Consume
-----------

The consume port takes head returns from the cores.

===========  =====  ===  ========  ======  =====  ==============================================================
Port         Width  Dir  Clock     Budget  Reset  Meaning
===========  =====  ===  ========  ======  =====  ==============================================================
cons_valid   1      in   core_clk  450     -      head return valid
cons_data    32     in   core_clk  450     -      head return (specification, section 14.1)
cons_ready   1      out  core_clk  555     0      0 during core reset and the initialization walk, else 1
===========  =====  ===  ========  ======  =====  ==============================================================

1.6 Register ring
-----------------

The register ring enters and leaves on the west edge.

===============  =====  ===  ========  ======  =====  ==========================================================
Port             Width  Dir  Clock     Budget  Reset  Meaning
===============  =====  ===  ========  ======  =====  ==========================================================
ring_in_valid    1      in   ring_clk  5000    -      ring_in_data holds a frame byte
ring_in_data     8      in   ring_clk  5000    -      frame byte
ring_out_valid   1      out  ring_clk  5000    0      ring_out_data holds a frame byte
ring_out_data    8      out  ring_clk  5000    0      frame byte
===============  =====  ===  ========  ======  =====  ==========================================================

2 Partition ports
=================

The partition amq_port has the ports below. It has no scan_clk port, because the top's clock muxes feed its clock pins.
Stream, credit, ring and scan ports carry the budgets of the matching top-level ports. The word interface budgets are
derived in section 6.3 of the specification.

==================  =====  ===  ========  ==========  =====  ==================================================
Port                Width  Dir  Clock     Budget      Reset  Meaning
==================  =====  ===  ========  ==========  =====  ==================================================
core_clk            1      in   -         -           -      core clock, muxed at the top
core_rst_n          1      in   async     -           -      core reset
port_clk            1      in   -         -           -      port clock, muxed at the top
port_rst_n          1      in   async     -           -      port reset
ring_clk            1      in   -         -           -      register ring clock, muxed at the top
ring_rst_n          1      in   async     -           -      register ring reset
scan_en             1      in   scan_clk  5000        -      scan path select and clock gate override
test_mode           1      in   static    -           -      passes the raw resets
scan_in[7:0]        8      in   scan_clk  5000        -      head of the partition's segment of chain i
scan_out[7:0]       8      out  scan_clk  2500        0      tail of the partition's segment of chain i
axis_tdata          256    in   port_clk  2300        -      beat data
axis_tkeep          32     in   port_clk  2300        -      byte enables
axis_tlast          1      in   port_clk  2300        -      last beat
axis_tvalid         1      in   port_clk  2300        -      beat present
axis_credit         1      out  port_clk  2050        0      credit return
word_valid          1      out  core_clk  631 / -30   0      a word is offered
word_ready          1      in   core_clk  600         -      the top takes the word, transfer when both are high
word_data           128    out  core_clk  631 / -30   -      payload word
word_first          1      out  core_clk  631 / -30   0      first word of a message, word_desc valid
word_last           1      out  core_clk  631 / -30   0      last word of a message
word_desc           18     out  core_clk  631 / -30   -      [7:0] handler ID, [10:8] word count, [17:11] byte count
ring_in_valid       1      in   ring_clk  5000        -      frame byte valid from the previous node
ring_in_data        8      in   ring_clk  5000        -      frame byte
ring_out_valid      1      out  ring_clk  5000        0      frame byte valid to the next node
ring_out_data       8      out  ring_clk  5000        0      frame byte
==================  =====  ===  ========  ==========  =====  ==================================================

Every word interface output comes straight from a flop, and word_ready is driven from a flop at the top. word_desc is
valid with word_first and its value is don't-care on other words. word_first and word_last are both high on the word
of a one-word message.

3 Port rules
============

3.1 Stream and credits
----------------------

One credit allows one beat. The MAC may send a beat only while it holds a credit, and a beat it sends uses one.
tvalid may be low between the beats of a message. The framing and the header are checked as section 3 of the
specification says, and a message that fails is dropped and counted (section 4.2).

The credit rules below bind the MAC and the partition alike.

1. port_rst_nN resets the MAC's credit count to zero as well as the partition, and the MAC keeps tvalid low while it is
   asserted.
2. After port_rst_nN is released, the MAC samples portN_credit from the 16th port_clkN cycle on. The partition's first
   credit comes no earlier than that, and the 16 initial credits have all been sent within 40 cycles of the release.
3. At every port_clkN edge outside port reset, twice the credits that the MAC holds or has yet to sample, plus the
   words stored or in flight in the partition, never exceed the FIFO's 32 words. A beat counts as two words from the
   MAC's send until the partition writes or drops it, a written beat then counts as the words it carries, and a word
   counts until the port side sees it read or its message rolled back. A flush returns every credit it frees. The MAC
   therefore never holds more than 16 credits, while more than 16 beats can be stored.
4. The port side takes core_rst_n through a two-flop synchronizer, so it sees each edge of a core reset two to three
   port_clkN cycles late. From the start of the reset as it sees it until it sees the end, the partition sends no
   credit. Beats sent on credits the MAC already holds are stored and delivered after the core reset.

3.2 Word interface
------------------

A word is transferred at a core_clk edge at which word_valid and word_ready are both high. The partition may change
word_valid and the word only after a transfer or while word_valid is low. The partition sends the words of one message
in order and without another message's words between them. The top may hold word_ready low for any number of cycles.

3.3 Doorbell
------------

A doorbell is transferred at a core_clk edge at which db_valid and db_ready are high. db_valid, once high, stays high
with db_data unchanged until the transfer. At most one doorbell is transferred per cycle. Each closed batch gives
exactly one doorbell, and the doorbells of one ring leave in the order of their batch sequence numbers.

3.4 AXI4 read
-------------

A burst is supported when axi_arsize is 5, axi_arburst is FIXED (0) or INCR (1) and axi_araddr[4:0] is zero. Any
axi_arlen from 0 to 255 is supported. An INCR burst adds 32 to the address after each beat and wraps from 0x7FE0 to
0x0000. A FIXED burst reads the same address on every beat, and it is served at any length up to 256 beats, although
AXI4 allows a FIXED burst at most 16. Beat data holds word 2k in axi_rdata[127:0] and word 2k+1 in axi_rdata[255:128],
where 2k is the byte address divided by 16.

A burst that is not supported (another axi_arsize, axi_arburst WRAP or 3, or an unaligned address) is answered with
axi_arlen + 1 beats of zero data and axi_rresp 2 (SLVERR), and counts once in AXI_ERR. An unsupported burst keeps the
timing of a supported burst without bank conflicts.

Bursts are served one after another in the order they were accepted, and the beats of one burst are never interleaved
with another's. axi_arready is low during core reset and the initialization walk, and from each accept until the cycle
after the accepted burst's last beat has been issued to the banks. It is high otherwise, also while beats of the
previous burst still wait on the R channel. No beat is issued in a cycle in which axi_arready is high, so consecutive
bursts are at least one cycle apart at the banks. The slave uses the AR fields present at the accept.

Every accepted burst returns exactly axi_arlen + 1 beats, axi_rlast is high on the last, and axi_rid equals the burst's
axi_arid. Without a bank conflict, axi_rvalid of the first beat rises at the second core_clk edge after the AR
handshake, and later beats follow one per cycle while axi_rready is high. Every R output comes from a flop.
axi_rvalid, once high, stays high with the beat unchanged until axi_rready takes it. The read does not check which ring
owns the words.

3.5 Consume
-----------

A head return is transferred at a core_clk edge at which cons_valid and cons_ready are high. It is checked as section
14.2 of the specification says, and is either applied or ignored and counted in CONS_ERR. A head return transferred at
edge E is applied to the ring's head register at edge E + 1, and RING_HEAD reads it from then on. The space check reads
the head in I2, so it uses the new head for every op whose I3 begins at edge E + 2 or later.

3.6 Register ring
-----------------

A frame is 7 bytes on consecutive ring_clk cycles with the valid signal high in each. The host keeps one frame
outstanding and sends the next only after the previous one's response has left ring_out. A node forwards every byte
that is not part of a request addressed to it with one ring_clk cycle of delay, except the frames it drops as described
at the end of this section.

The bytes of a frame are listed below.

====  =====================================================================================================
Byte  Content
====  =====================================================================================================
0     command: [7] write, [6] read, [5] response, [4] error (ignored in a request), [3:0] node
1     address[15:8]
2     address[7:0]
3     data[7:0]
4     data[15:8]
5     data[23:16]
6     data[31:24]
====  =====================================================================================================

The node field is a hop count. A node that receives a request (response bit 0) with node field 0 consumes it. A
request with a non-zero node field is forwarded with the field less one, and a response is forwarded unchanged. The top
is therefore node 0 and u_port0 to u_port3 are nodes 1 to 4. A request to node 5 or above leaves ring_out as a request
with its node field reduced by 5.

The consuming node performs the access in the register's own clock domain and then sends a response frame, which
holds the items below.

==============  ======================================================================================================
Item            Content
==============  ======================================================================================================
command         response bit set, read and write bits copied from the request, error bit as below, node field 0
address         copied from the request
data            the read value after a read, zero after a read with the error bit set, and the request's own data
                after a write or a request with both or neither of the read and write bits
==============  ======================================================================================================

The error bit is set, and nothing is written, when the address is unmapped, the register is read-only and the request
writes, both or neither of the read and write bits are set, or the register's domain is in reset. The node waits until
no frame is passing through it before it sends the response.

A response leaves ring_out within 128 ring_clk cycles of the request's last byte entering ring_in, unless a reset
intervenes. A gap in the valid signal ends a frame at every node, and the next valid byte is taken as the command byte
of a new frame. A node that is consuming a request and sees such a gap before the seventh byte discards the request and
sends no response. A request that reaches its node while the node is still handling an earlier access is dropped
without a response, and so is every frame whose command byte reaches a node while that node is sending a response.
The host's one-frame rule keeps both cases from arising.

4 Registers
===========

Registers are 32 bits wide at byte addresses that are multiples of 4. An address that is not a multiple of 4 is
unmapped. Reserved bits read as zero and ignore writes.
Counters are 16 bits, saturate at 0xFFFF and are cleared only by the reset of their domain. A register whose domain is
given as ring is answered by the node itself and is always available while ring_rst_n is released.

4.1 Top (node 0)
----------------

The top's registers are listed below. r is a ring number from 0 to NUM_RINGS - 1 (63 at the built 64 rings), so
the ring registers run from 0x0100 to 0x04F8. Addresses of rings at or above NUM_RINGS and the addresses
0x010C + 16*r are unmapped. ID is answered in the ring domain and reads during a core reset. Every other register is
answered in the core domain, so an access to it during a core reset returns the error bit.

===============  =============  ======  ======  ==========  ==================================================
Address          Name           Access  Domain  Reset       Content
===============  =============  ======  ======  ==========  ==================================================
0x0000           ID             RO      ring    0x414D5101  block identifier
0x0004           CONTROL        RW      core    0x00000384  [15:0] age tick period in core cycles, 0 stops the time base
0x0008           STATUS         RO      core    0x00000000  [0] initialization walk done
0x000C           HMAP_INDEX     RW      core    0x00000000  [7:0] handler ID used by HMAP_DATA
0x0010           HMAP_DATA      RW      core    -           handler map entry at HMAP_INDEX, read and written through the op slot
0x0014           DROP_HANDLER   RO      core    0x00000000  [15:0] messages dropped for an invalid handler or a port not allowed
0x0018           DROP_LENGTH    RO      core    0x00000000  [15:0] messages dropped for a byte count over the handler's limit
0x001C           CONS_ERR       RO      core    0x00000000  [15:0] head returns ignored
0x0020           AXI_ERR        RO      core    0x00000000  [15:0] bursts answered with SLVERR
0x0100 + 16*r    RING_LIMITS    RW      core    0x00000000  [7:0] count limit, [19:8] byte limit, 0 meaning none
0x0104 + 16*r    RING_AGE       RW      core    0x00000000  [15:0] age in ticks, 1 to 32,767, 0 meaning no age seal
0x0108 + 16*r    RING_HEAD      RO      core    0x00000000  [10:0] head pointer of ring r
===============  =============  ======  ======  ==========  ==================================================

The handler map has no reset. The initialization walk writes every entry to zero after each core reset, and an entry
of zero allows no port. The entry format is given in section 8.1 of the specification.

A period written to CONTROL takes effect from the next tick of the time base. A write to RING_LIMITS applies from the
next commit's limit compare to that ring, so a batch that is already over a lowered limit closes at its next commit or
seal (or, with ECO 1, at a refusal for room). A write to RING_AGE sets the deadline of batches that open after it, and
its effect on an open batch is given in section 10 of the specification, together with what an age limit above 32,767
does.

In release 1.2, software must give every ring that a valid handler map entry names a non-zero RING_AGE, or a count
limit from 1 to RING_WORDS / 4 (8 at 64 rings), which every mix of message sizes reaches before the open batch fills the
ring. A larger count limit or a byte limit is reached only for some message sizes. A ring whose batch never reaches a
limit and has no age seal never closes it, so its words are never announced and the cores cannot free them. Once the
ring is full, every message to it is refused and kept in its port's assembly buffer, and later messages from those ports
to any ring wait behind it. Those ports then stop taking words, and their MACs run out of credits.

ECO 1 removes that hazard in hardware. A message refused because it does not fit closes its ring's open batch, if the
batch holds a message and is not already due, with close reason 0 (ring full), or marks it due with that reason while
the ring's doorbell slot is full (specification, section 8.4). A ring without limits and without an age seal therefore
announces its batches whenever they fill the ring, and the ports keep taking words as long as the cores return heads.
The last messages of such a ring are announced only when later traffic to it is refused, so software that needs every
message delivered within a bounded time must still set a limit or an age seal. A ring with limits also gets a batch with
reason 0 whenever its open batch fills the room that the cores leave it, and software must accept reason 0 on every ring.
With ECO 1, ID reads 0x414D5102.

An HMAP_DATA access waits for the op slot. During the initialization walk it waits until the walk ends, and its
response then follows within the bound of section 3.6. HMAP_DATA holds the macro's whole 32-bit entry, so the entry's
reserved bits (the specification's section 8.1) are stored and read back as written, unlike the reserved bits of other
registers. Software must write them as 0.

4.2 Partition (nodes 1 to 4)
----------------------------

Every partition has the registers below. All are read-only, so a write is answered with the error bit.

=======  ===========  ======  ======  ==========  ========================================================
Address  Name         Access  Domain  Reset       Content
=======  ===========  ======  ======  ==========  ========================================================
0x0000   ID           RO      ring    0x414D5001  partition identifier
0x0004   MSG_COUNT    RO      port    0x00000000  [15:0] messages committed to the port FIFO
0x0008   CRC_ERR      RO      port    0x00000000  [15:0] messages dropped for a CRC mismatch
0x000C   HDR_ERR      RO      port    0x00000000  [15:0] messages dropped for a header, framing or tkeep error
0x0010   CREDIT_ERR   RO      port    0x00000000  [15:0] messages dropped for a beat received without a credit
0x0014   WORDS_OUT    RO      core    0x00000000  [15:0] words transferred on the word interface
=======  ===========  ======  ======  ==========  ========================================================

Each message counts in at most one of MSG_COUNT, CREDIT_ERR, HDR_ERR and CRC_ERR. A failed message counts once, by
its first fault, taken beat by beat and within a beat in the order credit, header, CRC (section 3.3 of the
specification). A message with both a header error and a CRC mismatch therefore counts in HDR_ERR only. A message cut
off by the flush at the start of a core reset counts in none of them.

5 Concurrent requests
=====================

The outcome of every pair of requests that can meet on one address or resource is given below. Where the order is
free, a test must accept either order.

==============================================  ===================================================================
Requests                                        Outcome
==============================================  ===================================================================
AXI read and commit write to one bank           The commit write wins the bank. The AXI beat that needs the bank
                                                waits one cycle for each conflicting commit. Whether a read of words
                                                that no doorbell has announced yet returns old or new data is free.
                                                A batch's words are written before its doorbell can leave, so a read
                                                issued after the doorbell always returns the committed words.
Two ports to one ring                           The ingest arbiter grants one message per cycle, round robin over
                                                ports. The order between ports is free. Messages from one port to
                                                one ring commit in the order they were sent, refused ones included.
Head return and commit on one ring              A head return transferred at edge E is used by the space check of
                                                every op whose I3 begins at edge E + 2 or later (section 3.5).
                                                Earlier ops use the old head and may be refused, in which case they
                                                are offered again.
Head return and batch close on one ring         The closed end is updated at the close's I4. A head return checked in
                                                the same cycle uses the old closed end. Cores never see this, since
                                                the doorbell leaves after that I4.
Register write to the handler map in traffic    The write takes the op slot and writes the macro at the end of I1.
                                                Messages granted before the write's grant use the old entry, and
                                                messages granted after it use the new one.
Handler map read through the ring in traffic    The read takes the op slot and returns the entry as it is in its I1
                                                stage. Messages use the slot in other cycles, so no message waits
                                                for a read beyond one cycle of slot priority.
Age seal and commit on one ring                 The ops pass I3 in grant order and each sees the other's ring state.
                                                A seal after a closing commit finds an empty batch and does nothing.
                                                A seal after a commit that did not close seals the batch with that
                                                message in it. A seal that finds the doorbell slot full marks the
                                                batch due. A commit after a seal opens the next batch.
Two commits one cycle apart, slot full          The second commit sees the slot flag set by the first at the end of
                                                its I3, so it marks the batch due. No doorbell is lost.
Refusal for room and another op on one ring     ECO 1. The ops pass I3 in grant order and each sees the other's ring
                                                state through the bypass. A refusal after a closing commit or seal
                                                finds an empty batch and changes nothing. A refusal after a commit
                                                that did not close closes the batch with that message in it, or marks
                                                it due if the slot is full. A second refusal, and a commit, after a
                                                refusal that closed find the next batch empty. A refusal after one
                                                that marked the batch due is refused by the due flag and changes
                                                nothing. A seal after a refusal that closed does nothing, and a seal
                                                that finds the batch due closes it with reason 0 once the slot is
                                                empty.
Head return and refusal for room on one ring    ECO 1. An op whose I3 begins before edge E + 2 uses the old head
                                                (see the head return row). If it is refused for room, it closes the
                                                open batch as any refusal for room does, so the batch is announced
                                                early with reason 0 although the new head would have let the message
                                                fit.
CONTROL, RING_LIMITS or RING_AGE write          The write is applied at one core_clk edge. Limits are read in I2, so
in traffic                                      an op in I2 or I3 at that edge may use either value, and the order
                                                is free.
Ring reset during a frame                       Every node drops the frame it holds, and ring_out_valid is low from
                                                the first ring_clk edge of the reset. The host discards a frame of
                                                fewer than 7 bytes. An access already handed to a register domain
                                                completes there, but its response is lost.
Register access to a domain in reset            The access is not performed and the response carries the error bit.
                                                This also holds when the domain enters reset while the access waits
                                                in its handshake.
Core reset with a burst in progress             The burst is abandoned. axi_rvalid is low from the first core_clk
                                                edge of the reset, and no further beat of that burst is sent.
Port reset with a message on the word           The partition flushes its FIFO. The top keeps every message whose
interface                                       last word has crossed (word_valid and word_ready high), and commits
                                                it as usual. This includes a last word taken at the first core_clk
                                                edge of the port's reset as the top sees it, since word_ready comes
                                                from a flop and can still be high in the cycle that ends at that
                                                edge. The top discards the port's partly assembled message and a
                                                word that is not a last word. A port reset therefore loses exactly
                                                the messages not wholly taken into the top (specification, section
                                                6.2).
==============================================  ===================================================================
