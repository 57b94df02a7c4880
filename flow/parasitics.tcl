# Wire values for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock value is an average over the low layers. The trees are routed on M5 and M6.
set_wire_rc -clock -layer M5
