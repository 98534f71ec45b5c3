# Adds an output port that no SDC names, driven by a register.
set net [$block findNet [[[$block findBTerm core_inv_ack] getNet] getName]]
set term [odb::dbBTerm_create $net spare_out]
$term setIoType OUTPUT
