# Bianca-DISP, functional mode: 470 ps outside at the ingress link, 640 ps elsewhere
set core_period 1176
set ingress_budget 470
set port_budget 640
set test_value 0
source [file join [file dirname [info script]] bianca_disp.sdc]
