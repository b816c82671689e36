# asynchronous resets, in operation and self-test
# rst_n sets the three stages of the reset synchronizer asynchronously, and its assertion runs on
# from the last stage to every register's synchronous reset. trst_n clears the TAP asynchronously
# and enters clk through its own synchronizer. Both are bounded to one core period from the pin.
# Neither has a hold check, because each is held for many cycles, so a register that misses the
# assertion takes it a cycle later, and each release reaches clk only through a synchronizer. The
# test program releases trst_n with tms high, so the TAP stays in Test-Logic-Reset whichever tck
# edge sees the release.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]
