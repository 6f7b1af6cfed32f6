Clock and reset plan
====================

The card has nine clocks. One EHXPLLL makes three of them from the 25 MHz
oscillator, and the four PHYs and the host bring the others. Each domain has
its own reset, made by ``reset_ctrl`` from ``reset_n``, PLL lock and the host's
soft-reset bits. Every crossing between domains is asynchronous, and all but
the few listed under Exceptions go through the primitives in ``rtl/cdc/``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Logic
     - Known to nextpnr from
   * - ``clk_25m``
     - oscillator on A6, the upper-left PLL input
     - 25 MHz
     - PLL reference, root reset counter
     - LPF ``FREQUENCY PORT``
   * - ``clk_125``
     - PLL CLKOP
     - 125 MHz
     - four MAC transmitters and the read sides of their TX FIFOs, RGMII
       ODDRX1F (TXC included), SDRAM arbiter, engine and I/O registers
     - derived from the PLL
   * - ``clk_sdram``
     - PLL CLKOS
     - 125 MHz, 4 ns after ``clk_125``
     - the ODDRX1F of the SDRAM CLK pin, nothing else
     - derived from the PLL
   * - ``clk_pkt``
     - PLL CLKOS2
     - 83.33 MHz
     - all packet processing, the host registers, the ``clk_pkt`` side of
       every crossing
     - derived from the PLL
   * - ``phy0_rxc`` to ``phy3_rxc``
     - PHY RXC on the PCLKT pin of its bank
     - 125 MHz ± 100 ppm
     - IDDRX1F, MAC receiver, write side of the RX FIFO
     - LPF ``FREQUENCY PORT``
   * - ``qspi_sck``
     - host, on R1 in bank 8
     - up to 50 MHz, stopped between transfers
     - QSPI framing, request and read-out flops
     - LPF ``FREQUENCY PORT`` at 50 MHz

nextpnr takes the 25 MHz constraint of ``clk_25m`` at the PLL input and
derives the three outputs from the dividers. The derived constraint carries no
phase. That does no harm because ``clk_sdram`` drives no fabric path, and its
timing at the SDRAM is worked out in the SDRAM interface budget
(``sdram_budget.rst``). nextpnr promotes each of the nine clock nets to a
global net. ``qspi_sck`` gets there through fabric routing from an ordinary
bank-8 pin, which the QSPI timing budget accounts for.

PLL
---

The settings are those of ``clock_gen``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``CLKI_DIV``, ``CLKFB_DIV``, ``FEEDBK_PATH``
     - 1, 5, CLKOP
   * - VCO
     - 25 MHz × 5 × 4 = 500 MHz (2 ns per VCO cycle)
   * - CLKOP (``clk_125``)
     - ``DIV`` 4, ``CPHASE`` 2, ``FPHASE`` 0
   * - CLKOS (``clk_sdram``)
     - ``DIV`` 4, ``CPHASE`` 4, ``FPHASE`` 0
   * - CLKOS2 (``clk_pkt``)
     - ``DIV`` 6, ``CPHASE`` 2, ``FPHASE`` 0
   * - CLKOS3
     - unused
   * - ``DPHASE_SOURCE``, ``PHASESEL``
     - ENABLED, 00 (CLKOS)
   * - ``PLLRST_ENA``, ``STDBY_ENABLE``, ``RST``
     - DISABLED, DISABLED, tied low
   * - loop filter attributes
     - ``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1,
       ``MFG_GMCREF_SEL`` 2

Because the feedback is taken from CLKOP, its divider of 4 multiplies the VCO
along with ``CLKFB_DIV``. CLKOS has a coarse phase two VCO cycles above
CLKOP, so ``clk_sdram`` lags ``clk_125`` by 4 ns, half a period. Commands and
write data, launched by ``clk_125``, then arrive near the middle of the SDRAM's
clock period.

The host moves the CLKOS phase through the PLL's dynamic phase port. A write of
``SDRAM_PHASE`` with bit 0 set asks for one step, later with bit 1 clear and
earlier with bit 1 set. Each step is one eighth of a VCO cycle, 250 ps, so 32
steps make one period. ``clock_gen`` sets PHASEDIR a cycle ahead of PHASESTEP,
holds PHASESTEP for two ``clk_pkt`` cycles (24 ns) and holds PHASEDIR a cycle
after. A request during that sequence is ignored. Only ``por_pkt`` resets the
sequencer, so a soft reset never cuts a step short. The working range of the
phase is derived in the SDRAM interface budget.

The PLL's RST input is tied low, so no reset of the card returns CLKOS to the
phase set here, although the step count that ``SDRAM_PHASE`` reads back
restarts from 0 after ``reset_n`` or a loss of lock.

Resets
------

All resets are active high, and k is 0 to 3 for the PHY ports. The ``por_*``
resets are asserted asynchronously and released on the clock of their domain.
Each ``rst_*`` reset is also asserted at once by the ``por_*`` of its domain,
and is otherwise asserted and released on that clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted by
     - Released
   * - ``root_rst``
     - ``clk_25m``
     - ``reset_n`` low or PLL lock low, through ``cdc_root``
     - about 1,024 cycles (41 µs) after both are good
   * - ``por_rx[k]``
     - RXC k
     - ``root_rst``
     - 3 RXC edges later
   * - ``por_tx``, also given out as ``por_sdram``
     - ``clk_125``
     - ``root_rst``
     - 3 edges later
   * - ``por_pkt``
     - ``clk_pkt``
     - ``root_rst``
     - 3 edges later
   * - ``rst_rx[k]``
     - RXC k
     - ``por_rx[k]`` or ``SOFT_RESET[k]``
     - 3 edges after both are clear
   * - ``rst_tx[k]``
     - ``clk_125``
     - ``por_tx`` or ``SOFT_RESET[4+k]``
     - 3 edges after both are clear
   * - ``rst_sdram``
     - ``clk_125``
     - ``por_tx`` or ``SOFT_RESET[8]``
     - 3 edges after both are clear
   * - ``rst_pkt``
     - ``clk_pkt``
     - ``por_pkt``, or a write of 1 to ``SOFT_RESET[16]``
     - 1 edge after ``por_pkt``, or after 16 cycles for the soft reset
   * - copies of ``rst_pkt``, one per unit
     - ``clk_pkt``
     - ``por_pkt`` or ``rst_pkt``
     - 1 edge after ``rst_pkt``

The root reset waits on ``clk_25m`` because the oscillator is the one clock
that keeps running when the PLL loses lock. A PHY clock that has stopped still
gets its ``por_rx`` at once, so the crossing state of its receiver is cleared.
A soft reset of that receiver only takes effect when RXC runs again, which is
harmless because nothing moves without it.

``por_*`` clears the state of the crossings on its side, and nothing else does.
The soft-reset levels, the ``SDRAM_PHASE`` count, ``PHY_RESET`` and the
receive delays (``RXk_DELAY`` with their sequencers) live in ``clk_pkt`` but
are cleared only by ``por_pkt``, so a reset of ``clk_pkt`` neither asserts
nor releases a reset of another domain and does not move a capture point.

.. list-table:: Soft-reset bits (``SOFT_RESET``)
   :header-rows: 1

   * - Bits
     - Reset
     - What it does
   * - ``[3:0]``
     - ``rst_rx[k]``
     - holds receiver k, and the RX FIFO's write side drops the frame it has
       not committed
   * - ``[7:4]``
     - ``rst_tx[k]``
     - holds transmitter k. The TX FIFO's read side reloads from the write
       side on release, so the frames it held are dropped, and the port
       refuses beats meanwhile.
   * - ``[8]``
     - ``rst_sdram``
     - holds the SDRAM engine, which reruns the SDRAM init on release.
       ``clk_pkt`` sees ``sdram_down`` and aborts the data plane.
   * - ``[16]``
     - ``rst_pkt``
     - a 16-cycle reset of ``clk_pkt``, acknowledged to the host before it
       starts

What each reset does to traffic and tables is given in the specification,
section Resets.

Packet-domain reset tree
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_pkt`` drives nothing but registered copies of itself, and every unit of
``clk_pkt`` takes its reset from a copy of its own. No reset net then reaches
from the reset block into every unit. nextpnr places each copy somewhere
between ``rst_pkt`` and its unit, and both hops get a whole cycle. A single
net into every unit crosses the die, and in run 12 it is the worst
``clk_pkt`` path of seed 2 (``floorplan.rst``, Worst paths).

.. list-table:: Copies of ``rst_pkt``
   :header-rows: 1

   * - Register
     - Resets
   * - ``resets.pkt_copy[0..8].held``
     - ``parser``, ``sdu_slice``, ``sessions``, ``bearers``, ``builder``,
       ``memory``, ``punts``, ``injects``, ``host``
   * - ``resets.pkt_copy[9..20].held``
     - ``reports``, ``choose``, ``result_slice`` and ``encap`` of
       ``du_port[1]``, then of DU 2 and DU 3
   * - ``resets.pkt_copy[21..24].held``
     - ``tx_port[0..3].merge``
   * - ``resets.pkt_copy[25..26].held``
     - ``host.mdio_left``, ``host.mdio_right``, which drive pins on opposite
       sides of the die
   * - ``macK.pkt_reset``
     - the ``clk_pkt`` side of MAC k, registered inside the MAC

The indices are the ``RESET_*`` parameters of ``hirta_top``. Yosys merges
flops that have the same inputs, so each copy is declared with the ``keep``
attribute, and the MACs' copies too.

Every copy is one register stage behind ``rst_pkt`` and is set at once by
``por_pkt``, so the whole domain enters and leaves reset on the same edge, one
cycle after ``rst_pkt``. No unit of ``clk_pkt`` is out of reset while another
is in it, and each port refuses transfers for exactly as long as the logic
behind it is held, since both take the same copy. The crossings that gate on
the reset take it from the unit they belong to. ``memory.cdc_pkt_reset``
carries the memory unit's copy to the arbiter, and the host port's link
answers "not ready" from the host's copy. A soft reset of ``clk_pkt`` reaches
the units two cycles after the write of ``SOFT_RESET[16]``, which has been
acknowledged by then.

The ``qspi_sck`` domain has no reset of its own. Its framing flops are cleared
asynchronously while ``qspi_cs_n`` is high or ``reset_n`` is low, and its
request flops and acknowledge synchronizer while ``reset_n`` is low. The host
releases both only while ``qspi_sck`` is stopped, so no release meets a clock
edge.

Each MAC also watches its RXC. RXC divided by 16 crosses into ``clk_pkt`` as a
level, and ``rx_alive`` falls after 16 µs without a change, which sets
``IRQ_STATUS[7:4]``.

Clock-domain crossings
----------------------

Instance paths start below ``hirta_top``, and ``macK`` stands for ``mac0`` to
``mac3``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
     - Instance
     - Carries
   * - pins
     - ``clk_25m``
     - reset
     - ``resets.cdc_root``
     - ``reset_n`` low or PLL lock low
   * - ``clk_25m``
     - each RXC
     - reset
     - ``resets.rx_domain[0:3].cdc_por_rx``
     - ``por_rx``
   * - ``clk_25m``
     - ``clk_125``
     - reset
     - ``resets.cdc_por_125``
     - ``por_tx`` and ``por_sdram``
   * - ``clk_25m``
     - ``clk_pkt``
     - reset
     - ``resets.cdc_por_pkt``
     - ``por_pkt``
   * - ``clk_pkt``
     - each RXC
     - level
     - ``resets.rx_soft[0:3].cdc_soft_rx``
     - ``SOFT_RESET[3:0]``
   * - ``clk_pkt``
     - ``clk_125``
     - five levels
     - ``resets.cdc_soft_125``
     - ``SOFT_RESET[8:4]``
   * - RXC
     - ``clk_pkt``
     - frame FIFO
     - ``macK.cdc_rx_fifo``
     - good received frames, 1,024 words of 32 bits
   * - RXC
     - ``clk_pkt``
     - toggle
     - ``macK.cdc_ev_rx_good``, ``cdc_ev_rx_fcs``, ``cdc_ev_rx_drop``
     - receive events for the counters
   * - RXC
     - ``clk_pkt``
     - level
     - ``macK.cdc_rxc_tick``
     - RXC divided by 16, for the clock monitor
   * - ``clk_pkt``
     - receive delay cells
     - control
     - ``phyK_pins.delay_control``
     - LOADN and MOVE of the five cells of a port (Exceptions)
   * - receive delay cells
     - ``clk_pkt``
     - five levels
     - ``phyK_pins.cdc_delay_limit``
     - CFLAG of the five cells, for ``RXk_DELAY[20:16]``
   * - ``clk_pkt``
     - ``clk_125``
     - frame FIFO
     - ``macK.cdc_tx_fifo``
     - frames to send, 1,024 words of 35 bits with end marks
       (``mac_tx_fifo``); a frame crosses once its last word is in
   * - ``clk_125``
     - ``clk_pkt``
     - two levels
     - ``macK.cdc_tx_state``
     - transmitter busy, ``rst_tx``
   * - ``clk_125``
     - ``clk_pkt``
     - toggle
     - ``macK.cdc_ev_tx_frame``
     - frame sent
   * - ``clk_pkt``
     - ``clk_125``
     - frame FIFO
     - ``memory.cdc_meta``
     - port 0 requests with their write data, 512 words of 33 bits
   * - ``clk_pkt``
     - ``clk_125``
     - frame FIFO
     - ``memory.request[0..3].cdc_request``
     - requests of ports 1 to 4, two words each, one crossing per port
   * - ``clk_pkt``
     - ``clk_125``
     - frame FIFO
     - ``memory.cdc_write_data``
     - port 1 write data, 512 words
   * - ``clk_125``
     - ``clk_pkt``
     - frame FIFO
     - ``memory.cdc_read_data``
     - read data tagged with its port, 512 words of 34 bits
   * - ``clk_125``
     - ``clk_pkt``
     - gray counts
     - ``memory.cdc_done0``, ``memory.cdc_done1``
     - finished writes of ports 0 and 1, 4 bits each
   * - ``clk_125``
     - ``clk_pkt``
     - level
     - ``memory.cdc_sdram_ready``
     - engine initialized, whose inverse is ``sdram_down``
   * - ``clk_125``
     - ``clk_pkt``
     - level
     - ``memory.cdc_port_open``
     - arbiter open again after dropping what it owed the old clients
   * - ``clk_pkt``
     - ``clk_125``
     - level
     - ``memory.cdc_pkt_reset``
     - the memory unit's copy of ``rst_pkt``
   * - ``qspi_sck``
     - ``clk_pkt``
     - toggle
     - ``host.link.cdc_req_toggle``
     - request toggle
   * - ``qspi_sck``
     - ``clk_pkt``
     - held bus
     - ``host.link.cdc_request``
     - write flag, address, write data (49 bits)
   * - ``clk_pkt``
     - ``qspi_sck``
     - toggle
     - ``host.target.cdc_ack_toggle``
     - acknowledge toggle
   * - ``clk_pkt``
     - ``qspi_sck``
     - held bus
     - ``host.target.cdc_readout``
     - valid and dropped flags, read data (34 bits)
   * - PLL
     - ``clk_pkt``
     - level
     - ``host.cdc_pll_lock``
     - PLL lock for ``STATUS[0]``
   * - pins
     - ``clk_pkt``
     - level
     - ``host.mdio_left.cdc_mdio_i``, ``host.mdio_right.cdc_mdio_i``
     - MDIO read data

A frame FIFO (``cdc_fifo``) passes gray-coded counts with ``cdc_sync``: the
committed frames forward (``cdc_wr_frames``) and the words and frames read
back (``cdc_rd_words``, ``cdc_rd_frames``). The read side reads the word
memory and the descriptor memory (``cdc_desc_mem``) only for frames whose
count has crossed. The TX FIFO of each MAC (``mac_tx_fifo``, instance
``cdc_tx_fifo``) has no descriptors. It passes forward the count of frames
whose last word is written (``cdc_wr_frames``) and back the words and frames
read (``cdc_rd_ptr``, ``cdc_rd_frames``). The read side begins a frame only
once its count has crossed and follows it to the end mark stored with its
last word.

A toggle (``cdc_pulse``) holds one event in flight and one waiting, with
``cdc_req`` forward and ``cdc_ack`` back. A held bus is captured by flops
with no logic in front of them once its toggle has been seen, and the
rules that keep the bus still are in ``units.rst``, section Register access. Levels pass through a two-flop ``cdc_sync``, and the multi-bit levels
above are independent bits or gray counts.

Toggle round trip
~~~~~~~~~~~~~~~~~

Every ``cdc_pulse`` of the card carries MAC frame events into ``clk_pkt``:
``ev_rx_good``, ``ev_rx_fcs`` and ``ev_rx_drop`` from RXC, and
``ev_tx_frame`` from ``clk_125``. A toggle sent at a source edge is seen by
``dst_seen`` at most three ``clk_pkt`` edges later, and ``src_ack`` follows at
most two source edges after that. The next event can be sent at the source
edge after ``src_ack``. We allow one more cycle on each synchronizer for a
sample that settles to the old value. The worst case is the slowest
``clk_pkt`` against the fastest source, and we take 100 ppm for the oscillator
as well as for the PHYs. That is the oscillator's requirement
(``io_budget.rst``, Reference clock and PLL).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - source period, RXC or ``clk_125``
     - 7.9992 to 8.0008 ns
   * - ``clk_pkt`` period
     - 11.9988 to 12.0012 ns
   * - round trip, 3 ``clk_pkt`` + 3 source cycles
     - 60.0 ns, at most 7 source cycles
   * - round trip with one late sample on each side, 4 + 4 cycles
     - 80.0 ns, at most 10 source cycles (6.7 ``clk_pkt`` cycles)
   * - shortest frame at line rate: 8 bytes of preamble and SFD, 64 bytes,
       12 bytes of gap
     - 84 source cycles (672 ns)

The receiver gives one of its three events per frame and the transmitter one
``ev_tx_frame`` per frame, so the events of each instance are at least 84
source cycles apart, 8 times the round trip. A second event inside a round
trip would still be held, and only a third is lost.

In simulation ``cdc_pulse`` reports an event that arrives while the previous
one is in flight. The testbench ``tb/cdc/tb_cdc_pulse.v`` runs the toggle at
8.000 and 12.002 ns with events a given number of source cycles apart and
compares the events sent and received::

    iverilog -g2012 -s tb_cdc_pulse -y rtl/cdc -o tb_cdc_pulse.vvp tb/cdc/tb_cdc_pulse.v
    vvp -n tb_cdc_pulse.vvp +spacing=84

It keeps ``src_busy`` high for at most 6 source cycles, so the next event goes
out at the seventh edge. A spacing of 6 makes the check fire, and a spacing of
4 loses a third of the events.

Fragments are the exception. A fragment shorter than 64 bytes ends in
``ev_rx_drop``, and with the standard preamble and gap two fragments are still
at least 21 RXC cycles apart. A link partner that shortens both can bring
them closer, down to one every 4 RXC cycles that the receiver can close, and
such a burst undercounts the MAC's dropped frames (counters 8 to 11).

Exceptions
~~~~~~~~~~

These cross without a primitive of ``rtl/cdc/``:

* PHASESTEP and PHASEDIR of ``clocks.pll`` come straight from ``clk_pkt``
  flops without a synchronizer. The step sequence above keeps PHASEDIR steady
  around a PHASESTEP pulse of two ``clk_pkt`` cycles instead.
* ``qspi_cs_n`` and ``reset_n`` clear ``qspi_sck`` flops in ``host.target``
  asynchronously, as described under Resets.
* ``clk_125`` and ``clk_sdram`` meet only at the board. The ODDRX1F of
  ``sdram_clk`` has constant data, and the timing between the I/O registers
  and the SDRAM is the SDRAM interface budget.
* LOADN and MOVE of the receive delay cells come straight from ``clk_pkt``
  flops in ``phyK_pins.delay_control``, and DIRECTION is tied to 0. No clock
  samples these pins, and the sequencer holds every level for four or more
  ``clk_pkt`` cycles, which is the rule of ``io_budget.rst`` (Delay cell).
  nextpnr times every pin of an I/O logic cell against the cell's clock, so
  it reports these nets as ``clk_pkt`` to RXC paths. The CFLAG outputs are
  asynchronous to ``clk_pkt`` and go through ``cdc_delay_limit``.

Routed delay bound
~~~~~~~~~~~~~~~~~~

nextpnr does not time paths between clocks, so ``scripts/check_crossings.py``
reads the full run's timing report (``--detailed-timing-report``) and log. It
fails on any net from one clock to another whose sink is not inside an
instance named ``cdc_``, which is why the held-bus captures carry that prefix.
It also fails on a net into the first flop of a synchronizer (``cdc_meta`` of
``cdc_sync``, the chain of ``cdc_reset``) that is driven by anything other
than a flip-flop or an I/O cell, because logic after the source domain's last
register can glitch while several of its inputs change. Held-bus captures and
FIFO read data may pass logic, since they are stable when sampled.
It bounds the worst routed delay of each pair of clocks at 0.8 of the faster
clock's period. That is 6.4 ns for a pair with ``clk_125`` or an RXC on either
side, and 9.6 ns for ``clk_pkt`` against ``qspi_sck`` or ``clk_25m``. The bound
keeps the bits of a gray count within one period of each other at the
synchronizer, and gets a held bus in place before its toggle can be seen.
The delay controls of the exception above are the one other kind of sink it
accepts, LOADN, MOVE and DIRECTION of an I/O logic cell. They get a row of
their own, bounded at one ``clk_pkt`` period (12 ns), a quarter of the time
the sequencer holds each level, so that every lane sees LOADN and MOVE in
the order they were sent.

``make full`` writes the table of worst delays next to the routed design, and
the figures of each full run are kept in its record in ``runs/``.

Floorplan
---------

We use no region constraints. The LPF fixes the I/O, the oscillator's pin
fixes which PLL is used, and nextpnr places everything else. The placement
picture of the full run, coloured by top-level unit, is in the full run's
record in ``runs/``. Where each unit and block RAM lands, the worst paths of
each seed and the region trials are in ``floorplan.rst``.
