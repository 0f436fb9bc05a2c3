source flow/common/open.tcl
source flow/common/scan.tcl

insert_scan_flops $scan_enable
connect_partition_chains psc_engine $partition_chains $scan_input $scan_output

source flow/common/save.tcl
