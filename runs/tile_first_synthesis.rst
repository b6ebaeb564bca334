First tile synthesis and the survivor count
===========================================

The first synthesis of ``mld_tile`` ran the tile flow's settings (Yosys with ``-noabc``, hierarchical, LVT and RVT, SS corner, commit ``bcc56d5`` of the RTL) at ``SURVIVORS = 2``, the planned value.
It gave 52,873 cells and 7,256.5 um2 of cell area, of which 1,764 um2 are flops (about 6,000 of them).
That is about twice the plan of 27,000 cells, although still under the ceiling of 54,000.

The same flow and RTL with ``SURVIVORS = 1`` gave 37,154 cells and 5,317 um2 (1,392 um2 of flops, about 4,600 flops).
One survivor is 10,000 cells from the plan and two are 26,000 away, so the design is built with one survivor.
The throughput does not depend on the count, and the RTL, model and testbench stay correct for 1 to 4 (all ten bench runs passed at 1 and at 2).

Cells per unit (hierarchical synthesis, before scan and buffering):

====================================  ===============  ===============
unit                                  ``S = 2``        ``S = 1``
====================================  ===============  ===============
LMS counts and dump                   7,287            7,300
branch terms (R2, R3)                 9,322            4,955
candidates and parents (R4)           9,587            2,723
selection merge trees (R5 to R7)      6,408            4,328
filter with its carry-save trees      4,352            8,847
survivor store and result             4,254            1,766
slot control                          1,971            1,950
cancellation (R1 and error path)      2,472            2,612
banks                                 1,157            1,157
tile top level (edge and tag regs)    1,324            1,420
total                                 52,873           37,154
====================================  ===============  ===============

At ``S = 1`` the filter row holds the carry-save tree cells that the ``S = 2`` run counted inside the filter module itself, so the two rows are not comparable one by one.
The largest single block at one survivor is the LMS count bank (two banks of 36 counters of 17 bits and their adders).
Its width is fixed by the no-saturation rule, so it does not shrink with the survivor count.

Against the plan's unit estimates (filter 4k, distance 9k, selection 4k, survivor state 4.5k, LMS counts 2.5k), the counts and the filter are the units over budget.
The requirement's estimate of 27,000 is still missed by about 37%, and this is reported against the estimate, not hidden.
