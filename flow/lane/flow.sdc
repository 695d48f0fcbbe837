# Lane partition, flow constraints

# Leave the scan pins free, so that repair sees shift paths as well
set ::scan_free 1
source flow/lane/func.sdc
