reva_grid_1: the static drop under the frozen limits, and the denser grid
==========================================================================

The limits frozen with the RTL no longer add a per-macro power to the SRAM
Liberty, which already gives each macro 1.345 pJ a clock edge. The routed
databases of runs reva_route_7 and revb_route_2 were measured again with
them (``signoff run signoff/xtc_revX.toml --only power,ir`` with the results
folder of each run, run names reva_ir_1 and revb_ir_1).

====================  ===============  ===============
Item                  reva_ir_1        revb_ir_1
====================  ===============  ===============
Power, load window    64.09 mW         64.13 mW
Each macro            2.82 to 2.84 mW  2.82 to 2.84 mW
Drop on VDD           4.14%, 29 mV     4.44%, 31 mV
Drop on VSS           2.99%            2.99%
====================  ===============  ===============

::

    fail drop/VDD: 4.136 % (at most 3), 29 mV at u_xbar.g_bank[2].write_enable$_SDFF_PN0_ (93.879, 158.49)
    fail drop/VDD: 4.4359 % (at most 3), 31.1 mV at clkfree_delay_2 (94.932, 158.49)

Cause
-----

The drop was spread over the die at 15 to 25 mV on VDD, not local. The
per-segment currents in ir/VDD.current.csv put most of the loss in M6 to
M9 (largest I x R of one segment 6.0, 5.5, 6.0 and 8.7 mV on M6, M7, M8 and
M9). Two things made VDD worse than VSS on the same bumps:

- The M8 straps at a 21.6 um pitch left VDD with seven straps and VSS with
  eight. VDD had none above y = 141 um, and its M7 straps stopped at
  156.6 um, so the top bank row was fed sideways. The worst VDD cells were
  in that row.
- Each bump met one 1.6 um M9 strap, and the bump rows did not line up with
  the M8 straps of VDD, so bump current ran up to 20 um along M9 (0.25 ohm
  a micron) before it met M8. VDD's M9 straps carried 568 mA of summed
  segment current against 133 mA for VSS.

Fix
---

flow/scripts/pdn.tcl puts M8 and M9 at a 7.2 um pitch per rail (1.6 um wide)
and M7 at 10.8 um. At the 43.2 um bump pitch every pad then lands on three
straps of its rail, the same way for every bump, and VDD and VSS have the
same number of straps in each direction. scripts/feed_points.tcl now places
the bumps where the integration notes put them and gives three points on
every strap of the rail under each 16 um pad.

The grid was tried on the reva_route_7 database before a full run. The
signal wires other than the clock nets were removed, so that the grid
could be rebuilt quickly, and sign-off's power and ir checks were run on
it (run reva_grid_1). Its power is 1.2 mW lower than with all wires,
since most nets had no extracted load. The trial database was made with:

::

    read_db build/reva7/results/asap7/xtc/base/6_final.odb
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]]} continue
        odb::dbWire_destroy [$net getWire]
    }
    pdngen -ripup
    source flow/scripts/pdn.tcl
    pdngen
    write_db final2.odb

====================  =============  =============
Item                  reva_ir_1      reva_grid_1
====================  =============  =============
Power, load window    64.09 mW       62.85 mW
Drop on VDD           4.14%          1.75%, 12.3 mV
Drop on VSS           2.99%          1.89%, 13.2 mV
Worst VDD cell        (93.9, 158.5)  ``clkbuf_far_5`` (43.8, 128.3)
Worst VSS cell        (93.5, 158.2)  ``clkbuf_regs_0_`` (93.5, 158.2)
====================  =============  =============

With the new grid the largest I x R of one segment is under 1.6 mV on
every layer. What is left is local: both worst cells are clock drivers at
the edge of a bank channel, next to the halo, where the nearest M5 strap
of their rail is up to 7 um away along the rails.

The trial is an estimate only, because of the stripped wires. The full
flow with the new grid is run reva_route_8 (revision A) and revb_route_3
(revision B).
