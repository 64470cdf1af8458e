Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row
below is a fault that the review showed with a failing case, the fix that went into the
specification, and the test or run that must show the fix working. Rows 1 to 15 come
from the first review of the plan, rows 16 to 21 from a second reading of the plan and
the requirements, rows 22 to 25 from a review of the revised ordering rules (issued
horizon, forwarded paths, trailing even generation, new-node barrier, group maps and
the counted check), worked from the documents alone, and rows 26 onward from a review
of the mirror link, the shell floorplan and the I/O changes, also worked from the
documents alone, whose fixes are still proposals or open. Rows 36 to 45 come from a
review of the refusal of late updates and the response limit of D, worked from the
specification alone. Rows 46 to 49 are the cases that the commit-loop model found with
one rule of the reworked walk tables removed, and rows 50 and 51 faults that the rate
runs of the update mix showed. Rows 52 to 58 come from a review of the reworked walk
tables, the generation rule and the budgets, worked from the documents alone. Row 59
comes from a failing relock rate run of D, and row 60 from the SRAM relock run. Rows 61
and 62 come from a cycle trace of the slow cache hits in D's mirror run of the update
mix. Severity
is *serious* when a response, the directory or a stated target would be wrong, and
*minor* when only a rate margin is lost.

A covering test named here exists in the repository: streams are in ``tests/cases``,
and Murphi models in ``protocol``. Where it says *planned*, the test has not been
written yet and the finding is not covered. Whether each stream passes on the design
is listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Commit visible before its writes reach the walk cache. A lookup released right
       after SET sees the old mask, two back-to-back SETs lose the first mask, and a
       freed leaf leaves a stale pointer that answers REFCOUNT.
     - serious
     - The loop reads what it changes through forwarding, an update is answered only
       after write-through, and the generation is odd around structural writes
       (specification, Ordering, rules 1 and 2).
     - streams commit_visibility, protocol_answer_after_write_through, protocol_answer_in_order and protocol_fill_after_write_through, top-level testbench; Murphi message_directory
   * - 2
     - A lookup restarted by a DROP that arrived after it answers INVALID, which strict
       arrival order forbids and a model cannot predict.
     - serious
     - Lookups are linearizable and the model gives each lookup its window of states.
     - streams lookup_order_window and protocol_lookup_races_drop, checked against the model's window
   * - 3
     - After CLONE only the top node has count 2, so SET on one volume writes a leaf
       that the other volume still reads.
     - serious
     - A node reached through a node with a count above one is shared, and the whole
       shared part of the path is copied top-down.
     - stream cow_depth; model unit tests of copy-on-write at depths 1 to 4
   * - 4
     - In D the two controllers apply crossing updates in different orders and allocate
       different nodes, so the copies diverge.
     - serious
     - Two fixed pools per bank, every volume allocates from its own pool on both
       controllers, CLONE needs one owner, and records carry the resulting descriptor.
     - streams d_ownership and pool_dry; model unit test building one pool from records on two models; two-controller streams pair_mirror_updates and pair_records_during_reclaim, which compare each owner's pool with the partner's copy (pass at ef99ce3; pair_records_during_reclaim also at 9751565, slowest answer 30.7 µs)
   * - 5
     - DROP of a large volume holds the in-order loop for milliseconds, past the host's
       100 µs timeout.
     - serious
     - DROP does constant work and reclaim runs behind it in fixed steps.
     - streams drop_in_loop and drop_reclaim_drain; rate run churn (``make rate-S``,
       ``rate-D``, release), with clones, path copies and drops of 65-node volumes at
       12 M requests/s: every answered update within 30.0 µs (S) and 28.5 µs (D) at
       9751565. The run misses its lookup load (8.72 and 8.60 M/s), because about 70 %
       of its updates are refused for a full queue behind the copies (README, known
       issue 3)
   * - 6
     - With the partner down, held responses fill the mirror slots and never come back,
       and a restarted partner cannot be told from a live one.
     - serious
     - MIRROR_DOWN after the acknowledge timeout or link loss, a boot epoch and a fresh
       flag in training, and RESYNC.
     - Murphi message_mirror; two-controller streams pair_mirror_cut, pair_ack_timeout and pair_partner_restart (pass at 39670d1)
   * - 7
     - Both controllers commit their own SETs first and the partner's records meet an
       empty free list, so a committed update is refused on the partner.
     - serious
     - As row 4.
     - as row 4
   * - 8
     - An uncorrectable entry found halfway through a copy or a DROP leaves a half
       applied update and wrong counts.
     - serious
     - The node is read whole and checked before the first write (ECC refusal), and
       reclaim quarantines a node with a bad entry.
     - streams ecc_during_copy and ecc_during_reclaim, with the count audit
   * - 9
     - The SRAM controller's write-back of a corrected value lands after a newer write
       and undoes it.
     - serious
     - Corrected entries are written back by the loop as ordered scrub steps that check
       the entry has not changed.
     - streams scrub_writeback and protocol_scrub_after_free
   * - 10
     - A reset of one side of a crossing replays stale requests, drops posted writes or
       leaves the link acknowledging frames nobody serves.
     - serious
     - Both-sided crossing resets, ack only after storage in the core, reissue of
       posted SRAM work after an SRAM reset, and a core reset takes both links down.
     - streams reset_domains, core_reset_clean_nodes and protocol_link_resets_exactly_once; Murphi message_link; link unit testbenches
   * - 11
     - Loop time of DROP and long copies pushes cache-hit lookups past 1.5 µs.
     - serious
     - As row 5, and lookups never wait for updates.
     - rate run churn (row 5). Missed at 9751565: cache hits reach 2.70 µs (S) and
       2.67 µs (D), 17 and 16 of about 3,800 over 1.5 µs, with restarted hits the
       likely cause (row 13)
   * - 12
     - A long mirror outage builds an unbounded replay backlog that cannot be replayed
       within 100 µs.
     - serious
     - At most 256 unacknowledged records, MIRROR_DOWN beyond, since lowered to 64
       (row 31).
     - Murphi message_mirror; stream mirror_backlog against the model partner (pass at f99a385), and pair_mirror_cut, whose first normal answer came 15.7 µs after the cut ended
   * - 13
     - Lookups of a busy volume restart again and again and miss 1.5 µs.
     - serious
     - Only structural commits change the generation, and a restarted lookup holds
       structural commits of its volume until it finishes.
     - stream restart_progress; Murphi commit_loop; rate run churn, which reports the
       CORE restart and hold counters and the tail of the cache hits. Missed at
       9751565: 46 restarts in 5,640 lookups and a p99.9 of 1.95 µs in S, 49 restarts
       and 2.00 µs in D, with hits up to 2.70 µs (README, known issue 11)
   * - 14
     - The walk cache's RAMs and port cycles did not both fit, and D's partner load was
       missing from the budgets.
     - serious for D
     - One copy, fill data handed straight to the waiting context, and the partner's
       load added to the budgets.
     - full-length rate run rate_mirror_d with partner records (runs, f99a385): the model checks pass, but D reaches only 7.5 M lookups/s with 1.4 M own and 1.7 M partner updates/s, and the cache-hit latency misses (README, known issue 3)
   * - 15
     - One read in flight per walker supports only 4.5 M all-miss lookups per second.
     - minor
     - Each walker keeps a read in flight for every waiting context.
     - rate runs miss and miss-peak of both variants (release): 10.00 M/s paced in S
       and D, peaks of 16.6 M/s (S) and 14.6 M/s (D) at 9751565
   * - 16
     - Two SETs of one volume walk ahead together over a shared top node. The first
       copies the path, and the second commits on its stale path, finds count 1 and
       writes the leaf that now belongs only to the clone.
     - serious
     - Walk-ahead validation against node and root stamps, with one re-walk at the
       head of the loop or the path left by the commit just before (specification,
       Ordering, rules 1 and 3).
     - streams walk_ahead_stale_path, protocol_walk_ahead_lost_mask and protocol_walk_ahead_new_leaf; Murphi message_directory and commit_loop, which model the written-through horizon and no forwarded path
   * - 17
     - A node emptied by CLEAR is reused by another volume before its clear reaches the
       walk cache, and a lookup of the new volume sees the old descriptor.
     - serious
     - Publish barrier: a pointer to a new node is written only after the clears of
       its previous use are written through, and a pointer to a copy only after every
       earlier write (rule 4).
     - streams node_reuse_stale_entry and protocol_reclaim_reuse_barrier; Murphi
       message_directory, which models the stricter barrier of every earlier write
   * - 18
     - After a core reset the free nodes still hold old entries, so a new volume shows
       descriptors it never set.
     - serious
     - Both banks are zeroed after every core reset, with the links held in training
       until zeroing ends.
     - stream core_reset_clean_nodes
   * - 19
     - After a partner restart RESYNC sends descriptors into volumes that the partner
       no longer has, and clones lose their sharing.
     - serious
     - RESYNC starts with a RESTART record carrying depth, pool and owner, and rebuilds
       sharing with CLONE records.
     - Murphi message_mirror (modes 0 and 1); stream pair_partner_restart, with volumes created, dropped and cloned during the outage and RESYNC modes 1, 2 and 0 (pass at 39670d1)
   * - 20
     - A copy-on-write keeps the generation odd for the whole 512-step copy, so a
       cache-hit lookup of that volume waits over 5 µs.
     - serious
     - Copies are written while unreachable and published by one write, and the
       generation is odd only around that write.
     - stream cow_publish_latency (results only); rate run churn, in which each of 50
       CLONEs is followed by a depth-4 path copy of the source while it is looked up.
       Its cache hits miss 1.5 µs (row 11), and the run does not tell the copies' share
       from that of the freeing CLEARs
   * - 21
     - Forced reclaim clears 16,384 entries before it can answer NO_SPACE and stalls
       every update past 100 µs. DRAIN is worse.
     - serious
     - Forced reclaim stops with BUSY and no change once 512 steps have been counted,
       and DRAIN runs in slices of the same count. The step that checks a node counts
       65, so sparse nodes cannot stretch the slice.
     - streams forced_reclaim_cap, drop_reclaim_drain, ecc_during_reclaim
   * - 22
     - A restarted lookup's hold stops the trailing step back to even, which the rule
       as written counted as a generation change, so the retried walk and every later
       structural commit wait for ever.
     - serious as written
     - The rule names the steps to odd only. The step back to even is never held, and
       the engine never held it.
     - streams restart_progress and lookup_order_window; the unit testbench's holds
   * - 23
     - The group map's bit was set when a write was done, not when it was issued, so
       a copy staged right after a SET and a CLONE could skip the group the SET wrote.
     - serious as written
     - The bit is set when the loop issues the write, and later engine reads see the
       write through the bank order. The engine set it at issue already.
     - streams cow_depth, walk_ahead_stale_path and the random streams; unit testbench
   * - 24
     - The worst update's budget left out the two trickle steps after it, so three such
       updates in a row pass 100 µs.
     - minor
     - Budgets adds the trickle, 34 µs. An update that cannot start within
       ``START_LIMIT`` of its arrival is now refused with a flagged BUSY (rows 36 to 45),
       so no update waits behind more than the work in progress.
     - streams timeout_worst_updates_s and timeout_worst_updates_d (CI): every answer
       within 100 µs
   * - 25
     - A check read ahead before an injection into the same node used the stale read
       and cleared a word it could not read.
     - serious as written
     - An injection makes every read-ahead be read again, map included, before the next
       step that uses it, as the engine already did.
     - stream ecc_during_reclaim; unit testbench runs with injections into queued nodes
   * - 26
     - A core reset of controller B while its core holds record 41, taken but not yet
       written through. B's ack stays at 40 and its expected sequence at 42, because
       the specification keeps both over a core reset (Training and link-up, Resets).
       A sees B's fresh INIT, discards its unacknowledged records and numbers its next
       record 41. B drops that record as a duplicate and then applies 42, whose
       acknowledge also covers the new 41, so A answers an update OK that B never
       applied. Both sides do this when both restart.
     - serious as written
     - Fixed. At a core reset the mirror link counts the records it passed to the core
       and did not see written through as done, and sends no INIT until it has, so the
       ack meets the expected sequence again (specification, Mirror link, Admission
       and acknowledge).
     - link unit testbench tb_mirror_link (core reset of one side with records in
       flight); two-controller stream pair_core_reset_records (``make sim-pair-all``,
       release), passes at 9751565 with 5 records taken and not written through at the
       reset, and with both cores reset 14 µs apart
   * - 27
     - A restart of the owner. A's volumes 0 to 99 use 2,000 of the 2,047 bank-0 nodes
       of pool 0 when A's core is reset. B sees A's fresh INIT but marks only its own
       volumes, so its copies of volumes 0 to 99 stay, and A then replays the
       unacknowledged records kept in its replay buffer, which belong to the lost
       directory. A's host creates volume 0 again, OK on A and CONFLICT on B, and the
       SETs that follow land in B's old tree. New volumes need bank-0 nodes that B's
       pool 0 no longer has (47 free, empty reclaim queue), so B answers NO_SPACE from
       the 48th where A answers OK. Nothing is marked out of sync, and B's copies go
       only if A's host re-creates each old number and then drops or resyncs it, which
       nothing tells it to do.
     - serious
     - Open. A side that sees a partner restart must drop every volume that the partner
       owns and return the partner's pool to its reset state (clean nodes, free lists in
       their initial order) before it applies a record from the restarted side. The
       restarted side must discard its kept records and number the next one from the
       partner's ack + 1. Zeroing half of each bank takes about 3.9 ms, so the owner
       stays in down mode until the partner reports the pool clean, which needs a new
       flag on the link.
     - planned
   * - 28
     - A record that the partner cannot apply as the owner did is lost without notice.
       Volume 4 of A (pool 0, depth 4, full interior nodes) is out of sync after a
       mirror timeout, and bank 1 of pool 0 is full on both sides. RESYNC mode 1 makes
       B drop its copy, which queues the old top node, and create volume 4 empty. The
       first mode 0 SET record needs a new path below the top, two bank-1 nodes and one
       bank-0 node. Forced reclaim on B checks and empties the old top node (193
       counted) and one bank-1 child (386), then stops at the cap inside the next
       child, with one bank-1 node free, and B answers BUSY. A answered the RESYNC OK,
       records are not retried, and the host's VOLUME_SYNC then clears the flag while B
       lacks the segment. An uncorrectable entry or a quarantine in B's copy ends the
       same way. MIRROR_DIVERGE reaches only B's error log, and records other than SET
       and CLEAR are not compared at all.
     - serious
     - Open. The record needs the owner's result code (word 0 bits 7:0 are zero
       today), the partner must compare the code for every record and the descriptor
       for SET and CLEAR, and a mismatch must return with the acknowledge, so that the
       owner answers the update MIRROR_DOWN and marks the volume out of sync. The
       Murphi model message_mirror needs the new report.
     - planned
   * - 29
     - Ownership can move a volume away from its pool. The interface allows a host
       update and a partner record on one volume around a VOLUME_OWNER change. When
       both hosts hand volume 9 (pool 0) from A to B, B's SETs of volume 9 allocate from
       pool 0 on B, and as records from pool 0 on A, while A's own volumes keep
       allocating from pool 0. With one free bank-1 node left in pool 0, A commits its
       own SET and B its SET of volume 9 before either record arrives. Both answer OK,
       and each record then meets an empty list with no reclaim work and answers
       NO_SPACE, which is row 7 again. Two hosts that create one volume number at once
       end worse. Each CREATE record meets CONFLICT, and the later records of that
       volume land in the other side's own volume and pool.
     - serious
     - Open. Each pool must keep one writer. For example, VOLUME_OWNER takes a write
       only while the volume is invalid on that controller, and a takeover rebuilds the
       volume in the new owner's pool. The interface row for a host update and a partner
       record on one volume then goes.
     - planned
   * - 30
     - The acknowledge timeout cannot be set. As written, the timer runs from the last
       acknowledge progress, so the first record after 50 µs without mirror traffic
       finds the timeout already passed, and its update answers MIRROR_DOWN at once.
       Counted from the record's send instead, 50 µs is shorter than a legal partner
       delay. B's loop first finishes one of its own worst updates (34 µs, Budgets) and
       then applies A's record of a worst update, which repeats the same forced reclaim
       and copy on B's copy of the pool, about 34 µs more. The acknowledge comes about
       68 µs after the record, so A enters down mode with a sound link and partner. A
       timeout above 68 µs makes A's answer 34 + 68 = 102 µs, past the host's 100 µs,
       with no update queued ahead.
     - serious
     - Fixed for the first case: the timer runs only while a record is
       unacknowledged and restarts when one is sent with none outstanding
       (specification, Mirror link, Down mode). Open for the second: Budgets needs a row for D in which the
       owner's worst update plus the timeout stays within 100 µs and the timeout covers
       the partner's update in progress plus the record. Three worst updates of 34 µs
       already need 102 µs, so D needs a shorter worst update (about 25 µs if one more
       may still be queued ahead), for example through a lower reclaim cap.
       The second case is now bounded by the response limit of 75 µs from the update's
       arrival, at which a held answer is released MIRROR_DOWN (row 38 for what this
       costs a worst update).
     - stream timeout_slow_partner (mirror set): 20 of 20 answers MIRROR_DOWN, longest
       74.6 µs
   * - 31
     - Replay after relock misses 100 µs. Budgets allows 256 unacknowledged records,
       and down mode ends as soon as the mirror link is up again. After an outage with
       256 records outstanding, the replay alone is 256 frames of 8 words at 16 ns a
       word, 32.8 µs, sent at most 64 ahead of the partner's written-through count. The
       partner is rated for 2 M updates per second, so applying the backlog takes
       128 µs. The first update mirrored after relock waits behind the whole backlog for
       its acknowledge and is answered more than 128 µs after its commit. With both
       hosts at their rated load no spare capacity is stated for the partner, so
       the backlog need not shrink and every later update waits as long.
     - serious
     - Fixed in part. At most 64 records are unacknowledged, which the partner applies
       in about 58 µs at 2 M records per second interleaved with its own updates
       (specification, Mirror link, Admission and acknowledge). Open: at both hosts'
       rated load each engine must commit 4 M updates and records per second, which the
       loop does not reach (README, known issues), so the backlog can still grow.
     - rate run mirror-relock (``make rate-mirror``, release): a mirror retrain under
       the mirror run's load with 28 records unacknowledged, first mirrored answer
       43.4 µs after the link-up at 9751565. The model partner acknowledges at a fixed
       30 µs, so a partner that falls behind at both hosts' rated load is not run
   * - 32
     - A loss of lock of PLL_SRAM in service. Both SRAM domains leave reset three
       clk_sram edges after relock, and the core reissues its reads at once. The stepper
       first returns the capture clocks to the static phase of step 40 and then walks
       them to their targets at about 50 ns a step, up to 39 steps or 2 µs. For the
       6.2 ns round trip in the simulation table of I/O timing budgets (window 42 to
       70), every read at step 40 is wrong, and reads taken during a step can be wrong
       too. Walks then answer
       ECC, reclaim quarantines sound nodes until the next core reset, and an entry
       that decodes as correctable can be written back wrong by a scrub step. Where the
       targets are kept while the stepper is in reset is not stated either.
     - serious
     - Fixed. Both SRAM domains are held in reset from every PLL_SRAM relock and every
       new SRAM_PHASE target until both capture clocks are there, so the core keeps its
       reads and reissues them afterwards. The targets live in the stepper's goal
       register, which only a write of SRAM_PHASE changes (specification, Resets).
     - ``make sim-sram-relock`` (release): PLL_SRAM stopped for 1 µs under traffic
       centred at step 56, every one of 3,000 responses right and the first 1.2 µs
       after the lock at 9751565. A planted early release of the SRAM reset fails
   * - 33
     - The crossing list of Clocks and resets still relies on synthesis trimming the
       shell per variant. The shell is now synthesized once and joined without
       optimization, so S keeps the MIRROR_TIMEOUT held-data crossing, the toggles of
       SOFT_RESET bits 4 and 6 and the ``ctrl_id`` synchronizer, which the list names
       for D only. ``make crossing-S`` then fails on crossings present in a variant
       they do not name. SRAM_PHASE (0x0008) and the capture phase domain appear only
       in I/O timing budgets and Clocks and resets, not in the specification's register
       map and Resets table.
     - minor
     - The three crossings are listed for S and D (Clocks and resets). SRAM_PHASE is in
       the specification's register map and Resets table.
     - ``make crossing-S`` and ``make crossing-D``
   * - 34
     - The bring-up figures do not follow from the read budget. With the budget's
       2.54 ns spread of the pad to capture flop routes, the window is 5.5 ns less
       2.54, 0.23 of flop hold and 0.2 of jitter, 2.5 ns or about 13 steps. The
       procedure tells software to expect 29 steps and to suspect the board when the
       window is much narrower, which a sound board then is. The middle step rounded
       down can also lie almost one whole step (0.19 ns) before the true centre, not
       half a step, which leaves 0.67 ns on the setup side instead of 0.76 ns.
     - minor
     - Fixed. Bring-up and I/O timing budgets expect about 13 steps, and the budget
       takes one step of centring error on the setup side (read margin 0.67 ns).
     - ``make sim-sram-spread`` (release): with 2.54 ns of spread the window shrinks
       from 30 to 16 steps at 3.75 ns as predicted, at 9751565. The hold and jitter
       terms are not modelled
   * - 35
     - The floorplan overstates the core's room in S. From the requirements' estimates
       the core of S is 41,700 LUTs, one pipe more than D's 37,900, while the floorplan
       gives 37,800 for both. Over 8,527 tiles (68,216 LUTs) S is at 61 %, not 55 %, and
       at 64 % once the snapshot check adds a tenth to the pipes. It still fits. The
       mirror region also ends 13 rows above the corner (Y 45 against Y 59), not two.
     - minor
     - Proposed: give S its own figure, 41,700 LUTs at 61 %, and the figure after the
       snapshot check.
     - utilization in the logs of ``make pnr-S`` and ``make pnr-D``
   * - 36
     - The relock of the mirror with 64 records unacknowledged. The queue head waits for
       16 free record slots and is never tested against the start limit, because that is
       tested only when the loop takes an update. Against a partner that alternates
       records with capped DRAINs, 16 acknowledges take about 270 µs, and the 16 queued
       updates are answered long after 100 µs.
     - serious
     - The engine admits a queue head that is already past its start limit without a
       reservation, so the loop refuses it at the take.
     - update engine unit testbench, directed case *late queue* (D): eight late updates
       behind a full backlog are refused within 159 cycles, against 20,414 cycles on
       the engine without the fix
   * - 37
     - A refused update that was admitted with its record slots reserved sends no
       record. If its reservation were kept, 13 episodes of four refusals would leave
       fewer than 16 free slots and no update would be admitted again.
     - serious
     - Already so in the design: the reservation is returned in the response step of
       every update that took one, refused updates included, and a refusal for a full
       queue reserves nothing.
     - stream timeout_worst_updates_d (CI), refusals with the mirror active; the update
       engine's unit testbench
   * - 38
     - A single worst update in D with an idle partner. The partner applies the record
       with the same forced reclaim and copy, another 34 µs, so the acknowledge comes
       about 70 µs after the update started. Behind any wait over about 5 µs the
       response limit releases it MIRROR_DOWN, and the next updates go out of sync
       until that record is acknowledged. Budgets claimed the limit acts only when
       worst updates meet on both controllers.
     - serious
     - Budgets now states that a worst update of D is normally answered MIRROR_DOWN.
       Only a shorter worst update (a lower reclaim cap) removes it, which is open.
     - open (README known issues)
   * - 39
     - The worst update's 34 µs assume a bank to itself. At the rated all-miss lookup
       load and the requirements' 70 % derate, its 3,716 words of one bank take
       58.7 µs, plus 5.7 µs of counts, and the S answer reaches 107 µs with a start
       limit of 30 µs.
     - serious
     - Budgets uses 64.4 µs and the start limit is 20 µs, which a write can only lower.
       The answer is then at most 97.2 µs in S and 97.9 µs in D, and 97.7 and 98.4 µs
       after the fix of row 40.
     - stream timeout_worst_updates_s and _d measure the loop without lookup load
       (50.7 and 47.5 µs); the loaded case is not run
   * - 40
     - A host that fills its 64 frames of credit with 16-segment range lookups puts
       1,008 segment lookups, 100.8 µs at 10 M/s, ahead of an update in the link buffer,
       where no stamp is taken yet, and the last ranges themselves answer that late.
       Refusing a range that finds both steppers busy is not enough on its own: the
       round-robin dispatch lets a single lookup wait for a segment of each stepper, so
       63 frames of about eight single lookups per range still hold an update some 17 µs
       against the 6.3 µs of the budget.
     - serious
     - A range that finds both steppers busy is answered BUSY with bit 0 set, so the
       decoder waits only for single lookups. These go to the pipes ahead of range
       segments, with one segment after 15 single lookups in a row, so 63 frames ahead
       of an update take at most 68 dispatches (6.8 µs) and a range at most 512 (51.2
       µs). The totals become 97.7 µs in S and 98.4 µs in D (specification, Answer
       time).
     - unit testbench of the core (tb_core): a third range refused at once, and 1 (S)
       and 2 (D) range segments passing 40 waiting single lookups, against 28 in S
       without the fix. Streams timeout_range_credit_s and _d: longest answer 42.4 µs (S) and
       44.8 µs (D), against 76.6 and 94.6 µs without the fix, whose simulated segment
       rate is above the budget's 10 M/s. +plant=range fails range_lookups
   * - 41
     - Which updates are refused depends on timing, so a model that executes the stream
       in file order cannot match.
     - serious
     - The testbench takes a refused update out of the model's sequence, rebuilds the
       model from its log, and judges an answer only once nothing before it can still
       be refused.
     - streams timeout_worst_updates_s and _d, +plant=refusal (fails with 98 errors)
   * - 42
     - SET, then CLEAR of the same mask: the SET is refused at the take, the CLEAR
       commits, and the host sends the SET again, so the mask ends set, against the
       arrival-order rule.
     - minor
     - The interface says a refused update is never applied and that a host which
       depends on the order of two updates sends the second once the first is
       answered.
     - doc/interface.rst, Requests meeting on one resource
   * - 43
     - RESYNC mode 0 of 16 segments while the partner drains: its 16 records alternate
       with capped DRAINs, about 270 µs, so the response limit answers MIRROR_DOWN,
       which also clears *resynced*.
     - minor
     - Open: limit the count that fits or apply one update's records back to back.
     - planned
   * - 44
     - The answer-time text said an update refused at the take waits only for an older
       update. In D a record can hold the loop instead.
     - minor
     - Reworded: the work in progress began while the update was within its limit.
     - specification, Budgets, Answer time
   * - 45
     - ``START_LIMIT`` accepted any value up to 255 µs, and every microsecond above the
       budget's lengthens the answer by one.
     - minor
     - A write above 20 stores 20.
     - unit testbench of the core (tb_core): writes 31 and reads 20
   * - 46
     - A stale head is sent back to the level that went stale. If its walk keeps one
       horizon, taken when the walk began, the levels it reads again still look older
       than the commit that made them stale, and the head is sent back for ever.
     - serious
     - Each read keeps the issued horizon of its own grant, and the volume row read
       keeps the one of the walk's start (specification, Ordering, rule 3).
     - Murphi commit_loop, variant FIX_READ_HORIZON; stream protocol_rewalk_from_level
   * - 47
     - A stale walk that reads again from below its stale level never reads that level
       again, so it stays stale and the head is sent back for ever.
     - serious
     - The walk reads again from the highest level whose stamp is newer than its read,
       or from the volume row when the row's stamp is (rule 3).
     - Murphi commit_loop, variant FIX_REWALK_LEVEL; stream protocol_rewalk_from_level
   * - 48
     - A walk two places behind the head reads an entry that a commit ahead of it then
       rewrites. Nothing tells the walk, so it is sent back at the head, and each SET
       that walked before the leaf it writes was allocated pays a rewalk in the loop.
     - minor
     - A SET or CLEAR passes the topmost entry it rewrote to both walk tables at its
       push, and every walk behind the heads that read it reads again from it (rule 3).
     - Murphi commit_loop, variant FIX_REREAD, by its progress property. No stream,
       since the answers stay right
   * - 49
     - A walk read granted between a commit's write and its push sees the new entry
       with a horizon older than the commit. In the push cycle its slot does not yet
       know of the grant, so the re-read misses it and the walk is stale at the head.
     - minor
     - Walk reads of the rewritten entry's bank wait from its write until the push
       (rule 3).
     - Murphi commit_loop, variant FIX_BANK_WAIT, by its progress property. No stream
   * - 50
     - A refused host head read a volume stamp in its row read, from the slot of the
       commit before. The answer came after the next update had cleared its stale
       flag, marked it stale and fixed its rewalk level below a real stale entry, so
       the update committed on an old path (partner pool of D wrong at the end audit).
     - serious
     - The refused head reads no stamp.
     - rate run mirror-mix of D (267 SRAM words differ before, none after). No unit
       case
   * - 51
     - The paced update mix loses a few updates to refusals: after a CLONE the copies of
       the shared leaves hold the loop for most of 100 µs, and the backlog outgrows the
       update queue and the walk slots.
     - serious
     - Open. Listed in Open points.
     - rate runs mix-paced (S 1.990, D 1.989 M/s) and mirror-mix of D
   * - 52
     - A worst update followed back to back by 39 depth-4 SETs. Once it ends, all 39
       are past the start limit, but each must be walked and taken before the loop
       refuses it, so the last answer comes about 7.5 µs after the budget allows
       (104.7 µs in S, 105.4 µs in D). In D the chain also holds partner records, and
       an owner's held answer can pass the response limit.
     - serious
     - Open. Proposed: refuse a late update at the update queue's output, one per
       cycle, with no walk and no slot, and budget the chain (0.45 µs for 39).
     - planned: worst update then 39 SETs with all-miss lookups at 10 M/s, S, D and a
       pair stream
   * - 53
     - The loop's share of a bank (63.3 M words/s in the answer-time budget) is assumed,
       not enforced. All-miss lookups offered at 15 M/s leave the loop 48.3 M words/s,
       and the worst update is answered at about 113 µs in S.
     - serious
     - Open. Proposed: a weighted bank arbiter that gives the engine at least 68 % of
       the words while it has requests, stated in the microarchitecture.
     - planned: worst update with lookups and ranges at the link's full rate
   * - 54
     - A CLEAR that frees a leaf lowers the leaf's live bit at the plan, which may reach
       the pipes before the odd generation row, or while a hold stalls the odd step. A
       cache-hit lookup of the same segment would then keep REFCOUNT, where OK with
       the old descriptor or INVALID are the allowed answers.
     - serious
     - Not possible in the design as built: the plan only reads counts, and a freed
       node's count is lowered at the write step, after the odd step, which waits while a
       hold is set. The live bit reaches the pipes nine or ten cycles after the odd row.
       The specification (Generation counter) now states this order.
     - streams freeing_clear_lookups_s and _d (33 runs of each variant pass at 2e453de);
       they fail on a copy that lowers the live bit at the plan and on one that delays
       the odd row by 24 cycles
   * - 55
     - The record backlog is 64 in the specification and in the hold unit, but the
       interface said 256 and the microarchitecture gave ``mirror_room`` a range of 0 to
       256. With 256, relock service would take 148 µs.
     - serious
     - The documents now say 64. The hold unit already limits the room to its depth of
       64; only S ties ``mirror_room`` to 256, where nothing reads it.
     - stream mirror_backlog and the hold unit's unit testbench (64 records)
   * - 56
     - Responses ahead on the link have no stated bound behind the budget's 100 frames.
       Cache-hit lookups sent at the link's rate can queue up to 255 response frames
       (10.2 µs), and the 64 held responses that down mode releases hold a cache hit
       2.56 µs, past its 1.5 µs.
     - serious
     - Open. Proposed: a stated response buffer depth that stops the decoder, lookup
       responses first, and the update term derived again.
     - planned: pair stream with a mirror cut across cache-hit lookups, S stream of
       hits at the link's rate with one update
   * - 57
     - Budgets count a reclaim step as one loop cycle, the update mix as about ten. At
       ten cycles a forced reclaim of 384 plain steps (a checked head with 127 entries
       and two full nodes) holds the loop 42.7 µs instead of 34.4 µs, and the answer
       reaches 105.5 µs in S. The break-even is about 8.6 cycles a step.
     - serious
     - Open. Proposed: measure the forced-reclaim step and budget the larger of the
       check-bound and step-bound cases.
     - planned: unit testbench measurement of the step, then the same update at top
       level with all-miss lookups
   * - 58
     - The interface promised the answer bound however many slow updates were
       outstanding, counted the response limit from the update's arrival rather than
       from the decoder's stamp, and said a ready record waits for at most one host
       update, although late updates go ahead of records.
     - minor
     - The interface counts the response limit from the decoder's stamp and names the
       open cases; the record rule is open with row 52.
     - doc/interface.rst
   * - 59
     - The decoder takes a frame while the host's forwarded clock is stopped. The
       receive link layer leaves reset two receive cycles after the clock is back,
       before the taken count has crossed, so it expects the frame just taken and
       discards the host's next frame and every replay of it as ahead of sequence.
       The host then times out (relock run of D, seed 11, request 6,336 after the
       fourth link-up).
     - serious
     - The receiver stays in reset for eight receive cycles after the reset
       synchronizer lets go (``rtl/link/README.rst``, Resets).
     - stream rate_hit_d with seed 11, two TS1 bursts and two clock stops, in the CI
       list of D; relock rate runs of S and D
   * - 60
     - After an SRAM-domain reset the controller sends again from the oldest log entry
       not yet answered. A read whose answer the reset lost then runs after a later
       write to the same address that had already reached the SRAM, and returns the
       newer data (``sim-sram-relock`` with Verilator seeds 2 and 4: read 19 of address
       6 returned the data of write 20). Only the XOR of an injection is guarded
       against this today.
     - serious
     - Open. Proposed: on the reissue, answer a read from the data of the later write
       it now follows, or hold later writes to an address until every earlier read of
       it is answered.
     - planned: ``sim-sram-relock`` over several Verilator seeds
   * - 61
     - A lookup's walker read waits at the SRAM arbiter for as long as the engine has a
       request for that bank, with no bound. In D's mirror run of the update mix four
       cache hits missed the walk cache while a 128-entry node check of the reclaim
       prefetch or a copy staging ran in bank 1, and took 1.86 to 6.06 µs (081c0cc).
       The mix-paced runs have the same bursts and miss only by timing.
     - serious
     - Open. Proposed: give walker reads priority over the reclaim prefetch and copy
       staging reads, or an age limit, and keep the engine's order of its own reads.
     - rate run mirror-mix (D), which fails its 1.5 µs cache-hit check
   * - 62
     - The walk cache takes a bank's completion at most every other core cycle, since
       the bank just popped is left out of the next pick. A busy bank then retires 45 M
       entries/s, 90 M words/s or 67.5 % of its 133.33 M words/s, below the 70 % that
       the answer-time budget counts. With all-miss lookups at 30 M words/s the loop
       gets about 60 M words/s, and the worst update holds it for 67.6 µs instead of
       64.4 µs, which takes the longest answer to about 100.9 µs in S and 101.6 µs in D.
     - serious
     - Open. Proposed: let the walk cache take completions of one bank on consecutive
       cycles, or count the bank at the rate it can retire and shorten the worst update.
     - planned: worst update with all-miss lookups at the rated load
