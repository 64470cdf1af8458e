# Walk restarts behind the head, and the release run of d50b7a7

## Cause

Since ff8b9b5 a walk restart left out the head and the slot right behind it, so that the
engine's pop stayed out of the restart logic. A commit passes the entry it rewrote to
the walk tables in the cycle its update pops. The slot right behind the head is then the
update two behind the commit, and its walk could no longer read the entry again in the
background. It reached the head stale, and the loop re-walked it while it waited. D's
mirror run of the update mix fell from 1.89 M own updates/s (829c077) to 1.84 M/s
(ab9d384), and one cache hit per mix-paced run took 1.77 µs (S) and 2.22 µs (D).

## Fix

081c0cc leaves only the head out of restarts. In the cycle of a pop the engine takes
the done flag of the slot behind the head for the next cycle, so that flag now leaves out
a slot whose restart is pending, since it restarts in that very cycle. A restart of the
slot behind the head is wasted when it names the head's segment in the same tree,
because the loop then takes the head commit's path directly (the forward) and would only
wait for the read. A compare of each slot's segment, depth and root with the slot ahead
keeps such a slot out. Its release run (below) missed D's committed seed on a path from
that compare through the restart decision into a slot enable, so f6b1042 registers the
set of slots kept from restarts, loaded from the next cycle's head and the compare.

The update engine's unit testbench has a new directed case in both variants, for host
updates and in D for partner records, with a fixed 24-cycle SRAM latency:

| Run of 128 updates | 5100434 | 081c0cc without the compare | f6b1042 |
|---|---|---|---|
| SETs alternating between two entries of a leaf | 57.5 cycles, 126 re-walks | 24.0, 0 | 24.0, 0 |
| SETs of one entry | 25.1, 0 | 33.3, 0 | 25.1, 0 |
| SET and CLEAR of one entry in turn | 25.1, 0 | 33.3, 0 | 25.1, 0 |

The case fails on 5100434 and on the form without the compare, and `make test-update`
passes 167 of 167.

## Place and route

`make release` ran twice from a clean clone into an empty build folder. The run of
081c0cc (23:04 UTC) was stopped after its place and route, once D's committed seed had
missed, and D seed 3 did not finish. The run of d50b7a7 (00:49 to 02:56 UTC, with a local CI run beside it) holds the
registered form. In both the shell placement was unchanged and every variant was placed
around it on seeds 1 to 4.

| Clock (target MHz) | S1 | S2 | S3 | S4 | D1 | D2 | D3 | D4 |
|---|---|---|---|---|---|---|---|---|
| clk_core (90), ab9d384 | 85.84 miss | 90.80 | 93.43 | 94.55 | 95.10 | 87.44 miss | 89.38 miss | 92.79 |
| clk_core (90), 081c0cc | 88.54 miss | 94.04 | 90.79 | 92.93 | 89.70 miss | 88.02 miss | | 88.50 miss |
| clk_core (90) | 96.06 | 91.34 | 91.86 | 92.57 | 93.70 | 90.15 | 90.38 | 83.44 miss |
| clk_reg (50) | 143.64 | 139.43 | 143.88 | 140.47 | 143.16 | 139.88 | 143.88 | 139.90 |
| clk_sram (133.33) | 143.97 | 145.90 | 144.57 | 145.01 | 141.60 | 142.11 | 144.43 | 143.45 |
| host receive (125) | 162.28 | 166.42 | 165.23 | 166.09 | 165.29 | 166.09 | 163.19 | 165.13 |
| host transmit (125) | 146.54 | 146.05 | 149.05 | 146.78 | 146.05 | 143.02 | 146.07 | 145.41 |
| mirror receive (125) | | | | | 164.69 | 175.93 | 185.39 | 170.30 |
| mirror transmit (125) | | | | | 102.72 miss | 141.10 | 121.27 miss | 114.63 miss |
| mirror transmit, 081c0cc | | | | | 142.53 | 118.95 miss | | 145.56 |

```
release timing S: committed seed met, 3 of 3 other seeds met
release timing S: PASS
release timing D: committed seed missed, 1 of 3 other seeds met
release timing D: FAIL
```

S meets every clock on all four seeds. At 081c0cc the worst core paths of S seed 1 and
D seed 1 ran from the walk table's head register and from the new segment compare
through the restart decision into a slot enable. With the registered form the worst
core path of S seed 1 runs from the core enable to the host link's frame counter (10.41
ns, 9.65 ns routing) and that of D seed 1 from the record walk table's tail index into a
slot enable (10.67 ns). D seed 2 meets every clock. D's committed seed 1 and
seeds 3 and 4 miss the mirror transmit word clock, on the transmitter's path from
`going_up` or `ack_ok` through the acknowledge compare and the DATA-ready carry chains
into `next_seq` (8.3 to 9.7 ns, 6.2 to 7.7 ns of it routing, the cells spread over up to
50 columns). The same clock met on seeds 1 and 4 at 081c0cc and on every seed at
ab9d384, so it moves with the placement of the core region that the mirror link
shares, not with the change. D seed 4 misses the core clock on the engine's
`records_sent` into the hold unit's `mirror_room` carry chains (11.98 ns).

Utilization (synthesis, flat): S 43,351 LUT4, 1,690 CCU2C, 119 DP16KD; D 53,055 LUT4,
2,266 CCU2C, 129 DP16KD; packed 50,564 and 62,801 logic cells of 83,640. The compare
of each slot's segment and root with the slot ahead costs about 600 LUT4 per walk
table (S +593 against ab9d384, D +1,228 with its two tables).

![S seed 1 of d50b7a7](2026-12-23-pnr-locked-S-seed1-d50b7a7.png)
![D seed 1 of d50b7a7](2026-12-23-pnr-locked-D-seed1-d50b7a7.png)

## Checks on the results

```
shell_netlist_check.py: 14035 shell cells identical in 2 joined netlists
shell_check.py: 15230 shell cells on the same sites in both designs      (seeds 1 to 4)
7399 to 7449 of 15740 internal shell nets have the same routing in both designs
crossing check S: PASS, 83 groups, 1084 paths, 0 errors
crossing check D: PASS, 110 groups, 1322 paths, 0 errors
PASS S: no unknown control output from 2000000 ps for 6000 ns
PASS D: no unknown control output from 2000000 ps for 6000 ns
coverage_report: total 96.6% (all), minimum 90%
```

The self-tests of the timing, shell and crossing checks and of the four-state run failed
on their planted faults, as they must. Coverage ran 61 streams on S (94.1 %) and 51 on
D (94.9 %), all passing. The netlist smoke test passed `lookup_order_window` (S) and
`d_ownership` (D). The release lists (PLL drops, full-credit ranges), all seven pair streams,
`sim-sram-spread` and `sim-sram-relock` with their self-tests passed. Both bitstreams
packed.

## Rate runs

| Run | S | D |
|---|---|---|
| hit, mixed, mix unpaced (lookups M/s) | 24.09, 20.07, 19.43 | 24.09, 20.07, 19.37 |
| miss paced, lookups accepted of sent | 1,383 of 1,383 | 1,151 of 1,151 |
| miss peak | 15.86 M/s | 13.75 M/s |
| hit-paced | 7,201 of 7,201, hit max 1.111 µs | 7,201 of 7,201, 1.114 µs |
| mixed-paced | pass, hit max 1.110 µs, update max 2.9 µs | pass, 1.115 µs, 3.6 µs |
| mix-paced updates | **3,671 of 3,689, 18 refused** (21 at ab9d384) | **3,674 of 3,690, 16 refused** (17) |
| mix-paced lookups | **18,450 sent over 1,845.8 µs (18,459 due)** | **18,451 (18,465 due)** |
| mix-paced hit max | 1.250 µs (1.774 at ab9d384) | 1.254 µs (2.217) |
| churn lookups, hit max | **4,498 over 521.4 µs, 2.86 µs** | **4,499 over 535.1 µs, 2.92 µs** |
| restart, restarted hits max | **2.595 µs** | **2.530 µs** |
| relock | 4 of 4 served, 1.1 µs | 4 of 4, 1.1 µs |
| mirror (D) | | pass, own 1.995 and partner 2.003 M records/s |
| mirror-relock (D) | | first mirrored answer 47.2 µs after the retrain |
| mirror-mix (D) | | **3,556 of 3,699 updates (own 1.901, partner 1.914 M records/s), 18,440 lookups over 1,870.2 µs, hit max 6.06 µs** |

At ab9d384 D's mirror run of the mix accepted 3,461 of 3,715 updates (1.84 M/s) with a
hit max of 4.27 µs, and at 829c077 it gave own 1.89 and partner 1.91 M records/s. No
update was answered later than 30.7 µs. The mix-paced hits are back within 1.26 µs, so
the one slow hit per run of ab9d384 came from the stale walks behind the head.

A cycle trace of D's mirror run of the mix found the four hits over 1.5 µs (1.86 to
6.06 µs). Each missed the walk cache while the update engine issued a 128-read node
check of the reclaim prefetch or a copy staging into bank 1, and the SRAM arbiter
issues a walker read only when the engine has nothing for that bank. The walk cache
takes one completion of a bank every other core cycle, so the bank's 64 request slots
stay full through such a burst. Both are new review rows (61 and 62) and open.

## Not run

`make model` was not part of the release; the Murphi models last ran at 0f16871. The
commit-loop model lets every walk behind the next head read a rewritten entry again and
accepts a stale head whose re-read is still pending, which covers both the restarts of
the slot behind the head and the same-segment case left to the loop's forward. The
shorter streams of the update mix with a partner that first showed the loss (200 µs
windows, with and without a CLONE) are not in the repository and were not run. The
figures above come from the committed `rate_mix_d` and `rate_partner_mix_d` streams. Local CI passed at 081c0cc and
at d50b7a7.
