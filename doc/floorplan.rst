Floorplan
=========

The card is placed by nextpnr's static placer without region constraints. The
LPF fixes the 120 I/O on their balls (``pins.rst``), the oscillator's ball
selects the upper-left PLL, and the placer puts every other cell. The figures
below come from run 12 (7129082, seeds 1 to 4), placed and routed from a
clean clone. That image has 41,016 logic cells, 25,627 flip-flops and 154 of
208 EBRs, and it met every clock and hold on all four seeds. The release
image is that of run 21 (README, Status), whose tables are not given here.
``make full`` writes them for any routed seed (Scripts, below).

Positions are nextpnr tile coordinates. x runs from 0 (left I/O) to 126
(right I/O) and y from 0 (top I/O, the SDRAM banks) to 95 (bank 8 at the
bottom). The 208 block RAMs (EBRs) lie in four rows at y 22, 46, 70 and 82,
each with 52 sites at the same columns from x 4 to 120.

.. list-table:: I/O banks, from the LPF and the Trellis database
   :header-rows: 1

   * - Bank
     - Side
     - Pins used
     - Pin centroid (x, y)
     - Pins from x / y
   * - 0
     - top
     - 25
     - 31, 0
     - 4-65 / 0
   * - 1
     - top
     - 33
     - 95, 0
     - 69-121 / 0
   * - 7
     - left
     - 12
     - 0, 40
     - 0 / 35-44
   * - 6
     - left
     - 15
     - 0, 57
     - 0 / 47-83
   * - 2
     - right
     - 12
     - 126, 40
     - 126 / 35-44
   * - 3
     - right
     - 15
     - 126, 57
     - 126 / 47-83
   * - 8
     - bottom
     - 8
     - 10, 95
     - 4-18 / 95

Units
-----

A unit's cells are found by their hierarchy name (``bearers``,
``du_port[1]``, ``memory`` and so on, as instantiated in ``hirta_top``). The
table gives seed 1, the committed seed. The 80% box holds the middle 80% of
the unit's cells in x and in y, and the distance is from the unit's centroid
to the centroid of its own pins, in tiles (x plus y).

.. list-table:: Units on seed 1, run 12
   :header-rows: 1

   * - Unit
     - Cells
     - Centroid
     - 80% box x / y
     - Own pins (bank)
     - Distance
   * - ``bearers`` (bearer_ctx)
     - 15,724
     - 69, 39
     - 49-95 / 20-60
     -
     -
   * - ``du_port[1]``
     - 6,685
     - 57, 60
     - 34-79 / 24-84
     - PHY 1 (6)
     - 66
   * - ``du_port[2]``
     - 6,044
     - 90, 56
     - 59-108 / 28-88
     - PHY 2 (2)
     - 52
   * - ``du_port[3]``
     - 6,096
     - 87, 61
     - 72-101 / 31-88
     - PHY 3 (3)
     - 49
   * - ``builder``
     - 5,455
     - 39, 19
     - 24-53 / 11-26
     -
     -
   * - ``host``
     - 4,989
     - 45, 63
     - 30-59 / 43-77
     - QSPI, ``irq_n`` (8)
     - 69
   * - ``memory`` (sdram_ctrl)
     - 4,909
     - 79, 11
     - 63-95 / 3-23
     - SDRAM (0, 1)
     - 21
   * - ``sessions``
     - 3,761
     - 23, 60
     - 13-39 / 44-72
     -
     -
   * - ``mac0``
     - 1,797
     - 11, 42
     - 4-17 / 31-50
     - PHY 0 (7)
     - 12
   * - ``mac1``
     - 1,844
     - 17, 45
     - 5-26 / 33-52
     - PHY 1 (6)
     - 23
   * - ``mac2``
     - 1,819
     - 113, 45
     - 104-122 / 38-50
     - PHY 2 (2)
     - 18
   * - ``mac3``
     - 1,823
     - 109, 59
     - 104-118 / 42-71
     - PHY 3 (3)
     - 25
   * - ``parser``
     - 1,610
     - 25, 36
     - 18-30 / 27-44
     - PHY 0 (7)
     - 29
   * - ``punts``
     - 1,255
     - 37, 60
     - 28-44 / 51-67
     -
     -

Over seeds 1 to 4 the centroid of every unit above except the builder moves
by 22 tiles at most (MAC 3, in y). The builder's keystream, 3,778 of its
cells, sits at the top beside the rest of the builder on seed 1 and near the
bottom (y 69 to 80) on seeds 2 to 4, and its 17 S-box ROMs go with it. The
instances that matter for the worst paths keep their places:

.. list-table:: Instances, seeds 1 to 4 of run 12
   :header-rows: 1

   * - Instance
     - Centroid x, over the seeds
     - Centroid y
     - 80% box x, seed 1 / seed 4
   * - ``bearers.engine``
     - 58-64
     - 42-48
     - 46-79 / 43-80
   * - ``bearers.mapper`` (report intake)
     - 70-77
     - 53-63
     - 64-84 / 67-86
   * - ``bearers.meta``
     - 73-79
     - 27-30
     - 68-88 / 65-81
   * - ``sessions.result_queue``
     - 49-54
     - 34-50
     - 39-55 / 43-52
   * - ``builder.buffer`` (write buffer)
     - 34-56
     - 20-25
     - 24-51 / 53-58
   * - ``builder.keystream``
     - 34-51
     - 21-80
     - 23-45 / 41-60
   * - ``du_port[1].reports``
     - 53-72
     - 44-71
     - 31-78 / 25-94
   * - ``du_port[1].encap``
     - 42-51
     - 25-31
     - 34-69 / 30-54
   * - ``du_port[1].choose``
     - 68-84
     - 78-81
     - 58-82 / 67-91
   * - ``du_port[2].reports``
     - 99-104
     - 43-58
     - 84-113 / 89-120
   * - ``du_port[3].reports``
     - 93-105
     - 52-65
     - 81-103 / 87-116
   * - ``du_port[2].encap``, ``du_port[3].encap``
     - 86-99
     - 23-37
     - 83-104 / 80-103

Notes:

* The SDRAM controller sits under banks 0 and 1, 15 to 21 tiles from its
  pins, and each MAC beside its own PHY bank, 12 to 41 tiles from its pins.
  The N3 parser and the punt buffer stay on the left with MAC 0.
* bearer_ctx fills the middle of the die (centroid y 39 to 45). Its engine
  and meta queue lie between y 27 and 48, the report mapper right of centre
  at y 53 to 63, and the three schedulers (``choose``) below it at y 75 to
  82. The session table's result queue sits beside the engine, which takes a
  reserve from it.
* The session table sits on the left (centroid x 23 to 41, y 60 to 76).
* The builder's control, write buffer and queues sit at the top, left of the
  SDRAM controller and above DU 1's encapsulator. The encapsulators and their
  result slices lie in the upper half (y 23 to 37) under the SDRAM readers.
* DU 1 is the exception. Its PHY is on the left and its report feeds the
  mapper right of centre, so the 80% box of its report parser is 47 to 84
  columns wide (x 20 to 104 on seed 3), against 22 to 32 for DU 2 and DU 3.
  Its verdict is registered, and no worst path of run 12 runs through it.
  Placed alone, ``report_parser`` reaches 148.5 MHz (run 13).
* The host port sits in the middle, 67 to 77 tiles from bank 8, because its
  registers and counters reach every unit. ``qspi_sck`` closes at 188.3 MHz
  or more.

Block RAMs
----------

bearer_ctx holds 46 EBRs: 33 context RAMs, 8 key RAMs, 2 timer RAMs, 2 for
the free map and 1 for the ticket queue. The session table holds 20: 10 for
the records and 5 for each cuckoo way.

.. list-table:: EBRs of bearer_ctx and the session table by row, run 12
   :header-rows: 1

   * - Seed
     - bearer_ctx in rows 22 / 46 / 70 / 82
     - bearer_ctx columns
     - Session table in rows 46 / 70 / 82
     - Session table columns
     - Rows 22 / 46 / 70 / 82 in use (of 52)
   * - 1
     - 26 / 9 / 11 / 0
     - 8-120
     - 8 / 11 / 1
     - 4-73
     - 52, 50, 47, 5
   * - 2
     - 15 / 23 / 8 / 0
     - 4-120
     - 0 / 10 / 10
     - 17-114
     - 39, 52, 52, 11
   * - 3
     - 15 / 20 / 11 / 0
     - 4-120
     - 0 / 10 / 10
     - 13-62
     - 35, 52, 38, 29
   * - 4
     - 18 / 15 / 12 / 1
     - 13-116
     - 0 / 15 / 5
     - 6-73
     - 38, 52, 40, 24

.. list-table:: Sites on seed 1, run 12 (row y: columns x)
   :header-rows: 1

   * - RAM
     - EBRs
     - Sites
   * - ``bearers.engine.contexts``
     - 33
     - 22: 15, 17, 37, 55, 58, 60, 75, 80, 82, 84, 114, 116, 118, 120;
       46: 35, 51, 53, 55, 62, 80, 82, 89;
       70: 33, 51, 53, 55, 58, 71, 73, 80, 89, 102, 107
   * - ``bearers.engine.keys``
     - 8
     - 22: 8, 26, 31, 40, 49, 105, 109, 111
   * - ``bearers.engine.timers``
     - 2
     - 22: 46; 46: 87
   * - ``bearers.free_map.map``
     - 2
     - 22: 93, 100
   * - ``bearers.tickets.queue``
     - 1
     - 22: 96
   * - ``sessions.records``
     - 10
     - 46: 4, 10, 17, 24, 33, 37, 46, 73; 70: 44, 46
   * - ``sessions.way0``
     - 5
     - 70: 15, 17, 24, 26, 28
   * - ``sessions.way1``
     - 5
     - 70: 10, 13, 19, 22; 82: 24

The scripts list only the RAMs of bearer_ctx and the session table. The
builder's write buffer and the three bypass FIFOs (``bypass_mem`` in each
encapsulator) take one EBR each, and their sites were read from each seed's
``route.json`` by cell name:

.. list-table:: Write buffer and bypass FIFO sites, run 12 (row y: column x)
   :header-rows: 1

   * - Seed
     - ``builder.buffer``
     - ``du_port[1]``
     - ``du_port[2]``
     - ``du_port[3]``
   * - 1
     - 22: 24
     - 22: 87
     - 22: 102
     - 46: 84
   * - 2
     - 22: 49
     - 22: 84
     - 22: 93
     - 22: 89
   * - 3
     - 22: 46
     - 22: 75
     - 22: 87
     - 22: 89
   * - 4
     - 22: 58
     - 22: 53
     - 22: 87
     - 22: 84

Notes:

* 33 to 38 of bearer_ctx's 46 EBRs lie in rows 22 and 46, beside its logic.
  They span the die, from column 4 (8 on seed 1, 13 on seed 4) to 120 (116 on
  seed 4). Row 46 is full on seeds 2 to 4, row 22 on seed 1 and row 70 on
  seed 2.
* The session table's EBRs lie in rows 70 and 82 (row 46 for 8 records on
  seed 1), beside its logic on the left, except on seed 2, where the records
  run along row 70 out to column 114. The two cuckoo ways sit side by side
  within 14 to 22 columns (x 31 to 51 in row 82 on seed 2).
* The write buffer sits in row 22 within 10 columns of its logic's
  centroid. The bypass FIFOs are in row 22 too (DU 3's in row 46 on seed 1),
  between the builder that writes them and the encapsulators that read them.
  DU 2's and DU 3's lie at x 84 to 102 beside their encapsulators, and
  DU 1's at x 53 to 87, 11 to 38 columns right of its encapsulator's
  centroid.
* The free map's two EBRs move from seed to seed (x 35 and 37 on seeds 2 and
  3, x 93 to 105 on seeds 1 and 4), and its logic follows them. No worst
  path touches it.

Worst paths
-----------

nextpnr reports one worst path per clock. The table gives it for
``clk_pkt`` and ``clk_125`` on each seed of run 12. Logic counts clock to
out, cell delays and setup, and the steps are the cells with more than
0.1 ns of delay. The span adds up the x and y distances of the path's routed
hops.

.. list-table:: Worst paths, run 12
   :header-rows: 1

   * - Seed
     - Clock
     - Fmax (MHz)
     - Over target
     - Path (ns)
     - Slack (ns)
     - Logic (ns), steps
     - Routing (ns)
     - Routing share
     - Span (tiles)
     - Runs through
   * - 1
     - ``clk_pkt``
     - 95.14
     - 14.2%
     - 10.51
     - 1.49
     - 2.02, 9
     - 8.50
     - 81%
     - 77
     - ``bearers.engine`` (operation pick)
   * - 2
     - ``clk_pkt``
     - 86.97
     - 4.4%
     - 11.50
     - 0.50
     - 1.48, 6
     - 10.02
     - 87%
     - 188
     - ``resets`` (``rst_pkt``), ``mac2.cdc_rx_fifo``, ``du_port[2].reports``
   * - 3
     - ``clk_pkt``
     - 98.49
     - 18.2%
     - 10.15
     - 1.85
     - 3.39, 11
     - 6.77
     - 67%
     - 32
     - ``punts``
   * - 4
     - ``clk_pkt``
     - 100.81
     - 21.0%
     - 9.92
     - 2.08
     - 2.20, 10
     - 7.73
     - 78%
     - 47
     - ``bearers.engine`` (operation pick)
   * - 1
     - ``clk_125``
     - 145.67
     - 16.5%
     - 6.87
     - 1.13
     - 2.12, 8
     - 4.74
     - 69%
     - 14
     - ``memory.engine``
   * - 2
     - ``clk_125``
     - 137.72
     - 10.2%
     - 7.26
     - 0.74
     - 2.12, 8
     - 5.14
     - 71%
     - 14
     - ``memory.engine``
   * - 3
     - ``clk_125``
     - 141.50
     - 13.2%
     - 7.07
     - 0.93
     - 2.12, 8
     - 4.94
     - 70%
     - 11
     - ``memory.engine``
   * - 4
     - ``clk_125``
     - 155.57
     - 24.5%
     - 6.43
     - 1.57
     - 2.12, 8
     - 4.31
     - 67%
     - 11
     - ``memory.engine``

The ``clk_pkt`` paths are 67% to 87% wire. None runs through DU 1, whose
encapsulator registers ``sdram_down`` where it arrives and whose report
parser registers its verdict. The paths are:

* Seeds 1 and 4: bearer_ctx's operation pick. The path starts at the turn
  state of the dequeues (``q_dq_open``, seed 1) or of the reports
  (``rp_turn``, seed 4), picks the DU, and ends at ``op_bearer``. Its middle
  LUTs carry the names of the trim walker's done queue and the session
  table's result queue, two of the sources ``op_bearer`` selects from, so
  the script lists ``bearers.walker`` and ``sessions.result_queue`` as well.
  On seed 4 the path stays within x 51 to 76, y 41 to 48 (longest hop
  1.14 ns). On seed 1 two of its LUTs were placed at y 66 and 67, toward the
  schedulers, and the hops down from (71, 40) and back to (72, 40) take
  1.83 and 1.90 ns.
* Seed 2: from the ``rst_pkt`` flop in the reset controller at (34, 56) to
  DU 2's report parser at (93, 45), 3.45 ns, because the parser's
  ``in_ready`` takes ``rst_pkt`` directly and gates the read side of MAC 2's
  RX FIFO. The parser's input step then goes through one of its LUTs placed
  at (35, 43), 2.61 ns away, and back (2.34 ns) into its frame phase at
  (89, 45). These three hops are 8.40 of the 10.02 ns of wire.
* Seed 3: inside the punt buffer, from the head length through two carry
  chains into the reset of the fetch mask, all within x 29 to 34,
  y 52 to 59. It is long in logic (11 steps, 3.39 ns) rather than in wire.

The ``clk_125`` paths are the same on all four seeds and stay local (11 to 14
tiles of wire): the SDRAM engine's column decision, from the steal flag
(``b_steal``, or ``a_open`` on seed 2) through the activate-to-column and
read-to-write checks into the reset of the first-word flag ``a_first``. It is
the path that sets ``sdram_ctrl`` placed alone (run 13).

.. list-table:: Margin left, run 12
   :header-rows: 1

   * - Seed
     - ``clk_pkt`` slack (ns)
     - ``clk_125`` slack (ns)
     - Slowest RXC (MHz, target 125)
     - ``qspi_sck`` (MHz, target 50)
     - Least hold slack (ns)
     - Worst crossing (ns, bound 6.40)
   * - 1
     - 1.49
     - 1.13
     - 157.01
     - 204.88
     - 0.227
     - 4.90
   * - 2
     - 0.50
     - 0.74
     - 140.77
     - 188.32
     - 0.227
     - 4.61
   * - 3
     - 1.85
     - 0.93
     - 142.25
     - 217.77
     - 0.227
     - 4.62
   * - 4
     - 2.08
     - 1.57
     - 138.06
     - 199.80
     - 0.227
     - 3.25

The least margin is 0.50 ns on ``clk_pkt`` (seed 2, 4.4% over 83.33 MHz)
and 0.74 ns on ``clk_125`` (seed 2, 10.2% over 125 MHz). The crossing check
found 18 clock pairs and no fault on every seed, and the I/O cell check found
169 registers on 105 pads and no fault.

Region constraints
------------------

nextpnr-ecp5 0.11.1 takes no region from the LPF. Its LPF reader handles
LOCATE COMP, IOBUF, FREQUENCY, BLOCK and SYSCONFIG. A UGROUP line is passed
over without a message, and LOCATE UGROUP stops the run ("expected 'COMP'
after 'LOCATE'"). A region is made instead by a Python script given with
``--pre-place``, which calls ``ctx.createRectangularRegion(name, x0, y0, x1,
y1)`` and then ``ctx.constrainCellToRegion(cell, name)`` for each cell.
``constraints/regions.py`` is such a script. ``make full SEED=n REGIONS=1``
passes it to nextpnr and writes to ``build/full-regions/seedn/``. The release
flow does not use it.

We keep the placement free, for these reasons:

* No box fits the worst paths of run 12. The operation pick of seeds 1 and 4
  is inside bearer_ctx, which fills the middle of the die with 15,724 cells
  and 46 EBRs. On seed 4 the pick already lies within x 51 to 76 and y 41 to
  48 and still takes 9.92 ns. On seed 1 it is drawn toward the schedulers,
  which are left free because they work against bearer_ctx every cycle. The
  punt-buffer path of seed 3 lies within x 29 to 34 and y 52 to 59.
* ``rst_pkt`` of seed 2 comes from one flop that reaches every unit, so no
  place for that flop is near all of them. A copy registered inside each
  report parser would take the 3.45 ns hop off the path but release the
  parser one cycle after its neighbours. The reset tree of ``clocks.rst``
  gives every unit such a copy instead, so all of them release on the same
  edge.
* bearer_ctx's 46 EBRs need almost a whole row of 52 sites, so a region that
  holds them spans the die anyway.
* A box on one unit moves its neighbours and the other clocks. Run 10
  (``runs/10-floorplan``, on the RTL of run 08) boxed DU 1's report parser,
  and in one set its encapsulator too, on seeds 1 and 4. The parser closed
  up on the left, but bearer_ctx's report mapper and the report parsers of
  DU 2 and DU 3 followed it, MAC 2 and MAC 3 were drawn 52 to 70 tiles from
  their pins (35 to 40 without boxes), and their transmit side cost
  ``clk_125`` 7% to 22%. One set missed ``clk_125`` on seed 1, and a set that
  also held DU 2 and DU 3 on the right did not finish placement in 58
  minutes. Boxes that also keep MAC 2 and MAC 3 beside their banks were not
  tried.
* Many ``clk_pkt`` paths of the card are near 10 to 11.5 ns with two thirds
  or more of it wire, so removing one moves the limit to the next.

``constraints/regions.py`` holds boxes A of run 10: DU 1's report parser in
x 2 to 60, y 24 to 58, and its encapsulator in x 20 to 62, y 2 to 40. It has
been run only on 6b1862c, whose RTL and constraints are those of run 08.

Scripts
-------

``make full SEED=n`` writes the floorplan tables next to the routed design:

* ``units.md`` from ``scripts/unit_placement.py``: the bank table, each unit's
  cells, centroid, 80% box, extent and distance to its own pins, the same for
  the instances of bearer_ctx, the session table, the builder, the memory
  unit and the DU ports, the EBR rows in use, and every EBR site of bearer_ctx
  and the session table.
* ``paths.md`` from ``scripts/worst_paths.py``: the worst ``clk_pkt`` and
  ``clk_125`` path with start and end cells, the instances it runs through,
  logic and routing, slack and its longest hop.
* ``floorplan.md``, the two together.
* ``top_paths.md`` from ``scripts/top_paths.py``: the ten worst endpoints of
  ``clk_pkt`` and ``clk_125``, each with the register its path starts from and
  whether that is a reset register. It is computed from the routed delays in
  ``hirta.sdf`` and fails unless its worst path of each clock is the one that
  nextpnr reports.

The scripts can also be run on any routed run::

    python3 scripts/unit_placement.py build/full/seed4/route.json --out units.md
    python3 scripts/worst_paths.py build/full/seed1 build/full/seed4 --out paths.md

``unit_placement.py`` reads the pins from the LPF and their positions from the
Trellis database, and fails if an I/O cell is not on its LPF ball, a unit with
pins or a RAM of bearer_ctx or the session table has no placed cell, or any
cell is unplaced. ``worst_paths.py`` fails if a run has no report, no fmax or
no worst path for a clock, or a path step of an unknown kind. A ball moved in
a copy of the LPF and a report with the ``clk_pkt`` path removed were each
seen to fail.
