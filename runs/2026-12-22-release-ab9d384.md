# Release run of ab9d384

`make release` ran from a clean clone of ab9d384 into an empty build folder, 17:55 to
19:04 UTC. It holds the repairs of the false partner restarts in D (fresh counted once
per receive reset, the peer-restart toggle and the link soft-reset toggles reset from
both sides), of the updates taken late and then started unmirrored after a START_LIMIT
raise, and of the quarantine log entry, with their testbench cases, and the timing
changes below. It ended with two failed steps:

```
release: failed steps: release-timing rate
```

The rate step failed before any run: the rate chain and the release-stream chain built
`tb-S` and `tb-D` in the same folder at once, and the compiler of one build stopped with
a bus error. 47cf899 locks each testbench build. The rate runs then ran in the same tree,
and the paced ones once more at 4d67035, whose check judges paced requests on their
send times (below). Every other step passed.

## Before this run

Locked runs on the way, each on two to four seeds:

| RTL | S core | D core | D mirror transmit | Worst path |
|---|---|---|---|---|
| dd8ba0a | 88.50, 97.30 | 90.39, 82.86 | 135.35, 132.33 | walk table `head_index` |
| one-hot walk head (4ac885b) | 99.77, 98.37 | 92.93, 90.83 | 113.49, 112.60 | mirror transmit: data start into the 200-flop body enable |
| and the idle body loads the staged frame | 91.24 | 89.66, 84.18, 88.65 | 139.33, 136.67, 141.56 | engine pop into a walk slot's enable through the restart block |
| ff8b9b5 (release started, stopped after S) | 89.69, 88.18, 88.40, 88.61 | | | shell core reset flop across the die into the host link's replay RAM |

The release of ff8b9b5 stopped once every S seed had missed on the shell path, which its
own shell placement run had missed too (88.6 MHz). `make` then asked for the shell
placement again, and `pnr.sh` exited 0 on the kept failed result, so the bitstream step
went on. ab9d384 gives the link endpoint its own copy of the core reset and makes
`pnr.sh` keep a result's status with it.

## Place and route

The shell was placed once (its own run met the core clock at 106.8 MHz) and both
variants placed and routed around it on seeds 1 to 4 (S about 880 s each, D about
1,450 s).

| Clock (target MHz) | S1 | S2 | S3 | S4 | D1 | D2 | D3 | D4 |
|---|---|---|---|---|---|---|---|---|
| clk_core (90) | 85.84 miss | 90.80 | 93.43 | 94.55 | 95.10 | 87.44 miss | 89.38 miss | 92.79 |
| clk_reg (50) | 139.16 | 143.88 | 140.25 | 139.63 | 138.81 | 140.10 | 139.30 | 139.33 |
| clk_sram (133.33) | 144.18 | 146.74 | 145.48 | 147.56 | 144.99 | 144.89 | 145.99 | 142.33 |
| host receive (125) | 165.13 | 166.14 | 165.26 | 157.93 | 162.13 | 166.14 | 165.26 | 166.11 |
| host transmit (125) | 146.82 | 146.20 | 146.07 | 143.60 | 146.05 | 146.03 | 146.05 | 146.03 |
| mirror receive (125) | | | | | 163.43 | 124.49 miss | 128.25 | 124.63 miss |
| mirror transmit (125) | | | | | 143.86 | 138.97 | 129.12 | 161.13 |

```
release timing S: committed seed missed, 3 of 3 other seeds met
release timing D: committed seed met, 0 of 3 other seeds met
```

S seed 1 and D seed 2 miss on a path from the walk table's one-hot head register,
which synthesis merged with logic of the update engine's pointer into its late and
reserved bits (`admit_next`, added by the late-update repair), so the register sits by
the engine and the first hop takes 3.4 to 4.0 ns. D seed 3 misses on `record_pop` into
the record walk table across the die (4.4 ns of routing). The mirror receive misses
(0.5 ns) are on the receiver's frame decision, CRC match to the lost flag, spread over 40
columns. The mirror transmit clock now meets on every seed.

Utilization (synthesis, flat): S 42,758 LUT4, 1,687 CCU2C, 119 DP16KD; D 51,827 LUT4,
2,267 CCU2C, 129 DP16KD; packed 49,938 and 61,591 logic cells of 83,640.

![S seed 1 of ab9d384](2026-12-22-pnr-locked-S-seed1-ab9d384.png)
![D seed 1 of ab9d384](2026-12-22-pnr-locked-D-seed1-ab9d384.png)

## Checks on the results

```
shell_netlist_check.py: 14035 shell cells identical in 2 joined netlists
shell_check.py: 15230 shell cells on the same sites in both designs      (seeds 1 to 4)
7377 to 7492 of 15740 internal shell nets have the same routing in both designs
crossing check S: PASS, 83 groups, 1084 paths, 0 errors
crossing check D: PASS, 110 groups, 1322 paths, 0 errors
PASS S: no unknown control output from 2000000 ps for 6000 ns
PASS D: no unknown control output from 2000000 ps for 6000 ns
coverage_report: total 96.6% (all), minimum 90%
```

The self-tests of the timing, shell and crossing checks and of the four-state run failed
on their planted faults, as they must. Coverage ran 51 streams on S (94.1 %) and 61 on
D (94.9 %), all passing; the lowest file is `wcd_link_rx_align` (90.7 %). The netlist
smoke test passed `lookup_order_window` (S) and `d_ownership` (D). The release lists
(PLL drops, full-credit ranges), all seven pair streams, `sim-sram-spread` and
`sim-sram-relock` with their self-tests passed. Both bitstreams packed.

## Rate runs

The paced runs of the first rerun, judged on the window of answers with one request
allowed, failed hit-paced in both variants on 7,199 answers in 720.0 µs against 7,200.5,
because the answer times at the two edges differ and answers leave out of send order.
4d67035 judges paced lookups and updates on every request sent between the first and
the last send of the window's answers. These are its figures, on the RTL of ab9d384:

| Run | S | D |
|---|---|---|
| hit, mixed, mix unpaced (lookups M/s) | 24.09, 20.06, 20.08 | 24.09, 20.06, 19.20 |
| miss paced, lookups accepted of sent | 1,383 of 1,383 | 1,151 of 1,151 |
| miss peak | 15.86 M/s | 13.75 M/s |
| hit-paced | 7,201 of 7,201, hit max 1.144 µs | 7,201 of 7,201, 1.115 µs |
| mixed-paced | pass, hit max 1.072 µs, update max 2.9 µs | pass, 1.080 µs, 3.5 µs |
| mix-paced updates | **3,668 of 3,689, 21 refused** | **3,673 of 3,690, 17 refused** |
| mix-paced lookups | **18,450 sent over 1,845.8 µs (18,459 due)** | **18,451 (18,466 due)** |
| mix-paced hit max | **1.774 µs** | **2.217 µs** |
| churn lookups, hit max | **4,498 over 527.7 µs, 2.45 µs** | **4,499 over 521.8 µs, 2.43 µs** |
| restart, restarted hits max | **2.457 µs** | **2.511 µs** |
| relock (first rerun) | 4 of 4 served, 1.1 µs | 4 of 4, 1.1 µs |
| mirror (D) | | pass, own 1.995 and partner 2.003 M records/s |
| mirror-relock (D, first rerun) | | first mirrored answer 47.2 µs after the retrain |
| mirror-mix (D) | | **3,461 of 3,715 updates, 4.27 µs hit max** |

No update was answered later than 29.2 µs. The update mix still loses updates to
refusals after CLONE leaf copies (review row 51), and the slow updates hold host tags, so
lookups leave late as well. One hit of 18,444 in each mix-paced run took 1.77 µs (S)
and 2.22 µs (D), where the same runs at 4ac885b kept every hit within 1.23 µs; the cause
is not traced.

## Not run

`make model` was not part of the release; the Murphi models last ran at 0f16871. Local
CI passed at ff8b9b5 and at ab9d384 (11 minutes each).
