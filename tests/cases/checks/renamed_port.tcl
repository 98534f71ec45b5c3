# Renames rsp_ready, which the SDC names.
[$block findBTerm rsp_ready] rename rsp_ready_late
