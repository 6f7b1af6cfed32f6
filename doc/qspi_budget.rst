QSPI timing budget
==================

The host clocks the card at up to 50 MHz (20 ns) in SPI mode 0. The card
samples IO on the rising edge of ``qspi_sck`` and launches read data on the
rising edge, so the host samples each read nibble one full period after the
card launched it. ``qspi_sck`` enters on an ordinary I/O of bank 8, because
that bank has no clock-capable pin. It is routed through the fabric to a DCCA,
which drives a global clock net to every ``qspi_sck`` flop. nextpnr inserts
the DCCA when it promotes the net to a global, and the top level may also
instantiate it. The clock therefore reaches the flops late by the pad, fabric
and global delays. That insertion delay adds to the read path and helps the
write path.

To keep the fabric out of the read path, the four read data bits leave from
the I/O output registers (``host_port`` with ``IO_REGISTERS`` = 1, as in the
chip). The output enable stays in the fabric and turns on at clock 21, one
period before the first status nibble, so it has two periods to reach the
pads.

Each figure names its source:

* nextpnr: the worst routed delay over the images of run 21, 2a4d389, seeds
  1 to 4, read from each seed's SDF with ``scripts/qspi_delays.py`` (Routed
  delays, below). A range gives the least minimum and the greatest maximum
  over the four seeds;
* assumed: a host, board or buffer figure that no run of ours has produced.
  These are typical values for a 3.3 V host and board and must be replaced
  by the datasheet figures of the chosen host and board.

nextpnr gives the I/O buffers, the I/O register's clock to output, the DCCA
and the global network no delay, so every such figure is assumed.

Clock insertion
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Min (ns)
     - Max (ns)
     - Source
   * - SCK board trace, host to card
     - 0.5
     - 0.5
     - assumed
   * - input buffer, LVCMOS33
     - 1.0
     - 1.0
     - assumed (nextpnr gives the pad no delay)
   * - fabric route, pad R1 to DCCA
     - 2.394
     - 2.778
     - nextpnr, the same on all four seeds
   * - global net, DCCA to flop
     - 1.5
     - 1.5
     - assumed (nextpnr gives 0)
   * - insertion from the host's SCK pin
     - 5.394
     - 5.778
     -

The assumed parts are single figures, so the spread of the insertion is that
of the route alone. Every slack below that rests on the minimum insertion
still holds if the 3.0 ns of assumed parts in it were zero.

Read path
---------

A nibble is launched by the card's rising edge n and sampled by the host's
rising edge n + 1, one period later.

.. list-table::
   :header-rows: 1

   * - Item
     - Delay (ns)
     - Source
   * - clock insertion, maximum
     - 5.778
     - above
   * - I/O register to pad
     - 0.100
     - nextpnr
   * - I/O register clock to output, LVCMOS33 output buffer, 10 pF
     - 4.5
     - assumed (nextpnr gives neither)
   * - data board trace, card to host
     - 0.5
     - assumed
   * - host input setup
     - 3.0
     - assumed
   * - total against 20.0
     - 13.878
     -

The margin is 6.122 ns. Host hold is not at risk, since the earliest change
after the host's edge is the minimum insertion of 5.394 ns plus the register
and buffer delay.

The output enable is launched on the rising edge of clock 21 and must have
turned the drivers on when the host samples the first status nibble on clock
23, two periods later. It runs from the ``qspi_io_oe`` flop through one
inverter LUT per pad to the pad's tristate input.

.. list-table::
   :header-rows: 1

   * - Item
     - Delay (ns)
     - Source
   * - clock insertion, maximum
     - 5.778
     - above
   * - flop clock to Q
     - 0.395
     - nextpnr
   * - route, flop to inverter LUT
     - 2.967
     - nextpnr
   * - inverter LUT
     - 0.180
     - nextpnr
   * - route, LUT to the pad's tristate input
     - 0.747
     - nextpnr
   * - output buffer turn-on
     - 4.5
     - assumed
   * - board, host setup
     - 3.5
     - assumed
   * - total against 40.0
     - 18.067
     -

The four fabric figures are those of the longest enable path, ``qspi_io[0]``
on seed 2, 4.289 ns from the clock edge to the pad. The margin is 21.933 ns.

Without the I/O registers the read path would also carry a fabric route from
the shift register to the pads. An out-of-context run uses fabric flops
because it has no I/O cells, so its read path does not represent the chip.
``make full`` checks on every routed seed that the four read registers sit in
the I/O cells (``io_budget.rst``, I/O cell check).

Write path
----------

The host launches a nibble on the falling edge of SCK, 10 ns before the rising
edge that the card samples it on. Times are from that rising edge at the host.

Each IO pad reaches two flops directly, a bit of the shift register and of the
write data, on their M inputs. It reaches four more on their DI inputs through
one or two LUTs: the opcode decode, the word address and the request address.
The route figure covers all six.

.. list-table::
   :header-rows: 1

   * - Item
     - Time (ns)
     - Source
   * - host clock to output after the falling edge
     - 0 to 4.0
     - assumed
   * - board trace, input buffer
     - 1.5
     - assumed
   * - pad to flop input, route and up to two LUTs
     - 1.995 to 4.495
     - nextpnr
   * - flop setup, hold
     - 0, 0.232
     - nextpnr
   * - data valid at the flop, latest
     - −0.005
     - −10 + 4.0 + 1.5 + 4.495
   * - next nibble at the flop, earliest
     - 13.495
     - 10 + 0 + 1.5 + 1.995
   * - clock at the flop
     - 5.394 to 5.778
     - insertion

Setup slack is 5.394 + 0.005 − 0 = 5.399 ns and hold slack is
13.495 − 5.778 − 0.232 = 7.485 ns. The late clock only moves the sampling
point into the second half of the data eye.

Select and reset
----------------

``qspi_cs_n`` high clears the framing flops asynchronously. The pad reaches
no other flop input. Its path to the 131 reset inputs passes one LUT, which
also takes ``reset_n``, and ``reset_n`` reaches the other ``qspi_sck`` flops
through an inverter LUT.

.. list-table::
   :header-rows: 1

   * - Item
     - Delay (ns)
     - Source
   * - board trace, input buffer
     - 1.5
     - assumed
   * - ``qspi_cs_n`` pad to a flop's reset input, route, LUT and route
     - 5.963
     - nextpnr (0.933, 0.180 and 4.850, seed 4)
   * - reset recovery of the flop
     - 0.287
     - nextpnr
   * - release at the flops after the host drives ``qspi_cs_n`` low
     - 7.750
     -
   * - ``reset_n`` pad to a flop's reset input, with recovery
     - 6.382
     - nextpnr

The host must drive ``qspi_cs_n`` low at least 10 ns before the first rising
edge of SCK (assumed host figure), which leaves 10 − 7.750 + 5.394 = 7.644 ns
of recovery slack against the earliest clock. ``reset_n`` changes only while
``qspi_cs_n`` is high and SCK is low, so its release meets no clock edge.

At the end of a read the card keeps driving IO until the clear reaches
``qspi_io_oe`` and the output buffers turn off.

.. list-table::
   :header-rows: 1

   * - Item
     - Delay (ns)
     - Source
   * - board trace, input buffer
     - 1.5
     - assumed
   * - ``qspi_cs_n`` pad to the reset input of ``qspi_io_oe``
     - 3.650
     - nextpnr
   * - ``qspi_io_oe`` to the pad's tristate input, route, LUT and route
     - 3.894
     - nextpnr
   * - output buffer turn-off
     - 4.5
     - assumed, as the turn-on
   * - drivers off after ``qspi_cs_n`` rises at the host
     - 13.544
     -

The flop's reset-to-output delay adds to this. nextpnr gives none, and the
15 ns that the host keeps ``qspi_cs_n`` high with its own IO released
(``interface.rst``, Host timing) leaves 1.456 ns for it.

Routed delays
-------------

``scripts/qspi_delays.py`` reads the SDF that nextpnr writes beside a routed
image and prints the figures above as a table. ``make full`` and
``make release`` write it for each seed as ``build/full/seedN/qspi_delays.md``
from the seed's existing image, without placing again. It follows the
connections, not the cell names: from the ``qspi_sck`` pad to its one DCCA
and on to every register that DCCA clocks, and from each input pad through
any logic to the inputs of those registers. The read data must come from an
I/O register and the enable from a ``qspi_sck`` flop through logic. A missing
pad, DCCA or enable flop, a pad that drives anything besides its DCCA, a
connection to a cell the file does not define, a LUT without a delay from a
used input and a line it cannot read each stop it with an error and exit
status 1.

On a copy of the seed-1 SDF of run 19 without the route from the ``qspi_sck``
pad to its DCCA it stops with:

.. code-block:: text

   qspi_delays: qspi_sck pad reaches 0 DCCA inputs, expected exactly one

Not checked
-----------

The board, host, input and output buffer, I/O register clock-to-output,
global net and flop reset-to-output figures are assumed, because nextpnr
gives them no delay and no board or host has been chosen. None has been
measured. The routed figures are nextpnr's timing model of speed grade 8 and
have not been compared with the family data sheet. The budget takes the worst
figure of each path over the four seeds, not the figures of one image. The
capacitive load of 10 pF on each IO line is a board rule (``pins.rst``, Board
rules) that nothing here checks.
