# Registers cleared by the power-on reset in release 1.1
# One row a register: its RTL name, its name in the netlist (flops are named
# NAME[BIT]$_CELL_ by synthesis), its flop count, its load enable, the clock
# gate that it sits behind (- for none) and what it can hold. The ECO stage,
# the scan shift simulation and the testbench's checker read this file.
# rtl	netlist	flops	load	clock_gate	holds
u_key_store.g_stripe[*].key_q	u_key_store.g_stripe[*].key_q	512	s4_capture	u_key_store.g_stripe[*].u_key_gate	S5: key SRAM read data of a hit or a spill
u_lookup.g_buffer[*].key_q	u_lookup.g_buffer[*].key_q	1024	buffer_load	u_lookup.g_buffer[*].u_buffer_gate	response buffer: hit keys waiting for xts_rsp_ready
u_lookup.rsp_key_q	u_lookup.xts_rsp_key	512	rsp_load	u_lookup.u_rsp_gate	S6: the key on xts_rsp_key
u_cmd.g_beat[*].data_q	u_cmd.g_beat[*].data_q	512	beat_load	u_cmd.g_beat[*].u_beat_gate	INSTALL key beats from cmd_data
u_spill_ctrl.g_spill[*].block_q	u_spill_ctrl.g_spill[*].block_q	512	block_load	u_spill_ctrl.g_spill[*].u_spill_gate	spill buffer: the victim key, then its ciphertext
u_spill_ctrl.g_fill[*].block_q	u_spill_ctrl.g_fill[*].block_q	512	block_load	u_spill_ctrl.g_fill[*].u_fill_gate	fill buffer: the reloaded ciphertext, then the opened key
u_gcm.u_aes.state_q	u_gcm.u_aes.block_out	128	start | busy_q	u_gcm.u_aes.u_state_gate	AES state: round states, key stream blocks, E(K, J0) and H
u_gcm.u_ghash.operand_q	u_gcm.u_ghash.operand_q	128	start | busy_q	u_gcm.u_ghash.u_datapath_gate	GHASH operand: a block XOR the running product under H
u_gcm.u_ghash.accumulator_q	u_gcm.u_ghash.accumulator_q	128	start | busy_q	u_gcm.u_ghash.u_datapath_gate	GHASH accumulator: the running product under H
u_gcm.key_differs_q	u_gcm.key_differs_q	16	ikey_valid	-	compare of ikey_key with the held internal key in 16-bit groups
