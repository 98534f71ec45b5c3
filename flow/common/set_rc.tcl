source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform estimates clock wires at an average layer. The tree is routed on M4 and M5,
# so clock wires take M5's resistance (19 ohm/um against the platform's 51).
set_wire_rc -clock -layer M5
