=========================
Pokeweed-XBAR plan review
=========================

1 Findings
==========

The plan was reviewed against the statement of work before design work started, in three passes: ordinary operation
(O), limits, errors and mode changes (L), and budgets (B). A second pass on the plan and the statement added the cases
N1 to N3, and a reading of the RTL added N4. Each finding is listed below with its failing case, its severity, the fix
in the specification or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Counting a transit cell as held from its first beat makes a forwarding tile raise NACK at every sample, so the
       link runs at one cell in three (depth 2) or two in three (depth 3).
     - Serious
     - A transit cell is held from its last beat until chosen, it can be chosen once its header is in, and nack_out is
       raised at one free slot. The NACK loop and header path are given in cycles in the bank specification.
     - Murphi transit link model at depth 2 and 3; bench run test=transit
   * - R2
     - Only the head cell's header is in flops, so a new head waits one cell time for its header and every queued cell
       takes two cell times.
     - Serious
     - The route byte and priority of all eight buffered cells are kept in flops.
     - Bench run test=backlog
   * - R3
     - A FIFO transit buffer holding a low then a high cell never sends the high one while local high cells fill the
       output.
     - Serious
     - The arbiter sees the oldest high and the oldest low transit cell as separate heads. The case of low transit
       cells filling the buffer is listed in the specification as a limit of a single NACK wire.
     - Bench run test=transit_prio
   * - R4
     - One accept bit for two planes, lagging the grants, lets a bank receive a cell that it cannot store.
     - Serious
     - acc_lo and acc_hi keep a margin of M = 4 cells for the grants in flight, derived from the flag pipeline.
     - Bench run test=pushout; assertion in the bank that no cell arrives without room
   * - R5
     - A cell whose framing breaks after its grant is already in the bank and would leave with a fresh CRC.
     - Serious
     - The rest of a broken cell travels with valid low; the bank frees and counts it instead of queueing it.
     - Bench run test=errors (valid dropped at beats 1, 5 and 7, second start of cell, on an input and a transit link)
   * - R6
     - An asynchronous reset release makes the release cycle uncertain between tiles.
     - Serious
     - rst_n and presetn are synchronous inputs timed like data; the first accepted transfer after each reset is given
       in cycles.
     - Bench run test=resets
   * - R7
     - Head and tail flops go stale in a one-cell queue on enqueue against dequeue or push-out of the only cell.
     - Serious
     - The bypasses are stated in the bank specification.
     - Murphi bank queue model; bench run test=pushout
   * - R8
     - The top's IR share does not close with the SRAM power as sign-off counts it.
     - Serious
     - IR split 0.5% in the partition and 2.5% at the top; bump pitch over the partitions tightened to 40 um if the top
       misses.
     - signoff ir at both levels (first routed run)
   * - R9
     - Eight input buffers grouped at the notch form a hot spot with bumps on one side only.
     - Serious
     - The input buffers are spread along the strip, about one per bump cell.
     - Top floorplan; signoff ir at the top (first routed run)
   * - R10
     - Partition port budgets leave out the clock offset between the levels.
     - Serious
     - The top's tree drives each partition's clock pin early by the partition's insertion delay; partition budgets
       include the top budget and the wire.
     - Flat timing across both levels (first routed run)
   * - R11
     - The locked cell counts allow three times the planned size.
     - Minor
     - Not adopted: the bar is a ceiling for synthesis settings. The planned sizes are recorded against each synthesis
       in the runs table.
     - Runs table
   * - R12
     - Tie counter numbering at equal stamps.
     - Minor
     - Positions count from 1 at the top of the column.
     - Bench run test=stamps
   * - R13
     - A low cell that waits more than 2047 stamp steps compares as younger.
     - Minor
     - The stamp counter steps every 2^g cell times and the bound is stated.
     - Bench run test=stamps
   * - R14
     - Gated registers keep old values through a synchronous reset.
     - Minor
     - Every clock-gate enable is open during reset.
     - Four-state simulation after reset; bench run test=resets
   * - R15
     - APB accesses during the main reset need the clk domain's reset state.
     - Minor
     - A synchronized copy of that state; accesses get pslverr.
     - Bench run test=resets
   * - R16
     - The SRAMs hold no free list after reset.
     - Minor
     - Cells 0 to 127 are first handed out from a counter.
     - Bench runs test=resets and test=pushout
   * - R17
     - The throughput ceiling is 531.2 Gb/s against a bar of 531.0.
     - Minor
     - tile_gbps is measured over a steady window of at least 256 cell times.
     - Bench run test=workload
   * - N1
     - A cell dropped for a bad CRC, or ignored, never returns its credit, so eight such cells stop a port.
     - Serious
     - The row station spends a credit for every start of cell; the tile returns one for every start of cell, at once
       for a dropped or ignored cell, and queues pulses that fall in one cycle.
     - Bench run test=errors
   * - N2
     - A stamp step g written over APB at different times in different tiles offsets their stamps for good.
     - Serious
     - Every bank keeps a 16-bit cell-time counter that always steps once per cell time; the stamp is bits g+11:g.
     - Bench run test=apb
   * - N3
     - At depth 2, a local cell that delays a backlogged transit stream costs an idle output slot.
     - Serious
     - TRANSIT_DEPTH is fixed at 3 and is not used to adjust the cell count.
     - Murphi transit link model; bench run test=transit
   * - N4
     - A one-edge rst_n pulse in mid-traffic lets bank events of the edge before the banks take the reset reach the
       counters after their reset, so a counter reads 1 where the specification says 0.
     - Minor
     - rst_n must be held low for at least two rising edges of clk; a shorter pulse is outside the specification
       ("Pokeweed-XBAR ports and registers", Main reset).
     - Bench run test=resets (two-edge reset in mid-traffic, counters and first cells after it); make
       reset-width-selftest (a one-edge pulse fails on the width check)
