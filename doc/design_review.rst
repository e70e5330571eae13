Design review findings
======================

The plan was reviewed by reading, against the statement of work, before any
design work, and again later for the cases marked S1 to S4. Each row gives
the failing case, its severity, the fix now in the specification, and the
test or run that covers it. Bench runs are named by their plusargs
(``test=workload`` and so on) in the testbench, tb/granville_trq_tb.sv.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Read with the usual precedence, the rescaling shifts by
       ``qo / 6 + 16``, so level 1 at ``qo`` 0 dequantizes to 32,767 instead
       of 20.
     - serious
     - Both formulas are bracketed as
       ``(((l * 16 * LS) << (qp / 6)) + 16) >> 5``.
     - model self-test; ``test=replay`` with vectors at QP 0 and 51 and
       levels 1, -1, 32,767 and -32,768
   * - R2
     - With ``lambda_inv = 2^16 / lambda``, ``lambda_inv`` is 0 from ``qt``
       37, so large coefficients cost no distortion and are zeroed.
     - serious
     - ``D`` shifts by ``12 + 2 * (qt / 6)`` and ``lambda_inv`` is scaled by
       ``2^(2 * (qt / 6))``, which keeps it near 500 to 2,000.
     - ``test=replay`` with a ``qt`` sweep where a weight of 128 changes the
       choice
   * - R3
     - Five back-to-back groups: the fifth waits for its engine and leaves
       60 cycles after its header, and up to 550 with a full buffer.
     - serious
     - Admission limit ``ADMIT`` (default 2 x ``ENGINES``).
     - ``test=latency`` with bursts at the default ``ADMIT``; schedule model
       (model/schedule.py)
   * - R4
     - ``rst_n`` after the header and beat 1 makes beat 2 a header, and every
       later group is shifted.
     - serious
     - ``in_first`` and ``out_first`` flags, resynchronization after reset,
       framing errors counted.
     - ``test=core_reset`` (reset in each beat of a group)
   * - R5
     - A core reset clears the bridge's held read data while the acknowledge
       is in flight, so a read ends OKAY with the reset value.
     - serious
     - The ``clk`` half of the bridge is reset by ``apb_rst_n`` only and
       answers with ``apb_pslverr`` during a core reset.
     - ``test=core_reset`` (reset in each ``apb_clk`` cycle of a read and a
       write)
   * - R6
     - A synchronous reset misses flip-flops behind a closed clock gate, so
       weights, stall bits and ``in_ready`` survive the reset.
     - serious
     - Every clock gate opens for the whole of its domain's reset.
     - ``test=core_reset`` (reset from an idle, gated state, then every
       register's default)
   * - R7
     - A stalled engine's gate stops its rate RAM's clock, so a table write
       is lost and still ends OKAY.
     - serious
     - RAM clocks on the ungated tree, ``ce_in`` the only enable.
     - ``test=tables`` (write and readback while stalled, then traffic)
   * - R8
     - With the rate RAMs' pins facing west, 69% of the free area west of
       the centre column is filled and 8% east of it.
     - serious
     - Rate RAMs mirrored with pins east; rate lookup, trellis and traceback
       placed east.
     - placement run: density by region (runs/)
   * - R9
     - ``fullness_valid`` feeds a root-side clock gate in one cycle, which
       leaves about 30 ps of gating setup.
     - serious
     - Inputs captured first in ungated flip-flops; every coarse gate's
       enable is a register computed a cycle ahead.
     - placement and routing runs: gating-setup slack on every coarse gate
       (runs/)
   * - R10
     - An engine with a full output cannot stop its fed-forward pipeline.
     - lesser
     - An engine starts a group only with a reserved output row.
     - ``test=backpressure`` (output held until both banks are full)
   * - R11
     - One set of group registers makes prefetch depend on an exact read
       cycle.
     - lesser
     - Two sets of group registers per engine.
     - ``test=workload`` (``group_interval_cycles`` at 8.0)
   * - R12
     - The plan's scan flip-flop and clock gate were RVT cells, against LVT
       sequential cells.
     - lesser
     - ``SDFHx1_ASAP7_75t_L`` and ``ICGx1_ASAP7_75t_L``.
     - synthesis and scan reports
   * - R13
     - "Nearest 50,000 cells" could pick one engine and halve the rate.
     - lesser
     - ``ENGINES`` is chosen among the values that keep the 8-cycle rate.
     - first synthesis record (runs/)
   * - R14
     - Output beats 0 and 1 were scheduled a cycle early, since ``out_data``
       is loaded from the bank read.
     - lesser
     - Schedule corrected to cycles 40 and 41.
     - ``test=latency``
   * - R15
     - The sign of a zero ``c`` was undefined, and pins in front of edge
       macros can only use M6.
     - lesser
     - Zero counts as positive; those pins are on M6.
     - ``test=replay``; floorplan check (scripts/)
   * - S1
     - ``lambda_inv`` ignores ``qt % 6``, so a program set for ``qt`` 29
       gets a fourfold lighter distortion weight at ``qt`` 30 where it should
       get 1.26 times heavier.
     - serious
     - ``lambda_inv`` includes the step ``K[qt % 6]``, about
       ``2^(-(qt % 6) / 3)``, and the base is defined at ``qt % 6 = 0``.
     - model self-test; ``test=replay`` (``qt`` sweep)
   * - S2
     - An asynchronously asserted reset reaches synchronous D inputs, so with
       skew a RAM write strobe and its row register can disagree and
       overwrite another rate-table row.
     - serious
     - Both edges of each reset are synchronized into each clock; the
       minimum reset lengths include the assertion delay.
     - reset synchronizer structure (crossings check); ``test=core_reset``
   * - S3
     - At ``ADMIT`` 4 the registered ``in_ready`` sees a slot freed one cycle
       late, so the sustained interval is 8.25 cycles, and ``ADMIT`` 5 breaks
       56 cycles.
     - serious
     - Slots are released at forward-pass position 3, ahead of the end.
     - ``test=workload``; ``test=latency``; schedule model
   * - S4
     - The piecewise-linear table had no arithmetic, and an integer slope
       cannot express the needed gradients.
     - serious
     - Slope with 20 fraction bits, offset from the segment's lower
       threshold, a threshold owned by the segment above it, rounding to
       nearest, and a clamp to 16 bits.
     - model self-test; ``test=tables``

The review also left some behaviour to the specification, which now states
it: a core reset during a table rewrite leaves a partly written rate RAM, so
software rewrites the tables after a core reset; software stalls the engines
once the input is empty before it changes a table; and the first cycle after
each reset in which each port takes a transfer is given in the interface
document (section Resets).

Release 1.1
-----------

The plan for release 1.1, the outline from 56% starting utilization of the
fine-gated netlist with fewer hold buffers, was reviewed in the same way
before its first trial. Each row names the record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The hold and skew baseline needs release 1.0's tree stage, and the
       first trial of a new outline empties the build folder that holds it.
     - serious
     - Release 1.0's tree stage is replayed in a build folder of its own
       from commit 1f18506, and each route time is taken from a run that
       ran alone.
     - run r18 (runs/r18_tree_baseline.rst), with its build's commit;
       hold cells of release 1.1 in run r21
       (runs/r21_clean_run_eco_fix.rst)
   * - A2
     - Shifting the bump pattern with the smaller die breaks the chip's
       50 um grid, and three VDD sites fall off a die 233 um wide.
     - serious
     - The block's origin stays on the chip's grid, and the sites on the
       new die are listed: 12 VDD and 15 VSS. The static drop is reported
       against release 1.0's 1.10% and 1.04%.
     - the sign-off command's ir check with the new ``[power]`` sources
       in run r21 (1.31% VDD, 0.86% VSS); the bump table of the
       integration notes
   * - A3
     - Scaling the pins with the edges moves every pin of an interface that
       the parser abuts.
     - serious
     - Release 1.0's pin places are kept wherever the edge allows; the
       floorplan prints each moved pin, and the hand-off's LEF read-back
       compares every pin with release 1.0's table
       (doc/pins_release_1_0.txt).
     - the LEF read-back of ``make handoff`` on run r21 (165 pins in
       place, 247 moved with their edge, 2 along it); the moved pins in
       the integration notes
   * - A4
     - The own check's "spread" of 128.1 ps subtracts an early from a late
       arrival, so it contains the 5% derates, and 22.7 ps of its top is the
       ECO's two clock buffers.
     - moderate
     - One measure: the mid arrival (mean of early and late) at register
       clock pins at SS and FF, with the ECO's clock buffers reported apart,
       in the own check, the tree stage's report and the documents.
     - scripts/report_clock_skew.tcl; the own clock-tree check; run r18
   * - A5
     - Global route showed no overflow on release 1.0 while its detailed
       route began with 25,253 markers, so it cannot judge a smaller core.
     - serious
     - The chosen outline is routed once in a scratch build, alone, and
       judged by the router's markers and time per iteration against
       release 1.0's before the clean run.
     - run r19 (runs/r19_scratch_route.rst); the whole detailed routes
       of runs r20 and r21, each alone
       (runs/r20_clean_run_scan_reorder_fault.rst,
       runs/r21_clean_run_eco_fix.rst)

Two lesser points were also taken up. The 16,966 of the shift read-back
are endpoints, not registers, and they came from the shift constraints
holding ``scan_en`` at 1 (runs/r16_shift_timing_at_chip.rst). The RAM power
at a quarter of the rate is computed in the own power check, which now
counts each RAM from its accesses (runs/r16_power_quarter_rate.rst).

Release 1.2
-----------

The plan for release 1.2 was reviewed in the same way before its first
trial. Its first draft asked for a cost-saturation flag; the review showed
that the flag could never be set (B1), and the plan changed to the evaluate
command. The specification of the command was then reviewed on its own,
with only the requirements, the interface document and the patched RTL,
by working cases through it in simulation (C1 to C7); C8 is a fault of
release 1.1's text that the same cases showed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With full-scale levels, ``lambda_inv`` 65,535 and every rate entry
       4,095, a final cost is at most 16 x 26,334 = 421,344, about M/637,
       so a saturation flag could never be set and the bench comment that
       claimed to saturate the costs was wrong.
     - serious
     - The flag was dropped. The bound and its derivation are in the
       specification's Trellis section, and the comment says what the test
       sends.
     - model/test_model.py, which checks the bound over every magnitude and
       QP and the trellis at the extreme cases
   * - B2
     - The timing ECO writes its changed-net list from its own changes
       alone, so with timing met the checker passes would never see the
       netlist change's nets, which can break the M3 corner rule against
       held nets (run r15).
     - serious
     - The netlist change's routed nets join the changed-net list, and the
       checker passes and the ECO fix run on it whether or not the timing
       ECO changed anything (flow/eco_function.mk).
     - the checker's lines for those nets in runs r24 and r25
       (runs/r24_release_1_2.rst, runs/r25_release_1_2.rst): 141 nets
       checked in the first pass
   * - B3
     - Every bench run reads ``ID`` at its start and expects 0x4754_5202,
       so with the revision all eleven runs fail, and gatesim, coverage and
       mutants with them.
     - serious
     - The bench patch changes that expected value, and that is the only
       change to a release 1.1 test. The interface document gives both
       reset values.
     - the ECO configuration's bench on the unpatched bench (all eleven
       runs fail on the ``ID`` read) and on the patched one
   * - B4
     - The timing ECO unlocks a start cell that it resizes and legalizes it,
       so the cell can move, and the frozen placement rule fails.
     - serious
     - The release 1.2 timing ECO (flow/eco_function_timing.tcl) keeps a
       resized start cell on its site where the new footprint covers no
       other cell, and gives it its old master back where it would.
     - the sign-off command's frozen check of runs r24 and r25 (no cell
       moved, removed or resized; r25 signed off)
   * - B5
     - Per-module remapping moves a synthesis's cell count by more than
       the change (81,697 against 81,292 cells for one added register), so
       cell and net goals cannot come from a synthesis.
     - moderate
     - The expectation comes from the netlist change's own list (52 cells,
       one of them a flip-flop) with allowances for the timing ECO's cells
       and the checker's reroutes (eco/expected.toml); the synthesis of the
       patched RTL checks the flip-flop count alone (10,266 to 10,267).
     - scripts/check_eco_counts.py in the own checks of release 1.2, and
       the sign-off command's goals (runs r24 and r25)
   * - C1
     - A ``THRESHOLD`` or ``SEGMENT`` write in cycles e + 1 to e + 4 cannot
       happen, because the bridge performs two accesses at least 55 ``clk``
       cycles apart, so a stated outcome could not be tested.
     - serious
     - The row was removed; the interface states the spacing and that the
       cancel rule therefore never meets the command.
     - the RTL-probe runs of the patched bench, which assert that no
       table write falls in the cancel window of a command
   * - C2
     - A command with no group held opens rate control's gate in cycles
       e + 2 to e + 6, which the specification's idle clock-gating statement
       did not allow.
     - serious
     - The statement allows it from release 1.2 on.
     - the ``+probes`` runs of the ECO configuration's extra bench, which
       allow the second gate only within 16 cycles of a command's write
   * - C3
     - Cycle e was defined inside the ``clk`` domain alone, so a bench could
       not place a word in e - 1, e or e + 1 from the ports.
     - moderate
     - Cycle e is given from the ports, to within one cycle, and a word
       within one cycle of that window may give either outcome; the settled
       ``BASE`` is the same.
     - the bench's sweep of the last word against the command
   * - C4
     - Clearing the stall bits and setting ``evaluate`` in one write leaves
       a header accepted in cycles e to e + 4 on the old ``BASE``.
     - moderate
     - The interface tells software to issue the command in a write of its
       own before the write that reopens the input.
     - the interface document
   * - C5
     - A command performed just before a core reset had no stated outcome.
     - minor
     - A row says that the transfer ends normally and the reset clears
       ``BASE`` and the table.
     - the interface document
   * - C6
     - "The value of ``FULLNESS``" did not say in which cycle.
     - minor
     - The command evaluates the last word accepted in cycle e - 1 or
       earlier.
     - the interface document
   * - C7
     - The revision cannot tell release 1.0 from 1.1.
     - minor
     - The interface says that it tells whether the command is present.
     - the interface document
   * - C8
     - Release 1.1's text said that an APB transfer reaching the ``clk``
       side before the fourth cycle after ``rst_n`` rises ends with an
       error; in simulation one in the second cycle was performed.
     - serious
     - The table of first transfers says that such a transfer may be
       performed or end with an error.
     - the interface document
