# Top-level testbench, every stream, commit c610446

Both variants of commit c610446 were built with `make tb-S tb-D` (4,096 zeroed words
per bank, the SRAM models starting at zero above that, 1.0 ns assumed board flight
each way) and every stream of `tests/cases` for the variant was run with
`tb/top/run_streams.py --all --extra +timeout_us=60000 --wall-timeout 2400`. The longer
simulation limit is needed by three D streams whose audits read thousands of node
rows over SPI (about 14.5 ms of simulated time each). No link faults were injected in
this run; the CI lists add them per stream.

S: 27 passed, 3 failed. D: 6 passed, 0 failed.

| Stream | Variant | Result |
|---|---|---|
| drop_in_loop | S | FAIL: line 2178 tag 61, no response 100 µs after it was sent |
| forced_reclaim_cap | S | FAIL: line 12373 tag 36, no response 100 µs after it was sent |
| random_s_2 | S | FAIL: line 262 tag 1, no response 100 µs after it was sent |
| the other 27 streams | S | PASS |
| d_ownership, random_d_3, random_d_4 | D | PASS |
| node_reuse_stale_entry, pool_dry, protocol_reclaim_reuse_barrier | D | PASS, about 31 ms simulated and 16 minutes each |

All three failures are host time-outs. The updates queued behind allocating and freeing
updates (67 to 70 cycles each, against 45) and, in forced_reclaim_cap, behind forced
reclaim whose 512-step cap does not count the check of each reclaimed node. Every
response that did arrive matched the model.

## Before and after

| Commit | S passed | D passed | Change |
|---|---|---|---|
| RTL of 17:37, SRAM models without board delay | 0 of 30 | not run | every walk read outside the capture window answered ECC |
| same RTL, board delay added (f392930 plus the testbench change) | 24 of 30 | 2 of 3 finished | range past the span, register reads during initialization, time-outs |
| c610446 | 27 of 30 | 6 of 6 | engine reads reclaim nodes ahead, core fixes |

## Not run

The long runs with full zeroing (`make sim-long-S`, `sim-long-D`), line coverage and
the netlist smoke test were not run.
