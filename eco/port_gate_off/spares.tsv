# used spares of the gate defeature fix, written by its layout stage (eco/port_gate_off/layout.tcl)
cell	pin	net
spare_g06_flop	CLK	clknet_leaf_27_clk
spare_g06_flop	QN	port_gate_off_n
spare_g06_flop	D	port_gate_off_next
spare_g06_flop	SE	net19
spare_g06_flop	SI	_00055_
spare_g06_ao22	A1	_43024_
spare_g06_ao22	A2	_00450_
spare_g06_ao22	B1	_43023_
spare_g06_ao22	B2	port_gate_off_n
spare_g06_ao22	Y	port_gate_off_hold_n
spare_g06_nor0	A	port_gate_off_hold_n
spare_g06_nor0	B	net4070
spare_g06_nor0	Y	port_gate_off_next
spare_g06_nor1	A	_20255_
spare_g06_nor1	B	port_gate_off_n
spare_g06_nor1	Y	ctrl_port_gate_off
spare_g06_nand0	A	ctrl_port_gate_off
spare_g06_nand0	B	_07798_
spare_g06_nand0	Y	ctrl_read_n
spare_g06_inv0	A	ctrl_read_n
spare_g06_inv0	Y	ctrl_read
spare_g06_ao21	A1	_20324_
spare_g06_ao21	A2	ctrl_read
spare_g06_ao21	B	_20517_
spare_g06_ao21	Y	rdata3_next
spare_g06_nor2	A	_20542_
spare_g06_nor2	B	net704
spare_g06_nor2	Y	revision_read
spare_g06_nor3	A	revision_read
spare_g06_nor3	B	_20767_
spare_g06_nor3	Y	rdata25_next_n
spare_g06_inv1	A	rdata25_next_n
spare_g06_inv1	Y	rdata25_next
spare_g06_buf	A	port_gate_off_n
spare_g06_buf	Y	port_gate_off_far_n
spare_g02_nand0	A	port_gate_off_far_n
spare_g02_nand0	B	_07936_
spare_g02_nand0	Y	port_gate_enable
