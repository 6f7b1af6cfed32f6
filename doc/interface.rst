Card interface
==============

The card is seen through its Ethernet ports, its SDRAM and its host port. This
note gives the ports, the QSPI framing, the register map, the host tables and
the frame formats on the wire, fully enough to build a model of the card from,
and the steps a host driver takes to bring the card up and run it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Bank, standard
     - Use
   * - ``clk_25m``
     - 1
     - in
     - 0, LVCMOS33
     - oscillator, GPLL input
   * - ``reset_n``
     - 1
     - in
     - 8, LVCMOS33
     - card reset
   * - ``phyK_rxc``, ``phyK_rxd``, ``phyK_rx_ctl``
     - 1, 4, 1
     - in
     - see below, LVCMOS25
     - RGMII receive, K = 0 to 3
   * - ``phyK_txc``, ``phyK_txd``, ``phyK_tx_ctl``
     - 1, 4, 1
     - out
     - see below, LVCMOS25
     - RGMII transmit
   * - ``mdc_left``, ``mdio_left``, ``phy_reset_left_n``
     - 1
     - out, inout, out
     - 6, LVCMOS25
     - PHY 0 and 1 management
   * - ``mdc_right``, ``mdio_right``, ``phy_reset_right_n``
     - 1
     - out, inout, out
     - 3, LVCMOS25
     - PHY 2 and 3 management
   * - ``sdram_clk``
     - 1
     - out
     - 0 or 1, LVCMOS33
     - ``clk_sdram`` through an ODDRX1F
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 1
     - out
     - 0 or 1, LVCMOS33
     -
   * - ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - 2, 13, 4
     - out
     - 0 or 1, LVCMOS33
     -
   * - ``sdram_dq``
     - 32
     - inout
     - 0 or 1, LVCMOS33
     -
   * - ``qspi_sck``, ``qspi_cs_n``
     - 1
     - in
     - 8, LVCMOS33
     - host clock (up to 50 MHz) and select
   * - ``qspi_io``
     - 4
     - inout
     - 8, LVCMOS33
     -
   * - ``irq_n``
     - 1
     - out
     - 8, LVCMOS33
     - driven low while an enabled interrupt is pending, driven high
       otherwise, so it cannot share a line with another source

PHY 0 (N3, core side) is on bank 7, PHY 1 (DU 1) on bank 6, PHY 2 (DU 2) on
bank 2 and PHY 3 (DU 3) on bank 3. Each RXC is on the PCLKT pin of its bank.
The balls, the configuration pins and the board rules are in ``pins.rst``.

``reset_n`` resets every domain, as a loss of PLL lock does. It may be left on
its pull-up, because the card also holds itself in reset until the PLL has
been locked for 41 µs. A host GPIO on it is needed only to reset the whole
card without loading the bitstream again. Only ``reset_n`` and a loss of
lock clear ``SOFT_RESET[8:0]``, ``PHY_RESET`` and the ``SDRAM_PHASE`` count,
and return ``RXk_DELAY`` to its default.
The host changes ``reset_n`` only while ``qspi_cs_n`` is high and ``qspi_sck``
is low.

The four MACs run RGMII at 1000 Mb/s full duplex and nothing else. They have
no 10 or 100 Mb/s mode and ignore the in-band link status that a PHY may
send between frames, so each PHY must advertise 1000BASE-T full duplex only
(PHY bring-up below).

QSPI framing
------------

The host is the master, in SPI mode 0, with all four IO lines used from the
first clock. Every field is sent most significant nibble first. The card
samples IO on the rising edge of ``qspi_sck`` and launches read data on the
rising edge, so the host samples it on the next rising edge.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Clocks
     - Fields
   * - Write
     - 2 + 4 + 8n
     - opcode 0x02, word address (16 bits), then n data words (32 bits), the
       address counting up by one per word
   * - Read
     - 2 + 4 + 16 + 2 + 8
     - opcode 0x0B, word address, 16 turnaround clocks, status byte, data word

Clocks are numbered from 1, the first rising edge of ``qspi_sck`` after
``qspi_cs_n`` falls. The host drives the opcode on clocks 1 and 2, the address
on clocks 3 to 6 and write data from clock 7 on, and the card samples each
nibble on the rising edge of its clock. In a read the host releases IO after
clock 6. The card turns its IO drivers on at the rising edge of clock 21 and
launches a new nibble on each rising edge from 22 to 31, so the host samples
the status byte on the rising edges of clocks 23 and 24 and the data word on
clocks 25 to 32.
``qspi_sck`` is low between transfers.

.. list-table:: Host timing
   :header-rows: 1

   * - Item
     - Limit
   * - ``qspi_sck``
     - 50 MHz or less, low while ``qspi_cs_n`` is high
   * - ``qspi_cs_n`` low to the first rising edge of ``qspi_sck``
     - 10 ns or more
   * - ``qspi_cs_n`` high between transfers, host IO released
     - 15 ns or more, because the card drives IO for about 15 ns after
       ``qspi_cs_n`` rises at the end of a read
   * - ``reset_n`` change
     - only while ``qspi_cs_n`` is high and ``qspi_sck`` is low

The limits come from the QSPI timing budget (``qspi_budget.rst``), whose host
and board figures are assumed. A transfer whose opcode is neither 0x02 nor
0x0B is ignored, and the card does not drive IO during it.

The read status byte is 0xA1 when the data word is valid. Other values mean
that the data word must be ignored and the read repeated:

* 0xA0: the register side did not answer within the turnaround clocks. This
  also happens to a read that starts right after a write, when its clock 4
  comes less than about 100 ns (8 cycles of ``clk_pkt``) after the write's
  last clock, because the write has not been answered yet. The write is
  applied all the same;
* 0xA2: the register side is in reset or reloading its crossing;
* bit 3 (0xA8 added) is set when a write since the last read was dropped
  because the register side was in reset.

Bit 3 comes with 0xA1 or 0xA2, never with 0xA0, and it is cleared by the read
that returns 0xA9. A transfer that ends before its last data nibble is
ignored. In a write of several words every complete word is applied and a
partial last word is dropped. Writes are posted; the host confirms one by
reading it back or by reading ``TBL_STATUS``. ``reset_n`` must be released
while ``qspi_cs_n`` is high, because the QSPI logic uses it as an asynchronous
reset.

Registers
---------

Addresses are word addresses. Reserved bits read as 0 and writes to them are
ignored. Unlisted addresses read as 0. Every RW register but ``RXk_DELAY`` is
0 after a reset, and the table gives what that value does where it matters.
Starting values for the timers and quotas follow the table.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48435550
   * - 0x001
     - ``VERSION``
     - RO
     - 0x00010000
   * - 0x002
     - ``SOFT_RESET``
     - RW
     - ``[3:0]`` RX k held in reset, ``[7:4]`` TX k held in reset, ``[8]``
       SDRAM controller held in reset, ``[16]`` write 1 to reset ``clk_pkt``
       (self-clearing, reads 0). Every write loads ``[8:0]`` as well, so the
       host reads the register and writes back ``[8:0]`` with the bits it
       changes.
   * - 0x003
     - ``STATUS``
     - RO
     - ``[0]`` PLL lock, ``[4:1]`` RX clock alive k, ``[5]`` SDRAM ready
       (initialized and the ports open), ``[6]`` SDRAM down (controller in
       reset or not initialized), ``[9:7]`` DU 1 to 3 frozen. ``[5]`` and
       ``[6]`` both read 0 for a few microseconds while the ports reopen after
       a reset of ``clk_pkt``.
   * - 0x004
     - ``IRQ_STATUS``
     - W1C
     - ``[2:0]`` DU 1 to 3 frozen by its supervision timer, ``[3]`` SDRAM
       down, ``[7:4]`` RX clock k lost, ``[8]`` bearer stalled (a stall resend
       was sent, see ``STALL_TIMEOUT``), ``[9]`` counter event lost,
       ``[10]`` punt frame waiting (set when a frame is committed to the punt
       buffer), ``[11]`` punt frame dropped, buffer full, ``[12]`` inject
       frame sent
   * - 0x005
     - ``IRQ_ENABLE``
     - RW
     - same bits as ``IRQ_STATUS``
   * - 0x006
     - ``SDRAM_PHASE``
     - RW
     - write ``[0]`` = 1 moves the SDRAM clock one 250 ps step, later when
       ``[1]`` = 0 and earlier when ``[1]`` = 1; read ``[7:0]`` is the signed
       step count since ``reset_n`` or the last loss of PLL lock, which is not
       the offset from the nominal phase (SDRAM clock phase, below)
   * - 0x007
     - ``TIME_US``
     - RO
     - free-running microsecond count
   * - 0x010, 0x011
     - ``N3_MAC_HI``, ``N3_MAC_LO``
     - RW
     - card MAC on the N3 port, ``[15:0]`` and ``[31:0]``, first byte on the
       wire in ``N3_MAC_HI[15:8]``
   * - 0x012
     - ``N3_IP``
     - RW
     - card IPv4 address on N3, first byte on the wire in ``[31:24]``
   * - 0x013
     - ``REPORT_TEID_BASE``
     - RW
     - ``[31:11]`` of the F1-U TEIDs that carry reports
   * - 0x014
     - ``STALL_TIMEOUT``
     - RW
     - µs that sent data may stay unconfirmed with no resend queued before
       the PDU at window low is resent; 0 turns it off. The time is kept in
       64 µs units and rounded up, so the resend is due between T and
       T + 128 µs after the bearer's stall timer restarts (when window low
       moves, when a frame goes into an empty window and at a stall
       resend). Values above 1,048,448 act as 1,048,448.
   * - 0x020 + 0x10(k-1)
     - ``DUk_SRC_MAC_HI``, ``_LO``
     - RW
     - card MAC on DU port k (two words, laid out as ``N3_MAC``)
   * - 0x022 + 0x10(k-1)
     - ``DUk_DST_MAC_HI``, ``_LO``
     - RW
     - DU k MAC (two words, laid out as ``N3_MAC``)
   * - 0x024 + 0x10(k-1)
     - ``DUk_SRC_IP``
     - RW
     - card IPv4 address on DU port k, laid out as ``N3_IP``
   * - 0x025 + 0x10(k-1)
     - ``DUk_DST_IP``
     - RW
     - DU k IPv4 address
   * - 0x026 + 0x10(k-1)
     - ``DUk_REPORT_INTERVAL``
     - RW
     - µs; 0 turns supervision off. The timer runs only while a bearer of
       the DU has committed data that is not confirmed or a DL Flush that is
       not, or a COUNT of the DU was discarded since its last valid report,
       and is held at its start while the DU is frozen. It starts from a full
       interval whenever it starts to run and at each valid report, and the
       DU freezes three intervals after the later of the two.
   * - 0x027 + 0x10(k-1)
     - ``DUk_POLL_SHIFT``
     - RW
     - ``[3:0]``: poll when the unconfirmed window, counting the PDU of the
       frame being sent, exceeds ring size >> shift (ring 64, shift 2: the
       17th unconfirmed PDU is the first polled); 0 sets no poll flag,
       because that window never exceeds the ring size
   * - 0x028 + 0x10(k-1)
     - ``DUk_SLOT_QUOTA``
     - RW
     - ``[14:0]`` slots DU k may hold; 0 refuses every reserve of the DU
       (counter 23)
   * - 0x050
     - ``MDIO_LEFT_CMD``
     - RW
     - ``[4:0]`` register, ``[9:5]`` PHY address, ``[10]`` 1 read, 0 write;
       a write starts a frame on the left MDIO bus (PHY 0 and 1); read
       ``[31]`` busy
   * - 0x051
     - ``MDIO_LEFT_DATA``
     - RW
     - ``[15:0]`` data to write; holds the value read when a read frame ends
   * - 0x052, 0x053
     - ``MDIO_RIGHT_CMD``, ``MDIO_RIGHT_DATA``
     - RW
     - the same for the right bus (PHY 2 and 3)
   * - 0x054
     - ``PHY_RESET``
     - RW
     - ``[0]`` left PHYs held in reset, ``[1]`` right PHYs held in reset;
       0 drives ``phy_reset_left_n`` and ``phy_reset_right_n`` high
   * - 0x058 + k
     - ``RXk_DELAY``
     - RW
     - receive delay of PHY port k (0 N3, 1 to 3 DU k): ``[6:0]`` taps to
       apply to RXD and RX_CTL, 66 after ``reset_n``; read ``[14:8]`` taps
       applied, ``[15]`` busy (applied differs from ``[6:0]`` or a step is
       under way), ``[20:16]`` CFLAG of RXD0 to RXD3 and RX_CTL, set at tap
       127 (Receive delay, below)
   * - 0x080
     - ``TBL_CMD``
     - WO
     - ``[3:0]`` op, ``[7:4]`` table; a write starts the command
   * - 0x081
     - ``TBL_STATUS``
     - RO
     - ``[0]`` busy, ``[3:1]`` result of the last command, 0 while busy
   * - 0x082
     - ``TBL_ADDR``
     - RW
     - table index
   * - 0x088 to 0x08F
     - ``TBL_DATA0`` to ``TBL_DATA7``
     - RW
     - command data; lookup and read results land here
   * - 0x0C0
     - ``PUNT_HEAD``
     - RO
     - ``[31]`` a frame is waiting, ``[17:16]`` its port (0 N3, k DU k),
       ``[10:0]`` its length in bytes without FCS; 0 when no frame waits
   * - 0x0C1
     - ``PUNT_POP``
     - WO
     - any write frees the head frame; ignored when none waits
   * - 0x0C2
     - ``INJECT_CMD``
     - WO
     - ``[31]`` 1 sends the frame in the inject buffer, ``[17:16]`` port (0
       N3, k DU k), ``[10:0]`` length in bytes without FCS, 60 to 1,518; a
       write with ``[31]`` = 0 is ignored
   * - 0x0C3
     - ``INJECT_STATUS``
     - RO
     - ``[0]`` buffer free (``INJECT_DATA`` may be written), ``[1]`` a frame
       waits or is being sent, ``[2]`` the last ``INJECT_CMD`` with ``[31]``
       set was refused
   * - 0x100 to 0x17F
     - ``CNT0`` to ``CNT127``
     - RO
     - 32-bit event counters, wrapping
   * - 0x400 to 0x5FF
     - ``PUNT_DATA``
     - RO
     - word i of the head frame, first byte in ``[31:24]``; no side effect
   * - 0x600 to 0x7FF
     - ``INJECT_DATA``
     - WO
     - word i of the frame to send, first byte in ``[31:24]``

A reset of ``clk_pkt`` returns every register to 0 except ``SOFT_RESET[8:0]``,
``SDRAM_PHASE``, ``PHY_RESET`` and ``RXk_DELAY``, which hold other domains,
the PLL or the I/O cells and keep their values. ``reset_n`` and a loss of PLL
lock clear the first three and return ``RXk_DELAY`` to 66.

The specification fixes no starting value for the quotas and timers. The
table gives the values the testbench runs with and the rule each must meet,
which the host checks against its own DUs.

.. list-table:: Starting values
   :header-rows: 1

   * - Register
     - In the tests
     - Rule
   * - ``DUk_SLOT_QUOTA``
     - 9,000 per DU (27,000 of the 28,672 slots), and 24 and 64 in the two
       cases aimed at the quota
     - The three quotas together at most 28,672, so that a DU holding its
       whole quota never leaves another DU without a free slot (counter 25)
   * - ``DUk_POLL_SHIFT``
     - 0, with DUs that report every bearer every 100 µs to 1 ms on their
       own
     - A DU that reports only when polled needs 1 or more, which no test runs
   * - ``STALL_TIMEOUT``
     - 1,000 µs, 3,000 µs in the full-size cases, 300 to 5,000 µs in cases
       aimed at stalls and latency
     - Longer than the DU takes to confirm a PDU (its report interval and
       delivery), or PDUs about to be confirmed are resent
   * - ``DUk_REPORT_INTERVAL``
     - 0 in most cases, 2,000 µs with reports every 200 µs
       (``smoke_path``), 150 µs with reports every 100 µs (the freeze cases)
     - Longer than the longest gap between two valid reports of the DU,
       because three intervals without one freeze it
   * - ``IRQ_ENABLE``
     - 0x1FF
     - The bits the host services. It is 0 after every reset, so no
       interrupt reports a reset (Detecting a reset, below).

Byte order
~~~~~~~~~~

Every address register holds its field in wire order from the most
significant byte down. A MAC is written as ``HI[15:0]`` with the first byte
in ``HI[15:8]``, then ``LO[31:0]``, so 02:00:00:00:01:00 is 0x0200 and
0x00000100. An IPv4 address has its first byte in ``[31:24]``, so 10.0.0.1 is
0x0A000001. The parsers compare and the encapsulators send these words as
they stand.

SDRAM clock phase
~~~~~~~~~~~~~~~~~

The configured phase of ``clk_sdram`` is the nominal 4.00 ns after
``clk_125``, and the SDRAM budget (``sdram_budget.rst``, I/O timing) gives a
working range of −5 to +4 steps from it (2.75 to 5.00 ns). The PLL's reset is
tied low, so only loading the bitstream returns the phase to nominal. The
count that ``SDRAM_PHASE`` reads restarts from 0 at ``reset_n`` and at a loss
of PLL lock while the phase itself is kept, so after such a reset a count of
0 is not the nominal phase. A host that moves the phase keeps its own total of
the steps since configuration.

The host cannot read or write the SDRAM, so it has no test with which to pick
a phase. It leaves the nominal phase unless a board's measured delays, put
through the I/O timing of the SDRAM budget, call for another one.

Receive delay
~~~~~~~~~~~~~

Every RXD and RX_CTL pin of PHY port k passes through a delay cell in its I/O
cell before the input register, and ``RXk_DELAY[6:0]`` sets the number of
taps of all five. A tap is 25 ps (assumed), so the range is 0 to 3.175 ns.
The default of 66 taps centres the capture point for a PHY with its RX delay
on over the whole assumed clock insertion (``io_budget.rst``, RGMII receive),
and the bring-up sweep below finds the centre on each board.

The card keeps its own count of the taps applied, because the cells have no
read-out. A write above the applied count steps the cells up one tap at a
time, 108 ns a tap. A write below it loads tap 0 into the cells at once and
then steps up to the new value, so it takes up to 13.8 µs. ``[15]`` reads 1
until the applied count ``[14:8]`` equals ``[6:0]`` and the last step is
over. A write while busy replaces the target, and the sequence heads for the
new value from where it is. ``[20:16]`` show the range flag of each cell,
which is set exactly when the cell is at tap 127. After a write of 127 they
read 0x1F once busy clears, and after any other value they read 0. Any other
reading means that a cell missed a step.

Changing the delay moves the capture point of port k while frames arrive.
A frame received during a change may arrive with a bad FCS (``CNT4`` to
``CNT7``), be dropped as a runt or too long (``CNT8`` to ``CNT11``) or not be
seen at all, and it is never delivered. Frames already in the RX FIFO and the
other ports are not affected.

A reset of ``clk_pkt`` keeps ``RXk_DELAY`` and does not touch the cells, so
reception goes on through it. ``reset_n`` and a loss of PLL lock load tap 0
into every cell while the reset lasts and step each port to 66 within 7.3 µs
after it ends. A host that has swept the ports writes its own values again
after such a reset.

MDIO
~~~~

Each MDIO master sends a Clause 22 frame with a 32-bit preamble at an MDC of
``clk_pkt`` / 34 (2.45 MHz). A frame takes 64 MDC periods (26 µs). Writes to
the command or data register of a busy master are ignored.

Two PHYs share each bus, so they must answer different addresses. The card
takes any address in ``MDIO_*_CMD[9:5]``, and the straps on the board fix the
PHYs' addresses. The testbench places PHY k at address k:

.. list-table:: PHY addresses
   :header-rows: 1

   * - Bus
     - PHY
     - Address in the testbench
   * - left (``mdc_left``, ``mdio_left``)
     - PHY 0 (N3), PHY 1 (DU 1)
     - 0, 1
   * - right (``mdc_right``, ``mdio_right``)
     - PHY 2 (DU 2), PHY 3 (DU 3)
     - 2, 3

Many PHYs also answer address 0 as a broadcast, and on a shared bus both PHYs
would then answer it. A board whose PHYs do so straps PHY 0 to an address
other than 0 and 1, and the driver uses the addresses of the board.

Host tables
-----------

.. list-table:: Operations
   :header-rows: 1

   * - Table
     - Op
     - Action
   * - 1 cuckoo
     - 1 insert
     - ``DATA0`` TEID, ``DATA1[10:0]`` session
   * - 1 cuckoo
     - 2 delete
     - ``DATA0`` TEID
   * - 1 cuckoo
     - 3 lookup
     - ``DATA0`` TEID; a hit returns the TEID in ``DATA0`` and the session in
       ``DATA1[10:0]``
   * - 2 session record
     - 4 write, 5 read
     - ``ADDR`` session; ``DATA0[31]`` default valid, ``DATA0[10:0]`` default
       bearer; ``DATA1`` to ``DATA4``: ``[31]`` valid, ``[21:16]`` QFI,
       ``[10:0]`` bearer
   * - 3 bearer
     - 4 install, 5 read, 6 flush, 7 remove, 8 timer
     - ``ADDR`` bearer; ``DATA0`` config: ``[1:0]`` DU, ``[2]`` 18-bit SN,
       ``[3]`` SDAP header, ``[4]`` RLC AM, ``[9:5]`` NEA2 BEARER, ``[19:10]``
       UE key, ``[23:20]`` log2 ring size (4 to 15), ``[27:24]`` discard timer
       (below); ``DATA1`` ring base (entry index, aligned to the ring size);
       ``DATA2`` first COUNT. Op 8 takes only ``DATA0[27:24]``
   * - 4 UE key
     - 4 write
     - ``ADDR`` key index; ``DATA0`` to ``DATA3`` key bytes 0 to 15, byte 0 in
       ``DATA0[31:24]``; keys cannot be read back
   * - 5 DU TEID
     - 4 write, 5 read
     - ``ADDR`` bearer; ``DATA0`` F1-U TEID of the DU for that bearer
   * - 6 DU command
     - 8 freeze, 9 thaw, 6 flush
     - ``ADDR`` DU 1 to 3

A command is started by a write to ``TBL_CMD`` while ``TBL_STATUS`` is not
busy. Writes to ``TBL_CMD``, ``TBL_ADDR`` and ``TBL_DATA`` are ignored while
it is busy, so the command fields stay as written until the answer. A lookup
(op 3) or read (op 5) that ends with result 0 replaces all eight ``TBL_DATA``
words with the unit's answer, and words the operation does not return read as
0. Every other command leaves ``TBL_DATA`` as written. A table number outside
1 to 6 gives result 4 at once, and so does a unit that has not answered within
2^22 cycles of ``clk_pkt`` (50 ms).

.. list-table:: Results
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - not found
   * - 2
     - table full
   * - 3
     - already present
   * - 4
     - refused (bad argument, the unit is clearing or busy with the bearer,
       or no answer within 50 ms)

The result is ``TBL_STATUS[3:1]``, read once ``[0]`` is 0. Each command gives
these results:

.. list-table:: Results by command
   :header-rows: 1

   * - Table, op
     - Results
     - Result 4 comes from
   * - 1, 1 insert
     - 0 placed, 2 both buckets and the stash full, 3 already present, 4
     - the 2,048 cycles after a ``clk_pkt`` reset (retry)
   * - 1, 2 delete
     - 0 removed, 1 not found, 4
     - as for insert
   * - 1, 3 lookup
     - 0 found, 1 not found, 4
     - as for insert
   * - 2, 4 write and 5 read
     - 0, 4
     - ``ADDR`` 2,048 or more, or as for insert (retry)
   * - 3, 4 install
     - 0, 4
     - ``ADDR`` 2,048 or more or an argument outside the install checks below
       (do not retry), or an installed bearer that is still busy (retry, see
       Flush and remove)
   * - 3, 5 read, 6 flush, 7 remove
     - 0, 1 not installed, 4
     - ``ADDR`` 2,048 or more
   * - 3, 8 timer
     - 0, 1 not installed, 4
     - ``ADDR`` 2,048 or more, or a finite code while next to assign −
       confirmed ≥ 2^(SN length − 1) − 1 (retry after reports, or remove and
       install the bearer again)
   * - 4, 4 key write
     - 0, 4
     - ``ADDR`` 1,024 or more
   * - 5, 4 write and 5 read
     - 0, 4
     - ``ADDR`` 2,048 or more
   * - 6, 6 flush, 8 freeze, 9 thaw
     - 0, 4
     - ``ADDR`` other than 1 to 3
   * - any other op of tables 1 to 6, or a table outside 1 to 6
     - 4
     - the command itself (do not retry)

Tables 3, 4 and 6 take a command in the clearing after a ``clk_pkt`` reset
and answer it once the contexts are clear, so the clearing never gives them
result 4. A flush of a bearer that is already being flushed answers 0 and
changes nothing.

Bearer install and read
~~~~~~~~~~~~~~~~~~~~~~~

An install is refused with result 4, and changes nothing, unless all of
these hold:

* the DU (``DATA0[1:0]``) is 1 to 3;
* the log2 ring size (``DATA0[23:20]``) is 4 to 15;
* the ring base (``DATA1``) is a multiple of the ring size;
* the ring ends inside the ring area, base + size ≤ 1,015,808.

The card does not check that rings overlap, so the host keeps its own map of
the ring area and gives each bearer a block of its own. The UE key index,
the NEA2 BEARER value, the discard timer and the first COUNT take any value of
their fields.

The discard timer field holds the ``discardTimer`` of the bearer (TS 38.331,
``PDCP-Config``). Code 0 is infinity, so an install that leaves
``DATA0[31:24]`` at 0 gives a bearer whose SDUs never expire:

.. list-table:: Discard timer codes
   :header-rows: 1

   * - ``DATA0[27:24]``
     - Timer
   * - 0
     - infinity
   * - 1 to 8
     - 10, 20, 30, 40, 50, 60, 75, 100 ms
   * - 9 to 15
     - 150, 200, 250, 300, 500, 750, 1,500 ms

An SDU is discarded no earlier than its timer after its reserve and, with at
most 64 bearers expiring in one pass of the ageing scan, no later than 2.2 ms
after that (specification, section PDCP discard timer, for the bound and its
worst case). Op 8 changes the timer of an installed bearer in place. It applies
to the SDUs already queued from the next comparison on. ``DATA0[31:28]`` are
ignored. A finite code is refused (result 4) while next to assign is 2^(SN
length − 1) − 1 or more past the last confirmed COUNT + 1, so a bearer that
queued that far under an infinite timer needs reports that move confirmed
first. A flush does not help, because it leaves next to assign at next new,
which can itself stand at the cap. Otherwise the host removes the bearer and
installs it again with the finite code.

A bearer with a finite timer needs 18-bit SNs whenever its PDU rate times the
UE's t-Reordering (plus the F1 delay) can reach 2,047 PDUs. The card keeps
every COUNT it sends within 2^(SN length − 1) of the last confirmed COUNT, but
a discarded COUNT that never reached the UE holds the UE's receive window
back until t-Reordering runs out (specification, Positions).

A read (op 5) of an installed bearer returns:

.. list-table:: Bearer read
   :header-rows: 1

   * - Word
     - Contents
   * - ``DATA0``
     - the config as installed, ``[27:0]`` as in the install, with the discard
       timer as last set by install or op 8
   * - ``DATA1``
     - ring base as installed
   * - ``DATA2``
     - next to assign, the COUNT of the next reserve
   * - ``DATA3``
     - window low, the oldest COUNT the window still holds
   * - ``DATA4``
     - next new, the next COUNT to send for the first time
   * - ``DATA5`` to ``DATA7``
     - 0

The three COUNTs are full 32-bit values. A bearer that is not installed
answers 1 and leaves ``TBL_DATA`` as written.

Flush and remove
~~~~~~~~~~~~~~~~

A flush (op 6) or remove (op 7) of a bearer is answered once the flush has
started. From then on reserves of the bearer are refused and its dequeues
stop. The flush then waits for the bearer's earlier reserves to commit and
walks its ring, which can outlast the command by a long time.

* Every slot of the window returns to the free map and to the DU's slot
  count. Sent PDUs that no report confirmed go with it, and the bearer's
  next frames carry DL Flush with next new − 1, whatever its discard timer,
  until a report's h reaches it.
* A remove has ended when a read of the bearer answers 1. Its ring and its
  number may be reused from then on.
* The end of a flush shows in no register. The bearer takes packets again by
  itself once it has ended. A host that installs the bearer again after a
  flush repeats the install while it answers 4, which it does until the walk
  has ended, having checked the arguments first.
* A DU flush (table 6 op 6) flushes the DU's bearers one by one and is
  answered once it has passed the last of them. Their walks may still run.

Command times
~~~~~~~~~~~~~

A command is answered within the times below, counted from the write of
``TBL_CMD``. They follow from the units (``units.rst``) and are not measured.

.. list-table::
   :header-rows: 1

   * - Table, op
     - Normal
     - Longest
   * - 1, 1 insert
     - 7 cycles
     - about 170 cycles (2 µs) for a chain of 32 displacements that ends in
       the stash, up to twice that while lookups take every other cycle of
       the memories
   * - 1, 2 delete and 3 lookup, and table 2
     - under 10 cycles
     - a few tens of cycles while entries move back from the stash after a
       delete
   * - 3, any
     - one bearer_ctx operation behind the one under way, under 20 cycles
     - 24.6 µs in the clearing after a ``clk_pkt`` reset, and while the
       SDRAM is down until the bearer's abort step
   * - 4, 4
     - 2 cycles
     - 24.6 µs in the clearing
   * - 5, any
     - 3 cycles
     - 3 cycles
   * - 6, 8 and 9
     - 2 cycles
     - 24.6 µs in the clearing
   * - 6, 6
     - 2,048 operations, 172 µs
     - about 370 µs at N3 line rate, because reserves (at most one per 3
       operations) and forced reports (one per 5) go first. While the SDRAM
       is down it follows the abort sweep, at least 172 µs more.

A unit that has not answered within 2^22 cycles (50 ms) is given up with
result 4. A later answer from that unit would then be taken as the answer to
the next command, with that command's fields. No unit comes near the time-out
in normal running, so the host treats a result 4 that took 50 ms as a fault,
resets ``clk_pkt`` (``SOFT_RESET[16]``) and installs everything again. A
refused command answers within the normal times above, which is how the two
are told apart.

N3 TEIDs
~~~~~~~~

The two cuckoo hashes are invertible on every window of 20 consecutive TEID
bits (``units.rst``, Lookup), so TEIDs that differ only in one such window
never share both buckets. We advise handing out the card's N3 TEIDs from one
range of 2^20, for instance with ``TEID[31:20]`` fixed. TEIDs that share both
buckets have only the four places of their buckets and the four of the
stash, so a ninth is refused with result 2 even in an empty table.

The TEID on which a DU sends its reports for bearer b is
``REPORT_TEID_BASE[31:11]`` with b in ``[10:0]``. The host passes it to the
DU through the central unit's control plane, and writes the DU's own F1-U
TEID of the bearer into table 5.

Limits
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Range
   * - ``TBL_ADDR`` of tables 2, 3 and 5 (session, bearer)
     - 0 to 2,047
   * - ``TBL_ADDR`` of table 4 (UE key)
     - 0 to 1,023
   * - ``TBL_ADDR`` of table 6 (DU)
     - 1 to 3
   * - TEIDs in table 1
     - 2,048 sessions in 4,096 bucket places and a stash of 4
   * - QFI pairs per session record
     - 4, QFI 0 to 63, and a default bearer
   * - slots
     - 28,672 in all, ``DUk_SLOT_QUOTA`` 0 to 32,767
   * - ring size
     - 16 to 32,768 entries, a power of two
   * - ring area
     - entries 0 to 1,015,807, each ring aligned to its size
   * - unconfirmed PDUs per bearer
     - 2,048 (12-bit SN) or 131,071 (18-bit SN), and the ring size
   * - COUNTs assigned past the last confirmed one, finite discard timer
     - 2,047 (12-bit SN) or 131,071 (18-bit SN); the next reserve is refused
       (counter 22)
   * - ``STALL_TIMEOUT``
     - 0 (off), or 1 to 1,048,448 µs; it must be on to repeat a lost frame
       that carried only DL Flush
   * - ``DUk_REPORT_INTERVAL``
     - 0 (off), or 1 to 2^32 − 1 µs
   * - ``DUk_POLL_SHIFT``
     - 0 to 15

Bring-up
--------

The host brings the card up in this order. The times are those of the RTL
except the PLL lock time, which is assumed (``io_budget.rst``).

#. Wait until the card is configured (``pins.rst``, Configuration). Until
   then the host keeps ``qspi_sck`` low and ``qspi_cs_n`` high, drives no
   ``qspi_io`` line and ignores ``irq_n``.
#. If the host drives ``reset_n``, it releases it while ``qspi_cs_n`` is high.
   The card holds every domain in reset until the PLL has been locked for
   1,024 oscillator cycles (41 µs), and the lock takes up to 15 ms.
#. Read ``ID`` until the read status is 0xA1 or 0xA9 and the word is
   0x48435550. Reads give 0xA0 until ``clk_pkt`` runs and the reset ends, and
   0xA2 for 64 cycles after, while the counter and configuration memories
   are cleared.
#. Read ``STATUS`` until ``[0]`` (PLL lock) and ``[5]`` (SDRAM ready) are
   set. The SDRAM init starts with a 200 µs power-up wait, so ``[5]`` comes
   about 200 µs after the reset ends, and ``[6]`` is set until then. The card
   refuses packets (counter 24) for 256 cycles more.
#. The session table and the bearer contexts clear themselves in the 2,048
   cycles (24.6 µs) after the reset. Tables 1 and 2 answer 4 meanwhile, so the
   host waits that long after the first valid read or retries them.
#. Write the registers: ``N3_MAC``, ``N3_IP``, ``REPORT_TEID_BASE``,
   ``STALL_TIMEOUT`` and the three DU blocks with their quotas.
#. Bring up the PHYs (below).
#. Write ``RXk_DELAY`` of each port with the value found for the board (Receive
   delay sweep, below), or leave the default of 66.
#. Install keys, bearers, DU TEIDs and sessions (Installing and removing).
#. Clear ``IRQ_STATUS`` by writing ones to every bit, then write
   ``IRQ_ENABLE``.

No reset of the card resets the PHYs, so after one the host starts at step 3
and may skip the PHYs. A reset of ``clk_pkt`` alone keeps ``RXk_DELAY``, and
after ``reset_n`` or a loss of lock the host writes the delays again.

PHY bring-up
~~~~~~~~~~~~

The driver brings up each PHY over MDIO. An MDIO write is a write of
``MDIO_*_DATA`` and then ``MDIO_*_CMD`` with ``[10]`` = 0, and a read is a
write of ``MDIO_*_CMD`` with ``[10]`` = 1. Either way the host then reads
``MDIO_*_CMD`` until ``[31]`` is 0, about 26 µs, and a read's data is then in
``MDIO_*_DATA``. The registers named below are the standard ones of IEEE
802.3 clause 22, and the delay settings are in each PHY's own registers or
straps.

#. Write ``PHY_RESET`` = 3 to hold the four PHYs in reset, wait the PHY's
   reset pulse width, write 0 and wait the PHY's time from reset to its first
   MDIO access. Both times are in the PHY's data sheet. The card holds no
   timer for them.
#. Read registers 2 and 3 (PHY identifier) of each PHY at its address
   (MDIO, above) to see that it answers.
#. Set the internal RX delay on and the internal TX delay on, unless the
   board's straps already do. The receive budget of ``io_budget.rst`` and
   the default of ``RXk_DELAY`` assume the RX delay on, and the card's TXC is
   edge aligned.
#. Advertise 1000BASE-T full duplex alone: clear the 10 and 100 Mb/s
   abilities in register 4, set only the 1000BASE-T full-duplex bit in
   register 9, and restart autonegotiation in register 0.
#. Wait for the link: register 1 bit 2 (read twice, because it latches a
   loss), and the resolved speed and duplex in register 10 or the PHY's own
   status register. ``STATUS[4:1]`` shows that the PHY's RXC runs.

A link at another speed or in half duplex is not supported, and the driver
takes it down and tries again.

Receive delay sweep
~~~~~~~~~~~~~~~~~~~

The default delay rests on an assumed clock insertion inside the card, so on
each new board, and whenever the PHY or its setting changes, the host sweeps
the delay of each port once its link is up and keeps the result. The ports
are independent and can be swept together. Port k needs frames coming in
while it is swept: for the N3 port from the core, for a DU port the DU's
reports or any other frames its peer sends.

#. Write ``RXk_DELAY`` = 0 and read it until ``[15]`` is 0.
#. For each tap t from 0 to 127:

   a. write ``RXk_DELAY`` = t and read it until ``[15]`` is 0 and ``[14:8]``
      is t. A step up takes 108 ns, so this is usually the first read;
   b. wait 20 µs, for a frame cut by the step to end and reach its counter;
   c. read counters k (good frames), 4 + k (FCS errors) and 8 + k
      (dropped);
   d. wait while at least 1,000 frames arrive, then read the three counters
      again. Tap t passes when the good count rose by 1,000 or more and the
      other two did not move.

#. Take the longest run of passing taps, from a to b, and write
   ``RXk_DELAY`` = (a + b) / 2, rounded down.

At t = 127 the host can also check the cells: ``[20:16]`` must read 0x1F, and
at 126 they must read 0. A PHY that meets the RGMII figures with its RX delay
on passes at least 63 consecutive taps, and with the assumed insertion the
run lies inside taps 14 to 117 (``io_budget.rst``). A run that starts at tap
0 or ends at tap 127 reaches past the delay range, so its middle is not the
centre of the window. A PHY with its RX delay off gives such a run, so the
host first checks the PHY setting. If the setting is right, it takes the tap
32 in from the edge that it saw, or the end of the range if that is nearer.

Installing and removing
-----------------------

The host installs a flow in this order, so that no packet finds part of its
path missing:

#. the UE key (table 4);
#. the bearer (table 3 op 4), then its DU TEID (table 5);
#. the session record (table 2), then the N3 TEID (table 1 op 1). The TEID
   goes last, because packets are looked up from the moment it is in.

It takes a flow down in the reverse order:

#. delete the N3 TEID (table 1 op 2). Packets already past the lookup go on;
#. remove the bearer (table 3 op 7) and read it until it answers 1;
#. reuse the session record, the bearer number and its ring only after that.

A key write applies to the reserves that follow its answer. A record that a
TEID still points at is rewritten only as the Ordering section describes
(write the new record before the insert, delete the TEID before rewriting the
record).

DU supervision
--------------

While a bearer of DU k has committed data that is not confirmed, or has a DL
Flush that the DU has not confirmed (a COUNT that was sent and then discarded
above the last confirmed one), and from a discard of any COUNT of DU k, sent or
not, until the DU's next valid report, the DU freezes when three
``DUk_REPORT_INTERVAL`` pass without a valid report from it. Its bearers then send nothing, reserves for them are refused (counter
24), ``STATUS[6+k]`` and ``IRQ_STATUS[k-1]`` are set and ``irq_n`` falls if
that bit is enabled. Reports from the DU are still applied, and the other DUs
carry on. The host then:

#. reads ``IRQ_STATUS``, writes the bits it read back to clear them, and
   reads ``STATUS[9:7]`` for the DUs that are frozen. An event between the
   read and the clear is cleared with the bit, so ``STATUS`` is the record;
#. finds out why the DU fell silent, for instance from ``STATUS[4:1]``, the
   report counters (28 to 33) and the PHY over MDIO;
#. flushes the DU (table 6 op 6, ``ADDR`` k) and waits for result 0. The
   flush empties the windows of the DU's bearers, and their COUNTs that were
   never sent are assigned again;
#. thaws the DU (table 6 op 9) and reads ``STATUS`` again. A freeze in the
   same cycle as the thaw wins, and the host then thaws again once it has
   handled the new interrupt.

After the flush, reports that still name an h from before it are taken as
window low − 1, so the DU gets credit back (specification, Supervision,
freeze, flush and thaw). The timer is held while the DU is frozen, and after
the thaw it runs again whenever a bearer of the DU has committed data that is
not confirmed. The host can also freeze a DU itself (table 6 op 8), which it
does before it changes the DU's address registers (Ordering).

Detecting a reset
-----------------

A reset of ``clk_pkt``, from ``SOFT_RESET[16]``, ``reset_n`` or a loss of
PLL lock, returns every register (``IRQ_ENABLE`` included), the tables and
the counters to their reset values (specification, Resets). No interrupt
reports it, so the host looks for it:

* ``IRQ_ENABLE``, which the host keeps non-zero, reads 0 after any such
  reset. The host checks it when it services an interrupt and on a timer of
  its own;
* ``TIME_US`` starts again from 0, and wraps only after 71.6 minutes;
* a read during the reset gives 0xA2, and a write dropped then sets bit 3 of
  the next read status.

A reset of ``clk_pkt`` alone keeps ``SOFT_RESET[8:0]``, ``PHY_RESET``,
``RXk_DELAY`` and the ``SDRAM_PHASE`` count. ``reset_n`` and a loss of lock
clear those too, return ``RXk_DELAY`` to 66 and run the SDRAM init again, so
``STATUS[5]`` stays 0 for about 200 µs after it.
After any of them the host runs the bring-up again from step 3.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Index
     - Event
   * - 0 to 3
     - MAC k good frames received
   * - 4 to 7
     - MAC k FCS errors
   * - 8 to 11
     - MAC k frames dropped (FIFO full, runt, too long)
   * - 12 to 15
     - MAC k frames sent
   * - 16
     - N3 frames accepted
   * - 17
     - N3 frames punted (for the host)
   * - 18
     - N3 IPv4 header checksum errors
   * - 19
     - N3 frames dropped as malformed or not GTP-U
   * - 20
     - unknown TEID
   * - 21
     - unmapped QFI with no default bearer
   * - 22
     - reserve refused, ring full, or next to assign at the last confirmed
       COUNT + 2^(SN length − 1) for a bearer with a finite discard timer
   * - 23
     - reserve refused, DU slot quota
   * - 24
     - reserve refused, bearer not installed or DU frozen
   * - 25
     - reserve refused, no free slot
   * - 26
     - PDUs committed
   * - 27
     - commits discarded (SDRAM down, flush)
   * - 28 to 30
     - DU k valid reports: well formed, for a bearer of that DU, and with h
       accepted or absent (each restarts the DU's supervision timer)
   * - 31 to 33
     - DU k malformed reports, every refused report (each also counts once in
       67 to 78)
   * - 34 to 36
     - DU k reports with h out of range
   * - 37 to 39
     - DU k lost ranges merged (queue full)
   * - 40 to 42
     - DU k resends from window low (run history exceeded)
   * - 43 to 45
     - DU k DL USER DATA frames sent, with or without a PDU
   * - 46 to 48
     - DU k retransmitted frames sent
   * - 49 to 51
     - DU k stall resends (``STALL_TIMEOUT``)
   * - 52
     - N3 frames dropped, SDU or descriptor buffer full
   * - 53
     - N3 frames dropped, shorter than their IPv4 total length
   * - 54
     - N3 frames dropped, UDP or GTP-U length disagrees with the IPv4 length
   * - 55
     - N3 frames dropped, longer than their IPv4 total length beyond Ethernet
       padding
   * - 56 to 59
     - port k punt frames dropped, punt buffer full (k = 0 N3, 1 to 3 DU k)
   * - 60 to 63
     - port k frames injected and sent (k = 0 N3, 1 to 3 DU k)
   * - 64 to 66
     - DU k frames punted (kept for the host)
   * - 67 to 69
     - DU k reports refused, Ethernet or IPv4 header (tags, version, IHL,
       checksum, fragment, length, broadcast destination)
   * - 70 to 72
     - DU k reports refused, UDP (length, checksum)
   * - 73 to 75
     - DU k reports refused, GTP-U header or extension header chain (TEID and
       bearer of another DU included)
   * - 76 to 78
     - DU k reports refused, NR RAN container (PDU type, spare bits, length,
       ranges)
   * - 79 to 81
     - DU k COUNTs discarded by their timer before they were sent
   * - 82 to 84
     - DU k COUNTs discarded by their timer after they were sent
   * - 85 to 87
     - DU k DL USER DATA frames sent with DL Flush
   * - 88 to 90
     - DU k DL USER DATA frames sent without a PDU
   * - 91 to 127
     - reserved, read 0

Counters 79 to 84 count one COUNT each. A discard step can drop up to eight
at once, so bearer_ctx keeps a 16-bit pending count per counter and gives one
event every 12 cycles from it. A count reaches its counter within 12 cycles
for each COUNT ahead of it in that pending count.

An event reaches its counter within 40 cycles of ``clk_pkt`` (0.5 µs). A host
read takes the whole 32-bit word from the counter memory while no update is in
flight, so it never returns a torn value. A read that races an update returns
the old value, and the event shows in the next read. A reset of ``clk_pkt``
clears every counter. No event is lost while each source pulses at most once
every 12 cycles, and a lost event sets ``IRQ_STATUS[9]``.

Punt and inject buffers
-----------------------

Frames for the host are kept in the punt buffer, and the host sends its own
frames through the inject buffer. Both are read and written word by word over
QSPI, with the first byte of a frame in ``[31:24]`` of word 0.

The N3 parser punts ARP (broadcast or to ``N3_MAC``), ICMP to ``N3_IP``, and
GTP-U on UDP 2152 to ``N3_IP`` that is not a G-PDU (echo request and response,
error indication, end marker). Each report parser punts ARP, ICMP and every
frame that is not a report candidate, that is not UDP 2152 to ``DUk_SRC_IP``.
Frames to another unicast MAC are dropped. A punted frame is kept whole as
received (Ethernet header and VLAN tag on, FCS off), up to 1,518 bytes.

Reading punted frames
~~~~~~~~~~~~~~~~~~~~~

``IRQ_STATUS[10]`` is set each time a frame is committed to the buffer. The
host then works through the waiting frames:

1. Read ``PUNT_HEAD``. If ``[31]`` is 0 no frame waits.
2. Read ``PUNT_DATA`` words 0 to ceil(length / 4) - 1. Bytes past the length
   in the last word, words past the frame and every word while no frame waits
   read 0. A read may be repeated and returns the same word.
3. Write ``PUNT_POP``. The next frame is at the head when the next access
   arrives.

The head frame stays at the head until it is popped, whatever arrives
meanwhile. Frames of one port come to the head in arrival order. Between
ports the order is free (the buffer serves them round robin).

Each port has its own ring of 4,096 bytes and 32 frames. A frame that finds no
room in its port's ring is dropped, counted in ``CNT56`` to ``CNT59`` and sets
``IRQ_STATUS[11]``. The other ports are not affected. Frames that are not
punted never take room.

Sending a frame
~~~~~~~~~~~~~~~

1. Read ``INJECT_STATUS`` until ``[0]`` (free) is 1.
2. Write the frame into ``INJECT_DATA`` words 0 to ceil(length / 4) - 1,
   Ethernet header first and without FCS. A multi-word write is the fastest
   way. Bytes past the length are not sent.
3. Write ``INJECT_CMD`` with ``[31]`` set, the port and the length.

The card then sends the frame on that port with preamble and FCS. The length
must be 60 to 1,518 bytes, because the card does not pad an injected frame. A
command with a length out of range, or given while the buffer holds a frame,
is refused: it sets ``INJECT_STATUS[2]`` and changes nothing else. An accepted
command clears ``[2]``. Writes to ``INJECT_DATA`` while the buffer is not free
are dropped.

A frame goes out on its port between two data frames, never inside one. If a
DL USER DATA frame has started, the injected frame follows it. The frame is
sent when its last word has gone into the transmitter's FIFO. Then
``CNT60`` to ``CNT63`` count it, ``IRQ_STATUS[12]`` is set and the buffer is
free again. The MAC counts it among its frames sent (``CNT12`` to ``CNT15``)
when it leaves the PHY interface. The N3 port carries only injected frames.

Resets
~~~~~~

* A reset of ``clk_pkt`` empties the punt buffer and the inject buffer and
  ends a frame being injected. The part of it already in the TX FIFO is
  dropped, so no cut frame goes out.
* While transmitter k is in reset its FIFO refuses words, so a frame for port
  k waits in the inject buffer (status busy) and goes out after the release.
  A frame already in the TX FIFO when the reset comes is dropped although it
  was counted as sent. The frame being sent is cut (TX_EN falls without
  TX_ER), so the link partner sees a bad FCS.
* A reset of receiver k drops only the frame being received, which never
  reaches the punt buffer.

Frames on the wire
------------------

A DL USER DATA frame to DU k is laid out as below when it carries no DL
Flush. Every multi-byte field is big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0 to 13
     - Ethernet
     - ``DUk_DST_MAC``, ``DUk_SRC_MAC``, 0x0800
   * - 14 to 33
     - IPv4
     - 0x45, 0x00, total length, ID 0, 0x4000 (DF), TTL 64, protocol 17,
       header checksum, ``DUk_SRC_IP``, ``DUk_DST_IP``
   * - 34 to 41
     - UDP
     - 2152, 2152, length, checksum 0
   * - 42 to 49
     - GTP-U
     - 0x34, 0xFF, length (bytes after byte 49), the bearer's DU TEID
   * - 50 to 53
     - GTP-U optional fields
     - sequence 0, N-PDU 0, next extension 0x84
   * - 54 to 61
     - NR RAN container
     - length 2, DL USER DATA octets 1 to 5, padding 0, next extension 0
   * - 62 onwards
     - PDCP PDU
     - as stored in the slot

DL USER DATA octet 1 carries PDU type 0 in ``[7:4]``, DL Flush in ``[1]`` and
Report Polling in ``[0]``, with the spare bit and DL Discard Blocks 0. Octet 2
carries the retransmission flag in ``[0]`` and is 0 otherwise, so the user data
existence flag ``[2]`` is 0 on every frame. Octets 3 to 5 carry the bearer's
NR-U SN of this frame. The PDCP PDU is the data PDU header (12-bit SN: 0x8 and
SN[11:8], SN[7:0]; 18-bit SN: 0x80 or SN[17:16], SN[15:0]), then the SDAP
header (RDI 0, the container's RQI, QFI) when the bearer has one, then the SDU
ciphered with 128-NEA2 (KEY the UE key, COUNT, BEARER from the bearer's
config, DIRECTION 1). Frames under 60 bytes are padded by the MAC.

A frame with DL Flush set carries the DL discard NR PDCP PDU SN right after
octet 5, as TS 38.425 section 5.5.2.1 places it, and the container grows by
one 4-byte unit. Bytes 0 to 53 are as above, and the IPv4, UDP and GTP-U
lengths each count the 4 bytes more.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 54 to 59
     - NR RAN container
     - length 3, DL USER DATA octets 1 to 5
   * - 60 to 62
     - DL discard NR PDCP PDU SN
     - the PDCP SN, 12 or 18 bits, zero-extended to 24
   * - 63 to 65
     - NR RAN container
     - padding 0, 0, next extension 0
   * - 66 onwards
     - PDCP PDU
     - as stored in the slot

A frame without a PDU ends after its container, so it is 62 bytes long, or 66
with DL Flush. Its IPv4 total length is 48 (52), its UDP length 28 (32) and its
GTP-U length 12 (16). It takes an NR-U SN like every frame and needs no MAC
padding.

A report from DU k is a G-PDU on UDP 2152 to ``DUk_SRC_IP`` with no T-PDU,
whose extension chain has an NR RAN container (0x84) with a DL DATA DELIVERY
STATUS. Octet 1 carries PDU type 1 in ``[7:4]``, Highest Transmitted NR PDCP SN
Ind ``[3]``, Highest Delivered NR PDCP SN Ind ``[2]``, Final Frame Ind ``[1]``
and Lost Packet Report ``[0]``. Octet 2 carries Data Rate Ind ``[3]``,
Retransmitted NR PDCP SN Ind ``[2]``, Delivered Retransmitted NR PDCP SN Ind
``[1]`` and Cause Report ``[0]``; a report with any of ``[7:4]`` set is
malformed. The fields follow in this order, each present when its indication is
set: desired buffer size (4 octets, always), desired data rate (4), number of
lost NR-U SN ranges (1) and the ranges (start and end, 3 octets each), highest
delivered NR PDCP SN (3), highest transmitted NR PDCP SN (3), cause value (1),
highest delivered retransmitted NR PDCP SN (3), highest retransmitted NR PDCP
SN (3). The card uses the highest delivered SN for an RLC AM bearer and the
highest transmitted SN for an RLC UM bearer, the desired buffer size and the
lost ranges, and skips the rest.

Frames the card takes
---------------------

Both kinds of port take at most one VLAN tag, IPv4 with or without options,
and a GTP-U extension chain in which headers of other types may come before
or after the container and are skipped by their length. A DU port also reads
behind a second tag, so that a report with two tags is refused rather than
passed to the host. Every frame that a parser takes also goes to the punt
buffer, which keeps it for the host when the parser says so and discards it
otherwise. The card's N3 MAC is the one in ``N3_MAC_HI`` and ``N3_MAC_LO``
(``N3_MAC`` below).

The frame length is the byte count without FCS. A frame matches its datagram
when the frame length equals the Ethernet header (14 bytes, plus 4 per tag)
plus the IPv4 total length. A frame of at most 60 bytes (64 with one tag, 68
with two) may also carry padding after the datagram. Any other frame is short
(fewer bytes than the datagram) or over-long (more).

N3 port
~~~~~~~

Each N3 frame is counted in exactly one of counters 16 to 19 and 52 to 55,
from the first row that matches. An accepted frame then goes on to the lookup
and reserve counters (20 to 25).

.. list-table::
   :header-rows: 1

   * - Frame
     - Outcome
     - Counter
   * - ARP to broadcast or to ``N3_MAC``
     - kept for the host
     - 17
   * - another destination, or not IPv4 behind at most one tag
     - dropped
     - 19
   * - G-PDU to ``N3_MAC`` and ``N3_IP`` that passes every check below
     - accepted
     - 16
   * - such a G-PDU while the SDU or descriptor buffer is full
     - dropped
     - 52
   * - complete IPv4 header with a bad checksum
     - dropped
     - 18
   * - good IPv4 header to ``N3_IP``, frame short
     - dropped
     - 53
   * - good IPv4 header to ``N3_IP``, frame over-long
     - dropped
     - 55
   * - UDP to port 2152 with a UDP length other than the IPv4 total length −
       4 × IHL, or GTP-U (version 1, PT 1) with a length other than the UDP
       length − 16
     - dropped
     - 54
   * - IPv4 to ``N3_IP`` that is not a fragment, carrying ICMP, or GTP-U on
       port 2152 with message type echo request (1), echo response (2), error
       indication (26) or end marker (254)
     - kept for the host
     - 17
   * - anything else (fragments, other ports, other GTP-U messages, a broken
       extension chain, no PDU session container, an uplink container, an
       empty or over-long T-PDU)
     - dropped
     - 19

The checks of a G-PDU are those of the N3 frames section of the
specification: version 4, IHL 5 or more, MF clear and offset 0, protocol 17,
port 2152, GTP-U version 1, PT 1, E set, message type 255, one PDU session
container of PDU type 0, and a T-PDU of at least one byte. A short, over-long or
length-mismatched frame never takes a COUNT or a slot and nothing of it reaches
a DU.

DU ports
~~~~~~~~

A frame to neither ``DUk_SRC_MAC`` nor broadcast is dropped and not counted.
A report candidate is IPv4 to ``DUk_SRC_IP`` with protocol 17 and UDP
destination port 2152 (a frame whose IPv4 version or IHL is broken, or that
ends before the UDP header, is taken as a candidate when its address and
protocol match). Every other frame to ``DUk_SRC_MAC`` or broadcast, ARP and
ICMP included, is kept for the host and counted in 64 to 66. A candidate is
never kept. It is applied when it passes every check, and otherwise refused,
counted in 31 to 33 and in the one group of 67 to 78 that holds its first
fault, in this order:

#. Ethernet and IPv4: broadcast destination, two tags, version other than 4,
   IHL under 5, total length under the header, bad header checksum, a
   fragment, a frame that is short or over-long.
#. UDP: a UDP length other than the IPv4 total length − 4 × IHL or under 8, a
   checksum that is not 0 and is wrong.
#. GTP-U: version other than 1, PT 0, E 0, message type other than 255, a
   length other than the UDP length − 16 or under 4, ``TEID[31:11]`` other
   than ``REPORT_TEID_BASE[31:11]``, an extension header of length 0 or past
   the GTP-U length, no NR RAN container or two of them, bytes after the
   chain, or a bearer (``TEID[10:0]``) not installed on DU k.
#. NR RAN container: PDU type other than 1, a spare bit of octet 2 set,
   fields that do not end 0 to 3 bytes before the container's last byte, a
   lost range whose ``(end - start) mod 2^24`` is 2^23 or more.

A refused report changes nothing. It gives no credit, trims nothing, queues
no range and does not restart the supervision timer.

Ordering
--------

Where two requests can meet on one address or resource, the outcome is fixed
as below. Where the order is free, either outcome is correct and the
testbench accepts both. The last column names the case of ``testbench.rst``
that drives the meeting, or says that none does. A ``clk_pkt`` cycle is 12 ns.

Every operation on a bearer context (reserve, commit, dequeue, report,
credit, end of a range mapping, completion of a new-data ring read, timer
kick, host command and abort step) runs alone in the bearer_ctx engine, so
two of them on one bearer take effect in the order in which the engine picks
them. Most rows below follow from that.

Host tables and the data path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - Requests that meet
     - Outcome
     - Held by
     - Case
   * - Host insert of a TEID and a lookup of the same TEID
     - A lookup whose bucket read comes before the insert's write misses and
       is counted as unknown TEID, one that reads after it finds the session.
       A lookup given after the insert's answer always hits. The order is
       free in between.
     - A lookup samples both buckets, the stash and the in-flight entry at
       one edge.
     - None. ``host_races_line_rate`` inserts and deletes only TEIDs that
       carry no traffic.
   * - Cuckoo displacement and a lookup of a displaced TEID
     - The lookup always finds the TEID.
     - At every edge an installed entry lives in exactly one place (a
       bucket, the stash or the in-flight register), and lookups compare all
       of them.
     - ``host_races_line_rate`` (32 displacements of TEIDs that carry
       traffic, at 64-byte line rate)
   * - Host delete and a lookup of the same TEID
     - A lookup that reads before the delete's write finds the session, one
       that reads after misses. A lookup given after the delete's answer
       always misses. Packets already past the lookup are not affected.
     - As for an insert
     - None, as for an insert
   * - Session record write and a lookup of that session
     - The lookup sees the whole old record or the whole new one. It reads
       the record three cycles after the buckets, so a write in between
       applies to a lookup that found the TEID before it. To remap a TEID
       without a window, the host writes the new record before it inserts the
       TEID, and deletes the TEID before it rewrites or reuses the record.
     - A record is one memory word.
     - None. No case writes a record under traffic.
   * - Bearer install and a reserve of that bearer
     - A reserve before the install is refused and counted in 24. One after
       it takes the first COUNT.
     - Both are engine operations.
     - None. Every case installs before its traffic.
   * - Bearer install on an installed bearer
     - Refused with result 4 while the ring holds an entry that the trim
       walker has not read, a flush or walk is under way, a report of the
       bearer is being mapped, or a reserve or new-data ring read of it is
       open. Otherwise accepted as a fresh install (NR-U SN 0, credit 0),
       and resends still queued for the bearer are dropped at dequeue.
     - The install operation checks the context.
     - None
   * - Bearer flush or remove and its packets in flight
     - The command is one engine operation and is answered when the flush
       starts. The flush waits for reserves made before it to commit, walks
       the ring up to next to assign, and then sets every position to next
       new, so the COUNTs that were never sent are assigned again. While it
       runs, reserves of the bearer are refused (counter 24) and its
       dequeues give ``eg_ok`` = 0. Dequeues made before it complete, and
       the slots they read are freed only after their tickets retire. A
       remove then marks the bearer not installed.
     - Flush phases of the context, read tickets
     - ``flush_skips_counts``, ``flush_long_queue_keeps_count`` (committed
       PDUs never sent), ``flush_stale_h_no_credit`` (a sent PDU in flight).
       No case flushes with a reserve not yet committed or sends a packet
       while the walk runs.
   * - Install, read or flush right after a flush or remove of the same
       bearer
     - A long walk outlasts the command. Until it ends an install answers 4,
       a read still finds the bearer, and a second flush changes nothing.
       Once a remove has ended, an install is accepted at once, even while a
       report of the old bearer is still being mapped. The ranges that report
       names, and every range of the old bearer still in a lost-range queue,
       keep the old generation, so each of their COUNTs is dropped at dequeue
       with ``eg_ok`` = 0 and no frame, and the new bearer's count of queued
       resends does not change (specification, Queued resends). A range that
       waits through four installs of its bearer is taken as current.
     - The end of a flush does not wait for a range mapping, and an install
       on a bearer that is not installed checks only its arguments. Every
       accepted install moves the bearer's two-bit generation on by one.
     - ``stale_h_aliases_after_flush`` (install after the walk has ended),
       ``host_registers`` (remove of an idle bearer, then read and flush
       answer 1), ``install_after_remove_old_ranges`` (install at once
       after a remove made while a report of the bearer was mapped)
   * - UE key write and a reserve of a bearer of that UE
     - A packet whose reserve reads the key before the write lands is
       ciphered with the old key, a later one with the new key. The write
       lands one cycle after the command is answered, so the order is free
       only for reserves under way at the answer.
     - The key is one 128-bit word read in the reserve operation.
     - None. ``host_races_line_rate`` rewrites keys unchanged under traffic
       and changes a key only while its bearers are quiet.
   * - UE key write and a packet being ciphered
     - The packet keeps the key it got at reserve for all its counter
       blocks.
     - ``pdcp_keystream`` takes the key with the reserve result.
     - None, as above
   * - DU TEID write and a frame of that bearer
     - The frame carries the whole old TEID or the whole new one. The order
       is free.
     - The encapsulator takes the TEID once, with header word 11.
     - None. DU TEIDs are written only at setup.
   * - ``DUk_SRC_MAC``, ``DUk_DST_MAC``, ``DUk_SRC_IP`` or ``DUk_DST_IP``
       write and a frame being built for DU k
     - Not fixed within a frame. Each header word takes the registers when it
       is written and the IPv4 checksum is formed at the start of the frame,
       so a frame built across the write can carry parts of both values and a
       checksum that does not match. The DU discards it and its PDU is
       resent through the DU's gap detection. The host changes these
       registers only while the DU is frozen and after its egress has built
       the eight frames it may hold (about 100 µs).
     - The encapsulator reads the configuration as it goes.
     - None
   * - ``N3_MAC``, ``N3_IP``, ``REPORT_TEID_BASE``, ``DUk_SRC_MAC`` or
       ``DUk_SRC_IP`` write and a frame being parsed
     - Each field is compared when its word arrives, so a frame that arrives
       during the write is judged on the old values, the new ones or a mix.
       The order is free. A frame that starts after the write is judged on
       the new values.
     - The parsers read the configuration as they go.
     - None
   * - ``DUk_SLOT_QUOTA``, ``DUk_POLL_SHIFT`` or ``STALL_TIMEOUT`` write and
       the data path
     - Each reserve reads the quota, each dequeue the poll shift and each
       timer kick the time-out, in its own operation. A quota lowered below
       the slots the DU holds refuses reserves (counter 23) until enough are
       freed. A shorter time-out applies at once to every bearer already
       waiting, and 0 stops stall resends.
     - Engine operations
     - None. ``host_registers`` writes them without traffic.
   * - ``DUk_REPORT_INTERVAL`` write and a running supervision timer
     - The interval under way ends at its old length, and the later ones use
       the new value. A write of 0 stops supervision at once.
     - The timer reloads the interval only when it restarts or an interval
       ends.
     - None

Reports, dequeues, flush and freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - Requests that meet
     - Outcome
     - Held by
     - Case
   * - A report and a dequeue of the same bearer
     - Each takes effect in the order it reaches the engine, so the dequeue
       may use the credit from before or after the report. The order is
       free.
     - Engine operations
     - Every traffic case, for instance ``smoke_path`` and
       ``one_bearer_95_du1`` to ``_du3``, where reports pace the bearer
   * - A commit and a dequeue of new data of the same bearer
     - New data is dequeued only below committed, so no PDU goes before its
       slot and ring entry are written (the idle-port bypass below is the
       one exception).
     - Engine operations
     - Every traffic case, for instance ``short_frames``
   * - A report that trims and a resend or slot read of the same slot
     - The slot returns to the free map only after every ticket of its
       bearer's DU taken before the release has retired, so a PDU waiting for
       its slot read never sees the slot reused.
     - Read tickets
     - ``r8_duplicate_ranges_trim_busy``,
       ``ring_entries_overwritten_before_walk`` (both pass if no frame
       carries another packet's data)
   * - A reserve and the trim walk of the same ring
     - Ring space is counted from walked, so a reserve that would overwrite
       an entry the walker has not read is refused (counter 22).
     - Engine operations, walked moves only after the walker's read
     - ``ring_overwrite_before_walk``,
       ``ring_entries_overwritten_before_walk``
   * - Reports of two DUs at once
     - They are taken in turn, starting after the DU taken last, and each is
       applied whole.
     - Engine arbitration
     - ``loss_ranges_two_dus_together``
   * - A report with lost ranges and a full lost-range queue
     - The report waits for a free place. Pieces that do not fit are merged
       into one range and counted (37 to 39).
     - The mapper takes a report only with room in the queue.
     - ``r11_two_long_range_reports``
   * - Stall time-out and a resend of the same bearer
     - A stall resend is made only while no resend of the bearer is queued
       and no report of it is being mapped, so it never doubles a resend
       that a report asked for.
     - The kick operation checks the context.
     - ``tail_loss_stall_resend``, ``tail_loss_never_reported``
   * - A bearer flush and a report of that bearer
     - A report taken while the flush runs is counted as valid and restarts
       the supervision timer, but its h is ignored, its lost ranges are
       dropped, and the credit it sets is cleared when the flush ends. The
       first report after the end is taken by the rules for reports after a
       flush (specification, Supervision, freeze, flush and thaw).
     - Engine operations
     - ``flush_stale_h_no_credit``, ``flush_then_old_h_regains_credit``
       (reports after the flush). No case lands a report inside the walk.
   * - A DU flush and the DU's reports, reserves and dequeues
     - The command flushes the DU's bearers one operation each, in bearer
       order, so each report, reserve or dequeue of a bearer goes before or
       after that bearer's flush as it reaches the engine, and the rows for a
       bearer flush then hold. The command is answered when the last bearer
       has been passed, and walks may still run.
     - Engine operations
     - ``freeze_flush_thaw_line_rate`` (flush under N3 line rate for the
       DU), ``r1_dbs0_silent_du``, ``flush_then_old_h_regains_credit``
   * - A freeze (supervision timer or command op 8) and the DU's dequeues
       and reserves
     - The DU is frozen within two cycles of the request. Scheduler k then
       starts no dequeue, and reserves of the DU's bearers are refused
       (counter 24). A dequeue already offered to bearer_ctx stays offered,
       with ``dq_ready[k]`` low, until the thaw, and is then taken. That
       holds also when its operation has started and reads the DU as frozen.
       A resend offered at the freeze is therefore sent after the thaw unless
       a flush or an abort has emptied its window meanwhile. A dequeue whose
       operation read the flag before the freeze is sent. Results already
       given to the egress are sent.
     - Each reserve and dequeue reads the frozen flag in its own operation,
       and the engine picks no dequeue of a frozen DU.
     - ``freeze_flush_thaw_line_rate``, ``r1_dbs0_silent_du`` (supervision
       freeze with traffic for the DU), ``resend_kept_across_freeze``
       (freeze by command while resends are offered)
   * - A thaw and the DU's reports and dequeues
     - Reports are applied while the DU is frozen, so the thaw changes
       nothing for them. The dequeue kept at the freeze is taken first, then
       scheduler k picks again from its map, which kept following
       eligibility during the freeze. Resends queued before a DU flush are
       dequeued after the thaw and dropped below window low, without a frame
       or an NR-U SN.
     - Scheduler map, dequeue rule for resends below window low
     - ``freeze_flush_thaw_line_rate``, ``flush_then_old_h_regains_credit``
   * - Thaw command and a supervision freeze in the same cycle
     - The freeze wins and the DU stays frozen, as ``IRQ_STATUS[k-1]`` says.
       The host thaws it again once it has handled the interrupt. The timer
       is held while the DU is frozen, so only a thaw of a DU that is not
       frozen can meet its freeze. Such a thaw changes nothing else, and the
       timer runs on.
     - The thaw keeps a freeze requested in the same cycle.
     - ``o2_thaw_meets_freeze`` (the same cycle, one cycle before and one
       after)
   * - Supervision time-out and a valid report in the same cycle
     - The report wins. The timer restarts and no freeze is requested.
     - The timer restarts on a report before it counts.
     - None

Registers, counters and interrupts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - Requests that meet
     - Outcome
     - Held by
     - Case
   * - Counter read and an update of that counter
     - The read returns the value before or after the update, never a mix.
       An update it misses shows in the next read.
     - A counter read stops the sweeps and waits until no write is in flight.
     - Every case that reads counters under traffic, for instance
       ``lost_rx_clock_du1`` to ``_du3``. The model accepts either value of
       an event in flight, and no case aims a read at an update.
   * - Counter read and the clearing after a ``clk_pkt`` reset
     - Reads are refused (0xA2) for 64 cycles after the reset, by which time
       the first sweep has cleared every counter. Events after the release
       are counted.
     - The host port is not ready until the sweep ends.
     - ``r7_pkt_reset_mid_traffic``, ``card_reset_release_access``
   * - ``IRQ_STATUS`` read and a new event
     - The read returns ``IRQ_STATUS`` as it stands when the request reaches
       ``clk_pkt``. A later event shows in the next read. ``IRQ_N`` follows
       ``IRQ_STATUS`` one cycle later.
     - One register, read in one cycle
     - None. Cases read ``IRQ_STATUS`` after the events they wait for.
   * - ``IRQ_STATUS`` write and a new event of the same bit
     - An event in the cycle of the write or after it leaves the bit set.
       An event between the host's read and its write is cleared with the
       bit, so after clearing the host reads the source again (``PUNT_HEAD``
       until it reads 0, ``STATUS`` for frozen DUs).
     - Setting takes precedence over clearing.
     - None
   * - ``TBL_CMD``, ``TBL_ADDR`` or ``TBL_DATA`` write while a command is
       busy
     - Ignored, so the command keeps the fields it started with. A lookup or
       read that ends with result 0 then replaces ``TBL_DATA``.
     - The host port drops these writes while busy.
     - None. The testbench always waits for busy to clear.
   * - Table 3, 4 or 6 command in the first 2,048 cycles after a ``clk_pkt``
       reset ends
     - Taken, and carried out once bearer_ctx has cleared its contexts, at
       most 24.6 µs later, while ``TBL_STATUS`` shows busy. Tables 1 and 2
       answer 4 at once while the session table clears, and table 5 answers
       as usual.
     - bearer_ctx latches the command during the clearing and starts it
       after, because the host port is ready after 64 cycles.
     - None. The reset cases wait 150 µs before they install again.
   * - MDIO command or data write while the master is busy
     - Ignored. ``MDIO_*_DATA`` reads the value from before a read frame
       until the frame ends.
     - The host port drops these writes while busy.
     - ``mdio_all_phys``
   * - ``SDRAM_PHASE`` step and SDRAM accesses in flight
     - The step moves ``clk_sdram`` by 250 ps between two of its edges, so
       one period is 250 ps shorter or longer. Accesses go on unchanged
       while the phase stays in the working range.
     - The PLL's dynamic phase port
     - ``sdram_phase_steps_under_traffic``
   * - ``RXk_DELAY`` write and frames arriving on port k
     - A frame received while the cells step may be counted as an FCS error
       or a drop, or not be seen, and is not delivered. Frames already in the
       RX FIFO and the other ports are not affected. A write while busy
       replaces the target.
     - ``mac_rx_delay`` of port k, which alone drives its cells
     - ``rx_delay_write_under_traffic``, ``rx_delay_taps`` (new targets
       while busy). The testbench's delay model passes data through
       undelayed, so no frame is lost to a change there.

Punt and inject
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - Requests that meet
     - Outcome
     - Held by
     - Case
   * - ``PUNT_POP`` and a frame arriving on any port
     - The arriving frame is kept or dropped by the room in its ring word by
       word. A pop frees room for the words that follow it, but a frame that
       has already missed a word is dropped even if the pop makes room
       before its end. The 32-frame limit is checked at the frame's last
       word, so a pop before then lets it in. The popped frame is never the
       arriving one, because a frame comes to the head only once it is
       committed.
     - Ring pointers of the punt buffer
     - ``punt_mixed_line_rate`` (pops while N3 frames arrive, with room to
       spare). No case pops while a frame is losing words.
   * - ``PUNT_HEAD`` or ``PUNT_DATA`` read and a frame arriving
     - The read shows the head frame, which does not change until it is
       popped. A frame that is committed while ``PUNT_HEAD`` reads 0 is shown
       by the next read.
     - The head is held in registers from its choice to its pop.
     - ``punt_mixed_line_rate``
   * - ``PUNT_POP`` and the next ``PUNT_HEAD`` read
     - The next head is chosen two cycles after the pop, round robin after
       the popped port, so the next access sees it.
     - Host accesses are at least 13 cycles apart.
     - ``punt_gtp_echo_n3``, ``punt_overflow_counted``
   * - ``INJECT_CMD`` and a DL USER DATA frame for the same port
     - The injected frame goes out at the next frame boundary and the data
       frame waits until it is done. A data frame that has started is
       finished first. An injected frame waiting when a data frame ends goes
       next. If both offer their first word at an idle port in the same
       cycle, the data frame goes first when the FIFO takes that word.
     - ``tx_merge`` changes owner only between frames.
     - ``inject_busy_du_ports``. No case offers both in one cycle.
   * - ``INJECT_DATA`` or ``INJECT_CMD`` write while a frame is in the buffer
     - The data write is dropped and the command is refused. The frame in
       the buffer is not changed.
     - The buffer is busy from the accepted command to its last word.
     - ``inject_busy_du_ports`` (second command refused). No case writes
       ``INJECT_DATA`` while the buffer is busy.
   * - ``INJECT_CMD`` for port k while transmitter k is in reset
     - The frame waits in the buffer (status busy) and goes out after the
       release.
     - The TX FIFO refuses words in reset.
     - None

Domain resets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - Requests that meet
     - Outcome
     - Held by
     - Case
   * - Host access while ``clk_pkt`` is in reset or reloading its crossing
     - A read returns status 0xA2 and its data is not valid. A write is
       dropped and sets bit 3 of the next read status.
     - The host link answers at once while the register side is not ready.
     - ``r7_pkt_reset_mid_traffic``
   * - Host access in the first cycle after the ``clk_pkt`` reset ends
     - It is refused as above until the toggle receivers have reloaded, then
       accepted. The status byte tells the host which happened.
     - As above
     - ``r7_pkt_reset_mid_traffic`` (delays in 6 ns steps across the end),
       ``rx_delay_across_pkt_reset`` (the same with ``RX1_DELAY``)
   * - N3 frame or report arriving across the end of a ``clk_pkt`` reset
     - Dropped or taken whole. The order is free.
     - FIFO read sides reload on release.
     - ``pkt_reset_release_frames``
   * - Command for tables 3, 4 or 6 in the 2,048 cycles after a ``clk_pkt``
       reset, while bearer_ctx clears its contexts
     - Kept, run once the contexts are clear, 2,048 cycles (24.6 µs) after
       the reset, and answered 0. Tables 1 and 2 answer 4 in that time.
     - bearer_ctx takes the command during the clearing too.
     - ``o1_table_command_in_clearing`` (from the first write the registers
       take to 3 cycles before the clearing ends, and 3 cycles after it)
   * - ``RXk_DELAY`` and a ``clk_pkt`` reset
     - The register and the taps of port k are kept, so the capture point
       does not move. Frames fare as in the row above.
     - ``RXk_DELAY`` and its sequencer are reset by ``por_pkt`` alone
     - ``rx_delay_across_pkt_reset`` (a change under way carried through
       the reset)
   * - Host access and frames while receiver k is in reset
     - Registers and tables work as usual. The frame being received is
       dropped, and a frame that starts after the release is received.
     - Receiver reset and FIFO commit on a good FCS
     - ``rx_reset_mid_traffic``, ``rx_reset_alone_0`` to ``_3``
   * - Host access, egress and injected frames while transmitter k is in
       reset
     - Registers and tables work as usual. Egress k and a frame injected for
       port k wait, and the frames in the TX FIFO are dropped although they
       were counted as sent. The other DUs carry on, and a released slot of
       DU k waits only for DU k's tickets.
     - Per-DU tickets, TX FIFO refuses words in reset
     - ``r7_tx_reset_mid_traffic``, ``tx_reset_alone_1`` to ``_3``,
       ``du_tx_reset_other_dus_continue``, ``ticket_wait_across_dus``
   * - Host access while the SDRAM controller is in reset
     - Registers and tables work as usual. A bearer command waits only until
       its bearer has had its abort step, a DU flush follows behind the abort
       sweep, and freeze, thaw, key writes and tables 1, 2 and 5 are taken at
       once. Nothing waits for the SDRAM to come back.
     - The abort sweep takes a waiting command's bearer out of turn.
     - ``r6_sdram_reset_mid_traffic``, ``sdram_reset_release_access``
   * - Packets in flight when the SDRAM goes down
     - A packet between reserve and commit commits as discarded (counter 27)
       and its slot is freed once. Reserves are refused (counter 24) until
       256 cycles after the controller is back.
     - Abort sweep
     - ``abort_frees_reserved_slot``, ``r6_sdram_reset_mid_traffic``
   * - QSPI transfer cut by ``qspi_cs_n`` or with ``qspi_sck`` stopped
     - A partial transfer is ignored and the next one is decoded from its
       first clock. Complete words of a multi-word write are applied.
     - Framing flops cleared while ``qspi_cs_n`` is high
     - ``host_reset_mid_transfer``, ``qspi_sck_stops_mid_transfer``
   * - Host access and frames after ``reset_n``
     - Reads give 0xA0 or 0xA2 until the power-on reset ends (41 µs), then
       valid data. Frames inside it are not counted.
     - Root reset held on the oscillator
     - ``card_reset_release_access``

Idle-port bypass
~~~~~~~~~~~~~~~~

These rows follow the idle-port bypass of the specification (sections
Latency and Retransmit window).

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - Requests that meet
     - Outcome
     - Held by
     - Case
   * - A reserve that can go at once and a dequeue of scheduler k
     - If the dequeue is open first, port k is not idle and the PDU takes the
       SDRAM path. If the reserve comes first, scheduler k counts the bypass
       as an open dequeue (``bp_take[k]``) and its next result follows the
       bypass frame in the egress, with no slot read until the bypass
       frame's last word is in. Port k has at most one bypass frame at a
       time.
     - Engine operations, the bypass ends the idle state
     - ``bypass_busy_port_in_order``, ``bypass_two_bearers_back_to_back``
   * - A bypass reserve and a dequeue of the same bearer
     - A bypass needs next new equal to next to assign and no resend of the
       bearer queued or being mapped, so nothing of the bearer waits. The
       reserve moves next new past its COUNT, so no later dequeue sends that
       COUNT as new data.
     - Engine operations
     - ``bypass_busy_port_in_order``
   * - A bypass reserve and a report of the same bearer
     - A report before the reserve sets the credit the reserve checks. A
       report after it waits at the head of its DU's queue until the
       bypassed PDU is committed, so it never confirms or names a COUNT
       whose slot is not written.
     - Report put back while next new is above committed
     - ``bypass_idle_port_resend``, Murphi pipeline model
   * - A stall resend of a bypassed COUNT before its commit
     - Refused like a COUNT outside the window (``eg_ok`` = 0, no frame). The
       stall time-out starts when the PDU goes out and is far longer than a
       commit, so this is a guard only.
     - Resends of a COUNT at or above committed are refused.
     - Murphi pipeline model (``FIX_RESEND_COMMITTED``); no case
   * - A freeze and a bypass
     - A bypass is decided only while the DU is not frozen. One decided
       before the freeze goes out, like a dequeue made before it.
     - The reserve reads the frozen flag in its operation.
     - None. A freeze inside the seven cycles of a reserve is not driven.
   * - A flush or remove and a bypassed PDU
     - The flush waits for the PDU's commit as for any reserve before it,
       and the slot returns to the free map only once the egress has retired
       the bypass frame's ticket.
     - Flush phases, read tickets
     - None. ``freeze_flush_thaw_line_rate`` flushes under traffic but not at
       the moment of a bypass.
   * - SDRAM down and a bypass frame
     - The builder pushes no bypass word for a packet marked to fail and
       stops a packet's words once ``sd_down`` rises. The egress empties its
       bypass FIFO while it drops results, so a frame under way ends short
       and the DU discards it. A frame cut before its IPv4 length went out
       is a 60-byte frame with padding for the rest.
     - Abort of the builder and the egress
     - ``bypass_sdram_abort_mid_cipher``, ``sdram_abort_alone_traffic``
   * - ``INJECT_CMD`` and a bypass frame for the same port
     - A waiting injected frame ends the port's idle state, so no bypass is
       decided while one waits. An injected frame offered after the bypass
       header waits for the bypass frame to end.
     - ``tx_merge`` changes owner only between frames.
     - None

Discard timer
~~~~~~~~~~~~~

These rows follow the specification's section PDCP discard timer. A step is
under way from the operation that starts it to the credit operation that
completes it, and both are engine operations.

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - Requests that meet
     - Outcome
     - Held by
     - Case
   * - A discard step and a report of the same bearer
     - A report before the step's start moves window low first, and the step
       starts from there. A report taken while the step is under way is
       applied whole, as without a step. The completion then sets window low
       to the higher of the report's and the step's end, walks the confirmed
       entries the step did not drop, and makes DL Flush pending only for
       dropped COUNTs that were sent and lie above the report's h. A slot is
       released once whichever of the two reaches it.
     - Engine operations; the completion takes window low as it finds it
     - ``discard_step_meets_report``
   * - A discard step and a resend of the same bearer
     - A resend dequeued before the step starts is sent with its ring read
       ahead of the step's reads. One dequeued while the step is under way is
       refused if its COUNT is below window low + 8, ``eg_ok`` = 0, with no
       frame, ticket or NR-U SN, and its COUNT leaves the lost-range queue. A
       resend of a higher COUNT is sent. One dequeued after the completion
       whose COUNT was dropped is below window low and dropped the same way.
     - Resends the step may drop refused during a step (pipeline model,
       ``FIX_NO_RESEND_IN_STEP``)
     - ``resend_during_discard_step``, ``resend_above_discard_step``
   * - A discard step and a dequeue of new data of the same bearer
     - A dequeue before the step starts sends its COUNT, which the step may
       then drop as sent (DL Flush follows). While the step is under way the
       bearer is not eligible for new data and a new-data dequeue gives
       ``eg_ok`` = 0. After the completion new data starts at the new next new,
       past the COUNTs the step skipped.
     - Engine operations, eligibility off during the step
     - ``discard_skips_unsent``
   * - A discard step and a reserve of the same bearer that can go at once
     - The bypass is decided as without a step, because its COUNT is at next
       to assign, above committed and outside the step. It carries DL Flush
       when that is pending at the reserve.
     - The step never reads at or above committed
     - ``discard_with_bypass``
   * - A reserve at the refusal point and a report of the same bearer
     - A report that raises confirmed before the reserve's operation lets the
       reserve in. Otherwise the reserve is refused and counted in 22. A
       refused packet takes no COUNT.
     - Engine operations
     - ``d2_refusal_sn12``, ``d2_refusal_sn18``
   * - A host flush and a discard step of the same bearer
     - A flush taken while a step is under way is answered at once. The step
       completes (its slots are released once, its COUNTs counted, DL Flush
       set if it dropped sent COUNTs) and the flush's walk follows it. No step
       starts while the flush runs. At its end every position goes to next
       new, past any COUNT the step skipped, and DL Flush is pending with
       flushed at next new − 1 if that is at or above confirmed.
     - Flush phases and the walking flag
     - ``discard_during_flush``
   * - A remove and a discard step of the same bearer
     - As a flush, then the bearer is not installed. A step offered for it
       after that does nothing. An install after the remove has ended starts
       the new bearer with its own timer, nothing pending and flushed at its
       first COUNT − 1.
     - Flush phases, installed flag
     - ``discard_remove_reinstall``
   * - Timer change (table 3 op 8) and the ageing of the same bearer
     - The change is one engine operation. A step already under way compares
       its entries with the value it started with, and every later comparison,
       and the refusal, use the new value. A change to infinity stops steps and
       the refusal. A pending DL Flush stays until h reaches it. A finite code
       given while next to assign − confirmed ≥ 2^(SN length − 1) − 1 is
       refused with result 4 and changes nothing, so every h then accepted
       names one COUNT.
     - The step carries its timer code with its walk
     - ``discard_timer_change``, ``d2_timer_change_far_ahead``
   * - A freeze and the ageing of the DU's bearers
     - Steps go on while the DU is frozen and their slots return to the free
       map. Frames that carry DL Flush, and frames without a PDU, wait for the
       thaw like any frame.
     - The ageing scan ignores the frozen flag
     - ``discard_frozen_du_keeps_ageing``
   * - SDRAM down and a discard step
     - The step's reads are dropped with the meta queue and its completion
       never comes, so its COUNTs are not counted. The bearer's abort step
       clears the step and sets the positions as a flush end does, with DL
       Flush pending as there.
     - Abort sweep
     - ``discard_sdram_abort``
   * - A frame without a PDU and a report of the same bearer
     - A report with h at or above flushed taken before the dequeue clears DL
       Flush pending, and the dequeue then gives ``eg_ok`` = 0. Taken after
       it, the frame goes with DL Flush and the report then clears it.
     - Engine operations
     - ``nopdu_frame_meets_report``
   * - A report between a frame without a PDU and the next frame of the bearer
     - The frame without a PDU is recorded as COUNT flushed at its dequeue. A
       report that then moves flushed changes no record, and the next frame
       writes a record when its COUNT is not that COUNT + 1. A lost NR-U SN of
       the next frame maps to its own COUNT, which is resent.
     - Run history written at the dequeue
     - ``nopdu_then_report_then_loss``
   * - A discard step of a DU and its supervision timer
     - From a step that drops any COUNT of DU k, sent or not, DU k counts as
       busy until its next valid report, so a silent DU freezes even when all
       its data expires before it is sent.
     - Drop flag per DU, cleared by a valid report
     - ``d4_expired_unsent_silent_du``
