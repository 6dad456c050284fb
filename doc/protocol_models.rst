The ring protocol and the update pipeline are checked by two explicit-state Murphi models in model/murphi/, run by
Rumur. Each model is written at the smallest size at which requests collide, and each checks the rules of this
specification as written. Where a rule left a choice open, the model takes the choice listed under the decisions
below, and the RTL must make the same one.

Ring protocol model
~~~~~~~~~~~~~~~~~~~

ring_protocol.m follows messages, not cycles. Two ports send messages of 1 or 2 words to two rings of 4 words. Ring 0
has a count limit of 2 and ring 1 a byte limit of 3 words, and an age seal of either ring may arrive at any moment, so
late seals and seals that race a closing commit are included. A commit checks space against the head, updates the batch
counts and closes the batch or marks it due as the limits require. A closed batch waits in its ring's doorbell slot,
passes through the one doorbell output register and is taken by the ring's core, which reads it at once. The core
returns its head later, possibly after several batches, through a one-entry consume channel, and the top checks the
head against the closed end.

Every transfer is a typed message. A doorbell that does not start where the previous batch of its ring ended, or a head
return beyond the closed end, is an error. The model checks the properties listed below.

=================  ==================================================================================================
Property           Check
=================  ==================================================================================================
ownership          every ring word is owned by exactly one of free, written, closed and with the core, and each owner
                   agrees with the pointers (head, core read pointer, batch start, tail)
data               every word the core reads holds the message, word index and length that the log of commits holds
                   for it
order              the core reads the messages of a ring in commit order, and each exactly once
count limit        no batch holds more messages than its ring's count limit
deadlock           from every reachable state, a state with every port, slot, channel and ring empty can be reached
                   (Rumur liveness property, proved over all states)
=================  ==================================================================================================

Ring pointers are held as offsets from the head, so the model does not check the modulo-2048 pointer arithmetic. Each
port holds one message, refused or new, and ring 0 takes one-word messages only. Payload words carry a one-bit tag that
alternates per commit instead of the port number. Commit and payload write are one step. These cuts were needed to
bring the run from over 114 million states, unfinished after 30 minutes, to the figure below. The second assembly
buffer, the I0 to I4 timing and the slot flags are covered by the pipeline model.

Update pipeline model
~~~~~~~~~~~~~~~~~~~~~

update_pipeline.m is cycle by cycle. One rule is one core_clk cycle in which every stage works on the state at the
start of the cycle. Message arrivals into the assembly buffers, the passing of an age limit, head returns and handler
map requests happen between cycles, in any order and number. Two ports with two assembly buffers each send messages of
1 or 2 words to two rings of 2 words. Ring 0 has count limit 1 and ring 1 a byte limit of 2 words. The model holds the
following tables and flops:

* the assembly buffers, in age order, with a flag for a message between I0 and its I3 verdict
* the ops in I1 to I4, with the row read at the end of I2 and the row written at the end of I3
* the ring state rows, written at the end of I3 by every ring op and read with old contents on a same-edge write
* the one-deep bypass, taken when the previous op was a ring op on the same ring
* the doorbell-slot flag set at I3, the descriptor written at I4, and the doorbell output register
* the due flag and its reason, the open and expired flags of the seal timer, and the registered seal requests
* the round-robin pointers of the seal and doorbell arbiters, and a pending handler map access

Only the stalls and bypasses that this specification states are modelled. A port is granted again in the cycle after
its verdict, so at most every fourth cycle, and the oldest waiting message of the port is offered. A seal op is granted
only from a registered request, never for a ring whose slot has filled since or that has a seal op in I0 to I4. The
properties are listed below.

=====================  ==============================================================================================
Property               Check
=====================  ==============================================================================================
bypass                 the row seen at I3, from the bypass or the macro, equals the ring's true state
order                  a message is never committed while an older message of its port to its ring waits
no lost doorbell       I4 never writes a descriptor into a slot whose descriptor has not left
no duplicate           each doorbell starts where the previous doorbell of its ring ended
no empty doorbell      each doorbell carries at least one message and one word
age reason             a batch closed for age has passed its age limit
seal wait              a registered seal request is granted within 2 cycles
doorbell wait          a written slot leaves within 2 cycles with db_ready high
limits and due         no batch exceeds its count limit, and a due flag is set only for a batch with messages
=====================  ==============================================================================================

Drops, handler map contents, payload and AXI reads are left out. The head is read at I3, where the RTL reads it at I2 one
cycle earlier. That can only refuse a message that would just have fitted, which takes the same retry path. The
model has no liveness property, because Rumur's liveness proof did not finish within five minutes on this state space.
The bounded waits above stand in for it, and the deadlock property of the ring protocol model covers the protocol as a
whole. The slot priority case needs four ports, so a second run uses four ports that send one-word messages to ring 0
only. Its cover statements are removed, since that traffic cannot reach them.

Results
~~~~~~~

The figures below were printed by make model with 4 threads. Each counterexample run switches exactly one rule of this
specification off through a model constant and must end with the error named, and it runs without symmetry reduction so
that its trace names the ports as they are. The state counts of those runs vary from run to run, because the threads
stop at the first error.

=====================  ======================================  =====================================  ===========  ======
Run                    Configuration                           Outcome                                States       Time
=====================  ======================================  =====================================  ===========  ======
ring_protocol          as specified                            no error, liveness proved              1,329,720    38 s
ring_due_open          messages join a due batch               batch within its count limit fails     1,420        0 s
pipeline               as specified                            no error                               20,493,802   185 s
pipeline_four_ports    4 ports, ring 0 only                    no error                               39,660       1 s
case_refused_ahead     grant before the previous verdict       message committed ahead                38,130       0 s
case_double_close      slot flag set at I4                     doorbell slot overwritten              93,527       1 s
case_late_seal         seal of an empty batch not ignored      due only for a batch with messages     519,468      3 s
case_seal_starvation   messages ahead of seals, 4 ports        waiting seal granted within the bound  450,576      6 s
case_early_doorbell    doorbell arbiter uses the I3 slot flag  doorbell for an empty batch            7,558        0 s
=====================  ======================================  =====================================  ===========  ======

The largest run (pipeline) used about 1.2 GB. In the passing runs every cover statement was hit, so each review case
below is reached and handled. Among them are a message refused for space ahead of a younger message to its ring, a
message refused while its batch is due, a commit one cycle after a close that finds the slot full, and a seal that
reaches I3 just after a commit closed its batch.

What the models found
~~~~~~~~~~~~~~~~~~~~~

The rules as written hold in both models, with one addition. The slot flag is set at the end of I3, one cycle before I4
writes the descriptor. A doorbell arbiter that picks full slots by that flag moves the slot in the I4 cycle of the close
and sends the previous contents of the descriptor register, which is a doorbell for an empty batch or a duplicate
(early-doorbell). The slot therefore takes part in the doorbell arbitration only from the cycle after its I4, as section
12.1 states.

The other counterexamples confirm that each rule is needed. Without the wait for the verdict, a refused message is
overtaken by its port's next message. With the slot flag set at I4, two commits one cycle apart both close a batch and
the second descriptor overwrites the first. Without the empty-batch rule, a late seal marks an empty batch due. With
messages ahead of seals, four ports whose messages to a due ring are refused fill every slot in a 4-cycle rotation and
the seal never runs. Without the due refusal, a batch grows past its count limit.

Decisions
~~~~~~~~~

The following choices were made where the rules left them open. The RTL and the testbench follow them.

* A port offers its oldest waiting message first. The ring is known only after the handler map read, so I0 cannot pass
  a refused message for a younger one to another ring. A port whose oldest message is refused therefore stalls its
  younger messages too.
* Every ring op, refused or not, writes its row at the end of I3 and becomes the bypass source for the next op. No
  other forwarding is needed, because an op two cycles behind reads the macro after the write.
* The slot has two flops. The slot flag, set at I3, serves the verdicts and the seal requests. The written flag, set at
  I4 with the descriptor, serves the doorbell arbiter. Both are cleared when the doorbell moves to the output register.
* When both limits are reached in one commit the reason is count. A due batch keeps its first reason, and a seal that
  finds the slot full sets reason age only on a batch that is not yet due.
* The byte limit is modelled in whole words, since the compare is the same at a scaled limit.
* A handler map access changes no ring state and is never a bypass source.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample became a directed testbench case, listed below. The stimulus of each case is given in
tests/cases/protocol_cases.txt, typed from the model traces and scaled to the full ring size.

======================  =====================  ====================================================================
Case                    Run                    Expected in the testbench
======================  =====================  ====================================================================
refused-ahead           case_refused_ahead     the younger message to the ring commits only after the refused one
double-close            case_double_close      two doorbells of one message each, in order, none lost
late-seal               case_late_seal         one doorbell for the closed batch, no empty doorbell, no due left
seal-starvation         case_seal_starvation   the due batch is sealed within 2 cycles, and the retried messages
                                               then commit
early-doorbell          case_early_doorbell    the first doorbell carries the closed batch's start, words and count
due-refusal             ring_due_open          no doorbell carries more messages than the ring's count limit
======================  =====================  ====================================================================

Running the models
~~~~~~~~~~~~~~~~~~

make model translates each run with Rumur, compiles the verifier with gcc -O2 -mcx16 and runs it with a limit of five
minutes, all under build/model/. The target fails if a passing run finds an error or does not finish, or if a
counterexample run does not end with its named error. Rumur is the Debian package rumur, and the target installs
nothing. The models are not part of CI.

ECO 1 models
~~~~~~~~~~~~

ECO 1 changes the I3 verdict of section 8.4. A message refused because it does not fit, to a ring whose due flag is
clear and whose open batch holds a message, closes that batch with reason 0 (ring full) when the doorbell slot is
empty, or marks it due with that reason when the slot is full. The message stays refused. Both models get the change
as a patch that make applies to a copy of model/murphi/, so the released models above are run as they are. In the
patched models the constant ROOM_CLOSE is true for ECO 1's rule and false for release 1.2's, and NO_LIMIT_RING takes
ring 1's count and byte limits and its age seal away. Ring 1 of such a configuration is still sealed while its batch is
due, since the seal arbiter serves due batches.

The following choices were made for ECO 1.

* The ring without limits or age seal is ring 1 of each model rather than a third ring, to keep the state space near
  the released one.
* A ring without limits or age seal always keeps its newest messages in an open batch, even with the change, so the
  empty state of the deadlock property can no longer be reached. The property now asks that every port, slot and
  channel can empty, that every ring with a limit or an age seal can empty, and that a ring without them can be left
  holding its open batch alone (batch start at the head). On the released configuration this is the property above.
* On release 1.2's rules the ring protocol model stops at Rumur's own deadlock check, a state in which no rule
  changes anything, before the liveness proof starts. That is the same property in its strongest form.
* The pipeline model still has no liveness property. A trial of "every port drains" as a liveness property, on
  release 1.2's rules with the ring without limits (6.6 million states), still had 6.2 million states unproved when it
  was stopped after five minutes, and the same configuration with ECO 1 has twice as many states. The model instead
  checks at every refusal for room that the refused message waits on something that frees the ring: closed words
  that the cores will return (batch start beyond the head), a batch that this refusal closes or marks due, or an age
  seal. The doorbell wait and seal wait bounds above limit how long a closed or due batch waits for its doorbell, and
  the ring protocol model proves that the cores' head returns then drain every port.
* A refusal that closes the batch is a ring op in I4 and the bypass source for the next op, as a closing commit is. A
  refusal that marks the batch due or changes nothing leaves the row as it was, so it is left out of I4 as in the
  released model.
* The reason code 0 is added to the model's reasons. A due batch keeps its first reason, since the refusal acts only
  while the due flag is clear.
* The pipeline run of the released configuration with the change took 320 s for 39.9 million states, over the limit
  of five minutes, so ECO 1's run of it sends one-word messages only to ring 0. Ring 0 closes every batch at the commit
  that opens it, so its open batch is empty at every refusal and the change never acts there.

The runs are listed below, with the figures printed by make model with 4 threads. The two stall runs keep release 1.2's
rule with the ring that has no limits or age seal, and they must end with the error named. Every cover statement was
hit in the passing runs that keep them. The two pipeline runs without covers are the four-port run, as before, and
the run without limits, in which no age seal can be requested, so the covers of a seal that meets a closed batch are
out of reach.

========================  ======================================  ==================================  ===========  ======
Run                       Configuration                           Outcome                             States       Time
========================  ======================================  ==================================  ===========  ======
eco1_ring_protocol        as specified, with ECO 1                no error, liveness proved           4,121,116    115 s
eco1_ring_no_limit        ring 1 without limits or age seal       no error, liveness proved           1,824,678    40 s
eco1_ring_stall           as above, release 1.2's rule            deadlock                            1,009        0 s
eco1_pipeline             as specified, one-word messages to      no error                            15,008,831   125 s
                          ring 0
eco1_pipeline_four_ports  4 ports, ring 0 only                    no error                            39,660       1 s
eco1_pipeline_no_limit    ring 1 without limits or age seal       no error                            14,173,209   110 s
eco1_pipeline_stall       as above, release 1.2's rule            message refused with nothing to     2,403        0 s
                                                                  free its ring
========================  ======================================  ==================================  ===========  ======

The shortest counterexample of each stall run, from a run with one thread, is given below. Runs with 4 threads stop at
the same error, but their traces can be longer.

* Pipeline model, ring 1 of 2 words. Port 0 holds A (1 word) and port 1 holds B (2 words), both for ring 1. A is
  granted at n and B at n+1. A commits at I3 in cycle n+3 and leaves 1 word free in an open batch that no limit
  closes. B reaches I3 at n+4, takes the row from the bypass and is refused. Nothing is closed or due and no word is
  announced, so no head can return and B is refused at every later offer.
* Ring protocol model, ring 1 of 4 words. Port 0 commits 1 word and then 2 words to ring 1, and then each port holds a
  2-word message for it. Both are refused, the 3 words of the open batch are never closed, and no rule changes the
  state.

With ECO 1, B's first refusal closes the batch with reason 0. Its doorbell leaves, the core returns the head, and B
commits at its next offer after that. The pipeline trace, scaled to rings of 32 words, is the stimulus of ECO 1's
directed testbench case for a ring without limits or age seal.

The ECO 1 runs also found a race that release 1.2 already has. A seal op that is still in I0 to I2 when a commit, or
with ECO 1 a refusal for room, closes its batch at I3 reaches I3 one to three cycles later. If the ring's next batch has
opened in between, the seal closes that batch for age at once, or marks it due with reason age if the slot is still
full, because a seal acts on any batch with messages (section 8.4). The batch is closed early with reason 3, and no
message or doorbell is lost. In the released pipeline model ring 0 closes every batch at its commit and ring 1's byte
limit closes a batch only when the ring is full, so no next batch can open in time. The released model reaches the race
when its rings are given 3 words, where the byte limit of 2 words leaves room. A refusal for room leaves room too, so
ECO 1's pipeline model reaches it at its own size. Its age reason property therefore also accepts a batch closed for age
that a seal op granted for the previous batch of its ring has taken, and a cover shows that this is reached. The bound
of section 10 on the time at which an age seal closes a batch holds only when no close meets a seal op in flight. ECO 1
does not change this behaviour.

make model applies the patch under build/eco1/murphi/ and runs ECO 1's models under build/eco1/model/, with the same
run rule, time limit and checks as the released runs.
