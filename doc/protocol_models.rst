Protocol models
===============

We check the ordering rules of the directory, the host link and the mirror link with four
Murphi models in ``protocol/``. Three of them work at the message level, where every
message that a state does not expect is an error. The fourth runs the commit loop cycle
by cycle with its tables. Each model is small, at the size where requests just collide,
and explores every interleaving at that size.

============================  ==================================================================
Model                         What it covers
============================  ==================================================================
``message_directory.m``       update walks and commits with the generation check and walk-ahead
                              validation, the walk-cache port (fills, write-through, scrub),
                              node free, reclaim and reuse with the publish barrier
``message_link.m``            host link sequence numbers, acknowledge after store, go-back-N,
                              training, and resets of the receive or transmit side alone
``message_mirror.m``          two D controllers: commit before acknowledge, acknowledge
                              timeout, link loss, partner restart (fresh flag and boot epoch),
                              RESYNC and ``VOLUME_SYNC``
``commit_loop.m``             the commit loop cycle by cycle: count and occupancy tables with
                              forwarding, pending writes, free lists, reclaim queue,
                              generations and their copies in the pipes, node stamps, the
                              written-through horizon, holds, copy-on-write after a clone
============================  ==================================================================


Running the models
------------------

``make -j3 model`` generates C from each model with rumur, compiles it with
``cc -O2 -mcx16``, and runs the verifiers one after another with four threads each. The
build folder is ``build/murphi``. Every model must pass, and every variant listed in
``protocol/variants.txt`` must fail.

Each model has one boolean constant per fix, named ``FIX_...``. A variant is the model
with one of them set false. The make fragment writes the variant with ``sed`` and stops
if the substitution does not change exactly one line. ``protocol/run_model.py`` judges
each run from the verifier's closing summary. A run without the summary (a crash, a
time-out after 300 s, a killed process) is a failure. A variant must break one of the
properties listed for it. Where a missing fix shows up in many ways the list says
``any``, which accepts every property the model names but none of its own size limits
(messages that begin with "model limit") and no verifier error such as a read of an
undefined value. The four threads decide which counterexample is reported first, so a
variant can fail on a different property from one run to the next.

Deadlock freedom is checked in two ways. The verifiers run with
``--deadlock-detection stuck``, and each model has a rule that is enabled only in a
finished, quiescent state, so any other state without a successor is reported. The link
and mirror models, which have cycles (timers that resend), also carry a liveness
property, that a settled state with both sides up can always be reached.

Properties
~~~~~~~~~~

==========  ===================================================================  =======================
Kind        Property                                                             Models
==========  ===================================================================  =======================
ownership   every node is free, live or queued for reclaim, and in one place     directory, loop
ownership   a free node is clean, also counting writes still queued              directory, loop
ownership   counts equal live references, occupancy equals valid entries,        directory, loop
            at quiescence
data        every lookup result is a state its window allows, and never a fault  directory, loop
data        every update answers what the reference gives in arrival order       directory, loop
data        the SRAM directory equals the reference at quiescence                directory, loop
data        a volume in sync has the owner's copy on the partner                 mirror
order       an update is answered OK only after the partner wrote it through     mirror
order       each request reaches the core exactly once and in order              link
order       records are applied in order and never twice                         mirror
progress    a retried lookup walk keeps its result, an update walks at most      directory, loop
            twice
deadlock    no stuck state, and for link and mirror a settled state stays        all
            reachable
==========  ===================================================================  =======================

A lookup's window follows the specification, section Ordering. At arrival the lookup
may see the state after the highest-numbered update answered so far, or after any later
update that has arrived. Each update that arrives while the lookup is pending adds its
state to the window. Updates execute in a reference copy at arrival, so the window is a
set of values of the one segment.


Directory messages
------------------

The model has two volumes A and B of depth 2, with two entries per node. A and B each
start with segment (0, 0) mapped, so their top nodes sit in bank 0 and both leaves in
bank 1, and no leaf is free. Two updates, one lookup and one injected single-bit error
make up a run. An update is a SET of any segment with mask 1 or 2, a CLEAR of a whole
descriptor, a DROP or a CREATE. Two update slots walk ahead of the loop.

Each SRAM bank is a queue of reads and writes, completed in order. A read completion
hands its data to the waiting walk and sends a fill to the walk-cache port. A write
completion updates the bank and sends the write-through. With one port in completion
order, the model applies the write-through in the same step as the completion, because
nothing is answered in between. Without rule 5 the fills take a second port of their
own.

The loop commits the head update in one step, reading what it changes through
forwarding from its writes still queued, and using the walk's values otherwise. A SET
that installs a new leaf issues the leaf write, then waits at the publish barrier before
the pointer. Trickle and forced reclaim are loop steps of one entry each. Scrub requests
from corrected reads are loop steps that re-read the entry through the bank queue.

Commit loop, cycle by cycle
---------------------------

Volume A starts with segment (0, 0) mapped and B is empty, ready for a clone. Bank 0
holds three top nodes and bank 1 three leaves. A run is three updates from a menu
(CLONE A to B, SETs of three segments of A, a SET of B, a freeing CLEAR of A, DROP of A)
and one lookup of one of four segments.

Each rule firing is one core cycle, and its parameters say what else happens in that
cycle: a request arrives, bank 0 or bank 1 completes its oldest write, a walker reads
its next node. When the head update starts, the loop turns it into a plan of steps (a
write, a pointer publish, a count or occupancy update, the odd generation, a wait, a
root write, a reclaim step) and runs one step per cycle. Count and occupancy updates
take a modify stage and a write stage. The modify stage reads the RAM before the write
stage's value has landed, so the bypass from the write stage is what rule 1 asks for.
The pipes see the volume table through a copy two cycles behind, and the hold reaches
the engine one cycle after the pipe sets it.

Only the stalls that the specification states are in the loop: the publish barrier,
the two cycles after an odd generation, the second walk waiting for the written-through
horizon, the hold, and answers waiting for their writes (for the horizon, with the
amendment under Findings). The model added two stalls of its own, also under Findings,
to make the hold work.

The engine has since dropped some of those stalls, and the models were not run again
on the new rules. Its walks record the issued horizon instead of the written-through
one, and its second walk waits only until the loop's writes are issued, because the
engine's reads queue behind its writes in each bank, which the cycle model's walkers do
not do. The even generation now trails the commit and a later commit of the same
volume extends the odd window. A stale walk may take the previous commit's path
instead of walking again, and node checks and staging read only the groups that a
node's group map marks. The publish barrier of a SET that only adds new nodes, and of
CREATE, waits for the clears of freed nodes rather than for every earlier write. None
of these is in a model yet.

Host link messages
------------------

DATA frames flow from the host to the engine, and CONTROL and INIT frames both ways.
Four request frames, a credit of two frames and sequence numbers modulo 8 stand for the
real sizes. The wire holds two frames each way. One frame may be damaged, and the engine
may reset its receive domain once and its transmit domain once. The engine's receive
side feeds the core through a crossing of two entries with two-bit pointers. Bit and word
alignment is a free event, since the physical layer is out of scope, and the 4 µs replay
timer and the 1 µs CONTROL timer fire whenever they are enabled.

Mirror messages
---------------

The owner's host sends three updates and at most one RESYNC of one owned volume. The
volume's content is its version, and the partner's copy is the version it last applied
plus a flag that says whether it has missed a record since its copy was last rebuilt.
At most two records are unacknowledged, standing for 256. The partner may restart once,
the link may be lost once, one INIT may be lost, and the acknowledge timeout may fire at
any time while a response is held. The host's ``VOLUME_SYNC`` write travels on the
register bus and lands at any later point.


Findings
--------

Each finding below is a counterexample to the specification's rules as written, not to
a shortcut of the model. The models carry the proposed fix under its own switch, and the
variant without it fails.

Answers out of order break the lookup window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 2 answers an update once its own writes are written through. An update with no
writes, or with writes to a quicker bank, is then answered before an earlier one. A
lookup that arrives after that answer must see the earlier update too, because the
window in the section Ordering is a prefix of the arrival order. Trace of variant
``message_directory.FIX_ANSWER_IN_ORDER``:

1. SET A (0, 0) mask 2 walks, commits, and queues its leaf write in bank 1.
2. CLEAR B (1, 1) finds the entry unmapped. It writes nothing and is answered INVALID.
3. LOOKUP A (0, 0) arrives. Its window starts after the CLEAR, so it must return mask 3.
4. The walk hits the old descriptor in the walk cache and returns mask 1.

Proposed text for rule 2: "An update is answered only after its own writes and those of
every earlier update have been written through to the walk cache, that is once the
written-through horizon has reached it, and in D after the partner's acknowledge."

Link training hangs when one side comes up first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A side is up once it has received an INIT after sending its own. An INIT that arrives
before the receiver has sent its own does not count, and an up side sends no more INIT,
so the other side can wait for ever. No frame has to be lost. Trace of variant
``message_link.FIX_INIT_ANSWER``:

1. Both receive sides are reset and both sides align. The engine sends INIT first.
2. The host receives it before its own INIT is out, so it does not count.
3. The host sends INIT. The engine receives it after its own and comes up.
4. The engine sends no more INIT. The host keeps sending INIT, the up engine ignores
   it, and no DATA flows again.

Proposed text: "INIT word 0 bit 30 is *answer*. A side that is up answers each INIT with
*answer* clear by one INIT with *answer* set. An INIT with *answer* set is not answered."
Keeping INIT every 64 words while up would also work, at about 6% of the link.

The restart check renumbers records already on the wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A restarted partner sets *fresh* in every INIT until its own link-up. An owner that
acts on every such INIT discards records it sent after its own link-up and numbers new
records from the partner's acknowledge again, so two records share a sequence number.
Trace of variant ``message_mirror.FIX_RESTART_CHECK_AT_LINK_UP``:

1. The partner restarts. The owner comes up on the partner's INIT, discards its records
   and sends a RESYNC record with sequence 1.
2. The partner, not yet up, sends another INIT with *fresh*. The owner discards the
   RESYNC record and numbers the next update record 1 again.
3. The partner stores the RESYNC record as 1, drops the update record as a duplicate,
   and acknowledges 1. The owner answers the update OK although the partner never had
   it.

Proposed text: "The owner checks *fresh* and the boot epoch once, when its side of the
mirror link comes up. An INIT received while up is only answered."

A ``VOLUME_SYNC`` write can clear a newer mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host clears out of sync through the register bus, which is not ordered with the
mirror link. Trace of variant ``message_mirror.FIX_GUARDED_VOLUME_SYNC``:

1. A RESYNC is answered OK and the host writes ``VOLUME_SYNC``.
2. Before the write lands, the partner restarts. At relock the owner sees *fresh* and
   marks the volume out of sync.
3. The write lands and clears the flag. The volume reads as in sync while the partner's
   copy is empty.

Proposed text: "The engine keeps a resynced bit per volume. An OK answer to RESYNC mode 1
sets it, and marking the volume out of sync clears it. A write to ``VOLUME_SYNC`` clears
the out-of-sync flag only while the bit is set." The host reads the volume row back to
see whether the clear took effect. The model's single RESYNC record stands for the whole
mode 1, 0 and 2 sequence.

Updates answered MIRROR_DOWN must mark their volume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification marks the volumes of released responses, but says nothing about the
updates that commit locally while the mirror is down. Trace of variant
``message_mirror.FIX_MARK_DOWN_UPDATES``: the link is lost, two updates are answered
MIRROR_DOWN, the link comes back, and the volume reads as in sync while the partner
lacks both updates. Proposed text: "Every update answered MIRROR_DOWN marks its volume
out of sync."

The hold does not make the retried walk safe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a cycle-level finding. If the hold is checked when a structural commit starts,
a copy-on-write that started earlier still makes the generation odd when its copies are
written, which is many cycles later (variant ``commit_loop.FIX_HOLD_AT_WINDOW``). With
the hold checked at the odd step, the retried walk can still start too early. The pipe
sees the generation two cycles late and the hold reaches the engine a cycle after it is
set, so the engine can make the generation odd in the cycle before it sees the hold
while the pipe's copy still shows it even (variant ``commit_loop.FIX_HOLD_SETTLE``).

Proposed text: "While a hold is set, a structural commit of the volume waits before it
makes the generation odd. The retried walk starts no earlier than three cycles after
the hold is set, and only while the pipe's copy of the generation is even."

Overlapping generation windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A freeing CLEAR of a volume and a DROP right behind it are both structural. The second
can start while the first window is still open, and the specification does not say what
it does to an odd generation. The cycle model stopped on this case before we settled it.
We extend the window: "A structural commit that finds the generation odd leaves it odd,
and the generation becomes even once every structural commit of the volume so far is
written through."


Decisions
---------

The specification is silent on the points below, and the models fix them as a user
would expect. Each is a candidate amendment.

1. A commit counts as written through only when the loop has run all its steps, the
   pointer publish and the trickle included, and all its writes are written through.
   The horizon, the generation window and the answer all use this.
2. Trickle reclaim steps belong to the update that triggered them, for its stamps and
   its horizon.
3. The retried lookup walk starts only while the pipe's copy of the generation is even.
   The hold is released when that walk ends, before the response is queued, so the
   hold never waits on the transmit path.
4. The generation is reset only by a core reset, never by CREATE, so DROP and CREATE
   cannot bring a volume back to the generation a walk started with. A first walk must
   end within 128 structural commits of its volume, which the models do not reach.
5. DROP of an invalid volume answers INVALID and changes nothing.
6. A write-through updates a walk-cache entry only when it is present. Allocating on
   write-through would be as safe with one port.
7. A scrub step re-reads the entry through the bank queue and writes the corrected
   value only if that read still reports a corrected error and no write to the entry
   has been issued since. The re-read does not stall the loop. A scrub request that
   finds the queue full is dropped, and a later read asks again.
8. The cycle model keeps the two cycles between an odd generation and the write that
   needs it, but could not show a case that needs them, because every walk reads for
   at least two cycles after it samples the generation. They stay needed for any walk
   that can end within two cycles of its start.
9. The host link's receive side keeps, outside its reset, the last sequence stored in
   the core (the ack) and the last sequence accepted into the crossing. A receive reset
   empties the crossing from both sides and restarts acceptance from the stored count.
10. A DATA frame ahead of the expected one by less than the credit is out of order and
    gets a NAK. Any other unexpected frame is a duplicate, dropped and acknowledged again.
    This needs the credit plus the crossing depth below 2048 frames, and the engine's
    64 frames are well inside.
11. TS1 from the peer declares the link lost only on an up link. While training, TS1 is
    ignored.
12. On a mirror timeout or link loss the held responses are released MIRROR_DOWN and
    their volumes marked, but the records stay in the replay buffer and are delivered
    after relock, exactly once. The freed slot is the response slot. While the mirror
    is down no record is made. The down state ends at the next link-up, or, after a
    timeout with the link still up, once every outstanding record is acknowledged.
13. Mirror acknowledges are cumulative and carry the last record written through. The
    mirror INIT carries the same value.
14. On a partner restart the owner discards its replay buffer and numbers its next
    record from the acknowledge in the partner's INIT. The partner's core reset restarts
    the mirror link's receive sequence.
15. The host clears out of sync only after the whole volume has been resynchronized and
    answered OK.


Counterexamples as tests
------------------------

Every variant's counterexample is a directed test. Where the case is a request pattern
it has a stream in ``tests/cases``, which the reference model and the top-level
testbench both run. Where it depends on timing that a stream cannot force, or on the
partner controller, which the stream format cannot drive, the testbench case is given
instead.

===============================================  ============================================================
Variant                                          Directed test
===============================================  ============================================================
directory ``FIX_ANSWER_AFTER_WRITE_THROUGH``     ``protocol_answer_after_write_through``: SET of a cached
                                                 entry, then after its answer a lookup of it
directory ``FIX_ANSWER_IN_ORDER``,               ``protocol_answer_in_order``: SET, then a CLEAR that writes
loop ``FIX_ANSWER_IN_ORDER``                     nothing, then a lookup. The testbench holds bank B's write
                                                 responses until the CLEAR is answered and sends the lookup
                                                 at once
directory ``FIX_WALK_VALIDATION``                ``protocol_walk_ahead_lost_mask``: two SETs of one segment
                                                 back to back, and a CLEAR that frees the leaf with a SET
                                                 behind it
loop ``FIX_WALK_VALIDATION``                     ``protocol_walk_ahead_new_leaf``: two SETs under one empty
                                                 top entry back to back
directory ``FIX_PUBLISH_BARRIER``                ``protocol_reclaim_reuse_barrier``: a leaf freed by reclaim
                                                 and taken at once by another volume, with lookups of its
                                                 old entries (the CLEAR case is ``node_reuse_stale_entry``)
directory ``FIX_ONE_CACHE_PORT``                 ``protocol_fill_after_write_through``: lookup and SET of one
                                                 entry back to back, then a lookup after both
directory ``FIX_SCRUB_RECHECK``                  ``protocol_scrub_after_free``: corrected read, then a CLEAR
                                                 that frees the leaf. The SRAM image comparison at the end
                                                 catches a write-back
directory ``FIX_GENERATION_CHECK``               ``protocol_lookup_races_drop``: lookups racing DROP and
                                                 its trickle, none may answer REFCOUNT
directory ``FIX_LOOKUP_HOLD``,                   timing. A lookup of a volume while a freeing CLEAR and then
loop ``FIX_HOLD_AT_WINDOW``,                     a DROP of it commit, and a lookup of a clone while a SET
loop ``FIX_HOLD_SETTLE``                         copies its path. At the end the restart counter must equal
                                                 the hold counter, since each lookup restarts at most once
loop ``FIX_TABLE_FORWARDING``                    ``protocol_reclaim_back_to_back``: DROP of a top with three
                                                 pointers, reclaimed in consecutive steps
loop ``FIX_ENTRY_FORWARDING``                    ``protocol_reclaim_in_flight_entry``: SET that installs a
                                                 leaf, DROP right behind it
link ``FIX_ACK_AFTER_STORE``,                    ``protocol_link_resets_exactly_once``: updates that answer
link ``FIX_SEQUENCE_OUTSIDE_RESET``,             differently when run twice, around receive and transmit
link ``FIX_TWO_SIDED_CROSSING_RESET``            resets in mid-traffic
link ``FIX_INIT_ANSWER``                         timing. After a transmit reset the host's link model sends
                                                 its first INIT only once it has received one from the
                                                 engine, and then no more. The link must come up within
                                                 100 µs
mirror ``FIX_HOLD_UNTIL_ACK``                    partner. The partner model delays its acknowledge, and no
                                                 response may arrive before it
mirror ``FIX_PARTNER_ACK_AFTER_APPLY``           partner. Two D instances, with the partner's SRAM write
                                                 responses held back. The owner's answer must follow the
                                                 partner's write-through
mirror ``FIX_MARK_ON_RELEASE``                   partner. The partner model withholds the acknowledge past
                                                 ``MIRROR_TIMEOUT``. The answer is MIRROR_DOWN and the
                                                 volume row shows out of sync
mirror ``FIX_MARK_DOWN_UPDATES``                 partner. Mirror link lost, updates answered MIRROR_DOWN,
                                                 relock. Every volume they touched shows out of sync
mirror ``FIX_BOOT_EPOCH``                        partner. Partner restart whose first INIT is corrupted.
                                                 After relock every owned volume shows out of sync
mirror ``FIX_GUARDED_VOLUME_SYNC``               partner. RESYNC answered OK, partner restart, then the
                                                 ``VOLUME_SYNC`` write. The volume stays out of sync
mirror ``FIX_RESTART_CHECK_AT_LINK_UP``          partner. Partner restart with the owner up first and
                                                 sending while the partner still sends INIT with *fresh*.
                                                 No update is answered OK that the partner lacks
===============================================  ============================================================


What the models leave out
-------------------------

The directory model has no CLONE and no copy-on-write, which the cycle model covers,
and only depth 2. It has one lookup context, no range lookups, no uncorrectable errors
or quarantine, no walk-cache eviction (so each entry misses once), no merged fills, no
512-step cap, no SRAM-domain resets and no D pools.

The cycle model has no walk cache, since walks read SRAM directly, and the REFCOUNT
check reads the count RAM rather than the pipes' copy. It has no forced reclaim, because
the free lists never run dry at its size (a dry list stops the run as an error), no
scrub, and no SRAM reads by the loop, since staging comes from the walk. It cannot show
the publish barrier's counterexample, which needs a node freed by one volume and reused
by another, about five requests. The directory model shows it.

The link model carries data in one direction. Alignment, the timers and the link-loss
detectors other than TS1 are free events, and the core reset with its *fresh* INIT on
the host link is not modelled.

The mirror model has one owned volume, records in one direction only, and no restart of
the owner. RESYNC is one record that rebuilds the volume. The partner's result check
(MIRROR_DIVERGE) and divergence of pool capacity are not modelled, and the link layer
under the mirror is taken as exactly-once, which the link model checks on its own.
