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
#   tie:high   the high tie net of the cluster of the gate that reads it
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
# tie:high is the tie net of the gate's own cluster.
#
# CFG_SYNCED exists in the frozen netlist only inside the STATUS read, where
# synthesis folded the index decode into its AND tree (remap43912, a nand4
# whose input C carries the decode through remap57346, another nand4, at its
# input C), so it is built again from that tree's six other inputs. The write
# strobes and index decodes are those of IRQ_STATUS's clear (_37995_,
# _29188_), IRQ_ENABLE's write (_52187_) and its read (_29181_, _29171_).
set metal_gates {
    sync_ab      nand2  {A remap43912/A B remap43912/B}
    sync_cd      nand2  {A remap43912/D B remap57346/A}
    sync_ef      nand2  {A remap57346/B B remap57346/D}
    sync_abcd    nor2   {A sync_ab B sync_cd}
    sync_ef_and  inv    {A sync_ef}
    sync_n       nand2  {A sync_abcd B sync_ef_and}

    rise_first   nor2   {A sync_n B history}
    rise_n       nand2  {A rise_first B history2}

    write7       nor2   {A _37995_/Y B _29188_/Y}
    clear_n      nand2  {A write7 B in:ahb_hwdata[1]}
    status_kept  nand2  {A cfg_status B clear_n}
    status_next  nand2  {A rise_n B status_kept}

    enable_next  mux2   {A0 in:ahb_hwdata[1] A1 cfg_enable S _52187_/Y}

    irq_or_n     a21oi  {A1 cfg_status A2 cfg_enable B1 _52343_/X}
    irq_next     inv    {A irq_or_n}

    read7_mapped_n nand2 {A cfg_status B reg:u_ahb_regs.data_mapped}
    read7_high   nor2   {A read7_mapped_n B _29188_/Y}
    read7_low    nor2   {A _29171_/A B _29171_/B}
    read7_n      nand2  {A read7_high B read7_low}
    read8_index_n nand2 {A _29181_/Y B _29171_/X}
    read8_n      mux2   {A0 tie:high A1 read8_index_n S cfg_enable}
    read_new     nand2  {A read7_n B read8_n}
    read_bit     mux2   {A0 read_new A1 tie:high S out:ahb_hrdata[1]}
}

# The cells named above, with the kind that the patch was written against.
set metal_expected {
    remap43912 nand4  remap57346 nand4
    _37995_ nand3  _29188_ nand2  _52187_ nand4  _52343_ and2  _29171_ and2  _29181_ nor2
}

# RECONNECTIONS
# Pins of the routed database that move to a net of the patch.
set metal_reconnect {
    reg:u_ahb_regs.irq/D            irq_next
    out:ahb_hrdata[1]               read_bit
}
