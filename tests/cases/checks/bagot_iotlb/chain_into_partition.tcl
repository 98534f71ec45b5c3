# Ends top chain 64 on the first scan input of u_port0 in place of scan_out[64].
set port [$block findBTerm {scan_out[64]}]
set net [$port getNet]
$port disconnect
set pin [[$block findInst u_port0] findITerm {scan_in[0]}]
$pin disconnect
$pin connect $net
