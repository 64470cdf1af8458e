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

## Four-state run, working tree between d93c84e and 4e4c906

`make xcheck-S xcheck-D` elaborated each variant with Yosys (hierarchy and proc, no
setundef) and ran it in Icarus. Both variants took 41,084 samples of the control pins
in the 6 µs after reset and PLL lock, with no unknown sample. `make xcheck-selftest`,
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

## Not run

The netlist smoke test had not finished when this record was written.
