# The CFG interrupt of the AHB block, made from spare cells on the routed top
# (Tcl). It is written for the routed database of the top after the
# guard-zone change and names that database's own pins, so a rebuilt top
# with other gates needs the patch written again.
#
# A net is one of:
#   INST/PIN   the net on that pin of a cell of the routed database
#   reg:NAME   the output of register NAME
#   in:PORT    the output of the input buffer of PORT
#   out:PORT   the input of the output buffer of PORT
#   NAME       a new net of the patch, driven by the gate or flop of that name

set metal_prefix metal_       ;# new nets

# FLOPS
# All four on hclk and reset by the fabric reset, so no new crossing. The
# history registers store the inverse of CFG_SYNCED, since spare flops reset
# to 0 and the history must read 1 after a fabric reset.
set metal_flops {
    history     sync_n
    history2    history
    cfg_status  status_next
    cfg_enable  enable_next
}

# GATES
# name  cell  {pin net ...}; the output drives the net of the gate's name.
# CFG_SYNCED exists in the frozen netlist only inside the STATUS read, where
# synthesis folded the index decode into its AND tree (remap48853/A_N), so
# it is built again from that tree's other inputs.
set metal_gates {
    sync_ab      nand2  {A remap44121/A B remap44121/B}
    sync_cd      nand2  {A remap48853/C B remap48853/D}
    sync_abcd    nor2   {A sync_ab B sync_cd}
    sync_e_n     inv    {A remap55808/B}
    sync_ef      nor2   {A remap48853/B_N B sync_e_n}
    sync_n       nand2  {A sync_abcd B sync_ef}

    rise_first   nor2   {A sync_n B history}
    rise_n       nand2  {A rise_first B history2}

    write7       nor2   {A _52185_/A1 B _52185_/A2}
    clear_n      nand2  {A write7 B in:ahb_hwdata[1]}
    status_kept  nand2  {A cfg_status B clear_n}
    status_next  nand2  {A rise_n B status_kept}

    enable_next  mux2   {A0 in:ahb_hwdata[1] A1 cfg_enable S _52187_/Y}

    irq_or_n     a21oi  {A1 cfg_status A2 cfg_enable B1 _52343_/X}
    irq_next     inv    {A irq_or_n}

    read7_index  nor2   {A _52185_/A2 B remap44268/Y}
    read7_n      nand2  {A cfg_status B read7_index}
    index_low_n  nand2  {A reg:u_ahb_regs.data_index[1] B reg:u_ahb_regs.data_index[0]}
    read7        nor2   {A read7_n B index_low_n}
    read8_n      nand2  {A _29181_/Y B cfg_enable}
    index_zero_n inv    {A _29171_/X}
    read8        nor2   {A read8_n B index_zero_n}
    read_new_n   nor2   {A read7 B read8}
    read_old_n   inv    {A out:ahb_hrdata[1]}
    read_bit     nand2  {A read_new_n B read_old_n}
}

# RECONNECTIONS
# Pins of the routed database that move to a net of the patch.
set metal_reconnect {
    reg:u_ahb_regs.irq/D            irq_next
    out:ahb_hrdata[1]               read_bit
}
