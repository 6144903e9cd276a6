# Bianca-DISP for synthesis and layout: functional timing with the test
# controls left free, so that shift paths get hold repair too
set core_period 1176
set ingress_budget 470
set port_budget 640
source [file join [file dirname [info script]] bianca_disp.sdc]
