# Full-size place and route of both variants on seeds 1 to 4, commits 47b6374 to 59039f0

Each run synthesized both variants from a clean checkout with `make synth-S synth-D`
and then placed and routed them with `make pnr-S SEED=n` and `make pnr-D SEED=n` for
seeds 1 to 4, all eight side by side (nextpnr-ecp5 0.11.1, `--85k --package CABGA554
--speed 8 --placer static`, the shared LPF, no allow-fail or allow-unconstrained
option). Place and route took 25 to 50 minutes per run, depending on what else the
machine ran. Every bitstream packed.

The last run is of 59039f0 (its RTL, constraints and flow are those of a431e65 with
the response slice). Both variants meet every clock on the committed seed 1, S on all
four seeds and D on three.

| Variant | Seed | core (90) | SRAM (133.33) | link receive (125) | link transmit (125) | register (50) | Every clock |
|---|---|---|---|---|---|---|---|
| S | 1 | 98.99 | 170.15 | 155.26 | 160.13 | 171.79 | met |
| S | 2 | 101.78 | 184.74 | 130.72 | 154.51 | 174.28 | met |
| S | 3 | 98.76 | 167.39 | 148.50 | 163.35 | 161.84 | met |
| S | 4 | 99.18 | 173.07 | 158.58 | 146.26 | 163.80 | met |
| D | 1 | 98.07 | 150.69 | 167.76 | 154.23 | 160.38 | met |
| D | 2 | 101.62 | 182.38 | 152.23 | 158.43 | 158.73 | met |
| D | 3 | 92.20 | 170.15 | 170.42 | 165.18 | 159.29 | met |
| D | 4 | **88.76** | 182.22 | 143.80 | 152.21 | 156.45 | no |

Figures are nextpnr's achieved MHz, with the constraint in the heading. D seed 4
misses the core clock on a path from an SRAM arbiter's engine response through the
reclaim prefetch's gather register into the write data of the reclaim map (11.27 ns).

The runs before it, for the record:

| Variant | Seed | 47b6374 core | 47b6374 every clock | a431e65 core | a431e65 every clock |
|---|---|---|---|---|---|
| S | 1 | 99.93 | met | 99.48 | met |
| S | 2 | 92.58 | met | 95.68 | met |
| S | 3 | 96.54 | no, link transmit 114.25 | 93.92 | met |
| S | 4 | 97.88 | met | 93.91 | met |
| D | 1 | 97.94 | met | **84.55** | no |
| D | 2 | **88.95** | no | 97.89 | met |
| D | 3 | 98.51 | met | 92.80 | met |
| D | 4 | 91.02 | met | 94.18 | met |

At 47b6374 S seed 3 missed the link's transmit clock on a path from the gearing reset
to the replay timer's reset (8.75 ns). D seed 2 of 47b6374 and D seed 1 of a431e65
missed the core clock on the response path, from the core reset through the reorder
buffer's output to the link's replay buffer (11.24 and 11.83 ns), the same path that
limited S seed 1 of 4b7d89c. 59039f0 put a register slice on that interface, and the
path did not come back.

nextpnr checks hold only within one clock after routing, with ideal global clocks,
and printed no hold violation in any of the 24 logs. Paths between unrelated clocks
get no hold check from nextpnr. `make crossing-S crossing-D SEED=1` found 628 (S) and
630 (D) crossing paths on both 47b6374 and 59039f0, all listed and within their
bounds; the tightest is the link's `hold_sync`, 6.37 ns against 8 ns in D of 59039f0.

## Utilization

| | S | D |
|---|---|---|
| LUT4 (Yosys, `-nowidelut`) | 37,579 | 35,911 |
| CCU2C | 1,557 | 1,644 |
| TRELLIS_COMB placed | 43,835 | 42,453 |
| TRELLIS_FF placed | 29,348 | 28,637 |
| DP16KD | 119 | 118 |
| LUT RAM (TRELLIS_RAMW) | 362 | 372 |
| PLLs, I/O | 4, 158 | 4, 158 |

These are the figures of 59039f0. The requirements estimate 50,000 LUTs and 132 RAMs
for S, and 49,600 LUTs and 138 RAMs for D with its mirror link, which is not built.
The update engine grew by about 1,200 LUT4 and 4 RAMs with the group maps, forwarding
and the pending even generation, and the update queue added about 30 LUT RAMs.

## Before and after

| Commit | S seed 1 core | D seed 1 core | Seeds meeting every clock |
|---|---|---|---|
| c610446 | 102.0 | 88.6 | S 1, D none (seed 1 only run) |
| d93c84e | 72.9 | 72.4 | none (seed 1 only run) |
| 4b7d89c | 87.6 | 95.5 | S 2 and 4, D 1 |
| 47b6374 | 99.9 | 97.9 | S 1, 2 and 4, D 1, 3 and 4 |
| a431e65 | 99.5 | 84.6 | S all four, D 2, 3 and 4 |
| 59039f0 | 99.0 | 98.1 | S all four, D 1, 2 and 3 |

At d93c84e the engine's new staging count sat in one cycle after the request (13.8 ns);
4e4c906 registered it. At 4b7d89c three D seeds ran through the enables of the
tracking entry, which 47b6374 removed, and 59039f0 registered the response interface.

## Placement

`runs/2026-12-20-pnr-S-seed1-59039f0.png` and `runs/2026-12-20-pnr-D-seed1-59039f0.png`
show the placed cells of seed 1 by unit, and the 47b6374 images the run before. The
update engine (red) takes the lower right and the host link (blue) the lower left,
next to its pins. The shell has no floorplan region yet.

## Not run

The shell floorplan regions and the check that the shell is placed identically in
both variants do not exist yet.
