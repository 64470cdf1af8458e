Pin and bank plan
=================

Both variants ship on one board, so ``constraints/wcd.lpf`` serves both. It places
every port of ``wcd_top`` and gives it an I/O standard. The two SRAMs sit on the
3.3 V banks of the top and the lower-right corner, and the LVDS links sit on the
2.5 V banks of the left and right sides. The configuration bank stays free.

Banks
-----

The LFE5U-85F in the CABGA554 package bonds 259 I/O pins. The figures below come
from the Trellis database and count an LVDS pair as two pins.

====  ===========  =====  ==================================================  ====  =======
Bank  Side         VCCIO  Use                                                 Used  Bonded
====  ===========  =====  ==================================================  ====  =======
0     top          3.3 V  oscillator, reset, strap, SPI, ``irq_n``,           32    32
                          ``sa_dq[23:0]``
1     top          3.3 V  ``sa_dq[35:24]``, ``sa_addr``, SRAM A strobes and     37    40
                          clock
2     right upper  2.5 V  mirror link, 5 pairs each way                       20    32
3     right lower  3.3 V  ``sb_dq``, ``sb_addr[11:0]``                        48    48
4     bottom       3.3 V  ``sb_addr[19:12]``, SRAM B strobes and clock        13    14
6     left lower   2.5 V  host link, 9 pairs each way                         36    48
7     left upper   2.5 V  free                                                0     32
8     bottom       3.3 V  configuration flash only                            0     13
====  ===========  =====  ==================================================  ====  =======

That is 186 of 259 pins. Banks 0, 1, 3 and 4 carry LVCMOS33 only, and banks 2 and
6 carry LVDS only. Bank 7 stays at 2.5 V and is free.

Why SRAM B sits in the corner
-----------------------------

One 1M x 36 pipelined SRAM needs 61 pins: 20 address, 36 data, the clock and four
strobes (chip enable, write enable, ADV/LD and output enable). The bottom side has
bank 4 with 14 pins and bank 8 with 13, and bank 8 holds the configuration pins.
That is at most 14 free pins against 61, so SRAM B cannot sit on the bottom. Banks
3 and 4 together have 48 + 14 = 62 pins, one more than the SRAM needs, so SRAM B
takes the lower-right corner and the mirror link moves up to bank 2. SRAM A fits
on the top with room for the board signals, 61 + 8 = 69 of the 72 pins of banks 0
and 1.

Links
-----

True LVDS outputs exist only on the A site of a pair on the left and right sides,
so every transmit pair, forwarded clock included, sits on an A site with its B
site as the complement. Receive pairs sit on A or C sites. An edge clock reaches
only the I/O of its own bank, so each receive clock sits on the true pin of a
primary clock pair (PCLKT) in the same bank as its lanes, where it can drive an
ECLKSYNCB.

Each link keeps both directions in one bank. Every side of the die has two
CLKDIVF, one per edge clock index, and nextpnr gives the first edge clock of each
bank index 0. With receive in bank 7 and transmit in bank 6 both word clock
dividers wanted index 0 and packing failed ("failed to route bank 7 ECLK0 to
X0/Y46/CLKDIV0.CLKI"). With both in bank 6 they take ECLK0 and ECLK1 and the two
dividers. Bank 6 has 12 A/B pairs and 12 C/D pairs, enough for 9 transmit pairs on
A sites and 9 receive pairs on C sites.

=========  ====  ===================================================================
Group      Bank  Sites
=========  ====  ===================================================================
hrx_clk    6     H2 (PCLKT6_0)
hrx_data   6     K1, N3, P6, R6, U6, W5, R3, T2 for lanes 0 to 7
htx_clk    6     P2
htx_data   6     K2, L2, N1, P4, R4, V4, W4, T3 for lanes 0 to 7
mrx_clk    2     N21 (PCLKT2_0)
mrx_data   2     B26, E24, E23, H23 for lanes 0 to 3
mtx_clk    2     D25
mtx_data   2     D23, F25, F22, J21 for lanes 0 to 3
=========  ====  ===================================================================

Receive pairs use the on-die 100 ohm termination (``DIFFRESISTOR=100``). S
and D build the mirror pins with the same I/O types. Until the mirror link exists,
both variants drive every mirror transmit pair to a steady differential zero and
ignore the receive pairs.

Single-ended pins
-----------------

The oscillator enters on A12, the true pin of PCLKT0_0 in bank 0, and carries a
25 MHz FREQUENCY constraint, from which nextpnr derives every PLL output. The
forwarded receive clocks carry 250 MHz constraints.

The SRAM pins run at 133.33 MHz into one device each, over short traces, so they
use 8 mA drive with fast slew. MISO and ``irq_n`` change at most at 10 MHz and use
4 mA with slow slew. ``rst_n`` and ``spi_cs_n`` have pull-ups, so an open board
connection leaves the engine running and the SPI target deselected. SCLK and MOSI
have pull-downs to match the idle level of SPI mode 0. ``ctrl_id`` is strapped on
the board and has no pull. SCLK needs no clock pin because the register clock
oversamples it.

Checking the constraints
------------------------

``make check-pins`` runs ``scripts/check_pins.py``, which reads the port list from
the header of ``wcd_top``, the LPF and the Trellis I/O database of the device, and
fails on any of these:

* a port bit without exactly one LOCATE and one IO_TYPE, or a constraint for a
  port that does not exist, or a line it cannot parse;
* a site that is not a bonded pin of CABGA554, or a pin claimed twice, the
  complement of an LVDS pair included;
* an I/O type whose VCCIO differs from the bank's, or any use of bank 8;
* LVDS outside the left and right banks, LVDS on a complement site, or an LVDS
  output off an A site;
* a DRIVE or SLEWRATE on an input or an LVDS pin, a single-ended output without
  both, or an attribute the script does not know;
* a FREQUENCY on a pin that is not the true pin of a primary clock pair, an
  oscillator outside bank 0, a receive lane outside the bank of its clock, or a
  link spread over two banks.

``make check-pins-selftest`` breaks twelve copies of the LPF, one rule each, and
passes only if the script fails on every copy with the expected message.

The script does not know the electrical side of the board. It cannot check
simultaneous switching limits, termination, VREF use or trace lengths, and it
takes the same-bank rule as a stand-in for the real edge clock routing. nextpnr
and ecppack must still accept the placement, and the full place and route run is
the check for the IO logic modes.
