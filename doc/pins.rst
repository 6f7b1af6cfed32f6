Pin and bank plan
=================

The card uses 120 of the 205 user I/O of the LFE5U-85F in the CABGA381
package, which bonds out banks 0 to 3 and 6 to 8. The board fixes the bank
supplies. The SDRAM sits on the top side at 3.3 V, the PHYs at 2.5 V with two
on the left and two on the right, and the host port on the bottom bank at
3.3 V.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
     - Pins used
   * - 0
     - top
     - 3.3 V
     - oscillator, SDRAM control, DQ 0 to 15, DQM 0 and 1
     - 25 of 27
   * - 1
     - top
     - 3.3 V
     - SDRAM BA, A, DQM 2 and 3, DQ 16 to 31
     - 33 of 33
   * - 7
     - left
     - 2.5 V
     - PHY 0 (N3)
     - 12 of 32
   * - 6
     - left
     - 2.5 V
     - PHY 1 (DU 1), left MDIO and PHY reset
     - 15 of 33
   * - 2
     - right
     - 2.5 V
     - PHY 2 (DU 2)
     - 12 of 34
   * - 3
     - right
     - 2.5 V
     - PHY 3 (DU 3), right MDIO and PHY reset
     - 15 of 33
   * - 8
     - bottom
     - 3.3 V
     - QSPI host port, ``irq_n``, ``reset_n``
     - 8 of 13
   * - total
     -
     -
     -
     - 120 of 205

Every pin of a 3.3 V bank is LVCMOS33 and every pin of a 2.5 V bank LVCMOS25.
``reset_n``, ``irq_n``, ``qspi_cs_n``, ``mdio_left`` and ``mdio_right`` have
the internal pull-up, so they idle high while nothing drives them.

The balls and their functions come from the Trellis database for this package.
The plan itself lives in ``scripts/gen_lpf.py``, which checks it against the
database and writes ``constraints/hirta.lpf``. We change the plan there and
regenerate the LPF rather than edit the LPF by hand.

Checks
------

``make pins`` runs two checks, and the CI test script runs that target.

* ``scripts/gen_lpf.py --check`` checks the plan against the database and
  compares the LPF it would write with the committed one. Each ball must be a
  user pin in the planned bank, ``clk_25m`` must sit on a GPLL input, each
  RXC on the PCLKT pin of its bank, no bank-8 port on a pin that master SPI
  configuration keeps, and the plan must hold 120 pins.
* ``scripts/check_pins.py`` reads the LPF on its own. Every bit of every top
  level port must have exactly one LOCATE on a ball of the package, no ball is
  used twice, each ball is in the bank the plan gives its port, the IO_TYPE
  matches the bank's supply, the RXC, oscillator and configuration rules above
  hold, and the six clock inputs carry their FREQUENCY.

On the committed LPF both pass:

.. code-block:: text

   pins: 120 ports placed, 0 faults
   gen_lpf: constraints/hirta.lpf matches the pin plan

Bank 0
------

.. list-table::
   :header-rows: 1

   * - Port
     - Balls
     - Function of the ball
   * - ``clk_25m``
     - A6
     - ULC_GPLL1T_IN, input of the upper-left PLL
   * - ``sdram_dq[0:15]``
     - E6, D6, E7, D7, C6, C7, E8, D8, C8, B8, A7, A8, D9, E9, C9, D10
     -
   * - ``sdram_dqm[0:1]``
     - E10, B9
     -
   * - ``sdram_clk``
     - C10
     -
   * - ``sdram_cke``, ``sdram_cs_n``
     - A9, B10
     - GR_PCLK0_1, GR_PCLK0_0
   * - ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - A10, A11, B11
     - PCLKT0_1, PCLKC0_1, PCLKT0_0

The free balls are B6, the complement of the oscillator input, and C11. The
oscillator reaches the PLL on its dedicated input, which is why the PLL in use
is the upper-left one.

Bank 1
------

.. list-table::
   :header-rows: 1

   * - Port
     - Balls
     - Function of the ball
   * - ``sdram_ba[0:1]``
     - D11, E11
     - PCLKT1_1, PCLKC1_1
   * - ``sdram_a[0:12]``
     - B12, C12, D12, E12, A12, A13, B13, C13, D13, E13, A14, C14, D14
     - A0 to A3 on PCLKT1_0, PCLKC1_0, GR_PCLK1_0, GR_PCLK1_1
   * - ``sdram_dqm[2:3]``
     - E14, A15
     -
   * - ``sdram_dq[16:31]``
     - B15, C15, D15, E15, A16, B16, C16, D16, B17, C17, A17, B18, A18, B19,
       A19, B20
     - DQ 30 and 31 on URC_GPLL1T_IN and URC_GPLL1C_IN

Banks 0 and 1 hold 60 user pins, of which the SDRAM takes 57 and the
oscillator one. The clock-capable pins of the top banks carry ordinary SDRAM
signals, because no clock enters there except the oscillator. Bank 1 is full,
and DQ 30 and 31 take the input pair of the upper-right PLL, which the card
does not need.

PHY banks
---------

Each PHY has its own bank, and its RXC enters on the PCLKT pin of that bank.
The VREF1 ball of each PHY bank is left free.

.. list-table:: Bank 7, PHY 0 (N3)
   :header-rows: 1

   * - Port
     - Balls
     - Function of the ball
   * - ``phy0_rxc``
     - F2
     - PCLKT7_0
   * - ``phy0_rxd[0:3]``
     - G3, F3, E2, H4
     -
   * - ``phy0_rx_ctl``
     - G5
     -
   * - ``phy0_txc``
     - A2
     -
   * - ``phy0_txd[0:3]``
     - B1, C2, C1, D1
     -
   * - ``phy0_tx_ctl``
     - D2
     -

.. list-table:: Bank 6, PHY 1 (DU 1)
   :header-rows: 1

   * - Port
     - Balls
     - Function of the ball
   * - ``phy1_rxc``
     - H2
     - PCLKT6_0
   * - ``phy1_rxd[0:3]``
     - G2, F1, G1, J4
     -
   * - ``phy1_rx_ctl``
     - J5
     -
   * - ``phy1_txc``
     - K2
     -
   * - ``phy1_txd[0:3]``
     - J1, H1, K1, K4
     -
   * - ``phy1_tx_ctl``
     - L4
     -
   * - ``mdc_left``, ``mdio_left``, ``phy_reset_left_n``
     - M4, N5, N4
     - PHY 0 and 1 management

.. list-table:: Bank 2, PHY 2 (DU 2)
   :header-rows: 1

   * - Port
     - Balls
     - Function of the ball
   * - ``phy2_rxc``
     - J20
     - PCLKT2_0
   * - ``phy2_rxd[0:3]``
     - J19, K19, K20, G19
     -
   * - ``phy2_rx_ctl``
     - H20
     -
   * - ``phy2_txc``
     - E20
     -
   * - ``phy2_txd[0:3]``
     - F19, F20, G20, C20
     -
   * - ``phy2_tx_ctl``
     - D19
     -

.. list-table:: Bank 3, PHY 3 (DU 3)
   :header-rows: 1

   * - Port
     - Balls
     - Function of the ball
   * - ``phy3_rxc``
     - L19
     - PCLKT3_0
   * - ``phy3_rxd[0:3]``
     - L20, M20, M19, L16
     -
   * - ``phy3_rx_ctl``
     - L17
     -
   * - ``phy3_txc``
     - N16
     -
   * - ``phy3_txd[0:3]``
     - M17, N18, P17, N17
     -
   * - ``phy3_tx_ctl``
     - R16
     -
   * - ``mdc_right``, ``mdio_right``, ``phy_reset_right_n``
     - N19, N20, P19
     - PHY 2 and 3 management

The RXD balls next to each RXC happen to be clock-capable as well. They are
used as data inputs only.

PHY management
~~~~~~~~~~~~~~

The PHY part is the board designer's choice. The card asks this of it:

* RGMII at 1000 Mb/s full duplex, advertised alone. The MACs have no 10 or
  100 Mb/s mode and do not read in-band status.
* Internal RX delay on and internal TX delay on (``io_budget.rst``), set by
  straps or by the driver over MDIO.
* Clause 22 MDIO at 2.45 MHz, two PHYs on each bus at different addresses.
  The testbench places PHY k at address k, and the driver uses whatever the
  straps give (``interface.rst``, MDIO). Where the PHY also answers address 0
  as a broadcast, PHY 0 is strapped to an address other than 0 and 1.

``phy_reset_left_n`` holds PHYs 0 and 1 in reset and ``phy_reset_right_n``
PHYs 2 and 3. ``PHY_RESET`` is 0 after configuration and after every reset
of the card, which drives both pins high. The PHYs therefore leave reset the
moment the card is configured, and no reset of the card, ``reset_n``
included, resets them. The card does not drive the pins before it is
configured. Each needs a pull-down on the board, so that the
PHYs are held in reset through power-up and configuration, and an RC or
supervisor where the PHY needs its reset held for a time after its supply and
clock are good. The driver can pulse the reset again through ``PHY_RESET``.

The MDIO lines have the FPGA's internal pull-up, which is weak and is not
counted on. The card releases MDIO for the turnaround of every read, so each
bus needs an external pull-up to 2.5 V of the value its PHYs ask for. MDC is
driven at all times once the card is configured.

The LPF sets no pull on RXD and RX_CTL, and the repository fixes nothing about
these pins before configuration ends. Many PHYs read straps from these pins
while they leave reset. The board sets every such strap with its own
resistors, strong enough to hold against any pull of the FPGA, and relies on
no state of the FPGA's pins. The pull that the packed image gives these pins
after configuration is listed under Drive, pull and slew.

Bank 8
------

The card loads its bitstream from a quad SPI flash in master SPI mode. That
mode uses CCLK, a dedicated pin that is not one of the 205, and five bank-8
balls: CSSPIN for the flash select and D0 to D3 for the data. These five stay
wired to the flash, so the host port takes the other eight, whose
configuration functions belong to slave, parallel and second-flash modes that
the card does not use.

.. list-table::
   :header-rows: 1

   * - Ball
     - Function of the ball
     - Use
   * - R1
     - D7/IO7
     - ``qspi_sck``
   * - T1
     - D6/IO6
     - ``qspi_cs_n``
   * - U1
     - D5/MISO2/IO5
     - ``qspi_io[0]``
   * - V1
     - D4/MOSI2/IO4
     - ``qspi_io[1]``
   * - T2
     - SN/CSN
     - ``qspi_io[2]``
   * - U2
     - CS1N
     - ``qspi_io[3]``
   * - R3
     - DOUT/CSON
     - ``irq_n``
   * - T3
     - WRITEN
     - ``reset_n``
   * - R2
     - HOLDN/DI/BUSY/CSSPIN/CEN
     - flash select, kept for configuration
   * - W2
     - D0/MOSI/IO0
     - flash data, kept for configuration
   * - V2
     - D1/MISO/IO1
     - flash data, kept for configuration
   * - Y2
     - D2/IO2
     - flash data, kept for configuration
   * - W1
     - D3/IO3
     - flash data, kept for configuration

Bank 8 has no clock-capable pin, so ``qspi_sck`` reaches its global buffer
through fabric routing. The QSPI timing budget (``qspi_budget.rst``) shows
that reads still work at 50 MHz with that insertion delay.

Configuration
~~~~~~~~~~~~~

The Makefile packs the image with ``ecppack --compress`` and no other
option. These are the settings that the head of the bitstream carries, and
``scripts/check_bitstream.py`` reads them back from every packed seed of a
release (``bitstream.md`` beside each seed's report) and from the empty device
packed with the same flags in CI:

.. list-table::
   :header-rows: 1

   * - Setting
     - Command in the bitstream
     - Value
   * - IDCODE
     - VERIFY_ID
     - 0x41113043 (LFE5U-85F)
   * - SPI read mode
     - LSC_SPI_MODE
     - absent, so the FPGA keeps reading the flash in the read mode it starts
       in; ``--spimode`` would add the command (0x49 fast read, 0x51 dual,
       0x59 quad)
   * - Master clock
     - LSC_PROG_CNTRL0
     - 0x40000000, the word that ``--freq 2.4`` also writes, so the master
       clock stays at its 2.4 MHz setting

The check fails on any other value, and CI shows it failing on the empty
device packed with ``--spimode qspi``. Which read command the FPGA issues at
power-up is given in the family's configuration documentation, which we did
not have here, so the flash must at least accept the plain serial read. Quad
mode, which the wiring allows, is not used.

The compressed image is 1,306,101 bytes. At one bit per clock, which no read
mode is slower than, it loads in about 4.4 s. A faster load needs
``--spimode`` and ``--freq`` in the Makefile, within what the chosen flash
allows, and has not been tried.

The rest of configuration is the board's: the CFG straps that select master
SPI, PROGRAMN, INITN and DONE, the JTAG port, and the flash part and how it
is written in the field. These are dedicated pins outside the 205 and are not
in the Trellis database, so the repository fixes none of them. The flash is
wired to bank 8, so it must have 3.3 V I/O.

The eight host pins are configuration pins of other modes, and the repository
fixes nothing about their state before configuration ends. ``qspi_io[2]``
sits on SN, the select of the slave SPI port, and ``irq_n`` on DOUT/CSON.
Until DONE is high the host therefore keeps ``qspi_cs_n`` high and
``qspi_sck`` low, drives no ``qspi_io`` line and ignores ``irq_n``. The card
reads ``reset_n`` only once configured. The host learns of DONE from the
board, which routes DONE to it, or waits longer than the worst load.

``reset_n`` may sit on its internal pull-up, because the card holds itself in
reset until its PLL has been locked for 41 µs. A host GPIO on it is needed
only to reset the whole card without loading the image again
(``interface.rst``, Ports). Where no GPIO drives it, an external pull-up keeps
noise from resetting the card. ``irq_n`` is driven high and low, so it goes
to one host input and is not wired with other sources.

I/O registers
-------------

The SDRAM pins are registered in their I/O cells on ``clk_125``. Command,
mask and CKE outputs use OFS1P3BX, so they power up high, and address and
write data use OFS1P3DX. The DQ output enables use OFS1P3BX, so DQ powers up
released. Read data is captured by IFS1P3DX. ``sdram_clk`` leaves through an ODDRX1F on ``clk_sdram``. The RGMII
inputs enter through IDDRX1F on their RXC, and the outputs, TXC included,
leave through ODDRX1F on ``clk_125``.
The QSPI read nibble leaves through OFS1P3DX on ``qspi_sck``. ``make full``
checks on every routed seed that each of these registers is packed in the
I/O cell of its pad (``io_budget.rst``, I/O cell check).

Board rules
-----------

The interface budgets assume these figures of the board. None has been
measured, and each must be checked on the layout and, where marked, on the
first board.

.. list-table::
   :header-rows: 1

   * - Net or part
     - Rule
     - Budget
   * - SDRAM, every net
     - trace delay 0.30 to 0.50 ns each way
     - ``sdram_budget.rst``, I/O timing
   * - ``sdram_clk`` against every other SDRAM net
     - matched within ±0.10 ns
     - ``sdram_budget.rst``, I/O timing
   * - RGMII RXC against RXD and RX_CTL of its port
     - matched within ±0.1 ns, no delay on the board
     - ``io_budget.rst``, RGMII receive
   * - RGMII TXC against TXD and TX_CTL of its port
     - matched within ±0.1 ns, no delay on the board
     - ``io_budget.rst``, RGMII transmit
   * - PHY delays
     - RX delay on, TX delay on, by strap or by the driver
     - ``io_budget.rst``
   * - RGMII clock insertion G
     - 1.0 to 2.0 ns assumed for the default receive delay. Up to 3.8 ns is
       met by the receive delay sweep (``interface.rst``)
     - ``io_budget.rst``, RGMII receive
   * - QSPI, every net
     - trace 0.5 ns, at most 10 pF on each IO line
     - ``qspi_budget.rst``
   * - MDC and MDIO
     - trace 0.5 to 1.0 ns, MDC against MDIO within ±0.5 ns, external
       pull-up on MDIO
     - ``io_budget.rst``, MDIO
   * - ``phy_reset_left_n``, ``phy_reset_right_n``
     - pull-down, and an RC where the PHY needs a longer reset
     - PHY management, above
   * - oscillator on A6
     - 25 MHz, 3.3 V LVCMOS, ±100 ppm
     - ``io_budget.rst``, Reference clock and PLL
   * - PHY straps
     - set by the board's own resistors
     - PHY management, above

Drive, pull and slew
~~~~~~~~~~~~~~~~~~~~

The LPF sets IO_TYPE and, on five ports, PULLMODE=UP. It sets no DRIVE,
SLEWRATE, OPENDRAIN or termination, so every other setting is the default of
the tools. We read the settings back from the seed-1 image of 4aa1091 with
``ecpunpack`` and from the configuration nextpnr wrote:

* every 3.3 V output and bidirectional pin (SDRAM, ``qspi_io``, ``irq_n``)
  has DRIVE 8 (mA);
* no pin has a fast slew rate, so every output has the slow one, the
  database's default;
* ``reset_n``, ``irq_n``, ``qspi_cs_n``, ``mdio_left`` and ``mdio_right``
  have the pull-up, the 32 SDRAM DQ have no pull, and every other pin,
  RXD and RX_CTL included, has the database's default, the pull-down.

The drive of the 2.5 V outputs does not decode to a named value, so it is not
given here. The output figures of the budgets are nextpnr's for each I/O
standard and name no drive or slew rate. They hold only if the data sheet
gives the same figures for the settings above, and a change of drive or slew
means the budgets must be worked again.

The budgets take every trace as a plain delay, with no series resistor. Series
termination is the board designer's choice. A resistor adds to the delay of
its net, which must still fall inside the figures of the table above.

Power
-----

No power estimate has been made. The tools we use give none, and no board
has been measured. The board designer sizes the supplies from the family data
sheet and the resources of the full image: the logic cells, flip-flops and
EBRs that the README's Status table gives for the release run, one PLL and
120 I/O. The bank supplies are fixed by the plan:

.. list-table::
   :header-rows: 1

   * - Bank
     - VCCIO
     - Loads
   * - 0, 1
     - 3.3 V
     - oscillator input, SDRAM (57 pins, 32 of them DQ)
   * - 2, 3, 6, 7
     - 2.5 V
     - four RGMII ports, two MDIO buses, two PHY resets
   * - 8
     - 3.3 V
     - QSPI host port, ``irq_n``, ``reset_n``, configuration flash
