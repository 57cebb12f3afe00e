set sdc_mode func
set sdc_hold_test_inputs 1
source constraints/me_transform.sdc
