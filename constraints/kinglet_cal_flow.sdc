# Kinglet-CAL top, implementation constraints

set clk_period 8.474
set reg_clk_period 50.0

# Interface budgets
set sample_budget 3.8
set passthrough_in_budget 3.0
set passthrough_out_budget 3.4
set stream_budget 4.2
set register_budget 20.0

# No case analysis here: with test_mode, scan_en and mbist_en free, placement
# and repair see the functional, BIST and scan paths together at the core
# period, and the shift paths get hold repair. The sign-off modes set them.

source constraints/kinglet_cal_common.sdc

# Repair the sample inputs' hold against 0.2 ns less input delay. In flat
# timing the mean clock arrival includes the lanes' registers, which sit
# later in the tree than the top's, and the sample inputs lost 0.07 ns of
# hold there that the top's own timing cannot see.
set_input_delay {*}$core_edge -min -0.2 $sample_inputs
