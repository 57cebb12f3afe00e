set sdc_mode func
set sdc_hold_test_inputs 0
source constraints/me_transform.sdc
