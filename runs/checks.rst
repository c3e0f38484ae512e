Own checks and their failure demonstrations
===========================================

Each check that the project writes was run once on a bad input and seen to
fail. The bad inputs were made in scratch folders under build/ and are not
kept.

=============================  ==========================================  ===========================================
Check                          Bad input                                   What it printed
=============================  ==========================================  ===========================================
scripts/check_floorplan.tcl    config copy with MAX_ROUTING_LAYER = M9     ``FAIL MAX_ROUTING_LAYER is M9, not M7``
scripts/check_floorplan.tcl    database with in_valid moved to the north   ``FAIL ingress pin in_valid is not on the
                               edge                                        west edge``
scripts/size_core.tcl          the first outline, from the plan's          ``FAIL utilization 46.16% is more than one
                               estimate                                    point from 45.0%``
flow/scripts/place_check.tcl   the first placement, before the global      ``check: FAIL 16426 supply pins are
                               connections were applied again              unconnected``
scripts/check_pins.tcl         revision B with apb_psel moved by 0.144 um  ``FAIL pin apb_psel is at ... not ...``
scripts/check_pins.tcl         revision B with pk_data[0] and pk_data[1]   ``FAIL east pin order differs``
                               swapped
tests/unit/run_apb_regs.sh     apb_pready without the reset AND            the pready-in-reset assertion fails
tests/unit/run_apb_regs.sh     RATIO write that ignores BUSY               ``busy_lockout`` fails
tests/unit/run_apb_regs.sh     request in flight not dropped in core       ``completed without pslverr 60 ns into a
                               reset                                       core reset``
tests/fourstate/run.sh         apb_pslverr without its reset               ``FOURSTATE FAIL`` (562 samples with X)
model/test_model.py            model copies with a wrong plateau rule,     3, 2 and 1 failed
                               history below bin 0 and v-1 rule
tb/xtc_tb.sv, test=directed    lane copy with bit 0 of the low partial     5 errors, first ``case arith tile 0 pixel
                               sum forced to 0                             36: expected ...c5b0, got ...c5b1``
scripts/check_slvt.tcl         placed database with half the RVT cells     SLVT 45.59%, exit 1
                               swapped to SLVT
tests/scan/run.sh              netlist copy whose chain 3 skips one flop   ``SCAN FAIL 1 of 8 chains`` (838 against 839)
tests/scan/run.sh              database copy with one scan input of        ``chain 5 has an unconnected link``
                               chain 5 disconnected
scripts/check_clock.tcl        the database after the tree of the          ``insertion 589.5 ps is over 350.0 ps``,
                               previous clock hooks (run reva_route_3)     ``skew 182.0 ps is over 80.0 ps``, exit 1
scripts/check_idle_power.py    the load run of reva_route_5 whose power    ``the power check did not pass (fail)``,
                               check failed on a stale pending row         exit 1
scripts/check_idle_power.py    the idle and load runs of reva_route_6      ``standard-cell idle power is 1034.5% of
                               given in swapped order                      load``, exit 1
scripts/check_idle_power.py    the idle run of reva_route_6 with the cell  ``has no cell column, so macros cannot be
                               column cut from instances.tsv               told from standard cells``, exit 1
scripts/check_idle_power.py    the same run with one bank's master         ``master 'fakeram_512x64' is neither a
                               renamed fakeram_512x64                      standard cell nor one of ...``, exit 1
scripts/check_idle_power.py    the same run with n/a for the power of one  ``line 100: power 'n/a' is not a
                               row                                         number``, exit 1
scripts/check_idle_power.py    the load run of reva_route_7 against the    ``the idle run has 161544 standard cells
                               idle run of reva_route_6                    and the load run 161547``, exit 1
scripts/check_macro_power.py   the load run of reva_route_6 with           ``u_xbar.g_bank[5].u_bank.u_macro
                               g_bank[5] lowered to 2.4 mW                 (fakeram_256x64) draws 2.400 mW, under
                                                                           2.500 mW``, exit 1
scripts/check_macro_power.py   the same run without the u_peak_store row   ``1 x fakeram7_128x64, not 2``, exit 1
scripts/check_macro_power.py   the same run with its power check marked    ``the power check did not pass (fail)``,
                               as failed                                   exit 1
scripts/check_macro_power.py   the idle run of reva_route_6                every macro under its minimum (0.129 mW),
                                                                           exit 1
scripts/ci.sh, vectors step    tests/cases/framing/meta.hex with one       ``Files build/ci/vectors/tests/cases/
                               value changed                               framing/meta.hex and ... differ``, exit 1
scripts/check_views.py         views of reva_route_7 with apb_psel moved   ``LEF pin apb_psel is [('M5', (42.144,
                               by 0.144 um in the LEF                      ...))], the layout has [('M5', (42.0,
                                                                           ...))]``, exit 1
scripts/check_views.py         the same views with the FF func setup of    ``setup of in_data[0] (rise) to clk_core
                               in_data[0] raised by 10 ps                  is -31.9 ps, the layout times -41.9 ps
                                                                           (+10.0)``, exit 1
scripts/check_views.py         the same views without xtc_shift.sdc        ``xtc_shift.sdc is missing or empty``,
                                                                           exit 1
scripts/check_views.py         views of reva_route_7 with the raw tables   ``clock-to-output of apb_pslverr (fall)
                               of write_timing_model, against the          from pclk at 10.0 fF is 150.5 ps, the
                               references of the re-timed views            layout times 159.5 ps (-9.0)``, and 197
                                                                           transitions up to 44.6 ps low, exit 1
scripts/check_views.py         re-timed views of reva_route_7 with the SS  ``delay from presetn to apb_pready (rise)
                               shift delay from presetn to apb_pready      at 10.0 fF is 319.0 ps, the layout times
                               raised by 10 ps                             309.0 ps (+10.0)``, exit 1
scripts/check_views.py         the same views with the TT func rise        ``rise transition of apb_pslverr at 10.0
                               transition of apb_pslverr raised by 10 ps   fF is 107.3 ps, the layout times 97.2 ps
                                                                           (+10.0)``, exit 1
scripts/check_views.py         the same views against an FF shift          ``has a combinational rise arc from
                               reference without its combinational lines   presetn to apb_pready that the layout
                                                                           does not time``, six lines, exit 1
scripts/doc_figures.py         release 1.4's build folder with the figure  ``FAIL .../signoff/xtc_revb/report.json
                               clock_arrival_pclk_func_TT_ns taken out of  has no figure
                               revision B's report                         clock_arrival_pclk_func_TT_ns``, exit 1
flow/scripts/eco.tcl           run reva_eco_1, whose router changed the    ``eco: 6 nets changed, 1 freed for pin
                               wires of 172 clock nets it was not given    access, 178 rerouted, at most 17 allowed``,
                                                                           FLW-0963, ``make eco`` exit 2
flow/scripts/eco.tcl           copy of the reva_route_7 database with one  ``[ERROR FLW-0962] eco: 1 router violations
                               router marker added                         remain``, ``make eco`` exit 2
scripts/pin_table.tcl          floorplan copy with apb_psel moved 1 um     ``pin table: FAIL pin apb_psel is not on
                               into the die                                the die edge``, nothing written, exit 1
scripts/pin_table.tcl          PINS_RUN unset                              ``FAIL PINS_RUN is not set``, exit 1
fourstate/run_minimum.sh       RTL copy without the RATIO reset            ``RATIO read returned pslverr 0, data
                                                                           000000xx``, ``MINIMUM RESET FAIL``
fourstate/run_minimum.sh       RTL copy without the kernel holding         ``KERNEL read returned pslverr 0, data
                               register's reset                            xxxxxxxx``, ``MINIMUM RESET FAIL``
run_minimum_gates.sh           revision A netlist copy whose RUN flop      seeds 2 and 4 fail (``in_ready or pk_valid
                               holds its start value                       high with RUN cleared``), 1, 3, 5, 6 pass
run_minimum_gates.sh           no netlist given                            usage, ``MINIMUM RESET GATES FAIL``, exit 2
tests/idle/run_idle_gates.sh   RTL copy with mutant 4 (the ingress term    ``processing clock ran 2000 edges while
                               of the processing clock enable set)         idle``, ``IDLE GATES FAIL``
tests/idle/run_idle_gates.sh   RTL copy with an SRAM enable tied high      ``a macro was enabled in 2000 cycles while
                                                                           idle``, ``IDLE GATES FAIL``
tb/xtc_tb.sv, test=core_reset  RTL copy whose ingress ready resets to 1    ``in_ready high in the first cycle after a
                               and takes the raw rst_core_n                core reset, with RUN cleared``
tb/xtc_tb.sv, test=core_reset  RTL copy whose peak queue count is not      ``peak beat ... offered after a core reset
                               reset                                       before a tile has ended``
xtc_tb.sv, test=reset_overlap  RTL copy whose APB slave ignores the core   ``access in flight at the core reset
                               reset                                       completed without PSLVERR``
xtc_tb.sv, test=reset_overlap  the frozen RTL, with the check expecting    ``access started at 43380.017 ns in a core
                               two wait states for every access            reset: pslverr 1, data 00000000, 3 wait
                                                                           states, expected 1, 0 and 2``
flow/scripts/eco.tcl           reva_route_6 ECO whose routing left a       ``eco: fault Corner Spacing between
                               corner-spacing fault next to a held net     store_data\[53\] and net11607``, FLW-0969,
                               (run eco6e, attempt 1)                      next attempt with the net freed
scripts/eco_summary.py         a folder without the six timing tables      ``eco: FAIL build/ecotime/func_FF.tsv is
                                                                           missing``, exit 1
compare_eco_timing.py          the shift FF table timed with the ICG       ``compare: FAIL shift/FF largest gap 5.64
                               Liberty as shipped, against the sign-off    ps over 42 rows``
                               run of release 1.0 (revision A)
eco/apply.sh                   a copy whose rtl/xtc_peak_out.v has one     ``Hunk #2 FAILED at 24``, ``eco1: FAIL
                               context line of the patch renamed           eco/tile_sequence.patch does not apply``,
                                                                           exit 1
patched bench (ECO 1)          the unpatched RTL, whose SEQ and RESTART    10 of 12 runs fail, first ``tile 0 pixel 0:
                               are zero                                    SEQ 0 RESTART 0, expected SEQ 1 RESTART 1``
flow/scripts/eco.tcl,          an attempt of run revb_eco1_2 whose splice  ``eco: held net _02144_ runs by a fault
faults between changed nets    check, still in the ECO session, listed     between changed nets``, 11 such nets,
                               faults between changed nets                 FLW-0969
eco/tile_sequence.tcl,         the first placement on revision B's         ``eco1: u_ingress.tile_start$_SDFF_PN0_ in
placement check                database, fill spans alone (run             a fault with net:_32687_ and inst:...``,
                               revb_eco1_2)                                the cell moved until no fault was left
flow/scripts/eco_check.tcl     spliced routing of revb_eco1_2 with one      ``eco: fault Corner Spacing between
                               held net in a corner-spacing fault           _01101_ and _01102_``, FLW-0969
                               (attempt 4)
scripts/check_grade_files.py   copies of the grade's files with            ``'clocks' differs from design.json
                               pk_ready's budget at 400 ps and pclk at     beyond the grade's period``, ``command 32
                               9 ns                                        ... differs ... beyond the grade's
                                                                           period``, exit 1
scripts/check_pins.tcl,        revision B's routed database against        ``FAIL die xMax is 239436, not 257472``,
PINS_EXACT = 1                 revision A's floorplan                      66 east pins ``FAIL east pin ... is at
                                                                           ...``, ``67 checks failed``, exit 1
scripts/check_floorplan.tcl,   the grade's placement (run reva_1100_1)     ``FAIL utilization 45.6% is outside 46%
UTILIZATION_RANGE              in a window of 46% to 55%                   to 55%``
=============================  ==========================================  ===========================================

The unmatched-SDC check in the placement hook was tested on the OpenSTA
warning lines only (STA-0366, 0363, 0351 and 0353), not on a whole flow run
with a bad SDC.

The hand-off view check failed at first on the views of reva_route_7
(130 problems) and revb_route_2 (154). The output tables were wrong, the
check's reset constraints in mode shift were wrong, and the shift models'
combinational arcs were not compared.

write_timing_model builds each output table from the pin's driving cell,
with the port net as a lumped capacitance that it also writes as the
output pin's capacitance, and it leaves out the net's resistance. Read at
10 fF, apb_pslverr at SS came out 19.1 ps below the layout. Read as a timer
reads it, at 10 fF plus the pin's 5.11 fF, it is still 6.0 ps low
(257.1 ps against 263.2 ps) and its rise transition 33.7 ps low. The
writer now sets each load of the table index on the outputs, reads the
SPEF again and replaces every clock-to-output and combinational table with
the layout's own arrival and slew at the pin, and sets the output pins'
capacitance to zero. Read into OpenSTA at the top of a test netlist with
propagated clocks, the re-timed SS func model of reva_route_7 gives
apb_pslverr 231.8, 263.2 and 293.8 ps at 0, 10 and 20 fF, where the layout
times 231.4, 263.2 and 293.8 ps. The raw model gives 231.4, 257.1 and
282.6 ps.

In mode shift, the check's reference took the resets' paths through the
synchronizer bypass to apb_pready, in_ready and pk_valid as setup checks,
because the SDC's max delay from the reset makes them checked paths, with
the output delay as the margin (presetn 5,309.0 ps at SS). The model was
right. Without those paths the reference gives 169.6 ps for presetn, set
by u_apb.state[2], and 473.1 ps for rst_core_n, set by the root clock
gate, as the model does. The check now compares those paths with the
models' combinational arcs, and it compares the output transitions too.

==================================  ============  ============  ============  ============
Hand-off view check                 reva_route_7  reva_route_7  revb_route_2  revb_route_2
                                    before        after         before        after
==================================  ============  ============  ============  ============
Problems                            130           0             154           0
Worst arc against the layout        5,139.4 ps    0.79 ps       5,122.7 ps    0.96 ps
Worst clock-to-output low at 10 fF  19.1 ps       under 1 ps    26.0 ps       under 1 ps
==================================  ============  ============  ============  ============

The after columns are from ``make handoff`` and ``make revb-handoff`` with
the earlier feed points that match those databases. ``make handoff`` now
takes about 18 minutes, of which the model sessions take 11. The views
have not yet been written from a database with the 7.2 um M9 grid and the
feed points of the sign-off configuration.
