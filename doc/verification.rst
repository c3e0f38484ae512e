Verification
============

The block is verified against the interface specification by a bit-exact
reference model (``model/xtc_model.py``) and a self-checking top-level
testbench (``tb/xtc_tb.sv``). The model writes the test vectors into
``tests/cases/`` (``python3 model/make_cases.py``), and the testbench
compares every peak beat with them. The testbench was written from the
specification and the model, not from the RTL.

Bench runs
----------

============================  ==============================================================
Run                           What it covers
============================  ==============================================================
test=workload                 2,500 idle cycles, then two back-to-back tiles with four
                              aggressors for every victim. It prints tile_cycles and the
                              idle and load windows.
test=directed                 one group of four banks for a victim and all its aggressors,
                              history cleared at word 0, ties, correction above 2^16, the
                              v-1 and v-2 rules, plateaus that rise again (seven pixels),
                              writes refused during a tile, RUN cleared mid-tile, and the
                              arithmetic stress tile
test=framing                  in_last early, at beat 0 and late, ERROR.FRAME, discard
test=registers                reset values, PSLVERR cases, all 128 kernel words, core reset
                              while idle
test=stalls +seed=3           ingress gaps and pk_ready stalls
test=core_reset +seed=5       core reset in mid-ingress, mid-pass and mid-peak-stream (with
                              the peak queue full), APB accesses during and in flight at the
                              reset, beat 0 of the next tile and pk_ready held high from
                              inside the reset
test=apb_reset +seed=6        APB reset in mid-access and mid-traffic
test=reset_sweep +seed=7      minimum-length resets, alone and together, over every cycle of
                              an APB transfer between the clocks
test=reset_sweep +seed=8      the same sweep at another phase of pclk
test=reset_overlap +seed=9    core and APB resets that overlap without being given together,
                              either first, staggered and nested, in mid-ingress, mid-pass
                              and mid-peak-stream, with accesses from the first pclk cycle
                              after each APB reset
test=reset_overlap +seed=10   the same rounds at another phase of pclk
============================  ==============================================================

An assertion in every run checks that no port completes a transfer while
its domain is in reset. The seed sets the phase of pclk against clk_core,
and pclk runs 3 ps slow against 10 ns, so its phase drifts through every
clk_core phase during a run.

Other tests stand beside the bench. ``tests/unit/run_apb_regs.sh`` tests
the APB slave and registers alone. Besides the register rules, it sweeps a
minimum-length core reset over every clk_core cycle of a RUN write, a
kernel write (high and low half) and a read, checks that the response does
not change between the acknowledge and its capture, and measures the wait
states of the first access after a core reset. ``tests/fourstate/run.sh`` holds both
resets for 60 ns from an all-X start in Icarus and checks that the control
outputs are known after them. ``tests/fourstate/run_minimum.sh`` holds both
resets for exactly the minimum length from an all-X start, starts an APB
access in the first pclk cycle after the release, and reads every register
and the kernel holding register against their reset values.
``tests/fourstate/run_minimum_gates.sh`` runs the same minimum-length check
on a final netlist in Verilator, with every flop, clock-gate latch and SRAM
word starting from a random value (seeds 1 to 4), since the kit's cell
models cannot be seeded in Icarus. ``tests/idle/run_idle_gates.sh`` watches
the processing clock inside the block over four idle windows of 2,000
cycles (RUN set with no tile, after a discarded tile, after a kernel read,
and RUN clear) and fails on any edge of it or any SRAM enable. It reaches
inside the block, which sign-off's bench may not, so it stands outside
sign-off. ``tests/scan/run.sh`` flushes the eight scan chains of a placed
or routed netlist, and ``model/test_model.py`` checks the model itself.

==============================  ======================  ===============================
Test                            CI step                 Sign-off (``make signoff``)
==============================  ======================  ===============================
11 bench runs, RTL              signoff_function        bench, coverage, mutants
11 bench runs, netlists         none                    gatesim
tests/unit/run_apb_regs.sh      unit_apb_regs           none
tests/fourstate/run.sh          fourstate               after both revisions
tests/fourstate/run_minimum.sh  fourstate_minimum       after both revisions
run_minimum_gates.sh            none                    on each final netlist
tests/idle/run_idle_gates.sh    idle_gates              after both revisions
tests/scan/run.sh               none                    on each routed database
model/test_model.py             model                   none
12 patched bench runs, RTL      eco1_function           xtc_revb_eco1: bench,
                                                        coverage, mutants
12 patched bench runs,          none                    xtc_revb_eco1: gatesim
netlists
patched model/test_model.py     eco1_function           none
RTL tests on the patched copy   none                    in signoff-revb-eco1
11 bench runs at 0.909 ns, RTL  grade_function          xtc_reva_1100: bench,
                                                        coverage, mutants
11 bench runs at 0.909 ns,      none                    xtc_reva_1100: gatesim
netlists
grade files against revision    grade_files             none
A's
==============================  ======================  ===============================

CI's signoff_function step runs ``signoff run signoff/xtc_reva.toml --only
lock,design,bench,coverage,mutants``. Sign-off's gatesim check runs every
bench run on the synthesized and on the final netlist, from three random
starts and from all ones.

Revision B, ECO 1
-----------------

ECO 1 (the tile sequence number and restart flag of the interface
specification, Tile sequence) changes the model, the bench and the vectors
only through the patch ``eco/tile_sequence.patch``. ``eco/apply.sh`` (or
``make eco1-patch``) applies it to a copy in ``build/eco1/src`` without
fuzz, and that copy's design description names its own files, so
``signoff/xtc_revb_eco1.toml`` checks the patched RTL with the patched
bench. The patched bench was written from the specification by someone
other than the author of the ECO's RTL.

The patched bench checks SEQ and RESTART on every accepted peak beat of
every run. Where a run plays a case from a core reset, the expected fields
come from the patched model's vectors, and the bench's own count of beat 0
at the ports must agree with them. In the other runs (stalls, core_reset,
apb_reset, reset_overlap and the second and third tiles of directed) they
come from the bench's count alone, which follows the framing rules of the
specification. The bench has 12 runs.

============================  ==============================================================
Run (patched bench)           What it adds
============================  ==============================================================
test=sequence                 two tiles (SEQ 1 with RESTART 1, then SEQ 2), a third cut by a
                              core reset in mid-pass, a discarded first tile after the reset
                              (the next leaves with RESTART 1 and SEQ 2), then 507 one-beat
                              discards back to back up to tiles with SEQ 511 and SEQ 0
test=framing                  a missing in_last (SEQ steps by 2) and a spurious in_last
                              (SEQ steps by 3), against the model and the stated steps
test=core_reset +seed=5       a whole tile before the mid-peak-stream reset, so that the cut
                              tile carries SEQ 2 and RESTART 0, and the next SEQ 1 and
                              RESTART 1
============================  ==============================================================

Run once against the unpatched RTL, where both fields are zero, 10 of the
12 runs failed on SEQ and RESTART. The two reset_sweep runs passed, since
they give no peak beat. CI's eco1_function step applies the patch, runs the
patched model's tests, regenerates the patched vectors and compares them,
and runs ``signoff run signoff/xtc_revb_eco1.toml --only
lock,design,bench``. The whole sign-off run of xtc_revb_eco1 in ``make
signoff`` adds coverage, mutants and the gate-level runs on the patched
RTL and on the ECO's final netlist.

On the ECO's database of release 1.4, the whole sign-off run of
xtc_revb_eco1 gave SIGNOFF PASS, among them bench (16 of 16 items),
coverage (610 of 610 lines, 356 of 357 branches), gatesim on the patched
synthesis and the ECO's netlist, and mutants: 27 of 30 caught in all
modules and 19 of 20 in control logic. The survivors are mutants 0, 12 and
109, the same as in revision A (below), and mutant 5, the ingress drain term
of the processing clock enable stuck at 1, which keeps the processing
clock running while idle. Like mutant 4 of the frozen RTL it cannot be
seen at the ports. ``tests/idle/run_idle_gates.sh``, run on a copy of the
patched RTL with mutant 5 applied by hand, fails with 2,000 processing
clock edges in each idle window, and that test runs on the patched RTL in
``make signoff``.

Weaknesses of the patched checks:

- A discard shows only through the next good tile, and the one or two
  cycles before the count steps cannot be seen at the ports.
- The fields are not defined, and not checked, while pk_valid is low.
- No case has a core reset in mid-peak-stream in the vectors, one-beat
  discards with ingress gaps between them, or a core reset within two
  cycles of a beat 0.

Reset tests
-----------

The table maps each reset case of the specification to the test that
covers it. A row marked missing has no test.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Test
     - Where it runs
   * - core reset alone in traffic
     - test=core_reset (mid-ingress, mid-pass, mid-peak-stream);
       test=reset_sweep, with ingress running at every fourth offset
     - signoff_function, gatesim
   * - APB reset alone in traffic
     - test=apb_reset (during an access, during a tile and during the
       peak stream)
     - signoff_function, gatesim
   * - access in the first pclk cycle after a core reset
     - test=core_reset (first access after the reset); test=reset_sweep,
       where the next access after each core reset starts in the first
       pclk cycle for about half the offsets
     - signoff_function, gatesim
   * - access in the first pclk cycle after an APB reset
     - test=reset_sweep, where the next access after each APB reset,
       alone or with the core reset, starts in the first pclk cycle for
       about half the offsets
     - signoff_function, gatesim
   * - access in the first pclk cycle after both resets from an
       unknown state
     - tests/fourstate/run_minimum.sh
     - fourstate_minimum
   * - ingress beat offered in the first clk_core cycle after a core
       reset
     - test=core_reset (beat 0 held from inside a mid-peak-stream reset.
       in_ready must be low in the first cycle and until RUN is set, then
       the tile takes exactly 4,096 beats and every peak matches);
       test=reset_overlap, after each round
     - signoff_function, gatesim
   * - pk_ready high from the first clk_core cycle after a core reset
     - test=core_reset (reset with the peak queue full) and
       test=reset_overlap. No pk_valid may appear until the next tile's
       last beat is accepted.
     - signoff_function, gatesim
   * - rst_core_n alone at its minimum length
     - test=reset_sweep (4 clk_core cycles at every clk_core cycle of a
       transfer); test=core_reset (mid-pass)
     - signoff_function, gatesim
   * - presetn alone at its minimum length
     - test=reset_sweep (4 pclk cycles at every half pclk cycle of a
       transfer)
     - signoff_function, gatesim
   * - both resets together at the minimum length
     - test=reset_sweep (from the state left by traffic);
       tests/fourstate/run_minimum.sh (from an all-X start)
     - signoff_function and gatesim for the sweep, fourstate_minimum
       for the four-state check
   * - random start state
     - every bench run from three random starts and all ones, with the
       start-up reset of 10 pclk cycles; tests/fourstate/run.sh from
       all X
     - gatesim for the bench runs, fourstate for the four-state check
   * - minimum-length reset from a random start on a netlist
     - tests/fourstate/run_minimum_gates.sh on the final netlist, seeds 1
       to 4 for every flop, latch and SRAM word
     - make signoff, on each revision
   * - each reset at every cycle of a transfer between the clocks
     - test=reset_sweep, with rst_core_n alone at each clk_core cycle
       of an APB register access, and presetn alone and both together at
       each half pclk cycle, at two seeds
     - signoff_function, gatesim
   * - core reset while idle, behind closed clock gates
     - test=registers
     - signoff_function, gatesim
   * - core and APB resets that overlap without being given together
     - test=reset_overlap +seed=9 and +seed=10, with either reset first,
       staggered and nested, in mid-ingress, mid-pass and mid-peak-stream
     - signoff_function, gatesim

The first runs of test=reset_overlap failed on the frozen RTL. An access
whose setup phase fell on the first pclk edge after presetn rose, inside a
core reset, completed with PSLVERR and 0 after three wait states, where the
specification then gave two without exception. Over seeds 1 to 24 this was
the only error (two per seed). The APB side leaves its reset through the
two-stage synchronizer on the second edge after presetn rises, so it cannot
take that access before the third edge, and no design that keeps the
synchronizer gives two wait states there. The interface specification now
states the extra wait state (Resets, APB reset), and the check expects
three wait states for exactly that access and two for every other. Seeds 1
to 16 pass with it.

Revision A at the 1.1 GHz grade
-------------------------------

The grade runs the same RTL, bench and vectors as revision A; the bench is
locked and was not changed for it. Its design description
(``design_1100.json``) differs from ``design.json`` only in clk_core's
period and target, 0.909 ns, and in the flow entry, which
``scripts/check_grade_files.py`` checks in CI. Sign-off passes the period
to every bench run, so the eleven runs, coverage, mutants and the gate-level
runs of level xtc_reva_1100 all run at 0.909 ns, and the workload run gives
tile_cycles (32,960, as at 1.0 GHz, since the figure counts cycles) and
the activity for the grade's power. The netlist checks (gate level,
equivalence, scan flush, minimum resets) run on the grade's own netlists;
the four-state and idle-gate checks are RTL checks, run once for all
levels.

Results
-------

=================================  ============================  ============================
Check                              release_1_4, revision A       release_1_4, revision B
=================================  ============================  ============================
bench, 11 runs                     pass                          pass
line coverage                      100% (597 of 597)             100% (597 of 597)
branch coverage                    99.7% (348 of 349)            99.7% (348 of 349)
mutants caught, all modules        27 of 30                      27 of 30
mutants caught, control logic      19 of 20                      19 of 20
gate level, 22 runs                pass                          pass
equivalence, RTL match             pass                          pass
scan flush, eight chains           pass                          pass
minimum resets on the netlist      pass, seeds 1 to 4            pass, seeds 1 to 4
four-state and idle-gate checks    pass (RTL, run once)          same RTL
=================================  ============================  ============================

Both revisions run the same RTL and bench, so the bench, coverage and
mutant figures are the same, and both runs draw the same mutants. The
netlist checks (gate level, equivalence, scan and the minimum resets) are
each revision's own. All figures are from release 1.4
(runs/release_1_4.rst), on the RTL of commit cf3d860.

Survivors and known weaknesses
------------------------------

The four surviving mutants of release 1.4 are listed below. They are the
four of releases 1.0.1 to 1.3; the mended RTL moved the third from number
11 to number 12 of the draw. In the control draw, mutants 101 and 111 were
set aside by sign-off's rules for RAM pins and scan mode, and redrawn. Each
survivor was traced through the RTL in the survivor analysis of the
mutants check at commit 22ff699. None changes a port or a register value
that the specification fixes, so no test of specified behaviour can catch
it, and they stand as survivors.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test catches it
   * - Bank 15 enable and write enable without reset (mutant 0)
     - On the first edge of a core reset the bank still takes one access
       from the cycle before. RUN is then clear, and a good tile rewrites
       all 16 x 256 bank words before pass 1 reads any of them.
   * - Ingress term of the processing clock enable stuck at 1
       (mutant 4)
     - The processing clock keeps running while idle, which the bench
       cannot see at the ports. ``tests/idle/run_idle_gates.sh`` watches
       the gated clock inside the block and catches it (2,000 edges in each
       2,000-cycle idle window, with the mutant applied by hand to a copy
       of the RTL), but it runs outside sign-off.
   * - u_apb.u_core_flag_sync.stage2 without reset (mutant 12)
     - The slave sees a core reset on the third pclk edge instead of the
       second, within the four-cycle bound of the specification. The
       analysis also ran it with seeds 11 to 16 of five tests, and all 30
       runs passed.
   * - Selector step_done stuck at 1 in the walk's last step
       (mutant 109)
     - Differs only when the walk's last step wants a read that the peak
       store refuses. In the analysis, a probe counter in a scratch copy
       of the RTL saw no refused read in all nine runs, and the closest
       store write to a last-step read was 25 cycles away. A proof with
       abc pdr stopped undecided at depth 486, far short of one tile.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Weakness
     - Effect
   * - scan bypass of the reset synchronizers
     - The one branch that coverage misses (scan_mode high in
       xtc_reset_sync). The scan flush releases the resets through it but
       checks only the chains.
   * - port rules read 1 ps after the sample point
     - A reset asserted in the time step of a sample is judged once it
       has reached the ports. Read at the sample point itself,
       test=reset_sweep +seed=16 failed on the unchanged RTL for that
       reason alone. It passes with the later read, as do the nine runs
       in sign-off's bench check.
   * - configuration write in the same cycle as beat 0 of a tile
     - not tested
   * - exact cycle of BUSY
     - only sampled over APB
   * - RUN cleared while a late tile's beats are dropped
     - not tested
   * - core resets closer together than the exchange that follows each
     - The core side's request gate after a core reset is tested with
       single minimum-length resets swept over every clk_core cycle of an
       access, and with the overlapping resets of test=reset_overlap. Two
       core resets within the few pclk cycles of that exchange are not
       tested, and no proof covers them.
   * - first access after a core reset
     - The unit test measures its wait states (at most nine) at one phase
       of the release against pclk only.
   * - read cut by a core reset
     - read_cut in the unit test reaches only reads that complete OKAY.
   * - the earlier request fault
     - The unit test's cut-access sweeps failed on the earlier RTL in the
       nominal clock set only. With clk_core slower than pclk the APB side
       sees the reset before the core leaves it, and those sweeps passed
       on the earlier RTL too.

Not run yet
-----------

Every check of the results table ran in release 1.4. The model, unit
and vector checks run in CI only. ``tests/idle/run_idle_gates.sh`` runs on
the RTL only, so no netlist is checked for closed clock gates
while idle. Sign-off's gatesim runs the eleven bench runs on the netlists
from three random starts and all ones, but only after the 10-cycle start-up
reset. The minimum-length reset is checked on the netlists from random
starts by ``run_minimum_gates.sh`` alone, with four seeds.
