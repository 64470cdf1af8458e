Clocks and resets
=================

Every clock of the engine comes from the 25 MHz board oscillator through one of
the four PLLs of the LFE5U-85F, apart from the receive clocks of the links, which
the far end forwards with its data. The shell instantiates all four PLLs in
``wcd_clocks``, and the reset logic in ``wcd_resets`` gives each clock domain its
own reset, which asserts at once and releases on that domain's clock.

Clocks
------

=============  ==========  ==========================  ============================================
Clock          Frequency   Source                      Users
=============  ==========  ==========================  ============================================
osc_25         25 MHz      board, pin A12              reference of every PLL
clk_core       90 MHz      PLL_CORE CLKOP              core, core side of every crossing
clk_reg        50 MHz      PLL_CORE CLKOS              register bus and SPI target
clk_sram       133.33 MHz  PLL_SRAM CLKOP              both SRAM controllers and their IO registers
clk_sram_fwd   133.33 MHz  PLL_SRAM CLKOS              forwarded clocks ``sa_clk`` and ``sb_clk``
clk_capture_a  133.33 MHz  PLL_SRAM CLKOS2, phase set  read data capture flops of SRAM A
                           at run time
clk_capture_b  133.33 MHz  PLL_SRAM CLKOS3, phase set  read data capture flops of SRAM B
                           at run time
clk_htx_edge   250 MHz     PLL_HTX CLKOP               host link transmit edge clock
clk_mtx_edge   250 MHz     PLL_MTX CLKOP               mirror link transmit edge clock (D)
=============  ==========  ==========================  ============================================

The link endpoints derive their 125 MHz word clocks themselves, through ECLKSYNCB
and CLKDIVF, from a 250 MHz edge clock.

===============  ================================================  ========
Word clock       Edge clock                                        Variants
===============  ================================================  ========
host transmit    ``clk_htx_edge``                                  S, D
host receive     ``hrx_clk``, forwarded by the host                S, D
mirror transmit  ``clk_mtx_edge``                                  D
mirror receive   ``mrx_clk``, forwarded by the partner controller  D
===============  ================================================  ========

The receive clocks run from the oscillator of another board. They have no fixed
phase or frequency relation to our clocks, so every crossing of a link treats its
receive, transmit and core clocks as unrelated.

PLL settings
~~~~~~~~~~~~

Each PLL feeds back from CLKOP, so CLKOP = 25 MHz x CLKFB_DIV / CLKI_DIV and the
VCO runs at CLKOP x CLKOP_DIV. Any other output is VCO / its own divider. The
phase detector must see at least 3.125 MHz and the VCO must stay between 400 and
800 MHz.

========  ========  =========  ==============  =========  ========================
PLL       CLKI_DIV  CLKFB_DIV  Phase detector  VCO        Outputs
========  ========  =========  ==============  =========  ========================
PLL_CORE  5         18         5 MHz           450 MHz    CLKOP / 5 = 90 MHz,
                                                          CLKOS / 9 = 50 MHz
PLL_SRAM  3         16         8.33 MHz        666.7 MHz  CLKOP, CLKOS, CLKOS2 and
                                                          CLKOS3 / 5 = 133.33 MHz
PLL_HTX   1         10         25 MHz          500 MHz    CLKOP / 2 = 250 MHz
PLL_MTX   1         10         25 MHz          500 MHz    CLKOP / 2 = 250 MHz
========  ========  =========  ==============  =========  ========================

An output with CPHASE = DIV - 1 and FPHASE = 0 is in phase with the feedback.
Each further CPHASE step delays it by one VCO period and each FPHASE step by an
eighth of one. The SRAM forwarded clock uses CLKOS_CPHASE = 8, four VCO periods
(6.0 ns, 288 degrees) after CLKOP. SRAM interface timing below derives that
figure.

The capture clocks CLKOS2 and CLKOS3 start with CPHASE = 4, in phase with CLKOP,
and PLL_SRAM has DPHASE_SOURCE enabled so that the fabric can move them (see SRAM
capture clocks). Only these two outputs are ever stepped. A step of the feedback
output would shift every other output instead.

PLL_MTX runs in both variants, so the shell netlist does not depend on
``VARIANT``. In D its CLKOP is the mirror link's transmit edge clock. In S nothing
uses it, and the cell carries a ``keep`` attribute so that synthesis leaves it in.
Its lock is part of STATUS bit 0 in both variants.

SRAM capture clocks
~~~~~~~~~~~~~~~~~~~

Each bank takes its read data into 36 fabric flops on its own capture clock,
``clk_capture_a`` for SRAM A and ``clk_capture_b`` for SRAM B. Software sets the
phase of each through SRAM_PHASE in 80 steps of 0.1875 ns (I/O timing budgets,
SRAM read and SRAM capture phase bring-up). The word moves one more cycle on the
capture clock, which carries it across the die, and is then handed to
``clk_sram``.

A write of SRAM_PHASE crosses from ``clk_reg`` to ``clk_sram`` as held data with
a sequence number (``u_request`` in ``wcd_clocks``). A stepper on ``clk_sram``
then drives PHASESEL, PHASESTEP and PHASELOADREG of PLL_SRAM, and the steps
reached and the busy flag come back to the register domain as held data too
(``u_report``). The PLL's phase inputs are not timed by nextpnr. The stepper
holds each of them for at least two ``clk_sram`` cycles (15 ns), which is more
than twice the set-up and pulse widths assumed for the PLL.

The capture clock has the frequency of ``clk_sram`` and a phase that is only known
at run time, so we treat the handover as a crossing and bound its routed delays.
A capture clock at steps 0 to 23 of a cycle, up to 4.31 ns after a ``clk_sram``
edge, hands over on the next rising edge of ``clk_sram``. At steps 24 to 39 the
word goes through a flop on the falling edge after that. Delay stages on
``clk_sram`` then bring every step to the same edge. With T = 7.5 ns, a step of
s = T / 40 = 0.1875 ns and 0.3 ns for the skew between the two clock trees, the
bounds are these:

* Rising edge, longest path. At step 23 the next rising edge is
  T - 23 s = 3.19 ns away, so a path may take 3.19 - 0.3 = 2.89 ns.
* Rising edge, shortest path. At step 0 both clocks are in phase, so a path must
  last longer than the skew, 0 + 0.3 = 0.30 ns, after its hold time is taken off.
* Falling edge, longest path. At step 39 the falling edge after the next rising
  edge is 1.5 T - 39 s = 3.94 ns away, so a path may take 3.94 - 0.3 =
  3.64 ns.
* Falling edge, shortest path. At step 24 the capture edge comes 24 s - T / 2 =
  0.75 ns after the previous falling edge, which is more than the skew, so there
  is no lower bound.

A path runs from the clock of a capture flop to the data pin of the ``clk_sram``
flop. It includes the clock to out time, the route and the setup time of that
pin. These are the figures of I/O timing budgets, From capture clock to clk_sram,
which takes the 0.3 ns of skew as assumed.

The routes from the 36 pads of a bank to its capture flops have no launching
clock. Bring-up centres the capture clock on the bank as a whole, so only the
spread of these delays within a bank matters. The read budget allows a spread of
2.54 ns, the widest of two routed runs of S, and each further 0.1 ns of spread
takes 0.05 ns off the read margin on either side.

Resets
------

===============  ==============================================  ===============
Domain           Asserted by                                     Released on
===============  ==============================================  ===============
reg              ``rst_n``, PLL_CORE unlocked, SOFT_RESET bit 7  clk_reg
core             ``rst_n``, PLL_CORE unlocked, SOFT_RESET bit 0  clk_core
SRAM A           ``rst_n``, PLL_SRAM unlocked, SOFT_RESET bit 1  clk_sram
SRAM B           ``rst_n``, PLL_SRAM unlocked, SOFT_RESET bit 2  clk_sram
capture phase    PLL_SRAM unlocked                               clk_sram
host receive     ``rst_n``, link loss, SOFT_RESET bit 3          inside the link
host transmit    ``rst_n``, PLL_HTX unlocked, SOFT_RESET bit 5   inside the link
mirror receive   ``rst_n``, link loss, SOFT_RESET bit 4          inside the link
mirror transmit  ``rst_n``, PLL_MTX unlocked, SOFT_RESET bit 6   inside the link
===============  ==============================================  ===============

Each release goes through three flops, so a domain leaves reset three edges of
its own clock after the last source drops. A soft reset bit 0 to 2 sets a request
flop in the register domain, and the flop holds the target domain in reset until
the register domain has seen that domain in reset. A one-cycle write therefore
always gives a complete reset. Reads of SOFT_RESET show the requests still
pending.

SOFT_RESET bits 3 to 6 each flip a toggle in the register domain, and the core
side of the register bus turns every change into a one-cycle pulse on
``clk_core``, ``soft_rx_reset`` or ``soft_tx_reset`` of the link concerned. The
toggles are reset by the status crossing's ``wcd_reset_bridge``, together with the
core side that compares against them, so a core reset cannot leave the two sides
apart and start a link reset that nobody wrote. A write of these bits while the
core is in reset is dropped. The
link then resets its receive or transmit side as described in Host link
endpoint, Resets. The mirror link of D takes bits 4 and 6. In S nothing reads
them, so synthesis removes their toggles.

A core reset also reaches both links. Their receive link layer and FIFO are
reset, and their transmitters send TS1 until ``core_ready``. The mirror link then
counts the records it had passed to the core but not seen written through as
done, one per cycle. The replay buffers and sequence numbers are kept. The mirror
hold unit of D runs on ``clk_core`` and is reset with the core.

The capture phase stepper is reset only when PLL_SRAM loses lock. The board reset
and a register-domain reset restart the SRAM_PHASE crossings through their
``wcd_reset_bridge`` and leave the capture clocks where they are, so a calibration
survives them. The capture flops and the handover stages have no reset, like the
IO registers behind them.

Loss of lock
~~~~~~~~~~~~

A PLL that loses lock resets the domains of the table above, and the
specification (Resets) gives what that does to the directory and the links. The
flops that only the board reset clears keep their contents: the sequence numbers,
ack positions and replay pointers of both links. We rely on every PLL keeping its
outputs free of runt pulses until LOCK falls, because a glitch before the resets
assert could leave one of these wrong, and then only a board reset would clear it.
The simulation model of EHXPLLL stops its outputs cleanly while LOCK is low, so the
testbench's lock drops cannot show that case.

The capture phase targets on ``clk_sram`` are kept by every reset, and configuration
sets them to step 40. After a PLL_SRAM relock the stepper comes out of reset in its
load state. It pulses PHASELOADREG, which returns CLKOS2 and CLKOS3 to their static
phase (step 40), and then steps each capture clock forward to the goal it kept
through the drop. Both SRAM domains stay in reset until the clocks are there, so a
calibrated board needs no software action after a relock. For example, bank A at
step 39 takes 39 steps of seven SRAM cycles each, 2.0 µs on top of the relock.

We ran this in the top-level testbench with 30 lock drops of PLL_SRAM, PLL_HTX and
PLL_MTX under traffic, five of them with the capture clocks at steps 39 and 41.
Service came back 4.2 to 23.5 µs after the relock. PLL_CORE has no drop in the
testbench, so its relock is not simulated.

Crossing resets
~~~~~~~~~~~~~~~

Every crossing has a ``wcd_reset_bridge``. Either domain's reset puts both halves
of the crossing into reset at the same instant, and each half leaves reset on its
own clock. A half reports itself up only once it has also seen the other half out
of reset, and until then its upstream port takes nothing. For example, a soft
reset of SRAM A resets the SRAM side of that controller. The bridge resets the core
side's FIFO pointers at the same time, ``sram_req_ready`` of bank 0 drops, and it
rises again only when both halves are running.

Core reset, zeroing and the boot epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every core reset sets a zeroing request in both SRAM controllers. Each controller
writes zero to words 0 to ``ZERO_WORDS`` - 1 of its bank, one word per SRAM clock,
which is 7.86 ms for the full 2^20 words. ``core_ready`` is the AND of both
controllers' ``zero_done`` and goes high only when both banks are done. The links
hold their transmitters in training while ``core_ready`` is low. An SRAM-domain
reset during zeroing restarts that bank's pass from word 0. An SRAM-domain reset
after zeroing does not zero again.

``boot_epoch`` counts core resets. The board reset clears it, and it steps as each
core reset ends, so the first value after power-up is 1.

Local core resets
~~~~~~~~~~~~~~~~~

The core reset synchronizer in ``wcd_resets`` builds its last stage twice
(``wcd_reset_sync_dual``), and both flops leave reset at the same edge. The shell's own
users on ``clk_core`` take one: the core halves of both SRAM controllers, the host
link, the register bus and the strap synchronizer. The other leaves the shell as
``rst_core``, and every unit outside the shell takes a registered copy of it
(``wcd_core_reset``), so that flop drives only the copies, and each copy drives one
unit or a group of units that is placed together. With one flop for both, its net
spread over the die, and in the locked runs of e5657b6 its branch to the host link
took 5.1 ns of routing and held the core clock of S at 84 MHz on every seed.

========================  ==============================================================
Copy                      Units
========================  ==============================================================
``decoder_rst``           decoder, the microsecond counter and ``enable``
``stepper_rst``           both range steppers
``dispatch_rst``          lookup dispatch and the three slices in front of it
``pipe_rst[p]``           lookup pipe *p*
``cache_rst``             walk cache
``bank_rst[b]``           SRAM arbiter and scrub queue of bank *b*
``engine_rst``            update queue, engine slice, scrub slice and update engine
``hold_rst``              mirror hold unit (D)
``response_rst``          response slices and reorder buffer
``registers_rst``         core registers
``response_slice_rst``    response slice between the core and the host link
``mirror_link_rst``       mirror link (D)
========================  ==============================================================

That gives 16 copies in S and 17 in D. Every copy is one flop deep, so all units
outside the shell enter and leave reset in the same cycle, one cycle after the
shell's users. Each copy carries a ``keep`` attribute, because synthesis would
otherwise merge the copies back into one flop. ``rst_core`` asserts
asynchronously, so one copy can see it a cycle after another when it asserts.
The reset lasts at least three cycles and is released on a clock edge, so every
copy releases on the same edge.

The extra cycle shows at every boundary between the shell and the rest. Take
``rst_core`` released at edge *R*. The shell's users run from edge *R* + 1 and
the core from edge *R* + 2, so for one cycle the shell runs against a core in
reset. When ``rst_core`` asserts, the core likewise runs for up to one cycle
against a shell in reset. The table shows why no transfer can happen in either
cycle.

================  =========================================  ==============================================
Boundary          Core running, shell in reset               Shell running, core in reset
================  =========================================  ==============================================
SRAM requests     ``sram_req_ready`` and ``sram_rsp_valid``  ``sram_req_ready`` also needs the crossing's up
and responses     are low from the first reset edge          flag and ``zero_done``, many cycles later, and a
                                                             response only follows a request
host requests     the request FIFO's read side is in reset,  the link keeps the FIFO flushed for 16 cycles
                  so ``host_req_valid`` is low               after the reset. It sends no INIT before the
                                                             decoder's first ``host_req_ready``, which needs
                                                             ``enable`` and so ``core_ready``
host responses    ``host_rsp_ready`` falls with              ``host_rsp_ready`` can be high, but the
                  ``rst_core``                               response slice in front of it is in reset and
                                                             offers nothing
register bridge   the core half is reset at once and         the core half leaves reset three edges after
                  ignores the core's answers                 ``rst_core`` (*R* + 3), and its first request
                                                             reaches the core at *R* + 5 at the earliest
mirror link (D)   reset by its own copy, in the same cycle   released with the hold unit. ``core_ready``
                  as the hold unit, so nothing changes       and ``boot_epoch`` reach it as levels, and
                  between the two                            ``boot_epoch`` steps at *R* + 1, while the
                                                             link is still in reset
================  =========================================  ==============================================

Every port toward the core therefore already waits longer than the extra cycle,
and no gating was added to the shell. A port added later that can take a transfer
in the first cycle after ``rst_core`` must wait for the core instead, for example
on a flop that copies ``rst_core`` like the others.

Crossings
---------

Each crossing is listed with its method and the bound that the check below
applies to its routed paths. Delay bounds explains the bounds.

==========================  =======================  ======================================  =================================  ========
Crossing                    Clocks                   Method                                  Bound                              Variants
==========================  =======================  ======================================  =================================  ========
SRAM issue FIFO             core to sram             16 entries of LUT RAM, Gray-coded       bit skew under one period of the   S, D
                                                     pointers                                faster clock, none in the RAM
SRAM response FIFO          sram to core             16 entries of LUT RAM, Gray-coded       bit skew under one period of the   S, D
                                                     pointers                                faster clock, none in the RAM
zeroing request and done    core and sram            level handshake, two flops each way     one destination period             S, D
SRAM read data pins         pins to capture A or B   fabric capture flops on the bank's      spread of the 36 delays of a       S, D
                                                     capture clock                           bank under 2.54 ns
SRAM read capture handover  capture A or B to sram   same frequency at a run-time phase,     longest path 2.89 ns (rising) and  S, D
                                                     taken on the rising or the falling      3.64 ns (falling), shortest path
                                                     edge by step                            0.30 ns (rising)
SRAM_PHASE request          reg to sram              held-data handshake                     one destination period for the     S, D
                                                                                             toggles, two destination periods
                                                                                             less 1 ns for the data
SRAM_PHASE report           sram to reg              held-data handshake                     one destination period for the     S, D
                                                                                             toggles, two destination periods
                                                                                             less 1 ns for the data
register access             reg and core             toggle handshake with held address      one destination period for the     S, D
                                                     and data                                toggles, two destination periods
                                                                                             less 1 ns for the data
status and counters         core to reg              held-data handshake (``wcd_cdc_hold``)  one destination period for the     S, D
                                                                                             toggles, two destination periods
                                                                                             less 1 ns for the data
MIRROR_TIMEOUT              reg to core              held-data handshake                     one destination period for the     S, D
                                                                                             toggles, two destination periods
                                                                                             less 1 ns for the data
host link soft resets       reg to core              toggle, pulse on change                 one destination period             S, D
mirror link soft resets     reg to core              toggle, pulse on change                 one destination period             S, D
soft reset requests         reg to each domain       asynchronous assert of the reset        one destination period             S, D
                                                     synchronizer
crossing resets             each half to the other   asynchronous assert of both halves,     one destination period             S, D
                                                     two flops for the seen flags
reset seen                  each domain to reg       two flops                               one destination period             S, D
PLL locks, link up, errors  to reg                   two flops                               one destination period, none       S, D
                                                                                             from a PLL lock
``ctrl_id`` strap           pin to core and reg      two flops                               none                               S, D
SPI pins                    pins to reg              two flops, oversampled                  none                               S, D
board reset and PLL locks   pin to every domain      asynchronous assert of the reset        none                               S, D
                                                     synchronizers
host link                   receive, transmit, core  listed in Host link endpoint, Clock     by method, as in the rows above    S, D
                                                     crossings
mirror link                 mirror receive, mirror   the same list, on the mirror link's     by method, as in the rows above    D
                            transmit, core           own clocks
==========================  =======================  ======================================  =================================  ========

A held-data handshake copies its value only after the request toggle has crossed,
so the value has been still for at least two destination edges. Status and
counters reach the registers within about ten register cycles.

The shell is synthesized once for both variants and joined without optimization,
so S keeps the MIRROR_TIMEOUT crossing, the mirror link's soft reset toggles and the
strap synchronizer, although only D uses them. The crossing resets are the ``wcd_reset_bridge`` of
every crossing (see Crossing resets above), that of the SRAM_PHASE crossings
included.

In D the mirror link has the same crossings as the host link, between its own
word clocks and ``clk_core``. Its core side meets the mirror hold unit on
``clk_core``, so the records, the written and released counts, ``link_up`` and
``peer_restart`` need no further crossing. The mirror link's up flag and the
down flag of the hold unit reach the register domain through the two flops of
"PLL locks, link up, errors", its counters through the status crossing, and the
lock of PLL_MTX reaches the register domain with the other locks and the mirror
endpoint through its own ``tx_pll_locked`` synchronizer.

Delay bounds
~~~~~~~~~~~~

nextpnr times a crossing like any other path between unrelated clocks and only
reports its delay. We bound that delay ourselves. It is measured from the
launching clock edge to the capture pin of the first flop on the far side, and
it includes the clock-to-out time, the logic, the routing and the setup time of
that pin.

A Gray-coded pointer or count may step on every edge of its source clock. The
far side sees each step early or late but never a mix of two steps, provided
the bits arrive within one step of each other. The skew between the bits (the
latest slow-corner arrival of any bit less the earliest fast-corner arrival of
any bit) must therefore stay under one period of the faster of the two clocks,
which is 7.5 ns for the SRAM FIFOs and 8.0 ns for the link counters.

A level through two flops, a toggle and the asserting edge of a reset need no
delay bound to be correct. The handshakes and the latencies above count on
each of them taking two to three destination edges, though, so we bound the
delay to one destination period.

A held value is launched with its request toggle or before it. If the toggle
reaches the first flop just before edge *n*, the second flop shows it after
edge *n* + 1 and the value is copied on edge *n* + 2, two destination periods
after the toggle arrived. The value must be there by then, less the setup time
and the skew inside the destination clock tree. nextpnr treats every global
clock as ideal and gives no skew, so we allow 1 ns for both and bound the
delay to two destination periods less 1 ns.

======================  ==========  =====================
Destination clock       One period  Two periods less 1 ns
======================  ==========  =====================
clk_core                11.1 ns     21.2 ns
clk_reg                 20.0 ns     39.0 ns
clk_sram                7.5 ns      14.0 ns
link receive, transmit  8.0 ns      15.0 ns
======================  ==========  =====================

The gearing controls of the links (STOP and the divider reset) change only
while the gearing is stopped, and the start-up sequence waits 8 core cycles
between its steps. They must settle within 8 core periods, 88.9 ns.

The handover from a capture clock to ``clk_sram`` has the longest and shortest
path derived in SRAM capture clocks. The read data pins of a bank are bounded by
the spread of their slow-corner delays, the way I/O timing budgets measures it.
All pads of a bank see the same corner, so the fast-corner spread is smaller.

Inside a RAM the crossing has no routed path. nextpnr has no timing arc from
the write clock to the read data of a LUT RAM or a block RAM, so we can only
confirm that each RAM of the list is there with its two clocks. The reading
side uses an entry only after the write pointer has crossed, at least one
reading period after the write. The remaining pins and the PLL lock outputs have
no launching clock, so their paths are listed with their delay but without a
bound.

Checking the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make crossing-S`` and ``make crossing-D`` check the routed netlist of one
seed (``SEED``, default 1) against this list. nextpnr writes an SDF from the
routed netlist, with the delay of every cell and every routed connection, and
``scripts/crossing_bound.py`` follows every path from a flop or RAM on one clock
to a flop or RAM on another. It prints one line per crossing and direction with
the number of paths (of RAM cells for a RAM), the worst delay, the bound and the
margin, and one more line for the shortest path of the rising handover. The
host link crossings are those of Host link endpoint, Clock crossings, and in D
the same rows must also be found on the mirror link.

The check fails on

* a path that matches no crossing of the list, or a flop on a clock that is not
  in the list,
* a listed crossing that is missing from a variant it names, or present in one
  it does not name, and in D a link crossing that is missing from either link,
* a bound that is exceeded, or a handover flop that is not clocked on the edge
  its bound was derived for,
* a synchronizer whose first flop is fed by anything other than a flop of the
  source clock,
* a method or bound in this list that does not fit the kind of paths found,
* an SDF line it cannot read,
* a worst path between two clocks (and clock edges) that differs from the one in
  nextpnr's report.

``make crossing-selftest-S`` (or ``-D``) makes one rising handover route of SRAM A
3 ns longer and one of SRAM B 1 ns shorter in a copy of the SDF. It passes only
when the check fails on both handover bounds.

Register bus timing
-------------------

The SPI target samples SCLK, CS and MOSI with two flops at 50 MHz and finds the
SCLK edges there. A rising edge is seen 20 to 40 ns after it happens, and MISO
changes on the next register edge, 40 to 60 ns after the SCLK edge. At the 10 MHz
limit that leaves the master at least 40 ns of setup before its next sampling
edge, less the pad and board delays. MOSI passes through the same two flops as
SCLK, so it is taken in the middle of its bit.

A read of a core register leaves the register domain once its address is in
(rising edge 24) and must be back before the last turnaround bit (rising edge 32),
which is 800 ns at 10 MHz. After both crossings that leaves the core about 50 core
cycles. We require the core to answer within 40 core cycles. A later answer makes
the read return 0xDEAD_0000 and counts in REG_CORE_BUSY. In the unit test the
limit lies between 50 and 60 cycles.

While the core initializes it answers every access with 0xDEAD_0000 itself and
holds its read data at 0xDEAD_0000 in the cycle after the answer, which it never
does after an access it served. The core half of the crossing takes that cycle's
data as the refusal mark and sends it back with the answer, so the register
domain counts the access in REG_CORE_BUSY. Between register accesses the core
half also writes the shell's link loss and SRAM reissue events into ERROR_LOG and
drops the answers, so an access may wait a few core cycles behind one.

SRAM interface timing
---------------------

Each bank is a 1M x 36 pipelined no-bus-latency SRAM. A command is sampled at
rising SRAM clock edge *n*, write data at edge *n* + 2, and read data is valid
from tCO after edge *n* + 1 until tDOH after edge *n* + 2. Every SRAM output has
its register in the FPGA IO cell (``OFS1P3DX``, ``OFS1P3BX``), clocked by
``clk_sram``. The forwarded clock leaves through an ``ODDRX1F`` clocked by
``clk_sram_fwd`` with D0 = 1 and D1 = 0, so the pin follows that clock. Read data
is taken from the pins by fabric flops on the bank's capture clock (see SRAM
capture clocks). The pins of a bank spread over a whole side of the die, so two
fabric registers lead to every output register. No figure in this section has
been measured, and every one of them is assumed.

==================================================  ===============
Assumed figure                                      Value
==================================================  ===============
SRAM setup and hold of command and write data       1.5 ns, 0.5 ns
SRAM clock to read data (tCO)                       3.0 ns
SRAM read data hold after the next edge (tDOH)      1.0 ns
SRAM clock to bus off (tCHZ), on (tCLZ)             3.0 ns, 1.0 ns
SRAM output enable on and off (tOELZ, tOEHZ)        3.0 ns
FPGA IO register to pad, LVCMOS33 8 mA fast         1.0 to 3.5 ns
FPGA skew between outputs of one bank               0.5 ns
Board flight time, each way                         0.5 to 1.0 ns
Board length mismatch, clock against the rest       0.2 ns
==================================================  ===============

Let the forwarded clock leave a time phi after ``clk_sram``, with T = 7.5 ns.
Commands and write data leave on ``clk_sram`` edge *k* and reach the SRAM with
the same path as the clock, apart from 0.7 ns of skew and mismatch. Setup and
hold at the SRAM then need

* setup: phi >= 1.5 + 0.7 = 2.2 ns,
* hold: phi <= T - 0.5 - 0.7 = 6.3 ns.

We use phi = 6.0 ns, four VCO periods, which leaves 3.8 ns of write setup and
0.3 ns of write hold. If the board figures move, the phase is changed in steps of
0.1875 ns through CLKOS_CPHASE and CLKOS_FPHASE.

The reads do not depend on phi, because software centres each capture clock in
the read window (I/O timing budgets, SRAM read). At the reset step 40 the capture
flops take the word for the command of edge *k* at the instant of ``clk_sram``
edge *k* + 3, the parameter ``CAPTURE_EDGES`` = 3 of ``wcd_sram_ctrl``.

An entry read on an idle bank comes back 211 ns (19 core cycles) after the core
handed it over, in the unit test with the typical board delays. Most of that is
the two crossings, the capture handover and the SRAM latency itself.

The controller inserts one idle cycle whenever the bus changes direction. Without
it, the SRAM would still drive read data for up to 4 ns after the FPGA starts
driving write data (read then write), or would start driving 3 ns before the FPGA
lets go (write then read). With the idle cycle the gaps are at least 2.5 ns and
4.5 ns. Output enable is low only on the two edges before each read capture, and
tOEHZ ends 1.0 ns before the FPGA can drive again. The idle cycles cost at most
one cycle in three, within the 70 % utilization that the bandwidth budget
assumes.

A simulation model of the SRAM must delay the clock, command and write data by
the clock-to-pad plus flight time (3.0 ns typical) and the read data by the
flight time back (0.75 ns typical). Without these delays the read window falls
before the capture edge. The unit test ``wcd_sram_ctrl_tb`` uses that model. With
ideal capture at step 40, the window contains the capture edge when the two delays add up to
between 0.5 and 6.0 ns. ``make sim-sram-corners`` runs the test at sums of 0.6,
1.0, 2.0, 3.75 and 5.5 ns, which must pass, and at 0.4 and 6.2 ns, which must
fail.

nextpnr does not time the pads, so none of this is checked by the place and route
runs. The run only times the fabric paths into the IO registers and out of the
capture flops. The crossing check bounds the spread of the pad to capture flop
delays and the handover to ``clk_sram`` (see SRAM capture clocks).

Resets at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~

The IO registers and the short pipeline in front of them have no reset. A reset
stops the sequencer at once, and the command register then samples an idle
command on the next edge, so the pins change only on clock edges and the SRAM
never sees a runt command. A write that has already left still gets its data two
edges later. Configuration sets the strobes and the data tristate high, so the
SRAM starts deselected with its bus released. Across a loss of PLL_SRAM lock, output
enable is free until the SRAM domains leave reset, and it can be low on an edge with
no read due.

Every entry that was cut short is sent again after the reset, which makes reads
and writes safe to repeat. An XOR (error injection) is not safe to repeat as it
stands, because a reset after one or both of its word writes and before its
response has crossed back would apply it again to the changed entry. So the SRAM
side keeps the codeword that the last XOR writes, with the XOR's turn bit, in
flops that no reset clears (``kept_word``, ``kept_turn``). It writes them before
the XOR's first word write, and an XOR that comes again with the same turn writes
the kept codeword without reading. The core side flips the turn bit with every
XOR it takes and sends an XOR only once the one before has completed, so the kept
codeword always belongs to the only XOR that can come again. A zeroing pass,
which follows every core reset, forgets it. The stream
``inject_sram_reset`` resets the domain from 0 to 300 ns after the XOR's read
reaches the SRAM, in steps of 20 ns on bank A and of 5 ns around the two word
writes on bank B, and each XOR takes effect once.
