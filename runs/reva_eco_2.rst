reva_eco_2: the ECO stage timed as sign-off times, and routed around held wiring
================================================================================

Release 1.0 stopped in the post-route ECO stage on revision A. The stage
timed one hold endpoint at -0.6 ps where sign-off gave +7.6 ps, added a
buffer for it, and its detailed route then rewrote about 170 clock nets
that it had not changed. This run finds both causes, changes the stage,
and tries it on the release database (nothing to repair) and on the
routed database of run reva_route_6 (a real slew miss). Scripts of commit
82d0dd6, and of commit c8711d0 for the check after the splice (run eco6e).

Why the stage and sign-off disagreed
------------------------------------

The endpoint is u_peak_out.popped, fed from the pk_ready port. Its input
budget refers to the clock pin nearest the mean clock arrival, which the
SDC picks as it is read (``at_mean_arrival``). The path was reported on the
release database of revision A (commit 2351790) in three sessions: the old
stage's (both flow corners loaded, the flow's written SDC and then the
functional SDC sourced before the SPEF), the new repair session (both
corners, SPEF first) and the new timing session (FF alone, SPEF first).
Sign-off's figures are from its own timing run of that release
(``timing/func/FF/sta.tsv`` and ``hold.rpt``).

==========================  ======================  ======================  ======================  ======================
Term                        Old stage session       New repair session      New timing session      Sign-off, func FF
==========================  ======================  ======================  ======================  ======================
Corners loaded              slow and fast           slow and fast           FF                      FF
SPEF                        flow's 6_final.spef     same                    same                    own extraction, identical but for its date line
Order                       SDC, then SPEF          SPEF, SDC, SPEF         SPEF, then SDC          SPEF, then SDC
Budget reference pin        g_lane[0].u_lane        u_xbar.g_bank[2]        g_lane[1].u_lane        g_lane[1].u_lane
                            .high_sum[10]           .wdata[3]               .high_products[37]      .high_products[37]
Launch (reference) arrival  124.3 ps                131.8 ps                132.5 ps                132.5 ps
Capture clock arrival       153.1 ps                153.1 ps                153.1 ps                153.1 ps
Uncertainty, CRPR           10 ps, 0                10 ps, 0                10 ps, 0                10 ps, 0
Library hold time           3.9 ps                  3.9 ps                  3.9 ps                  3.9 ps
Derates                     SDC's 0.95 / 1.05       same                    same                    same
Case analysis               scan_mode, scan_en 0    same                    same                    same
Hold slack                  -0.62 ps                +6.91 ps                +7.55 ps                +7.55 ps
==========================  ======================  ======================  ======================  ======================

Every term but the reference pin matches, and the platform has no
derate.tcl of its own. With two corners loaded the SDC picks the pin whose
arrival is nearest the mean at both, and with the SDC read before the SPEF
it picks from arrivals without wire parasitics; the old session had both.
Among the old session's 20 worst fast hold endpoints, in_data[6] into
u_ingress.beat_data[6] also read 5.5 ps for the same reason.

In shift mode the timing session first picked two other pins
(u_peak_out.queue[71] and u_apb.u_acknowledge_sync.stage2[0]) and timed
apb_pready 38 ps apart from sign-off. Sign-off reads the ICG cells' clock
arc (CLK to GCLK) without its ``when : "(ENA) + (!ENA * SE)"`` condition,
as the Liberty copies in its ``liberty/`` folder show. With the Liberty
read the same way the session picked sign-off's pins and matched.

The stage now times the database at FF, SS and TT in func and shift, six
sessions of one thread each side by side (``flow/scripts/eco_time.tcl``),
with the SPEF read first and the ICG arc read as sign-off reads it. Its
figures decide what the repair session repairs, and are taken again on the
result. With nothing to repair it copies the base database on unchanged.
The repair session keeps the flow's two corners and func alone, now with
the SPEF read first and the written SDC left out.

On the release database of revision A the stage found nothing to repair and
handed the base on in 1 minute 19 s. ``scripts/check_eco_timing.sh``
compared its tables with sign-off's ``sta.tsv`` of the release run, over
the worst setup and hold slack and the 20 worst setup and 20 worst hold
endpoints of each corner and mode (42 rows each)::

    compare: PASS func/FF largest gap 0.01 ps over 42 rows (tolerance 1.0 ps)
    compare: PASS func/SS largest gap 0.01 ps over 42 rows (tolerance 1.0 ps)
    compare: PASS func/TT largest gap 0.00 ps over 42 rows (tolerance 1.0 ps)
    compare: PASS shift/FF largest gap 0.01 ps over 42 rows (tolerance 1.0 ps)
    compare: PASS shift/SS largest gap 0.01 ps over 42 rows (tolerance 1.0 ps)
    compare: PASS shift/TT largest gap 0.01 ps over 42 rows (tolerance 1.0 ps)

The same comparison of the shift FF table taken with the Liberty as
shipped failed (largest gap 5.6 ps after taking each endpoint's worst path).

Why the router rewrote the clock nets
-------------------------------------

The 172 nets that run reva_eco_1 counted as rerouted were compared as DEF
text with the base (``write_def`` of the reva_route_6 database against the
eco folder's ``6_final.def``). The design has 172 nets with the clock trunk
rule, and they are exactly these. All 172 have the same routing statements
as before but for the TAPER flag,
which the router dropped on their M1 to M3 pin segments, where the rule's
width equals the default one. Their shapes did not change. The record of
run reva_eco_1 said that 135 of them had new access stubs, which this
comparison does not bear out. The stage compares the wire encoding, so it
counted them. Clearing their guides did not stop the router from writing
them back, and taking the rule off (release attempt 2) left nets open.

The stage now routes in a session of its own (``flow/scripts/eco_route.tcl``).
The ECO session writes the patched DEF and the changed nets' guides. The
routing session reads the DEF, turns every other routed net into a special
net whose special wires are its routed shapes (segments with their
extensions, vias, and the patches read from the DEF text), and routes the
changed nets alone. The ECO session copies their wires back and checks
that no via was added. The held shapes are obstacles to the router, so it
cannot touch those nets.

Run on reva_route_6
-------------------

The stage was run with ``make eco ECO_WORK=build/eco6 NUM_CORES=8`` on the
routed database of run reva_route_6, which misses the slew limit behind the
scan_mode port (the flow's own repair of it came in run reva_route_7). The
stage took 15 minutes, of which the routing session took 130 s (41 s to
hold 50,195 nets as 884,580 special shapes, 57 s of routing)::

    eco: repair slew
    eco: 11 cells added, 1 resized, 0 removed, 20 nets changed
    eco_route: router violations 0
    eco_route: 0 changed nets without wire
    eco_route: block vias 17 before, 17 after
    eco: 20 nets changed, 0 freed for pin access, 19 rerouted, at most 30 allowed

No unchanged net was rerouted. The changed nets are the scan_mode net, the
eleven new buffers' nets and the nets of the moved and resized cells. A
whole sign-off run on the result (``signoff run signoff/xtc_reva.toml -D
results=build/eco6/results/asap7/xtc/eco --out build/signoff/eco6``) passed
electrical (13 of 13), slack (42 of 42), drc, lvs, clocks and 17 more
checks, and failed routing on one fault::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net11607 and store_data[53] at 52.371 58.920 um

store_data[53] was rerouted and net11607 was held. The router holds
special wiring to fewer rules than ordinary wiring, so it did not see the
fault. DRT's own checker (``drt::check_drc``) finds it on the spliced
database, where both nets are ordinary. Leaving the neighbours of the
changed nets ordinary instead (2,005 nets within a gcell of their guides)
was tried once and stopped, since the router then found 569 faults between
those nets and the held wiring in its first pass.

The stage now runs that checker over the changed nets' guides after the
splice. A fault between a changed net and a held one names the held net,
and the driver starts the next attempt from the base with that net freed
as well, as it does for a pin without access point. On the same database
(``ECO_WORK=build/eco6e``, 8 threads) the first attempt found the fault
above, the second moved it to net11607 and _07593_, and the third was
clean::

    eco: fault Corner Spacing between store_data\[53\] and net11607
    eco: attempt 2
    eco: fault Corner Spacing between _07593_ and net11607
    eco: attempt 3
    eco: 0 faults on changed nets in the check over 7410 10830 218880 162540
    eco: 20 nets changed, 2 freed for pin access, 20 rerouted, at most 32 allowed

A whole sign-off run on that result (``--out build/signoff/eco6e``, -j 4,
with the committed bench) gave 27 checks passing, routing among them::

    PASS  routing      6 of 6 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 3208 s
    PASS  electrical   13 of 13 items passed, 395 s
    SIGNOFF FAIL xtc_reva (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The two misses belong to the old database, not to the stage (see below).

=============================  =================  =================
Stage timing (worst)           Before             After
=============================  =================  =================
func SS setup / hold           +22.0 / +29.8 ps   +22.0 / +30.7 ps
func TT setup / hold           +173.7 / +20.2 ps  +173.7 / +20.2 ps
func FF setup / hold           +237.1 / +8.5 ps   +237.1 / +8.5 ps
shift SS setup / hold          +4652.4 / +29.8    +4651.7 / +30.7
slew violations SS, TT, FF     6, 2, 0            0, 0, 0
capacitance, fanout            0, 0               0, 0
router violations              0                  0
=============================  =================  =================

The after column is from run eco6 (eco6e reads the same). The sign-off runs on these databases
also failed ir, since the reva_route_6 database has the grid of before run
reva_grid_1, whose M9 straps do not meet the present feed points
(``power.sources: ['M9', 8.96, 14.6] lies on no wire of VDD``), and record,
whose excepted endpoint count (1,178) is that of another database than the
release one (1,176). The bench, coverage and gatesim results of run eco6
came from a bench that was being changed at the time, and are not part of
this record. Run eco6e's came from the committed bench and passed.

Not checked
-----------

- Setup and hold repair were not exercised, since neither missed. The
  repair session still times func alone, so a miss in shift mode only would
  be reported by the stage and not repaired.
- The automatic rerun after DRT-1231 in scripts/eco.sh was not reached.
- A fault between two changed nets, or one that three attempts do not
  clear, fails the stage. Each attempt starts again from the base, about
  9 minutes at 8 threads here.
- The hold was not tried on revision B, whose routed database has nothing
  to repair.
