# margins of a test case, as flow/fei_top/eco_margins.tcl gives them
set eco_setup_margin 10
set eco_hold_margin 8
