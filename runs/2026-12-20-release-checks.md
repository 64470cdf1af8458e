# Release checks outside CI, and the planted faults in CI

These are the first runs of the checks that a release needs besides place and route.
Each ran from the commit named in its section.

## Rate and latency, 6cdb8ce

`make -j2 TB_JOBS=4 rate-S rate-D` played the six `rate_*` streams, 23 minutes in
all. Each variant passed 25 of 26 checks, and both fail on the cache-hit latency
under the mixed load.

| Run | S | D | Budget |
|---|---|---|---|
| all-hit lookups, unpaced | 24.09 M/s | 24.09 M/s | 10 M/s |
| all-miss lookups, paced at 10 M/s | 10.00 M/s, median 2.08 µs | 10.00 M/s, median 2.06 µs | 10 M/s |
| all-miss lookups, unpaced (peak, not judged) | 14.38 M/s | 12.06 M/s | |
| mixed, unpaced | 10.63 M lookups/s and 2.13 M updates/s | the same | 10 and 2 M/s |
| cache hit at 10 M/s: median, p99, max | 0.93, 1.01, 1.14 µs | the same | 1.5 µs |
| cache hit in the mixed load: median, p99, max | 0.93, 5.0, 6.2 µs | 0.93, 5.0, 6.1 µs | 1.5 µs, missed |
| service after a link relock (4 relocks) | within 1.1 µs | the same | 100 µs |

The all-hit peak is set by the engine-to-host side of the link, 96% full of DATA
frames. The all-miss peak is set by the lookup pipes (the sender waits on credit 58 to
65% of the time while the SRAM is 36 to 43% busy), and D's five pipes against S's six
match the ratio of the two peaks. Under the mixed load a cache hit waits behind
updates: with up to six updates outstanding the worst hit took 1.18 µs, with nine or
more most hits passed 1.5 µs. The request decoder has one dispatch stage, and an
update that the engine cannot take yet holds the lookups behind it. The mixed stream
has no updates that allocate or free nodes, and the relock figure is the link's, not
a PLL's.

## Cache-hit latency with the update queue, a431e65

The mixed runs were repeated after updates got their own queue of 16 before the
engine (`rate_check.py --runs mixed-paced,mixed`). Paced at 10 M lookups/s with the
stated share of updates, every cache hit of S came within 1.08 µs (median 0.93, p99
1.00) and of D within 1.10 µs, against 6.2 and 6.1 µs before. Updates then took 2.7 µs
median and 9.0 µs at most. Unpaced, the rates stay at 10.62 M lookups/s and 2.12 M
updates/s. The S figures come from the same change on ba48364.

## Line coverage, 47b6374

`make -j2 coverage` ran every stream of both variants with Verilator's line counters
in 66 minutes. Over rtl/ the merged line coverage is 95.7% (3,424 of 3,578 lines), S
alone 95.4% and D alone 92.0%. Every stream passed except `forced_reclaim_cap`, which
reached the 60 ms simulation limit in its final audit and still gave its data. The
lowest files are the register bus (81.7%; no stream reads the link or SRAM counter
blocks or the IRQ status, or accesses a register while its domain is in reset), the
register bridge (83.6%), the link's transmit gearing (83.3%; the branch for a second
beat is only for four lanes) and the link receiver (85.5%; CRC errors and discards come
only from the CI lists' fault plusargs, which the coverage run does not use). The
update engine is at 95.1%. Five files have no line points: the two packages, whose
functions Verilator evaluates at build time, the two link PHY wrappers and the clock
module, which only instantiate primitives.

## Four-state run, 47b6374

`make xcheck-S xcheck-D` elaborated each variant with Yosys (hierarchy and proc, no
setundef) and ran it in Icarus, 8.5 minutes for both. Both variants took 41,084
samples of the control pins in the 6 µs after reset and PLL lock (3,456 on each SRAM's
strobes, 2,882 on the host transmit lanes, 1,200 on the register pins and 30,090 on
the clock and mirror pins), with no unknown sample. An earlier run on the working
tree between d93c84e and 4e4c906 gave the same. `make xcheck-selftest`,
which removes the reset of the MISO register from a copy of the netlist, gave 11
unknown samples and failed as it should. The link never comes up in 6 µs and no SPI
transfer runs, so the link and SPI pins were seen only idle or in training.

## Clock crossings, c610446 and d93c84e

`make crossing-S crossing-D` on the routed netlists of seed 1 found 628 (S) and 630
(D) crossing paths, every one in the documented list and within its bound. The
tightest margins were 6.77 ns of Gray-code skew, 1.95 ns on a two-flop path (the
link's `hold_sync`, 6.05 ns against 8 ns), 13.39 ns on held data and 4.68 ns on a reset
assertion. Seven bad inputs, among them a Gray bit delayed by 7 ns and a documented
crossing removed, each made the check fail. The inputs of `hold_sync`,
`rx_lost_sync` and `up_sync` are combinations of several flops, which the check notes
but does not fail.

## Planted faults, 19fd44f

The first draw (seed 1) gave four rows. F001, a dropped reset of `req_len` in the
link's request FIFO, is equivalent and stays listed with its reason. F002 (a dropped
mailbox update, caught by the link testbench) and F003 (an SRAM address pin moved onto
a used site, caught by the pin check) were caught at once. F004 counted copies in the
wrong bank's free list, and no check caught it: neither `test-update`, `test-core` nor
the CI streams ran one bank dry while the other had nodes. The stream `copy_bank_dry`
was written for it, and `make test-faults` then caught all three live rows in 1.7
minutes.

## Review of the revised ordering rules

A review worked cases through the revised specification without the RTL and showed
four faults in its wording, which are rows 22 to 25 of the design review. In each the
engine already did what the fix states, so only the documents changed, and the worst
update's budget rose from 30 to 34 µs.

## Netlist smoke test, working tree of about 4e4c906

`make -j2 sim-netlist-S sim-netlist-D` wrote each variant's synthesized netlist as
Verilog and ran it under the top-level testbench: `lookup_order_window` (seed 2, CRC,
NAK and pause faults) on S and `d_ownership` (seed 11, CRC and NAK faults) on D. Both
passed with no error, in 41 and 37 minutes including synthesis, most of the run being
the zeroing of the whole SRAM. With the INIT of the LUT that feeds the `spi_miso`
register inverted in a copy of the D netlist, the same run failed with 760 errors. The
block RAM model is the project's own, because the installed cell library declares
DP16KD only as a black box; it returns the old data when both ports meet on one
address, so it would not show a missing bypass. The RTL changed while the runs were
built, so they stand for the working tree of about 4e4c906, not for a431e65.
