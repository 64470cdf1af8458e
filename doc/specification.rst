Write-cache directory engine: specification
===========================================

The engine keeps the write-cache directory of a storage array controller. For every
(volume, segment) pair it holds a 64-bit segment descriptor, found by walking a
per-volume radix table kept in two external SRAM banks. The controller's main processor
(the host) sends lookups and updates over an LVDS link and gets tagged responses back.

One SystemVerilog source builds two variants, chosen by the top-level parameter
``VARIANT``.

========  ============  =======  ===========================================
Variant   Lookup pipes  Volumes  Extra
========  ============  =======  ===========================================
S         6             256      mirror pins held in a safe state
D         5             128      mirror link to the partner controller, pools
========  ============  =======  ===========================================

Both variants target the LFE5U-85F, speed grade 8, in the CABGA554 package, with one
pinout and one shell floorplan.

This document fixes every format, code and rule that the RTL, the reference model and
the tests share. ``doc/interface.rst`` describes the same behaviour port by port.


Directory data model
--------------------

Segments and volumes
~~~~~~~~~~~~~~~~~~~~

A segment is 16 KiB, that is 32 sectors of 512 bytes. The segment index is the LBA
shifted right by 5, and bit *i* of a descriptor's dirty mask covers sector *i* of the
segment. Segment indices are 28 bits wide on the link.

A volume has a depth *d* of 1 to 4 levels, fixed at CREATE. Levels are numbered from the
leaf: the leaf level is 0 and the top level is *d* - 1. Level *k* is indexed by segment
bits [7k+6:7k], so a volume of depth *d* spans 2^(7d) segments and a depth-4 volume
spans 2^28 segments (4 TiB). A segment index at or above 2^(7d) is out of range.

Nodes
~~~~~

A node is 128 entries. Node indices are 13 bits wide, and bit 0 of the index selects the
bank, so each bank holds 4096 node slots. Node 0 is the null pointer and is never
allocated, so bank 0 has 4095 usable nodes and bank 1 has 4096.

A node's child nodes always sit in the other bank, so every walk alternates banks.

Per node the engine keeps on chip:

* the reference count (16 bits): the number of valid pointers and volume roots that
  name the node;
* the occupancy (8 bits, 0 to 128): the number of valid entries in the node;
* the group map (8 bits and a flag): bit *g* is set when the loop issues a write of a
  valid entry into entries 16\ *g* to 16\ *g* + 15, or an injection into them, and the
  flag when it issues any injection into the node. The map and flag are cleared when
  the node goes to a free list, which by then holds only the invalid entry (see Free
  lists and pools). An injection into a free node sets them again, and they stay set
  until the node is freed after its next use. A group whose bit is clear holds only
  the clean invalid entry, and a read that the loop issues later sees every write that
  set a bit, because each bank serves the engine's requests in order.

A node is *allocated* from the moment it is popped from a free list until it is pushed
back. A node with a reference count of zero that is still allocated is waiting in the
reclaim queue or is quarantined.

SRAM layout
~~~~~~~~~~~

Each bank is one 1M x 36 pipelined SRAM. An entry is 64 data bits plus 8 check bits,
stored as two 36-bit words at an even/odd address pair.

=================  ==============================================
Item               Value
=================  ==============================================
Entry address      ``{node[12:1], entry[6:0]}``, 19 bits per bank
Word address       ``{node[12:1], entry[6:0], half}``, 20 bits
Even word (half 0) codeword bits [35:0]
Odd word (half 1)  codeword bits [71:36]
Codeword           ``{check[7:0], data[63:0]}``
=================  ==============================================

The all-zero codeword is a valid, clean encoding of the invalid entry, so a zeroed bank
holds only clean invalid entries.

SECDED code
~~~~~~~~~~~

The code is an extended Hamming (72,64) code. Data bit *j* (0 to 63) is given the
Hamming position *p(j)*, the *j*-th integer from 3 upwards that is not a power of two
(3, 5, 6, 7, 9, 10, ..., 71). Check bit *i* for *i* = 0 to 6 is the XOR of every data
bit *j* with bit *i* of *p(j)* set. Check bit 7 is the XOR of all 64 data bits and
check bits 0 to 6, so the whole codeword has even parity.

On a read, the syndrome *s* is the 7-bit XOR of the recomputed and the stored check
bits 0 to 6, and *q* is the XOR of all 72 stored bits.

=========================  ===================================================
Syndrome                   Outcome
=========================  ===================================================
s = 0, q = 0               clean
q = 1, s = 0               check bit 7 flipped, data correct (corrected)
q = 1, s = 2^i             check bit *i* flipped, data correct (corrected)
q = 1, s = p(j)            data bit *j* flipped and corrected
q = 1, any other s         uncorrectable
q = 0, s != 0              uncorrectable
=========================  ===================================================

Entries
~~~~~~~

========  =====  ==================================================================
Bits      Width  Meaning
========  =====  ==================================================================
63        1      valid
62        1      kind: 0 pointer, 1 descriptor
61:60     2      level tag, the level of the node that holds the entry
59:0      60     pointer: bits 59:13 zero, bits 12:0 child node index
59:0      60     descriptor: bits 59:56 flags, 55:32 cache slot, 31:0 dirty mask
========  =====  ==================================================================

The invalid entry is all zero. Every entry that the engine writes is the invalid
entry, a pointer of the right level with a child in the other bank, or a descriptor at
level 0 with a nonzero mask.

Volume table
~~~~~~~~~~~~

The volume table is on chip, one row per volume.

==============  =====  ==========================================================
Field           Width  Meaning
==============  =====  ==========================================================
valid           1      the volume exists
depth           2      depth - 1
root            13     top node index
pool            1      pool the volume allocates from (D, always 0 in S)
owner           1      controller that may update the volume (D, 0 in S)
out_of_sync     1      the partner's copy is stale (D)
read_only       1      reserved for the snapshot check, reads 0, never set
generation      8      structure generation counter
==============  =====  ==========================================================

Free lists and pools
~~~~~~~~~~~~~~~~~~~~

Free nodes are kept in FIFO free lists in block RAM, popped at the head and pushed at
the tail. S has one pool, so one free list per bank. D splits each bank into two pools
by node index bit 12: pool 0 holds nodes 0 to 4095 and pool 1 holds nodes 4096 to
8191, so D has four free lists. A volume's pool is set at CREATE and never changes.

After a core reset each free list holds its pool's nodes of its bank in ascending index
order, node 0 left out. Every allocation pops the head of the list for the node's bank
and pool, and every free pushes onto the tail of that list.

A node goes onto its free list clean. Before the push, every entry of it that is not
stored as the all-zero codeword is written with the invalid entry. Only an injection
leaves such an entry behind, because a cascade and reclaim clear every valid entry
themselves, so the engine does this only for a node whose group map flag is set, and
then for every entry of the groups that the map marks. No step reads the node for
it, and nothing of it counts towards the step cap. For example, reclaim frees a
checked node once its last valid entry is cleared, and a word of an invalid entry
that an injection changed after the check is wiped then.

=======  =====  ====  ===================  =============
Variant  Bank   Pool  Initial contents     Nodes
=======  =====  ====  ===================  =============
S        0      0     2, 4, ..., 8190      4095
S        1      0     1, 3, ..., 8191      4096
D        0      0     2, 4, ..., 4094      2047
D        1      0     1, 3, ..., 4095      2048
D        0      1     4096, ..., 8190      2048
D        1      1     4097, ..., 8191      2048
=======  =====  ====  ===================  =============

Each pool also has its own reclaim queue (below). In D a controller creates volumes in
the pool whose number equals its controller identifier (pin-strapped register
``CONTROLLER_ID``), so each pool sees exactly one commit order, the owner's, on both
controllers.

Invariants
~~~~~~~~~~

The engine keeps these at every point where no update is in progress, and the audit
checks them at the end of every test run:

* every allocated node with a nonzero count is named by exactly that many valid
  pointers and roots, counted over the valid volumes and over every allocated node,
  quarantined nodes included;
* the occupancy of every allocated node equals its number of valid entries;
* every node on a free list is clean: all 128 entries are stored as the all-zero
  codeword, so that a single flipped bit counts too. An injection into a free node
  breaks this until the node has been used and freed again;
* no node is on two lists, and every node is free, live (count above zero), queued
  for reclaim or quarantined.


Requests and results
--------------------

Result codes
~~~~~~~~~~~~

====  ============  =================================================================
Code  Name          Meaning
====  ============  =================================================================
0     OK            done
1     INVALID       volume not valid, or cleared entry on the walk
2     MALFORMED     entry does not fit its node (see walk checks)
3     REFCOUNT      pointer to a node whose reference count is zero
4     ECC           uncorrectable entry on the walk or in a node to be copied
5     RANGE         segment index beyond the volume's depth
6     NO_SPACE      the free lists cannot supply the nodes the update needs
7     NOT_OWNER     D: the volume is owned by the partner controller
8     MIRROR_DOWN   D: committed locally, not mirrored
9     BUSY          reclaim ran its step cap, or the request was refused: an update
                    before it started, or a range lookup with no stepper free
                    (response word 0 bit 0 set); no directory change, retry
10    BAD_REQUEST   unknown opcode, wrong length, reserved bit set or field out of range
11    CONFLICT      the volume's state forbids the request
====  ============  =================================================================

Walk checks
~~~~~~~~~~~

A walk of volume *v* for segment *s* starts at the volume table and reads one entry per
level from the top down. The first check that fails gives the result.

1. *v* not below the variant's volume count: BAD_REQUEST.
2. *v* not valid: INVALID.
3. *s* at or above 2^(7d): RANGE.
4. At each level *k* from *d* - 1 down to 0, read entry ``node[s[7k+6:7k]]`` of the
   current node:

   a. uncorrectable: ECC;
   b. all zero: INVALID;
   c. valid bit clear with any other bit set, level tag not *k*, a pointer at level 0,
      a descriptor above level 0, a pointer with a nonzero bit in 59:13, a null child,
      a child in the same bank as the current node, or a descriptor with a zero mask:
      MALFORMED;
   d. a pointer whose child has a reference count of zero: REFCOUNT.

5. The level-0 descriptor is the result, with OK.

A *valid pointer*, for counting, copying and reclaim, is an entry with the valid bit set
and the kind bit clear. It names the node in bits 12:0, and node 0 is never counted.

A corrected entry is used as corrected, counted, and written back by the update loop as
an ordered scrub step. The SRAM controller never writes a corrected value back itself.

Updates
~~~~~~~

Updates execute as if one at a time, in link arrival order, except that an update
refused before it started (below) does not execute at all. Every update request first
passes these checks, in order, with no change on failure: opcode, length and fields
(BAD_REQUEST, which includes a zero SET mask and a volume number at or above the
volume count), in D the owner of every named volume equal to ``CONTROLLER_ID``
(NOT_OWNER), then the checks of the operation.

=========================  ===========================================================
Update                     Effect
=========================  ===========================================================
CREATE v, depth            *v* must be invalid (else CONFLICT). Allocates an empty top
                           node and installs the root, count 1
SET v, s, mask, slot, flgs maps *s* if needed, ORs in the mask, writes slot and flags
CLEAR v, s, mask           clears mask bits. An unmapped segment is INVALID, and a zero
                           mask is OK with no change
CLONE src, dst             *dst* gets *src*'s root, depth and pool, and the top node's
                           count rises by one. *src* must be valid (else INVALID) and
                           *dst* invalid (else CONFLICT), checked in that order; in D
                           both must have the same owner. Only *dst*'s generation
                           changes
DROP v                     clears the root and releases the top node. *v* must be valid
                           (else INVALID)
DRAIN                      runs reclaim of the controller's own pool in slices
RESYNC v, s, count, flags  D only: sends the partner records that rebuild *v*
=========================  ===========================================================

CREATE takes its top node from bank ``v[0]``, in the pool given by ``CONTROLLER_ID``
(always 0 in S). If that free list is empty, forced reclaim runs as below.

Refusal before start
~~~~~~~~~~~~~~~~~~~~

The engine bounds the time from an update's arrival to its answer by refusing an update
that would start too late. Such an update is answered BUSY with bit 0 of response word 0
set and zero data. It changes nothing, trickles no reclaim, sends no record and marks no
volume, so for the host it never happened, and it may be sent again. There are two
causes.

==============  ==========  ===========================================================
Cause           Decided by  Rule
==============  ==========  ===========================================================
queue full      decoder     the update queue (16 entries) cannot take the update in the
                            cycle the decoder offers it
start limit     loop        when the commit loop takes the update to start it, more than
                            ``START_LIMIT`` µs have passed since the decoder took its
                            frame (20 after a core reset)
==============  ==========  ===========================================================

In D a host update that waits at the head of the update queue for record room, and is
already past the start limit, is taken without a reservation so that the loop can refuse
it. It would otherwise wait for the partner's acknowledges, which after a relock with a
full backlog can take far longer than the host's time-out. Such an update is refused
whatever ``START_LIMIT`` has become by the time the loop takes it.

The decoder stamps every frame with the core time as it takes it from the link. The time
counts whole microseconds (90 core cycles) in 16 bits, and an age is the difference of
two stamps modulo 2^16. An update refused by the start limit has therefore waited more
than ``START_LIMIT`` µs, and one that starts has waited less than ``START_LIMIT`` + 1 µs.
An update that waited longer than the wrap of 65.5 ms may look young and start, which
needs the response path to stand still for that long. In D a late update goes ahead of
a partner record that waits for the loop, because its refusal takes a few cycles.

The updates after a refused one go on, so they may commit before the host sends it
again. A host that needs two updates in order sends the second only after the first has
been answered. A host that keeps at most 16 updates outstanding is never refused for a
full queue. The BUSY of forced reclaim and DRAIN leaves bit 0 clear.

Range lookups are refused in the same way. The engine has two range steppers, and a
range that finds both busy when the decoder takes it is answered BUSY with bit 0 of
response word 0 set and a zero mask, without looking up any segment. A stepper is busy
from the moment it takes a range until that range's response has left it, so a host
that keeps at most two ranges outstanding is never refused. Single lookups are never
refused.

SET and CLEAR walk the path with the walk checks. A walk fault returns its code with no
change. For SET a walk that meets an all-zero entry at level *k* above 0 is not a fault.
The path then ends at level *k*, and nodes are allocated for levels *k* - 1 to 0.

Copy-on-write
~~~~~~~~~~~~~

Let N[d-1] ... N[0] be the nodes on the walked path. Node N[k] is *shared* when its own
count is above one or N[k+1] is shared (N[d-1] is shared when its count is above one).
An update that changes the path copies every shared node on the part of the path that
it writes, top-down:

* the copy N' is a newly allocated node in the same bank as N, holding N's entries,
  corrected where they had a single-bit error;
* every valid pointer in N names its child once more, so each child's count rises by
  one;
* the parent entry (or the root) is rewritten to name N', so N's count falls by one
  and N' starts with a count of one and N's occupancy.

After the reservation, every node to be copied is read into the staging buffer and
checked before any write. The read covers the groups that the node's group map marks
and the group of the path entry, which is the whole node as far as the result goes,
because the other groups hold only the clean invalid entry. An uncorrectable entry anywhere in it refuses the update
with ECC, and the directory does not change, although forced reclaim may have
advanced.

The copies are written while no walk can reach them, and only then published by one
root or parent-pointer write at the topmost copied level. The volume's generation is
made odd just before that write and even again once it has been written through, so
the odd window is a few cycles long and does not grow with the length of the copy.

SET in detail
~~~~~~~~~~~~~

1. Walk. Let *k0* be the lowest existing level on the path (0 when the descriptor entry
   exists or is invalid in an existing leaf).
2. Nodes needed: one copy for each shared node among N[d-1] ... N[k0], and one new node
   for each level below the path end. Allocation is top-down along the levels. A copy
   takes the bank of its original, a new node the bank opposite its parent.
3. Reservation. If any needed free list holds fewer nodes than the update needs from
   it, forced reclaim runs (below). If the lists still fall short, the update is
   refused with BUSY when reclaim work remains in the pool, otherwise with NO_SPACE.
   Either way the directory is not changed, although forced reclaim may have advanced.
4. Copies, then new nodes, top-down. A new interior node gets a pointer entry (count of
   the child 1, occupancy 1). A new leaf gets the descriptor.
5. The descriptor: if the entry was valid, mask = old mask | mask, slot and flags
   replaced. Otherwise a new descriptor with occupancy of the leaf rising by one.
6. Response: OK with the resulting descriptor.

CLEAR in detail
~~~~~~~~~~~~~~~

1. Walk. An invalid entry anywhere on the path gives INVALID.
2. New mask = old mask & ~mask. If it equals the old mask, the update is OK with no
   write and no copy.
3. If the new mask is nonzero, the descriptor is rewritten, copying shared nodes on the
   whole path as for SET.
4. If the new mask is zero, the entry goes away. Let *r* be the lowest level at or above
   0 whose node keeps a valid entry, found by moving up while the node at the current
   level is not the top node and has occupancy 1. Entry ``N[r][s[7r+6:7r]]`` becomes
   invalid, and the shared nodes among N[d-1] ... N[r] are copied first. Occupancy of
   N[r] (or its copy) falls by one.
5. If N[r] was copied, the nodes below *r* are untouched, because the original N[r]
   still names them. Otherwise, for *k* from *r* - 1 down to 0: the count of N[k] falls
   by one, and if it is still above zero the cascade stops; otherwise N[k]'s path entry
   is written invalid, its occupancy becomes 0, and N[k] is pushed on its free list
   (clean, as in Free lists and pools).
   The cascade continues with N[k-1].
6. Response: OK with the resulting descriptor (all zero when it went away).

Nodes are freed top-down in this cascade, so for one CLEAR the free-list pushes go in
level order from *r* - 1 downwards.

CLONE, DROP and reclaim
~~~~~~~~~~~~~~~~~~~~~~~

CLONE copies the root, depth and pool of *src* to *dst*, raises the top node's count by
one, and makes *dst* valid. Nothing is read or written in SRAM.

DROP makes the volume invalid and lowers the top node's count by one. It clears the
row's valid bit, root, depth and pool, and keeps the owner, the out-of-sync flag and
the generation. CREATE likewise leaves the owner and the out-of-sync flag as they
are. If the count
reaches zero the node is appended to the pool's reclaim queue. DROP does constant work.

Reclaim takes the node at the head of a pool's reclaim queue and works one *step* at a
time:

* The first step that works on a node reads it into staging, in the groups that its
  group map marks, and checks it. If
  any entry is uncorrectable, that step quarantines the node: it leaves the queue,
  stays allocated, keeps its children's counts, and is logged in the error log. A
  later step that meets an uncorrectable entry (injected after the check) quarantines
  the node in the same way. A later step meets an uncorrectable entry when no valid
  entry of the node has a lower index.
* Otherwise each step clears the lowest-indexed valid entry of the node. A pointer's
  child loses one count, and a child whose count reaches zero is appended to the queue.
  The node's occupancy falls by one.
* In the step that leaves the node with occupancy 0, or in one step for a node that was
  already empty, the node is pushed on its free list, clean, and leaves the queue.

Reclaim runs at fixed points only, so that the order of frees follows from the request
stream alone:

* two steps after every CREATE, SET, CLEAR (an unchanged mask included), CLONE (in the
  source's pool), DROP and RESTART (two steps, after its CREATE) that returns OK, in
  the pool of its volume (the *trickle*). DRAIN and RESYNC do not trickle;
* before an allocation that the free lists cannot supply (*forced reclaim*), step by
  step until the shortfall is gone, the queue is empty, or the update's step count has
  reached 512 (below). The nodes needed are recomputed after every step, because
  reclaim can lower the counts of nodes on the update's path;
* DRAIN runs steps on the controller's own pool until the queue is empty or the step
  count has reached 512, and answers OK if the queue is then empty and BUSY otherwise.
  The host repeats DRAIN until it gets OK.

Forced reclaim and DRAIN count their steps against a cap of 512 in each update. The
step that checks a node counts 65, one for the step and 64 for the check, whether the
check passes, quarantines the node or finds it already empty. Any other step counts
one. A step may begin only while fewer than 512 have been counted, so one update
counts at most 512 + 64 = 576. Forced reclaim that reaches the cap with the shortfall
still there and work left in the queue answers BUSY, and so does DRAIN when its queue
is not empty. For example, a DRAIN on a queue of nodes that hold one entry each frees
eight of them: seven checks count 455, and the eighth begins and takes the count up
to 520. The count does not depend on timing, so a check counts 65 even when the node
was read ahead. The trickle is not counted and stays at two steps, checks included.

The cap bounds the time an update holds the commit loop (see Budgets). Reclaim steps
never run on idle cycles, but the staging reads of queued nodes may, because they
change nothing. An injection makes every such read-ahead be read again, group map
included, before the next step that uses it.

Generation counter
~~~~~~~~~~~~~~~~~~

A commit that frees a node, publishes a copy, or rewrites or clears a non-null root
(CLONE onto *dst*, DROP, CLEAR cascades that free nodes) makes the volume's generation
odd for the duration of its SRAM writes of that kind and even again once every write
issued before that point, its own and those of earlier commits, is written through. A
CLONE has no SRAM writes of its own, so its window closes only when the writes of the
updates before it are through. Installing a pointer over an all-zero entry, writing a descriptor and
writing unreachable copies do not touch the generation.

When two structural commits of one volume overlap, the odd window is extended, and the
generation goes even once every structural commit so far is written through. CREATE
never resets the generation. The generation rises by exactly two for every commit that
frees a node, publishes a copy, makes a CLONE destination valid or drops a volume, the
DROP of a RESTART of a valid volume included, however many nodes it frees. Reclaim
steps, trickled or forced, and DRAIN change no generation. The VOLUME register shows
the value, which is even whenever no update is in flight.

The odd row reaches the pipes' copies of the volume table at least four cycles before
the write that needs it. A lookup keeps its walk's result, faults included, only if the
generation was even at the start of the walk and unchanged when the walk read its last
entry, and otherwise restarts once. The pipe takes each read at its result, a few cycles
after the read itself. A write that the odd row announces can only show in a read after
the pipes' copies hold that row, so a change that arrives after the last result cannot
have reached the walk.

A hold placed in cycle *t* stops every step to an odd generation that the loop decides
after *t*: a new odd window, and a structural commit that would join a
window still open, not only the start of a commit. The step back to even is never held.
So a retried walk starts only once it sees an even generation and no sooner than five
cycles after placing the hold. A restarted
lookup places a hold on its volume. While the hold is set, structural commits of that
volume wait, so the retried walk always keeps its result.

The pipes' copy of which nodes have a count of zero, which the REFCOUNT check reads, is
ordered in the same way. The loop lowers the count of a node that a CLEAR cascade or a
DROP frees at its write step, not when it plans the update, so the change reaches the
pipes after the odd row and never while the odd step is held. A count that rises from
zero reaches the pipes before the write that makes the node reachable.


Ordering
--------

Updates commit in arrival order. Each lookup takes effect at one point between its
arrival and its response: it observes every update answered before the lookup arrived,
no update that arrived after the lookup was answered, and may observe any prefix of the
updates in between. A lookup can therefore see updates that arrived after it, up to its
own response, so a directed test that expects one result must wait for the responses
it depends on. For a range lookup this holds for each segment alone.

The rules below make the hardware behave that way. Each one closes a failing case of
the design review.

1. The commit loop reads every entry, count and occupancy that it changes through
   forwarding from its own writes still in flight. The SRAM path serves each bank's
   engine requests in order, so a read of the loop sees the loop's earlier writes to
   that bank without waiting for them to drain. In the same way, an update whose walk
   is stale (rule 3) takes the path that the commit just before it left, without
   walking again, when nothing else has committed since, the earlier commit was a SET
   or CLEAR of the same volume that answered OK and copied nothing, and the segment
   shares that path down to the level where it ends.
2. An update is answered only after its own writes and those of every earlier update
   have been written through to the walk cache, that is once the written-through
   horizon has reached it, and in D after the partner's acknowledge. An update that
   passes the field checks and finds room in the update queue therefore cannot be
   answered ahead of an earlier one whose writes are still on their way, even when it
   writes nothing. A commit counts as written through only after all of its
   steps, the publishing write and its trickle reclaim included. Write-through into
   the walk cache updates an entry that is present and may allocate one.
3. Walk-ahead validation. An update's walk runs ahead of its commit. The engine's walks
   read the SRAM, never the walk cache, so their reads queue behind the loop's writes in
   each bank (rule 1) and see them. Each read of an entry records the *issued horizon*
   when it is granted, that is the sequence number of the last commit whose writes had
   all been issued to their banks, and the read of the volume row records it when the
   walk begins. The loop stamps every entry that a commit writes into a node that may
   be reachable (XOR injections included), and every volume whose root it changes,
   with that commit's sequence number. Writes into fresh copies, new nodes and
   reclaimed nodes need no stamp. Counts and occupancy are read at the head of the
   loop, so they need none either. When the update reaches the head of the loop, a
   stamp on its path (the volume row and every entry it walked, pointers installed over
   null entries included) that is newer than the horizon of its own read sends the
   walk back. It reads again from the highest such level, or from the volume row when
   the row's stamp is newer, and keeps the entries and horizons above that level.
   Stamps may be hashed into a smaller table, because an alias only makes a stamp
   newer and costs an extra read. The second walk begins after every earlier write of
   the loop has been issued, and nothing can commit ahead of it, so an update walks at
   most twice.

   A SET or CLEAR passes the topmost entry it rewrote to the walks when it is pushed,
   once all its writes are issued and the issued horizon has moved to it. Every walk
   that has read that entry, or has that read in flight, reads again from it once it
   has finished, unless the loop may take it next. From that entry's write until the
   push, walk reads of its bank wait, so a read that sees the new entry also has the
   commit inside its horizon. With both, a walk is stale at the head of the loop only on
   its volume row, on the commit just before it, or on a re-read it has not made yet.
4. Publish barrier. A pointer or root write that makes a copied node reachable is
   issued only after every earlier write to both banks has completed and been written
   through. One that makes only newly allocated nodes reachable (a SET below the end of
   its path, or CREATE) is issued once every write issued up to the latest push onto a
   free list has been written through, which covers the clears from the nodes'
   previous use. A reused node therefore never shows its previous contents. Until its
   own writes land, a new node reads as the clean invalid entry, so a walk that meets it
   early answers as it would have before the update. Pointers written inside nodes that
   are still unreachable are not held back.
5. Fill data from SRAM reads and write-through data from the loop's writes enter the
   walk cache on one write port, in each bank's completion order.
6. A corrected single-bit error seen by a lookup's walker is written back by the loop
   as a scrub step, which waits for the bank's earlier writes, re-reads the entry and
   writes the corrected value only if the re-read is still correctable. The update
   engine's own walks and staging reads do not scrub.


Host link
---------

Physical layer
~~~~~~~~~~~~~~

The host link has eight LVDS data pairs each way plus a forwarded clock pair each way.
Each pair runs at 500 Mb/s, a 250 MHz edge clock with data on both edges, geared x2 to
a 125 MHz word clock. One 32-bit link word crosses the link per word clock.

Lane *l* (0 to 7) carries word bits 24+l, 16+l, 8+l and l, in that order in time. The
forwarded clock toggles at 250 MHz, with data edges centred on it at the receiver.

Link words
~~~~~~~~~~

Between frames the transmitter sends IDLE words. A frame is a header word, 0 to 15
payload words and a CRC word.

================  ===============================================================
Word              Encoding
================  ===============================================================
IDLE              ``0x0000_0000``
TS1               ``0xFF00_0000``, training pattern (each lane sends 1, 0, 0, 0)
Header            bits 31:28 type, 27:24 payload length, 23:12 sequence, 11:0 zero
CRC               CRC-32 of the header and payload words
================  ===============================================================

============  ====  ==============================================================
Frame type    Code  Use
============  ====  ==============================================================
DATA          1     one request (host to engine) or one response (engine to host)
CONTROL       2     acknowledge, negative acknowledge and credit, payload 1 word
INIT          3     training handshake, payload 2 words
============  ====  ==============================================================

The CRC is CRC-32 with the polynomial 0x04C11DB7, initial value 0xFFFF_FFFF, no
reflection and no final inversion, fed with each word most significant bit first.

Every DATA frame carries a 12-bit sequence number, one more than the previous DATA
frame in that direction modulo 4096. CONTROL and INIT frames carry sequence 0.

CONTROL payload:

======  =============================================================================
Bits    Field
======  =============================================================================
31      NAK: the receiver discarded a frame; resend from ack + 1
30:24   zero
23:12   ack: sequence of the last DATA frame stored in order
11:0    limit: the highest sequence the peer may send (credit)
======  =============================================================================

INIT payload word 0 holds bit 31 *fresh* (the sender's directory has been reset since
its last link-up) and bits 15:0 the boot epoch, which counts core resets. Word 1 has
the same layout as a CONTROL payload, without NAK.

Training and link-up
~~~~~~~~~~~~~~~~~~~~

1. After a reset or link loss the receiver aligns bit and word boundaries on TS1, and
   declares alignment after 16 matching words. The lanes must arrive within half a word
   of each other. A side sends TS1 while its receiver is not aligned, for 256 words
   after it aligns, and while its core is held.
2. Then a side sends an INIT frame every 64 words until it is up, and after that until
   the peer shows that it is up (by a CONTROL or DATA frame). Stopping INIT at one's
   own link-up can leave the peer waiting for ever, because the first INIT it received
   may have arrived before its own was sent.
3. A side is up when its receiver is aligned, it has received a good INIT, and a further
   INIT or any good CONTROL or DATA frame has arrived at least 16 words after its own
   first INIT. It then rewinds its transmitter to the peer's ack + 1 and resends every
   unacknowledged DATA frame.
4. TS1 is ignored until the first good INIT, and after that means link loss. A receiver
   that is aligned but sees no INIT within 4096 words trains again.

Sequence numbers start at 0 after the board reset, so the first DATA frame in each
direction carries sequence 1. They survive a core reset, and so does the replay
buffer. The *fresh* flag of the engine's next INIT tells the host that the requests the
engine had taken are lost. The engine ignores *fresh* and the epoch in the host's
INIT.

If at link-up the host's ack lies outside the range from the engine's last accepted
ack to the highest sequence it has sent, the two ends' numbering has parted (the host
kept its numbers across the engine's board reset, for example). The engine then
renumbers its unacknowledged frames so that the oldest goes out as the host's ack + 1.
A DATA frame counts as stored in the core when the request decoder takes it, and the
limit is that ack plus 64.

The engine sends no INIT while its core is in reset, while the SRAM banks are being
zeroed, or before its request decoder has been ready once since the last core reset,
so no request is accepted until the directory can serve it.

Acknowledge, replay and credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver checks each frame's CRC, type, length and sequence. A CONTROL header
must have length 1 and sequence 0, and an INIT header length 2 and sequence 0. A DATA
frame with the expected sequence is stored in the core and only then acknowledged, by
advancing ack. A frame with a bad CRC, or a DATA frame ahead of the expected sequence
or without room in the request buffer, is discarded, and the receiver sends a CONTROL
frame with NAK set once until the expected frame arrives. A DATA frame 1 to 2047
behind the expected sequence is a duplicate, which is dropped and answered at once
with a CONTROL frame.

The transmitter keeps every DATA frame until it is acknowledged and sends no DATA frame
with a sequence past the peer's limit. It goes back to ack + 1 on a NAK, and also when
ack has not moved for 4 µs while frames are outstanding. A receiver sends a CONTROL
frame every 112 words (0.9 µs) while the link is up, so that a frame in progress
cannot stretch the gap past 1 µs, and at once when ack or limit moves by 16. Frames
are sent back to back, and IDLE words only fill gaps.

The engine's limit allows at most 64 request frames beyond the last one taken by the
decoder. The decoder passes updates to the update engine through a queue of 16 and
refuses an update that finds it full, so it never waits for the engine, and a lookup
behind an update goes on. It refuses a range lookup that finds both range steppers
busy, so the only requests it waits for are single lookups. When the lookup pipes have
no free context, a waiting single lookup takes the next one ahead of range segments,
except that a range segment goes after 15 single lookups in a row. The start limit
then bounds the answer of every update (Budgets).

Link loss
~~~~~~~~~

The receiver declares the link lost on 16 consecutive bad words (outside a frame, a
word that is not IDLE, not a valid header and not a TS1 before the first INIT), on 8 consecutive bad frames, on no
forwarded-clock edge for 1 µs, or on TS1 from the peer. The receive side is then reset
and trains again. Transmit state, the replay buffer and the expected sequence number
live outside that reset, so every frame is delivered exactly once.

A request that the link has shown to the decoder but the decoder has not taken is
dropped by a core reset. It was never acknowledged, so the host sends it again.


Request and response frames
---------------------------

A DATA frame from the host carries exactly one request. Word 0 is common to all
requests.

======  ==============================================================
Bits    Word 0 field
======  ==============================================================
31:28   opcode
27:20   tag, returned in the response
19:12   volume (CLONE: source)
11:0    opcode-specific, zero unless listed
======  ==============================================================

======  ==========  =====  ======================================================
Code    Opcode      Words  Further fields
======  ==========  =====  ======================================================
1       LOOKUP      2      w1 = {0000, segment[27:0]}
2       RANGE       2      w1 = {count - 1 [3:0], segment[27:0]}
3       CREATE      1      w0[1:0] = depth - 1
4       SET         4      w1 = {flags[3:0], segment}, w2 = mask, w3 = {8'h00, slot}
5       CLEAR       3      w1 = {0000, segment}, w2 = mask
6       CLONE       2      w1 = {24'h0, destination volume}
7       DROP        1
8       DRAIN       1      volume field zero
9       RESYNC      2      w1 = {count - 1, segment}, w0[1:0] = mode, w0[11:4]
                           = clone source for mode 2 (D only)
======  ==========  =====  ======================================================

A single-segment lookup is a header, two payload words and a CRC word, 128 bits on the
wire.

A frame whose length does not match its opcode, or with a nonzero reserved field,
gets BAD_REQUEST. The tag check comes first, so a malformed frame with an outstanding
tag is dropped and counted in TAG_REUSE. A known opcode is answered with its own
response length even when refused, and an unknown one with one word. A range starting at segment *s* with *n* segments covers *s* to
*s* + *n* - 1, and a range that runs past the volume's span answers RANGE.

Responses are DATA frames from the engine with this word 0:

======  ==============================================================
Bits    Response word 0 field
======  ==============================================================
31:28   opcode of the request (0 when the opcode was unknown)
27:20   tag
19:16   result code
15:0    RANGE: bit *i* set when segment *s* + *i* answered OK, and bit 0
        set in a BUSY answer, which is always a refusal. An update answered
        BUSY: bit 0 set when it was refused before it started. Else zero
======  ==============================================================

==========  =====  ===============================================================
Request     Words  Payload after word 0
==========  =====  ===============================================================
LOOKUP      3      w1 = entry[63:32], w2 = entry[31:0] (zero unless OK)
RANGE       2      w1 = OR of the masks of the segments that answered OK
SET, CLEAR  3      w1, w2 = resulting descriptor (zero unless OK)
others      1
==========  =====  ===============================================================

A range lookup's result code is that of the lowest-indexed segment whose code is
neither OK nor INVALID, and OK when there is none. A range that runs past the volume's
span answers RANGE with a zero map and mask, whatever faults its lower segments show. So
does a range that runs past segment 2^28 - 1, which no span reaches, even on a volume
that is not valid. Any other range of a volume that is not valid answers OK with a
zero map. Each segment of a range may observe a different state.

An unknown opcode (0, 10 to 15) is answered with opcode 0 in the response. RESYNC in S
is answered BAD_REQUEST with its own opcode. RESYNC needs word 0 bits 3:2 zero, mode 0
to 2, and bits 11:4 zero unless the mode is 2.

The host must not reuse a tag until its response has arrived. A request whose tag is
outstanding is dropped, without a response, and counted in ``TAG_REUSE``. Responses
can return in any order.


Mirror link (D)
---------------

The mirror link uses the host link's physical and link layers at half width: four data
pairs each way plus a forwarded clock, 16 bits per word clock. A 32-bit link word is
sent as two 16-bit beats, upper half first, and word alignment finds the half-word
phase during training. Lane *l* (0 to 3) of a beat carries beat bits 12+l, 8+l, 4+l
and l.

A link word takes two word clocks, so the link layer's rules keep their meaning in
time where they are given in µs and in link words where they are given in words. A
receiver sends a CONTROL frame at least every 0.9 µs (56 link words), a transmitter
replays after 4 µs without acknowledge progress, and a receiver declares the link lost
after 1 µs without a forwarded-clock edge.

S builds the mirror pins with the same I/O types, drives every transmit pair, clock
included, to a steady differential zero, and ignores the receive pairs.

Records
~~~~~~~

Every update that the host sends to an owned volume, and every DRAIN, whatever its
result except BAD_REQUEST, NOT_OWNER and a refusal before start, is sent to the partner
as records in DATA
frames, one record per frame, in commit order, as long as the mirror is active (see
Admission below). The partner applies each record through the update engine's record
port with the same rules, into the same volume and pool, reaches the same result, and
acknowledges it after it has been written through. Records are never mirrored back
and get no response.

Partner records use engine slots of their own, so a record never waits behind a host
update, not even one that waits for record room. Records and host updates commit
interleaved, which is safe because each pool sees the commits of one controller only.
When a record and a host update are both ready, the commit loop takes them in turn, so
a ready record waits for at most one host update and a steady host load cannot hold
back the partner's acknowledges until its ack timeout.

For a SET or CLEAR record, a partner whose resulting descriptor (zero unless OK)
differs from record words 4 and 5 logs a MIRROR_DIVERGE entry in its error log.

======  ==============================================================
Bits    Record word 0
======  ==============================================================
31:28   record opcode: the host opcode, or 10 RESTART
27:20   volume
19:12   second volume (CLONE destination)
11:10   depth - 1
9       pool
8       owner
7:0     zero
======  ==============================================================

Word 1 is ``{flags, segment}``, words 2 and 3 the request's mask and ``{8'h00, slot}``,
word 4 the owner's resulting descriptor bits 63:32 and word 5 bits 31:0. With its
header and CRC a record frame is 8 words, 256 bits. A RESYNC sends its records back to
back, one frame each.

A record carries the volume's depth and pool from before the update (CREATE carries
the new ones) and the owner ``CONTROLLER_ID``. DRAIN carries volume 0 and the pool
``CONTROLLER_ID``. Fields that the request does not carry are zero, and so is the
depth of a DRAIN record. The partner skips the ownership checks and takes the pool
from the record for CREATE, DRAIN and RESTART. A CREATE or RESTART record that answers
OK on the partner sets the volume's owner from the record, and a CLONE record that
answers OK sets the destination's owner.

Admission and acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~

At most 64 records are unacknowledged. The bound is set by the partner, not by the
link. After a relock the partner must apply the whole backlog before the first new
update can be acknowledged, and at the rated 2 M records per second, interleaved with
its own updates, 64 records take about 58 µs, which with 20 µs of training stays
within the 100 µs of service after relock. 256 records would take 128 µs. The replay
buffer itself holds 256 frames. An update needs one record slot, except RESYNC, which needs *count* slots in
mode 0 and two in mode 2. The mirror is *active* while the mirror link is up and down
mode (below) is off. While it is active, a host update is taken from the update queue
only when the free slots, less the slots reserved by updates already taken whose
records have not been sent, are at least 16, the need of the largest update, so that
the decision does not depend on the update offered. The update then reserves its own
need. While the mirror is not active, updates are taken without a reservation.

An update that passes the BAD_REQUEST and NOT_OWNER checks is *mirrored* when it was
taken while the mirror was active, with its slots reserved, and the mirror is still
active at its commit. It sends all its records, in commit order, before its response,
and the response is held until the partner has acknowledged the last of them.

An update that would be mirrored but is not commits locally as usual, sends no record
and is answered MIRROR_DOWN with zero data. At its commit it marks its volume out of
sync (CLONE the destination, RESYNC the volume, DRAIN no volume) and clears that
volume's *resynced* bit.

Mirror acknowledges are cumulative and mean written through on the partner. The ack
value, and with it the limit of ack + 64, counts records written through, not frames
taken from the request buffer. The expected sequence number follows the frames taken,
so after a receive reset a frame that was taken but is not yet written through is
dropped as a duplicate when the partner replays it. A record is therefore applied
exactly once. A core reset loses the records that the engine had taken but not
written through, so the mirror link counts them as written through when the core
reset begins and sends no INIT until it has done so. Otherwise the expected sequence
would stay ahead of the ack, and the partner's records numbered from that ack would
be dropped as duplicates for ever.

Down mode
~~~~~~~~~

Down mode begins when records have been unacknowledged for the acknowledge timeout
(register ``MIRROR_TIMEOUT``, 50 µs after reset) without any acknowledge progress,
when the mirror link goes down, when the partner restarts (below), or when a held
response reaches the response limit. The timer runs
only while a record is unacknowledged. It starts from zero when a record is sent with
none outstanding and again at every acknowledge progress, so a quiet link never
times out the first record after it. It sets IRQ_STATUS bit 2.
Every mirrored update that has not been answered when down mode begins, or whose
response is ready while it lasts, is answered MIRROR_DOWN with zero data and marks its
volume out of sync as above. Records of updates that have already committed still go
to the partner, from the replay buffer once the link is up again, unless the partner
has restarted.

Down mode ends when the mirror link has come up since down mode began, or when the
link is up and every record sent has been acknowledged. New updates are then mirrored
and answered normally.

The timer counts 90 core cycles per µs from the last acknowledge progress, so down
mode begins two or three cycles after 90 x ``MIRROR_TIMEOUT`` cycles, 272 cycles for a
value of 3. A value of 0 times out as soon as a record is unacknowledged.

The response limit is 75 µs from the stamp of the held update (Refusal before start),
in whole microseconds of the same core time. Held responses wait in stamp order, so
only the oldest is compared, and only while its acknowledge is still missing. Down mode
begins two cycles after its age reaches 75. The acknowledge timeout bounds the gap
between acknowledges and the response limit bounds each answer, so a partner that
acknowledges steadily but too slowly ends in down mode as well (Budgets).

Partner restart
~~~~~~~~~~~~~~~

A partner whose INIT shows *fresh* set, or a boot epoch different from the one seen at
this side's previous link-up since the board reset, has lost its directory. *Fresh*
counts only in INITs received after a receive reset of this side that followed its
previous link-up. The board reset is such a reset for the first link-up, and a partner
that restarts takes the link down first, which resets this side's receiver. The owner
checks this once, when its side of the mirror link comes up. No later than the cycle in
which the link counts as up, it discards its unacknowledged records, numbers new
records from the partner's ack + 1, enters down mode and marks every volume whose owner
is ``CONTROLLER_ID`` out of sync. Acting on every INIT instead would discard records
already on the wire and reuse their sequence numbers. The discarded records count as
acknowledged, so down mode ends at once and new updates are mirrored to the restarted
partner.

Resync
~~~~~~

The host brings an out-of-sync volume back with RESYNC requests and then clears the
flag through register ``VOLUME_SYNC``. Each volume has a *resynced* bit, set by a
mirrored RESYNC mode 1 answered OK and cleared whenever the volume is marked out of
sync. A ``VOLUME_SYNC`` write clears the flag only while *resynced* is set, so a write
that lands after a new partner restart cannot clear the newer mark. A mark and a
``VOLUME_SYNC`` write in the same cycle leave the flag set.

========  ===================================================================
Mode      RESYNC v, s, count
========  ===================================================================
0         send the current descriptors of segments *s* to *s* + count - 1 as
          SET records (CLEAR records for invalid entries)
1         send RESTART v: the partner drops its copy of *v* and creates it
          empty with the owner's depth, pool and owner
2         send CLONE from the source in word 0 bits 11:4 to v, after RESTART,
          to rebuild sharing with a volume that has already been brought back
========  ===================================================================

A RESTART applied on the partner is a DROP, when the volume is valid, followed by a
CREATE with the record's depth, pool and owner, and does not check the volume's
previous state.

RESYNC needs a valid volume (else INVALID). Mode 0 answers RANGE when the range runs
past the span, sends a SET record for each mapped segment and a CLEAR record with a
full mask for each unmapped one, skips segments whose walk faults, and answers the
lowest-indexed fault. Mode 2 needs a valid source (else INVALID, with no record), and
a source equal to *v* is forbidden, which the engine does not check. Mode 2 sends DROP
v and then CLONE src to v, because a CLONE record onto a valid volume would be refused
with CONFLICT.

A mode 2 whose source is out of sync at its commit marks *v* out of sync, which clears
its *resynced* bit, and sends its records as usual. The partner's copy of the source
may then lack an update answered MIRROR_DOWN, and a segment that the update changed
back to the clone's value is not among those the host sends again with mode 0, so the
clone would read as in sync with a wrong segment on the partner.

Records for other volumes keep flowing during a resync. After the partner restarts,
the node indices of rebuilt volumes can differ between the two controllers, and only
the descriptors of each segment are the same.


Registers
---------

SPI protocol
~~~~~~~~~~~~

The register bus is an SPI target in mode 0 (clock idle low, data sampled on the rising
edge), most significant bit first, with SCLK up to 10 MHz. A transfer is framed by
``spi_cs_n`` low.

=========  ================================================================
Transfer   Bits on MOSI
=========  ================================================================
Write      8'h02, address[15:0], data[31:0]
Read       8'h0B, address[15:0], 8 turnaround bits, then 32 bits on MISO
=========  ================================================================

MISO is driven low outside a read's data bits. A transfer with any other command byte,
or cut short, has no effect. While the register domain is in reset the target ignores
every transfer and holds MISO low.

Register map
~~~~~~~~~~~~

Addresses are 32-bit register numbers. Registers below 0x1000 live in the register
domain. The rest live in the core and are reached through a handshake crossing. From
the start of a core reset until the core has initialized (see Resets), a read of a
core register returns 0xDEAD_0000 and a write is dropped, and each such access is
counted in ``REG_CORE_BUSY``.

=============  ================  ====  ==================================================
Address        Name              Acc.  Contents
=============  ================  ====  ==================================================
0x0000         ID                R     31:16 0x5743, 15:8 variant (0x53 S, 0x44 D),
                                       7:0 revision
0x0001         STATUS            R     0 PLL locks, 1 core out of reset, 2 zeroing done,
                                       3 host link up, 4 mirror link up, 5 SRAM A ready,
                                       6 SRAM B ready
0x0002         CONTROLLER_ID     R     0 controller identifier strap (D), 0 in S
0x0003         SOFT_RESET        W     one bit per domain, self-clearing: 0 core,
                                       1 SRAM A, 2 SRAM B, 3 host receive, 4 mirror
                                       receive, 5 host transmit, 6 mirror transmit,
                                       7 register domain (after the transfer ends)
0x0004         MIRROR_TIMEOUT    RW    acknowledge timeout in µs, reset value 50, 0 times
                                       out at once
0x0005         IRQ_MASK          RW    interrupt enables, same bits as IRQ_STATUS
0x0006         IRQ_STATUS        RW1C  0 set while the error log is not empty, and a
                                       write of 1 clears it once the log is empty,
                                       1 link down, 2 mirror down
0x0007         REG_CORE_BUSY     R     core accesses refused during a core reset or
                                       initialization, or answered too late (16 bits,
                                       saturating, cleared by a register-domain reset)
0x0008         SRAM_PHASE        RW    read capture step of each bank, 0 to 79 in
                                       0.1875 ns steps: 6:0 SRAM A, 14:8 SRAM B. A
                                       write sets the targets (above 79 counts as 79),
                                       a read returns the steps the capture clocks are
                                       at, bit 31 set while they still move. 40 after
                                       configuration, kept by the board and register
                                       resets
0x0010-0x0015  HOST counters     R     CRC errors, NAKs sent, replays, link losses,
                                       frames in, frames out (16 bits, wrapping,
                                       cleared by the board reset only)
0x0018-0x001D  MIRROR counters   R     as the host link's (D, 0 in S)
0x0020-0x0022  SRAM A counters   R     corrected, uncorrectable, reissues (16 bits,
                                       saturating, cleared by a core reset)
0x0024-0x0026  SRAM B counters   R     as SRAM A
0x1000-0x1006  CORE counters     R     LOOKUP responses, RANGE responses, restarts,
                                       holds, corrected and uncorrectable reads seen
                                       by walkers, TAG_REUSE (32 bits, wrapping,
                                       cleared by a core reset)
0x1010-0x101B  UPDATE counters   R     update responses by result code, at 0x1010 +
                                       code, refusals before start under BUSY
0x1030-0x1035  ENGINE counters   R     reclaim steps, scrub steps, quarantines,
                                       forced-reclaim BUSY results, re-walks, paths
                                       taken from the commit before
0x1040-0x1044  MIRROR_CORE       R     D: records sent, records applied, held
               counters                responses released MIRROR_DOWN, entries into
                                       down mode, partner restarts (32 bits, wrapping,
                                       cleared by a core reset). 0 in S
0x1050         START_LIMIT       RW    7:0 start limit of updates in µs, 20 after a core
                                       reset. A write above 20 stores 20. 0 refuses
                                       every update that waits into the next
                                       microsecond
0x1100         ERROR_LOG         R     pops one entry: 31:28 kind, 27 bank or link,
                                       19:0 word address; 0 when empty. A write has
                                       no effect
0x1200         FREE_COUNT        R     per free list, 0x1200 + 2 * pool + bank
0x1210         RECLAIM_COUNT     R     nodes in each pool's reclaim queue, 0x1210 + pool
0x1220         QUARANTINE        R     quarantined nodes
0x1230         INJECT_ADDR       RW    27 bank, 19:0 word address
0x1231         INJECT_MASK       RW    36-bit word XOR mask bits 31:0
0x1232         INJECT_MASK_HI    RW    mask bits 35:32
0x1233         INJECT_GO         W     any write: XOR the word through the commit loop
0x1240         FREE_READ         RW    write 13 pool, 12 bank, 11:0 position; a read
                                       returns the node at that position of the free
                                       list, or 0 at or past its end
0x2000-0x20FF  VOLUME            R     volume table row: 31 valid, 30:29 depth - 1,
                                       28:16 root, 15 pool, 14 owner, 13 out of sync,
                                       7:0 generation
0x2100-0x21FF  VOLUME_OWNER      RW    D: bit 0 owner of the volume (reset value 0)
0x2200-0x22FF  VOLUME_SYNC       W     D: any write clears the volume's out-of-sync flag
                                       while its *resynced* bit is set
0x4000-0x5FFF  NODE              R     node 0x4000 + n: 31:24 occupancy, 23 allocated,
                                       22 quarantined, 21 queued, 15:0 count
=============  ================  ====  ==================================================

Error injection is done through the commit loop so that it is ordered with updates.
The walk-cache entry of the word is invalidated at the same time, so the next read sees
the corrupted word in SRAM. The XOR takes effect exactly once, also when a reset of the
bank's SRAM domain cuts it short (see Resets). The testbench injects only while no host
traffic is in flight.

The error log holds 34 entries, 32 in its buffer and one each in its head and skid
registers, and further events are dropped while it is full. Each source of entries
holds one entry until the log takes it and drops a new one meanwhile. For entries of
kinds 5 and 6 that source is the core's input for shell events, so a burst of link
losses leaves 35 entries to read.

====  ==============  =============================================================
Kind  Event           Entry
====  ==============  =============================================================
1     corrected       a walker's read: bank in bit 27, word address of the even word
2     uncorrectable   as kind 1
3     quarantine      bank of the node in bit 27, address of its first word
4     MIRROR_DIVERGE  the record's volume in bits 27:20, segment bits 19:0
5     link loss       bit 27 clear for the host link, set for the mirror link (D),
                      logged each time a link that was up goes down
6     SRAM reissue    bank in bit 27, even word address of the oldest request sent
                      again, logged each time the bank's SRAM domain comes back with
                      requests outstanding, as its reissue counter counts
====  ==============  =============================================================

Every bit that the table does not name is zero. The shell writes the entries of kinds 5
and 6 into the core's log through the register crossing, between register accesses.


Resets
------

A reset input, a PLL losing lock and ``SOFT_RESET`` each reset one or more clock
domains. A core register reads 0xDEAD_0000 from the start of a core reset until the
core has finished initializing its tables and the banks are zeroed. Every crossing is
reset from both sides together through a reset handshake,
and its upstream port is held not ready, with no credits and no acknowledges, until
both sides are out of reset.

===============  ==================================================================
Domain alone     Effect
===============  ==================================================================
core             Full directory reset. The volume table (VOLUME_OWNER included),
                 counts, occupancy, free lists, reclaim queues, stamps and walk
                 cache start again, both
                 banks are zeroed (about 7.9 ms at 133.33 MHz), and both links are
                 held in training, so they send no INIT, until zeroing ends. Requests
                 and records in flight are lost, and the next INIT has *fresh* set.
                 In D, held responses and records not yet taken by the mirror link
                 are lost. The link's sent and acknowledged counts and its replay
                 buffer are kept, and down mode is off until the next link event
reg              Register-domain registers return to their reset values and the SPI
                 target is idle. The core keeps its state. The core sees the new
                 MIRROR_TIMEOUT when the crossing comes out of reset
sram A or B      The controller and its I/O registers restart. The core keeps every
                 posted write and outstanding read of that bank and reissues them in
                 their original order once the bank is ready, and logs an SRAM
                 reissue. Nothing is lost, an injection's XOR takes effect exactly
                 once, and the bank is not zeroed. Both SRAM domains are also held
                 in reset while a capture clock moves to a new SRAM_PHASE target or
                 back to it after PLL_SRAM relocks, because reads taken meanwhile
                 can be wrong
host receive     The link is down and trains again (link loss). Transmit state,
                 replay buffer and sequence numbers are kept
host transmit    Handled like a loss of PLL_HTX lock. The transmit gearing restarts,
                 the peer sees the link drop, and both sides retrain. The ack
                 position, replay buffer and sequence numbers are kept, and frames
                 are replayed from the peer's ack
mirror (D)       As the host link, for the mirror. A receive reset keeps the ack
                 position, and a record that was taken but is not yet written
                 through is dropped as a duplicate when the partner replays it. A
                 link loss starts down mode
===============  ==================================================================

No port accepts a transfer while the logic behind it is in reset. The first access
after a reset ends is served normally. The board reset input ``rst_n`` resets every
domain and the SRAM banks are zeroed afterwards.

A PLL that loses lock holds the domains it clocks in reset for as long as its LOCK
output is low, and they leave reset on their own clocks after LOCK rises again.
STATUS bit 0 is low while any of the four PLLs is unlocked.

=========  =====================  ==============================================
PLL        Domains                Effect
=========  =====================  ==============================================
PLL_CORE   core and reg           a core reset and a register-domain reset
                                  together. The capture clocks keep their steps
PLL_SRAM   SRAM A, SRAM B and     the SRAM A and B rows together. The stepper
           the capture phase      loads the static phase into PLL_SRAM after the
           stepper                relock and then moves both capture clocks back
                                  to their SRAM_PHASE targets, and both SRAM
                                  domains stay in reset until they are there.
                                  The host and mirror links stay up
PLL_HTX    host transmit          the host transmit row. The transmit gearing
                                  runs its start-up again after the relock
PLL_MTX    mirror transmit        D: the mirror transmit row. The partner sees
                                  the link drop and trains again, so the mirror
                                  link goes down and down mode begins. In S only
                                  STATUS bit 0 changes
=========  =====================  ==============================================

Service after relock (Budgets) is counted from the relock of the link that the PLL
clocks, that is from the host link-up after a PLL_HTX relock and from the mirror
link-up after a PLL_MTX relock. PLL_SRAM takes no link down, so its count starts
when its LOCK rises. Service is back once every request outstanding at that point
has been answered, together with one request sent after it, which after a PLL_MTX
relock must be an update that is mirrored again.

Registers during resets
~~~~~~~~~~~~~~~~~~~~~~~

The register domain keeps answering while any other domain is in reset. The table
gives the answers while one domain is held in reset with no request in flight.
*Kept* means the value read just before the reset. SOFT_RESET reads 0 throughout,
and REG_CORE_BUSY keeps its value except as the table says.

==================  ==================================================================
Domain in reset     Answers
==================  ==================================================================
core                Every core register (0x1000 and up) reads 0xDEAD_0000, and each
                    read and write is counted in REG_CORE_BUSY. The HOST, MIRROR and
                    SRAM counters read 0, because the status crossing is in reset, and
                    STATUS reads 0x01. IRQ_STATUS bit 1 is set, because the host
                    link goes down
SRAM A              Every counter kept. STATUS as kept with bit 5 clear. No IRQ_STATUS
                    bit is set and nothing is logged
SRAM B              As SRAM A, with STATUS bit 6 clear
host link           Every counter kept, except that the HOST link losses are one
                    more and its CRC errors, NAKs sent and replays may have counted on.
                    STATUS as kept with bit 3 clear. IRQ_STATUS bits 0 and 1 are set,
                    and ERROR_LOG holds one link loss entry of the host link
                    (0x5000_0000)
mirror link (D)     As the host link, for the MIRROR counters, with STATUS bit 4
                    clear, and MIRROR_CORE entries into down mode one more.
                    IRQ_STATUS bits 0 and 2 are set, and ERROR_LOG holds one link
                    loss entry of the mirror link (0x5800_0000)
==================  ==================================================================

A link is in reset here when both its receive and its transmit side are. Once a core
reset ends, the link counters read their kept values again and the SRAM and core
counters read 0. The core registers keep answering 0xDEAD_0000, each access counted,
until the core has initialized its tables and both banks are zeroed.


Budgets
-------

=============================  ================================================
Item                           Figure
=============================  ================================================
Lookup rate                    10 M single-segment lookups per second
Update rate                    2 M per second per controller
Cache-hit lookup latency       1.5 µs, last bit in to first bit out
Service after relock           100 µs
Longest loop occupancy         one update with a forced reclaim that reaches its
                               cap and a depth-4 copy, about 34 µs (see below)
Mirror backlog                 64 records
Start limit                    20 µs (``START_LIMIT``)
Response limit (D)             75 µs
Longest answer of an update    97.7 µs in S and 98.4 µs in D, last bit in to
                               first bit out (see below)
Range steppers                 2, a third range is refused
Longest answer of a range      about 63 µs plus one walk (see below)
=============================  ================================================

The commit loop runs one step per core cycle at 90 MHz, and each SRAM bank moves one
word per cycle at 133.33 MHz. A depth-4 path copy reads its four nodes into staging
and writes four copies. The nodes alternate between the banks, so each bank sees
2 x 128 x 2 = 512 reads and as many writes, 3.8 µs for each. The copy also takes 512
steps of count updates (5.7 µs), but these are not inside the generation window, so
lookups are not held by them.

Reclaim time is set by node checks. A check reads 128 entries of two words, 256 reads
or 1.9 µs of one bank, while a plain step clears one entry with 2 word writes. The
longest reclaim in one update is seven checks and 56 plain steps, which count 511, and
then an eighth check, which takes the count to 576. With every node in one bank that
is 8 x 256 reads and 64 x 2 writes, 2,176 words or about 16.3 µs. A reclaim of 512
plain steps needs only 1,024 writes (7.7 µs), and the loop time of 64 steps (0.7 µs)
is hidden behind the reads.

An update that answers OK then trickles two steps, and both may be checks of nodes
whose maps mark every group, another 2 x 256 reads and 4 writes or about 3.9 µs.
Taking every part one after the other, the worst update holds the loop for about
3.8 + 3.8 + 5.7 + 16.3 + 3.9 = 34 µs, about a third of the host's 100 µs timeout.
Updates of this kind queued one behind the other would soon pass the timeout, which
is why an update that cannot start in time is refused (Refusal before start).

Answer time
~~~~~~~~~~~

The host times out a request 100 µs after it sent it, counted from the request's last
bit in to its response's first bit out. For an update that time is made up as follows.
The loop occupancy is that of the worst update with the banks shared with lookups at the
rated all-miss load and derated to the 70 % of the requirements (below).

==================================================================  =======  =======
Term                                                                S        D
==================================================================  =======  =======
receive, CRC check and crossing into the core, and on the way back  1 µs     1 µs
the reorder buffer, crossing and transmit of one frame
lookups ahead in the link buffer, at most 68 dispatches at 10 M/s   6.8 µs   6.8 µs
stamps counted in whole microseconds                                1 µs     1 µs
from the stamp until the answer leaves the engine                   84.9 µs  85.6 µs
responses ahead on the link, up to 100 frames of five words         4 µs     4 µs
total                                                               97.7 µs  98.4 µs
==================================================================  =======  =======

An update starts within the start limit of 20 µs of its stamp or is refused. It then
holds the loop for 64.4 µs at most, and its last writes are written through and its
answer leaves the engine within another 0.5 µs, so 20 + 64.4 + 0.5 = 84.9 µs. A refused
update is answered no later. An update refused for a full queue is answered at once.
One refused at the take waits only for the work in progress in the loop, which began
while this update was still within its limit. In D a late host update also goes ahead of
a waiting record, because refusing it takes a few cycles.

The 64.4 µs come from the worst update's 3,716 words in one bank (1,024 for the copy,
2,176 for the reclaim and 516 for the trickle, see above). At the rated all-miss load
lookups take 30 M words/s of each bank, and of the bank's 133.33 M words/s the
requirements count 70 %, so the loop gets 63.3 M words/s. That is 58.7 µs, plus 5.7 µs
of count updates. With the banks to itself the same update takes 34 µs.

In D a mirrored update's answer then waits for the partner's acknowledge, but only
until its age reaches the response limit of 75 µs, when down mode releases it with
MIRROR_DOWN. A commit that ends after the limit is released at once, so the held answer
leaves the engine at 84.9 µs at the latest, and releasing up to 64 held responses at
one a cycle adds 0.7 µs. Other answers of D take as long as in S.

Only single lookups can hold an update in the link buffer, because the decoder waits
neither for the update queue nor for a range stepper. The pipes take new lookups at
10 M/s or more, one for each context that a finished lookup frees. Of the 63 frames
ahead of the update, each single lookup needs one such dispatch, and while it waits
range segments take at most one dispatch after every 15 of its own, so the 63 frames
need at most 63 + 5 = 68 dispatches, 6.8 µs. Without that order a single lookup could
wait for a segment of each stepper at every dispatch, and a host that sent about eight
single lookups ahead of each range would hold its update for some 17 µs. Responses ahead
on the link come mostly from the release of held responses in D, and the link sends one
response frame of five words every 40 ns. Both totals stay below 100 µs, by 2.3 µs in S
and 1.6 µs in D. ``START_LIMIT`` can only lower the start limit, because every
microsecond above 20 adds one to both totals.

A lookup is bounded in the same way. A single lookup is taken within the same 6.8 µs and
then needs only its own walk. A range is taken within 6.8 µs as well, or refused at
once. While single lookups wait, the two steppers share one dispatch in 16, so each
stepper gets at least one in 32 and the 16 segments of a range are dispatched within 512
dispatches, 51.2 µs. With its last walk, 1 µs for the receive and transmit paths and
4 µs of responses ahead on the link, the range is answered within about 63 µs plus one
walk.

The response limit also acts on a single worst update in D. The partner applies its
record with the same rules, so it takes as long again: 34 µs with idle banks, after the
owner's own 34 µs and about 2 µs for the record and the acknowledge. Such an update is
therefore answered MIRROR_DOWN as soon as it waited more than about 5 µs before it
started, and its volume goes out of sync until the host resyncs it. With ordinary
updates on both sides, at the rated load, a held response is released some 3 to 10 µs
after its stamp, because the record reaches the partner about 0.5 µs after the commit,
the partner applies it after at most one of its own updates (its loop takes host
updates and records in turn), and the acknowledge returns with the next CONTROL frame
within 0.9 µs.

These figures leave injections out. Each node freed after an injection hit it also
takes up to 128 entry writes for its wipe, 256 words or 1.9 µs of one bank, so a CLEAR
whose cascade frees three such nodes holds the loop about 5.8 µs longer.

Update mix
~~~~~~~~~~

A write cache in steady state destages what it writes, so SET and CLEAR come in equal
numbers. A sequential writer fills the 128 segments of a leaf one after another, so few
SETs allocate a leaf, and a leaf is freed when the destager clears its last dirty
segment. The update rate is budgeted for this mix, in which one SET in 16 allocates and
one CLEAR in 16 frees:

===============================================  ===============
Update                                           Share
===============================================  ===============
SET into an existing leaf                        30 in 64
SET that allocates a new leaf                    2 in 64
CLEAR with a full mask, the leaf keeps entries   30 in 64
CLEAR with a full mask that frees its leaf       2 in 64
CLONE of a live volume onto a snapshot volume    1 in 4,096
DROP of the previous snapshot                    1 in 4,096
===============================================  ===============

After a CLONE every leaf of the live volume is shared with the snapshot, and the first
SET or CLEAR that touches a leaf copies the part of its path that is still shared. The
``rate_mix`` streams play the mix on a depth-4 volume, with 16 segments written in each
leaf, eight apart so that every group of the leaf is marked, and the destager eight
leaves behind the writer. The figures below take that shape.

The SRAM budget counts 36-bit words. The two banks move 266.7 M words per second, of
which 186 M are taken as available, 60 M for 10 M lookups per second and 28 M for 2 M
updates per second, that is 14 words per update. On a depth-4 volume the updates of the
mix cost:

================================  =====  ===========================================
Update                            Words  Entries read and written
================================  =====  ===========================================
SET into an existing leaf         10     4 walk reads, the descriptor
SET that allocates a leaf         10     3 walk reads, the new descriptor, the
                                         pointer to the new leaf
CLEAR, the leaf keeps entries     10     4 walk reads, the entry
CLEAR that frees its leaf         12     4 walk reads, the pointer to the leaf, the
                                         path entry in the freed leaf
================================  =====  ===========================================

That is (62 x 10 + 2 x 12) / 64 = 10.1 words per update. At a CLONE about nine leaves
hold the 128 dirty segments. Each of them is copied once, a staging read of its eight
marked groups (256 words) and the writes of its entries (about 30 words), and is
reclaimed once the next DROP releases the snapshot, a check of 256 words and one 2-word
step for each entry. With the three nodes above the leaves this comes to about 5,600
words per 4,096 updates, or 1.4 words per update. A SET whose walk passed the leaf's
place before the writer allocated it reads the pointer and the leaf again (4 words),
which happens to at most four of the 16 SETs of a leaf and adds at most 0.5 words per
update. The mix therefore needs about 12 words per update, 24 M words per second at
2 M updates per second, within the 28 M of the budget.

The commit loop runs at 90 MHz, so 2 M updates per second leave it 45 cycles per
update. In D every committed update is mirrored to the partner before it is answered,
and each engine commits its own updates and the partner's records in one loop. With
both hosts at the rated load that is 2 M own updates and 2 M partner records, 4 M
commits per second, or 22.5 cycles per commit on average. The records also take SRAM:
the partner's mix adds another 24 M words per second, so lookups, own updates and
records need about 108 M of the 186 M words per second.

With its walk done ahead, a commit of the mix holds the loop for:

=============================================  ============
Commit                                         Loop cycles
=============================================  ============
SET or CLEAR of one entry of an unshared leaf  14
SET that allocates a leaf                      27
CLEAR that frees its leaf                      35
copy of a shared leaf after a CLONE            about 300
reclaim step of the trickle                    about 10
=============================================  ============

The first line is the row, stamp and path reads (6 cycles), the wait for the counts and
stamps (5), the plan, the write and the response. It needs one cycle more when the next
commit comes from the same walk table. Weighted by the mix, (60 x 14 + 2 x 27 + 2 x 35)
/ 64 = 15.1 cycles per commit, and nine leaf copies and about 140 reclaim steps per
4,096 commits add another 1.0, so the mix takes about 16 cycles per commit. The
remaining 6.5 of the 22.5 cover walks that must read again and the loop waiting for a
walk.

The walks must stay ahead of the loop. A depth-4 walk takes about 165 core cycles in
the whole design, four SRAM reads of about 36 cycles and the volume row. With the loop
alternating between host updates and partner records at 22.5 cycles per commit, each
walk table reaches its next head every 45 cycles, so an update must enter the table at
least 165 / 45 = 3.7 commits of its own table ahead of its turn. A table of four slots
gives three, and each table therefore has eight.


Open points
-----------

The mirror link has these gaps, each shown by a case in the design review and not
closed yet:

* after a restart of the owner, the partner keeps its copy of the owner's pool, and
  the owner's kept records of its lost directory still reach it;
* a record that the partner cannot apply as the owner did (BUSY from forced reclaim
  after a resync, a quarantine in its copy) is logged only in the partner's error
  log, and the owner still answers the update normally;
* a VOLUME_OWNER write can give a pool two writers, so the host must change the
  owner of an invalid volume only, and the two hosts must agree on owners;
* with both hosts at the rated load on the update mix, each engine commits about 16
  cycles per commit on average, but the copies of the shared leaves after a CLONE hold
  the loop for most of the next 100 µs. The backlog then outgrows the update queue and
  the walk slots, and some updates are refused for a full queue or at the start limit
  (about one in 25 in the mirror rate run of the mix), so the accepted rate falls just
  short of 2 M/s. A partner's backlog can also grow until held responses reach the
  response limit and the mirror goes down;
* a worst update (forced reclaim at its cap and a depth-4 copy) takes as long again on
  the partner, so in D it is normally answered MIRROR_DOWN and its volume goes out of
  sync (Answer time), which only a shorter worst update avoids;
* a RESYNC mode 0 of many segments while the partner drains can pass the response
  limit, because its records alternate with the partner's DRAINs.


Stream files
------------

Test streams in ``tests/cases/`` are text files that the reference model's command-line
front end and the top-level testbench both run. Each line is one command, fields are
separated by spaces, numbers are decimal or ``0x`` hexadecimal, and ``#`` starts a
comment.

================================  ======================================================
Line                              Meaning
================================  ======================================================
``variant S`` or ``variant D``    first line of every stream
``controller N``                  D: this controller's identifier (default 0)
``LOOKUP tag v s``                single-segment lookup
``RANGE tag v s n``               range lookup of *n* segments
``CREATE tag v d``                create with depth *d*
``SET tag v s mask slot flags``   set
``CLEAR tag v s mask``            clear
``CLONE tag src dst``             clone
``DROP tag v``                    drop
``DRAIN tag``                     drain
``RESYNC tag v s n mode src``     resync (D)
``RAW tag w0 w1 ...``             request frame with the given payload words
``OWNER v c``                     D: write ``VOLUME_OWNER`` of *v* to *c*
``INJECT bank word mask [ns]``    XOR a 36-bit mask into an SRAM word (quiescent). With
                                  *ns*, the testbench also resets the bank's SRAM
                                  domain *ns* nanoseconds after the XOR's read of its
                                  even word reaches the SRAM
``WAIT``                          wait until every response has arrived
``RESET domain``                  reset one domain (core, reg, sram_a, sram_b,
                                  host_rx, host_tx, and in D mirror_rx, mirror_tx)
``EXPECT tag status [d]``         the previous request with *tag* must answer *status*
                                  (a result name) and, if given, data *d*
``AUDIT``                         run the count audit at this point (quiescent)
``PROBE domain``                  read the registers with one domain held in reset
                                  (core, sram_a, sram_b, host, and in D mirror) and
                                  check them against Registers during resets
                                  (quiescent)
``UNLOCK pll us``                 PLL_SRAM (``sram``), PLL_HTX (``htx``) or, in D,
                                  PLL_MTX (``mtx``) loses lock for *us* µs, 1 to 1000
``PHASE a b``                     write the SRAM_PHASE targets *a* (SRAM A) and *b*
                                  (SRAM B), 0 to 79, and wait until the capture clocks
                                  are there (quiescent)
``MIRROR_WAIT``                   D: wait for every response, then for the mirror link
                                  up with every record acknowledged and 10 µs more
================================  ======================================================

The model runs the requests in file order, and a lookup sees every update before it in
the file. ``controller`` must come before the first request, a field too wide for its
frame field is a parse error, an EXPECT for a tag that was never sent is a parse error,
and ``OWNER`` has no effect in S. Of the RESET and PROBE domains only ``core`` changes
the model's state, and UNLOCK, PHASE and MIRROR_WAIT leave it unchanged. A single stream
may also hold the top-level testbench's own ``PAUSE``, ``WRITE`` and ``READ`` lines,
which the model parses and ignores. A pair stream
has no PROBE, UNLOCK or PHASE line and no INJECT line with a delay.

The end-of-run comparison of SRAM images takes an entry that the model holds with a
single-bit error as matching either that raw word pair or its clean re-encoding,
because a scrub may or may not have rewritten it. Every other word must match
exactly. The testbench sends requests back to back and may overlap them, inserting
waits only at ``WAIT``, ``INJECT``, ``OWNER``, ``RESET``, ``AUDIT``, ``PROBE``,
``PHASE`` and ``MIRROR_WAIT``. It checks each lookup against the window of states that
the model allows. An update that the engine refuses before it starts is taken out of
the model's sequence. Its EXPECT line is not checked, and one that follows it in the
same core-reset period and misses is only noted, because the stream's order no longer
holds. A range answered BUSY is accepted as a refusal only when at least two earlier
ranges were unanswered when the testbench sent it, and its EXPECT line is not checked.

A pair stream (``.pair``) drives two D controllers whose mirror pins are wired to
each other. It starts with a ``pair`` line, has no ``variant`` or ``controller`` line,
and adds these lines to the ones above.

================================  ======================================================
Line                              Meaning
================================  ======================================================
``pair``                          first line
``ON c``                          the following requests, EXPECT, OWNER, INJECT, RESET,
                                  SYNC and PAUSE lines go to controller *c* (0 at first)
``SYNC v``                        wait for every response, then write ``VOLUME_SYNC``
                                  of *v*
``PAUSE us``                      the controller sends nothing for *us* µs
``MIRROR_CUT us``                 break both mirror directions for *us* µs
``MIRROR_TIMEOUT c us``           write ``MIRROR_TIMEOUT`` of controller *c*
``MIRROR_WAIT``                   wait for every response on both sides, then for both
                                  mirror links up and 10 µs without a record
================================  ======================================================

Each controller has its own model for its host stream. The records that a controller
applies are checked against the owner model's records, exactly once and in order, and
applied to its own model. A mirrored update may answer MIRROR_DOWN instead of the
model's status from a cut, a ``MIRROR_TIMEOUT`` write or a reset of either side until
the next ``MIRROR_WAIT`` or ``AUDIT`` finds the mirror quiet, and its volume must then
read out of sync. At the end each owner's pool is compared with the partner's copy.
