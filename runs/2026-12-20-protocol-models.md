# Protocol models, first runs

`make -j3 model` with rumur v2025.02.02, verifiers compiled with `cc -O2 -mcx16` (gcc 12)
and run with four threads each, on the shared 15-core machine with a load average of
about 10 from other jobs. Building and running all 29 verifiers takes about 10 minutes
at `-j3`. The models, their findings and the decisions they needed are described in
the document Protocol models.

## Results with every fix in

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| message_directory | 2 volumes, depth 2, 4 nodes, 2 updates, 1 lookup, 1 injected error | 7,886,827 | 22,067,639 | 135 s | no error |
| message_link | 4 frames, sequence mod 8, credit 2, 1 damaged frame, 1 receive and 1 transmit reset | 1,184,618 | 4,986,756 | 13 s | no error |
| message_mirror | 1 volume, 3 updates, 1 RESYNC, 2 records, 1 restart, 1 link loss, 1 INIT lost | 6,145,589 | 27,721,190 | 73 s | no error |
| commit_loop | 2 volumes, depth 2, 6 nodes, 3 updates from a menu of 7, 1 lookup | 772,377 | 2,852,439 | 61 s | no error |

```
message_directory.log:	7886827 states, 22067639 rules fired in 135s.
commit_loop.log:	* The size of each state is 1178 bits (rounded up to 148 bytes).
model: 29 passed, 0 failed
```

The state counts were the same in all four full runs. The times vary with the load.

## Variants with a fix removed

Every one of the 25 variants failed on a property that `protocol/variants.txt` accepts
for it, in the last full run and in three more runs of the variants alone. The counts
below are from the last full run. They change from run to run, because the four threads
decide which counterexample is reported first.

| Variant | States | Property broken |
|---|---|---|
| message_directory FIX_ANSWER_AFTER_WRITE_THROUGH | 10,385 | lookup result outside its window |
| message_directory FIX_ANSWER_IN_ORDER | 11,625 | lookup result outside its window |
| message_directory FIX_WALK_VALIDATION | 13,164 | update data differs from the reference |
| message_directory FIX_PUBLISH_BARRIER | 807,882 | lookup result outside its window |
| message_directory FIX_ONE_CACHE_PORT | 64,508 | lookup result outside its window |
| message_directory FIX_SCRUB_RECHECK | 52,013 | a free node is clean in the loop's view |
| message_directory FIX_GENERATION_CHECK | 15,200 | lookup returned a fault |
| message_directory FIX_LOOKUP_HOLD | 834,687 | retried lookup walk failed its generation check |
| message_link FIX_ACK_AFTER_STORE | 87,572 | core received a request out of order or twice |
| message_link FIX_SEQUENCE_OUTSIDE_RESET | 7,903 | core received a request out of order or twice |
| message_link FIX_TWO_SIDED_CROSSING_RESET | 670 | core received a request out of order or twice |
| message_link FIX_INIT_ANSWER | 388,081 | liveness: every request stored and acknowledged on an up link |
| message_mirror FIX_HOLD_UNTIL_ACK | 1 | update answered OK before the partner wrote it through |
| message_mirror FIX_PARTNER_ACK_AFTER_APPLY | 455 | update answered OK before the partner wrote it through |
| message_mirror FIX_MARK_ON_RELEASE | 6 | an in-sync volume has every answered update on the partner |
| message_mirror FIX_MARK_DOWN_UPDATES | 320 | a volume in sync has the same copy on the partner |
| message_mirror FIX_BOOT_EPOCH | 10,153 | a volume in sync has the same copy on the partner |
| message_mirror FIX_GUARDED_VOLUME_SYNC | 33,268 | an in-sync volume has every answered update on the partner |
| message_mirror FIX_RESTART_CHECK_AT_LINK_UP | 84,480 | update answered OK before the partner wrote it through |
| commit_loop FIX_TABLE_FORWARDING | 43,995 | lookup returned a fault |
| commit_loop FIX_ENTRY_FORWARDING | 41,949 | count or occupancy update out of range |
| commit_loop FIX_ANSWER_IN_ORDER | 18,733 | lookup result outside its window |
| commit_loop FIX_WALK_VALIDATION | 18,740 | update status differs from the reference |
| commit_loop FIX_HOLD_AT_WINDOW | 279,298 | retried lookup walk failed its generation check |
| commit_loop FIX_HOLD_SETTLE | 52,950 | retried lookup walk failed its generation check |

## What the runs decided

The first run of the directory model stopped after 2,584,305 states:

```
	Assertion failed: /work/main/protocol/message_directory.m:830.5-68: lookup result outside its window
	2584305 states, 7568420 rules fired in 35s.
```

A SET was still writing its leaf when a later update that wrote nothing (a SET refused
with NO_SPACE) was answered, and a lookup sent after that answer missed the SET. This
is a gap in Ordering rule 2, not in the model. We added the proposed fix, answering an
update only once the written-through horizon has reached it, and kept the old rule as a
failing variant.

The link model showed that the training rule can leave one side waiting for an INIT
that never comes, without any frame being lost. The mirror model showed that acting on
every INIT with *fresh* set renumbers records already on the wire, that a
`VOLUME_SYNC` write can clear a mark made after the host decided to write it, and that
updates answered MIRROR_DOWN need to mark their volume. The cycle model showed that the
hold must stop the odd-generation step rather than the commit start, and that the
retried walk must wait three cycles for the hold to take effect. Each is written up with
its trace and proposed text in the document Protocol models, section Findings.

| Run | Before | After |
|---|---|---|
| message_directory, rule 2 as written | error after 2,584,305 states | answer at the horizon: no error, 7,886,827 states |
| message_link, INIT rule as written | liveness violated after 388,081 states | INIT answer: no error, 1,184,618 states |
| message_mirror, restart check on every INIT | error after 16,525 states | check at link-up: no error, 6,145,589 states |
| commit_loop, hold checked at commit start | error after 129,191 states | hold at the odd step and a 3-cycle settle: no error, 772,377 states |
| message_directory, separate port queue and cache eviction | over 50 M states, cut at 900 s | write-through merged with completion, no eviction: 150 s |

Several stops were faults of the models, and were fixed there. The horizon counted a
commit as written through while its pointer publish was still to come. The cycle model
asserted that a structural commit never starts inside another one's window, which the
specification does not promise, so the window is now extended (listed as a decision). A
verifier stop on an out-of-range variable is not a property, so the variants that hit
one (occupancy underflow) now fail on a named assertion instead, after one run of
`make model` had been rejected by the output check for exactly that reason. A later
rerun of the variants reported two of them on properties outside their lists (a lookup
fault without table forwarding, a dirty free node without walk validation). Both are
real consequences of the missing fix, so variants whose fix shows up in many ways now
accept any property the model names, though still no size limit of the model and no
verifier error.

The output check was shown to fail on bad input: a passing model run as a variant, a
failing variant run as a model, a variant on the wrong property, a 2 s time-out, a
verifier that prints no summary, one that prints "No error found." but exits 1, a read
of an undefined value and a model size limit under `any`, and a missing binary each
gave FAIL. `make model` stopped when the variant table named a switch that the model
lacks, and when `rumur` was not on the path.

## Failed or unchecked

Two fixes could not be shown necessary in the cycle model, so they carry no variant
there. Without the publish barrier it still passed at 2 and at 3 updates, because a node
reused by another volume needs about five requests. The directory model shows that
counterexample. Without the two-cycle wait after an odd generation it also passed,
because every walk in the model reads for at least two cycles after it samples the
generation.

Liveness was checked only in the link and mirror models. In the directory and cycle
models it made the run too slow, and deadlock freedom there rests on the stuck-state
check with a finished-run rule, with no livelock check. The timer rules of the link
and mirror models fire whenever enabled, so timing margins are not checked at all.

The stream files were run through the reference model's command-line front end, built
from `model/` into `build/murphi/refmodel`, and all eleven pass. They have not been run
on the top-level testbench, and the testbench cases listed in the document for the hold,
the INIT handshake and the mirror are not written.
