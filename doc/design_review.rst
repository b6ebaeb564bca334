Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it.
Each row is a fault that was shown with a failing case, the fix that went into the specification, and the test or run that covers it.
A second pass on the same plan added R-1 and R-2.
The last column says which run covers each case now, with the bench runs named, and what is still open.
Run C, the closing build, is the top's latest whole sign-off run, whose bench runs on the RTL and on the synthesized and final netlists, and the tile's latest are its whole and release runs on the tile rebuilt in the same clean clone.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16 10

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - DR-1
     - high
     - At full rate with a slot wait of 7, a slot's next block arrives 128 cycles after the current one, while the current block still reads word 15 and leaves R8 later. A single control entry per slot is overwritten, so the block stalls or takes the wrong sequence number.
     - Two control entries per slot (current and next), the next promoted after the last read. Sequence number, bank, mark and step travel with each vector to R8, and the result is taken at R8 of step 15. Busy is judged per staging entry and per next entry.
     - RTL assertions (no early rewrite of an SRAM word, result carries its block's number); bench run ``workload``.
     - covered by run C and the tile's whole run: ``workload`` passes with the RTL assertions on. The bench never fills a slot's next entry, because starts to one tile come at least 128 cycles apart for a slot and the current block has made its last read by then, so the second entry is a guard that no legal input reaches (its surviving mutants are explained in the sign-off pending list)
   * - DR-2
     - high
     - A burst of 4 valid cycles leaves block 2 with only a warm-up pair. Accepting it leaves a block that never completes, or pads six decisions that were never sent.
     - A block is accepted only when its first decided vector arrives. At burst end the held warm-up pair is dropped and the one open block is padded. The feeder tells the sequencer which block ended the burst and whether its second half is padding.
     - Bench run ``bursts`` (1 to 6 valid cycles, full and half rate).
     - covered by run C: ``bursts`` passes
   * - DR-3
     - medium
     - After idle every tile's root gate is closed, and a new block's write or a bank write behind it is lost.
     - The ``fd_*`` and ``mx_*`` edge registers and the banks sit on their own branch, gated by their own incoming valid, and their registered valids open the root gate.
     - Bench runs ``idle`` and ``half``.
     - covered by run C: ``idle`` and ``half`` pass
   * - DR-4
     - medium
     - Two survivors that both extend best with the same codeword survive together and act as one from then on.
     - Per codeword the better parent is kept (R5), then the best two of the 32 codewords (R6, R7), so survivors end in different codewords.
     - Selection rule in the specification and the model; bench run ``survivors``.
     - covered at two survivors (``survivors`` passed on the two-survivor build); the case cannot arise at the built count of one, where ``survivors`` passes in run C
   * - DR-5
     - high
     - ``rst_n`` during a bank write: gated banks and counts keep stale values because their clock is off, and later blocks differ from the model.
     - Every clock gate's enable includes the synchronized reset, both banks reset to the master's reset value, and the minimum reset length includes the gate latch.
     - Bench run ``reset_compute``; four-state reset simulation.
     - covered by run C: ``reset_compute`` passes, and the four-state reset simulation (``make gatesim``) finds every control output known after the minimum reset on the final tile netlist and on run C's final top netlist
   * - DR-6
     - medium
     - A read completes just before ``rst_n`` falls and the port returns 0; a reset shorter than the handshake runs a request twice.
     - The ``clk`` side clears its acknowledge and read data only with the request low, performs no access during reset and a held request exactly once after it. The register side holds ``reg_ack`` low while a synchronized compute-in-reset flag is set.
     - Bench runs ``reset_compute`` and ``reset_port`` (each cycle of a read and a write, minimum length, alone and together, access in the first cycle after).
     - covered by run C: ``reset_compute`` and ``reset_port`` pass; a reset that lands before a started access is reached only by requests raised during the reset
   * - DR-7
     - medium
     - ``EPOCH_LEN`` rewritten while the sequencer is far behind the feeder, so the two count epochs differently; coefficient writes race the update.
     - The feeder latches ``EPOCH_LEN`` at an epoch's first block and marks each epoch's last block, which returns with the result. Coefficient writes go to shadows and reach the master only through ``CTRL.LOAD``.
     - Bench run ``registers``.
     - covered by run C: ``registers`` passes
   * - DR-8
     - medium
     - At half rate the idle floor is paid in full, so a 15% idle target gives 57.5% at half rate.
     - Idle budgeted at 8%, so half rate is 54%. Input register gated by ``smp_valid``, edge registers by their incoming valid.
     - Power script on the ``workload``, ``half`` and ``idle`` activity from the final netlists.
     - covered on run C's final netlists (``make power``), with the top and every tile replayed at gate level from the bench's port records (the top's outputs and the tiles' inputs and outputs compared with the RTL every cycle): idle 9.8% and half rate 54.0% of full load, within the limits of 15% and 55%; half rate meets the budget of 54% and idle misses its 8% (open). On run PE the same replay gave 10.0% and 54.0%, where at half rate every unit of the top lay within 0.1 mW of the line from its idle to its full-load power, no clock gate stayed open and the four unused tiles' feeder buses were quiet. Run C's idle floor is 16.5 mW, of which the tiles take 10.1 mW and the top's clock tree 4.0 mW
   * - DR-9
     - medium
     - At 115 x 57 um the scan flops alone take 64% of the cell area at 54% utilization.
     - The tile is sized from its flop count and Liberty areas (about 129 x 65 um), and both outlines are derived again from the first synthesis.
     - First synthesis record in ``runs/``.
     - done: first synthesis recorded, outline derived from it
   * - DR-10
     - medium
     - With single reserved M5 tracks the straps are minimum-width wires, and their drop is counted by neither level.
     - Reserved tracks in evenly spaced bands with full-width straps between them. The tile's IR check is fed at the top's via-stack points.
     - Tile IR run with the stack points as sources; top IR run with bump sites.
     - covered. The tile, fed at the 232 stacks per rail over tile 0, drops 0.67% (VSS) against its 1% share in its whole run (0.57% before one via per SRAM supply landing). The top, fed at bump sites on a 40 um pitch per rail, passes since run I2 and drops VSS 1.41% and VDD 1.57% against 2% in run C. The first routed top (run B) failed VSS at 12.2% and run I at 20.7%, in the rows along the tiles' halos, which the grid of ``92bf068`` closed
   * - DR-11
     - none
     - The cell ceilings (54,000 and 28,000) allow three times the estimates.
     - Not changed. The estimates are estimates, synthesis settings alone move the count by half, and ``SURVIVORS`` sets the size at trial synthesis.
     - First synthesis count against 27,000 and 14,000, recorded in ``runs/``.
     - done for the tile: the first synthesis gave 37,154 cells at one survivor against 27,000, and the final tile has 28,325 logic cells (30,059 in all, tile's whole run). The top's own logic has 35,451 logic cells against the estimate of 14,000 (run C), the largest part of it the feeder's staging, so its plan is now 35,000 cells as synthesized with a ceiling of 70,000; the counts by unit are in the Homespun-MLD integration notes, section Cell counts
   * - R-1
     - high
     - A load accepted right after a burst ends on an epoch's last block meets the running epoch update, which then writes the master and one bank from the old coefficients. A burst just after a load uses a half-written matrix.
     - ``CTRL.LOAD`` is accepted only with ``CTRL.ENABLE`` clear, no block in flight and the combiner idle, and the samples are ignored until the load has written both banks in every tile.
     - Bench run ``registers`` (load during the update window refused, load while enabled refused, load when idle accepted).
     - covered by run C: ``registers`` passes (load in the update window refused)
   * - R-2
     - high
     - Saturating sign counters shared by a tile's interleaved blocks give a sum that depends on the order of updates, and so on input timing.
     - Counters and ``lc_*`` fields are 17 bits signed, which one epoch cannot overflow (4096 blocks of 12 decided steps), and nothing saturates before the sum.
     - Width argument in the specification; RTL assertion on the count range; bench run ``survivors`` with large counts.
     - covered by run C and the tile's whole run: ``long_epoch`` drives one tile's counts past -16,384 within an epoch of 2,048 blocks and checks the master that results, so a tile counter that saturates or drops its top bits changes ``MASTER``; the run catches the lost zeros-below term of a count at bit 14
