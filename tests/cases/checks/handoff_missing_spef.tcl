# Leaves the partition's parasitics out of its hand-off.
file delete $views/iotlb_port.spef
