Write-cache directory engine: micro-architecture
===============================================

The design splits into a shell, which is identical in both variants, and a core, which
the ``VARIANT`` parameter sizes. The shell holds the clocks and resets, the host link
endpoint, both SRAM bank controllers and the register bus. The core holds the request
decoder, the lookup pipes and their walkers, the walk cache, the range steppers, the
SRAM arbiters, the atomic update engine and the reorder and response buffer. In D the
mirror link sits beside the core in its own region.

Every signal between shell and core is in the core clock domain. The crossings sit
inside the shell units, so the core has one clock.

Source layout
-------------

=======================  ===========================================================
Folder                   Contents
=======================  ===========================================================
rtl/                     ``wcd_pkg.sv``, shared types and functions
rtl/top/                 ``wcd_top.sv``, the top level with the ``VARIANT`` parameter
rtl/shell/               clocks and resets, SRAM controllers, register bus, crossings
rtl/link/                host link endpoint: PHY, link layer, crossings
rtl/core/                decoder, pipes, walk cache, steppers, arbiters, reorder buffer
rtl/update/              atomic update engine
rtl/prim/                the project's behavioural models of ECP5 primitives, for
                         simulation only
constraints/             the pin constraints shared by both variants
=======================  ===========================================================

Top-level ports
---------------

LVDS pairs are declared by their true pin only. The complement follows from the
``LVDS`` I/O type.

================  =====  ===  =====================================================
Port              Width  Dir  Use
================  =====  ===  =====================================================
osc_25            1      in   25 MHz reference
rst_n             1      in   board reset, active low
ctrl_id           1      in   controller identifier strap (D), ignored in S
spi_sclk          1      in   SPI clock
spi_cs_n          1      in   SPI chip select
spi_mosi          1      in   SPI data in
spi_miso          1      out  SPI data out
irq_n             1      out  interrupt, active low
hrx_clk           1      in   host link forwarded clock in (LVDS)
hrx_data          8      in   host link receive lanes (LVDS)
htx_clk           1      out  host link forwarded clock out (LVDS)
htx_data          8      out  host link transmit lanes (LVDS)
mrx_clk           1      in   mirror forwarded clock in (LVDS)
mrx_data          4      in   mirror receive lanes (LVDS)
mtx_clk           1      out  mirror forwarded clock out (LVDS)
mtx_data          4      out  mirror transmit lanes (LVDS)
sa_clk, sb_clk    1      out  SRAM clock
sa_addr, sb_addr  20     out  SRAM word address
sa_dq, sb_dq      36     io   SRAM data
sa_ce_n, sb_ce_n  1      out  chip enable
sa_we_n, sb_we_n  1      out  write enable
sa_adv, sb_adv    1      out  ADV/LD
sa_oe_n, sb_oe_n  1      out  output enable
================  =====  ===  =====================================================

Shell and core
--------------

============================  =====  ===  ===============================================
Signal                        Width  Dir  Meaning (direction seen from the core)
============================  =====  ===  ===============================================
clk_core                      1      in   90 MHz
rst_core                      1      in   core reset, active high, copied into a flop
                                          per unit before use
core_ready                    1      in   zeroing of both banks has finished
controller_id                 1      in   synchronized strap
mirror_timeout_us             16     in   quasi-static register value
host_req_valid, _ready        1      in   request frame payload handshake
host_req_words                4x32   in   payload word *i* in ``host_req_words[i]``
host_req_len                  3      in   payload words, 0 to 4 as received, 5 for a
                                          longer frame (for BAD_REQUEST)
host_rsp_valid, _ready        1      out  response payload handshake
host_rsp_words                3x32   out  response word *i* in ``host_rsp_words[i]``
host_rsp_len                  2      out  response words, 1 to 3
sram_req_valid[b], _ready[b]  1      out  bank *b* request, type ``sram_req_t``
sram_req[b]                          out
sram_rsp_valid[b]             1      in   bank *b* response, type ``sram_rsp_t``, no
sram_rsp[b]                          in   back-pressure
reg_req_valid                 1      in   core register access from the register bus
reg_req_write, _addr, _wdata         in   16-bit address, 32-bit data
reg_rsp_valid, reg_rsp_rdata         out  one response per request, any latency
error_pending                 1      out  error log not empty
============================  =====  ===  ===============================================

A frame longer than four payload words is passed with ``host_req_len`` = 5 and its
first four words, so the decoder can answer BAD_REQUEST.

SRAM access
~~~~~~~~~~~

One request reads or writes one entry, that is two 36-bit words. The bank controller
encodes and decodes SECDED. Responses come back in request order, one for every
request, writes and XORs included. A write's response means the write has reached the
SRAM, so any later read returns the new value. The core may have at most 64 requests
outstanding per bank, which the 6-bit ``id`` names. The controller keeps every
request until it has completed, and after an SRAM-domain reset reissues the ones that
had not completed, in order. ``sram_req_ready`` is low while the bank is in reset or
zeroing.

Core internals
--------------

The SRAM arbiter of each bank merges the walkers' reads and the update engine's
requests, renames ids, routes responses, and owns the walk cache's write port. For
every read response it writes a fill, and for every write response of the update
engine it writes the new data through, and for an XOR response it invalidates the
entry. The update engine's responses are passed back only after their write-through.

The decoder gives a range to a free stepper, and when both are busy it answers the range
itself through its BAD_REQUEST path, as BUSY with bit 0 of the map set. The reorder
buffer passes the whole map of a range, so that bit needs nothing further. The lookup
dispatch hands each free pipe context to a waiting host lookup first. A counter of the
host lookups dispatched while a stepper waits forces a stepper's turn at 15, and the two
steppers take their turns in round robin. The steppers' own segments therefore never
hold the frames behind a host lookup in the link buffer for long (specification,
Answer time).

Update engine ports
~~~~~~~~~~~~~~~~~~~

==============================  ===  ======================================================
Signal                          Dir  Meaning
==============================  ===  ======================================================
upd_valid, upd_ready, upd_req   in   update request (``request_t``), after format checks,
                                     with the decoder's stamp
upd_rsp_valid, _ready, upd_rsp  out  update response (``response_t``)
upd_rsp_stamp                   out  D: with upd_rsp, the stamp of its update
time_us                         in   core time in µs, 16 bits, wrapping
start_limit_us                  in   ``START_LIMIT``, quasi-static
eng_req_valid[b], _ready[b]     out  SRAM request to the arbiter of bank *b*
eng_req[b]                      out
eng_rsp_valid[b], eng_rsp[b]    in   response, after write-through for writes
vt_wr_valid, vt_wr_vol,         out  volume table row written; every copy in the pipes is
vt_wr_row                            updated within two cycles
live_wr_valid, live_wr_node,    out  node count became zero (0) or nonzero (1), for the
live_wr_value                        pipes' REFCOUNT check
hold_valid[p], hold_vol[p],     in   pipe *p* sets (1) or clears (0) a restart hold on a
hold_on[p]                           volume
scrub_valid, _ready, scrub_bank in   corrected read seen by a walker
scrub_addr                      in
audit_req_valid, _write,        in   register access to 0x1200 to 0x12FF, 0x2000 to
_addr, _wdata                        0x22FF and 0x4000 to 0x5FFF
audit_rsp_valid, audit_rsp_data out
error_valid, error_entry        out  error log entry
controller_id                   in
rec_in_valid, _ready,           in   D: partner record, six payload words, word 0 first
rec_in_words
rec_in_done                     out  D: one pulse per partner record written through, in
                                     record order
rec_out_valid, _ready,          out  D: own record, six payload words
rec_out_words
mirror_active                   in   D: records are acknowledged, so updates are mirrored
mirror_room                     in   D: free record slots of the mirror, 0 to 64
upd_rsp_held                    out  D: with upd_rsp, the response waits for the partner
upd_rsp_mark_valid,             out  D: with upd_rsp, the volume to mark out of sync if the
upd_rsp_mark_vol                     held response is released with MIRROR_DOWN
sync_mark_valid, sync_mark_vol  in   D: mark one volume out of sync
sync_mark_all                   in   D: mark every volume that this controller owns
==============================  ===  ======================================================

In S the mirror inputs are ignored and the outputs are held at zero. Every mirror input
has a default (a mirror that is always active with 256 free slots), so a core that does
not connect them yet still answers updates as before.

The engine makes a generation odd, waits for the four-cycle copy update, and only then
issues the write that needs it.

Update engine operation
~~~~~~~~~~~~~~~~~~~~~~~

Updates reach the engine from the decoder through a queue of 16 requests, so the
decoder's single dispatch stage never holds a lookup behind an update that the engine
cannot take yet. In the mixed rate run of S this brought the worst cache hit from
6.2 µs to 1.08 µs, and the slowest answer of the update-heavy streams from 79 to 91 µs.
When the queue is full, the decoder answers the update itself through its BAD_REQUEST
path, as BUSY with bit 0 of the response map set, so it never waits for the engine.
The reorder buffer passes that bit into response word 0 for BUSY only.

The core counts time in whole microseconds, with a prescaler of 90 cycles and a 16-bit
counter. The decoder stamps each frame as it pushes it into its input queue, and the
stamp travels in ``request_t`` through the update queue and the walk table. Beside
``host_ready`` the engine registers whether the head of the host table is older than
``START_LIMIT``. Each walk slot keeps a flop copy of its stamp and tests it against the
limit every cycle, so the flag is a mux of finished tests. Reading the stamp from the
slot RAM and subtracting after the mux was the slowest core path of D in a full-size
run (11.4 ns). In the cycle of a pop, both flags are taken from the slot behind the
head (``next_done`` and ``next_late`` of the walk table, through a registered index), so
the loop can take or refuse the next head in the following cycle. A late
head is also taken ahead of a waiting partner record, whose turn would otherwise hold it
for a whole update.

The loop refuses a late head after its row read, where every update sets its own
registers, and answers it BUSY with bit 0 of the map set. The refusal changes nothing,
queues no record, marks no volume and releases its reserved record slots as any answer
does. Deciding it in the idle state put it on the paths that clear those registers. The
refused head reads no stamp in its row read, because that answer would come after the
next update had cleared its stale flag and would set it, with a wrong rewalk level.

In D the engine also registers whether the head of the update queue is past the
limit. Such a head is taken even without record room, and without a reservation, so the
loop refuses it instead of leaving it to wait for the partner's acknowledges. The flag
is cleared in the cycle after each take, so it never belongs to the previous head. A
head taken this way carries a late bit into the host table beside its reservation bit,
and the loop refuses it on that bit as well, so a raise of ``START_LIMIT`` in between
cannot let it start unmirrored.

Eight in-flight slots walk each SET and CLEAR ahead of the commit loop. Each slot keeps,
for every entry its walk read, the issued horizon at the moment the read was granted,
and for the volume row the horizon when the walk began. A walk read never passes a loop
write waiting for its bank, and the reclaim prefetch only takes bank cycles that the
loop and the walks leave.

The loop takes a head in the cycle after it is found walked. A SET or CLEAR then reads
its volume row, the row's stamp and, on the walk's depth, the stamp, count, occupancy
and group map of each level, one level per cycle, so the row arrives while the path is
read. The row checks (owner, valid, range, the walk's root and depth) are made in the
third cycle of the wait for the path, and the stamps are checked against the horizon
of each read. A depth-4 SET or CLEAR that writes one entry of an unshared leaf then
plans in one cycle, writes its entry, skips the trickle when its pool's reclaim queue is
empty, and answers: 14 cycles in all. Updates that copy, allocate or free go through
the full plan and the reservation as before. Other updates read their rows first and
are checked in a state of their own.

A stale walk goes back to its slot once the loop's writes are issued and reads again
from the highest level whose stamp is newer than its read, or from the volume row when
the row's stamp is, unless the commit just before left the path it needs, which the
loop then takes directly. That case is common when a host writes and then clears the
same segment, or writes it twice. A SET or CLEAR also passes the topmost entry it
rewrote to both tables when it is pushed, and every walk behind the heads that read
that entry, or has its read in flight, reads again from it once it is finished. Only the
head is left to the loop's own check, and the slot behind it when it names the head's
segment in the same tree, because the head's commit then forwards its path to it. This
keeps the walks of a sequential writer valid: the SETs behind the one that allocates a
leaf walked before the leaf existed, and read the new pointer and the leaf while the
loop commits the updates ahead of them. From the entry's write until the push, walk
reads of its bank wait, so a read that sees a commit's entry also has the commit inside
its horizon. Grants and answers reach a slot a cycle after the bank, which keeps the
table's slot multiplexers off the SRAM ports' paths.

Leaf entries hash into one half of the stamp RAM and the entries above them into a
quarter of their own. A walk of the mix shares its top, middle and parent entries with
every other walk of the volume, and a leaf write that aliased one of them sent all eight
walks of the table back. With eight slots a table and a single horizon per walk, 14 %
of the commits of the update mix from both tables had to walk again. Horizons per read
and the re-reads from a rewritten entry brought this to 5 %, and the separate hash for
leaf entries to 0.5 %.

A SET that only adds new nodes, and CREATE, publish them once the writes issued up to
the latest push onto a free list are written through, instead of waiting for every
earlier write.

The even generation of a structural commit is held in one pending slot until the
commit's writes are through, while the loop goes on. A structural commit of the same
volume merges into the slot and extends the odd window, and one of another volume waits
until the slot is written. The slot's row follows any row the loop writes meanwhile.

Each node has a group map of eight bits and an injection flag. The prefetch of a
reclaim head reads the map first and then only the marked groups, and copy staging does
the same with the maps read along the path, always including the path entry's group.
A sparse node is therefore checked in a few tens of cycles instead of the 256 SRAM
cycles of a whole node. The prefetch's answers are registered once before they are
gathered into the node's valid and unreadable bits, because the arbiter's answer went
straight into the write data of that map and was the worst core path of D at full size.
The prefetch counts the registered answers, so a node is staged only once its last
group is written.

The loop's cycles per update with a 24-cycle SRAM model are listed in the unit
testbench's notes.

Lookup restarts
~~~~~~~~~~~~~~~

A walk keeps its result only if its volume's row was not written between the table
read and the end of the walk. Otherwise the context holds the volume, waits five
cycles and for an even generation, and walks again. A CLEAR that frees a leaf keeps
the generation odd until its writes are written through, 42 to 44 cycles (467 to
489 ns) in the whole design, so a lookup restarted early in that window waits for
most of it. A restarted lookup can also walk a third time. When the step
back to even is written in the cycle in which the second walk reads the row, the
write marks that walk as changed although it has already read the new row.

The ``restart`` rate run measures this on the top-level testbench at 10 M lookups/s,
with one update for every ten lookups and half of the updates freeing a leaf of the
looked-up volume. On the RTL of 781e90b about half of the lookups were restarted, and
every restarted walk hit the walk cache. A restarted cache hit missed the 1.5 µs
budget in both variants, and the rate check reports the run as failing.

==========================  =======  =========  ========  ========  ========
Run (``rate_restart``)      Variant  Restarted  Median    p99       Max
==========================  =======  =========  ========  ========  ========
10 M lookups/s              S        1,014      1.754 µs  2.384 µs  2.639 µs
10 M lookups/s              D        1,036      1.663 µs  2.530 µs  2.763 µs
3.6 M lookups/s             S        408        1.546 µs  1.864 µs  1.935 µs
==========================  =======  =========  ========  ========  ========

In the same runs at 10 M lookups/s the cache hits that were not restarted took up to
1.539 µs (S) and 1.654 µs (D), over the budget as well, against 1.08 and 1.10 µs in
the mixed rate runs, where nothing restarts. 20 (S) and 16 (D) of the restarted
lookups walked a third time.

Mirror records (D)
~~~~~~~~~~~~~~~~~~

Partner records come in on their own port and wait in a walk table of eight slots beside
the host table of eight, so each record's walk overlaps the commits ahead of it and a
partner keeps up with an owner that commits back to back. With two slots a partner
applied records at about 60% of the rate its owner made them. Their walks share the volume table and SRAM ports with the host
walks at a lower priority. When both heads are ready, the loop alternates between the
two tables, so a record never waits behind a host update, and a host update never waits
behind a run of records. The two pools keep the two sequences apart, because a record
only touches the partner's volumes and nodes. A record goes through the same steps as a
host update, without the ownership check, with the pool from the record for CREATE,
DRAIN and RESTART, with the owner from a CREATE or RESTART that answers OK, and with
the destination's owner from a CLONE that answers OK. RESTART runs the DROP steps when
the volume is valid, generation included, then the CREATE steps, and trickles two
steps after its CREATE. A record gets no response. Its tracking entry raises
``rec_in_done`` once it has been written through, in commit order, which is record
order. For SET and CLEAR the result is compared with the owner's descriptor from record
words 4 and 5, and a difference is logged as MIRROR_DIVERGE (kind 4, volume in bits
27:20, segment bits 19:0). A record that the owner could not have sent (an unknown
opcode, a volume at or above 128, a nonzero reserved field or a SET without mask)
changes nothing and is still acknowledged.

A host update takes its record slots when it leaves the update queue. It needs one slot,
RESYNC mode 0 needs *count* and mode 2 needs two. While ``mirror_active`` is high, the
update is taken only when ``mirror_room``, less the slots of updates taken and not yet
committed and the records still queued in the engine, is at least 16, the need of the
largest update, so the ready never depends on the request offered. Every change to the
reserved count is registered before it is applied, and the difference with
``mirror_room`` is registered again, so after taking an update the engine takes no other
for two cycles, unless 48 slots or more are free. To keep the room check off the walk
table's input, the update waits one cycle in a register between the queue and the table.
A record that leaves on ``rec_out`` in cycle *t* stays counted until the room computed
in cycle *t* + 2, so ``mirror_room`` must count it from that cycle on (a count of
records pushed, registered once, and a registered difference meet this). Records from
the partner are never held back by the reservation.

The loop decides whether an update is mirrored when it takes it from the table: it must
have been taken with its slots reserved, and ``mirror_active`` must still be high. At
the end of the commit a mirrored update writes its record into a queue of 16 and its
response into the tracking entry with ``upd_rsp_held`` set, and the response leaves only
after the queue has sent every record up to its own. The loop does not end a commit
while the queue holds 14 records or more. A partner's SET or CLEAR is compared with the
owner's descriptor, which the loop took with the record, in the two cycles after its
commit, while the loop may already have taken the next update, so its error log entry
comes a little after ``rec_in_done`` may have been raised. An update that would have been mirrored but is not (ownership and request faults
excepted) still commits, is answered MIRROR_DOWN with zero data, sends nothing, and
marks its volume out of sync (CLONE the destination, DRAIN none), which also clears the
volume's resynced bit.

The record carries the volume's depth and pool as the loop read them before the update,
the request fields and the resulting descriptor, exactly as the reference model encodes
it. RESYNC mode 1 sends RESTART and mode 2 sends DROP and then the CLONE from the
source. Mode 0 walks each segment again at its commit. The walk is a rewalk of the head
slot with the segment swapped in, which starts only after every earlier write of the
loop has been issued, so it reads the latest descriptor through the banks' request
order. The loop then reads the path counts for the REFCOUNT check and sends a SET record
for a mapped segment or a CLEAR record with a full mask for an unmapped one. A segment
whose walk faults is skipped, and the lowest-indexed fault is the answer. A RESYNC that
is not mirrored answers MIRROR_DOWN without walking. One segment of a depth-4 volume
takes the loop about 35 cycles plus four SRAM reads, so a RESYNC of 16 segments holds
the loop for 2,106 cycles (23.4 µs at 90 MHz) with the unit testbench's 24-cycle SRAM,
and by the same count about 2,900 cycles (32 µs) at the 36 cycles that a read takes in
the whole design. That is about as long as the worst update of the budget.

The tracking entry carries the update's stamp, which the hold unit keeps with each held
response. Held responses queue in commit order, which is stamp order, so the unit
compares only the head, and only while its acknowledge is missing, with the response
limit of 75 µs. The comparison is registered and starts down mode like the acknowledge
timeout, which releases every held response with MIRROR_DOWN.

The out-of-sync flags and the resynced bits sit with the volume owners. A mark comes
from the loop (MIRROR_DOWN answers), from ``sync_mark_valid`` (a held response released
with MIRROR_DOWN) or from ``sync_mark_all`` (every volume this controller owns, after a
partner restart). A RESYNC mode 1 that is mirrored and answers OK sets the volume's
resynced bit, and a VOLUME_SYNC write clears the flag only while that bit is set. A mark
in the same cycle as the write wins.
