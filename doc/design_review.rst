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
       stays low at a tile boundary while RUN is 0.
     - ``test=core_reset``; ``test=directed`` (RUN cleared mid-tile)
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
