# file concentrator/concentrator.func.sdc
# check sdc_concentrator_func
# The top's functional constraints calling the sign-off helper again, which the integrator does not have
1a source /opt/signoff/sdc.tcl
