# Release 1.5 in metal: STATUS[10] accumulator saturated and ID revision 3, as eco/rtl.patch states them.
# Gates are spare kinds; nets are those of release 1.4's final netlist, or new nets (eco_*).
# GATE.QN is the net on a spare flop's output (its scan chain net, which it keeps), hi is the tie-high
# net of the gate's own cluster, relay:NET is NET brought in through spare buffers and inverters
# where it lies beyond the stage's reach (relay_inverted:NET its complement, through an odd number
# of inverters), and a row of kind cell moves a pin of a cell of release 1.4.
#
# Nets of release 1.4 and what they are (found by simulation of the netlist and proved by the
# equivalence of the changed netlist with the patched synthesis):
#   _069574_ _069571_  complements of the I add's positive and negative overflow
#   _070213_ _070056_  complements of the Q add's positive and negative overflow
#   _016942_           complement of valid_e42 (its flop's output)
#   _068091_           performed STATUS write (commit && status_write_ok)
#   _037284_           req_wdata[10]
#   net5191            complement of the core reset (rst), a leaf of its tree beside the register file
#   _068090_           performed read of ID, START or STATUS (commit && read_ok), so req_addr[11:2] is 0
#   _055835_           req_addr is STATUS
#   _037272_ _000068_  req_addr[0] and the complement of req_addr[1]
#   _079150_ _081888_  D of ack_rdata[8] and ack_rdata[10] in release 1.4
# The ID read, commit && read_ok && is_id, exists only as a net that the router took up to M5
# (_068092_), so it is formed from _068090_ and the two address bits, which keeps the change on
# M4 and below.
gate	kind	pin	net

# saturation event at E43, beside the add
# The overflow nets end the add's longest paths, so they pass two gates to the flop and the valid
# marker, which is early, takes the inverter.
overflow_i	nand2	A	_069574_
overflow_i	nand2	B	_069571_
overflow_i	nand2	Y	eco_sat_overflow_i
overflow_q	nand2	A	_070213_
overflow_q	nand2	B	_070056_
overflow_q	nand2	Y	eco_sat_overflow_q
valid	inv	A	_016942_
valid	inv	Y	eco_sat_valid
event	oa21	A1	eco_sat_overflow_i
event	oa21	A2	eco_sat_overflow_q
event	oa21	B	eco_sat_valid
event	oa21	Y	eco_sat_event
saturated_e43	flop	CLK	core_clk
saturated_e43	flop	D	eco_sat_event

# sticky bit in the register file: set from the event, cleared by a write of 1, reset
# The event comes last, over the relay, so it passes one gate to the flop. The relay ends
# inverted, as the flop's output is the event's complement.
held	ao21	A1	_068091_
held	ao21	A2	relay:_037284_
held	ao21	B	saturated.QN
held	ao21	Y	eco_sat_held_n
kept	inv	A	eco_sat_held_n
kept	inv	Y	eco_sat_kept
next	oa21	A1	relay_inverted:saturated_e43.QN
next	oa21	A2	eco_sat_kept
next	oa21	B	net5191
next	oa21	Y	eco_sat_d
saturated	flop	CLK	core_clk
saturated	flop	D	eco_sat_d

# STATUS[10] read-back into the answer register
status_read_n	nand2	A	_068090_
status_read_n	nand2	B	_055835_
status_read_n	nand2	Y	eco_sat_status_read_n
status_bit	nor2	A	eco_sat_status_read_n
status_bit	nor2	B	saturated.QN
status_bit	nor2	Y	eco_sat_status_bit
rdata_10	ao21	A1	eco_sat_status_bit
rdata_10	ao21	A2	hi
rdata_10	ao21	B	_081888_
rdata_10	ao21	Y	eco_sat_rdata_10
u_regs.ack_rdata[10]$_DFFE_PP_	cell	D	eco_sat_rdata_10

# ID revision 3: ID[8] set on an ID read
address_1	inv	A	_000068_
address_1	inv	Y	eco_sat_address_1
id_address	nor2	A	_037272_
id_address	nor2	B	eco_sat_address_1
id_address	nor2	Y	eco_sat_id_address
rdata_8	ao21	A1	_068090_
rdata_8	ao21	A2	eco_sat_id_address
rdata_8	ao21	B	_079150_
rdata_8	ao21	Y	eco_sat_rdata_8
u_regs.ack_rdata[8]$_DFFE_PP_	cell	D	eco_sat_rdata_8
