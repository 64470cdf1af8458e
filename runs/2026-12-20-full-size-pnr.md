# Full-size place and route of both variants, seed 1

Both variants were synthesized and placed and routed at full size from a clean
checkout of commit 83e51a6 with `make synth-S synth-D` and then `make pnr-S SEED=1`
and `make pnr-D SEED=1` side by side (nextpnr-ecp5 0.11.1, `--85k --package CABGA554
--speed 8 --placer static`, the shared LPF, no allow-fail or allow-unconstrained
option). Synthesis took about 5 minutes per variant and place and route about 18
minutes each. The bitstreams packed with ecppack. They are not committed.

S meets every clock. D misses the core clock, at 83.3 MHz against 90 MHz.

## Utilization

Yosys `synth_ecp5 -nowidelut` counts: S 35,269 LUT4, 1,460 CCU2C and 115 DP16KD;
D 33,376 LUT4, 1,550 CCU2C and 114 DP16KD. Neither variant uses a multiplier. The
requirements' estimates are 50,000 LUTs and 132 RAMs for S, and 49,600 LUTs and 138
RAMs for D, which includes the mirror link (3,400 LUTs, 12 RAMs) that is not built
yet. The LUT count is below the estimate in both variants, mainly because the range
steppers reuse the lookup pipes (about 220 LUT4 each against 2,800) and the pipes and
reorder buffer came out smaller than estimated. The update engine is larger (S 7,713
LUT4 and 33 RAMs out of context, against 6,000 and 16).

S, from nextpnr's report:

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 41139 | 83640 |
| TRELLIS_FF | 27345 | 83640 |
| TRELLIS_RAMW | 340 | 10455 |
| DP16KD | 115 | 208 |
| MULT18X18D | 0 | 156 |
| EHXPLLL | 4 | 4 |
| TRELLIS_IO | 158 | 365 |
| IOLOGIC | 65 | 224 |
| SIOLOGIC | 74 | 141 |
| ECLKSYNCB | 2 | 10 |
| CLKDIVF | 2 | 4 |
| DCCA | 6 | 56 |

D:

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 39476 | 83640 |
| TRELLIS_FF | 26572 | 83640 |
| TRELLIS_RAMW | 341 | 10455 |
| DP16KD | 114 | 208 |
| MULT18X18D | 0 | 156 |
| EHXPLLL | 4 | 4 |
| TRELLIS_IO | 158 | 365 |
| IOLOGIC | 65 | 224 |
| SIOLOGIC | 74 | 141 |
| ECLKSYNCB | 2 | 10 |
| CLKDIVF | 2 | 4 |
| DCCA | 6 | 56 |

## Clocks

S:

| Clock | Achieved MHz | Constraint MHz | Met |
|---|---|---|---|
| $glbnet$clk_core | 99.61 | 90.00 | yes |
| $glbnet$clk_reg | 164.02 | 50.00 | yes |
| $glbnet$clk_sram | 196.54 | 133.33 | yes |
| $glbnet$u_host_link.rx_word_clk | 157.65 | 125.00 | yes |
| $glbnet$u_host_link.tx_word_clk | 157.93 | 125.00 | yes |

D:

| Clock | Achieved MHz | Constraint MHz | Met |
|---|---|---|---|
| $glbnet$clk_core | 83.30 | 90.00 | no |
| $glbnet$clk_reg | 147.49 | 50.00 | yes |
| $glbnet$clk_sram | 165.23 | 133.33 | yes |
| $glbnet$u_host_link.rx_word_clk | 169.15 | 125.00 | yes |
| $glbnet$u_host_link.tx_word_clk | 171.70 | 125.00 | yes |

nextpnr lists no figure for the 25 MHz oscillator net or the 250 MHz edge clocks,
which drive only the PLL inputs and the gearing primitives, so this run did not check
them.

## Worst paths

In S the worst core path is 10.04 ns, within the update engine. In D it is 12.01 ns,
also in the update engine: from the response tracking (`track_wr`) through the head
pop and the staging enable (`rc_staged`) to the reset of the tracking table
(`track_new`). Out of context the engine reached 132 MHz in D, so the full device took back more
than a third, the margin that the out-of-context target leaves. The register bus, the link word clocks and the
SRAM clock have at least 17% margin in both variants.

Cross-domain paths are reported by nextpnr (0.9 to 5.4 ns in S) but not yet bounded by
a script, and nextpnr gives no hold figure for this device, so hold is unchecked.

## Placement

Pictures, one colour per unit: `2026-12-20-pnr-S-seed1.png` and
`2026-12-20-pnr-D-seed1.png`, drawn by `scripts/placement_png.py`. The largest units
in S:

```
u_core.update_engine: rgb(230, 25, 75), 12986 cells
other: rgb(60, 180, 75), 8066 cells
u_host_link: rgb(0, 130, 200), 4783 cells
u_core.g_pipe[5]: rgb(245, 130, 48), 4206 cells
u_core.g_pipe[0]: rgb(145, 30, 180), 3954 cells
u_core.g_pipe[4]: rgb(70, 240, 240), 3937 cells
u_core.g_pipe[1]: rgb(240, 50, 230), 3935 cells
u_core.g_pipe[3]: rgb(210, 245, 60), 3917 cells
```

D:

```
u_core.update_engine: rgb(230, 25, 75), 14699 cells
other: rgb(60, 180, 75), 5954 cells
u_host_link: rgb(0, 130, 200), 4784 cells
u_core.g_pipe[4]: rgb(245, 130, 48), 4153 cells
u_core.g_pipe[2]: rgb(145, 30, 180), 3925 cells
u_core.g_pipe[1]: rgb(70, 240, 240), 3920 cells
u_core.g_pipe[3]: rgb(240, 50, 230), 3912 cells
u_core.g_pipe[0]: rgb(210, 245, 60), 3908 cells
```

The shell is not yet placed in fixed regions, so the two variants place it
differently, and the check that compares the shell's sites in both variants does not
exist yet.

## Before and after

| Run | Source | S core | S SRAM | D core |
|---|---|---|---|---|
| trial, 15:40 | working tree of that time, not committed | 66.7 MHz | 148.4 MHz | not run |
| this run | commit 83e51a6 | 99.6 MHz | 196.5 MHz | 83.3 MHz |

The trial's worst core path was a combinational valid and ready chain from the update
engine's response through the reorder buffer to the decoder. It is gone from the top
of the list in this run.

## Second run, commit c610446

The same two runs were repeated from a clean checkout of c610446, after the update
engine learned to read reclaim nodes ahead and the core gained registered slices
between its units. Synthesis: S 36,286 LUT4, 1,474 CCU2C and 115 DP16KD; D 34,638
LUT4, 1,554 CCU2C and 114 DP16KD.

| Clock | S, 83e51a6 | S, c610446 | D, 83e51a6 | D, c610446 | Target |
|---|---|---|---|---|---|
| core | 99.61 | 102.02 | 83.30 | 88.55 | 90.00 |
| SRAM | 196.54 | 163.27 | 165.23 | 174.52 | 133.33 |
| host receive word | 157.65 | 145.77 | 169.15 | 174.00 | 125.00 |
| host transmit word | 157.93 | 165.23 | 171.70 | 161.45 | 125.00 |
| register bus | 164.02 | 181.03 | 147.49 | 166.50 | 50.00 |

S again meets every clock. D's core clock comes within 1.6% of its target, and its
worst path still starts in the update engine (a request register of the in-flight
table). Pictures: `2026-12-20-pnr-S-seed1-c610446.png` and
`2026-12-20-pnr-D-seed1-c610446.png`.

## Not run or not checked

Seeds 2 to 4, the crossing-delay bound, hold, the shell floorplan regions and the
comparison of shell sites between variants were not run.
