# register mailbox between clk and ring_clk, which are unrelated
set ring_node u_ring_node
set regfile u_regfile

set request_bundle [get_cells [list $ring_node.mb_write* $ring_node.mb_addr\[*\]* $ring_node.mb_wdata\[*\]*]]
set bundle_copy [get_cells [list $regfile.command_write_q* $regfile.command_addr_q\[*\]* $regfile.command_wdata_q\[*\]*]]
# request bundle: the ring side holds it from before the request rises until the acknowledge, so one clk period
# bounds its spread against the request flag
set_max_delay 7.891 -ignore_clock_latency -from $request_bundle -to $bundle_copy
# the core copies the bundle only while it is held still, so the crossing has no hold check
set_false_path -hold -from $request_bundle -to $bundle_copy

set request_flag [get_cells $ring_node.mb_req*]
set request_sync [get_cells $regfile.u_request_sync.first_q*]
# request flag into the first stage of its core synchronizer, bounded to one clk period
set_max_delay 7.891 -ignore_clock_latency -from $request_flag -to $request_sync
# asynchronous arrival at a synchronizer has no hold check
set_false_path -hold -from $request_flag -to $request_sync

set response_word [get_cells $regfile.mb_rdata\[*\]*]
set response_copy [get_cells $ring_node.response_data_q\[*\]*]
# response word: the core holds it from before the acknowledge rises until the request falls, so one clk period
# bounds its spread against the acknowledge
set_max_delay 7.891 -ignore_clock_latency -from $response_word -to $response_copy
# the ring side copies the response only while it is held still, so the crossing has no hold check
set_false_path -hold -from $response_word -to $response_copy

set acknowledge [get_cells $regfile.mb_ack*]
set acknowledge_sync [get_cells $ring_node.u_ack_sync.first_q*]
# acknowledge into the first stage of its ring synchronizer, bounded to one clk period
set_max_delay 7.891 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# asynchronous arrival at a synchronizer has no hold check
set_false_path -hold -from $acknowledge -to $acknowledge_sync

set busy_flag [get_cells $regfile.core_busy*]
set busy_sync [get_cells $ring_node.u_busy_sync.first_q*]
# core status into the first stage of its ring synchronizer, bounded to one clk period
set_max_delay 7.891 -ignore_clock_latency -from $busy_flag -to $busy_sync
# asynchronous arrival at a synchronizer has no hold check
set_false_path -hold -from $busy_flag -to $busy_sync
