Design review
=============

The plan was reviewed against the statement of work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each row below is a failing case that was shown, with its fix
and the test or run that covers it. Runs named ``test=...`` are runs of the
top-level testbench.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One read path made a word slot five cycles (victim and four
       aggressors), so a tile took 2 x 128 x 32 x 5 = 40,960 cycles, over
       38,000.
     - high
     - Two read paths, victim and aggressor, each with a mux for every
       group of four banks and a second-level mux. The victim read shares a
       cycle with an aggressor read.
     - The tile_cycles figure of ``test=workload``, which the testbench
       and sign-off's goals check hold to 38,000; the same-group case in
       ``test=directed``.
   * - 2
     - Control registers behind closed root gates kept their values through
       a core reset while idle, and the first beat after idle could be lost
       behind a closed gate.
     - high
     - A domain's reset holds its clock gates open. The minimum reset
       length covers the synchronizer and two gated edges. Port handshake
       registers are on the ungated clock.
     - ``test=registers`` (core reset while idle after programming);
       the first-cycle accesses in ``test=core_reset`` and
       ``test=reset_sweep``; sign-off's gate-level runs of every bench
       run from random starts; the minimum-length reset from an unknown
       state in ``tests/fourstate/run_minimum.sh``.
   * - 3
     - The APB side could not tell a core in reset from a slow core, so an
       access during a core reset held PREADY low and then took effect.
     - high
     - The core's reset state crosses into pclk, and the slave completes
       every access with PSLVERR while it is asserted. No register has a
       read side effect or a write-one-to-clear bit.
     - ``test=core_reset`` (accesses during and in flight at a core
       reset)
   * - 4
     - With a synchronous reset, in_ready, pk_valid and apb_pready stayed
       high until the next edge after reset assertion.
     - high
     - The three outputs are ANDed with their domain's asynchronously
       asserted reset.
     - The port assertion active in every run; resets in mid-traffic in
       ``test=core_reset`` and ``test=apb_reset``.
   * - 5
     - A core reset in mid-tile left ingress and the peak stream misaligned
       with their neighbours, with no way to detect it.
     - medium
     - in_last with a sticky framing error and realignment. Each peak beat
       carries its pixel index and a last flag.
     - ``test=framing``; ``test=core_reset``
   * - 6
     - The kernel store has no write mask, so the second half of a five-tap
       kernel cleared the first. A write during a tile made the output
       depend on its arrival cycle.
     - medium
     - A 64-bit holding register for the low half. Kernel and configuration
       writes during a tile complete with PSLVERR and change nothing.
     - ``test=registers`` (five-tap read-back); ``test=directed``
       (writes during a tile)
   * - 7
     - At word 0 of a victim, an aggressor slot still held bins 125 to 127 of
       the previous victim's aggressor, so bins 0 to 2 were over-corrected.
     - medium
     - History is cleared at each victim's word 0, and bins below 0 count
       as zero.
     - The history case in ``test=directed``; the model's own test.
   * - 8
     - The clock insertion delay summed to about 326 ps in LVT and 420 ps in
       RVT against 350 ps.
     - medium
     - Clock entry at mid-north over a channel, an ICGx5 root gate in SLVT
       under the pin, local gates split by location so that each drives its
       registers directly, SLVT clock cells, and a per-segment budget. The
       trunk rule doubles spacing only, because the kit's width tables have
       no double width.
     - ``scripts/check_clock.tcl`` on the routed database at the slow
       corner, whose figures are given against the budget in the
       specification (Clock tree).
   * - 9
     - The planned size of 48,000 cells was compared with a ceiling of
       96,000, which lets the netlist reach 144,000 cells.
     - medium
     - None. The ceiling stands at twice the estimate. KERNEL_TAPS is set
       from measured counts, which are reported against 48,000.
     - Cell counts in the run records.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - Pass 2 applied the full kernel again to bins that pass 1 had already
       corrected, so a true return of 300 counts under a 400-count spread
       was erased.
     - high
     - Each pass has its own scale (S1, S2 in SCALE), with reset values that
       add up to the full kernel.
     - The model's recovery figure on tiles built from known histograms;
       ``test=workload`` with S1 + S2 = 128.
   * - 11
     - After a core reset in traffic, ingress restarted before software
       could configure the block, and every configuration write was then
       refused for whole tiles.
     - medium
     - CTRL.RUN, cleared by a core reset and writable at any time. in_ready
       stays low at a tile boundary while RUN is 0. After a core reset the
       core side takes no access until the APB side has shown that it saw
       the reset, so a RUN write that the reset cut cannot set RUN after it.
     - ``test=core_reset``; ``test=directed`` (RUN cleared mid-tile); the
       unit test of the APB slave and registers (run_write_cut,
       kernel_write_cut, read_cut)
   * - 12
     - The APB slave's state registers sampled a core-reset flag that was
       asserted asynchronously to pclk, so PREADY and PSLVERR could resolve
       differently.
     - medium
     - Two ordinary pclk flip-flops after the asynchronously cleared
       synchronizer. The slave reads only their output.
     - ``test=core_reset``; ``test=reset_sweep``; the unit test of the
       APB slave and registers
   * - 13
     - The plan did not say whether a misframed tile is processed or
       discarded.
     - medium
     - A misframed tile is discarded with no pass and no peak beat. Excess
       beats are dropped up to and including in_last.
     - ``test=framing``

Review of revision B, ECO 1
---------------------------

The plan of the tile sequence change of revision B (SEQ and RESTART on the
peak stream, see the interface specification, Tile sequence) was reviewed
by reading it against the statement of work and the interface
specification, before the ECO was written. Each finding was checked
against the specification and the RTL, and the plan was changed as listed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Tiles carry SEQ 1 to 37, then a core reset alone discards tile 38
       in pass 1 and the count restarts. The next tile carries 1, which a
       receiver reads as 475 lost tiles, and after the 512th tile (SEQ 0)
       a restart reads as no loss at all.
     - high
     - Bit 55 is RESTART, 1 on every beat of the first tile whose peak
       beats leave after a core reset, so a restarted count is told from a
       wrapped one, also when the first tile after the reset is discarded.
     - ``test=sequence`` of the patched bench: a core reset in mid-pass
       after two tiles, a discarded tile as the first after the reset (the
       next tile leaves with RESTART 1 and SEQ 2), and 507 one-beat
       discards up to tiles with SEQ 511 and SEQ 0. Expected fields from
       the patched model.
   * - E2
     - A missing in_last drops every beat of the next tile without a beat 0,
       so two lost tiles step SEQ by two, and a spurious in_last splits a
       tile in two and steps SEQ by three for one lost tile. "n - 1 tiles
       discarded" is then wrong.
     - medium
     - The interface specification states that the step counts tiles as
       the block framed them, and gives both cases.
     - ``test=framing`` of the patched bench: a missing in_last (SEQ steps
       from 4 to 6) and a spurious in_last (from 6 to 9), checked against
       the patched model and against the stated steps.
   * - E3
     - Joining every new flip-flop to one chain makes it about ten flops
       longer than the others, and SDFHx1's inverted output flips the
       polarity after the splice.
     - low
     - Each new flip-flop joins the nearest clk_core chain, which grows by
       that many. The scan shift test traces the chains from the database,
       so it takes the new lengths and polarities.
     - The scan shift test through every chain on the ECO database
       (``tests/scan/run.sh final``), in ``make signoff``.
   * - E4
     - "No start cell removed but fill" and "no unchanged net rerouted"
       have no figure in sign-off. Removed fill is counted, and the nets
       that the ECO changes are counted as rerouted, so a bound of 0 fails
       every correct run.
     - medium
     - Fill is left to the frozen placement check, which counts no fill
       cell as a change, so the fill needs no except entry (an entry that
       matches no change fails). The goals are cells_added at most 100,
       cells_moved 0, and nets_rerouted at most the number of nets that the
       ECO script reports it routes.
     - The goals of signoff/xtc_revb_eco1.toml, and the ECO script's
       changed-net report in the run record.
   * - E5
     - With the beat-0 gate placed near its load at the east end, in_valid
       and the ingress state cross the die on an input path with 570 ps
       left after its 400 ps budget, and one undriven crossing has about
       400 ps of transition against a 320 ps limit.
     - medium
     - The beat-0 event is formed and registered beside the ingress
       registers from their registered outputs, and carried east as one
       bit through two repeaters. Stepping a cycle late is harmless.
     - Sign-off's timing and slew checks on the ECO database, and the
       crossing's path report in the run record.

Review of the 1.1 GHz speed grade of revision A
-----------------------------------------------

The plan of the speed grade (revision A's layout again at clk_core 909 ps,
from the same RTL, in revision A's outline and pins) was reviewed by
reading it against the statement of work, the rest of the plan and
revision A's release figures, before the grade's constraints and flow were
written. Each finding was checked against the constraints and the run
records, and the plan was changed as listed. The last column names the
test or run that covers each finding; the figures are in the grade's run
records (runs/reva_1100_*.rst) and the release record.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - pk_ready into the peak queue, which fans out to the whole queue
       from a 450 ps input budget, had +234.2 ps at FF in run
       reva_route_8 and takes about 470 ps at SS, so at 909 ps it ends
       near -40 to -70 ps unless it is worked on; the plan had said that
       input paths lose nothing. The queue flip-flops are port registers,
       held within 45.5 ps of the mean clock arrival, so useful skew gives
       it about 20 ps at most.
     - high
     - pk_ready joins the worst-path classes, with its own lever: the
       queue control and the pk_ready buffer tree beside the east pin, in
       SLVT.
     - The SS port paths, pk_ready first, in each placement and routing
       record of the grade (``scripts/worst_paths.tcl``), and sign-off's
       slack and port budgets on the grade.
   * - S2
     - The constraints bound the two clock-domain crossings and the
       rst_core_n path at a literal 1000 ps, one clk_core period. At
       909 ps, rst_core_n falling 50 ps before an edge E1 lets in_ready
       settle at the receiver as late as the next edge plus 41 ps, so the
       histogrammer can still see in_ready high and hand a beat to an
       ingress that is in reset.
     - medium
     - The grade's constraints write these bounds at its own period
       (``constraints/func_1100.sdc``), and
       ``scripts/check_grade_files.py`` fails any other difference from
       revision A's constraints.
     - The grade's constraints with the bounds at 909 ps; sign-off's slack
       on the rst_core_n bound and on the synchronizer's outputs to
       in_ready and pk_valid, and the rst_core_n paths through the
       synchronizer's clear to in_ready and pk_valid (timed by
       ``scripts/worst_paths.tcl`` with the clear arcs on, since sign-off's
       timing does not pass them), quoted in the grade's record.
   * - S3
     - A 909 ps remap in revision A's fixed outline adds cell area, so the
       45% starting utilization, the floorplan check and the sizing script
       cannot all hold for the grade.
     - low
     - The grade takes revision A's outline, reports its utilization
       against the 45% start, and may not pass 55%; Vt swaps, which keep
       the footprint, come before upsizing.
     - The utilization in each record of the grade, and the floorplan
       check of the grade's placement in the window 44% to 55%
       (``make reva1100-check-floorplan``, in CI and ``make signoff``).
   * - S4
     - Making both grades read one SDC means editing the constraints of the
       released levels, so make signoff would rebuild them from a file that
       their release did not run.
     - low
     - Revision A's constraints stay as released; the grade has its own
       functional constraints, which differ only in the period and the
       bounds derived from it.
     - The release run's figures of xtc_reva, xtc_revb and xtc_revb_eco1
       against release 1.1's, in the release record.
   * - S5
     - Useful skew was listed among the levers judged at global placement,
       where the clock is ideal and skew changes no slack.
     - low
     - Useful skew is judged only after clock tree synthesis, within the
       80 ps skew target and the port-register limit.
     - The clock script's skew and insertion on the grade, and sign-off's
       port-register skew, in the grade's record.
