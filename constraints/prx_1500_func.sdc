# Sagamore-PRX functional mode, 1.5 GHz grade

set grade_gclk_period 667
source [file join [file dirname [info script]] prx_func.sdc]
