Floorplan
=========

The card is placed by nextpnr's static placer without region constraints. The
LPF fixes the 120 I/O on their balls (``pins.rst``), the oscillator's ball
selects the upper-left PLL, and the placer puts every other cell. The figures
below come from the release run, run 08 (73957bf, seeds 1 to 4). Run 10
placed seeds 1 and 4 again on 6b1862c, whose RTL and constraints are those of
73957bf, and got the same bitstreams, so run 08's placement is also the
placement of the current tree.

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

.. list-table:: Units on seed 1, run 08
   :header-rows: 1

   * - Unit
     - Cells
     - Centroid
     - 80% box x / y
     - Own pins (bank)
     - Distance
   * - ``bearers`` (bearer_ctx)
     - 14,936
     - 65, 53
     - 25-88 / 29-72
     -
     -
   * - ``du_port[1]``
     - 6,743
     - 63, 49
     - 30-94 / 24-86
     - PHY 1 (6)
     - 65
   * - ``du_port[2]``
     - 5,973
     - 92, 46
     - 78-102 / 16-89
     - PHY 2 (2)
     - 40
   * - ``du_port[3]``
     - 6,006
     - 94, 49
     - 76-109 / 21-81
     - PHY 3 (3)
     - 34
   * - ``builder``
     - 5,910
     - 34, 60
     - 18-52 / 19-79
     -
     -
   * - ``memory`` (sdram_ctrl)
     - 4,821
     - 61, 13
     - 45-74 / 3-23
     - SDRAM (0, 1)
     - 20
   * - ``host``
     - 4,649
     - 48, 59
     - 30-71 / 37-83
     - QSPI, ``irq_n`` (8)
     - 76
   * - ``sessions``
     - 3,726
     - 49, 78
     - 37-58 / 66-87
     -
     -
   * - ``mac0``
     - 2,004
     - 16, 38
     - 4-28 / 18-53
     - PHY 0 (7)
     - 18
   * - ``mac1``
     - 1,878
     - 20, 33
     - 7-35 / 15-45
     - PHY 1 (6)
     - 38
   * - ``mac2``
     - 1,956
     - 101, 24
     - 88-114 / 13-33
     - PHY 2 (2)
     - 40
   * - ``mac3``
     - 1,953
     - 106, 33
     - 84-122 / 14-48
     - PHY 3 (3)
     - 38
   * - ``parser``
     - 1,649
     - 22, 55
     - 13-32 / 49-61
     - PHY 0 (7)
     - 37
   * - ``punts``
     - 1,251
     - 35, 43
     - 23-44 / 39-47
     -
     -

The picture is the same on every seed. Over seeds 1 to 4 the centroid of
each unit above moves by 14 tiles at most (the builder, in x), and the
instances inside the units keep their places too:

.. list-table:: Instances of bearer_ctx and the DU ports, seeds 1 to 4 of run 08
   :header-rows: 1

   * - Instance
     - Centroid x, over the seeds
     - Centroid y
     - 80% box x, seed 1 / seed 4
   * - ``bearers.engine``
     - 64-66
     - 60-61
     - 39-86 / 53-78
   * - ``bearers.mapper`` (report intake)
     - 85-89
     - 60-62
     - 76-96 / 78-96
   * - ``bearers.meta``
     - 67-70
     - 33-36
     - 63-77 / 59-77
   * - ``du_port[1].reports``
     - 48-57
     - 40-41
     - 25-92 / 21-98
   * - ``du_port[1].encap``
     - 39-47
     - 25-28
     - 32-57 / 32-47
   * - ``du_port[1].choose``
     - 83-88
     - 79-84
     - 80-98 / 73-93
   * - ``du_port[2].reports``
     - 92-99
     - 38-39
     - 86-104 / 84-114
   * - ``du_port[3].reports``
     - 93-103
     - 45-47
     - 85-112 / 76-114
   * - ``du_port[2].encap``, ``du_port[3].encap``
     - 76-88
     - 19-27
     - 73-94 / 76-97

Notes:

* The SDRAM controller sits under banks 0 and 1 and each MAC beside its own
  PHY bank, 18 to 41 tiles from its pins. The N3 parser and the punt buffer
  stay on the left with MAC 0.
* bearer_ctx fills the middle of the die. Its report mapper sits right of
  centre on every seed, beside the report parsers of DU 2 and DU 3, and the
  three schedulers (``choose``) sit below it next to the context RAMs.
* DU 1 is the exception. Its PHY is on the left, but its report feeds the
  mapper on the right, so its report parser is drawn out across the die: the
  middle 80% of its cells spans x 13 to 25 at one end and 92 to 98 at the
  other on every seed. The report parsers of DU 2 and DU 3 stay within
  x 75 to 117. Placed alone, ``report_parser`` reaches 132.2 MHz (run 09).
* The host port sits in the middle, 73 to 76 tiles from bank 8, because its
  registers and counters reach every unit. Only the QSPI pins are in bank 8,
  and ``qspi_sck`` still closes at 196.7 MHz or more.

Block RAMs
----------

bearer_ctx holds 46 EBRs: 33 context RAMs, 8 key RAMs, 2 timer RAMs, 2 for
the free map and 1 for the ticket queue. The session table holds 20: 10 for
the records and 5 for each cuckoo way.

.. list-table:: EBRs of bearer_ctx and the session table by row, run 08
   :header-rows: 1

   * - Seed
     - bearer_ctx in rows 22 / 46 / 70 / 82
     - bearer_ctx columns
     - Session table in rows 70 / 82
     - Session table columns
     - Row 46 and row 70 in use (of 52)
   * - 1
     - 3 / 16 / 26 / 1
     - 4-120
     - 7 / 13
     - 22-105
     - 45, 52
   * - 2
     - 4 / 16 / 24 / 2
     - 8-120
     - 9 / 11
     - 4-107
     - 52, 52
   * - 3
     - 0 / 19 / 26 / 1
     - 4-120
     - 9 / 11
     - 17-114
     - 43, 52
   * - 4
     - 5 / 15 / 19 / 7
     - 4-120
     - 9 / 11
     - 13-105
     - 52, 52

.. list-table:: Sites on seed 1, run 08 (row y: columns x)
   :header-rows: 1

   * - RAM
     - EBRs
     - Sites
   * - ``bearers.engine.contexts``
     - 33
     - 46: 55, 60, 62, 64, 71, 75, 78, 80, 82, 84, 87, 89, 93, 98;
       70: 4, 6, 17, 28, 33, 62, 64, 71, 75, 84, 87, 89, 98, 100, 105, 114,
       116, 118, 120
   * - ``bearers.engine.keys``
     - 8
     - 70: 8, 13, 24, 35, 49, 51, 60; 82: 26
   * - ``bearers.engine.timers``
     - 2
     - 46: 53, 58
   * - ``bearers.free_map.map``
     - 2
     - 22: 13, 15
   * - ``bearers.tickets.queue``
     - 1
     - 22: 53
   * - ``sessions.records``
     - 10
     - 70: 22, 53, 55, 58, 73, 93, 102; 82: 22, 100, 105
   * - ``sessions.way0``
     - 5
     - 82: 42, 44, 49, 51, 55
   * - ``sessions.way1``
     - 5
     - 82: 40, 46, 53, 58, 60

Notes:

* bearer_ctx's 46 EBRs are 88% of one row. Most of them lie in the two
  middle rows, and they span the die from column 4 (8 on seed 2) to 120.
  Row 70 is full on every seed.
* The cuckoo ways sit side by side in row 82 under the session logic
  (x 40 to 60 on seed 1), and the record RAMs spread along row 70.
* The free map's two EBRs move from seed to seed (x 13 on seed 1, x 69 and 71
  on seed 4), and its logic follows them. No worst path touches it.

Worst paths
-----------

nextpnr reports one worst path per clock. The table gives it for
``clk_pkt`` and ``clk_125`` on each seed of run 08. Logic counts clock to
out, cell delays and setup. The span adds up the x and y distances of the
path's routed hops.

.. list-table:: Worst paths, run 08
   :header-rows: 1

   * - Seed
     - Clock
     - Fmax (MHz)
     - Over target
     - Path (ns)
     - Slack (ns)
     - Logic (ns)
     - Routing (ns)
     - Routing share
     - Span (tiles)
     - Runs through
   * - 1
     - ``clk_pkt``
     - 99.85
     - 19.8%
     - 10.02
     - 1.98
     - 2.50
     - 7.51
     - 75%
     - 86
     - ``memory.cdc_sdram_ready``, ``du_port[1].encap``, ``memory.reader2``
   * - 2
     - ``clk_pkt``
     - 97.71
     - 17.3%
     - 10.23
     - 1.77
     - 1.74
     - 8.49
     - 83%
     - 111
     - ``builder``, ``sdu_slice``, ``builder.buffer``
   * - 3
     - ``clk_pkt``
     - 94.70
     - 13.6%
     - 10.56
     - 1.44
     - 2.58
     - 7.98
     - 76%
     - 98
     - ``memory.cdc_sdram_ready``, ``du_port[1].encap``, ``memory.reader2``
   * - 4
     - ``clk_pkt``
     - 92.02
     - 10.4%
     - 10.87
     - 1.13
     - 2.77
     - 8.09
     - 74%
     - 101
     - ``du_port[1].reports``
   * - 1
     - ``clk_125``
     - 146.63
     - 17.3%
     - 6.82
     - 1.18
     - 2.29
     - 4.53
     - 66%
     - 17
     - ``mac2.cdc_tx_fifo``, ``mac2.transmitter``
   * - 2
     - ``clk_125``
     - 140.29
     - 12.2%
     - 7.13
     - 0.87
     - 2.29
     - 4.84
     - 68%
     - 10
     - ``mac0.cdc_tx_fifo``, ``mac0.transmitter``
   * - 3
     - ``clk_125``
     - 136.93
     - 9.5%
     - 7.30
     - 0.70
     - 1.85
     - 5.45
     - 75%
     - 73
     - ``mac3`` (``tx_reset``), ``mac3.transmitter``, ``mac3.cdc_tx_fifo``
   * - 4
     - ``clk_125``
     - 143.86
     - 15.1%
     - 6.95
     - 1.05
     - 2.12
     - 4.83
     - 69%
     - 11
     - ``memory.engine``

The ``clk_pkt`` paths are short in logic (6 to 9 LUT and carry steps, 1.7 to
2.8 ns) and long in wire. Each crosses the die once or twice:

* Seeds 1 and 3: the synchronized SDRAM-ready level leaves the memory unit
  near the top, reaches the abort flag (``dropping``) of DU 1's encapsulator
  at y 47, and comes back through the encapsulator's read-accept logic and a
  carry chain into the reservation count of DU 1's SDRAM reader
  (``memory.reader2.reserved``) at y 9 to 11. The two hops down and up take
  4.2 ns on seed 1.
* Seed 2: the builder's write-buffer read pointer (y 18) goes through the SDU
  slice's valid logic next to the parser (33, 55) and back into the write
  enable of the builder's write buffer (41, 16), 2.7 and 2.6 ns of wire.
* Seed 4: inside DU 1's report parser, from the tag count at (30, 36) through
  the extension-chain check and the commit decision to the clock enables of
  the stored report words at (87, 37). The hop from x 31 to x 75 alone takes
  2.06 ns.

The ``clk_125`` paths on seeds 1, 2 and 4 stay local (10 to 17 tiles of
wire): the TX FIFO's frame count into the transmitter's next-word logic, and the
SDRAM engine's bank state. On seed 3 MAC 3's transmitter reset flop was placed
at (39, 30), far from the transmitter at x 97, and its 3.25 ns hop sets the
path.

The least margin is 1.13 ns on ``clk_pkt`` (seed 4, 10.4% over 83.33 MHz)
and 0.70 ns on ``clk_125`` (seed 3, 9.5% over 125 MHz).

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

We weighed three regions against the worst ``clk_pkt`` paths above:

* **bearer_ctx**: none of the four worst paths touches it. Its 46 EBRs need
  almost a whole row, and the placer already spreads them over the two middle
  rows end to end, so a region that holds them is no smaller than what the
  placer does now.
* **Session table**: none of the four worst paths touches it, and its logic
  and RAMs already sit together below the middle of the die.
* **DU ports**: three of the four worst paths run through DU 1 (its
  encapsulator on seeds 1 and 3, its report parser on seed 4), and its report
  parser is the one unit that is drawn out across the die. A box for it could
  shorten the seed-4 path and, with a box for its encapsulator, the seeds 1
  and 3 paths.

Run 10 tried three sets of boxes for the DU ports, on seeds 1 and 4 of
6b1862c. The schedulers were always left free, because they work against
bearer_ctx every cycle.

* A, the boxes in ``constraints/regions.py``: DU 1's report parser in x 2 to
  60, y 24 to 58, between PHY 1 and the middle of the die, and its
  encapsulator in x 20 to 62, y 2 to 40, between its SDRAM reader and its
  transmitter. Full flow with ``make full SEED=n REGIONS=1``.
* B: DU 1's report parser alone, in the same box. nextpnr with the options of
  the full flow, then the crossing and hold checks, without a bitstream.
* C: DU 1's report parser as in A, the report parsers of DU 2 and DU 3 in
  x 66 to 124, y 24 to 62, and their encapsulators in x 64 to 110, y 2 to 40,
  to hold both on the right.

.. list-table:: Run 10, seeds 1 and 4 of 6b1862c without boxes and with boxes A and B
   :header-rows: 1

   * - Figure
     - Seed 1 none
     - Seed 1 A
     - Seed 1 B
     - Seed 4 none
     - Seed 4 A
     - Seed 4 B
   * - ``clk_pkt`` (MHz, target 83.33)
     - 99.85
     - 92.49
     - 98.34
     - 92.02
     - 92.28
     - 99.66
   * - worst ``clk_pkt`` path (ns), routing share
     - 10.02, 75%
     - 10.81, 81%
     - 10.17, 84%
     - 10.87, 74%
     - 10.84, 80%
     - 10.03, 83%
   * - ``clk_125`` (MHz, target 125)
     - 146.63
     - 133.55
     - **114.32**
     - 143.86
     - 129.65
     - 133.55
   * - slowest RXC (MHz, target 125)
     - 146.86
     - 156.25
     - 164.77
     - 158.13
     - 157.68
     - 160.23
   * - ``qspi_sck`` (MHz, target 50)
     - 202.10
     - 183.59
     - 189.21
     - 212.63
     - 158.13
     - 193.69
   * - least hold slack (ns)
     - 0.227
     - 0.227
     - 0.227
     - 0.227
     - 0.307
     - 0.227
   * - worst crossing (ns, bound 6.40)
     - 3.60
     - 3.31
     - 5.22
     - 3.91
     - 3.20
     - 3.86
   * - ``du_port[1].reports``: centroid; 80% box x
     - 54, 40; 25-92
     - 21, 41; 12-39
     - 25, 43; 12-40
     - 56, 40; 21-98
     - 21, 42; 10-41
     - 28, 46; 9-51
   * - ``bearers.mapper`` centroid
     - 85, 60
     - 55, 64
     - 74, 61
     - 87, 60
     - 54, 65
     - 76, 60
   * - report parser centroid x, DU 2 / DU 3
     - 97 / 101
     - 40 / 43
     - 42 / 50
     - 99 / 93
     - 31 / 43
     - 41 / 49
   * - distance to own pins, MAC 2 / MAC 3 (tiles)
     - 40 / 38
     - 62 / 52
     - 56 / 56
     - 35 / 38
     - 56 / 56
     - 65 / 70

The runs without boxes gave run 08's bitstreams. Runs A packed their
bitstreams and, like the runs without boxes, met every clock and hold with 18
clock pairs and no fault in the crossing check. Run B on seed 1 missed
``clk_125`` by 0.75 ns, which the release flow, run without an allow-fail
option, rejects.

The boxes did what they asked of DU 1: its report parser closed up on the
left, and the seed-4 path inside it is no longer the worst. The placer then
rearranged the rest of the die on every run:

* bearer_ctx's report mapper followed DU 1's report parser from x 85 to 87
  toward the middle (x 54 to 76), and the report parsers of DU 2 and DU 3
  followed the mapper to the left half (x 31 to 50).
* MAC 2 and MAC 3 were drawn 52 to 70 tiles from their pins, against 35 to 40
  without boxes, and their transmit side set ``clk_125``: a TX FIFO EBR at
  x 44 to 46 read by its transmitter at x 88 to 96, or the transmitter's reset
  flop at x 52 or 53. ``clk_125`` lost 7% to 22%.
* ``clk_pkt`` moved both ways. A lowered seed 1 to 92.49 MHz (the worst path
  again starts at the SDRAM-ready level, now through DU 1's scheduler and
  encapsulator) and left seed 4 where it was (a path of the same length from
  DU 1's result slice to ``bearers.meta``). B raised seed 4 to 99.66 MHz,
  where the builder's write-buffer path of seed 2 took over, and lowered
  seed 1 a little.

Boxes C were meant to stop that drift by holding DU 2 and DU 3 on the right.
On both seeds the static placer's strict legalisation had not finished after
58 minutes, where the other runs here took 17 to 41 minutes end to end, and
both runs were stopped. C gave no result.

B is the only set that raised ``clk_pkt`` on the worse of the two seeds
(92.02 to 98.34 MHz), and it missed ``clk_125`` on seed 1. Boxes that would
also keep MAC 2 and MAC 3 beside their banks were not tried.

We therefore keep the placement free. Many ``clk_pkt`` paths of the card are
near 10 to 11 ns with three quarters of it wire, so removing one moves the
limit to the next, and a box on one unit moves its neighbours and the other
clocks. What should shorten these paths is a register where they cross the
die (DU 1's report parser before its commit, the SDRAM-ready level at each
encapsulator, the SDU slice's valid), which is an RTL change.

These runs are on the RTL of 73957bf. The idle-port bypass, being written
now, changes bearer_ctx's reserve, the builder's write buffer (which the
seed-2 path runs through) and the encapsulators' read path (which the seeds 1
and 3 paths run through), and removes the cut-through start. The tables here
must be made again on that RTL.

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
