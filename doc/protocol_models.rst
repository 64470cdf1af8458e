Protocol models
===============

We check the ordering rules of the directory, the host link and the mirror link with five
Murphi models in ``protocol/``. Four of them work at the message level, where every
message that a state does not expect is an error. The fifth runs the commit loop cycle
by cycle with its tables. Each model is small, at the size where requests just collide,
and explores every interleaving at that size. The directory and loop models follow the
update engine as built, with the issued horizon, forwarded paths, the trailing even
generation, the new-node publish barrier and the group maps. The loop model also
follows the reworked walk tables of eight slots, where each read keeps its own horizon,
a stale walk reads again from its stale level, and walks behind the heads read an entry
again once a commit has rewritten it. The mirror model follows
the mirror link and hold unit of D, and the records model the engine's record port
between two D controllers.

============================  ==================================================================
Model                         What it covers
============================  ==================================================================
``message_directory.m``       update walks that read SRAM behind the loop's writes, the issued
                              horizon and forwarded paths, commits with the generation check
                              and the pending even generation, the walk-cache port (fills,
                              write-through, scrub), node free, reclaim checks by group map,
                              and reuse behind the new-node publish barrier
``message_link.m``            host link sequence numbers, acknowledge after store, go-back-N,
                              training with INIT sent until the peer shows it is up, and
                              resets of the receive or transmit side alone
``message_mirror.m``          two D controllers: record slot reservation, responses held until
                              the partner has written the record through, down mode on
                              timeout, link loss and partner restart, its end, duplicates after
                              a receive reset, discard and renumbering at a partner restart,
                              RESYNC modes 1, 0 and 2 (a clone rebuilt from its source), the
                              resynced bit, and training as on the host link
``message_records.m``         two D controllers mirroring each other: the update queue with
                              slot reservation, the record table with walks of its own, the
                              loop taking records and host updates in turn, acknowledges after
                              write-through
``commit_loop.m``             the commit loop cycle by cycle: count and occupancy tables with
                              forwarding, pending writes, free lists, reclaim queue, the
                              issued horizon and forwarded paths, the pending even generation
                              and the pipes' copies, the publish barriers, entry stamps, group
                              maps in staging and reclaim, holds, copy-on-write after a clone,
                              horizons per read, rewalks from the stale level, re-reads of
                              rewritten entries and the bank wait before the push
============================  ==================================================================


Running the models
------------------

``make BUILD=<folder> model`` generates C from each model with rumur, compiles it with
``cc -O2 -mcx16``, and runs the verifiers one after another with four threads each. The
build folder is ``<folder>/murphi``, and ``summary.tsv`` there has one line per run.
Every model must pass, and every variant listed in ``protocol/variants.txt`` must fail.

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
data        every generation is even at quiescence                               directory, loop
data        every update answers what the reference gives in arrival order       records
data        a volume in sync has the owner's copy on the partner                 mirror, records
data        a partner record reaches the owner's result                          records
order       an update is answered OK only after the partner wrote it through     mirror
order       each request reaches the core exactly once and in order              link
order       records are applied in order and never twice                         mirror, records
order       a record is pushed only into a free slot of the replay buffer        mirror
progress    a retried lookup walk keeps its result, an update walks at most      directory, loop
            twice
progress    a ready partner record waits for at most one host update             records
progress    a walk behind the heads is stale at the head only on its volume      loop
            row, on the commit just before it, or with a re-read still to make
deadlock    no stuck state, and for link and mirror a settled state stays        all
            reachable
==========  ===================================================================  =======================

A lookup's window follows the specification, section Ordering. At arrival the lookup
may see the state after the highest-numbered update answered so far, or after any later
update that has arrived. Each update that arrives while the lookup is pending adds its
state to the window. Updates execute in a reference copy at arrival, so the window is a
set of values of the one segment.


Results
-------

The table lists a run of ``make model`` on the models as they stand, with rumur
v2025.02.02 and three threads. The machine was shared with other jobs at a load of 20
to 24 on 15 cores, so the times vary from run to run (the loop model took 204 s in an
earlier run of the same form, and the directory model 143 s on four threads in the
previous round). Every model passed and every variant failed as it must. A variant's
result is the property of the first counterexample reported, which can differ in another
run.

=========  ==================================  =========  ==========  ===  ==========================================================
Model      Fix removed                            States       Rules    s  Result
=========  ==================================  =========  ==========  ===  ==========================================================
directory  none                                7,157,868  19,978,380  193  passes
link       none                                1,956,136   7,674,123   30  passes
mirror     none                                7,115,307  32,657,129  127  passes
records    none                                  443,044   1,836,356    2  passes
loop       none                                1,649,291   7,598,095  250  passes
directory  ``FIX_ANSWER_AFTER_WRITE_THROUGH``    287,785     611,904    5  lookup result outside its window
directory  ``FIX_ANSWER_IN_ORDER``               279,514     621,097    6  lookup result outside its window
directory  ``FIX_WALK_VALIDATION``               179,871     366,948    3  a free node is clean in the loop's view
directory  ``FIX_PUBLISH_BARRIER``               541,227   1,165,125   11  lookup result outside its window
directory  ``FIX_ONE_CACHE_PORT``                884,039   2,207,251   18  walk cache equals SRAM at quiescence
directory  ``FIX_SCRUB_RECHECK``                 179,634     375,287    3  a free node is clean in the loop's view
directory  ``FIX_GENERATION_CHECK``               98,048     203,604    1  lookup returned a fault
directory  ``FIX_LOOKUP_HOLD``                   483,777   1,046,103    9  retried lookup walk failed its generation check
directory  ``FIX_WALK_BEHIND_WRITES``            209,832     446,099    4  update data differs from the reference
directory  ``FIX_FORWARD_PREFIX``                259,653     567,872    4  update data differs from the reference
directory  ``FIX_EVEN_ROW_FOLLOWS``              343,592     756,975    6  counts equal live references at quiescence
link       ``FIX_ACK_AFTER_STORE``                 3,028       6,169    0  core received a request out of order or twice
link       ``FIX_SEQUENCE_OUTSIDE_RESET``         55,707     158,861    0  acknowledge outside the replay window
link       ``FIX_TWO_SIDED_CROSSING_RESET``          600       1,047    0  core received a request out of order or twice
link       ``FIX_INIT_UNTIL_PEER_UP``          1,144,310   4,211,017   15  every request stored and acknowledged on an up link
mirror     ``FIX_HOLD_UNTIL_ACK``                      4           3    0  update answered OK before the partner wrote it through
mirror     ``FIX_PARTNER_ACK_AFTER_APPLY``           317         574    0  update answered OK before the partner wrote it through
mirror     ``FIX_MARK_ON_RELEASE``                    16          16    0  an in-sync volume has every answered update on the partner
mirror     ``FIX_MARK_DOWN_UPDATES``               1,115       2,295    0  a volume in sync has the same copy on the partner
mirror     ``FIX_BOOT_EPOCH``                        630       1,246    0  an in-sync volume has every answered update on the partner
mirror     ``FIX_GUARDED_VOLUME_SYNC``           296,000   1,164,427    1  a volume in sync has the same copy on the partner
mirror     ``FIX_RESTART_CHECK_AT_LINK_UP``      178,386     651,235    1  update answered OK before the partner wrote it through
mirror     ``FIX_RESERVE_SLOTS``                   1,538       3,454    0  record pushed without a free slot
mirror     ``FIX_EXPECTED_FOLLOWS_TAKEN``         49,427     167,018    0  records applied out of order or twice
mirror     ``FIX_INIT_UNTIL_PEER_UP``          2,718,037  11,200,207   46  the mirror settles with both sides up
mirror     ``FIX_CLONE_SOURCE_IN_SYNC``        1,880,959   8,136,957   11  a volume in sync has the same copy on the partner
records    ``FIX_RECORD_TABLE``                    1,783       5,043    0  deadlock
records    ``FIX_RECORD_WALK_VALIDATION``          1,677       4,477    0  record result differs from the owner's
records    ``FIX_TAKE_IN_TURN``                    1,210       3,166    0  a ready record waited for two host updates
loop       ``FIX_TABLE_FORWARDING``              949,161   4,278,460  126  lookup returned a fault
loop       ``FIX_ENTRY_FORWARDING``              476,780   2,204,840   69  a free node is clean
loop       ``FIX_ANSWER_IN_ORDER``               438,579   2,013,987   60  lookup result outside its window
loop       ``FIX_WALK_VALIDATION``               259,716   1,192,761   34  count or occupancy update out of range
loop       ``FIX_HOLD_AT_WINDOW``                885,713   3,922,827  122  retried lookup walk failed its generation check
loop       ``FIX_HOLD_SETTLE``                   354,811   1,762,220   52  retried lookup walk failed its generation check
loop       ``FIX_WALK_BEHIND_WRITES``            383,227   1,595,708   46  count or occupancy update out of range
loop       ``FIX_FORWARD_PREFIX``                477,842   2,222,103   62  update data differs from the reference
loop       ``FIX_EVEN_AFTER_WRITES``             233,323     856,390   28  lookup result outside its window
loop       ``FIX_EVEN_ONE_VOLUME``             1,035,532   4,697,783  135  every generation is even at quiescence
loop       ``FIX_MAP_AT_ISSUE``                   73,656     264,236    9  occupancy equals valid entries at quiescence
loop       ``FIX_READ_HORIZON``                  357,658   1,552,921   46  walk stale at the head on a commit it was behind
loop       ``FIX_REWALK_LEVEL``                  255,616     886,045   23  update sent back after its second walk
loop       ``FIX_REREAD``                        524,692   2,425,159   66  walk stale at the head on a commit it was behind
loop       ``FIX_BANK_WAIT``                     211,382     706,128   19  walk stale at the head on a commit it was behind
=========  ==================================  =========  ==========  ===  ==========================================================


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

Lookups read through the walk cache. Update walks always queue their reads in the bank
behind the loop's writes and record the issued horizon, the last commit whose loop work
(publish and trickle included) has ended. At the head of the loop a walk with a stamp
newer than its horizon takes the path that the commit just before left, when that was a
SET or CLEAR of the same volume with an OK answer and the segment shares the path, and
otherwise walks again at once. Stamps are kept per node, not per entry, which stands for
the worst aliasing of the engine's hashed stamp table.

The loop commits the head update in one step, reading what it changes through
forwarding from its writes still queued, and using the walk's values otherwise. A
freeing CLEAR and a DROP make the generation odd, or join a window still open, and leave
the even generation with the volume's row in one pending slot. The slot is written once
the writes issued before it are through, and a structural commit of the other volume
waits until then. A SET that installs a new leaf, and CREATE, issue the new node's writes
and then wait at the publish barrier until the writes issued up to the latest free push
are written through. Trickle and forced reclaim are loop steps of one entry each, and a
step reads only the entries that the node's group map marks. Scrub requests from
corrected reads of lookups are loop steps that re-read the entry through the bank queue.

Commit loop, cycle by cycle
---------------------------

Volume A starts with segment (0, 0) mapped and B is empty, ready for a clone. Bank 0
holds three top nodes and bank 1 three leaves. A run is three updates from a menu
(CLONE A to B, SETs of three segments of A, a freeing CLEAR of A, DROP of A) and one
lookup of A (0, 0), A (1, 0) or B (0, 0). Three slots walk ahead of the loop, so the
third update can walk while the first commits and the second waits at the head.

Each rule firing is one core cycle, and its parameters say what else happens in that
cycle: a request arrives, bank 0 or bank 1 completes its oldest write, a walker reads
its next entry. When the head update starts, the loop turns it into a plan of steps (a
write, a pointer publish, a count or occupancy update, a drain, the odd generation, a
wait, a root write, the pending even, a reclaim step) and runs one step per cycle. Count
and occupancy updates take a modify stage and a write stage. The modify stage reads the
RAM before the write stage's value has landed, so the bypass from the write stage is
what rule 1 asks for. The pipes see the volume table through a copy two cycles behind,
and the hold reaches the engine one cycle after the pipe sets it.

An update walk reads the bank as it will be once the writes queued ahead of the read
have landed, since the read waits behind them. The issued horizon moves when a plan
ends, which is the commit's push. The walk keeps the horizon of its volume row read, of
its top entry read and of its leaf entry read, each taken at that read. Stamps are kept
per entry, without aliasing, because an alias only makes a stamp newer and sends a walk
back from a level at least as high. A stamp that no walk in flight can find newer than
its read is set back to zero, which only merges states. At the head, the highest level
whose stamp is newer than its read decides. A stale walk takes the forwarded path as in
the directory model, or reads again from that level. The bank pick takes the oldest walk that wants each
bank, as in the engine.

The topmost entry that a SET or CLEAR rewrites (the leaf entry, or the top entry that
it publishes or clears) is held from its write until the push, and walk reads of its
bank wait meanwhile. At the push, every walk behind the next head that has read the
entry is marked, and reads again from it once it has finished and while it is not at
the head. A read granted in the cycle of the push is not seen, since the grant reaches
the slot a cycle later. A root write is not passed on, so a walk behind a CLONE, a DROP
or a copy of the top node meets the row's stamp at the head.

Copy staging reads the entries that the group map marks, and the path entry, as they
will be after the queued writes. A map bit is set when the write of a valid entry is
issued and cleared when the node goes to a free list.

A copy is published after both banks have drained, then the generation goes odd, two
cycles pass for the pipes' copy, and the publishing write or root write follows. A new
leaf under an unshared top waits only for the writes issued up to the latest free push.
The even generation goes to the pending slot once the commit's count updates have
landed. A later structural commit of the same volume joins the window, skipping the wait
for the pipes, and adds two to the pending value. One of the other volume waits until
the slot is written. A CLEAR that removes a pointer to a leaf that another node still
names frees nothing and opens no window, as in the engine. The hold stops every step to
an odd generation, a join included, and never the pending even.

The retried lookup walk starts three cycles after its hold is placed, and only while the
pipe's copy of the generation is even, as under Findings.

Host link messages
------------------

DATA frames flow from the host to the engine, and CONTROL and INIT frames both ways.
Four request frames, a credit of two frames and sequence numbers modulo 8 stand for the
real sizes. The wire holds two frames each way. One frame may be damaged, and the engine
may reset its receive domain once and its transmit domain once. The engine's receive
side feeds the core through a crossing of two entries with two-bit pointers. Bit and word
alignment is a free event, since the physical layer is out of scope, and the 4 µs replay
timer and the 1 µs CONTROL timer fire whenever they are enabled. The host sends CONTROL
frames too, which carry no acknowledge here because the engine sends no DATA.

Training follows the link as built. A side sends INIT until it is up, and then until a
CONTROL or DATA frame shows that the peer is up as well, with at most one INIT on the
wire. It is up once it has received a good INIT and, after sending its own, a further
INIT or any good CONTROL or DATA frame. TS1 after a good INIT means link loss. A
receiver also locks on a TS1 it is given, and a side sends INIT only while the peer's
receiver is aligned. Both stand for the 256 words of TS1 that follow alignment, without
which the model loses INIT frames in ways the link cannot (an INIT queued right behind
the TS1 that resets its receiver). A transmit reset retrains the engine's transmit side
and leaves its receiver as it is.

Mirror messages
---------------

The owner has two volumes. A is updated by the host, and B is a clone of A that the
host rebuilds with RESYNC mode 2. The host sends two updates of A. When a volume reads
out of sync it rebuilds it once: A with mode 1 and then mode 0, B with mode 1 and then
mode 2 from A, each followed by a ``VOLUME_SYNC`` write. The host starts on B only
when it reads A in sync, and it reads A once, before B's mode 1. A volume's content is
its version, and the partner's copy is the version it last applied plus a flag that
says whether it has missed a record since its copy was last rebuilt. A RESTART record
empties the partner's copy, and the mode 0 record brings it to the owner's version at
that commit. Mode 2 sends a DROP and a CLONE record. The CLONE gives B the partner's
copy of A together with B's own differences from A, which stand for the mode 0 records
that the host sends for the segments where B and A differ. The partner's B is exact
only when its A was the owner's A at that commit, because a segment of A that was
changed and changed back is the same as B's on the owner and is not sent again. At
most two records are unacknowledged, standing for 256.

One engine slot sits between admission and commit. While the mirror is active a request
is admitted only with its record slots free (two for mode 2, one for the rest), and it
is mirrored only if the mirror is still active at its commit. Otherwise it commits
locally, is answered MIRROR_DOWN and marks the volume. A mirrored response is held until the partner's acknowledge, which
counts records written through. The partner's expected sequence counts frames taken
from the link, and one taken frame can wait in its engine, so a frame replayed after a
receive reset is dropped as a duplicate.

Down mode starts on the acknowledge timeout (any time while a record is
unacknowledged and the link is up), on link loss and on a partner restart, and releases
every held response MIRROR_DOWN with a mark. Its records stay for replay. It ends at the
next link-up, or with the link up once every record is acknowledged. When its side
comes up, the owner checks for *fresh* in any INIT since it was last up and for a new
boot epoch in the latest one, and on a restart marks both volumes, discards the replay
buffer and numbers on from the partner's ack. The partner may restart once, the link
may be lost once, one INIT may be lost, and each ``VOLUME_SYNC`` write lands at any
later point.

Training is the host link's, with acknowledges as the partner's CONTROL frames. Each
side's periodic CONTROL frame is modelled only while it would tell the other side
something, that is while the other side waits to hear the peer after its own INIT or
has not yet seen the peer up. Any other CONTROL frame changes no state.

Partner records
---------------

Two D controllers each own one volume and mirror it to the other. Each host sends three
updates, and at most two records are unacknowledged each way, standing for 64. An
update waits in an update queue of two (for 16) until the engine takes it into its host
table of one slot, which it does only with a record slot reserved. A record waits on
the link until the record table of two slots (for four) has room. Each slot walks
ahead of the loop, reading its volume's version and the count of commits so far as its
horizon. The loop takes the head of either table once it has walked, in turn when both
are ready, and a walk older than the last commit to its volume is read again at the
head. A record is acknowledged once it has committed, and an update's response is
released by the acknowledge of its record. The ack timeout and down mode are left out,
so a cycle of waits between the two controllers shows as a stuck state.


Findings
--------

Each finding below is a counterexample to the specification's rules as written, not to
a shortcut of the model. The models carry the proposed fix under its own switch, and the
variant without it fails. The clone from a stale source is from the third round, and the
engine does not check it yet. The first round found the others, and the specification
has since taken a fix for each, in two places in another form: a side sends INIT until
the peer shows that it is up, which the link and mirror models now follow, and the
retried walk waits five cycles after placing its hold, where the cycle model waits
three.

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

Link training hangs when a side stops sending INIT at its own link-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first round a side came up only on an INIT received after sending its own, so
an INIT that came too early left the other side waiting for ever. The specification
now has two rules against it. A side also comes up on a CONTROL or DATA frame after its
own INIT (rule 3), and it sends INIT until the peer shows that it is up (rule 2). The
link and mirror models follow both, and the INIT answer that the first round proposed
is gone.

Rule 3 alone is not enough. A side must have received one good INIT before it can come
up, and if the only INIT the peer sent is lost, a peer that stopped at its own link-up
never sends another. Trace of variant ``message_link.FIX_INIT_UNTIL_PEER_UP``:

1. The engine's receive side and then its transmit side are reset, and both sides
   train again.
2. The engine's INIT is damaged on the wire.
3. The host's INIT reaches the engine after the engine's own, so the engine comes up
   and sends no more INIT.
4. The host hears the engine's CONTROL frames after its own INIT, but it has no INIT
   and never comes up.

On the mirror link (variant ``message_mirror.FIX_INIT_UNTIL_PEER_UP``) the same happens
after a link loss when the partner's INIT is lost and the partner comes up on the
owner's. So the reason that rule 2 gives in the specification, an INIT that arrived
before the receiver's own was sent, no longer applies once rule 3 holds, and what rule 2
guards against is a lost INIT. The engine's training timeout would retrain such a side
after 4096 words (33 µs on the host link, 66 µs on the mirror link). The models leave
that timeout out, so without rule 2 the link comes up late rather than never, but the
retrain uses a third of the 100 µs of service after relock.

The other way round, rule 3's CONTROL and DATA frames are not needed once rule 2 holds.
The link and mirror models with a side coming up only on a further INIT also pass
(1,521,256 and 5,752,907 states), so rule 3 only saves an INIT interval at link-up.

The restart check renumbers records already on the wire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A restarted partner sets *fresh* in every INIT until its own link-up. An owner that
acts on every such INIT discards records it sent after its own link-up and numbers new
records from the partner's acknowledge again, so two records share a sequence number.
Trace of variant ``message_mirror.FIX_RESTART_CHECK_AT_LINK_UP``:

1. The partner restarts. The owner comes up on the partner's INIT, discards its records
   and sends a record with sequence 1.
2. The partner, not yet up, sends another INIT with *fresh*. The owner discards that
   record and numbers the next record 1 again.
3. The partner stores the first record as 1, drops the second as a duplicate, and
   acknowledges 1. The owner answers the second OK although the partner never had it.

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
see whether the clear took effect.

Updates answered MIRROR_DOWN must mark their volume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification marked the volumes of released responses, but said nothing about the
updates that commit locally while the mirror is down. Trace of variant
``message_mirror.FIX_MARK_DOWN_UPDATES``: the link is lost, an update is answered
MIRROR_DOWN, the link comes back, and the volume reads as in sync while the partner
lacks the update. Proposed text: "Every update answered MIRROR_DOWN marks its volume out
of sync."

RESYNC mode 2 can clone a stale source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mode 2 rebuilds a clone's sharing from a source "that has already been brought back",
but the engine does not look at the source when mode 2 commits. The host reads the
source's flag before it starts on the clone, and an update of the source answered
MIRROR_DOWN can come between that read and the commit. Trace of variant
``message_mirror.FIX_CLONE_SOURCE_IN_SYNC``:

1. The partner restarts, and at relock the owner marks A and B.
2. The host rebuilds A with modes 1 and 0, and its ``VOLUME_SYNC`` write lands.
3. The host reads A in sync and sends mode 1 of B, whose OK answer sets B's resynced
   bit. An update of A is taken behind it.
4. The link is lost. The update of A commits locally, is answered MIRROR_DOWN and
   marks A.
5. After relock mode 2 of B sends DROP and CLONE. The partner clones its copy of A,
   which lacks the update.
6. Mode 2 is answered OK, and the host's ``VOLUME_SYNC`` of B clears B's flag while
   the partner's B differs from the owner's.

On segments it takes two updates of A. The first changes a segment and reaches the
partner, and the second changes it back during the cut. On the owner A and B then agree
in that segment, so the host sends no mode 0 record for it, and the partner's B keeps
the first change. The stream ``pair_resync_clone_source`` does this with a SET and a
CLEAR of one segment, and on the engine as built the pair comparison at its end finds
the partner's segment 0 of the clone at mask 0x3 against the owner's 0x1.

The specification's section Resync now has the fix: a mode 2 whose source is out of
sync at its commit marks *v* out of sync, which clears its resynced bit, and sends its
records as usual, and the engine does so. A host can also keep out of the case
by reading the source's flag again after mode 2 has been answered and writing
``VOLUME_SYNC`` only if the flag is still clear, since only its own RESYNC of the
source can clear the flag in between.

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
can start while the first window is still open, and the specification did not say what
it does to an odd generation. We extended the window, which the engine now does with its
pending even slot.


Rules of the revised engine
---------------------------

The second round models the engine's later rules. No model found a counterexample to
them as built. Each rule that a case needs has its own switch, and the table gives the
counterexample of the variant without it.

=========================================  ============================================================
Variant                                    Counterexample without the rule
=========================================  ============================================================
loop ``FIX_WALK_BEHIND_WRITES``            SET A (0, 1) twice. The second walks after the first's plan
                                           has ended, so its horizon covers the first, but its read
                                           passes the queued leaf write and finds the entry empty. The
                                           leaf's occupancy is raised twice
directory ``FIX_WALK_BEHIND_WRITES``       SET A (0, 0) mask 2, then mask 1. The second walk takes the
                                           old descriptor from the walk cache while the first's write
                                           is on its way, and answers mask 1 instead of 3
loop ``FIX_FORWARD_PREFIX``                SET A (0, 1) twice, then SET A (1, 0), whose stale walk takes
                                           the path of (0, 1) and writes its descriptor there
directory ``FIX_FORWARD_PREFIX``           SET A (0, 0), then CLEAR A (0, 1) under the same leaf. The
                                           CLEAR takes the SET's entry for its own unmapped one and frees
                                           a leaf that still holds (0, 0)
loop ``FIX_EVEN_AFTER_WRITES``             SET A (0, 0) mask 2, then CLONE A to B, with the even
                                           generation written at once. A lookup of B starts on the even
                                           generation before the SET's leaf write has landed and reads
                                           mask 1, which B never held in arrival order. So the slot must
                                           wait for every write issued before it, not only its own
                                           commit's. Other runs answer REFCOUNT behind a freeing CLEAR
loop ``FIX_EVEN_ONE_VOLUME``               a freeing CLEAR of A, then CLONE A to B. The CLONE's window
                                           takes the pending slot, A's even generation is lost, and A
                                           stays odd
directory ``FIX_EVEN_ROW_FOLLOWS``         DROP A, then CREATE A while the DROP's even is pending. The
                                           even write puts back the dropped row, so A is invalid and
                                           its new top node is counted but named by nothing
loop ``FIX_MAP_AT_ISSUE``                  SET A (1, 0), which installs a new leaf, then DROP A. The
                                           reclaim check of the top node runs before the pointer write
                                           has landed, skips its group, and frees the node with the
                                           pointer in it
mirror ``FIX_RESERVE_SLOTS``               two records unacknowledged, link lost and back, and a RESYNC
                                           taken without a slot pushes a third record
mirror ``FIX_EXPECTED_FOLLOWS_TAKEN``      the partner takes a record, the link is lost before the
                                           record is written through, and the replay after relock is
                                           taken again and applied twice
records ``FIX_RECORD_TABLE``               records come through the update queue. Each controller has
                                           two records unacknowledged and its third update waits for a
                                           slot at the head of the queue, with the partner's record
                                           behind it. Neither engine applies the other's record, so
                                           no acknowledge comes (in the engine the ack timeout would
                                           end it in down mode)
records ``FIX_RECORD_WALK_VALIDATION``     two records of one volume both walk before the first
                                           commits. The second commits on the old version, and its
                                           result differs from the owner's (MIRROR_DIVERGE)
records ``FIX_TAKE_IN_TURN``               the loop prefers host updates. A partner record has walked
                                           and waits while two host updates commit ahead of it
=========================================  ============================================================

The record port is the third round. The engine takes records and host updates in turn
when both are ready, which the specification did not say. It said that they commit
interleaved in any order, which would let a steady host load hold back the partner's
records until the partner's ack timeout puts it in down mode. The section Records now
says that the loop takes them in turn, so a ready record waits for at most one host
update.

The counterexample of ``FIX_EVEN_AFTER_WRITES`` also holds against the specification's
wording, which makes the generation even again once the commit's own structural writes
are written through. A CLONE has no such writes, so its window would close at once while
the SET before it is still on its way. The engine takes its snapshot of every write
issued so far, which is what the model checks. Proposed text for the section Generation
counter: "... and even again once every write issued before that point, its own and
those of earlier commits, is written through."

The loop's ``FIX_PUBLISH_BARRIER`` case (a node freed by one volume and reused by
another) needs about five requests, so only the directory model carries the new-node
barrier as a switch. The loop keeps it without one. The group map's injection flag and
the condition that the earlier commit copied nothing are modelled but have no variant,
because no single-bit injection reaches a clean entry and a leaf-only copy followed by a
stale walk of the same volume needs four updates. The RTL also requires the volume's
root to equal the forwarded path's top node, which the specification's rule 1 implies
through "copied nothing", and the models check it too.


Re-reads in the walk tables
---------------------------

The walk tables of eight slots keep a horizon for each read, send a stale walk back to
the level that went stale rather than to the volume row, and have the walks behind the
heads read an entry again once a commit ahead of them has rewritten it. The loop model
carries each of the four rules under its own switch, and with all four in place it found
no counterexample.

The first two rules keep the loop moving, since without either of them a stale head can
be sent back for ever. The re-read and the bank wait do not change an answer, because
the stamp check at the head still catches every stale read. What they save is the
rewalk, and the rate budget of the update mix counts on few of them. We check them with a progress property instead. At the head a walk may be stale only on
its volume row, since root writes are not passed to the walks, on the commit just
before it, since the next head is not re-read while the loop may take it, or on a
re-read it has not made yet.

=========================================  ============================================================
Variant                                    Counterexample without the rule
=========================================  ============================================================
loop ``FIX_READ_HORIZON``                  SET A (0, 0) mask 2, SET A (0, 1) and SET A (0, 0) again. The
                                           third arrives before the first is pushed and reads the
                                           first's leaf entry after the push. With one horizon for the
                                           whole walk, taken when it began, that read looks older than
                                           the first commit, so the walk is stale at the head two
                                           commits later. A rewalk from the leaf would take the same
                                           horizon again and be sent back for ever
loop ``FIX_REWALK_LEVEL``                  SET A (0, 1), DROP A, then SET A (0, 0), whose walk begins
                                           between the DROP's root write and its push. The row is stale
                                           at the head, a rewalk from the level below never reads the
                                           row again, and the head is sent back a second time
loop ``FIX_REREAD``                        SET A (0, 1), SET A (0, 0) and SET A (0, 1) again, all
                                           walked before the first commits. The first rewrites the leaf
                                           entry that the third has read, nothing tells the third, and
                                           it is stale at the head on the first commit
loop ``FIX_BANK_WAIT``                     SET A (0, 1), SET A (1, 0) and SET A (0, 1) again. The third
                                           reads the leaf entry in the cycle of the first's push and
                                           sees the new value with a horizon older than the first
                                           commit. Its slot learns of the grant a cycle later, after the
                                           push has marked the walks, so it is stale at the head on the
                                           first commit
=========================================  ============================================================

In the first case the model reports the progress property, because the stale read is
two commits back. In a copy of the model without that property the same variant fails
on "update sent back after its second walk" (109,004 states), with a freeing CLEAR of
A, CLONE A to B and SET A (0, 1) behind them.

Decisions
---------

The specification is silent on the points below, and the models fix them as a user
would expect. Each is a candidate amendment.

1. Answers use the written-through horizon, and a commit counts as written through only
   when the loop has run all its steps, the pointer publish and the trickle included,
   and all its writes are written through. Update walks use the issued horizon, which
   moves when the loop has issued every write of a commit, trickle included.
2. Trickle reclaim steps belong to the update that triggered them, for its stamps and
   its horizons.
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
8. The cycle model keeps two cycles between an odd generation and the write that needs
   it, where the engine waits four, and could not show a case that needs them, because
   every walk reads for at least two cycles after it samples the generation. They stay
   needed for any walk that can end within two cycles of its start.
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
    after relock, exactly once. The freed slot is the response slot. The down state
    ends at the next link-up, or, with the link up, once every outstanding record is
    acknowledged.
13. Mirror acknowledges are cumulative and carry the last record written through. The
    mirror INIT carries the same value.
14. On a partner restart the owner discards its replay buffer and numbers its next
    record from the acknowledge in the partner's INIT. The partner's core reset restarts
    the mirror link's receive sequence.
15. The host clears out of sync only after the whole volume has been resynchronized and
    answered OK.
16. The even generation is written once the writes issued up to the end of the
    structural part are through. The trickle steps after it are not waited for, because
    they write only nodes that no walk can reach.
17. The owner's restart check at link-up takes *fresh* from any INIT received since it
    was last up, across link losses, and the boot epoch from the latest INIT. The side
    can come up on a CONTROL frame, and the partner clears *fresh* at its own link-up,
    which can come first. The RTL takes *fresh* only from INITs after a receive reset
    that followed its last link-up, which a restarting partner always causes, because
    it sends TS1 first.
18. RESYNC mode 2 needs two free record slots while the mirror is active. The mirror
    model admits a request when the slots it needs are free, where the engine asks for
    the need of the largest request, so the model admits more than the engine.


Counterexamples as tests
------------------------

Every variant's counterexample is a directed test. Where the case is a request pattern
it has a stream in ``tests/cases``, which the reference model and the top-level
testbench both run. The mirror cases run as pair streams on two D controllers. Where it
depends on timing that a stream cannot force, the testbench case is given instead. A
stream can only make the race possible, since the testbench does not choose the cycle in
which a write lands.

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
directory and loop ``FIX_WALK_BEHIND_WRITES``    ``protocol_walk_ahead_lost_mask`` and ``commit_visibility``:
                                                 SETs of one segment back to back
directory and loop ``FIX_FORWARD_PREFIX``        ``protocol_walk_ahead_new_leaf``: the second SET's walk is
                                                 stale on the first's new path but ends at another entry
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
directory ``FIX_EVEN_ROW_FOLLOWS``               ``protocol_lookup_races_drop`` and ``lookup_order_window``:
                                                 DROP and then CREATE of one volume back to back, with a SET
                                                 behind them
loop ``FIX_EVEN_AFTER_WRITES``                   ``restart_progress`` and ``commit_visibility``: lookups right
                                                 behind CLEARs that free leaves
loop ``FIX_EVEN_ONE_VOLUME``                     none yet. A freeing CLEAR of one volume with a CLONE onto
                                                 another right behind it, and every VOLUME row read back even
                                                 at the end
directory ``FIX_LOOKUP_HOLD``,                   timing. A lookup of a volume while a freeing CLEAR and then
loop ``FIX_HOLD_AT_WINDOW``,                     a DROP of it commit, and a lookup of a clone while a SET
loop ``FIX_HOLD_SETTLE``                         copies its path. At the end the restart counter must equal
                                                 the hold counter, since each lookup restarts at most once
loop ``FIX_TABLE_FORWARDING``                    ``protocol_reclaim_back_to_back``: DROP of a top with three
                                                 pointers, reclaimed in consecutive steps
loop ``FIX_READ_HORIZON``,                       ``protocol_rewalk_from_level``: three SETs of one leaf back
loop ``FIX_REWALK_LEVEL``                        to back, the first and third of one segment, then a SET right
                                                 behind a DROP of its volume. An engine without the rule sends
                                                 the head back for ever and the stream times out
loop ``FIX_REREAD``,                             none. The answers stay right and only walks are read again,
loop ``FIX_BANK_WAIT``                           which the count of rewalks in a rate run of the update mix
                                                 would show
loop ``FIX_ENTRY_FORWARDING``,                   ``protocol_reclaim_in_flight_entry``: SET that installs a
loop ``FIX_MAP_AT_ISSUE``                        leaf, DROP right behind it
link ``FIX_ACK_AFTER_STORE``,                    ``protocol_link_resets_exactly_once``: updates that answer
link ``FIX_SEQUENCE_OUTSIDE_RESET``,             differently when run twice, around receive and transmit
link ``FIX_TWO_SIDED_CROSSING_RESET``            resets in mid-traffic
link and mirror ``FIX_INIT_UNTIL_PEER_UP``       timing. After a transmit reset the host's link model drops
                                                 the engine's first INIT and comes up on its second, and on
                                                 the mirror a retrain (``+mirror_ts1_bursts``) with the first
                                                 INIT of one side lost. The link must come up without the
                                                 4096-word training timeout
mirror ``FIX_HOLD_UNTIL_ACK``,                   ``pair_mirror_updates``: mirrored updates of both
mirror ``FIX_PARTNER_ACK_AFTER_APPLY``           controllers, checked against each controller's model, with
                                                 the pools equal node for node at the end
mirror ``FIX_MARK_ON_RELEASE``                   ``pair_ack_timeout``: held updates time out and the volume
                                                 rows show out of sync
mirror ``FIX_MARK_DOWN_UPDATES``,                ``pair_mirror_cut``: updates answered MIRROR_DOWN during a
mirror ``FIX_EXPECTED_FOLLOWS_TAKEN``            cut, each volume they touched out of sync, and records in
                                                 flight at the cut applied once
mirror ``FIX_BOOT_EPOCH``,                       ``pair_partner_restart``: partner core reset, every owned
mirror ``FIX_RESTART_CHECK_AT_LINK_UP``,         volume out of sync after relock, RESYNC and
mirror ``FIX_GUARDED_VOLUME_SYNC``               ``VOLUME_SYNC``. Timing beyond it: a partner restart whose
                                                 first INIT is corrupted, the owner up first and sending
                                                 while the partner still sends *fresh*, and a
                                                 ``VOLUME_SYNC`` write that lands after a restart
mirror ``FIX_RESERVE_SLOTS``                     ``mirror_backlog``: a full backlog of 256 records with
                                                 updates waiting for slots
mirror ``FIX_CLONE_SOURCE_IN_SYNC``              ``pair_resync_clone_source``: mode 2 from a source whose
                                                 change back was answered MIRROR_DOWN. The pair comparison
                                                 at the end finds the clone's segment different on the
                                                 partner, so the stream fails on the engine as built
records ``FIX_RECORD_TABLE``                     none yet. Both hosts keep their record slots full with
                                                 updates queued behind them while records cross
records ``FIX_RECORD_WALK_VALIDATION``           ``pair_mirror_updates``: records of back-to-back updates of
                                                 one volume, with the pools compared at the end
records ``FIX_TAKE_IN_TURN``                     ``pair_records_during_reclaim``: the partner's records
                                                 arriving while the engine's own updates keep the loop busy
===============================================  ============================================================


What the models leave out
-------------------------

The directory model has no CLONE and no copy-on-write, which the cycle model covers,
and only depth 2. It has one lookup context, no range lookups, no uncorrectable errors
or quarantine, no walk-cache eviction (so each entry misses once), no merged fills, no
512-step cap, no SRAM-domain resets and no D pools. Its commit is one step, so a window
that another commit joins is always closed by the joining commit itself.

The cycle model has no walk cache, since lookups read what is written through and
update walks read SRAM behind the queued writes, and the REFCOUNT check reads the count
RAM rather than the pipes' copy. It has no forced reclaim, because the free lists never
run dry at its size (a dry list stops the run as an error), no scrub and no injection.
Staging reads happen in the cycle the plan is made rather than over the many cycles of
a real node read, which is exact because only this commit writes the node after that.
It cannot show the publish barrier's counterexample, which needs a node freed by one
volume and reused by another, about five requests. The directory model shows it.

The cycle model has one walk table of three slots where the engine has two tables of
eight, so there is one head and the records of D are left out. Three slots are the
fewest at which a walk sits behind the next head, which is where a re-read happens. To
keep the run under five minutes, its menu has no SET of B and no lookup of A (0, 1),
which the model with two slots had. SETs of A after a CLONE still copy a shared path,
and the lookup of A (0, 0) still sees a leaf entry change. The grant of a walk read
reaches the slot one cycle later, where the engine takes two, and the loop always runs
its two trickle steps, where the engine skips them when the reclaim queue is empty. The
push therefore comes at least two cycles after the write, and the model cannot show a
read that is granted just before the write and reaches its slot only after the push.
Such a read would cost a rewalk, not a wrong answer. Stamps are exact, and the
directory model keeps one horizon per walk and a rewalk from the volume row, as the
engine had before its walk tables were reworked.

The link model carries data in one direction. Alignment, the timers and the link-loss
detectors other than TS1 are free events, and the core reset with its *fresh* INIT on
the host link is not modelled. The 4096-word training timeout is left out, so a side
that never receives an INIT waits for ever, and the 16 words after a side's own INIT
before a frame counts for link-up are left out too, which lets a side come up earlier
than the engine would.

The mirror model has two owned volumes, updates of A only, records in one direction
only, and no restart of the owner. Its engine has one slot. B is never updated on its
own, RESYNC mode 0 is one record that rebuilds the whole volume, and the mode 0 records
that follow mode 2 are folded into its CLONE record. The partner's result check
(MIRROR_DIVERGE) and divergence of pool capacity are not modelled, and the link layer
under the mirror is taken as exactly-once apart from the receive reset, which the link
model checks on its own. The model acts on a partner restart at link-up, which stands
for the link's rule that ``peer_restart`` pulses no later than ``link_up`` rises. The
host reads A in sync only before B's mode 1, and a host that reads it again before its
``VOLUME_SYNC`` write is not modelled.

The records model has no link layer, so records and acknowledges arrive in order and
are never lost, and no ack timeout, down mode or resync. A walk and a commit are single
steps on a version number, so copy-on-write, reclaim and the node tables are left to the
directory and cycle models, and those two have no record port. A record counts as
written through when it commits. In the engine its acknowledge also waits until the
responses of earlier host updates have left, which needs their records sent (the
reservation gives them room) and room for the responses on the host link (the host's
credit bounds them). The host table has one slot where the engine has four, so host
updates never walk ahead of one another here, which the directory model covers.
