Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each row
below is a fault that the review showed with a failing case, the fix that went into the
specification, and the test or run that must show the fix working. Rows 1 to 15 come
from the first review of the plan, rows 16 to 21 from a second reading of the plan and
the requirements, and rows 22 to 25 from a review of the revised ordering rules (issued
horizon, forwarded paths, trailing even generation, new-node barrier, group maps and
the counted check), worked from the documents alone. Severity is *serious* when a response, the directory or a stated
target would be wrong, and *minor* when only a rate margin is lost.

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
     - streams d_ownership and pool_dry; model unit test building one pool from records on two models. The two-controller testbench run is planned
   * - 5
     - DROP of a large volume holds the in-order loop for milliseconds, past the host's
       100 µs timeout.
     - serious
     - DROP does constant work and reclaim runs behind it in fixed steps.
     - streams drop_in_loop and drop_reclaim_drain. The update-latency measurement at rated load is planned
   * - 6
     - With the partner down, held responses fill the mirror slots and never come back,
       and a restarted partner cannot be told from a live one.
     - serious
     - MIRROR_DOWN after the acknowledge timeout or link loss, a boot epoch and a fresh
       flag in training, and RESYNC.
     - Murphi message_mirror. Testbench runs are planned, because the mirror link is not built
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
     - planned: full-length latency run with clones and drops
   * - 12
     - A long mirror outage builds an unbounded replay backlog that cannot be replayed
       within 100 µs.
     - serious
     - At most 256 unacknowledged records, MIRROR_DOWN beyond.
     - Murphi message_mirror. The outage run is planned, because the mirror link is not built
   * - 13
     - Lookups of a busy volume restart again and again and miss 1.5 µs.
     - serious
     - Only structural commits change the generation, and a restarted lookup holds
       structural commits of its volume until it finishes.
     - stream restart_progress; Murphi commit_loop. The restart count and latency tail report is planned
   * - 14
     - The walk cache's RAMs and port cycles did not both fit, and D's partner load was
       missing from the budgets.
     - serious for D
     - One copy, fill data handed straight to the waiting context, and the partner's
       load added to the budgets.
     - planned: full-length all-miss rate run of D with partner records
   * - 15
     - One read in flight per walker supports only 4.5 M all-miss lookups per second.
     - minor
     - Each walker keeps a read in flight for every waiting context.
     - planned: full-length all-miss rate runs of both variants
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
     - Murphi message_mirror. Testbench runs are planned, because the mirror link is not built
   * - 20
     - A copy-on-write keeps the generation odd for the whole 512-step copy, so a
       cache-hit lookup of that volume waits over 5 µs.
     - serious
     - Copies are written while unreachable and published by one write, and the
       generation is odd only around that write.
     - stream cow_publish_latency (results only). The latency measurement is planned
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
     - Budgets adds the trickle, 34 µs, and claims one more such update queued ahead,
       not two.
     - planned: full-length run of forced reclaim at the cap
   * - 25
     - A check read ahead before an injection into the same node used the stale read
       and cleared a word it could not read.
     - serious as written
     - An injection makes every read-ahead be read again, map included, before the next
       step that uses it, as the engine already did.
     - stream ecc_during_reclaim; unit testbench runs with injections into queued nodes
