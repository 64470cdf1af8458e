Write-cache directory engine: interface
=======================================

This document describes what the host, the partner controller and the board see at
the engine's pins and registers. Formats, codes and update rules are defined once in
the specification and are only referred to here.

Pins
----

=================  ====  =========  ==================================================
Port               Dir   Standard   Behaviour
=================  ====  =========  ==================================================
osc_25             in    LVCMOS33   25 MHz reference for every PLL
rst_n              in    LVCMOS33   board reset, low for at least 1 µs. Resets every
                                    domain, then both banks are zeroed
ctrl_id            in    LVCMOS33   controller identifier strap, read as CONTROLLER_ID
                                    (D). Must be stable while rst_n is high
spi_*              mixed LVCMOS33   register access, SPI mode 0, SCLK up to 10 MHz
irq_n              out   LVCMOS33   low while any enabled bit of IRQ_STATUS is set
hrx_clk, hrx_data  in    LVDS       host link receive, 500 Mb/s per lane
htx_clk, htx_data  out   LVDS       host link transmit, 500 Mb/s per lane
mrx_*, mtx_*       mixed LVDS       mirror link (D). In S the transmit pairs hold a
                                    steady differential zero and receive is ignored
sa_*, sb_*         mixed LVCMOS33   SRAM banks A (0) and B (1), 133.33 MHz
=================  ====  =========  ==================================================

The pin numbers and banks are in the pin plan and the constraint file.

Host link
---------

After power-up the engine sends TS1 on every lane while its receiver is not aligned,
then INIT frames once its receiver is aligned and its directory is ready. The host sees
the engine's INIT only after zeroing of both banks has finished, which takes about
7.9 ms after rst_n rises or after a core reset. The INIT's *fresh* bit is set on the
first link-up after a core reset, and the boot epoch has counted that reset.

Once the link is up the host sends DATA frames, each holding one request, with
sequence numbers up to the engine's limit. The engine acknowledges a frame only after
its request has been taken into the core, so an acknowledged request is never lost
except by a core reset. Every request that is taken gets exactly one response frame,
except a request whose tag is still outstanding, which is dropped and counted in
TAG_REUSE. Responses come in any order.

The engine's limit lets the host run 64 request frames ahead of the core. Updates then
wait in a queue of 16 and in the engine's eight walk slots, and lookups are not held
behind them. A simple update takes about 0.2 µs of the commit loop and a worst-case one
about 34 µs, and the engine answers every update within 97.7 µs in S and 98.4 µs in D
of its last bit in (specification, Budgets), with slow updates (DRAIN, updates that
reclaim at the cap, copies of deep paths, RESYNC) or range lookups outstanding. It does
so by refusing updates that could not be answered in time and range lookups that find
no range stepper free (Refused requests). Four cases are not covered by that bound yet:
a long run of late updates behind a worst update, lookups offered above the rated
load, many responses queued on the link, and a forced reclaim of many plain steps
(design review rows 52, 53, 56 and 57).

A link loss on the engine's receive side (bad words, bad frames, a lost forwarded
clock or TS1 from the host) resets only that receive side. The link trains again, both
sides rewind to the other's ack, and no frame is delivered twice or lost. A request
already taken by the core completes during the outage and its response waits in the
replay buffer.

Refused requests
----------------

An update that finds the update queue full, or that has waited more than
``START_LIMIT`` µs (register 0x1050, 20 after a core reset, never more) when the engine would
start it, is refused. It is answered BUSY with zero data and bit 0 of response word 0
set, and it has changed nothing. The two kinds of BUSY ask for different handling.

=================  ==========================================  ======================
Answer             Meaning                                     Host
=================  ==========================================  ======================
BUSY, bit 0 set    refused before it started. No change, and   sends the update again
                   in D no record and no out-of-sync mark      if it still wants it
BUSY, bit 0 clear  forced reclaim reached its step cap, or     retries, DRAIN until
                   DRAIN left work in the queue. Reclaim has   it answers OK
                   moved on, the directory is otherwise as
                   before
=================  ==========================================  ======================

The updates after a refused one are not held back, so they may commit before the host
sends it again. A host that depends on the order of two updates sends the second only
once the first has been answered. A host that keeps at most 16 updates outstanding is
never refused for a full queue, and one that keeps their total work small, as the
update rate of the budgets implies, is rarely refused by the start limit.

The engine works on at most two range lookups at a time. A range lookup that arrives
while two others are in progress is answered BUSY with bit 0 of response word 0 set and
a zero mask, and none of its segments is looked up. The host sends it again once one of
the earlier ranges has been answered. A host that keeps at most two ranges outstanding
is never refused, and single lookups are never refused. While single lookups wait for
the pipes, range segments get one dispatch in 16, so a host that floods single lookups
slows its ranges but never stops them.

Requests meeting on one resource
--------------------------------

==========================================  ==========================================
Requests                                    Outcome
==========================================  ==========================================
Two updates, any volumes                    applied in link arrival order, and answered
                                            in that order except when D's mirror holds
                                            one. A refused update, or one answered
                                            BAD_REQUEST, is never applied and may be
                                            answered ahead of earlier ones
Update and lookup of one segment            the lookup sees the state before or after
                                            the update when their lifetimes overlap,
                                            and after it when the update was answered
                                            before the lookup was sent
Two lookups                                 independent, responses in any order
Range lookup and updates                    each segment alone follows the lookup rule
CLONE src to dst and SET of src             arrival order. A SET after CLONE copies
                                            the shared path, so dst keeps the old value
DROP and lookups of the volume              a lookup that overlaps the DROP answers
                                            either its old result or INVALID
DRAIN and updates                           arrival order. DRAIN does not wait for
                                            lookups
Update and a full update queue              the update is refused at once (Refused
                                            requests), and the requests behind it go on
Range lookup and two ranges in progress     the range is refused at once (Refused
                                            requests), and the requests behind it go
                                            on
Two requests with one tag                   the second is dropped while the first is
                                            outstanding
Update of volume *v* and VOLUME_OWNER       the write takes effect for updates that
write of *v* (D)                            reach the commit loop after the register
                                            write completes. Updates in flight at that
                                            moment may see either owner
INJECT_GO and traffic on the same word      the injection is ordered with updates in
                                            the commit loop, but a lookup in flight may
                                            see the word before or after it. The
                                            testbench injects only when quiescent
INJECT_GO and a reset of the bank's SRAM    the XOR takes effect exactly once, wherever
domain                                      the reset falls, and an SRAM reissue entry
                                            is logged if the bank sends it again
SOFT_RESET of a domain and traffic          as the specification's Resets section for
                                            that domain
SOFT_RESET bits 3 to 6 while the core is    dropped, since the core reset holds both
in reset                                    links in training until zeroing ends
Core register access during a core reset    a read returns 0xDEAD_0000 and a write is
or while the core initializes               dropped, each counted in REG_CORE_BUSY
Host update and partner record on one       committed in either order, because records
volume (D)                                  have engine slots of their own. The
                                            volume's owner refuses the other's host
                                            updates with NOT_OWNER, so this happens
                                            only around a VOLUME_OWNER change
Held response and mirror link loss (D)      released exactly once, with its own result
                                            if the acknowledge came first, otherwise
                                            with MIRROR_DOWN. The out-of-sync mark is
                                            made before the response leaves the core
VOLUME_SYNC write and partner restart (D)   a write after the restart's mark finds
                                            *resynced* clear and leaves the flag set,
                                            and so does a write in the same cycle.
                                            The host must resync again
==========================================  ==========================================

Mirror link (D)
---------------

The mirror link carries the records of every host update of an owned volume and of
every DRAIN, in commit order, and the partner acknowledges each record after it has
been written through. The owner's response to the host leaves only after that
acknowledge. While 64 records are unacknowledged, further updates wait for record
room.

When the acknowledge timeout passes, the link is lost, the partner comes up with a
lost directory, or a held response has waited 75 µs since the engine took its update
from the link (the response limit), the mirror goes down. Every held response is then released with
MIRROR_DOWN and its volume is marked out of sync, which VOLUME shows. Until the link
is up again, or every record has been acknowledged, updates commit locally and are
answered MIRROR_DOWN. MIRROR_DOWN therefore means that the update took effect here
and may or may not reach the partner. The host brings such a volume back with RESYNC mode 1, then
modes 0 and 2 as needed, and a VOLUME_SYNC write once those have been answered OK.

Records arriving from the partner are applied with the partner's owner, and are never
answered to the host. The MIRROR_CORE counters count records sent and applied,
MIRROR_DOWN releases, entries into down mode and partner restarts.

Registers
---------

The register map, the SPI transfers and the reset values are in the specification,
and so are the answers while a domain is in reset (Registers during resets). Reads of
counters are not atomic across registers. ERROR_LOG is popped by each read and
ignores writes. Besides the core's own events it logs every loss of a link that was
up and every time an SRAM bank sends requests again after a reset of its domain.
NODE, FREE_COUNT, RECLAIM_COUNT and VOLUME reflect the commit loop's state at the time
of the read, so audits must be made with no update in flight.
