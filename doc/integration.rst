Homespun-MLD integration notes
==============================

Homespun-MLD is one of the blocks along the package edge of the compute chiplet.
It comes as one hard block, ``mld_top``, of 561.600 by 189.000 um, which holds the top's own logic (feeder, LMS combiner, sequencer and register port) and eight placed copies of the hardened tile ``mld_tile``.
``make handoff`` writes its views under ``build/handoff/``: the GDS with the tiles merged, the LEF, Liberty at the slow, typical and fast corners, the netlist, the SPEF and the constraints of both modes.
These notes give what the views don't show.
Ports, registers and reset behaviour are in the Homespun-MLD interface description.

The block is not signed off.
The views of release 1.0 are made from run C, the closing build (``make`` in a clean clone at commit ``7d6e8a5``), and from the tile that the same clone rebuilt, and the last section lists what is still open.

Outline and pins
----------------

The block is laid with its long side along the package edge, the south edge facing the front end and the north edge facing the flit layer.
Every signal pin is an M5 shape of 0.024 by 0.192 um on the die edge, and every bus runs in bit order from west to east.
Signals use M1 to M7 inside the block and power uses M8 and M9, and the abstract blocks M1 to M9 over the whole outline, so no chip wire can cross the block.

The pins of run U's layout, with the x of the pin centres (the same pin script placed them as in runs C to G, and no signal pin has moved; the M9 straps are those of the top's grid since run F):

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 24 8

   * - pins
     - count
     - edge
     - x (um)
     - layer
   * - ``smp_valid``
     - 1
     - S
     - 23.580
     - M5
   * - ``smp_data[0]`` to ``[215]``
     - 216
     - S
     - 25.884 to 537.996
     - M5
   * - ``scan_in[0]`` to ``[7]``
     - 8
     - S
     - 60.540 to 487.596, in pairs
     - M5
   * - ``rst_n``
     - 1
     - S
     - 274.812
     - M5
   * - ``scan_en``
     - 1
     - S
     - 277.788
     - M5
   * - ``clk``
     - 1
     - S
     - 280.812
     - M5
   * - ``scan_in[8]``, ``scan_in[9]``
     - 2
     - S
     - 283.788, 286.812
     - M5
   * - ``scan_out[0]`` to ``[7]``
     - 8
     - N
     - 129.276 to 556.332, in pairs
     - M5
   * - ``dec_valid``
     - 1
     - N
     - 203.244
     - M5
   * - ``dec_data[0]`` to ``[29]``
     - 30
     - N
     - 205.404 to 268.476
     - M5
   * - ``scan_out[8]``, ``scan_out[9]``
     - 2
     - N
     - 277.788, 283.788
     - M5
   * - ``reg_rst_n``, ``reg_req``, ``reg_write``
     - 3
     - N
     - 292.524, 293.484, 294.492
     - M5
   * - ``reg_addr[0]`` to ``[7]``
     - 8
     - N
     - 295.452 to 302.316
     - M5
   * - ``reg_wdata[0]`` to ``[31]``
     - 32
     - N
     - 303.276 to 333.660
     - M5
   * - ``reg_clk``
     - 1
     - N
     - 336.972
     - M5
   * - ``reg_ack``
     - 1
     - N
     - 340.428
     - M5
   * - ``reg_rdata[0]`` to ``[31]``
     - 32
     - N
     - 341.676 to 381.228
     - M5
   * - ``VDD``
     - 97 straps
     - all
     - 6.528 to 559.488, every 5.76
     - M9
   * - ``VSS``
     - 97 straps
     - all
     - 3.648 to 556.608, every 5.76
     - M9

The scan pins of tiles ``k`` and ``k + 4`` sit side by side at the ends of column ``k``: ``scan_in`` at 60.540 and 62.508, 202.236 and 204.204, 343.932 and 345.900, and 485.628 and 487.596 um, ``scan_out`` at 129.276 and 131.244, 270.972 and 272.940, 412.668 and 414.636, and 554.364 and 556.332 um.
The supply straps are 1.88 um wide and run the full height, from y 1.071 to 187.929 um.

Inside, the tiles sit in two rows of four, all in R0, with their origins at x 0.864, 142.560, 284.256 and 425.952 um and y 23.760 um (tiles 0 to 3) and 99.360 um (tiles 4 to 7).

Clocks
------

The two clocks are asynchronous, and every crossing between them goes through a two-flop synchronizer.
There is no generated clock.
The port budgets count from the mean clock arrival at the block's port registers, so the chip's tree should treat each clock pin as a sink with that insertion delay: the front end and the flit layer then launch and capture on the edge that the block's port registers see.
These arrivals and the spread of the port registers around them are sign-off's figures on run C's extracted layout:

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 30 32

   * - clock
     - pin
     - period
     - mean arrival at the port registers, SS / TT / FF
     - port register skew, SS / TT / FF (limit)
   * - ``clk``
     - S, x 280.812
     - 888.8 ps
     - 565.2 / 421.0 / 340.7 ps (248 registers)
     - 25.7 / 22.9 / 21.5 ps (44.4 ps)
   * - ``reg_clk``
     - N, x 336.972
     - 5 ns
     - 200.9 / 143.4 / 111.5 ps (52 registers)
     - 26.9 / 19.5 / 15.4 ps (250 ps)

Behind the ports, ``clk`` reaches the top's 10,012 flops between 615.8 and 690.6 ps at SS (mean 647.2 ps) and between 371.7 and 412.9 ps at FF, and the clock pins of the eight tiles between 226.4 and 236.3 ps at SS and between 145.4 and 157.2 ps at FF.
The tiles' own trees take 428.8 to 479.4 ps at SS and 240.2 to 279.6 ps at FF from the tile's pin to its flops.
``reg_clk`` reaches 58 flops between 175.5 and 193.1 ps at SS.
Those figures are ``make level-metrics`` on run C's final top and final tile, with parasitics estimated from placement.
In scan shift both clocks run at 100 MHz.

Port budgets
------------

Each port is timed against a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.
The functional mode gives these delays outside the block, counted from the clock at the mean port register arrival:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - ports
     - clock
     - delay outside the block
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - input delay at most 355 ps, at least 0
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - output delay at most 440 ps, at least 0
   * - ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay at most 2.25 ns, at least 0
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay at most 2.25 ns, at least 0
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - ``clk`` (``scan_in[9]``, ``scan_out[9]``: ``reg_clk``)
     - no budget; at most one compute period (888.8 ps) from or to the pin, no hold check

In scan shift every port has 4 ns in and out, and ``scan_en`` is held high (low in functional mode).
In run C every port path meets its budget except two at FF, both with the input delay of 0.
``smp_data[189]`` misses hold into ``feeder/lanes[189]`` by 1.7 ps in both modes, and in shift mode ``scan_in[0]`` misses it into the scan input of tile 0 by 4.0 ps.
Until the block gets delay cells there, the front end's and the tester's paths to those pins need that much hold of their own.
Flat timing reads the ``smp_data`` ports worse than sign-off does (Tile views and flat timing).

The top's hand-off timing views assume that every edge arrives no slower than the ``BUFx2_ASAP7_75t_R`` neighbour gives it (late bounds at FF, TT and SS: ``clk`` 25, 30 and 45 ps, ``reg_clk`` 35, 45 and 65 ps, data inputs 10, 15 and 20 ps), and their early arcs start from an ideal edge.
A parent that delivers slower edges must time the block flat.

Resets
------

Both resets are active low and enter through a two-flop synchronizer in their own domain.

.. list-table::
   :header-rows: 1
   :widths: 14 14 28 44

   * - reset
     - pin
     - minimum length
     - notes
   * - ``rst_n``
     - S, x 274.812
     - 32 ``clk`` cycles and 4 ``reg_clk`` cycles
     - may be asserted asynchronously; samples are taken from the 8th ``clk`` cycle after it rises, and ``reg_ack`` is low no later than 22 ns after it falls at the rated clocks
   * - ``reg_rst_n``
     - N, x 292.524
     - 4 ``reg_clk`` cycles
     - timed as a register port input; ``reg_ack`` is low no later than 17.5 ns after it falls at the rated clocks

The length of ``rst_n`` covers its synchronizer, the reset pipeline to the tiles, the clock gate latch, the eight-cycle slot loop that clears the survivor store and the register side's synchronizer, as the Homespun-MLD specification derives in its section on resets.

Supply grid and static drop
---------------------------

The chip feeds the block on its M9 straps.
The static drop that sign-off judges assumes one bump site per rail every 40 um in x and y over the block, with the VSS grid offset by 20 um from the VDD grid in both directions and each site on its rail's nearest M9 strap (70 VDD and 56 VSS sites in the sign-off configuration's sources).
The chip must feed each rail at least that densely, or the figures below do not hold.

The 3% drop per rail is shared as 2% in the top and 1% in each tile.
The top's grid has M1 and M2 rails, M3 straps every 3.456 um under its M5 straps, M4 straps every 6.48 um, M8 straps of 0.94 um every 2.88 um and M9 straps of 1.88 um every 5.76 um, with stacks of four cut rows from M8 onto its own M5 straps and onto the tiles' M5 straps.
The tile's M5 straps are its supply pins, a VDD and VSS pair every 4.608 um between the reserved bands below, and its IR check is fed at the points where the top's stacks land on them over tile 0 (667 for VDD and 696 for VSS).

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - level
     - share
     - static drop at full rate, typical corner
   * - ``mld_top`` (run G)
     - 2%
     - VSS 1.72% (12.0 mV) at tile 0's supply pins and VDD 1.50% (10.5 mV) at tile 7's, with every tile at its run's 27.96 mW (run G's whole sign-off run, ``runs/top_signoff_g.txt``, on run F's grid)
   * - ``mld_tile`` (whole run on the tile built in a clean clone, ``runs/tile_signoff_f.txt``)
     - 1%
     - VSS 0.70% (4.9 mV) and VDD 0.68% (4.75 mV), both at clock buffers in the middle of the tile

Sign-off takes the power and the drop from 200 cycles into the ``workload`` run's full-rate burst to its end.
There the tile draws 27.96 mW, of which 10.2 mW are the SRAM (its Liberty figure and 4 mW added, until a characterized model exists).

M5 tracks over the tiles
------------------------

The top's buses to the farther tile of each column run on M5 over the nearer tile, and on M6 and M7.
The tile reserves one third of its M5 tracks for them in evenly spaced bands: of every 24 tracks (1.152 um at the 0.048 um pitch, the first track at x 0.012 um in tile coordinates), tracks 0 to 7 are blocked inside the tile and left open in its abstract, which gives 117 bands across the tile.
The tile's supply straps sit between the bands in every fourth period, and its pins sit on every other track of the rest, at least two tracks from a strap.

The pin script also leaves the last track of each period free, because a pin there lies one pitch from the next band's blockage (``flow/scripts/m5_bands.tcl``, commit ``821a587``).
Run C's tile was built after that change, and its final database has none of its 290 pins on that track, so run C's tile abstract and its top already carry the moved pins.

SRAM model
----------

Each tile's SRAM (``fakeregfile_128x64``) comes with a typical Liberty view only and an empty GDS cell.
Its own delays are therefore derated by 10% early and late at every corner, twice the 5% of the rest of the design, and every path into or out of it, in the tile and in the tile's timing views, is an estimate.
Its clock to output is about 218 ps at SS.

Tile views and flat timing
--------------------------

The top's sign-off times the tiles through their Liberty views.
``make flat-timing`` instead links run C's final netlist with the final tile's, each tile copy with its own extracted parasitics.
On run C it finds no hold miss at the tile boundary, but it reads the ``smp_data`` ports worse than the views do:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check (func mode unless named)
     - top with the tile views (run C's sign-off)
     - flat (``make flat-timing`` on run C)
   * - setup at slow
     - -67.0 ps (9 endpoints)
     - -67.0 ps (9 endpoints)
   * - hold at slow
     - +0.6 ps
     - -25.3 ps (6 endpoints)
   * - hold at fast
     - -1.7 ps (1 endpoint)
     - -10.9 ps (3 endpoints)
   * - hold at fast, shift mode
     - -4.0 ps (2 endpoints)
     - +0.6 ps

In run C's flat run none of the 100 worst hold paths at either corner crosses a tile boundary, and the paths through the tile ports meet hold by 31.0 ps at slow and 21.0 ps at fast.
Every flat hold miss is an ``smp_data`` port into the feeder's lane registers, the worst ``smp_data[189]`` (``[197]`` and ``[2]`` follow at fast).
The input delay's reference is the cause.
Flat timing takes it from the clock arrival at another flop (a tile's flop at 499 ps at slow, a staging register at 307 ps at fast), while sign-off takes the mean over the port registers (565.2 and 340.7 ps), and the lane registers behind the feeder's input gate clones are clocked at 587 and 347 ps.
The flat shift figures hold the scan enable at the flops' SE pins, because OpenSTA passes no edge through a clock gate whose test enable is held at 1 (a flat run of run PE read +10.1 ps with every gated flop untimed).
In run C's flat runs that case analysis was moved to the flops only after the SDC had been read, so the shift mode's port reference was chosen while every ``clk`` register was still untimed.
Flat timing now reads the SDC with the case on the flops from the start (``ee7cf7c``), and on run C's database after the threshold voltage ECO it finds the same ``scan_in[0]`` miss as sign-off (-3.4 ps at fast into tile 0's first scan flop) and the lane registers' misses in shift too (-25.7 ps at slow).

Run PE's flat run had found more hold miss at the tile boundary than its views showed (-14.0 ps at fast against -4.9 ps, with 99 of the 100 worst hold paths across a boundary).
That gap came from the way the views were written (Tile views against flat timing, the run record ``runs/top_view_trace.rst``).
``write_timing_model`` gives each tile output one clock-to-output arc from the latest arrival, which the top also read for hold, it computes the input checks without the tile's derates, and the tile's SDC drove every input through a BUFx2.
The views written by the flow since ``054f47c`` carry an early arc beside the late one, the tile's own derates in the input checks, and edge bounds at the pins, and on run PE they read every boundary path within 0.1 ps of flat timing or pessimistic, for hold and setup at both corners.
Run C's views were written the same way, one corner a session from its final tile, with the early arcs also set at the port load (``d112916``), and no path-by-path comparison with flat timing was made on run C.
The scan paths from ``scan_in[k]`` into a tile's ``scan_in`` pin are the exception: their timing exception cannot reach the insertion delay inside the view's check, so flat timing stays the check for them.
In run C sign-off reads ``scan_in[0]`` at -4.0 ps through the view, and run C's flat run gave the same path +20.3 ps into tile 0's first scan flop, with the shift reference chosen as described above; read the corrected way, the database before the cell ECO gives -3.4 ps.

Scan
----

There are ten chains: ``scan_in[k]`` to ``scan_out[k]`` through tile ``k`` (0 to 7), chain 8 through the top's ``clk`` flops and chain 9 through its ``reg_clk`` flops.
Every clock gate's test enable is ``scan_en``, so every gate is open in shift.
On run C's final netlists every chain returns its pattern after its own length (47,382 flops in all, ``make gatesim``).

Cell counts
-----------

The requirements planned 27,000 cells for the tile (at two survivors) and 14,000 for the top's own logic.
The tile keeps that plan with a ceiling of 54,000.
The top's plan is now 35,000 cells as synthesized, with a ceiling of 70,000, because the feeder's staging of sixteen vectors per tile is inherent to the block scheme.
Note that sign-off's size check takes the figure in each limits file (54,000 and 70,000) as its planned count and passes up to 1.5 times that (81,000 and 105,000 cells), so the ceilings are kept by the tables below rather than by that check.
The logic cell totals of the tables below, 35,463 at the top and 28,325 at the tile, are the figures that sign-off's size check reads.

The tables count the synthesized netlists of run U, both built by ``make`` from an empty build folder: the top's from the RTL of ``3b2d079``, and the tile's from tile RTL unchanged since ``0342696``.
Logic cells leave out buffers and ties, as sign-off's size check does.
The top's netlist keeps its hierarchy, so its split is exact.
The tile's netlist is flat, so each cell is charged to the unit that its own name or its output net names, and an unnamed cell to the unit that most of its loads belong to, which makes the tile's split an attribution and its total exact.
The tables come from:

.. code-block:: text

   python3 scripts/unit_cells.py build/mld_top/results/asap7/mld_top/base/1_2_yosys.v --top mld_top \
     --macro mld_tile --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/*_TT_*.lib*"
   python3 scripts/unit_cells.py build/mld_tile/results/asap7/mld_tile/base/1_2_yosys.v --top mld_tile \
     --macro fakeregfile_128x64 --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/*_TT_*.lib*"

The top's own logic:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit
     - first estimate
     - cells
     - logic cells
     - flops
   * - feeder
     - 9,500
     - 19,165
     - 17,985
     - 5,999
   * - of it, the eight staging banks
     -
     - 17,488
     - 16,376
     - 5,400
   * - combiner, with its sums
     - 2,000
     - 10,031
     - 9,719
     - 2,246
   * - sequencer, with its eight holdings
     - 1,800
     - 6,400
     - 5,960
     - 1,368
   * - register port (registers, both sides of the port, reset)
     - 700
     - 1,920
     - 1,798
     - 449
   * - top level
     -
     - 4
     - 1
     - 0
   * - total (planned now 35,000, ceiling 70,000)
     - 14,000
     - 37,520
     - 35,463
     - 10,062

The top's own logic is about 2.5 times its first estimate, and the staging banks are the largest part of it.
Each bank has 675 flops: sixteen 36-bit vectors for its tile, the outgoing word and 63 of control.
Its 16-to-1 read multiplexer over the 36 bits, with the control logic, adds about 1,370 cells, most of them NAND2, OA211, OR3 and inverters.
A bank thus takes 2,047 logic cells, and the eight take 16,376, more than the feeder's whole estimate of 9,500.
The rest of the overrun is spread, though: of the 21,463 logic cells above the estimate, the feeder gives 8,485, the combiner 7,719, the sequencer 4,160 and the register port 1,098.
The combiner holds every tile's row of counts in the column bands (816 flops), the pipelined sum with its adders (886 flops, 408 of them in the column stage added after the RTL freeze) and the master (252 flops).
Each of the sequencer's eight holdings keeps a captured and a held result with their sequence numbers and both due compares (142 flops a holding), and the register port holds the 36 coefficient shadows (252 flops) and the read selection of the register map.
That selection is built by row since ``05d5ca9``, and the register port is 446 logic cells smaller than in run PE.

The tile, with the plan's groups:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - units (plan's group)
     - plan
     - cells
     - logic cells
     - flops
   * - filter and matrix banks
     - 4,000
     - 8,667
     - 8,206
     - 834
   * - cancellation and branch metrics (distance)
     - 9,000
     - 4,873
     - 4,582
     - 368
   * - candidates and selection
     - 4,000
     - 4,408
     - 4,077
     - 491
   * - survivor state
     - 4,500
     - 1,626
     - 1,520
     - 602
   * - error signs and counts (LMS counts)
     - 2,500
     - 7,317
     - 6,912
     - 1,421
   * - slot control and SRAM port
     - 2,000
     - 1,808
     - 1,676
     - 280
   * - tile level: edge registers, step pipeline, root, feeder and bank gates (gates)
     - 1,000
     - 1,360
     - 1,352
     - 668
   * - total (ceiling 54,000)
     - 27,000
     - 30,059
     - 28,325
     - 4,664

The SRAM macro is counted apart.
The tile is 5% over its plan in logic cells, although it is built at one survivor and the plan was made at two.
The survivor state and the distance array came out at a third and a half of their plan, while the filter with its banks is twice its plan and the LMS counts (two banks of 36 counters of 17 bits, 1,224 flops, with their adders) nearly three times.

What is still open
------------------

Run C's whole sign-off run ends SIGNOFF FAIL with 21 checks passed.
Five checks failed for two causes outside the layout, both corrected at ``32d3e35`` after the run.
Routing, LVS and DRC found their pending rows standing for misses that run C no longer has: routing has no short or open, LVS traces every pin to its net, and the DRC deck found 0 violations in 217 of 1,083 windows.
The shift constraints bounded ``rst_n`` as in functional mode, which matches no path in shift because its synchronizer's flops then take their scan inputs, and the corrected constraints give it the tester budget of the other shift inputs.
Every miss of the design stands in ``signoff/pending`` with its cause:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - run C
   * - setup
     - -67.0 ps at SS on 9 endpoints (TNS -295.6 ps), all behind holding 4's ``due_stay`` flop, into the sequencer's output gate enable and the load sequence registers, because the global route's setup repair took the repeater off its 280 um wire
   * - hold
     - -1.7 ps at FF in func (1 endpoint, ``smp_data[189]`` into ``feeder/lanes[189]``), -4.0 ps in shift (2 endpoints, the worst from ``scan_in[0]`` into tile 0's scan input), TT and SS met
   * - slew
     - 53 pins over 200 ps at SS, 19 at TT, 19 at FF, worst 468 ps at ``tiles[0].tile/mx_valid`` on the matrix broadcast's net to tiles 0 and 4, whose repeater the same repair removed
   * - clock pin slew
     - 62.5 ps against 60 ps at TT on 2 of 10,070 clock pins, the reset stage's copies
   * - flat timing
     - func hold -25.3 ps at slow (6 endpoints) and -10.9 ps at fast (3 endpoints), all from ``smp_data`` ports into the feeder's lane registers, shift met, no boundary path among the 100 worst hold paths

The setup, slew and clock pin slew misses lie inside the block, and none changes the pins, the outline or the supply grid above.
The hold misses at ``smp_data[189]`` and ``scan_in[0]`` and flat timing's hold on the ``smp_data`` ports are the ones that reach the chip's own timing.
