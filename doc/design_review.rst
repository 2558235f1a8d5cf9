Design review
=============

The plan was reviewed before design work started, against the requirements alone, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across ports and corners, the clock and power plans, and the
design's own hazards. Each finding below gives the failing case, its severity, the fix taken into the specification and
the test or run that covers it. A row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - All eight words of entry (1, 15) are written, then only words 6 and 7 of (1, 3). An untagged staging word commits
       view 15's coefficients into (1, 3) with OKAY. Field-by-field writes across views and a lone word 7 fail alike.
     - high
     - Staging word tagged with {version, view} and a mask of written words. A word of another entry restarts it, and
       word 7 commits only with the other seven staged, else ERROR and no change.
     - not yet written
   * - R2
     - Stage valids behind gates enabled by the previous stage's valid. A core reset with an empty stage ahead never
       clocks the next stage, whose valid stays set, and phantom records leave after release with no credit.
     - high
     - A flop with a reset is never behind a gate that the reset can hold shut: free clock, or the reset ORed into the
       enable.
     - not yet written
   * - R3
     - A column of an 84 um vertex macro over a 42 um 256x32 macro needs 126 um plus halos. The core at 54% and 1.5:1 is
       126 to 131 um tall, and smaller for a smaller netlist.
     - high
     - All six macros in one row on the north edge, no column holding two.
     - not yet run
   * - R4
     - With ``MUL_SHARE`` = 2 and every paired multiply adding a cycle, the latency is 41 cycles against 40.
     - medium
     - Latency derived for both settings (33 and 38), codes beside the reciprocal's first stage, head FIFO entries in
       flops. Sharing is allowed only if its measured latency is within 40.
     - not yet written
   * - R5
     - A triangle wholly right of the guard band has no crossing vertex, reaches setup, overflows 16.8 and wraps into a
       full-view triangle.
     - medium
     - Inside tests with a trivial reject on a common failing test. The clip port takes only copies with an outside vertex
       and no common failing test.
     - not yet written
   * - R6
     - A killed vertex (0, 0, 0, 0) gives w' = 0, passes outside tests written as "outside" compares, and sends a NaN
       triangle to the rasterizer. NaN compares are false as well.
     - medium
     - Codes written as inside tests, so zero, negative and NaN w' fail. Results for zero, infinity and NaN specified.
     - not yet written
   * - R7
     - Records carry no state version, so downstream cannot tell frames apart across a version switch.
     - medium
     - Version in the record (bits 254:253) and on ``clip_version``.
     - not yet written
   * - R8
     - A credit is away about 36 cycles, so 8 credits give 4.5 cycles a copy on one view. A clip buffer sized only for
       nothing clipped loses issue slots while a clipped copy waits.
     - medium
     - 16 credits per view in 5-bit counters. Clip buffer depth is the undecided copies at full rate plus two.
     - not yet written
   * - R9
     - A rasterizer holding D records across a core reset returns D more credits after it, and the counter overruns or
       wraps.
     - medium
     - The rasterizers' queues are reset with ``core_rst_n``. Credit capture flops are reset, and counters saturate at 16
       with a sticky error bit readable over AHB.
     - not yet written
   * - R10
     - Port valids from synchronously reset flops still complete a handshake on the first edge after ``core_rst_n``
       falls.
     - medium
     - ``in_ready``, ``rast_valid`` and ``clip_valid`` are ANDed with the reset synchronizer's output, which asserts at
       once.
     - not yet written
   * - R11
     - A primitive with an empty mask takes a store entry that no copy reads, so the tail never retires.
     - medium
     - An empty mask is accepted and dropped without taking an entry.
     - not yet written
   * - R12
     - A primitive waiting in the intake register holds version 1 but is not counted, so a rewrite of (1, 5) after a
       switch to version 2 gets OKAY and the primitive's copy reads the new state.
     - medium
     - Version counts rise at the intake handshake and fall as each copy's view-state read completes.
     - not yet written
   * - R13
     - Power and IR drop judged at the typical corner, where leakage is several times lower than at SS.
     - medium
     - Power and drop are judged at SS, the targets' corner, in the sign-off configuration and in the project's power
       runs.
     - not yet run
   * - R14
     - A size ceiling of 100,000 cells lets synthesis reach 150,000, three times the plan.
     - medium
     - No change. The ceiling is twice the estimate because synthesis settings alone move the count by about half. The
       first synthesis's own count is compared with the plan, and ``MUL_SHARE`` is set from it.
     - not yet run
