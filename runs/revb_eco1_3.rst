revb_eco1_3: ECO 1 with escaped register names, the database for the release
============================================================================

Run revb_eco1_2 repeated with the count's flip-flops named
``u_peak_out.tile_sequence\[N\]$_SDFFE_PN0P_``, as synthesis names bus
bits of registers, and with the 16 nets that revb_eco1_2's attempts freed
given up front (now ``eco/free_nets.txt``). Scripts of the commit that adds
``eco/free_nets.txt``, at 7 threads, on revision B's release database.

The edit and the placement check went as in revb_eco1_2 (48 cells, 56 fill
cells taken out, the placement check clear after 15 rounds), and the first
attempt routed clean::

    eco: routing 100 nets around held wiring
    eco_route: router violations 0
    eco: 0 faults on changed nets in the check over 42180 44460 232560 161880
    eco: 84 nets changed, 16 freed for pin access or rule faults, 100 rerouted, at most 110 allowed

The timer now reads every SPEF entry of the new flip-flops. The repair
pass timed the result and found nothing to repair:

=============  ====================  ====================
Mode, corner   Setup (ps)            Hold (ps)
=============  ====================  ====================
func SS        +19.6                 +27.8
func TT        +197.4                +14.0
func FF        +258.7                +3.5
shift SS       +4,665.8              +27.8
shift TT       +4,768.1              +14.0
shift FF       +4,823.4              +3.5
=============  ====================  ====================

Slew, capacitance and fanout had no violation at any corner or mode.

Sign-off on this database, one run of the checks below
(``signoff run signoff/xtc_revb_eco1.toml --only
frozen,goals,equiv,structure,parasitics``)::

    PASS  structure    7 of 7 items passed, 54 s
    PASS  frozen       7 of 7 items passed, 111 s
            note: clock_tree: frozen.except allows 11 changes
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  parasitics   3 of 3 items passed, 226 s

with the frozen figures cells_added 48, cells_moved 0, cells_removed 0,
cells_resized 0 and nets_rerouted 100, against goals of 100, 0 and 100.
The goals on bench_tile_cycles and die_area_um2 had no figure in that run,
which measured neither. A first run of frozen listed the fill pattern under
except and failed (``frozen.except names that match no change:
FILLER*``), since sign-off counts no fill cell, so the pattern was taken
out.

The crossing
------------

With every SPEF entry read, the crossing from the tile start to the count
(``eco/crossing_path.tcl``, SS, func; full report in
``runs/excerpts/revb_eco1_3_crossing.txt``) has +296.3 ps of setup slack
at the count's top bit, +196.5 ps of hold slack at its bottom bit, and
100.3 ps of transition at worst, at the first repeater's input.

Pictures
--------

``runs/pictures/revb_eco1_3_east.png`` shows M1 to M7 over the count and
its gates (218 to 236 um by 76 to 90 um), and
``runs/pictures/revb_eco1_3_west.png`` the ingress registers with the tile
start's gates and flip-flop (124 to 150 um by 100 to 116 um).

Whole sign-off run
------------------

``signoff run signoff/xtc_revb_eco1.toml -D results=<the ECO's results>``
on this database, 5 threads, without --release::

    PASS  frozen       7 of 7 items passed, 196 s
    PASS  lvs          7 of 7 items passed, 387 s
    PASS  slack        42 of 42 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 504 s
    PASS  routing      6 of 6 items passed, 888 s
    PASS  bench        16 of 16 items passed, 894 s
    PASS  power        4 of 4 items passed, 1622 s
    PASS  ir           2 of 2 items passed, 1962 s
    PASS  mutants      2 of 2 items passed, 2881 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xtc_revb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup slack +19.6 ps and hold slack +3.5 ps, as the ECO stage timed them.
Mutants: 27 of 30 and 19 of 20 caught, survivors 0, 5, 11 and 109 (see the
verification notes). The own scripts on the same database: clock PASS
(insertion 262.6 ps, skew 41.9 ps), pins PASS, SLVT 11.98% PASS, SCAN PASS
(chain 3 840 flops and true, chain 6 844 flops), MINIMUM RESET GATES PASS,
eco-timing PASS (largest gap 0.01 ps), macro PASS, and on the patched RTL
FOURSTATE, MINIMUM RESET and IDLE GATES PASS. The idle power of the level
was not run on this database.
