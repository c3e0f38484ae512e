reva_route_5: first routed database and whole sign-off run
==========================================================

Revision A was built from the committed RTL and scripts (commit fceb82b)
through detailed routing, fill and GDS at 7 to 8 threads, and then sign-off
was run on it whole (``signoff run signoff/xtc_reva.toml -j 7``, both modes,
slow, typical and fast corners).

Flow
----

============================  =========================================
Stage                         Result
============================  =========================================
Clock tree and repair         +4.3 ps setup, +18.2 ps hold (6.5 min)
Global route and repair       +1.2 ps setup, +20.0 ps hold, no overflow
Detailed route                10,381, 905, 471, 1, 0 violations (35 min)
Final report, slow corner     +23.3 ps setup, -9.3 ps hold
Final report, fast corner     +218.0 ps setup, -7.6 ps hold
============================  =========================================

With the trunk rule at double spacing only, the rect-only markers of run
reva_route_4 were gone, and the router converged in five passes.

Own checks on the routed database
---------------------------------

============================  ============================================
Check                         Result
============================  ============================================
Clock (check_clock.tcl)       PASS, insertion 263.8 ps, skew 60.3 ps
SLVT share (check_slvt.tcl)   PASS, 11.58% of 49,083 cells
============================  ============================================

Sign-off
--------

Every check passed except those below, and the pending rows that the run
found nothing under (which sign-off reports as failures to be removed).

::

    fail hold/func/SS: -0.009654 ns (at least 0), scan_in[0] to
         u_xbar.g_bank[8].wdata[0]$_DFFE_PP_/SI; 1 of 13746 endpoints miss
    fail slew/func/TT: 74.358 ps (at most 60), u_ingress.beat_data[4]$_DFFE_PP_/CLK;
         5 of 5959 pins over
    fail slew/func/SS: 8 pins over; worst _39898_/A 0.4265 ns (at most 0.32)
    fail port_buffers: 5 ports meet logic with no buffer or pad between:
         scan_in[0], scan_out[0], scan_out[1], scan_out[2], scan_out[7]
    fail drop/VDD: 5.8746 % (at most 3), 41.1 mV at
         u_xbar.g_bank[2].write_enable$_SDFF_PN0_ (93.879, 158.49)
    fail drop/VSS: 3.8284 % (at most 3), 26.8 mV

The figures: power 106.4 mW over the load window, of which 93.9 mW in the
macros, setup slack +23.3 ps, clock latency 214 ps and skew 45 ps as
sign-off measures them, port skew 27.4 ps, 47.6% utilization, 330,864 um of
signal wire, no router violation. Bench, coverage, mutants, gate-level
simulation, equivalence, RTL match, structure, crossings, DRC, LVS,
antennas, placement, macros, grid, power, SDC, constraints and exceptions
all passed.

Causes
------

- The hold miss and the port buffers come from scan stitching after
  placement. The first SI pin of chain 0 and the last QN pins of five
  chains sat straight on their ports. The scan_in[0] hold check counts from
  the mean clock arrival, and its first flop is clocked 33 ps after the
  mean, which the +20 ps margin at global route did not cover once routed.
- The clock-pin slew is one local gate copy (_76604__copy9) with five
  registers 124 um apart. The gate split in cts_pre.tcl stopped at groups
  under eight registers however far apart they were.
- The drop is spread over the whole die, worst in the two bank rows (4% to
  5.9%), and comes mostly from M5 to M9 between the bumps. The macros take
  93.9 mW of the power check's 106.4 mW, because sign-off adds the locked
  2.5 mW and 1.5 mW to the power that the SRAM Liberty already gives each
  clock edge (1.345 pJ a transition, about 2.7 mW a bank at 1 GHz).

ECO attempt
-----------

A scripted ECO on the routed database (port buffers, the gate upsized,
repair_design, hold repair, incremental global route, detailed route) was
tried first. Its detailed route rerouted every net over the existing wires
and reached 459,113 markers at 30% of its first pass, so it was stopped.
The two fixes went into the flow instead (run reva_route_6): the scan ports
are buffered before global routing, scan inputs through a hold buffer, and
the gate split goes on down to single registers.

Not done
--------

The drop was not fixed. A stronger grid (M7 to M9 at a 10.8 um pitch, M8
and M9 at their 2 um width limit) needs a new floorplan and routing.
