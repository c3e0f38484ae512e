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
scripts/check_idle_power.py    the idle and load runs of reva_route_5      ``idle power is 1809.9% of load``, exit 1
                               given in swapped order
scripts/check_idle_power.py    the load run of reva_route_5 whose power    ``the power check did not pass (fail)``,
                               check failed on a stale pending row         exit 1
=============================  ==========================================  ===========================================

The unmatched-SDC check in the placement hook was tested on the OpenSTA
warning lines only (STA-0366, 0363, 0351 and 0353), not on a whole flow run
with a bad SDC.
