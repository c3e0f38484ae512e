repair_1: the four levels laid out again from the mended RTL
============================================================

Two faults of the RTL frozen at commit 17da686 reached every level. The
core side took an APB access that a core reset had cut, after the reset
(a RUN write set RUN again, a high-half kernel write stored {high, 0}, a
read could be captured while the response changed), and the re-finder took
the first bin of a plateau that rises again as a peak. Commit cf3d860
mends both (interface specification, Core reset and Peaks). The core side
now shuts its request gate at a core reset and opens it only after a
second four-phase exchange with the APB side (reset_seen, reset_taken),
and the re-finder carries a rising run of equal bins across words and
marks its first bin only where the run falls.

The mend changes the RTL of all four levels, so every level was built
again from synthesis, in the work checkout with ``build/`` on the cache
folder, by::

    make signoff SIGNOFF_FLAGS=--record

It started at 01:36 on the RTL and flow of commit cf3d860. The vectors
with the plateau pixels (commit 7fb4625) were in place before the first
sign-off run began, and ECO 1 read the patch made again over the mended
sources (commit 524a7bf) when it started from revision B's database.

Revisions A and B
-----------------

Both were built, routed with 0 violations and handed on unchanged by the
post-route ECO stage. Sign-off gave SIGNOFF PASS at both (28 checks, the
record check being written by the run), and every own check passed.

==========================================  ==============  ==============
Figure                                      Revision A      Revision B
==========================================  ==============  ==============
setup after the repair after the tree (SS)  +17.3 ps        +33.3 ps
setup, sign-off (func, SS)                  +29.3 ps        +35.6 ps
hold, sign-off (FF)                         +10.3 ps        +7.4 ps
static IR drop, VDD / VSS                   1.40% / 1.46%   2.26% / 1.98%
worst slew, limit 320 ps                    295.1 ps        301.3 ps
placed cells                                48,919          48,821
utilization, routed                         47.7%           51.3%
SLVT share                                  14.50%          14.63%
clock insertion / skew (check_clock.tcl)    273.5 / 65.8    279.3 / 64.9
power over the load window                  64.08 mW        64.23 mW
==========================================  ==============  ==============

Against release 1.2 (+18.8 / +7.6 ps and +19.6 / +15.2 ps), setup gained
10 to 16 ps at SS, and the cell count changed by less than 0.1%. The
clock skew that check_clock.tcl measures rose from 52.5 and 41.9 ps to
65.8 and 64.9 ps, within the 80 ps limit.

Revision B with ECO 1
---------------------

ECO 1 applied the new patch to a copy, synthesized it and edited revision
B's new database with ``eco/tile_sequence.tcl``. The edit added the same
48 cells and changed 84 nets. The spliced routing broke rules with held
neighbours, so the stage freed them over four attempts (9, then 2, then 2
nets) and was clean at the fourth, with 96 nets rerouted against the goal
of 100. ``eco/free_nets.txt``, which named the nets of release 1.2's
database, was not read. The result needed no repair (setup +35.6 ps at SS,
hold +3.1 ps at FF), and sign-off gave SIGNOFF PASS (29 checks).

The 1.1 GHz grade
-----------------

The first build failed sign-off's crossings check (7 of 8)::

    fail synchroniser/u_apb.reset_seen: ... stage 1 of 2
    (u_regs.u_reset_seen_sync.stage1[0]) must feed one flip-flop of its
    own clock and nothing else, and feeds scan_out[3], ...

Chain 3's last flop in the grade's placement was the new synchronizer's
first stage, so it drove scan_out[3]. The stitcher now moves the nearest
other flop before such a first stage to the chain's end (commit 4a329b0),
which changes nothing in both revisions, where no chain ends on one. The
grade was built again from placement::

    scan: chain 3 ends on u_xbar.g_bank\[3\].write_enable$_SDFF_PN0_, not on a synchronizer's first stage
    cts: before repair setup WNS -34.7 ps, TNS -389.6 ps, hold WNS -61.6 ps
    cts: after repair setup WNS 20.1 ps, TNS 0.0 ps, hold WNS 19.2 ps

The routed database met setup (+14.7 ps at SS) and hold (+12.7 ps at FF)
with two slew misses at SS (324.8 and 321.3 ps against 320 ps). The
post-route ECO stage repaired them with repair_design and routed the eight
changed nets at the first attempt::

    eco: 3 cells added, 1 resized, 0 swapped in place, 0 removed, 8 nets changed
    eco: 8 nets changed, 0 freed for pin access or rule faults, 8 rerouted, at most 18 allowed
    eco: max slew violations                   2          0

No Vt swap was needed. Sign-off gave SIGNOFF PASS (28 checks), and every
own check passed: clock insertion 278.2 ps and skew 53.0 ps, pins exact on
every edge, floorplan utilization 45.5% with taps, idle power 9.7%
(1.425 of 14.629 mW).

============================  ============  ============
Figure                        release 1.2   repair_1
============================  ============  ============
setup, sign-off (SS)          +15.0 ps      +14.7 ps
hold, sign-off (FF)           +8.9 ps       +12.7 ps
IR drop, VDD / VSS            1.65 / 1.76%  1.78 / 2.46%
power over the load window    70.43 mW      70.29 mW
placed cells                  50,397        49,455
ECO stage                     3 Vt swaps    2 slew repairs
============================  ============  ============

What was not checked
--------------------

The record check of each level was not judged in this run, since the run
wrote the records. The whole sign-off of each level with --release is in
runs/release_1_3.rst. The make command itself ended with an error, since
the first build of the grade failed its crossings check and was stopped
before its last own checks;
revision A, revision B and ECO 1 passed in it, and the RTL tests at its end
(four-state, minimum resets, idle gates) passed.
