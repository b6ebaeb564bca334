Homespun-MLD integration notes
==============================

Homespun-MLD is one of the blocks along the package edge of the compute chiplet.
These notes give what the chip needs to know to place and connect it.
Ports, registers and reset behaviour are in the interface description.

Placement and pins
------------------

The block is a rectangle of about 3:1, laid with its long side along the package edge.
Samples, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` are on the south edge, facing the front end.
Decisions, the register port, ``reg_clk``, ``reg_rst_n`` and ``scan_out`` are on the north edge, facing the flit layer.
Signals use M1 to M7 inside the block, and power uses M8 and M9.

Clocks and timing budgets
-------------------------

============  ========  ===============================================================
clock         period    budget outside the block
============  ========  ===============================================================
``clk``       888.8 ps  samples arrive 355 ps after the clock, decisions are needed 440 ps after it
``reg_clk``   5 ns      register requests arrive 2.25 ns after the clock, acknowledge leaves 2.25 ns before it
============  ========  ===============================================================

The budgets count from the mean clock arrival at the block's port registers.
The two clocks are asynchronous, and every crossing goes through a two-flop synchronizer.
Each port is specified against a ``BUFx2`` driver and a 5 fF load.
In scan shift both clocks run at 100 MHz with 4 ns budgets on every port.

Power
-----

The block's top straps are on M8 and M9.
Its static drop is signed off with the supply taken at bump sites on a 40 um pitch for each rail over the block, so the chip must feed it at least that densely.
Each SRAM is counted at 4 mW until a characterized model exists.
The 3% drop per rail is shared as 2% in the top level and 1% inside each tile.

Scan
----

There are ten chains: ``scan_in[k]`` to ``scan_out[k]`` for tile ``k`` (0 to 7), chain 8 through the top's ``clk`` flops and chain 9 through its ``reg_clk`` flops.
Every clock gate's test enable is ``scan_en``, so all gates are open in shift.
