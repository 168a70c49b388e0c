# Release 1.2.1 on the spare cells of release 1.2: STATUS bit 1 (IDLE) and
# the ID version 0x02, as eco/idle.patch states them in the RTL.
#
# base LABEL register NAME PIN  the net on a pin of a register of the base
# base LABEL port NAME          the net that an input port's buffer drives
# gate KIND {PIN NET ...}       a spare gate, every signal pin named
# flop NAME KIND CLOCK {PIN NET ...}
#                               a spare flop on a leaf of CLOCK; SE and SI stay
#                               on their tie net, so it is in no scan chain
# move NAME PIN NET             a register pin of the base taken onto a new net
#
# A base label names a net of the base netlist, which keeps its own name.
# Every other net is new and takes the name given here. The base flops have
# QN only, so every register is read inverted (a name ending in _n).

base core_reset_n register u_core_reset_sync.reset QN
base stall_n register u_seq.stall QN
base out_valid_n register u_stream_out.out_valid QN
base slot_used0_n register {u_stream_in.slot_used[0]} QN
base slot_used1_n register {u_stream_in.slot_used[1]} QN
base slot_used2_n register {u_stream_in.slot_used[2]} QN
base apb_reset_n register u_apb_reset_sync.reset QN
base read_data0_base register {u_apb_regs.apb_prdata[0]} D
base read_data1_base register {u_apb_regs.apb_prdata[1]} D
base paddr2 port {apb_paddr[2]}
base paddr3 port {apb_paddr[3]}
base paddr4 port {apb_paddr[4]}
base paddr5 port {apb_paddr[5]}
base paddr6 port {apb_paddr[6]}
base paddr7 port {apb_paddr[7]}
base paddr8 port {apb_paddr[8]}
base paddr9 port {apb_paddr[9]}
base paddr10 port {apb_paddr[10]}
base paddr11 port {apb_paddr[11]}
base pwrite port apb_pwrite

# core idle register
# core_idle_d = ~core_reset & stall & ~sol_tvalid & ~|slot_used, where
# sol_tvalid outside reset is the skid's output register out_valid.
# The stall register drives the global stall, the core reset register the
# core's reset, and out_valid sits at the east edge and drives sol_tvalid,
# so each is read through a buffer beside it that carries the long wire.
gate NAND3xp33 {A slot_used0_n B slot_used1_n C slot_used2_n Y core_idle_slot_used}
gate BUFx2 {A out_valid_n Y core_idle_out_valid_n}
gate BUFx2 {A stall_n Y core_idle_stall_n}
gate BUFx2 {A core_reset_n Y core_idle_reset_n}
gate NAND2xp5 {A core_idle_out_valid_n B core_idle_reset_n Y core_idle_blocked}
gate NOR3xp33 {A core_idle_slot_used B core_idle_blocked C core_idle_stall_n Y core_idle_d}
flop core_idle SDFHx1 core_clk {D core_idle_d QN core_idle_n}

# synchronizer
# The first stage takes the inverted register, so it holds ~sync_stage1 and
# its QN is sync_stage1 itself.
flop u_idle_sync.sync_stage1 SDFHx1 apb_clk {D core_idle_n QN u_idle_sync.sync_stage1}
flop u_idle_sync.sync_stage2 SDFHx1 apb_clk {D u_idle_sync.sync_stage1 QN core_idle_notice_n}

# read data bit 0
# ID reads 0 in bit 0 from now on: read_data_d0 = base & ~(index == ID).
gate NOR3xp33 {A paddr2 B paddr3 C paddr4 Y read_id_select}
gate INVx1 {A read_data0_base Y read_data0_base_n}
gate NOR2xp33 {A read_data0_base_n B read_id_select Y read_data_d0}
move {u_apb_regs.apb_prdata[0]} D read_data_d0

# read data bit 1
# Bit 1 gains ID and STATUS.IDLE, both behind the register's clear (APB
# reset, a write or an unmapped address):
# read_data_d1 = base | ~clear & ~paddr[2] & ~paddr[4] & (~paddr[3] | IDLE).
gate NOR3xp33 {A paddr5 B paddr6 C paddr7 Y read_page_low}
gate NOR3xp33 {A paddr8 B paddr9 C paddr10 Y read_page_high}
gate NOR2xp33 {A paddr11 B pwrite Y read_page_read}
gate NAND3xp33 {A read_page_low B read_page_high C read_page_read Y read_blocked}
gate NOR2xp33 {A paddr2 B paddr4 Y read_even_select}
gate NAND2xp5 {A paddr3 B core_idle_notice_n Y read_idle_select}
gate NAND3xp33 {A apb_reset_n B read_even_select C read_idle_select Y read_set_n}
gate INVx1 {A read_data1_base Y read_data1_base_n}
gate OAI21xp5 {A1 read_blocked A2 read_set_n B read_data1_base_n Y read_data_d1}
move {u_apb_regs.apb_prdata[1]} D read_data_d1
