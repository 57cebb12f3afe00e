set sdc_mode shift
set sdc_hold_test_inputs 1
source constraints/me_transform.sdc
