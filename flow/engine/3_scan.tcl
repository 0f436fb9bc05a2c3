source flow/common/open.tcl
source flow/common/scan.tcl

insert_scan_flops $scan_enable

source flow/common/save.tcl
