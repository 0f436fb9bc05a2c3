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
    history     rebuffer29399/Y
    history2    history
    cfg_status  status_next
    cfg_enable  enable_next
}

# CFG_SYNCED
# CFG_SYNCED exists in the frozen netlist only inside the STATUS read, where
# synthesis folded the index decode into its AND tree: remap43912, a nand4,
# takes three terms of CFG_SYNCED and at its input C the inverse (remap42600)
# of remap57346, a nand4 of the three other terms and, at its input C, the
# decode (remap42597). Its output reaches the read logic through two
# inverters, the second of which (rebuffer29399) drives a long wire to
# _29175_/A1. Those six terms come from small XOR gates placed far from any
# spare, and a spare gate on any of them puts their slew over the limit (run
# M3). So the decode leaves the tree instead: remap57346/C moves onto the net
# of its own input A, which makes it a nand3 of its three terms, and
# rebuffer29399 then drives the inverse of CFG_SYNCED itself. The decode is put
# back by a mux at _29175_/A1, which reads 1 when the decode is low and the
# tree's output when it is high, as the tree did.

# GATES
# name  cell  {pin net ...}; the output drives the net of the gate's name.
# tie:high is the tie net of the gate's own cluster. The write strobes and
# index decodes are those of IRQ_STATUS's clear (_37995_, _29188_),
# IRQ_ENABLE's write (_52187_, read after its buffer rebuffer58136, which
# drives a wire better than the nand4) and its read (_29181_, _29171_). The
# two new register bits reach their gates in other clusters through a spare
# buffer each, so that the small spare flops drive short wires.
set metal_gates {
    status_read  mux2   {A0 tie:high A1 rebuffer29399/Y S remap42597/Y}

    rise_first   nor2   {A rebuffer29399/Y B history}
    rise_n       nand2  {A rise_first B history2}

    status_buf   buf    {A cfg_status}
    enable_buf   buf    {A cfg_enable}

    write7       nor2   {A _37995_/Y B _29188_/Y}
    clear_n      nand2  {A write7 B in:ahb_hwdata[1]}
    status_kept  nand2  {A cfg_status B clear_n}
    status_next  nand2  {A rise_n B status_kept}

    enable_next  mux2   {A0 in:ahb_hwdata[1] A1 enable_buf S rebuffer58136/X}

    irq_or_n     a21oi  {A1 status_buf A2 enable_buf B1 _52343_/X}
    irq_next     inv    {A irq_or_n}

    read7_mapped_n nand2 {A status_buf B reg:u_ahb_regs.data_mapped}
    read7_high   nor2   {A read7_mapped_n B _29188_/Y}
    read7_low    nor2   {A _29171_/A B _29171_/B}
    read7_n      nand2  {A read7_high B read7_low}
    read8_index_n nand2 {A _29181_/Y B _29171_/X}
    read8_n      mux2   {A0 tie:high A1 read8_index_n S enable_buf}
    read_new     nand2  {A read7_n B read8_n}
    read_bit     mux2   {A0 read_new A1 tie:high S out:ahb_hrdata[1]}
}

# The cells named above, with the kind that the patch was written against.
set metal_expected {
    remap43912 nand4  remap57346 nand4  remap42600 inv  remap42597 inv
    rebuffer29400 inv  rebuffer29399 inv  _29175_ a31oi
    _37995_ nand3  _29188_ nand2  _52187_ nand4  rebuffer58136 buf  _52343_ and2  _29171_ and2  _29181_ nor2
}

# SPARES
# The spare that each cell of the patch takes. The AHB block lies between two
# pairs of clusters, about 50 um south (c159, c174) and 60 um north (c175,
# c160) of its decode, with a third pair (c158, c173) near the tree's
# output. A small driver that the patch loads sits at most one cluster pair
# away, a NOR output stays in its cluster, and the long runs between the
# pairs are driven by NAND gates, muxes, inverters and buffers (runs M3 to
# M7). A cell left out here takes the spare that the stage's own choice
# finds.
set metal_spares {
    history        spare_c173_ff_hclk
    history2       spare_c158_ff_hclk
    rise_first     spare_c173_nor2_1_3
    rise_n         spare_c173_nand2_1_1
    status_read    spare_c174_mux2_1_6
    write7         spare_c174_nor2_1_2
    read7_high     spare_c174_nor2_1_3
    clear_n        spare_c174_nand2_1_0
    status_kept    spare_c174_nand2_1_1
    status_next    spare_c159_nand2_1_1
    cfg_status     spare_c159_ff_hclk
    status_buf     spare_c159_buf_4_8
    read7_low      spare_c159_nor2_1_3
    read7_n        spare_c159_nand2_1_0
    enable_next    spare_c159_mux2_1_6
    cfg_enable     spare_c174_ff_hclk
    enable_buf     spare_c174_buf_4_8
    irq_or_n       spare_c174_a21oi_1_7
    irq_next       spare_c174_inv_2_4
    read7_mapped_n spare_c160_nand2_1_0
    read8_index_n  spare_c175_nand2_1_0
    read8_n        spare_c160_mux2_1_6
    read_new       spare_c175_nand2_1_1
    read_bit       spare_c175_mux2_1_6
}

# RECONNECTIONS
# Pins of the routed database that move to another net: a net of the patch,
# or the net on another pin.
set metal_reconnect {
    remap57346/C                    remap57346/A
    _29175_/A1                      status_read
    reg:u_ahb_regs.irq/D            irq_next
    out:ahb_hrdata[1]               read_bit
}
