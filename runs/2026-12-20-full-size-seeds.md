# Full-size place and route of both variants on seeds 1 to 4, commit 47b6374

Both variants were synthesized and placed and routed at full size from a clean
checkout of 47b6374, with `make synth-S synth-D` and then `make pnr-S SEED=n` and
`make pnr-D SEED=n` for seeds 1 to 4, all eight side by side (nextpnr-ecp5 0.11.1,
`--85k --package CABGA554 --speed 8 --placer static`, the shared LPF, no allow-fail or
allow-unconstrained option). Synthesis took about 25 minutes and place and route about
50 minutes per run on a machine that also ran simulations. Every bitstream packed.

Both variants meet every clock on the committed seed 1 and on two of the three others.

| Variant | Seed | core (90) | SRAM (133.33) | link receive (125) | link transmit (125) | register (50) | Every clock |
|---|---|---|---|---|---|---|---|
| S | 1 | 99.93 | 165.18 | 174.37 | 163.29 | 150.81 | met |
| S | 2 | 92.58 | 174.95 | 153.47 | 151.26 | 154.85 | met |
| S | 3 | 96.54 | 169.15 | 163.72 | **114.25** | 161.63 | no |
| S | 4 | 97.88 | 168.52 | 150.06 | 145.16 | 176.15 | met |
| D | 1 | 97.94 | 170.59 | 154.06 | 156.45 | 174.16 | met |
| D | 2 | **88.95** | 168.10 | 130.82 | 153.59 | 163.69 | no |
| D | 3 | 98.51 | 173.31 | 160.51 | 163.56 | 164.69 | met |
| D | 4 | 91.02 | 167.42 | 146.78 | 148.85 | 185.12 | met |

Figures are nextpnr's achieved MHz, with the constraint in the heading. S seed 3
misses the link's transmit word clock on a path from the gearing reset to the replay
timer's reset (8.75 ns). D seed 2 misses the core clock on the response path, from the
core reset through the reorder buffer's output to the link's frame counter enable
(11.24 ns), the same path that limited S seed 1 of 4b7d89c at 87.6 MHz. Neither is
in the update engine.

nextpnr checks hold only within one clock after routing, with ideal global clocks,
and printed no hold violation in any of the eight logs. Paths between unrelated
clocks get no hold check from nextpnr. `make crossing-S crossing-D SEED=1` found 628
(S) and 630 (D) crossing paths, all listed and within their bounds, the tightest the
link's `hold_sync` at 5.47 ns against 8 ns in D.

## Utilization

| | S | D |
|---|---|---|
| LUT4 (Yosys, `-nowidelut`) | 37,477 | 35,759 |
| CCU2C | 1,561 | 1,636 |
| TRELLIS_COMB placed | 43,565 | 42,087 |
| TRELLIS_FF | 29,012 | 28,289 |
| DP16KD | 119 | 118 |
| LUT RAM (TRELLIS_RAMW) | 332 | 341 |
| PLLs, I/O | 4, 158 | 4, 158 |

The requirements estimate 50,000 LUTs and 132 RAMs for S, and 49,600 LUTs and 138
RAMs for D with its mirror link, which is not built. The update engine grew by about
1,200 LUT4 and 4 RAMs with the group maps, forwarding and the pending even generation.

## Before and after

| Commit | S seed 1 core | D seed 1 core | Seeds meeting every clock |
|---|---|---|---|
| c610446 | 102.0 | 88.6 | S 1, D none (seed 1 only run) |
| d93c84e | 72.9 | 72.4 | none (seed 1 only run) |
| 4b7d89c | 87.6 | 95.5 | S 2 and 4, D 1 |
| 47b6374 | 99.9 | 97.9 | S 1, 2 and 4, D 1, 3 and 4 |

At d93c84e the engine's new staging count sat in one cycle after the request (13.8 ns);
4e4c906 registered it. At 4b7d89c three D seeds ran through the enables of the
tracking entry, which 47b6374 removed.

## Placement

`runs/2026-12-20-pnr-S-seed1-47b6374.png` and `runs/2026-12-20-pnr-D-seed1-47b6374.png`
show the placed cells of seed 1 by unit. The update engine (red) spreads over the
right half, and the host link (blue) sits at the lower left next to its pins. The
shell has no floorplan region yet.

## Not run

The shell floorplan regions and the check that the shell is placed identically in
both variants do not exist yet.
