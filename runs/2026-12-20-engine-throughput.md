# Update engine throughput and the reclaim cap, commits d1c56d4 to a431e65

At c610446 three S streams timed out on the top-level testbench: `drop_in_loop`,
`random_s_2` and `forced_reclaim_cap`. A host may keep 64 request frames beyond the
one the decoder took, so an update must average well under 1.5 µs for the last of
them to be answered within 100 µs. We traced the loop's states on the top-level
testbench (a temporary `$display` of every state change, not committed) and found
four causes.

- `drop_in_loop` alternates a SET that adds a leaf and a CLEAR that frees it, on one
  volume. Each update's walk ran ahead before the one before it had committed, so it
  was stale and walked again: 41 to 110 cycles, because an SRAM read takes about 36
  core cycles here and the walk's reads waited behind the reclaim prefetch. The
  second walk also waited for every earlier write to be written through (18 cycles).
- A freeing CLEAR waited about 36 cycles for its writes before the even generation,
  and a SET that adds a leaf about 34 cycles at the publish barrier.
- `random_s_2` drops many sparse volumes. Every reclaimed node needed a whole-node
  check of 256 SRAM words, about 288 core cycles, and the trickle waited for it
  (53 cycles per update on average).
- `forced_reclaim_cap` let 512 steps touch a fresh sparse leaf each time, and the
  check was not counted, so one update held the loop for about 45 µs.

```
S_REWALK_WAIT 3498 27.3     (c610446, drop_in_loop, cycles and cycles per update)
S_BOTTOM_DRAIN 993 7.8
S_CLR_THROUGH 900 7.0
S_RC_WAIT 7898 50.6         (c610446, random_s_2)
S_STAGE_ISSUE 3252 20.8
```

The fixes, in the order they landed: walk reads before the prefetch, walks on the
issued horizon with the second walk behind issued writes only, the even generation
in a pending slot, the previous commit's path for a stale walk on it, group maps that
limit checks and staging to marked groups (d1c56d4), the check counted as 64 steps
in the specification, model and engine (d93c84e), and the publish barrier on
free-list clears only for new nodes (4e4c906). Two timing fixes followed from the
first full-size run of d93c84e, whose core clock fell to 72 MHz on a path from the
request to the staging count (4e4c906, 4b7d89c).

| Loop cycles per update, 24-cycle SRAM model | c610446 | 4b7d89c |
|---|---|---|
| SET, new leaf under a depth-4 path | 66.6 | 39.3 |
| SET, existing entry | 39.1 | 38.3 |
| CLEAR, leaf freed | 70.1 | 48.2 |
| CLONE and SET with a depth-4 copy, per pair | 281 | 178 |

| Top-level testbench, every stream | c610446 | 4b7d89c | a431e65 |
|---|---|---|---|
| S | 27 of 30 | 30 of 30 | 33 of 33, with the three rate streams |
| D | 6 of 6 | 7 of 7, with `copy_bank_dry` | 10 of 10, with the three rate streams |
| Slowest answer in `drop_in_loop` | time-out | 79.2 µs | 91.4 µs |
| Slowest answer in `random_s_2` | time-out | 72.8 µs | 90.3 µs |

Every stream ran with `+timeout_us=60000`. `forced_reclaim_cap` answers every request
in time, but its final audit reads about 8,800 node rows over SPI and needs about
61 ms of simulated time, so it ran alone with `+timeout_us=150000` (about 40 to 55
minutes) and passed on both commits. a431e65 added the queue of 16 updates before the
engine, which lets more updates wait, hence the slower worst answers of the two
update-heavy streams. The update engine's unit testbench passed 116 of 116 runs after
every step, and 123 of 123 once the rate streams were added.

## Not checked

The Murphi models were not run on the new rules; the protocol models document lists
what they leave out. The unit testbench does not check the cycle-level barrier or the
generation timing, so those rest on the top-level streams that target them.
