violation type: Short
	srcs: net:req_ready net:rsp_valid
	bbox = (12.3120, 40.5360) - (12.3480, 40.5720) on Layer M2
violation type: EOL
	srcs: net:core_req_valid
	bbox = (30.1680, 8.6040) - (30.2040, 8.6400) on Layer M3
