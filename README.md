# ushbar-wcd: write-cache directory engine

The engine keeps a storage array controller's write-cache directory in hardware. For
each (volume, segment) pair it holds a 64-bit descriptor with a 32-bit dirty mask,
found by walking per-volume radix tables kept with SECDED in two external 1M x 36
pipelined SRAMs. The host sends lookups and updates over an eight-lane LVDS link. One
SystemVerilog source builds two variants for the LFE5U-85F, speed grade 8, CABGA554:

| Variant | Lookup pipes | Volumes | Mirror link |
|---|---|---|---|
| S | 6 | 256 | pins held in a safe state |
| D | 5 | 128 | to the partner controller (specified, not built yet) |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, result codes, update and reclaim rules, ordering, link, registers, resets, stream files |
| doc/interface.rst | what is seen at the pins and registers, and the outcome where requests meet |
| doc/microarchitecture.rst | units, source layout and internal interfaces |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/protocol_models.rst | the two Murphi models, what they cover and leave out |
| doc/pin_plan.rst | banks, pins and the I/O standards |
| doc/clocks_resets.rst | PLLs, clock crossings, resets and the SRAM interface budget |
| runs/ | records of the runs that decided something |

## Commands

The test command, which CI runs through `.ci/run`:

    make -j12 test

It lints both variants, builds and runs the reference model's unit tests and the
stream files against the model, runs the unit testbenches of the link and the update
engine, plants the faults of `tests/faults/table.csv`, runs the top-level testbench on
a short set of streams for each variant, and synthesizes and packs both variants.

`make test-faults` plants each live row of `tests/faults/table.csv` in its own copy of
the repository and requires the row's check to fail, after checking that the same
check passes on an unchanged copy. `scripts/plant_faults.py draw --seed N` adds rows,
each a line drawn from the update engine, the link, the core, the LPF or the flow
settings with a fault from a fixed list of operators. A row leaves the table only
through `prune`, when its line is gone or the mutant does not build, and an
equivalent row stays, marked with its reason. At least three live rows are required,
one of them in the constraints or flow settings. The run refuses an uncommitted table.

| Command | What it does |
|---|---|
| `make refmodel` | reference model library and its command-line front end `build/model/wcd_model_cli` |
| `make refmodel-test` | unit tests of the model |
| `make refmodel-mutants` | plants faults in a copy of the model and checks that the unit tests catch each |
| `make sim-S`, `make sim-D` | top-level testbench, short CI streams |
| `make sim-long-S`, `make sim-long-D` | every stream with full SRAM zeroing, outside CI |
| `make model` | the Murphi protocol models (needs the rumur package), outside CI |
| `make synth-S`, `make pack-S` | Yosys synthesis and nextpnr packing (likewise for D) |
| `make pnr-S SEED=n` | full-size place and route of one variant on one seed, outside CI |
| `make test-link`, `make test-update` | unit testbenches of the link endpoint and the update engine |
| `make ooc-link`, `make ooc-core`, `make ooc-update`, `make ooc-sram` | out-of-context timing of one unit |
| `make -j2 coverage` | line coverage of rtl/ under every stream of both variants, outside CI (below) |
| `make xcheck-S`, `make xcheck-D` | four-state run of the whole top level in Icarus after reset, outside CI (below) |
| `make crossing-S SEED=n` | clock crossings of a routed run against their list and delay bounds in doc/clocks_resets.rst |
| `make -j2 TB_JOBS=4 rate-S rate-D` | full-length rate and latency runs of the `rate_*` streams, outside CI (below) |
| `make -j2 sim-netlist-S sim-netlist-D` | one CI stream through the post-synthesis netlist of each variant, outside CI (below) |

Line coverage builds both testbenches with Verilator's line counters, runs every
stream of `tests/cases` through each, merges the data and prints the coverage of each
rtl/ file per variant and for both together, with the streams that failed. It fails
when the total is below 90% or when an instrumented file has no data. The annotated
sources are left in `build/coverage/annotated`.

The four-state run needs Yosys first, because Icarus cannot parse the core and the
update engine. Yosys elaborates the design with read_slang and runs only hierarchy and
proc, with no optimization and no setundef, so registers without an initial value in
the RTL start at x. Icarus then runs the result with the primitive models of
`rtl/prim` and the shell's SRAM model while the host sends TS1. From the release of the
2 µs board reset, with every PLL locked, the bench samples the SRAM strobes and
addresses, the host transmit lanes, `spi_miso`, `irq_n` and the clock and mirror pins
for 6 µs. An x or z sample, a nearly empty sample group, a missing lock or a time-out
fails the run. `make xcheck-selftest` removes the reset of the MISO register from a
copy of the S netlist and passes only if the run then fails. Each variant takes about
four minutes, most of it in the Icarus compile.

The crossing check has nextpnr reload the routed netlist of `make pnr-S SEED=n` and
write its delays as SDF, then follows every path between two clocks. It fails on a
crossing path missing from the list in the clocks and resets document, on a listed
crossing that is missing, on an exceeded bound, or on a worst path that disagrees with
nextpnr's own report. It takes about two minutes per variant.

The rate runs play the full-length `rate_*` streams through the top-level testbench,
seven runs per variant: unpaced for the peak rates, and paced at the stated load for
the latencies and the all-miss rate. The target fails when the 10 M/s lookup rate, the
2 M/s update rate, the 1.5 µs cache-hit latency or the 100 µs service after relock is
missed, or when a figure is missing. Both variants take about 23 minutes, most of it
the all-miss runs.

The netlist runs check that Yosys reads the design as Verilator does. Yosys writes a
Verilog netlist from the JSON that place and route reads, again whenever its content
changes, and the top-level testbench runs one stream of the CI set through it
(`lookup_order_window` for S and `d_ownership` for D, with their CI link faults). The
logic cells use the ECP5 models installed with Yosys, block RAM and pads the models in
`tb/netlist`, and the clock, DDR and I/O register cells `rtl/prim`. Timing is
zero-delay, and the netlist zeroes the whole SRAM before the link comes up. A variant
takes about 12 minutes to build and 20 to run, plus synthesis when the RTL changed.

`build/` may be a link to a cache folder. Synthesis and place and route are redone
when the content of their inputs changes.

## Status

Place-and-route figures come from commit 59039f0 (runs/2026-12-20-full-size-seeds.md).
Testbench figures come from a431e65 (runs/2026-12-20-engine-throughput.md), and
59039f0 adds only a register slice on the response interface, with which the CI
streams and CI pass. Rate figures come from 6cdb8ce and a431e65, and the other release
checks from the commits named in runs/2026-12-20-release-checks.md. Later commits
change only documents and records.

| Target | Status |
|---|---|
| Both variants from one source, one pinout | met. S and D build from `rtl/` with `VARIANT`, one LPF, 186 of 259 pins, checked against the Trellis database |
| Near 50,000 LUTs | S 37,579 LUT4 and 1,557 CCU2C, D 35,911 LUT4 and 1,644 CCU2C, D without its mirror link. Neither is padded or cut |
| Block RAMs | S 119, D 118 (estimates 132 and 138) |
| Every clock met with real I/O, committed seed and one of three others | met. Seed 1 meets every clock in both variants (core 99.0 MHz in S, 98.1 MHz in D). S meets on all four seeds; D meets on seeds 2 and 3 and misses the core clock on seed 4 (88.8 MHz) |
| Hold | nextpnr's same-clock hold check reports no violation in any of the 24 runs. It does not check between unrelated clocks |
| Clock crossings listed and bounded | met on seed 1: 628 (S) and 630 (D) crossing paths, all listed and within the bounds of doc/clocks_resets.rst |
| Bit-exact against the reference model | every stream passes the top-level testbench: S 33 of 33 and D 10 of 10, the rate streams included (`forced_reclaim_cap` with a longer simulation limit, see known issue 6). The update engine's unit testbench matches the model on 123 runs |
| 10 M lookups per second | met in the rate runs: 10.0 M/s all-miss paced, 14.4 M/s (S) and 12.1 M/s (D) all-miss peak, 24.1 M/s all-hit |
| 2 M updates per second | met for the mixed rate stream (2.13 M/s with 10.6 M lookups/s at 6cdb8ce, 2.12 M/s at a431e65), whose updates do not allocate or free nodes. Updates that free nodes or copy take longer (known issue 3) |
| Cache-hit lookup within 1.5 µs | met at 10 M lookups/s (worst 1.14 µs at 6cdb8ce), and at a431e65 under the mixed load of 10 M lookups/s and 2 M updates/s (worst 1.08 µs in S and 1.10 µs in D, against 6.2 µs before the update queue) |
| Service within 100 µs of relock | met for link relocks in the rate runs (within 1.1 µs). A PLL relock was not tried |
| Protocol models | `make model` passes on the rules before the changes of d1c56d4 and 4e4c906, which the models do not include (runs/2026-12-20-protocol-models.md) |
| Line coverage of 90% | met at 47b6374: 95.7% of rtl/ lines merged over both variants (S 95.4%, D 92.0%) |
| Four-state run of the whole design | met at 47b6374: no unknown sample of the control pins after reset, in both variants |
| Planted faults in CI | met: three live rows, one in the LPF, each caught |
| Netlist smoke test | met on the RTL of about 4e4c906: one CI stream per variant passes on the synthesized netlist, and a netlist with one LUT inverted fails |

## Known issues

Each item names its cause. Items marked *open* are targets or parts not built.

1. *Open.* The mirror link of D, RESYNC, MIRROR_DOWN and the out-of-sync flags are
   specified but not built. D holds its mirror pins in S's safe state, and RESYNC
   answers its checks but sends nothing. The two-controller test waits for it.
2. *Open.* Seed 4 of D misses the core clock at 88.8 MHz, on a path from an SRAM
   arbiter's engine response through the reclaim prefetch's gather register into the
   reclaim map's write data. Earlier runs missed on the response path to the link
   (fixed by a slice in 59039f0) and, once in S, on the link's transmit clock. The
   shell has no floorplan region yet, which leaves these long routes to the placer.
3. *Open.* Update throughput. With a 24-cycle SRAM model, simple updates and a SET
   that adds a leaf take 38 to 40 core cycles and a freeing CLEAR 48 (45 allowed). A
   CLONE followed by a depth-4 copying SET takes 178 cycles per pair. Most of an
   update's cycles are the row and path reads and the plan, which the loop does not
   overlap with the update before. On the top-level testbench, where an SRAM read
   takes about 36 core cycles, the slowest answers of `drop_in_loop` and `random_s_2`
   come 91 and 90 µs after their request at a431e65, with 64 request frames and 16
   queued updates ahead of them (known issue 16).
4. The step that checks a reclaimed node counts 65 towards the 512-step cap of forced
   reclaim and DRAIN, so the worst update, trickle included, holds the loop for about
   34 µs by the specification's figures. A host that sends several such updates at
   once can still see answers after 100 µs, because they queue behind each other. The
   stream `forced_reclaim_cap` therefore repeats DRAIN only after the BUSY answer.
5. A range lookup that runs past segment 2^28 - 1 answers RANGE even on a volume that
   is not valid. The specification now says so and the model follows the hardware;
   `range_lookups` covers both sides of the limit.
6. Some streams end with audits that read thousands of node rows over SPI at 10 MHz.
   The D streams `node_reuse_stale_entry`, `copy_bank_dry`, `pool_dry` and
   `protocol_reclaim_reuse_barrier` and the all-miss rate streams need
   `+timeout_us=60000` and 15 to 25 minutes each, and `forced_reclaim_cap` (S) needs
   `+timeout_us=150000` and about an hour. None of them is in the CI set.
7. *Open.* The core reaches 102 MHz (S) and 112 MHz (D) out of context against the
   120 MHz target for units, measured before the registered slices between units were
   added; the limits are in the lookup pipe's context state and entry checks. The
   update engine reaches 123 MHz (S) and 125 MHz (D) out of context at 4b7d89c.
8. *Open.* The SRAM read capture relies on the board's round-trip flight time being
   between about 0.6 and 5.5 ns. The testbench models 1.0 ns each way as an assumed
   figure. With no board delay, the capture falls outside the SRAM's data window.
9. *Open.* A restarted depth-4 lookup that misses is estimated at 1.3 to 1.7 µs, link
   included, which can exceed 1.5 µs. Only cache hits are bound by the requirement,
   but the latency of a restarted hit has not been measured.
10. D's all-miss peak is 12.1 M/s against S's 14.4 M/s in the rate runs, set by its
    five lookup pipes; it keeps 10 M/s paced, with the 36-cycle SRAM round trip of
    the testbench.
11. *Open.* Not built or not run: the shell floorplan regions and the check that the
    shell is placed identically in both variants, a PLL relock under traffic, the rate runs with updates that allocate, free or copy, and
    the two-controller test of D.
12. Error injection through an SRAM-domain reset can apply an XOR twice or in part.
    Injection is used only while the engine is idle.
13. The update engine's unit testbench does not check that a response leaves only
    after its own writes are written through, the cycle-level publish barrier, or the
    timing of the generation. The top-level testbench covers these only as far as its
    streams reach, and the Murphi models cover the rules as they were before d1c56d4.
14. Kind 6 of the error log (SRAM reissue) has no path from the SRAM controller to
    the log.
15. Core register accesses refused during a core's initialization answer
    0xDEAD_0000 but are not counted in REG_CORE_BUSY, because the shell sees them as
    normal answers.
16. Cache-hit latency under load. With 10 M lookups/s and 2 M updates/s mixed, the
    worst cache hit took 6.2 µs (S) and 6.1 µs (D) at 6cdb8ce, because the decoder's
    single dispatch stage held lookups behind an update that the engine could not take
    yet. Updates now wait in a queue of 16, and the worst hit of the same run of S is
    1.08 µs (D 1.10 µs). The queue lets up to 84 updates be outstanding, so the
    update-heavy streams `drop_in_loop` and `random_s_2` now answer within 91 µs
    instead of 79 µs, closer to the host's 100 µs.
17. A CLEAR whose cascade frees a node that an injection hit leaves the injected word
    in a free node, against the invariant that free nodes are clean. Model and
    hardware agree, and injections are a test feature, but the audit does not flag
    it. Reviews found this outside the changes they covered.
18. The inputs of three synchronizers in the link endpoint (`hold_sync`,
    `rx_lost_sync`, `up_sync`) are combinations of two to five flops, so a glitch can
    reach the first synchronizer flop. The crossing check notes them but does not
    fail.
19. Coverage of the register bus is lowest: no stream reads the link or SRAM counter
    blocks or the IRQ status register, or accesses a register while its domain is in
    reset.
