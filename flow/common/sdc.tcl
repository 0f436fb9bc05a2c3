source flow/common/open.tcl

# The SDC reads its mode from the environment. The constraints are written
# as the timer holds them after the tree, with every port budget resolved
# against the chosen register's clock pin.
write_sdc -no_timestamp $::env(SDC_OUT)
