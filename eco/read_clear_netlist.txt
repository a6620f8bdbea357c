# Release 1.3 patch netlist, written by hand on the release 1.2 final netlist. Each gate is one spare cell,
# rewired in Metal1 to Metal5 alone; scripts/read_clear_patch.py checks the tapped nets, picks the nearest
# free spare of each kind, writes the patched netlist and the connection list of the layout stage.
#
#   tap NET = EXPRESSION       a released net that the patch reads, and the function that it carries; the
#                              script compares the two on biased random states of the 1.2 netlist
#   gate NAME KIND PIN=NET ... out=PIN:NET [takes=NET[,NET]] [except=INST.PIN,...]
#                              a spare of KIND; its output net NET takes every load of each released net in
#                              takes, but the pins listed in except
#   rewire INST.PIN NET        a released cell's pin moved to another released or patch net
#
# Names in expressions: address[k] (u_ahb_slave.core_address), write (core_write), perform (the register
# file's request seen, not acknowledged, no twiddle wait), page0 (address[9:8] == 0), haddr[k] (the port),
# clip_pulse, carrier_order_error, solve_overrun, rx_overrun, ref_overrun (the events that the counters
# count, each from the 1.3 synthesis's restart), clip_write, errors_write, sel(N) (address[7:0] == N).

# --- AHB slave: words 10 and 11 are mapped and read-only
tap eco_u_ahb_slave._042_ = haddr[3] | haddr[4]
tap eco_branch_3_net = haddr[4]
tap net8 = haddr[5]
tap net6 = haddr[3]
tap eco_branch_6_net = haddr[10]
tap eco_u_ahb_slave._051_ = read_only_1_2 where (word[9:8] == 0) & (word[7:0] <= 9)
# the mapped limit of the register page moves from word 9 to word 11: W[4:0] <= 11 is !(W[4] | W[3] & W[2])
rewire eco_u_ahb_slave._335_.A2 eco_branch_3_net
# read-only gains words 10 and 11 of the register page (haddr[5] and haddr[3] set; haddr[10] clear keeps
# the twiddle page writable)
gate rc_w10_11_n nand2_2 A=net8 B=net6 out=Y:rc_w10_11_n
gate rc_w10_11 nor2_2 A=rc_w10_11_n B=eco_branch_6_net out=Y:rc_w10_11
gate rc_read_only or2_2 A=eco_u_ahb_slave._051_ B=rc_w10_11 out=X:rc_read_only takes=eco_u_ahb_slave._051_

# --- register file: the two view words, and their reads
tap eco_u_register_file._0016_ = (address[7:4] == 0) & !address[2]
tap eco_branch_11_net = address[3]
tap eco_branch_10_net = address[1]
tap eco_branch_9_net = address[0]
tap eco_u_register_file._0009_ = !address[0]
# net11795, the fanout buffer's copy of this signal, has the kit's eight loads already, so the read strobe
# taps the buffer's input
tap eco_branch_13_net = !(perform & page0)
tap net1817 = write
tap net1818 = write
gate rc_not_10_11 nand3_1 A=eco_u_register_file._0016_ B=eco_branch_11_net C=eco_branch_10_net out=Y:rc_not_10_11
gate rc_sel10 nor2_2 A=rc_not_10_11 B=eco_branch_9_net out=Y:rc_sel10
gate rc_sel11 nor2_2 A=rc_not_10_11 B=eco_u_register_file._0009_ out=Y:rc_sel11
gate rc_read nor2_2 A=eco_branch_13_net B=net1817 out=Y:rc_read
gate rc_clip_n nand2_2 A=rc_read B=rc_sel10 out=Y:rc_clip_n
gate rc_errors and2_2 A=rc_read B=rc_sel11 out=X:rc_errors

# --- read mux: word 10 reads as word 9 (CLIP_COUNT), word 11 as word 6 (ERRORS)
tap eco_u_register_file._0229_ = sel(9)
tap eco_u_register_file._0033_ = sel(6)
tap eco_u_register_file._0036_ = sel(6)
tap u_register_file._0024_ = sel(6)
gate rc_sel9 or2_2 A=eco_u_register_file._0229_ B=rc_sel10 out=X:rc_sel9 takes=eco_u_register_file._0229_
gate rc_sel11_n inv_2 A=rc_sel11 out=Y:rc_sel11_n
gate rc_sel6_a xnor2_1 A=eco_u_register_file._0033_ B=rc_sel11_n out=Y:rc_sel6_a takes=eco_u_register_file._0033_
gate rc_sel6_b or2_2 A=eco_u_register_file._0036_ B=rc_sel11 out=X:rc_sel6_b takes=eco_u_register_file._0036_
gate rc_sel6_c xnor2_1 A=u_register_file._0024_ B=rc_sel11_n out=Y:rc_sel6_c takes=u_register_file._0024_

# --- clears: a view read clears its counter as a write does
# The clip clear is !(perform & page0 & sel9 & write), a NAND of the select (now words 9 and 10) and write.
# Words 9 and 10 differ in address[1], so write ^ address[1] in place of write gives a write of word 9 or a
# read of word 10.
tap eco_u_register_file._0253_ = perform & page0 & sel(9)
tap eco_u_register_file._0254_ = !clip_write
tap u_register_file._0083_ = errors_write
gate rc_clip_clear xor2_1 A=net1818 B=eco_branch_10_net out=X:rc_clip_clear
rewire eco_u_register_file._0782_.B rc_clip_clear
gate rc_errors_clear xor2_1 A=u_register_file._0083_ B=rc_errors out=X:rc_errors_clear takes=u_register_file._0083_

# --- restart: bit 0 of each field takes that cycle's event
tap eco_repeater_0_net = clip_pulse
tap net8933 = carrier_order_error
tap _388_ = solve_overrun
tap net3786 = rx_overrun
tap net3785 = ref_overrun
# mux2_2 runs out within reach: groups 15 and 14 hold the only two within 250 um of the counters, so two
# fields take an a21oi_2 and an inv_2, and the last three nand2_2, one of them with both inputs on bit 0
gate rc_clip_0 mux2_2 A0=eco_repeater_0_net A1=eco_u_register_file._0268_ S=rc_clip_n out=X:rc_clip_0 takes=eco_u_register_file._0268_
gate rc_carrier_order_0 mux2_2 A0=u_register_file._0176_ A1=net8933 S=rc_errors out=X:rc_carrier_order_0 takes=u_register_file._0176_
gate rc_solve_overrun_0_n a21oi_2 A1=rc_errors A2=_388_ B1=u_register_file._0139_ out=Y:rc_solve_overrun_0_n
gate rc_solve_overrun_0 inv_2 A=rc_solve_overrun_0_n out=Y:rc_solve_overrun_0 takes=u_register_file._0139_
gate rc_rx_overrun_0_n a21oi_2 A1=rc_errors A2=net3786 B1=u_register_file._0113_ out=Y:rc_rx_overrun_0_n
gate rc_rx_overrun_0 inv_2 A=rc_rx_overrun_0_n out=Y:rc_rx_overrun_0 takes=u_register_file._0113_
gate rc_ref_overrun_restart_n nand2_2 A=rc_errors B=net3785 out=Y:rc_ref_overrun_restart_n
gate rc_ref_overrun_count_n nand2_2 A=u_register_file._0160_ B=u_register_file._0160_ out=Y:rc_ref_overrun_count_n
gate rc_ref_overrun_0 nand2_2 A=rc_ref_overrun_count_n B=rc_ref_overrun_restart_n out=Y:rc_ref_overrun_0 takes=u_register_file._0160_
