Clock gates inferred by synthesis
=================================

The first placed netlist had 208,456 cells for 43,757 registers. Counting the
cells by kind showed why: 42,492 were INVx1 and 37,956 were AO32x1, nearly one
of each for every flop. The inverter follows from the kit's flop, which has QN
only, and the AO32 is the enable multiplexer with the synchronous reset in
front of each register bit.

We let synthesis turn every enable that eight bits or more share into an
ICGx1_ASAP7_75t_R gate, and moved the test enable of the inferred gates from
the tie cell to ``scan_en`` in the floorplan stage. Both runs are at LANES = 8
on the RTL of commit 2398508, and the placement is ``make place`` at six threads
with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without gates
     - Gates, all enables
     - Gates, 8 bits or more
     - Gates, 16 bits or more
   * - cells at synthesis
     - 208,456
     - 160,289
     - 160,873
     - 163,445
   * - clock gates
     - 0
     - 7,641
     - 5,026
     - 2,268
   * - AO32x1
     - 37,956
     - 20,919
     - 20,359
     - 18,340
   * - INVx1
     - 42,492
     - 24,733
     - 25,906
     - 26,867

We took the eight-bit limit, since it keeps nearly all of the saving with a
third fewer gates for the tree to balance. The placed netlist then had 197,911
cells (6.8% SLVT) in 53,820 um2 at 62%, with a worst setup slack of +16.5 ps at
SS and -6.0 ps of hold with ideal clocks. The worst path runs from a backward
pipe's ``judge_tot`` register to the spill unit's release mask.

Synthesizing without the polarity rule gave the same netlist to the cell, so
the inverters stay. The size is still twice the plan, and the registers are the
main cost. The RTL rework of the largest units follows.
