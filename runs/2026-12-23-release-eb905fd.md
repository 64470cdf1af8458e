# Transmitter ack path and cross-unit enables, and the release run of eb905fd

## Cause

At d50b7a7 D missed its mirror transmit word clock on the committed seed (102.72 MHz
against 125) and on seeds 3 and 4. The path ran in the link transmitter from `going_up`
or `ack_ok` through the acknowledge mux (`acked_next`), its +1 carry chain and the
DATA-ready logic into `next_seq`, 8.3 to 9.7 ns with 6.2 to 7.7 ns of routing. The
second worst path of the same clock ran from the report mailbox's output register
through the ack check's two differences and compare into `ack_ok` (slack -0.95 ns on
seed 1, from an SDF walk of the routed design). Both start at a flop that the placer
may put far from the logic that reads it, and both end behind a carry chain. D seed 4
missed the core clock in the same way: the engine's record handshake (`records_sent`)
ran into the hold unit's push adder, difference and limit compare before `mirror_room`
(11.98 ns).

## Fix

- The transmitter reloads `next_seq` in the cycle after a rewind, from `acked + 1`, so
  the ack path ends at `acked`. No DATA frame starts in the reload cycle. The replay
  count compares `sent_max` as it stood in the rewind cycle with `acked`, which is the
  old rule a cycle later. The replay timer restarts on a registered `ack_moved`, and the
  receive report is registered once next to the transmitter (fdd148f). Host and mirror
  links share the source, so the shell netlist changed and the shell was placed again.
- The hold unit forms `mirror_room` with and without a push from its own counts, and the
  engine's handshake only picks one (08b6c0c).
- The register slice's spare register no longer has `in_valid` on its enable, and the
  reclaim prefetch keeps the mark of its current group in a flop, so its bank requests
  come from flops (08b6c0c). Without these two, S seed 1 missed the core clock at
  88.70 MHz on `prefetch_index` through the group mux into the bank arbiter's slice
  enable (11.27 ns, 9.80 ns routing).
- The update engine registers the controller strap beside it (eb905fd). Without it D's
  committed seed missed the core clock at 89.22 MHz on the strap's gate in the shell,
  3.5 ns of routing from the engine's ownership check, into the S_CHECK status.

tb_link and tb_mirror_link now check that every DATA start comes from the stage that
`next_seq` names and in sequence after each rewind. A planted fault that drops the
reload guard from `data_ready` fails that check in tb_link. tb_mirror_link never reaches
the case: its links have no bit errors, so it sees no NAK rewinds, and its timer rewinds
did not fall on a free word slot. `make mutants-link` catches 16 of 16 planted faults.
Two of its faults had stale text since 86edb31 and had not been planted; they match again.

## Trial runs

Each trial ran `make release-pnr` in a clone with the changes applied, so the shell was
placed again (its own run: core 117.12 MHz, host transmit 151.79 MHz) and both variants
were placed around it on seeds 1 to 4. Trial 1 held the transmitter and `mirror_room`
changes, trial 2 the RTL of 08b6c0c.

| Clock (MHz) | S1 | S2 | S3 | S4 | D1 | D2 | D3 | D4 |
|---|---|---|---|---|---|---|---|---|
| core, d50b7a7 | 96.06 | 91.34 | 91.86 | 92.57 | 93.70 | 90.15 | 90.38 | 83.44 miss |
| mirror transmit, d50b7a7 | | | | | 102.72 miss | 141.10 | 121.27 miss | 114.63 miss |
| core, trial 1 | 88.70 miss | 94.37 | 95.86 | 96.84 | 94.60 | 89.90 miss | 90.01 | 96.18 |
| mirror transmit, trial 1 | | | | | 173.19 | 163.88 | 153.89 | 166.58 |
| core, trial 2 | 100.94 | 95.91 | 99.49 | 96.86 | 89.22 miss | 94.30 | 90.88 | 91.32 |
| mirror transmit, trial 2 | | | | | 164.91 | 159.36 | 167.25 | 171.14 |

Out of context (`make ooc-mirror-link`, `make ooc-link`, seed 1, 167 MHz targets) the
mirror endpoint's transmit clock made 168.92 MHz and the host's 169.32 MHz with the
transmitter change.

## Place and route

`make release` ran at eb905fd from a clean clone into an empty build folder (07:20 to
09:37 UTC, with a local CI run beside it for 14 minutes). The shell was placed once (core clock 117.12 MHz in its own run, the
same placement as in both trials) and each variant around it on seeds 1 to 4.

| Clock (target MHz) | S1 | S2 | S3 | S4 | D1 | D2 | D3 | D4 |
|---|---|---|---|---|---|---|---|---|
| clk_core (90) | 93.10 | 99.85 | 100.66 | 99.37 | 95.91 | 94.98 | 88.63 miss | 93.31 |
| clk_reg (50) | 143.39 | 146.69 | 148.02 | 144.22 | 147.23 | 146.61 | 146.31 | 142.37 |
| clk_sram (133.33) | 152.74 | 152.42 | 154.39 | 154.32 | 152.74 | 152.88 | 154.44 | 153.35 |
| host receive (125) | 146.22 | 147.91 | 145.60 | 145.94 | 146.13 | 147.99 | 147.99 | 147.60 |
| host transmit (125) | 153.61 | 153.47 | 155.11 | 153.61 | 153.61 | 154.77 | 156.15 | 153.61 |
| mirror receive (125) | | | | | 186.67 | 179.40 | 164.34 | 167.64 |
| mirror transmit (125) | | | | | 160.98 | 176.93 | 170.74 | 157.21 |

```
release timing S: committed seed met, 3 of 3 other seeds met
release timing S: PASS
- build/pnr-locked/D-seed3: clk_core 88.63 MHz below 90.00
release timing D: committed seed met, 2 of 3 other seeds met
release timing D: PASS
```

The mirror transmit word clock now has 26 to 42 % to spare. The worst core paths are
still mostly routing. On S seed 1 it runs inside lookup pipe 5 from its state register
to the state enable (10.74 ns, 8.55 ns routing), on D seed 1 from the engine's
`hold_check_vol` to `held` (10.43 ns, 8.95 ns routing), and D seed 3 misses on lookup
pipe 2's table pick, from its valid flag to the index reset (11.28 ns, 8.98 ns routing).

Utilization (synthesis, flat): S 43,196 LUT4, 1,688 CCU2C, 32,700 flip-flops, 119
DP16KD; D 52,808 LUT4, 2,263 CCU2C, 39,051 flip-flops, 129 DP16KD; packed 50,289 and
62,662 logic cells of 83,640. Against d50b7a7 that is 155 and 247 LUT4 fewer and 457 and
600 flip-flops more. The report register accounts for about 62 flip-flops per
transmitter (the shell grew by 62). The rest was not traced. A likely source is the
spare registers of slices whose input is never valid in a variant, which synthesis
could drop while `in_valid` gated their enable.

![S seed 1 of eb905fd](2026-12-23-pnr-locked-S-seed1-eb905fd.png)
![D seed 1 of eb905fd](2026-12-23-pnr-locked-D-seed1-eb905fd.png)

## Checks on the results

```
shell_netlist_check.py: 14045 shell cells identical in 2 joined netlists
shell_check.py: 15223 shell cells on the same sites in both designs      (seeds 1 to 4)
7306 to 7341 of 15731 internal shell nets have the same routing in both designs
crossing check S: PASS, 83 groups, 1084 paths, 0 errors
crossing check D: PASS, 110 groups, 1322 paths, 0 errors
PASS S: no unknown control output from 2000000 ps for 6000 ns
PASS D: no unknown control output from 2000000 ps for 6000 ns
coverage_report: total 96.6% (all), minimum 90%
```

The self-tests of the timing, shell and crossing checks and of the four-state run failed
on their planted faults, as they must. Coverage ran 61 streams on S (94.2 %) and 51 on
D (94.9 %), all passing. The netlist smoke test passed `lookup_order_window` (S) and `d_ownership` (D). The
release lists (PLL drops, full-credit ranges), all seven pair streams, `sim-sram-spread`
and `sim-sram-relock` with their self-tests passed. Both bitstreams packed. The release
failed one step, the rate runs:

```
rate-S: 11 runs, 44 of 49 checks passed, 3 runs failed
rate-D: 14 runs, 59 of 69 checks passed, 4 runs failed
release: failed steps: rate
```

## Rate runs

| Run | S | D |
|---|---|---|
| hit, mixed, mix unpaced (lookups M/s) | 24.10, 20.06, 20.08 | 24.09, 20.07, 19.32 |
| miss paced, lookups accepted of sent | 1,383 of 1,383 | 1,151 of 1,151 |
| miss peak | 15.86 M/s | 13.71 M/s |
| hit-paced | 7,201 of 7,201, hit max 1.111 µs | 7,201 of 7,201, 1.122 µs |
| mixed-paced | pass, hit max 1.046 µs, update max 2.9 µs | pass, 1.123 µs, 3.5 µs |
| mix-paced updates | **3,673 of 3,690, 17 refused** (18 at d50b7a7) | **3,673 of 3,690, 17 refused** (16) |
| mix-paced lookups | **18,450 sent over 1,845.8 µs (18,459 due)** | **18,451 over 1,846.5 µs (18,466 due)** |
| mix-paced hit max | 1.233 µs | 1.266 µs |
| churn lookups, hit max | **4,494 over 526.2 µs, 3.03 µs** | **4,499 over 531.7 µs, 2.42 µs** |
| restart, restarted hits max | **2.595 µs** | **2.543 µs** |
| relock | served after 1.1 µs | 1.1 µs |
| mirror (D) | | pass, own and partner 2.003 M records/s |
| mirror-relock (D) | | first mirrored answer 47.3 µs after the retrain |
| mirror-mix (D) | | **3,553 of 3,698 updates (own 1.899, partner 1.913 M records/s), 18,441 lookups over 1,870.5 µs, hit max 6.10 µs** |

The rate figures are within a few updates and lookups of d50b7a7's. The worst hit of each churn run is now a restarted hit (3.03 µs
in S, 2.42 µs in D). The longest checked update answer was 29.1 µs (S churn). The
mirror relock run has no answer check, and its updates were answered within 51.3 µs
across the retrain.

## Not run

`make model` was not run; no protocol model changed, and the transmitter's reload
cycle is below what the link models describe. The mirror bench's new sequence check
passes but never meets the stale-stage case (no bit errors on its links), so only
tb_link shows it failing. The out-of-context link runs used seed 1 only. Local CI
passed at eb905fd.
