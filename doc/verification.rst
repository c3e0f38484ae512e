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

======================  ==============================================================
Run                     What it covers
======================  ==============================================================
test=workload           2,500 idle cycles, then two back-to-back tiles with four
                        aggressors for every victim; prints tile_cycles and the idle
                        and load windows
test=directed           one group of four banks for a victim and all its aggressors,
                        history cleared at word 0, ties, correction above 2^16, the
                        v-1 and v-2 rules, writes refused during a tile, RUN cleared
                        mid-tile, and the arithmetic stress tile
test=framing            in_last early, at beat 0 and late, ERROR.FRAME, discard
test=registers          reset values, PSLVERR cases, all 128 kernel words, core reset
                        while idle
test=stalls             ingress gaps and pk_ready stalls
test=core_reset         core reset in mid-ingress, mid-pass and mid-peak-stream, APB
                        accesses during and in flight at the reset
test=apb_reset          APB reset in mid-access and mid-traffic
test=reset_sweep        minimum-length resets, alone and together, over every cycle of
                        an APB transfer between the clocks (two seeds)
======================  ==============================================================

An assertion in every run checks that no port completes a transfer while
its domain is in reset. Unit tests of the APB slave and registers
(``tests/unit``), a four-state reset check of the top in Icarus
(``tests/fourstate``) and the model's own checks (``model/test_model.py``)
run in CI too.

Results
-------

In ``make ci`` on a clean clone (commit 22ff699), all nine runs passed,
coverage reached 100% of lines and 99.7% of branches, and the benches caught
27 of 30 mutants over all modules and 19 of 20 in control logic.

The surviving mutants are:

- A bank's enable and write-enable registers without their reset. Ingress
  rewrites every bank word before it is read, so no output changes.
- An ingress clock-gate enable term stuck at 1, which only costs power.
- The second stage of the APB side's core-reset flag without its reset. The
  flag then reaches the slave one pclk cycle later, which the
  specification's four-cycle bound still allows.
- The selector's step_done stuck at 1 in its walk (control logic).

Not checked
-----------

- A configuration write taken in the same cycle as beat 0 of a tile.
- The exact cycle of BUSY, which is only sampled over APB.
- RUN cleared while a late tile's beats are dropped.
- Core and APB resets that overlap without being given together.
- Gate-level runs (sign-off's gatesim) have not been run, because there is
  no final netlist yet.
