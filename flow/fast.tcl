# 1.1 GHz speed grade: the low-power settings, read before, with these changes

# constraints
set func_constraints constraints/func_fast.sdc

# spare cells, by site
set spare_sites_file flow/fast_spares.tcl

# clock tree and repair
# The snoop-filter tables hang a level higher, so that their read clock comes about 40 ps earlier:
# at 909 ps their reads miss by up to 38 ps, while their inputs keep 105 ps.
set macro_clock_levels {u_bank_* 4 u_reporter* 3 u_snoop_filter* 3}
# Repair keeps the loop 75 ps above the common margin, the reserve for the rule select.
set loop_setup_margin 75
set branch_hold 1

# reports
set speed_reports 1

# spare fallbacks
# Synthesis at 909 ps gives the rule select's patch one SLVT gate, and every spare is LVT, so that
# gate takes an LVT spare of its function; the loop check at the end of the ECO judges the delay.
set spare_fallbacks [concat $spare_fallbacks {OR2x2_ASAP7_75t_SL {OR2x2_ASAP7_75t_L {A A B B}}}]

# metal-only ECO
# The rule select after its synchronizer reaches ten sites. With one spare BUFx2 for the east side,
# its wires to banks 2, 3, 6 and 7 gave 350 ps of slew at the far buffers, against 320 allowed, so
# the driver's buffers serve a quadrant each.
set eco_fanout_quadrants 1
# On the base of release 1.6 the patch shares one inverter of the rule select among six banks, and
# with it on one spare INVx1 the design kept 5.4 ps of setup, so each bank gets an inverter of its own.
set eco_fanout_site_inverters 1
