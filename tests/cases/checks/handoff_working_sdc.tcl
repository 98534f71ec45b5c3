# Hands off the working constraints, which source the sign-off's clock arrival helper, in place
# of the written ones.
file delete $views/iotlb_port_${mode}_slow.sdc
file copy $root/constraints/iotlb_port/$mode.sdc $views/iotlb_port_${mode}_slow.sdc
