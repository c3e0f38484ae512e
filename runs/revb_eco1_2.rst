revb_eco1_2: ECO 1 on the release database of revision B
=========================================================

``eco/run.sh`` on revision B's release database (the post-route ECO
stage's result of release 1.0, equal to release 1.0.1's: the hand-off views
of that release pass their check against it, every arc within 0.68 ps).
Before the edit, the stage timed it at +19.6 ps setup (SS) and +15.1 ps
hold (FF), as release 1.0.1 recorded. Scripts of commit 8d7df13 and the
fixes below. The runs were made at 7 threads, the count that ``eco/run.sh``
pins.

The edit
--------

The script found its nets by query and printed::

    eco1: beat registers around (131.907, 106.411) um
    eco1: east cells around (224.661, 83.43) um
    eco1: west reset from net4950
    eco1: u_ingress.tile_start$_SDFF_PN0_ on clock net clkgroup_clk_core_free_20_out, scan input net10675
    eco1: east reset from net4952
    eco1: pk_ready from net238
    eco1: 1 flip-flops join the chain ahead of u_ingress.count\[10\]$_SDFFE_PP0P_
    eco1: 10 flip-flops join the chain ahead of u_peak_out.queue\[27\]$_DFFE_PP_
    eco1: placement check round 15, 0 new cells in faults with held wiring
    eco1: 48 cells added, 56 fill cells taken out
    eco: 48 cells added, 0 resized, 56 removed, 84 nets changed

The tile_start flip-flop took 14 rounds of the placement check to leave
the held M2 wiring of the ingress registers, and stands at (145.3, 111.1)
um, 13 um east of them. The count, the flag and their gates stand 6 um
west of the output inverters of pk_data[31:23] and pk_data[55]. The 84
changed nets are 48 new nets and 36 existing ones: the outputs of the 12
beat registers, of beat_valid, of head_valid and of the queue head's last
bit, four clk_core leaves, two reset nets, pk_ready's net, two
scan-enable nets, the two scan links that the new flip-flops split, and
the ten old inputs of the output inverters.

The splice check saw stale wiring
---------------------------------

The first attempt on this database ended with 2 router violations and a
splice check that listed 56 faults, most of them shorts between a queue
head's output (``_01953_``) and the count's new net (``eco1_sequence_n0``)
at the output inverter's pin. The routing session's own result, checked in
a session of its own over the same area, had no fault there. The router
keeps its copy of the design from its first use in a session, and the edit
script's placement check had used it before the changed nets' old wires
were taken off. The splice check now runs in a session of its own
(``flow/scripts/eco_check.tcl``).

Faults between two changed nets
-------------------------------

The router held 2 violations from its third iteration to its 64th (1,248
s), so the routing session now stops after 20 iterations. With the check
in a session of its own, the first attempt listed 11 faults, each with a
held net, which the next attempt freed. A fault between two changed nets
cannot be cleared by freeing a net that it names, so the ECO script now
also frees every held net with a wire within 0.5 um of such a fault, read
from the patched DEF. The stale check above listed such faults and freed
11 nets that way; none occurred in the attempts below.

Attempts
--------

Each attempt starts over from the start database with the nets that the
earlier attempts freed.

=======  ==============  ========================  ===============  =========
Attempt  Nets routed     Router violations (end)   Splice faults    Freed
=======  ==============  ========================  ===============  =========
1        84              2                         11               11
2        95              0                         2                2
3        97              0                         3                2
4        99 (seeded)     0                         1                1
5        100 (seeded)    0                         0                --
=======  ==============  ========================  ===============  =========

Attempts 1 to 3 ran unseeded and stopped at the limit of three attempts,
which is now eight for ECO 1 (``ECO_ATTEMPTS``). Attempts 4 and 5 ran with
the 15 nets that attempts 1 to 3 freed given up front (``ECO_FREE_SEED``),
which is the state that an unseeded run reaches at its fourth attempt. The
fifth attempt's report::

    eco: routing 100 nets around held wiring
    eco: 0 faults on changed nets in the check over 42180 44460 232560 161880
    eco: 84 nets changed, 16 freed for pin access or rule faults, 100 rerouted, at most 110 allowed

The goal on rerouted nets in ``signoff/xtc_revb_eco1.toml`` is that count,
100: the 84 nets whose pins the ECO changed and the 16 held nets that it
freed and routed again to clear rule faults next to them.

Timing before and after
-----------------------

From the post-route ECO stage's six timing sessions (one corner and mode
each, as sign-off times):

==========  ==================  ==================
Mode/corner Before (setup, hold)  After (setup, hold)
==========  ==================  ==================
func SS     +19.6, +42.6 ps     +19.6, +27.2 ps
func TT     +195.0, +26.6 ps    +197.2, +13.5 ps
func FF     +256.7, +15.2 ps    +258.8, +3.0 ps
shift SS    +4,665.8, +42.6 ps  +4,665.8, +27.2 ps
==========  ==================  ==================

Slew, capacitance and fanout had no violation before or after, so the
repair pass found nothing to repair and handed the edited database on.

The crossing
------------

The tile start leaves its flip-flop beside the ingress registers and
reaches the count through two repeaters (``eco/crossing_path.tcl``, SS,
func). Its longest path ends at the count's top bit, through the carry
chain::

    240.7 ^ u_ingress.tile_start$_SDFF_PN0_/CLK
    339.0 v u_ingress.tile_start$_SDFF_PN0_/QN      slew 82.7
    397.2 v eco1_repeater1/Y                         slew 25.9
    442.7 v eco1_repeater2/Y                         slew 32.0
    494.6 v eco1_sequence_carry0/Y
    808.7 v eco1_sequence_carry7/Y
    883.2 v u_peak_out.tile_sequence[8]$_SDFFE_PN0P_/D
    1181.8  data required time
    298.6   slack (MET)

The worst transition on the crossing is 100.3 ps at the first repeater's
input, against the 320 ps limit, and the shortest path (to the count's
bottom bit) holds with 200.8 ps.

Instance names
--------------

This run named the count's flip-flops ``tile_sequence[0]`` without the
escapes that synthesis gives bus bits in register names, and the timer then
could not match 183 SPEF entries of those flip-flops (STA-1648, STA-1650).
The script now writes ``tile_sequence\[0\]``, and the run was repeated
with that name (run revb_eco1_3).
