# The CFG interrupt of the AHB block, made from spare cells on the routed top
# (Tcl). It is written for the routed database of the release 1.2 top and
# names that database's own pins, so a rebuilt top with other gates needs the
# patch written again.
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
    history     rebuffer41263/Y
    history2    history
    cfg_status  status_next
    cfg_enable  enable_next
}

# CFG_SYNCED
# CFG_SYNCED exists in the frozen netlist only inside the STATUS read, where
# synthesis folded part of the index decode into its AND tree: remap42933, a
# nand3, ends the tree, and deep inside it remap42897, a nand3, takes at its
# input C the decode of data_index[1:0] (remap42894). The tree's output
# reaches remap42935/A1 through two inverters, the second of which
# (rebuffer41263, an inv_4) drives a long wire north to the read logic. The
# tree's terms come from small XOR gates far from any spare, so the decode
# leaves the tree instead: remap42897/C moves onto the net of its own input A,
# which makes it a nand2 of its two terms, and rebuffer41263 then drives the
# inverse of CFG_SYNCED itself. The decode is put back by a mux at
# remap42935/A1, which reads 1 when the decode is low and the tree's output
# when it is high, as the tree did.

# GATES
# name  cell  {pin net ...}; the output drives the net of the gate's name.
# tie:high is the tie net of the gate's own cluster. The write strobes and
# index decodes are those of IRQ_STATUS's clear (_37995_, _29188_),
# IRQ_ENABLE's write (_52187_) and the read of index 8 (_29181_, _29171_);
# the read of index 7 takes data_index[1:0] from the inputs of _29171_ and
# data_index[3:2] from remap28651. An o21ai with A1 and A2 on one net serves
# as a nand2, and it drives only a gate beside it, since its pull-up is a
# series pair, so index 7's decode runs north on an inverter and is inverted
# again beside read7. irq's old term (_52343_, an and2_0) is buffered beside
# it before it runs south. _29181_ is a nor2_1 that already carries two large
# loads, so index 8's decode reads it on the nearest spare (run M10).
set metal_gates {
    status_read  mux2   {A0 tie:high A1 rebuffer41263/Y S remap42894/Y}

    rise_first   nor2   {A rebuffer41263/Y B history}
    rise_n       nand2  {A rise_first B history2}

    status_buf   buf    {A cfg_status}
    enable_buf   buf    {A cfg_enable}

    write7       nor2   {A _37995_/Y B _29188_/Y}
    clear_n      nand2  {A write7 B in:ahb_hwdata[1]}
    status_kept  nand2  {A cfg_status B clear_n}
    status_next  nand2  {A rise_n B status_kept}

    enable_next  mux2   {A0 in:ahb_hwdata[1] A1 enable_buf S _52187_/Y}

    scan_irq     buf    {A _52343_/X}
    irq_or_n     a21oi  {A1 status_buf A2 enable_buf B1 scan_irq}
    irq_next     inv    {A irq_or_n}

    read7_low      nor2  {A _29171_/A B _29171_/B}
    read7_index_n  o21ai {A1 read7_low A2 read7_low B1 remap28651/Y}
    read7_index    inv   {A read7_index_n}
    read7_far_n    inv   {A read7_index}
    read7_mapped_n nand2 {A status_buf B reg:u_ahb_regs.data_mapped}
    read7          nor2  {A read7_mapped_n B read7_far_n}
    read8_index_n  nand2 {A _29181_/Y B _29171_/X}
    read8_index    inv   {A read8_index_n}
    read_new_n     a21oi {A1 enable_buf A2 read8_index B1 read7}
    read_bit       mux2  {A0 tie:high A1 out:ahb_hrdata[1] S read_new_n}
}

# The cells named above, with the kind that the patch was written against.
set metal_expected {
    remap42933 nand3  remap42897 nand3  remap42894 inv  rebuffer41262 clkinv
    rebuffer41263 inv  remap42935 a21oi  remap28651 inv
    _37995_ nand3  _29188_ nand2  _52187_ nand4  _52343_ and2  _29171_ and2  _29181_ nor2
}

# SPARES
# The spare that each cell of the patch takes. The AHB block's decode holds
# one cluster (c109), with a pair about 65 um south of it (c108, c121), near
# the tree's output, and one cluster 60 um north (c122), near the input
# buffer of ahb_hwdata[1]. Every small driver that the patch loads is read in
# c109 or, for the tree, in c108. A NOR, a21oi or o21ai output stays in its
# cluster, and the runs between clusters are driven by NAND gates, muxes,
# inverters and buffers. The history flops straddle the gap between c108 and
# c109, both links under 85 um. A cell left out here takes the spare that the
# stage's own choice finds.
set metal_spares {
    history        spare_c108_ff_hclk
    status_read    spare_c108_mux2_1_6
    rise_first     spare_c108_nor2_1_2
    rise_n         spare_c108_nand2_1_1
    irq_or_n       spare_c108_a21oi_1_7
    irq_next       spare_c108_inv_2_4
    cfg_status     spare_c121_ff_hclk
    status_buf     spare_c121_buf_4_8
    status_kept    spare_c121_nand2_1_1
    status_next    spare_c121_nand2_1_0
    history2       spare_c109_ff_hclk
    write7         spare_c109_nor2_1_2
    clear_n        spare_c109_nand2_1_1
    read7_low      spare_c109_nor2_1_3
    read7_index_n  spare_c109_o21ai_1_7
    read7_index    spare_c109_inv_2_4
    read8_index_n  spare_c109_nand2_1_0
    read8_index    spare_c109_inv_2_5
    enable_next    spare_c109_mux2_1_6
    scan_irq       spare_c109_buf_4_8
    cfg_enable     spare_c122_ff_hclk
    enable_buf     spare_c122_buf_4_8
    read7_mapped_n spare_c122_nand2_1_1
    read7_far_n    spare_c122_inv_2_5
    read7          spare_c122_nor2_1_2
    read_new_n     spare_c122_a21oi_1_7
    read_bit       spare_c122_mux2_1_6
}

# RECONNECTIONS
# Pins of the routed database that move to another net: a net of the patch,
# or the net on another pin.
set metal_reconnect {
    remap42897/C                    remap42897/A
    remap42935/A1                   status_read
    reg:u_ahb_regs.irq/D            irq_next
    out:ahb_hrdata[1]               read_bit
}
