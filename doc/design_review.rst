=========================
ARRAS-AMQ design review
=========================

1 Result
========

The plan was reviewed before design work by working concrete cases through it. Findings R1 to R12 come from that review,
R13 to R17 are cases found while the specification was written, R18 and R19 were found while the RTL was written, and
R20 to R26 were found while both levels were closed for hand-off. R27 to R37 come from the review of the spread top
floorplan of release 1.1, given only the requirements, the specification and the plan, and R38 was found in its runs.
R39 to R43 come from the review of the top's clock structure of release 1.2, given only the requirements and the
specification with its new section 17.5, and R44 to R51 were found in the runs and tests of that release. R52 to R59 come
from the review of ECO 1, given only the requirements, the specification and the change, with worked cases, and R60 is
the hazard that ECO 1 removes, shown by the protocol models and the bench. R61 to R64 are the faults that ECO 2 mends,
found on release 1.3 by worked cases against the specification, and R65 to R67 were found in ECO 2's layout runs and
tests.
Each finding is listed with its failing case, severity, fix and the run that covers it. Testbench runs are named by
their plusarg (test=NAME), flow runs by their stage or their run record's title, and the protocol models and the capture
mask by their make targets. Section numbers refer to the ARRAS-AMQ specification.

The findings and their state are listed below.

===  ========  ===========================================================  ==========================================  ================================
ID   Severity  Failing case                                                 Fix                                         Covered by
===  ========  ===========================================================  ==========================================  ================================
R1   high      A 4-word commit moves the port FIFO's write pointer from 3   The committed-message count crosses in      tb test=workload and
               to 7 at once (Gray 000010 to 000100). The core side can      Gray code and steps by one. Message ends    test=reset_min, FIFO assertion
               sample 000000 and read 61 stale words as messages.           come from a last-word flag in each FIFO     of one-bit Gray steps
                                                                            entry (section 5).
R2   high      Ring 5 has 2 free words. Port 0 sends A (4 words) and then   Two assembly buffers per port, each freed   tb test=ring_full, order checked
               B (1 word) to it. With one buffer, A is refused at I3        by its I3 verdict, and no new grant to a    by the scoreboard, and
               after B was granted, so B commits first or A is lost.        port before that verdict (section 7).       test=saturate for 460 Gb/s
R3   high      Count limit 1, db_ready low, messages A and B to ring 7 one  Slot flag set at the end of I3, descriptor  tb test=ring_full, pipeline
               cycle apart. B reads the slot empty in I3 while A fills it   written at I4, seals only for empty slots   model (double-close)
               at I4, and A's doorbell is overwritten.                      (section 8.3).
R4   high      About 1,262 macro input pins at 50 ps hold and 524 word      Macro clock pins clocked about 40 ps ahead  726 hold buffers, 1.57% of cell
               interface bits at up to 100 ps skew need 284 to 505 um2      of their drivers, word interface registers  area, in the partition (the run
               of delay cells against about 278 um2 at the top.             balanced within 30 ps (section 21), chains  record 'amq_port to GDS and
                                                                            ordered by clock gate within each tree      sign-off'), and at the top the
                                                                            (section 17.1).                             hold-buffer report of the clock
                                                                                                                        tree and route stages per
                                                                                                                        interface, flat timing
R5   high      After a core reset alone, ring 3's tail stays 40 in the      Initialization walk after every core        tb test=resets (core reset in
               macro while its head resets to 0, so the ring reads 40       reset, word_ready low until done, macro     traffic, then every ring), and
               words full. An unknown address makes a bank unknown.         enables from reset flops (section 8.6).     the four-state simulation
R6   medium    With a clock mux in each level, partition flops take         One clock mux per functional clock at the   sign-off shift mode at both
               scan_clk through their own mux, unbalanced against the       top's entry. The partition has no scan_clk  levels and flat shift timing
               top, and word interface paths are still timed in shift.      and no mux (section 17.2).
R7   medium    The kit's memory models OR each write into the old word,     The project's own overwrite models of all   tb test=ring_full (wrap twice,
               so the 17th message to ring 0 reads back new OR old, and     three macros with the kit's pin names.      every word read back)
               the two-port model does not compile.
R8   medium    Four ports at line rate offer 200 Gb/s, about 0.29           A run with 1.25 ns port clocks measures     tb test=saturate (ingest_gbps)
               messages per cycle, so ingest capacity cannot be measured    ingest, a line-rate run measures the line   and test=workload (line_gbps)
               at the specified clocks.                                     (section 19).
R9   medium    Cells in a 10 um channel beside a macro get no well tap,     Every row segment is tapped, channels       top floorplan stage, which found
               because the flow skips rows under 14 um.                     included (section 20.4).                    a tap in each of its 3,296 row
                                                                                                                        pieces, and the sign-off early
                                                                                                                        placement check of the top
R10  medium    With the handler map in its own band, 61 um partitions,      Handler map and ring state macros move      top floorplan stage (die height
               84 um banks and the 42 um handler map leave about 8 um for   into the macro row (section 20.2).          187.92 um, north band 19.84 um),
               the north band.                                                                                          floorplan check of bands and
                                                                                                                        channels
R11  low       At 48 rings a ring has 42 words, and a message at offset 40  Each ring owns the largest power of two of  tb test=ring_full built at 16
               puts two of its words in banks 0 and 1 in one cycle.         words not above 2048 / NUM_RINGS.           and 48 rings outside sign-off
                                                                                                                        (make bench-rings)
R12  low       A one-word message is one beat holding the header and its    The half-beat tkeep rule applies only to a  tb test=errors and
               word, so the half-beat tkeep rule would reject it.           last beat after beat 0 (section 3.1).       test=workload (one-word
                                                                                                                        messages on every port)
R13  high      Ring 3 is full with an open batch whose age has expired.     Slot priority: handler map access, then     tb test=ring_full
               Four ports retry refused messages to it in every cycle.      age seal, then message. A seal fills the    (seal-starvation), pipeline
               If messages take the op slot ahead of seals, the seal that   doorbell slot, so seals cannot starve       model with priority on and off
               would free the ring never runs.                              messages in turn (section 7.2).
R14  high      The partition sends 16 credits just after port reset while   port_rst_n also resets the MAC's credit     tb test=resets and
               the MAC still holds its old ones (32 beats in flight), or    count, the MAC samples credits from cycle   test=reset_min, credit sum
               the MAC clears its count after the credits arrive (the       16 after release, and the partition waits   checked by the bench
               port stalls).                                                16 cycles before the first (section 4.3).
R15  medium    In capture every clock is scan_clk through trees of 350 to   List of cross-domain capture endpoints,     make capture-mask, which lists
               595 ps insertion. A capture path from a core_clk flop into   generated from the placed netlist by make   347 partition flops and 84 top
               a port_clk flop sees up to 245 ps of skew, and no timed      capture-mask and handed off for masking.    flops (at 32 rings)
               mode checks it.                                              Capture is not a timed mode (section
                                                                            17.4).
R16  high      During a core-only reset the port side kept taking beats     Flush the FIFO once at the start of the     tb test=resets and
               and returning credits but discarded the messages, which      core reset, withhold credits until it       test=reset_min, credit sum
               the MAC then took as delivered.                              ends, store and later deliver messages      and delivery checked
                                                                            sent on credits already held (section 16).
R17  medium    Ring 2 has count limit 4. Its age expires as the fourth      A seal of a batch with no messages does     tb test=ring_full (late-seal),
               message commits. The seal op reaches I3 one cycle after the  nothing (section 8.4).                      pipeline model
               commit closed the batch and sends a doorbell for an empty
               batch.
R18  high      Ring 4 has no count limit, a byte limit that its traffic     Software rule: every ring that a valid      tb test=ring_full
               never reaches and age 0. Its batch never closes and the      handler names has a non-zero age limit or   (never-closing): ring 4 set
               ring fills. The refused messages then hold their ports'      a count limit of at most RING_WORDS / 4     against the rule and by it
               assembly buffers, so every later message from those ports    (interface document, section 4.1).
               stops, whatever its ring.
R19  medium    RING_AGE is 40,000. The signed 16-bit deadline compare sees  Age limits restricted to 1 to 32,767 (0     tb test=seals (age-range): age
               the time base minus the deadline as +25,536 when the batch   for none), and the effect of larger values  limits 32,767, 32,770, 40,000
               opens, so the batch is sealed at once instead of after       stated (section 10).                        and 65,535
               40,000 ticks.
R20  high      The flow read the top's db_ready and doorbell port paths 15  Routed stages read their input's SPEF       make correlate-arras_amq on the
               to 20 ps better than sign-off did, so the ECO stage aimed    before the constraints, so that             worst 20 endpoints, run record
               at a figure that sign-off did not read (+22.2 ps in the      at_mean_arrival picks the port budgets'     'clean-checkout sign-off run'
               flow against +5.8 ps at sign-off, fifth top run).            reference pins on extracted wires, as
                                                                            sign-off does. The metrics export extracts
                                                                            with the kit's via resistances.
R21  high      db_ready reached the doorbell arbiter's pointer and its 32   One skid entry behind the doorbell output   tb runs with db_ready low
               slot flags in the same cycle, the top's worst setup path at  register. The arbiter sees only the         (per-ring order and the stall
               sign-off (+5.8 ps at SS).                                    registered skid flag, and db_ready steers   check of the scoreboard),
                                                                            the two registers alone (section 12.1).     sign-off slack
R22  medium    Synthesis mapped the test bypass of the top's core reset     The bypass is a kit AO22x1 cell inside the  sign-off crossings and equiv at
               synchronizer to an OA222 whose consensus term kept an arc    synchronizer wrapper at both levels, which  both levels, with no 'other'
               from core_rst_n while test_mode is 0, so 4,617 crossings     synthesis keeps (section 2.2).              entry for the bypass
               stood under scheme 'other'.
R23  medium    Three mutants survived the bench at RTL freeze: test_mode    The bench checks each reset's release to    tb test=resets and test=regs,
               inverted at a reset synchronizer's bypass, the handler       the edge (interface document, section 1.1)  sign-off mutants (run record
               map's chip enable stuck at 1, and an inverted write clock    and the whole register map. The ring-state  'clean-checkout sign-off run')
               at a ring-state macro.                                       macro model requires its write clock to
                                                                            rise with its read clock. The handler
                                                                            map's enable is specified (section 8.5)
                                                                            but shows at no port, so that mutant stays
                                                                            a survivor.
R24  medium    The kept bypass cells moved the partition's synthesized      The outline is frozen at RTL freeze and     sign-off goals (die_area_um2) at
               area by 0.5%. Its derived outline then took the other die    kept while the netlist fills at most 64%    both levels
               height and a die 3 um wider, which widened the top by 12 um  of its core (section 20.1).
               and put it over its 74,000 um2 goal.
R25  high      The search for a tap on the register tree also offered the   Taps are taken only below the net that the  sign-off equiv (macro inputs) at
               core_clk root net ahead of the core_clk/scan_clk mux.        pins were taken from, the mux's output,     the top
               Partition 2's core_clk pin was hung there, so it no longer   and the stage stops if that is more than
               took scan_clk.                                               one net (section 17.5).
R26  medium    Once the SPEF was read before the constraints, the shift     The stage's SPEF is read again once the     ECO stage report (shift hold
               scenes, defined later, were timed without wires. The top's   shift scenes exist.                         equal to the route stage's),
               ECO stage then repaired false shift hold misses of -86 to                                                hold-buffer own check
               -103 ps with 4,485 buffers.
R27  high      Word receive units in the east end column, which the first   The pairs stand at the die's ends and all   top global route, run record
               spread plan allowed as overflow, put 512 message bits        the top's logic between the inner pairs,    'top area recovery', attempts 2
               across banks 4 to 7: 1,736 signals against 1,353 tracks      so no unit lies beyond a pair (section      to 6
               over bank 4 (128%).                                          20.2).
R28  medium    The first spread plan compared its tracks with the 447 word  Demand is counted with every bus and        run record 'top area recovery',
               interface bits alone. With the bank buses a cut over bank 3  supply layer by layer, the logic band is    attempts 1 and 6
               carries about 1,220 signals, 101% of the plan's 1,213        6.48 um, and the pin channels carry soft
               tracks. The first trial then failed global routing with      placement blockages (section 20.2).
               2,074 nets against 1,291 tracks at x = 130.5 um.
R29  medium    The west flank and the east end of the first plan were too   The columns are gone: one logic region of   placement and route of the
               small for their units (66% and 77% of their rows before      203.5 um between the inner pairs holds      spread floorplan
               layout growth), while the pair columns stayed nearly empty.  every unit, 48.5% full after layout
                                                                            (section 20.2).
R30  medium    The seal arbiter in the east end stood 208 um from the       Both arbiters lie in the one logic region   sign-off slack at SS
               ingest arbiter on a one-cycle loop, about 40 ps of slack by  (section 20.2).
               estimate.
R31  medium    The pin channels inside the pairs are wider than 10 um       No change: the limit applies to the         own floorplan check (channels
               (10.064 um as placed), against the 10 um channel limit.      channels between the partitions, and        between partitions)
                                                                            release 1.0 had the same pin channels
                                                                            (section 20.2).
R32  medium    Section 22 gave the release 1.0 die's feed points, power     Section 22 gives the spread die's 40 VDD    sign-off ir on the spread layout
               density and current per feed point.                          and 36 VSS points, 1.70 W/mm2 and 3.8 mA a
                                                                            VDD point.
R33  low       The orientation of the centre macros was not stated. Placed  Handler map R0, ring state macros MY and    own floorplan check (macro
               R0, a ring state macro would face its pins into a gap that   stacked 2.16 um apart (section 20.2).       orientation)
               lies wholly inside the halos.
R34  low       The first plan called its macro row centred and every        The placed origins of the partitions and    floorplan stage report
               position rounded up, which its own figures contradict.       pairs are given (section 20.2).
R35  low       Section 20.4 gave release 1.0's 3,296 row pieces.            Both floorplans' counts are given.          floorplan stage (tap in every
                                                                                                                        row piece)
R36  low       Section 21.2 took the scan flop's hold as 0 ps, where        5 ps is used. The rows of one HB1 then      hold reports of both levels
               falling data needs +2 to +6 ps at FF.                        need 12 ps, which one HB1 still covers
                                                                            (section 21.3).
R37  low       Section 21.1 said that the top had no result, while section  Reworded.                                   none needed
               21.3 gave one.
R38  high      In the spread floorplan the far banks and partitions hang    Release 1.1 took 0.0040 ps per um squared   own check of skew across levels,
               on wires of 90 to 190 um, which the placement estimate       off a memory's hang estimate and 0.0015     run record 'top area recovery',
               reads 40 to 75 ps slower than routed. The far banks were     off a partition's. Replaced in release 1.2  attempt 6; run record 'release
               clocked 64 to 82 ps ahead of their drivers and the skew      by repeater chains and estimates from the   1.2'
               across the levels reached 128.7 ps at SS (own check).        extraction rules (R44, section 17.5).
R39  high      A ring-state macro's last stage, a BUFx24 over 30 um of M4   The last stage into two clock pins stops    own clock check (slew at every
               into rclk and wclk (2 x 25 fF), gives a 70.7 ps edge at SS   at 15 um (46.7 ps at SS on M4, section      clock pin, each corner and mode)
               and 62.4 ps at FF, over the 60 ps clock-path limit.          17.5).
R40  high      scan_clk reaches the port_clk muxes under the partition row  The repeaters follow the chain rules:       own clock check in shift mode;
               over 117 to 410 um. Unbuffered on M6 that is 60 to 467 ps    BUFx16f, stages of at most 80 um along the  run record 'release 1.2'
               of edge at SS; release 1.1's BUFx12f every 90 um on a        band above the partitions, the last one
               straight line left scan_clock_repeater_7/Y over the limit    above its mux (section 17.5).
               in the first trial's repair.
R41  medium    A chain's delay is not linear in its length: it steps by     The delay is fitted each pass to a fixed    tree stage log (pass lines) and
               18.8 ps at SS at each stage boundary, so a mean slope of     part, a part a stage and a part a um; a     the hung-pin table of run record
               0.41 ps per um mispredicts a 111 um chain by 18.4 ps.        candidate's delay uses its own stage        'release 1.2'
                                                                            count. Later passes rebuild only chains
                                                                            more than 5 ps off (section 17.5).
R42  medium    The lead and the word interface balance are set at SS. At    No change of the choice at SS: hold repair  hold reports of both modes, own
               FF the lead shrinks to about 14 to 41 ps, so the memory      works at every corner, and the word         clock check (word interface at
               inputs need more hold delay than section 21.3 assumed, and   interface registers stay within 30 ps at    each corner), hold-buffer check
               the word interface can drift by about 17 ps.                 every corner. Section 17.5 gives the FF
                                                                            lead.
R43  low       Section 17.5 quoted the stage edges without the wire's       The edges are quoted with the wire, per     none needed
               resistance and said that the wire never dominates; over      layer (section 17.5).
               80 um of M4 the wire sets most of the 46.7 ps edge.
R44  high      The router's estimates took the layer values alone and read  The tree stage's estimates follow the       hung-pin table of run record
               release 1.1's 147 um hang to bank 7 at 170.7 ps (324 ps of   kit's extraction rules; no correction is    'release 1.2' (tree estimate
               slew) where sign-off's extraction gave 92.4 ps (150 ps).     applied (section 17.5).                     against routed arrival)
R45  medium    With the extraction rules in every stage, the first trial's  The rules apply at the tree stage alone;    run record 'release 1.2', trial
               placement changed and the route stage's repairs left 34,290  the later stages estimate from global       1
               gcell edges over capacity, and global routing stopped        routes (section 17.5).
               (GRT-0232).
R46  low       Repair left cells whose outputs reach nothing (17 in         Each repair stage removes them by query     netlist read-back (fails on one
               release 1.1's final top, 70 after the first trial's          before legalizing; the top's read-back      such cell, negative case)
               placement repair).                                           fails on any.
R47  high      In func mode scan_clk is held low, so its chains to the      The scan_clk and hung chains are            run record 'release 1.2', trials
               port clock muxes are data nets, and the route stage's slew   dont_touch from the tree stage on (section  2 to 4; sign-off slack and
               repair re-buffered them. The way from scan_clk to            17.5).                                      electrical
               port_clk3's mux grew from 243 to 428 ps at FF in shift
               mode, every stream input of u_port3 missed hold by up to
               239 ps, and hold repair added 6,215 delay cells whose edges
               broke the slew limit (trial 2).
R48  medium    A net behind one assembly buffer word's clock gate branched  The ways between tree cells are at most 60  own clock check (slew at every
               78 and 65 um from its driver and gave its far buffer a 61.2  um (section 17.5).                          clock pin), run record 'release
               ps edge at SS, over the 60 ps clock-path limit (trial 4).                                                1.2'
R49  medium    The handler map macro's enable held at 1 survived the        The bench checks the enable rule of         tb test=errors, sign-off mutants
               bench, since the enable shows at no port.                    section 8.5 at the macro model's pins, on   (run record 'release 1.2')
                                                                            RTL and on every netlist that it runs.
R50  medium    Three partition mutants survived the bench of release 1.1:   The first two are proved to change no       make proof-hdr-check, make
               the port reset held at 1 at the header check's held final    output. The third answers a port register   proof-fifo-entry and make
               position, one port FIFO entry gate's clock inverted, and     read a cycle sooner with a count one cycle  proof-reg-rules with their fault
               the port bridge's acknowledge held at 1.                     older, and is proved to keep every stated   runs, make proof-reg-differ;
                                                                            rule of the register ring, which fixes      sign-off mutants
                                                                            neither, so it stays a survivor
                                                                            (integration notes, known weaknesses).
R51  low       A sign-off run with --only power read the top's power as     The record is renewed only by a whole       run record 'release 1.2',
               101.1 mW, where a whole run reads 107.0 mW, and a record     recorded run.                               section 6
               renewed from it failed the whole run's record check.
R52  medium    A refusal in the cycle after a closing commit to the same    The test reads the batch messages field of  tb test=refusals (closing commit
               ring must find the batch empty. With the seal timers' open   the row that I3 uses, from the macro or     then refusal, both slot states);
               flag, which changes at I4, as the test for messages, it      the bypass (section 8.4).                   make model (eco1 pipeline runs)
               would close an empty batch and send a doorbell of 0 words
               (ECO 1).
R53  high      A refusal that finds the slot full marks the batch due with  The due flag is a flop of its own beside    tb test=refusals (db_ready held
               reason 0. A design that codes 'not due' as reason 0 would    its 2-bit reason, and a seal of a due       low, one reason-0 doorbell after
               never mark it due, or would close it for age (ECO 1).        batch takes the stored reason, 0 included   the slot drains)
                                                                            (sections 8.4 and 10).
R54  medium    A refusal on a head one cycle old closes the open batch      Accepted and stated (section 8.4,           tb test=refusals (head return
               with reason 0 while the ring has just gained room (ECO 1).   interface document section 5). The          swept against the grant)
                                                                            reference model allows for the head of the
                                                                            cycle before.
R55  low       A seal op granted before a close reaches I3 after it, and    No change to the design, which ECO 1        make model (eco1 pipeline runs,
               can seal the next batch at once with reason 3, so reason 3   leaves as it is. Listed in the integration  with the age check that accepts
               does not prove that a batch aged. Release 1.2 has the same   notes' known weaknesses and the protocol    it and a cover of it)
               race, and ECO 1 makes it more frequent.                      models document.
R56  medium    A ring with no reachable limit and no age seal keeps its     Stated in interface section 4.1: software   tb test=misconfigured (final
               ports alive with ECO 1, but its last open batch is           that needs every message delivered keeps    RING_AGE write flushes exactly
               announced only when later traffic to it is refused.          the ring rule, and a RING_AGE write         the open batch)
                                                                            flushes the open batch.
R57  medium    Reason 0 is new to the doorbell, and a check that reasons    Section 12.2 lists reason 0 as ECO 1's,     tb test=workload, ring_full and
               are non-zero or that batches reach their count limit is now  and interface section 4.1 tells software    misconfigured; reference model's
               wrong. Rings with limits also get short reason-0 batches     to accept it on every ring. The reference   reason-0 checks
               when the cores return heads slowly.                          model checks that a reason-0 batch reached
                                                                            no limit and that a waiting message did
                                                                            not fit.
R58  high      The I4 of a refused op that closes must write the            The I4 close work follows the close flag    tb scoreboard (each batch starts
               descriptor and the closed end and no payload. Qualified by   alone, and the payload write the commit     at the previous end, sequence
               a commit, the slot would send its previous descriptor again  (section 8.4).                              steps by one); tb
               (ECO 1).                                                                                                 test=counterexample
R59  low       The ID register's reset value and the concurrent-requests    ID reads 0x414D5102 with ECO 1. The table   tb test=regs and resets
               table change with ECO 1, although the register map does      has rows for a refusal for room meeting
               not.                                                         another op and a head return, marked as
                                                                            ECO 1's.
R60  high      On release 1.2's rules a ring with no limit and no age seal  ECO 1's close on a refusal for room         make model (eco1 stall runs fail
               stops its ports: the models' stall runs and the bench's      (section 8.4).                              on release 1.2's rule, eco1 runs
               misconfigured run fail there, as the change intends.                                                     pass); tb test=misconfigured and
                                                                                                                        counterexample
R61  high      A port reset loses a message whose last word the top has     The input register keeps a last word        tb test=resets (reset_keep: a
               taken: a one-word message waiting in the input register, or  through the port's reset, and a word taken  waiting last word, and 64 reset
               a last word taken at the reset's first edge while the        at its first edge is judged a cycle later   points across a 4-word message),
               registered word_ready is still high (section 6.2).           (ECO 2).                                    WORDS_OUT compared after resets
R62  high      A batch whose deadline lies more than 32,767 ticks behind    A reached flag per ring holds the expiry    tb test=seals (age_expiry: full
               the time base reads as not expired until the time base       until the batch closes, and the seal        slot for 33,000 cycles, age 0
               wraps: behind a long full slot, while the age limit is 0,    request reads the flag (section 10, ECO     written meanwhile, batch opened
               or for a batch opened with age 0 (section 10).               2).                                         with age 0)
R63  medium    The top timed the port stream and credit budgets from the    ECO 2's constraints time them from the      sign-off of ECO 2 (slack, sdc);
               partition's clock pin, about 170 ps ahead of the             mean arrival at the partition's port        flat timing (check-flat-timing)
               partition's port registers at SS, so two of the four checks  registers, by a virtual clock at the
               were easier than the interface document's budgets.           partition's insertion.
R64  low       ring_clk skew in a partition was reported but not judged,    The clock tree check judges it against 80   check-clock-tree
               though the requirements limit every domain to 80 ps.         ps (section 2.1).
R65  high      The first form of R61's mend read word_last ahead of the     The reset's discard reads only the          ECO 2 layout runs (run record
               input register. Its path from the partition's output pin     registered word and ready (section 6.2).    'ECO 2'); sign-off slack
               missed setup by 465 ps before repair, against the top's
               share of 601 ps (section 6.3).
R66  medium    With the reached flag beside the compare, the seal request   The request reads the flag alone, one       ECO 2 layout runs; tb test=seals
               took the compare and four more gates: -411.5 ps before       cycle later, within the bound of A x P + 8
               repair and -143.1 ps after it.                               cycles (section 10).
R67  medium    With three corners in one session, the port constraints'     The flow's sessions take the fast corner's  ECO 2 layout runs; sign-off
               latency ran from the fast to the slow corner's sum, and the  sum at every corner, and sign-off reads     slack at each corner
               repair met false hold misses of 14 ps on three credits with  each corner alone.
               4,447 buffers.
===  ========  ===========================================================  ==========================================  ================================
