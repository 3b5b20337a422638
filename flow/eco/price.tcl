# The ECO's start, with the repair's price of area against period stored in
# the design, so that the patch's few hundred cells may take the sizes and
# buffers that close timing

source [file dirname [info script]]/common.tcl
source [required_file [required_env FLOW_HOOKS]/repair_price.tcl]

read_db [required_file [required_env ECO_PRICE_FROM]]
set_repair_price [required_env ECO_REPAIR_PRICE]
write_db [required_env ECO_PRICE_TO]
