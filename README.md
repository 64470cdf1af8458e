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

`build/` may be a link to a cache folder. Synthesis and place and route are redone
when the content of their inputs changes.

## Status

Place-and-route and testbench figures come from commit c610446
(runs/2026-12-20-full-size-pnr.md and runs/2026-12-20-top-level-testbench.md). Later
commits change only lists, records and documents.

| Target | Status |
|---|---|
| Both variants from one source, one pinout | met. S and D build from `rtl/` with `VARIANT`, one LPF, 186 of 259 pins, checked against the Trellis database |
| Near 50,000 LUTs | S 36,286 LUT4 and 1,474 CCU2C, D 34,638 LUT4 and 1,554 CCU2C, D without its mirror link. Neither is padded or cut |
| Block RAMs | S 115, D 114 (estimates 132 and 138) |
| Every clock met with real I/O, committed seed | S met on seed 1 (core 102.0 MHz, SRAM 163.3 MHz, link word clocks 145.8 and 165.2 MHz, register bus 181.0 MHz). D misses the core clock at 88.6 MHz. Seeds 2 to 4 not run |
| Hold | not checked (nextpnr reports no hold figure for this device) |
| Bit-exact against the reference model | the update engine's unit testbench matches the model on 116 runs. Every CI stream of both variants passes the top-level testbench. Of all streams, S passes 27 of 30 and D 6 of 6; the three S failures are host time-outs (below) |
| 10 M lookups per second | not measured at full length. The core's unit testbench gives 22 M/s all-hit, and 12.2 M/s (S) and 10.3 M/s (D) all-miss with a 22-cycle SRAM model |
| 2 M updates per second | not met. Simple updates take 39 to 42 core cycles (45 allowed), but updates that allocate or free take 67 to 70 |
| Cache-hit lookup within 1.5 µs | estimated 0.86 µs unloaded (65 core cycles plus the link), not measured at rated load |
| Service within 100 µs of relock | not measured |
| Protocol models | `make model` passes: four Murphi models, 25 fix-removed variants each fail (runs/2026-12-20-protocol-models.md) |
| Line coverage, netlist smoke test, four-state run of the whole design, crossing-delay bound, planted faults in CI | not done yet |

## Known issues

Each item names its cause. Items marked *open* are targets or parts not built.

1. *Open.* The mirror link of D, RESYNC, MIRROR_DOWN and the out-of-sync flags are
   specified but not built. D holds its mirror pins in S's safe state, and RESYNC
   answers its checks but sends nothing.
2. *Open.* D misses the 90 MHz core clock at 88.6 MHz on seed 1 (83.3 MHz at
   83e51a6). The worst path starts in the update engine's in-flight table. Out of
   context the engine reaches 133 MHz, so the full device took more than the third of
   margin it was given.
3. *Open.* Update throughput. With a 24-cycle SRAM model, simple updates and a SET
   that adds a leaf take 38 to 40 core cycles and a freeing CLEAR 48 (45 allowed). A
   CLONE followed by a depth-4 copying SET takes 178 cycles per pair. Most of an
   update's cycles are the row and path reads and the plan, which the loop does not
   overlap with the update before. On the top-level testbench, where an SRAM
   read takes about 36 core cycles, `drop_in_loop` and `random_s_2` answer every
   update within 94 µs of its request, close to the host's 100 µs.
4. The step that checks a reclaimed node counts 65 towards the 512-step cap of forced
   reclaim and DRAIN, so the worst update holds the loop for about 30 µs by the
   specification's figures. A host that sends many such updates at once can still
   see answers after 100 µs, because they queue behind each other. The stream
   `forced_reclaim_cap` therefore repeats DRAIN only after the BUSY answer.
5. A range lookup that runs past segment 2^28 - 1 answers RANGE even on a volume that
   is not valid. The specification now says so and the model follows the hardware;
   `range_lookups` covers both sides of the limit.
6. The D streams `node_reuse_stale_entry`, `pool_dry` and
   `protocol_reclaim_reuse_barrier` pass, but need `+timeout_us=60000` and about 16
   minutes each, because their audits read thousands of node rows over SPI. They are
   not in the CI set.
7. *Open.* The core reaches 102 MHz (S) and 112 MHz (D) out of context against the
   120 MHz target for units, measured before the registered slices between units were
   added. A run with the slices reached 90.6 MHz for D on one thread, limited in pipe
   logic that did not change, so placement noise is suspected but not shown. The
   limits are in the lookup pipe's context state and entry checks. The update engine
   reaches 122 MHz (S) and 133 MHz (D) out of context.
8. *Open.* The SRAM read capture relies on the board's round-trip flight time being
   between about 0.6 and 5.5 ns. The testbench models 1.0 ns each way as an assumed
   figure. With no board delay, the capture falls outside the SRAM's data window.
9. *Open.* A restarted depth-4 lookup that misses is estimated at 1.3 to 1.7 µs, link
   included, which can exceed 1.5 µs. Only cache hits are bound by the requirement,
   but the latency of a restarted hit has not been measured.
10. *Open.* D's all-miss lookup rate is 10.3 M/s in the core's unit testbench, with
    little margin if the real SRAM round trip exceeds 25 cycles.
11. *Open.* Not built or not run: the shell floorplan regions and the check that the
    shell is placed identically in both variants, the crossing-delay bound on routed
    delays, hold, seeds 2 to 4, line coverage, the netlist smoke test, the Icarus
    four-state run of the whole design (the link and SRAM controller have their own),
    full-length rate and latency runs, the two-controller test of D, and the planted
    faults in CI for the design and its constraints (the model, the link and the
    update engine have their own planted-fault checks outside CI).
12. Error injection through an SRAM-domain reset can apply an XOR twice or in part.
    Injection is used only while the engine is idle.
13. The update engine's unit testbench does not check that a response leaves only
    after its own writes are written through, or the cycle-level publish barrier.
    The top-level testbench and the Murphi models cover these only as far as their
    streams and sizes reach.
14. Kind 6 of the error log (SRAM reissue) has no path from the SRAM controller to
    the log.
15. Core register accesses refused during a core's initialization answer
    0xDEAD_0000 but are not counted in REG_CORE_BUSY, because the shell sees them as
    normal answers.
