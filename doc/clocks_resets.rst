Clocks and resets
=================

Every clock of the engine comes from the 25 MHz board oscillator through one of
the four PLLs of the LFE5U-85F. The shell instantiates all four in ``wcd_clocks``,
and the reset logic in ``wcd_resets`` gives each clock domain its own reset, which
asserts at once and releases on that domain's clock.

Clocks
------

=============  ============  ===================  ===========================================
Clock          Frequency     Source               Users
=============  ============  ===================  ===========================================
osc_25         25 MHz        board, pin A12       reference of every PLL
clk_core       90 MHz        PLL_CORE CLKOP       core, core side of every crossing
clk_reg        50 MHz        PLL_CORE CLKOS       register bus and SPI target
clk_sram       133.33 MHz    PLL_SRAM CLKOP       both SRAM controllers and their IO registers
clk_sram_fwd   133.33 MHz    PLL_SRAM CLKOS       forwarded clocks ``sa_clk`` and ``sb_clk``
clk_htx_edge   250 MHz       PLL_HTX CLKOP        host link transmit edge clock
clk_mtx_edge   250 MHz       PLL_MTX CLKOP        mirror link transmit, unused until it is built
=============  ============  ===================  ===========================================

The link endpoints derive their 125 MHz word clocks themselves, through ECLKSYNCB
and CLKDIVF, from ``clk_htx_edge`` and from the forwarded receive clocks.

PLL settings
~~~~~~~~~~~~

Each PLL feeds back from CLKOP, so CLKOP = 25 MHz x CLKFB_DIV / CLKI_DIV and the
VCO runs at CLKOP x CLKOP_DIV. Any other output is VCO / its own divider. The
phase detector must see at least 3.125 MHz and the VCO must stay between 400 and
800 MHz.

=========  ========  =========  ===============  ==========  ==========================
PLL        CLKI_DIV  CLKFB_DIV  Phase detector   VCO         Outputs
=========  ========  =========  ===============  ==========  ==========================
PLL_CORE   5         18         5 MHz            450 MHz     CLKOP / 5 = 90 MHz,
                                                             CLKOS / 9 = 50 MHz
PLL_SRAM   3         16         8.33 MHz         666.7 MHz   CLKOP / 5 = 133.33 MHz,
                                                             CLKOS / 5 = 133.33 MHz
PLL_HTX    1         10         25 MHz           500 MHz     CLKOP / 2 = 250 MHz
PLL_MTX    1         10         25 MHz           500 MHz     CLKOP / 2 = 250 MHz
=========  ========  =========  ===============  ==========  ==========================

An output with CPHASE = DIV - 1 and FPHASE = 0 is in phase with the feedback.
Each further CPHASE step delays it by one VCO period and each FPHASE step by an
eighth of one. The SRAM forwarded clock uses CLKOS_CPHASE = 8, four VCO periods
(6.0 ns, 288 degrees) after CLKOP. The SRAM budget below derives that figure.

PLL_MTX runs in both variants, so the shell netlist does not depend on
``VARIANT``. Nothing uses its clock until the mirror link is built, so the cell
carries a ``keep`` attribute. Its lock is part of STATUS bit 0 in both variants.

Resets
------

============  ==========================================================  ===============
Domain        Asserted by                                                 Released on
============  ==========================================================  ===============
reg           ``rst_n``, PLL_CORE unlocked                                clk_reg
core          ``rst_n``, PLL_CORE unlocked, SOFT_RESET bit 0              clk_core
SRAM A        ``rst_n``, PLL_SRAM unlocked, SOFT_RESET bit 1              clk_sram
SRAM B        ``rst_n``, PLL_SRAM unlocked, SOFT_RESET bit 2              clk_sram
host receive  link loss, SOFT_RESET bit 3 (one-cycle ``soft_rx_reset``)   inside the link
============  ==========================================================  ===============

Each release goes through three flops, so a domain leaves reset three edges of
its own clock after the last source drops. A soft reset bit sets a request flop in
the register domain, and the flop holds the target domain in reset until the
register domain has seen that domain in reset. A one-cycle write therefore always
gives a complete reset. Reads of SOFT_RESET show the requests still pending.
SOFT_RESET bit 4 (mirror receive) has no effect until the mirror link is built.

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
controllers' ``zero_done`` and goes high only when both banks are done. The link
holds its transmitter in training while ``core_ready`` is low. An SRAM-domain
reset during zeroing restarts that bank's pass from word 0. An SRAM-domain reset
after zeroing does not zero again.

``boot_epoch`` counts core resets. The board reset clears it, and it steps as each
core reset ends, so the first value after power-up is 1.

Crossings
---------

==========================  =======================  ===============================================  ========
Crossing                    Clocks                   Method                                           Variants
==========================  =======================  ===============================================  ========
SRAM issue FIFO             core to sram             16 entries of LUT RAM, Gray-coded pointers       S, D
SRAM response FIFO          sram to core             16 entries of LUT RAM, Gray-coded pointers       S, D
zeroing request and done    core and sram            level handshake, two flops each way              S, D
register access             reg and core             toggle handshake with held address and data      S, D
status and counters         core to reg              held-data handshake (``wcd_cdc_hold``)           S, D
MIRROR_TIMEOUT              reg to core              held-data handshake                              neither
host receive soft reset     reg to core              toggle, pulse on change                          S, D
host transmit soft reset    reg to core              toggle, pulse on change                          S, D
soft reset requests         reg to each domain       asynchronous assert of the reset synchronizer    S, D
crossing resets             each half to the other   asynchronous assert of both halves, two flops    S, D
                                                     for the seen flags
reset seen                  each domain to reg       two flops                                        S, D
PLL locks, link up, errors  to reg                   two flops                                        S, D
``ctrl_id`` strap           pin to core and reg      two flops                                        D
SPI pins                    pins to reg              two flops, oversampled                           S, D
board reset and PLL locks   pin to every domain      asynchronous assert of the reset synchronizers   S, D
host link                   receive, transmit, core  listed in Host link endpoint, Clock crossings    S, D
==========================  =======================  ===============================================  ========

A held-data handshake copies its value only after the request toggle has crossed,
so the value has been still for at least two destination edges. Status and
counters reach the registers within about ten register cycles.

The core does not read MIRROR_TIMEOUT yet, so synthesis removes that crossing
in both variants. The strap is synchronized in D only, because S ties
``controller_id`` to 0. The crossing resets are the ``wcd_reset_bridge`` of
every crossing (see Crossing resets above).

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
any bit) must therefore
stay under one period of the faster of the two clocks, which is 7.5 ns for the
SRAM FIFOs and 8.0 ns for the host link counters.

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

The gearing controls of the host link (STOP and the divider reset) change only
while the gearing is stopped, and the start-up sequence waits 8 core cycles
between its steps. They must settle within 8 core periods, 88.9 ns.

=============================================  ========================  =================================
Method                                         Bounded                   Bound
=============================================  ========================  =================================
Gray-coded pointer or count                    skew between the bits     one period of the faster clock
two flops, toggle, level handshake             delay                     one destination period
asynchronous assert of a reset synchronizer    delay                     one destination period
held data (handshake, mailbox)                 delay                     two destination periods less 1 ns
static gearing controls                        delay                     8 core periods
RAM written on one clock and read on another   no routed path            none
pins and PLL lock outputs                      no launching clock        none
=============================================  ========================  =================================

=================  ==========  =====================
Destination clock  One period  Two periods less 1 ns
=================  ==========  =====================
clk_core           11.1 ns     21.2 ns
clk_reg            20.0 ns     39.0 ns
clk_sram           7.5 ns      14.0 ns
receive, transmit  8.0 ns      15.0 ns
=================  ==========  =====================

Inside a RAM the crossing has no routed path. nextpnr has no timing arc from
the write clock to the read data of a LUT RAM or a block RAM, so we can only
confirm that each RAM of the list is there with its two clocks. The reading
side uses an entry only after the write pointer has crossed, at least one
reading period after the write. A pin or a PLL lock output has no launching
clock, so its paths are listed with their delay but without a bound.

Checking the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make crossing-S`` and ``make crossing-D`` check the routed netlist of one
seed (``SEED``, default 1) against this list. nextpnr writes an SDF from the
routed netlist, with the delay of every cell and every routed connection, and
``scripts/crossing_bound.py`` follows every path from a flop or RAM on one clock
to a flop or RAM on another. It prints one line per crossing and direction with
the number of paths (of RAM cells for a RAM), the worst delay, the bound and the
margin. The check fails on a path that matches no crossing of the list, on a
listed crossing that is missing from the variant it names or present in one it
does not name, on a bound that is exceeded, on an SDF line it cannot read, and
when its worst path between two clocks differs from the one in nextpnr's
report. The host link crossings are those of Host link endpoint, Clock
crossings.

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

SRAM interface timing
---------------------

Each bank is a 1M x 36 pipelined no-bus-latency SRAM. A command is sampled at
rising SRAM clock edge *n*, write data at edge *n* + 2, and read data is valid
from tCO after edge *n* + 1 until tDOH after edge *n* + 2. Every SRAM pin has its
register in the FPGA IO cell (``OFS1P3DX``, ``OFS1P3BX``, ``IFS1P3DX``), clocked by
``clk_sram``. The forwarded clock leaves through an ``ODDRX1F`` clocked by
``clk_sram_fwd`` with D0 = 1 and D1 = 0, so the pin follows that clock. Read data
is captured by the input register on ``clk_sram`` itself. The pins of a bank spread
over a whole side of the die, so two fabric registers lead to every output
register and one follows every input register. No figure in this section
has been measured, and every one of them is assumed.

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
FPGA input register setup and hold at the pad       1.0 ns, 0.5 ns
Board flight time, each way                         0.5 to 1.0 ns
Board length mismatch, clock against the rest       0.2 ns
==================================================  ===============

Let the forwarded clock leave a time phi after ``clk_sram``, with T = 7.5 ns.
Commands and write data leave on ``clk_sram`` edge *k* and reach the SRAM with
the same path as the clock, apart from 0.7 ns of skew and mismatch. Setup and
hold at the SRAM then need

* setup: phi >= 1.5 + 0.7 = 2.2 ns,
* hold: phi <= T - 0.5 - 0.7 = 6.3 ns.

Read data for the command of edge *k* opens at the FPGA pin at
(*k* + 1)T + phi + 3.5 + 3.0 + 1.0 at the latest and closes at
(*k* + 2)T + phi + 1.0 + 1.0 + 0.5 at the earliest. The input register captures
it on edge *k* + 3 of ``clk_sram``, which needs

* setup: (*k* + 1)T + phi + 7.5 + 1.0 <= (*k* + 3)T, so phi <= 6.5 ns,
* hold: (*k* + 3)T + 0.5 <= (*k* + 2)T + phi + 2.5, so phi >= 5.5 ns.

Both paths hold for phi between 5.5 and 6.3 ns. We use phi = 6.0 ns, four VCO
periods, which leaves 0.5 ns on either side of the read capture, 3.8 ns of write
setup and 0.3 ns of write hold. The capture edge is the parameter
``CAPTURE_EDGES`` = 3 of ``wcd_sram_ctrl``. If the board figures move, the phase
is changed in steps of 0.1875 ns through CLKOS_CPHASE and CLKOS_FPHASE.

An entry read on an idle bank comes back 189 ns (17 core cycles) after the core
handed it over, in the unit test with the typical board delays. Most of that is
the two crossings and the SRAM latency itself.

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
ideal capture, the window contains the capture edge when the two delays add up to
between 0.5 and 6.0 ns. ``make sim-sram-corners`` runs the test at sums of 0.6,
1.0, 2.0, 3.75 and 5.5 ns, which must pass, and at 0.4 and 6.2 ns, which must
fail.

nextpnr does not time the pads, so none of this is checked by the place and route
runs. The run only times the fabric paths into and out of the IO registers.

Resets at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~

The IO registers and the short pipeline in front of them have no reset. A reset
stops the sequencer at once, and the command register then samples an idle
command on the next edge, so the pins change only on clock edges and the SRAM
never sees a runt command. A write that has already left still gets its data two
edges later. Configuration sets the strobes and the data tristate high, so the
SRAM starts deselected with its bus released.

Every entry that was cut short is sent again after the reset, which makes reads
and writes safe to repeat. An XOR (error injection) is not. If an SRAM-domain
reset arrives after the XOR has written its word and before its response has
crossed back, the repeated XOR restores the original word, and if it arrives
between the two word writes the entry ends up half applied. The testbench
injects errors only while the engine is idle, so we accept this.
