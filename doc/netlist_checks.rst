Reset and netlist checks
========================

Two release checks run outside CI. ``make fourstate`` runs the real top level
in Icarus after a card reset and fails if any control output is unknown.
``make netlist-smoke`` runs the smoke cases of the top-level testbench on the
synthesized netlist. Both makefile fragments, ``tb/fourstate/fourstate.mk`` and
``tb/netlist/netlist.mk``, are included at the end of the top-level
``Makefile`` and write only under ``$(BUILD)``.

Four-state reset run
--------------------

``tb/fourstate/tb_fourstate.v`` instantiates ``rtl/hirta_top.v`` with the I/O
and PLL models of ``tb/cells`` and is compiled with ``iverilog -g2012``. It is
recompiled on every run. Flip-flops and memories without an initial value
start unknown. The I/O registers and the PLL start at their power-up values,
as their models in ``tb/cells`` are written.

The board around the card is kept quiet:

* the 25 MHz oscillator runs from time zero
* the four RXCs run near 125 MHz, each with its own phase and an offset of up
  to 500 ppm, with RXD and RX_CTL low
* QSPI is idle (``qspi_cs_n`` high, ``qspi_sck`` low)
* IRQ_N, both MDIO lines and the four QSPI IO lines have pull-ups, as on the
  board, and SDRAM DQ floats
* ``reset_n`` is low for 2 µs and then high to the end of the run

The check starts 45 µs after ``reset_n`` rises. The PLL model locks after 16
reference cycles (0.64 µs), which is inside the reset pulse, so the longest
path is the root reset in ``reset_ctrl``. It waits 1,024 cycles of
``clk_25m`` (41 µs) after lock, then every domain releases its own reset
through a three-stage synchronizer, and ``rst_pkt`` follows one ``clk_pkt``
cycle later. The last domain leaves reset 41.1 µs after release, and the
testbench prints that moment. The run ends 260 µs after release, which covers
the SDRAM controller's 200 µs power-up wait, its init commands and the first
refreshes.

.. list-table:: Watched signals
   :header-rows: 1

   * - Signal
     - Rule
   * - ``phyK_txc``, ``phyK_txd``, ``phyK_tx_ctl``, ``mdc_*``,
       ``phy_reset_*_n``, every ``sdram_*`` output
     - 0 or 1
   * - ``irq_n``, ``mdio_left``, ``mdio_right``, ``qspi_io``
     - 0 or 1 at the pin, with the pull-up
   * - ``sdram_dq``
     - 0 or 1 on every bit whose pad is driven
   * - ``qspi_io_oe``, ``mdio_left_oe``, ``mdio_right_oe``, ``host_irq_n``,
       the 32 DQ pad enables (``memory.pins.dq_t``)
     - 0 or 1
   * - LOADN and MOVE of the receive delay cells of each port
       (``phyK_pins.delay_load_n``, ``delay_move``)
     - 0 or 1
   * - the 20 receive delay cells, at the end of the run
     - at 66 taps, with no breach of the control rule (``faults`` 0)

The enables are read inside the design, because a pull-up would hide an
unknown enable at the pin. A signal is reported when it turns unknown and
again when it is known, and every such signal counts once. The run also fails
if the PLL is not locked or a domain is still in reset when the check starts,
or if the SDRAM controller has not finished its init by the end. It passes
only when it prints ``fourstate: PASS``, so a crash or a missing module fails
it too.

A copy of an RTL file can be tried without touching ``rtl/``: place it in a
directory under ``build/`` and put that directory first, for example
``make fourstate FOURSTATE_DIRS="build/try rtl rtl/cdc tb/cells"``. With a
copy of ``host_port.v`` whose ``phy_reset`` register has lost its reset, the
run reports ``phy_reset_left_n`` and ``phy_reset_right_n`` unknown from the
start of the check and fails with two problems. With a copy of
``mac_rx_delay.v`` whose applied count has lost its reset, every sequencer
stays idle with LOADN and MOVE known, and the run fails at its end with 20
problems, one for each delay cell at 0 taps instead of 66.

Netlist smoke test
------------------

The netlist is the one that the full-image flow places and routes,
``$(BUILD)/full/hirta.json`` from ``synth_ecp5 -nowidelut``.
``tb/netlist/netlist.tcl`` turns it into Verilog for simulation, and the
testbench is then built with Verilator exactly as for the RTL, with the
netlist in place of ``rtl/``. The smoke cases run side by side through
``scripts/run_cases.py``, each in its own process.

.. list-table:: Cell models
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
     - Yosys's installed ``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh``,
       found with ``yosys-config --datdir``
   * - ``DP16KD``
     - ``tb/cells/DP16KD.v``
   * - ``EHXPLLL``, ``IDDRX1F``, ``ODDRX1F``, ``DELAYF``
     - ``tb/cells``
   * - ``TRELLIS_IO`` (all bidirectional)
     - renamed to ``BB``, ``tb/cells/BB.v``
   * - ``$_TBUF_``
     - written out as continuous assignments

Some of the installed models do not build as they are:

* ``cells_sim.v`` declares ``DP16KD`` as a black box with no contents. The
  flow reads the two files that ``cells_sim.v`` includes, with
  ``NO_INCLUDES`` defined, and takes ``DP16KD`` from ``tb/cells``.
* The ``TRELLIS_IO`` model compares ``T`` with ``z``, which Verilator rejects
  as a tristate on a top-level port. Every pad of the card is bidirectional,
  so the pads become ``BB``, and the conversion stops if a pad of another
  kind ever appears.
* ``write_verilog`` writes the ``$_TBUF_`` cells of a netlist read from JSON
  as instances of an undefined module, so they are mapped with Yosys's
  ``simcells.v`` first.
* Verilator reads a released output pin as 0, so IRQ_N would always look
  asserted. The conversion maps the buffer of every output-only pin to
  "driven or 1", which is the board pull-up. Bidirectional pins keep their
  ``z`` and show up as ``__en`` and ``__out`` to the testbench.

The testbench may use only the top-level ports on the netlist, because the
names inside the design are gone after flattening. The netlist build defines
``HIRTA_NETLIST`` for the C++ sources, and code that reads an RTL signal must
have a port-level branch under it.

A copy of the RTL whose ``ID`` register reads 0x48435551, synthesized,
converted and built the same way, shows the flow failing. On that netlist
``register_id`` fails with "ID register reads wrong" and ``host_registers``
reports the wrong value at address 0x000. The other 28 cases that both
binaries had gave the same verdicts as the unchanged RTL built from the same
copy, and 23 of them ended at the same simulated time. The two binaries were
built an hour apart while the testbench itself was changing, so this
comparison is indicative only.

DP16KD model
~~~~~~~~~~~~

The model follows the description of DP16KD in the ECP5 memory usage guide,
section on dual-port RAM. The array holds 1,024 words of 18 bits. A 9-bit
word is one half of it, a 4-bit word is bits [3:0] or [7:4] of a half, and
the 2-bit and 1-bit words divide a nibble, so the narrow modes never reach
the two parity bits. A 36-bit word is a pair of neighbouring 18-bit words,
written through port A on ``DIA`` (low half) and ``DIB`` and read through
port B on ``DOA`` (low half) and ``DOB``. The ``INITVAL_xx`` parameters
hold 16 words each, in the low 18 bits of every 20-bit field.

.. list-table::
   :header-rows: 1

   * - Feature
     - Model
   * - ``DATA_WIDTH_A``, ``DATA_WIDTH_B``
     - 1, 2, 4, 9, 18 and 36, the address taken from ``AD[13:n]``
   * - byte enables
     - ``AD[1:0]`` at 18 bits, ``AD[3:0]`` at 36 bits, 9 bits each
   * - ``WRITEMODE_x``
     - ``NORMAL`` keeps the output during a write, ``WRITETHROUGH`` shows the
       new word, ``READBEFOREWRITE`` the old one
   * - ``REGMODE_x``
     - ``NOREG``, or ``OUTREG`` with an output register enabled by ``OCE``
   * - ``RESETMODE``
     - ``RST`` clears the output, on the clock (``SYNC``) or at once
       (``ASYNC``)
   * - ``CEx``, ``CSx``, ``CSDECODE_x``, ``CLKxMUX``
     - a port works only when ``CE`` is high and ``CS`` matches, and ``INV``
       turns the clock over

The model leaves out GSR, the release timing of ``ASYNC_RESET_RELEASE`` and
the dynamic ``INIT_DATA`` mode. Two ports that meet on one word at the same
clock edge are served in simulator order, because synthesis treats that case
as undefined and adds its own bypass where the RTL needs one.

``make netlist-rams`` checks the model against the RTL it stands for.
``tb/netlist/ram_modes.v`` holds four memories in the settings that
synthesis gives the card:

* 2,048 × 9 with a port A that reads or writes (``NORMAL``)
* 1,024 × 18 with byte writes, read on a second clock
* 512 × 36 with byte writes, read on a second clock through a synchronous
  reset
* a 256 × 16 ROM with two read ports, like the AES S-boxes, which tests the
  ``INITVAL`` layout

It is synthesized with ``synth_ecp5 -nowidelut``, and
``tb/netlist/tb_ram_modes.v`` drives the RTL and the netlist with the same
random stimulus for 20,000 cycles and compares every output halfway between
edges. The two clocks never share an edge, and the lookup table is never read
on port B at the word that port A writes, because that result is undefined. Before the smoke cases run,
``tb/netlist/bram_modes.py`` lists every DP16KD setting in the card's netlist
(width, write mode, output register, reset mode, clock polarity, chip-select
decode, initial contents) and fails on any that the RAM check does not use.

Each of six faults planted in a copy of the model made ``netlist-rams``
fail:

* ``INITVAL`` read in 18-bit instead of 20-bit fields
* byte enables ignored
* the halves of a 36-bit word swapped
* ``READBEFOREWRITE`` on port A read as ``NORMAL``
* the upper half of an 18-bit word unreachable in 9-bit mode
* the synchronous reset on port B ignored

A card netlist edited to use ``WRITETHROUGH`` on one block made
``bram_modes.py`` fail.

Results
~~~~~~~

The result of the release, with the commits of its netlist and testbench, is
in the README's Status table.

Run time
~~~~~~~~

The netlist of 7129082 holds 26,170 LUT4, 4,197 CCU2C, 25,751 TRELLIS_FF, 154
DP16KD and 562 TRELLIS_DPR16X4. Its Verilator build took 26 minutes on eight
compiler jobs on a machine running the rate and coverage runs at the same
time, most of it in the C++ compiler. The netlist simulates about 15 times
slower than the RTL (``n3_errors``, 565.3 µs simulated, took 37.5 s). The 44
smoke cases ran six at a time in 10 minutes, the longest at 151 s. From a
clean build folder ``netlist-smoke`` takes about an hour with synthesis.
