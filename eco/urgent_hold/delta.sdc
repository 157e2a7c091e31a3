# added logic alone, in ps
# The uncertainty stands for the clock skew, uncertainty and wires that this synthesis does not
# see. The reset arrives late from its buffer tree, and the read-data and error inputs at the
# end of the release 1.0 read multiplexer, so synthesis keeps them on the last gates.
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty 120 [get_clocks clk]

set_input_delay 150 -clock clk [get_ports {cg_test count_bit_n req_sync_n armed_n write_n addr_n* wdata_n}]
set_input_delay 450 -clock clk [get_ports {rst urgent_waiting br_valid br_ready}]
set_input_delay 800 -clock clk [get_ports {rdata_base* err_base}]
set_output_delay 50 -clock clk [get_ports {rdata_next* err_next}]
