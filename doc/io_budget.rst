RGMII, MDIO and reference clock budget
======================================

The four PHY ports run RGMII at 1 Gb/s, so data moves on both edges of a
125 MHz clock. The MACs have no 10 or 100 Mb/s mode, no half duplex and no
use for the in-band status a PHY may send between frames, so every PHY must
advertise 1000BASE-T full duplex alone (``interface.rst``, PHY bring-up).
Receive data passes a delay cell and enters IDDRX1F registers in the I/O
cells, clocked by the PHY's RXC, which comes in on the PCLKT pin of its bank
and is put on a global network by a DCCA. Transmit data, TX_CTL and TXC leave
ODDRX1F registers in the I/O cells on ``clk_125``. The two MDIO buses are slow
and run from fabric flip-flops on ``clk_pkt``. The 25 MHz oscillator feeds
the PLL that makes ``clk_125``, ``clk_sdram`` and ``clk_pkt``
(``clocks.rst``). The SDRAM and QSPI interfaces have budgets of their own
(``sdram_budget.rst``, ``qspi_budget.rst``).

Each figure names its source:

* nextpnr: a routed delay of the seed-1 image of run 08 (73957bf), read with
  ``scripts/io_delays.py`` (below) or taken from that run's timing report.
  The receive figures are the same on the seed-1 image of run 15, which has
  the delay cells;
* assumed, database: the Trellis timing database for speed grade 8, from which
  nextpnr builds its timing model, given as minimum to maximum. These are the
  tools' figures, not measurements, and must be checked against the family
  data sheet;
* assumed: a board, PHY or part figure that no run of ours has produced;
* required: a figure the board must meet, for the reason given with it.

nextpnr gives the DCCA and the global network no delay at all, so every clock
insertion beyond the route into the DCCA is assumed.

RGMII receive
-------------

Each RXD and RX_CTL pin passes through a DELAYF and then an IDDRX1F, both in
the I/O logic of its pad. The IDDRX1F takes the rising-edge nibble into Q0
and the falling-edge nibble into Q1 on RXC, which comes in on the PCLKT pin
of its bank and reaches the I/O cells through a DCCA and a global network.
The clock has no delay cell. The DELAYF holds the data back by a tap count
that the host sets for each port in ``RXk_DELAY`` (``interface.rst``,
Receive delay), so the capture point can be moved to the middle of the data
window on each board. The capture point is I − D after the RXC edge, where
the clock insertion I is the clock path less the data path and D is the
delay.

Delay cell
~~~~~~~~~~

The Trellis timing database for speed grade 8 has no figure for the delay
cell. Its cell timings cover the input and output register modes of the I/O
logic and nothing else, and nextpnr gives the delay no time. We take 25 ps a
tap, the figure of the vendor's simulation model of DELAYF, which the family
data sheet must confirm (assumed). The 128 taps then reach 3.175 ns. The cell
at tap 0 is taken to add nothing to the data path (assumed).

No clock samples the controls of the cell. Yosys's cell library gives DELAYF
no clock pin, the timing database has no setup, hold or path for them, and
the vendor's simulation model acts on the level of LOADN and on the falling
edge of MOVE alone. nextpnr packs the cell into the I/O logic of its pad and
moves LOADN, MOVE, DIRECTION and CFLAG to pins of that cell. It then times
every such pin against the cell's clock, RXC here, with a fixed 0.1 ns setup
that is not from the database, so the route from ``clk_pkt`` shows up as a
crossing (``clocks.rst``, Exceptions). The controls are therefore treated as
asynchronous strobes, and ``mac_rx_delay`` keeps this rule:

* LOADN, MOVE and DIRECTION come straight from flip-flops or constants, with
  no logic between flop and pin, because a glitch on MOVE would be a step;
* LOADN low for at least 40 ns, which returns the cell to ``DEL_VALUE``;
* MOVE high for at least 40 ns and low for at least 40 ns, and its first
  rise at least 40 ns after LOADN rises. The cell steps once at each falling
  edge of MOVE;
* DIRECTION does not change, and MOVE is never high while LOADN is low.

The tools give no figure for these times, so the 40 ns is ours (assumed), far
above the 12 ns to which ``scripts/check_crossings.py`` holds the routed delay
of every control net. The sequencer holds LOADN low for 48 ns, MOVE high for
48 ns and low for 60 ns, and waits 60 ns after LOADN rises, and the
testbench's model of DELAYF counts every breach of the rule (``faults``).

Two points of the cell's behaviour are not clear from anything we could
read: when DIRECTION is sampled, and whether LOADN returns the cell to
``DEL_VALUE`` or to tap 0. The cells therefore have ``DEL_VALUE`` 0 and
DIRECTION tied to 0, so every step is a step up from a load to tap 0, and
neither point matters. CFLAG rises when a cell stepping up reaches tap 127,
and a MOVE at the end of the range is lost. Its flags are read back in
``RXk_DELAY[20:16]``, the only sign from the cells themselves that the count
of the sequencer is right.

A DELAYG with one of its named modes would need no sequencer. nextpnr gives
``SCLK_ALIGNED``, ``SCLK_CENTERED`` and ``SCLK_ZEROHOLD`` the fixed tap counts
50, 39 and 59. Any fixed count leaves the margin resting on the assumed G and
gives the host nothing to move at bring-up, and the data sheet's interface
figures for those modes were not available to us. The card therefore uses
DELAYF.

Budget
~~~~~~

.. list-table:: Receive paths
   :header-rows: 1

   * - Item
     - Min (ns)
     - Max (ns)
     - Source
   * - input buffer, LVCMOS25, pad to PADDI
     - 0.826
     - 0.876
     - assumed, database
   * - data, PADDI to IDDRX1F at tap 0
     - 0.05
     - 0.05
     - nextpnr
   * - delay cell, D = taps × 25 ps
     - 0
     - 3.175
     - assumed (the database has no figure)
   * - RXC, PCLKT pin to DCCA
     - 0.25
     - 0.25
     - nextpnr
   * - RXC, DCCA and global network to the I/O cell (G)
     - 1.0
     - 2.0
     - assumed (nextpnr gives 0)
   * - IDDRX1F setup, hold
     - 0.305, 0.197
     -
     - assumed, database
   * - RXC against RXD trace mismatch
     - −0.1
     - 0.1
     - assumed

At tap 0 the data path is 0.876 to 0.926 ns and the clock path G + 1.076 to
G + 1.126 ns, so I is G + 0.15 to G + 0.25 ns. The card samples the data at
its pins I − D after the RXC edge, and needs each bit valid from
I\ :sub:`min` − D − 0.305 ns to I\ :sub:`max` − D + 0.197 ns after it.

Two PHY settings are possible. The figures are those of the RGMII 2.0
specification, and the PHY's own datasheet must replace them (assumed):

* internal RX delay on: data is valid from 1.2 ns before to 1.2 ns after
  each RXC edge at the PHY;
* internal RX delay off: data changes within ±0.5 ns of each RXC edge at the
  PHY, and RXC is high and low for at least 3.6 ns (45% duty cycle).

With the trace mismatch, the data is valid at the card's pins from −1.1 to
1.1 ns after the edge with the delay on, and from 0.6 to 3.0 ns with it off.
A delay D therefore works for a given G when

* RX delay on: G − 0.653 ≤ D ≤ G + 0.945, a range of 1.598 ns or 63 taps;
* RX delay off: G − 2.553 ≤ D ≤ G − 0.755, and D ≥ 0.

.. list-table:: Delays that work, in taps of 25 ps
   :header-rows: 1

   * - G (ns)
     - RX delay on, taps
     - Centre
     - RX delay off, taps
     - Centre
   * - 1.0
     - 14 to 77
     - 46
     - 0 to 9
     - 0 (below the range)
   * - 1.25
     - 24 to 87
     - 56
     - 0 to 19
     - 0 (below the range)
   * - 1.5
     - 34 to 97
     - 66
     - 0 to 29
     - 0 (below the range)
   * - 1.75
     - 44 to 107
     - 76
     - 0 to 39
     - 4
   * - 2.0
     - 54 to 117
     - 86
     - 0 to 49
     - 14
   * - 1.0 to 2.0, one tap for all
     - 54 to 77
     - 66
     - 0 to 9
     - 0

The card expects the PHY's internal RX delay on, as the architecture does.
The default of ``RXk_DELAY`` is 66 taps (1.65 ns), the centre of the taps
that work over the whole assumed range of G. At the default the margins are
these:

.. list-table:: Margin at the default delay (ns)
   :header-rows: 1

   * - PHY RX delay
     - Default
     - Setup margin, worst G
     - Hold margin, worst G
     - Margin at G = 1.5 ns
   * - on
     - 66 taps, 1.65 ns
     - 0.295 at G = 1.0
     - 0.303 at G = 2.0
     - 0.795, 0.803
   * - off
     - 0 taps
     - 0.245 at G = 1.0
     - 0.553 at G = 2.0
     - 0.745, 1.053

The default with the delay on holds for any step from 20.5 to 29.4 ps
(±18% about 25 ps) over the whole range of G, because 54 to 77 taps stay
inside 1.347 to 1.945 ns. After the bring-up sweep (``interface.rst``,
Receive delay sweep) the port sits at the centre of its own window, with
about 0.8 ns on either side less the drift of G and of the step with voltage
and temperature, for which we have no figure. With the delay on, some tap
works for any G from 0 to 3.8 ns.

With the delay off the data already arrives late for a small G, and a delay
can only make it later. Tap 0 is then best below G = 1.65 ns, the setup margin
is 0.245 ns at G = 1.0 ns, and no tap works below G = 0.755 ns. The delay-off
setting is therefore not used.

The card cannot set the PHY's delays itself. The RX delay and the TX delay
must both be on (next section), either by the PHY's straps or by the driver
over MDIO before the link is used. The board designer chooses which, and the
driver's steps are in ``interface.rst`` (PHY bring-up).

.. list-table:: Receive, port by port, with the PHY's RX delay on
   :header-rows: 1

   * - Port
     - RXC ball, bank
     - RXC to DCCA (ns, nextpnr)
     - RXD and RX_CTL into the I/O logic (ns, nextpnr)
     - Default, margins (ns)
   * - ``phy0`` (N3)
     - F2, 7
     - 0.25
     - 0.05
     - 66, 0.295, 0.303
   * - ``phy1`` (DU 1)
     - H2, 6
     - 0.25
     - 0.05
     - 66, 0.295, 0.303
   * - ``phy2`` (DU 2)
     - J20, 2
     - 0.25
     - 0.05
     - 66, 0.295, 0.303
   * - ``phy3`` (DU 3)
     - L19, 3
     - 0.25
     - 0.05
     - 66, 0.295, 0.303

RGMII transmit
--------------

TXD, TX_CTL and TXC each leave an ODDRX1F on ``clk_125``. TXC is the ODDRX1F
with D0 = 1 and D1 = 0, so it changes on the same ``clk_125`` edges as the
data, through the same kind of register and buffer. TXC is therefore edge
aligned with the data, and the PHY's internal TX delay is required. The
PHY delays TXC by about 2 ns inside (assumed) and samples in the middle of
each bit, as the testbench's PHY model does.

.. list-table:: Transmit paths
   :header-rows: 1

   * - Item
     - Min (ns)
     - Max (ns)
     - Source
   * - ODDRX1F clock to output
     - 0.739
     - 0.743
     - assumed, database
   * - output buffer, LVCMOS25
     - 1.736
     - 1.766
     - assumed, database
   * - ``clk_125`` to pad, total
     - 2.475
     - 2.509
     -
   * - ``clk_125`` skew between the I/O cells of one port
     - −0.1
     - 0.1
     - assumed (nextpnr gives 0)
   * - TXC against TXD trace mismatch
     - −0.1
     - 0.1
     - assumed

Data and TXC differ by at most 0.034 + 0.1 + 0.1 = 0.234 ns at the PHY's pins.
With its TX delay on, the PHY accepts data that changes within ±0.5 ns of each
TXC edge at its pins (assumed, RGMII 2.0), so the margin is 0.266 ns on
either side. With the delay off the PHY would need the data valid about 1 ns
before and after each edge, which an edge-aligned TXC cannot give, so the TX
delay must be on. TXC high and low times are those of ``clk_125``, 4.0 ns each
from the even CLKOP divider (assumed within the 45 to 55% that RGMII allows).

MDIO
----

Each ``mdio_master`` toggles MDC every 17 ``clk_pkt`` cycles, so MDC runs at
``clk_pkt`` / 34 = 2.45 MHz with a period of 408 ns and high and low times of
204 ns. MDC and the MDIO output are fabric flip-flops on ``clk_pkt``, and the
MDIO output changes on the same ``clk_pkt`` edge as the falling edge of MDC.

.. list-table:: MDIO figures
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - MDC period, high and low time, minimum
     - 400 ns, 160 ns
     - assumed, IEEE 802.3 clause 22
   * - MDIO setup and hold at the PHY around MDC rising
     - 10 ns, 10 ns
     - assumed, clause 22
   * - PHY output delay after MDC rising
     - 0 to 300 ns
     - assumed, clause 22
   * - flip-flop clock to pad buffer, MDC left and right
     - 2.23 to 2.30 ns, 3.83 to 3.89 ns
     - nextpnr
   * - flip-flop clock to pad buffer, MDIO out left and right
     - 2.17 to 2.23 ns, 4.32 to 4.38 ns
     - nextpnr
   * - pad to synchronizer route, MDIO in left and right
     - 1.99 ns, 3.28 ns
     - nextpnr
   * - output and input buffer, LVCMOS25
     - 1.74 to 1.77 ns, 0.83 to 0.88 ns
     - assumed, database
   * - board trace each way, MDC against MDIO
     - 0.5 to 1.0 ns, ±0.5 ns
     - assumed
   * - oscillator
     - ±100 ppm
     - required (Reference clock and PLL)

The MDC period is 408 ns against 400 ns, a margin of 8 ns that the oscillator
changes by 0.04 ns, and the high and low times keep 44 ns over 160 ns.

On a write the card changes MDIO with the falling edge of MDC. The two paths
differ by at most 0.55 ns at the card's pins and by 1.05 ns at the PHY, so the
PHY sees about 203 ns of setup and of hold against 10 ns. The first bit is on
the pin from the start of the frame, 204 ns before the first rising edge.

On a read the card releases MDIO with the falling edge of MDC that starts the
turnaround. The enable goes from a flip-flop through an inverter LUT to the
pad, a fabric path of a few ns (the LUT alone is up to 4.4 ns from the pad,
nextpnr), and the output buffer is off 1.94 ns later (assumed, database), long
before the PHY drives the second turnaround bit after the next rising edge.
The read data is taken from the synchronizer (``cdc_mdio_i``) as MDC rises,
and the synchronizer shows the pin as it was two ``clk_pkt`` cycles earlier.
The pin is therefore sampled 384 ns after the previous rising edge of the MDC
flip-flop. Setup is taken on the slower right bus and hold on the faster left
bus:

* setup: MDC reaches the PHY at most 3.89 + 1.77 + 1.0 = 6.7 ns after the
  flip-flop's clock edge, the PHY drives within 300 ns and the bit reaches
  the synchronizer 1.0 + 0.88 + 3.28 = 5.2 ns later, at 311.8 ns, so the
  margin is 72 ns;
* hold: the PHY keeps the bit until the next rising edge reaches it, at least
  408 + 2.23 + 1.74 + 0.5 = 412.5 ns on the left bus, and the change takes
  another 3.3 ns to the synchronizer, so the card samples at least 31 ns
  before the bit changes.

nextpnr does not time these pad paths, and the first flip-flop is a
synchronizer, but the figures above keep every sample far from a change.

Reference clock and PLL
-----------------------

``clk_25m`` enters on A6, the input of the upper-left PLL, at LVCMOS33. The
LPF gives it 25 MHz, and nextpnr derives the three PLL outputs from the
dividers. Neither the LPF nor nextpnr carries any jitter, so every timing
report of the card is without jitter and the jitter must fit in the slack.
The same pin also drives the root reset counter through a DCCA, 2.80 ns from
the pad (nextpnr).

The board needs one 25 MHz oscillator with a 3.3 V LVCMOS output on A6. Its
part is the board designer's choice. Its frequency must stay within ±100 ppm, because ``clk_125`` and so
every TXC and every transmitted bit are made from it, and a 1000BASE-T link
takes a transmit clock within ±100 ppm (IEEE 802.3). The clock crossings were
worked out with the same ±100 ppm (``clocks.rst``, Toggle round trip), and
the MDIO margin above keeps its 8 ns with it. No figure of the card needs a
tighter oscillator. The jitter figures below are assumed and are met by the
slacks that follow them.

.. list-table:: Reference and PLL assumptions
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - oscillator frequency
     - 25 MHz ± 100 ppm over temperature and life
     - required
   * - oscillator duty cycle
     - 40 to 60%
     - assumed
   * - oscillator period jitter
     - 0.1 ns peak to peak
     - assumed
   * - PLL input jitter tolerance at a 25 MHz PFD
     - 0.4 ns peak to peak
     - assumed
   * - PLL output period jitter, 125 and 83.33 MHz
     - 0.15 ns peak to peak
     - assumed
   * - PLL lock time
     - 15 ms at most
     - assumed

The reference keeps 0.3 ns of its jitter tolerance. The PLL's output jitter
comes out of these slacks:

* fabric timing: the least slack over the four seeds of run 21, the release
  image, is 0.32 ns on ``clk_125`` (130.21 MHz, seed 4) and 0.95 ns on
  ``clk_pkt`` (90.51 MHz, seed 2), which leaves 0.17 ns and 0.80 ns;
* SDRAM: ``clk_125`` and ``clk_sdram`` come from one VCO, and the SDRAM budget
  has no jitter term. At the nominal phase the least margin there is 1.07 ns
  (read setup), which leaves 0.92 ns;
* RGMII transmit: TXC and data leave on the same edges, so jitter moves them
  together and the PHY sees it as TXC jitter;
* RGMII receive, QSPI and MDIO do not use the PLL's edges at their pins.

The PLL's RST input is tied low. LOCK goes to ``reset_ctrl`` and, through a
synchronizer, to the host status word. In ``reset_ctrl`` a low LOCK asserts the
root reset at once, and the root reset is released 1,024 ``clk_25m`` cycles
(41 µs) after LOCK has stayed high. If LOCK chatters while the PLL acquires,
each drop restarts that count, so no domain leaves reset before lock has held
for 41 µs. The register port answers at most 15 ms and 41 µs after the
oscillator is stable and ``reset_n`` is high. That is register access only.
The SDRAM is ready about 200 µs later (``STATUS[5]``), the tables clear
themselves in 24.6 µs, and the PHYs still have to be brought up and linked
(``interface.rst``, Bring-up). A phase step of ``clk_sdram`` moves CLKOS only, while the feedback is taken from CLKOP, so it
is assumed not to disturb LOCK.

I/O cell check
--------------

The RGMII budget above and the SDRAM and QSPI budgets assume that the
interface registers sit in the I/O cells, with nothing of the fabric between pad and
register. nextpnr packs a register into an I/O cell only when it can and
otherwise leaves it in a slice without a warning, so ``make full`` and
``make release`` check every routed seed (``make io-cells SEED=n`` runs the
check alone). The result is ``build/full/seedn/io_cells.md``, which is written
only when the check passes.

The list of registers comes from the RTL. ``scripts/io_registers.tcl``
elaborates and flattens ``hirta_top`` with the ECP5 cells of Yosys as black
boxes and writes the I/O primitives, pad buffers and tristate buffers.
``scripts/check_io_cells.py`` follows every IFS1P3, OFS1P3, IDDRX1F and
ODDRX1F from its pad-side pin, through a DELAYF where the RTL has one, a BB
or a tristate assignment, to its port. That gives each pad the registers its
budget assumes (input, output or tristate register, or a DDR register), their
clock and the delay cell in front of an input register. In the routed image
(the ``--write`` output of nextpnr) it then requires, for each such pad:

* no fabric cell left under the register's own name (a packed register is
  merged into the I/O logic cell);
* the I/O logic at the pad's site in the register's mode, clocked by the
  expected clock from a DCCA;
* on an output, pad data or enable taken from the I/O logic only, with
  nothing on the pad's fabric inputs and no other sink on the register
  output;
* on an input, the pad feeding the I/O logic and nothing in the fabric;
* for a delay cell, no fabric cell left under its own name, and the I/O logic
  of the same pad with the RTL's ``DEL_VALUE``, its delay on the input, and
  LOADN, MOVE and DIRECTION each on the net the RTL gives it, straight from a
  flip-flop, or on the constant the RTL ties it to, with CFLAG connected
  where the RTL uses it;
* no delay controls in the I/O logic of a pad whose RTL has no delay cell.

An I/O primitive that the check does not handle, a DELAYF in another mode
than ``USER_DEFINED`` or one that does not feed exactly one input register,
a register that reaches its port through anything but a pad buffer, a
missing file or a structure that it cannot read stops the check with an
error.

.. list-table:: Result on seed 1 of run 15
   :header-rows: 1

   * - Interface
     - Pads
     - Registers
     - By kind
     - Delay cells
     - Faults
   * - QSPI
     - 4
     - 4
     - output 4
     - 0
     - 0
   * - RGMII
     - 44
     - 44
     - DDR input 20, DDR output 24
     - 20
     - 0
   * - SDRAM
     - 57
     - 121
     - input 32, output 56, tristate 32, DDR output 1
     - 0
     - 0

.. code-block:: text

   io cells: 169 registers and 20 delay cells on 105 pads, 0 faults

The QSPI output enables and the MDIO pins are fabric paths by design and are
not in the list.

We saw the check fail on a routed image with one register moved into the
fabric. The same RTL was synthesized with ``syn_useioff`` taken off
``memory.pins.iologic.dq[5].reg_in`` after ``synth_ecp5``, then placed and
routed on seed 1 with the flags of ``make full``. nextpnr kept that register
in a slice and met every clock, because it does not time the pad path. The
check failed with exit status 1:

.. code-block:: text

   | SDRAM | 57 | 121 | IREG 32, ODDR 1, OREG 56, TSREG 32 | 3 |

   - sdram_dq[5]: memory.pins.iologic.dq[5].reg_in is a TRELLIS_FF in the fabric at X68/Y5/SLICED.FF0
   - sdram_dq[5]: IREG (memory.pins.iologic.dq[5].reg_in): input register not in use in memory.pins.pad[5].buffer$IOL (MODE IREG_OREG)
   - sdram_dq[5]: IREG (memory.pins.iologic.dq[5].reg_in): pad input does not enter the I/O logic
   io cells: 169 registers on 105 pads, 3 faults

The pad reached that flip-flop through 2.97 ns of routing instead of 0.05 ns
into the I/O cell (nextpnr, on that image). That would bring the read setup limit of the
SDRAM budget from 5.07 ns down to about 2.1 ns, below the 2.55 ns that writes
need, so no phase of ``clk_sdram`` would work.

We saw the delay rules fail on edited copies of the seed-1 image of run 15,
each checked against the unchanged register list. With the LOADN, MOVE,
DIRECTION and CFLAG pins of the I/O logic of ``phy2_rxd[1]`` disconnected,
which is that pad without its delay cell, the check failed with exit status
1:

.. code-block:: text

   | RGMII | 44 | 44 | IDDR 20, ODDR 24 | 20 | 4 |

   - phy2_rxd[1]: DELAYF (phy2_pins.rx_lane[1].rxd_delay): LOADN is not connected in phy2_rxd[1]$tr_io$IOL
   - phy2_rxd[1]: DELAYF (phy2_pins.rx_lane[1].rxd_delay): MOVE is not connected in phy2_rxd[1]$tr_io$IOL
   - phy2_rxd[1]: DELAYF (phy2_pins.rx_lane[1].rxd_delay): DIRECTION is not connected in phy2_rxd[1]$tr_io$IOL
   - phy2_rxd[1]: DELAYF (phy2_pins.rx_lane[1].rxd_delay): CFLAG is not connected in phy2_rxd[1]$tr_io$IOL
   io cells: 169 registers and 20 delay cells on 105 pads, 4 faults

A ``DEL_VALUE`` of 66 in the I/O logic of ``phy0_rx_ctl``, the MOVE pin of
``phy2_rxd[1]`` moved onto the MOVE net of port 3, and a register list with
the delay cell of ``phy1_rxd[2]`` taken out each gave one fault and exit
status 1. No routed image of this RTL without a delay cell can be made by
synthesis, because nextpnr's packer, as we read its source, either merges a
DELAYF into the I/O logic of its pad or stops with an error, so the copies
stand in for one.

Routed delays
-------------

``scripts/io_delays.py`` prints the routed delay into every input of the I/O
logic, pad and DCCA cells of a routed image. It runs inside nextpnr:

.. code-block:: text

   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/full/seed1/route.json \
       --run scripts/io_delays.py > io_delays.txt

Not checked
-----------

The global clock insertion, the PHY, oscillator and PLL figures and the board
traces are assumed. The tap of the delay cell, its delay at tap 0 and the
rule for its controls are assumed too, because neither the timing database
nor nextpnr has a figure for them, and the default tap count follows from
these and the assumed insertion. The behaviour of the cells' controls was
taken from the vendor's simulation model and from nextpnr's packer, and was
not seen on silicon. No figure has been measured on a board, and the bring-up
sweep has not been run on one. The MDIO PHY addresses are assumed
(``interface.rst``). The I/O cell check was seen to fail on a routed image
only for an input register left in the fabric. Its other rules (clock,
output data and enable from the fabric, a second sink, the delay cells) were
tried only on edited copies of a routed netlist.
