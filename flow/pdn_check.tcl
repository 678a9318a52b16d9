# The rails' M1 to M2 via rows hold about 1.7 million cuts a net, so the check of one supply takes
# most of a minute on one thread. Each supply is checked in a session of its own, beside the scan
# stage.
read_db $::env(OUT)/pdn.odb
check_power_grid -net $::env(SUPPLY_NET)
