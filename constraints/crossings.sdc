# Both modes source this file, so each exception here matches the functional paths even where
# scan shift blocks them.

# resets, asynchronous to both clocks
set resets [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# each reset pin only feeds two-stage synchronizers, in its own domain and the other one, so its
# delay is bounded to one core cycle instead of timed against a clock
set_max_delay 889 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# configuration and status crossings: the request and acknowledge enter mae_sync first stages,
# and the held data is taken on the synchronized request, so every path between the clocks is
# bounded to one core cycle
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
