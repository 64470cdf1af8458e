# ushbar-wcd: write-cache directory engine

The engine keeps a storage array controller's write-cache directory in hardware. For
each (volume, segment) pair it holds a 64-bit descriptor with a 32-bit dirty mask,
found by walking per-volume radix tables kept with SECDED in two external 1M x 36
pipelined SRAMs. The host sends lookups and updates over an eight-lane LVDS link. One
SystemVerilog source builds two variants for the LFE5U-85F, speed grade 8, CABGA554:

| Variant | Lookup pipes | Volumes | Mirror link |
|---|---|---|---|
| S | 6 | 256 | pins held in a safe state |
| D | 5 | 128 | to the partner controller |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, result codes, update and reclaim rules, ordering, link, registers, resets, stream files |
| doc/interface.rst | what is seen at the pins and registers, and the outcome where requests meet |
| doc/microarchitecture.rst | units, source layout and internal interfaces |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/protocol_models.rst | the Murphi models, what they cover and leave out |
| doc/pin_plan.rst | banks, pins and the I/O standards |
| doc/clocks_resets.rst | PLLs, clock crossings and their bounds, resets |
| doc/io_budgets.rst | timing budgets of the links, the SRAMs and SPI, and the SRAM capture phase bring-up |
| doc/floorplan.rst | shell regions, the two-part synthesis, the locked shell placement and its checks |
| doc/bring_up.rst | board bring-up: clocks, register bus, SRAM phase, host and mirror link training, hand-over checks |
| runs/ | records of the runs that decided something |

## Commands

The test command, which CI runs through `.ci/run`:

    make -j12 test

It lints both variants, builds and runs the reference model's unit tests and the
stream files against the model, runs the unit testbenches of the link, the update
engine, the core (the mirror hold unit among them) and the register bus's link soft
resets, plants the faults of
`tests/faults/table.csv`, runs the top-level testbench on a short set of streams for
each variant and one two-controller stream of D, and synthesizes and packs both
variants.

`make test-faults` plants each live row of `tests/faults/table.csv` in its own copy of
the repository and requires the row's check to fail, after checking that the same
check passes on an unchanged copy. `scripts/plant_faults.py draw --seed N` adds rows,
each a line drawn from the update engine, the link, the core, the SRAM controller, the
LPF or the flow settings with a fault from a fixed list of operators. A row may also be
entered by hand, with no seed, for a fault found outside the draw. A row leaves the table only
through `prune`, when its line is gone or the mutant does not build, and an
equivalent row stays, marked with its reason. At least three live rows are required,
one of them in the constraints or flow settings. The run refuses an uncommitted table.

| Command | What it does |
|---|---|
| `make refmodel` | reference model library and its command-line front end `build/model/wcd_model_cli` |
| `make refmodel-test` | unit tests of the model |
| `make refmodel-mutants` | plants faults in a copy of the model and checks that the unit tests catch each |
| `make sim-S`, `make sim-D` | top-level testbench, short CI streams; D against a model partner on its mirror pins, and `sim-pair` |
| `make sim-pair`, `make sim-pair-all` | two D controllers with their mirror links wired together, the CI pair stream or every `.pair` stream |
| `make sim-mirror` | D against the model partner with mirror faults, a partner stream and a deep backlog, outside CI |
| `make sim-long-S`, `make sim-long-D` | every stream with full SRAM zeroing, outside CI |
| `make model` | the Murphi protocol models (needs the rumur package), outside CI |
| `make synth-S`, `make pack-S` | Yosys synthesis and nextpnr packing (likewise for D) |
| `make pnr-S SEED=n` | full-size place and route of one variant on one seed, outside CI |
| `make release` | every full-size result of both variants from a clean checkout: the shell placed once, four locked seeds per variant, clock check, bitstreams, crossings, shell checks, then coverage, rate runs, netlist smoke test, four-state run, PLL drops, range streams, every pair stream and the SRAM phase runs, in three chains side by side |
| `make split-synth-S`, `make shell-place`, `make pnr-locked-S SEED=n` | the shell synthesized once, placed once and locked into a variant's place and route (doc/floorplan.rst) |
| `make check-shell-netlist`, `make check-shell-sites SEED=n` | the shell's cells identical in S and D, and on the same sites after routing |
| `make test-link`, `make test-update`, `make test-core`, `make test-shell` | unit testbenches of the link endpoints (host and mirror), the update engine, the core units and the register bus's link soft resets |
| `make sim-shell` | shell unit testbenches, the SRAM capture phase sweep at six board round trips among them |
| `make ooc-link`, `make ooc-core`, `make ooc-update`, `make ooc-sram` | out-of-context timing of one unit |
| `make -j2 coverage` | line coverage of rtl/ under every stream of both variants, outside CI (below) |
| `make xcheck-S`, `make xcheck-D` | four-state run of the whole top level in Icarus after reset, outside CI (below) |
| `make crossing-S SEED=n` | clock crossings of a routed run against their list and delay bounds in doc/clocks_resets.rst |
| `make -j2 TB_JOBS=4 rate-S rate-D`, `make rate-mirror` | full-length rate and latency runs of the `rate_*` streams, outside CI (below) |
| `make sim-release` | the PLL lock drops and full-credit range streams that CI leaves out, outside CI |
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
eleven runs for S and fourteen for D: unpaced for the peak rates, and paced at the
stated load for the latencies, the all-miss rate, the update mix of the specification,
restarted hits and a churn of clones, copies, freed leaves and drops, with link relocks,
and in D the mirror runs (tb/top/README.rst, Rate runs). The target fails when the
10 M/s lookup rate, the 2 M/s update rate, the 1.5 µs cache-hit latency, the 100 µs
answer of an update or the 100 µs service after relock is missed, or when a figure is
missing.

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

Release 1.0 is not tagged. `make release` ran as a whole at eb905fd from a clean checkout
(runs/2026-12-23-release-eb905fd.md) and failed one step, the rate runs (the targets below).
Figures come from eb905fd unless the line names another commit. Later commits change no RTL.

| Target | Status |
|---|---|
| Both variants from one source, one pinout | met. S and D build from `rtl/` with `VARIANT`, one LPF, 186 of 259 pins, checked against the Trellis database |
| D's mirror link | built: four-lane link from the host link's source, records, hold until written through on the partner, down mode, partner restart, RESYNC with the out-of-sync source rule, out-of-sync flags, registers. Two D controllers mirror each other through their pins in the testbench; all seven pair streams pass in the release. Gaps in known issue 5 |
| Near 50,000 LUTs | S 43,196 LUT4 and 1,688 CCU2C, D 52,808 LUT4 and 2,263 CCU2C (50,289 and 62,662 packed logic cells of 83,640), the shell 5,698 LUT4 of them. Neither is padded or cut |
| Block RAMs | S 119, D 129 (estimates 132 and 138) |
| Every clock met with real I/O, committed seed and one of three others | met in S and D. S meets every clock on all four seeds (core 93.1, 99.9, 100.7 and 99.4 MHz). D meets every clock on its committed seed 1 (core 95.9, mirror transmit 161.0 MHz) and on seeds 2 and 4 (core 95.0 and 93.3 MHz), and misses the core clock on seed 3 (88.6 MHz). The mirror transmit word clock makes 157.2 to 176.9 MHz on all four seeds. Known issue 1 |
| Shell placed once, identical in both variants | met: one shell netlist (14,045 cells identical in S and D), placed once (core clock 117.1 MHz in its own run), and all 15,223 placed shell cells on the same sites in S and D on each of seeds 1 to 4 (`make check-shell-sites`, which fails on a moved cell). The shell's routing is not locked (known issue 2) |
| Hold | nextpnr's same-clock hold check reports no violation in any run. It does not check between unrelated clocks |
| Clock crossings listed and bounded | met on the committed seed 1: S 1,084 paths in 83 groups, D 1,322 paths in 110 groups; the self-test fails on changed handover routes. The SRAM pad-to-capture spread stays within its 2.54 ns bound |
| I/O budgets | written in doc/io_budgets.rst with every assumed figure marked: link receive 0.27 ns either side, transmit 0.74 ns, SRAM read 0.67 / 0.53 ns with one phase step of centring error, SPI tens of ns. The SRAM capture phase is set at run time. `sim-sram-spread` finds the window with 2.54 ns of bit spread; `sim-sram-relock` answers every read right across a PLL_SRAM relock on the default seed, and its planted early release fails, but not every seed passes (known issue 7). Board bring-up in doc/bring_up.rst |
| Bit-exact against the reference model | met on every stream of the release: the CI lists (S 11, D 11 with the model partner, one pair stream), the release lists (PLL drops, full-credit ranges), all seven pair streams, the 112 coverage runs and every rate run compare each answer with the model and end with a passing audit. A refused update or range is taken out of the model's sequence; every other answer is compared bit for bit |
| 10 M lookups per second | met in S and D on the paced all-miss, cache-hit and mixed runs and D's mirror run (every lookup sent on time and accepted), peaks 15.9 (S) and 13.7 M/s (D). *Not met* in the churn runs (4,494 and 4,499 lookups sent over 526.2 and 531.7 µs, 8.5 M/s each), on the update mix, where lookups leave late behind tags that slow updates hold (S 18,450 against 18,459, D 18,451 against 18,466), and in D's mirror run of the mix (18,441 sent over 1,870.5 µs, 9.86 M/s) (known issue 3) |
| 2 M updates per second | met in the mixed runs of simple updates (S and D, every update accepted) and in D's mirror run with both hosts' simple updates (own and partner 2.003 M records/s). *Not met* on the update mix of the specification: S and D each accept 3,673 of 3,690 updates sent (1.99 M/s, 17 refused), and D's mirror run of the mix 3,553 of 3,698 (own 1.899, partner 1.913 M records/s) (known issue 3) |
| Cache-hit lookup within 1.5 µs | met in the paced hit, miss, mixed, mix and mirror runs (at most 1.27 µs on the mix). *Not met* for restarted hits (2.60 µs S, 2.54 µs D in the restart runs, 3.03 µs S and 2.42 µs D in churn) and in D's mirror run of the mix, where five hits took over 1.5 µs and the longest 6.10 µs (known issue 4) |
| Host's 100 µs time-out | met in every run: in the release the full-credit streams with back-to-back worst updates and with ranges ahead of updates answered within their 100 µs check, and the longest update answer checked in a rate run was 29.1 µs (the mirror relock run, which has no answer check, answered within 51.3 µs across the retrain). *Not shown* by the budget: it gives 97.7 µs (S) and 98.4 µs (D) at the bank share that it assumes, but a bank retires only 90 M words/s, which makes about 100.9 and 101.6 µs, and four gaps from the review stay open (known issue 8) |
| Service within 100 µs of relock | met: host link relocks 1.1 µs, mirror retrain 47.3 µs to the first mirrored answer, and the PLL_SRAM, PLL_HTX and PLL_MTX drops under traffic pass their 100 µs check with clean audits |
| Protocol models | `make model` passes at 0f16871 (models unchanged since): 5 models pass and all 44 fix-removed variants fail (runs/2026-12-21-protocol-models-3.md) |
| Line coverage of 90% | met: 96.6 % of rtl/ lines over both variants (S 94.2 %, D 94.9 %), no file below 90 % in the merged figure |
| Four-state run of the whole design | met for S and D, and its self-test fails on the planted fault |
| Planted faults in CI | met: four live rows, one in the LPF and one in the SRAM controller, each caught (local CI run at 86ddaf9) |
| Netlist smoke test | met: `lookup_order_window` (S) and `d_ownership` (D) through the synthesized netlists |
| Release target | ran as a whole at eb905fd (2 h 17 min, beside a CI run for part of it) and failed only the rate step (above) |

## Known issues

Each item names its cause. Items marked *open* are targets or parts not built.

1. Clocks at full size with the shell locked. At eb905fd S meets every clock on seeds 1
   to 4, and D on seeds 1, 2 and 4. D seed 3 misses the core clock at 88.6 MHz, on a
   lookup pipe's table pick (11.28 ns, 8.98 ns of it routing). D's mirror transmit word
   clock makes 157.2 to 176.9 MHz, against 102.7 MHz on the committed seed at d50b7a7.
   Its rewind now reloads `next_seq` a cycle later from `acked`, and the receive report
   is registered beside the transmitter, so the ack path reaches no carry chain. The
   core's handshakes and requests between units were cut off carry chains and wide
   enables in the same way (`mirror_room`, the register slice's spare enable, the
   reclaim prefetch's group mark, the engine's controller strap). The core clock meets
   with 3 to 12 % to spare on the seeds that meet, and the worst core paths are still
   mostly routing (runs/2026-12-23-release-eb905fd.md).
2. nextpnr cannot carry the shell's routing into a run, so only the shell's placement
   is locked, and about half of the internal shell nets are routed differently in S
   and D (7,306 to 7,341 of 15,731 the same at eb905fd, doc/floorplan.rst). The mirror link of D
   shares the core region, because a region of its own next to bank 2 stretched the
   paths between the update engine and the hold unit.
3. *Open.* Update throughput on the update mix, 2 M updates/s not met in S or D. The
   commit loop takes 17.5 cycles for a simple SET or CLEAR and 16.6 per commit on the mix
   from both hosts in the unit testbench, against the 22.5 that D needs with both hosts
   at the rated load. But the copies of shared leaves after a CLONE hold the loop for
   most of the next 100 µs, the backlog outgrows the update queue and the walk slots,
   and some updates are refused (review row 51). On the paced mix S and D each accept 3,673
   of 3,690 updates, and D's mirror run of the mix 3,553 of 3,698 (1.899 M/s) with
   9.86 M lookups/s. The slow updates hold
   host tags, so lookups leave late too. Two attempts: the rework of the walk tables and
   the loop, and a queue of 32, which lost more updates to the start limit (47 refused
   against 17). The churn runs, in which every fourth update is a step of a clone, path
   copy, leaf allocation and free, and drop sequence, keep only about 8.5 M lookups/s.
4. *Open.* A restarted cache hit misses 1.5 µs: 2.60 µs (S) and 2.54 µs (D) in the
   restart runs, 3.03 µs (S) and 2.42 µs (D) in churn. A freeing CLEAR
   keeps the generation odd for 42 to 44 cycles, the restarted lookup waits it out and
   walks again, and all restarted lookups of the volume share the walk cache's single
   probe port. One attempt: the pipe decides a restart at its last read's result and
   skips steps (runs/2026-12-21-cache-hit-latency.md). Shortening the odd window needs
   the update engine and the Murphi models first. A hit that misses the walk cache can
   wait at the SRAM arbiter behind a 128-read node check or copy staging of the update
   engine in its bank, because walker reads go only when the engine has nothing to
   issue (review row 61). A cycle trace of D's mirror run of the mix at d50b7a7 found four
   such hits of 1.86 to 6.06 µs. At eb905fd the same run has five hits over 1.5 µs, the
   longest 6.10 µs, which were not traced. The mix-paced runs have the same bursts and
   keep every hit within 1.27 µs only because no walk-cache miss fell into one.
5. *Open.* Mirror gaps (review rows 27 to 29, 38 and 43, specification, Open points):
   after a restart of the owner the partner keeps its copy of the owner's pool; a
   record that the partner cannot apply as the owner did is logged only in the
   partner's error log; a VOLUME_OWNER write can give a pool two writers; a worst
   update (forced reclaim at the cap with a depth-4 copy) takes as long again on the
   partner, so in D it is normally answered MIRROR_DOWN and marks its volume out of
   sync; a RESYNC mode 0 of many segments while the partner drains can pass the
   response limit.
6. A host that writes VOLUME_SYNC after a RESYNC of that volume was refused at the start
   limit leaves the partner short, and only the interface's procedure prevents that.
   `pair_partner_restart` waits for each volume's answers before it syncs.
7. *Open.* After an SRAM-domain reset the controller reissues from the oldest entry not
   yet answered, so a read that the reset lost can run after a later write to the same
   address and return the newer data (review row 60). `sim-sram-relock` shows it on
   Verilator seeds 2 and 4 (one read of 3,000 wrong) and passes on the default seed that
   make uses, where its planted early release of the SRAM domain fails as it must
   (release of ab9d384). The SRAM read capture is in fabric
   flops on a capture clock whose phase software sets through SRAM_PHASE; the
   pads-to-capture spread is bounded at 2.54 ns by the crossing check and depends on the
   seed. The PLL's dynamic phase pins behave as assumed in doc/io_budgets.rst.
8. The answer-time budget has four gaps that a review of the documents showed (rows 52,
   53, 56 and 57): late updates behind a worst update are refused only after their walks
   (about 7.5 µs more), the loop's share of a bank is assumed rather than enforced,
   responses queued on the link have no stated bound and the 64 held responses that down
   mode releases can hold a cache hit 2.6 µs, and a forced reclaim of many plain steps at
   about ten loop cycles each outlasts the budget. None has shown in a run. A cycle
   trace of the rate runs found a fifth (row 62): the walk cache retires a busy bank's
   answers only every other core cycle, 90 M words/s, below the 70 % of the bank that
   the budget counts, which takes the longest answer to about 100.9 µs (S) and 101.6 µs
   (D) on paper. The 16-bit
   stamp wraps after 65.5 ms, so an update held that long could start. Under load the
   start limit refuses many updates in back-to-back streams at full credit, so the
   EXPECT lines of the directed streams after a refusal become notes.
9. The ECP5 data sheet itself could not be read. The link and SRAM budgets take the
   generic DDR figures as the High-Speed I/O technical note quotes them, and the DELAYG
   tap size, PLL jitter and dynamic phase timing are assumed (doc/io_budgets.rst).
10. Some streams end with audits that read thousands of node rows over SPI at 10 MHz and
    need a longer simulation limit than CI's: `node_reuse_stale_entry`, `copy_bank_dry`,
    `pool_dry`, `protocol_reclaim_reuse_barrier` and the all-miss rate streams need
    `+timeout_us=60000`, and `forced_reclaim_cap` (S) needs `+timeout_us=150000`.
11. Units out of context miss their 120 MHz target: the whole core reaches 95.7 to 103.3
    MHz (S) and 87.1 to 93.5 MHz (D) on single seeds, the update engine 119.9 to 121.1
    (S) and 105.0 MHz (D) before the late-update repair, and D's engine 110.6 MHz after
    it, with its worst path from the walk table's head. The link endpoints meet their
    167 MHz targets on seed 1 since the transmitter's rewind change (fdd148f): mirror
    transmit 168.9 MHz and host transmit 169.3 MHz, with only 1 % to spare. Other seeds
    were not run. At full size the core clock meets with 3 to 12 % to spare on the seeds
    that meet (known issue 1).
12. The core marks a register access that it refused during its initialization by
    holding its read data at 0xDEAD_0000 for one cycle after the answer, and the
    register crossing counts that mark in REG_CORE_BUSY. A dedicated signal would be
    plainer. Freeing a node that an injection hit wipes the marked groups, up to 1.9 µs
    of one bank per node, which the loop budgets leave out.
13. The Murphi models cover RESYNC mode 2, the record port and INIT repeated until the
    peer is up. The directory and cycle models have no record port, the directory model
    keeps one horizon per walk, and the link training timeout is not modelled. The
    commit-loop model runs in about 250 s against the 300 s limit.
14. The duplicates tool reports same-shape runs between the two link testbenches, in
    tb/netlist/DP16KD.sv, between the Murphi models, between two directed cases of
    the update engine's unit testbench (the start-limit case and its limit-change case
    among them), the clock set-up of the two register-bus unit testbenches, the toggle
    updates of the register bus and the register bridge, and a level-index function that
    the update engine and its walk table each define.
