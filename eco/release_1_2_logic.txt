# Release 1.2 logic on release 1.1's nets, for eco/pick_spares.tcl
#
# cell FUNCTION KIND {NEAR} {PIN NET ...}
#   a spare cell of KIND takes the function; the one nearest to the mean
#   place of the NEAR cells is picked (@FUNCTION names an earlier pick)
# pin INSTANCE PIN NET
#   an existing cell's pin moves to NET ("-" leaves it open)
#   (a NET written =INSTANCE/PIN is the net on that pin in release 1.1)
# tie INSTANCE {PIN ...}
#   inputs freed by the change go to the nearest spare group's tie-low net
# chain INSTANCE after INSTANCE
#   a spare flop joins a scan chain behind the named register
#
# Names of release 1.1's database: _40151_ is the inverted CONTROL write
# (control_write), _04735_ the inverted write data bit 2 from the register
# port, net12270 the core reset (rst) of reg_core's corner, _31520_ and
# _30825_ the two terms that select the CONTROL word for read data (the
# same ones that read HOLD into core_rdata[0]), _01616_ the old next value
# of core_rdata[2], eco_net_16 and eco_net_18 the inverted displaced and
# p4_lost flags, and eco_net_14 the data input of p5_lost.

# LOST_MASK register, on HOLD's access clock leaf
cell lost_mask_register SDFHx1 {u_reg_core.hold$_SDFFE_PN0P_} {CLK clknet_1_1__leaf_u_reg_core_access_clk_registers_net D lost_mask_next SE scan_enable_0_48_net SI net15098 QN lost_mask_n}
cell lost_mask_write INVx2 {@lost_mask_register _78287_} {A _40151_ Y lost_mask_write}
cell lost_mask_select AO22x1 {@lost_mask_register} {A1 lost_mask_write A2 _04735_ B1 _40151_ B2 lost_mask_n Y lost_mask_next_n}
cell lost_mask_reset NOR2x1 {@lost_mask_register} {A net12270 B lost_mask_next_n Y lost_mask_next}
cell lost_mask_out INVx2 {@lost_mask_register} {A lost_mask_n Y lost_mask}

# Scan: core_rdata[15] -> LOST_MASK -> clear, with a buffer ahead of clear
cell lost_mask_scan BUFx2 {u_reg_core.clear$_SDFF_PN0_} {A lost_mask_n Y lost_mask_scan}
pin u_reg_core.clear$_SDFF_PN0_ SI lost_mask_scan
chain lost_mask_register after {u_reg_core.core_rdata[15]$_DFF_P_}

# CONTROL read data bit 2
cell lost_mask_read NOR2x1 {{u_reg_core.core_rdata[2]$_DFF_P_}} {A lost_mask_n B _31520_ Y lost_mask_read}
cell read_data_2 AO22x1 {{u_reg_core.core_rdata[2]$_DFF_P_}} {A1 lost_mask_read A2 _30825_ B1 _01616_ B2 _01616_ Y read_data_2_next}
pin {u_reg_core.core_rdata[2]$_DFF_P_} D read_data_2_next

# Record lost bit: p5_lost loads (displaced or p4_lost) and not LOST_MASK
cell record_lost_mask AOI21x1 {eco_cell_13} {A1 eco_net_16 A2 eco_net_18 B lost_mask Y eco_net_14}
pin eco_cell_13 Y -
tie eco_cell_13 {A B}

# p5_lost clock: release 1.1 gave p5_lost its own leaf buffer
# (eco_clock_leaf_700), but placed it beside the gather clock's BUFx12 leaf
# driver, 65 um from the register, so the BUFx2 drives the whole wire and the
# clock-pin slew reads 59.4 ps at TT. A spare BUFx2 near the register takes
# the leaf buffer's place: the BUFx12 drives the long wire to it, and it drives
# a short one to the register, with the same number of buffers as before. The
# old leaf buffer leaves the tree with its output open and its input tied.
# (Run 14 put a spare buffer behind the old one instead: slew 44.6 ps, but the
# clock came 34 ps later at SS, over the insertion and skew limits.)
pin eco_clock_leaf_700 Y -
tie eco_clock_leaf_700 {A}
cell p5_lost_clock BUFx2 {{u_publisher.p5_lost$_DFF_P_}} {A =eco_clock_leaf_700/A Y eco_clock_net_701}

# REVISION 0x12: bit 0 to tie-low, bit 1 to tie-high
cell revision_bit_0 TIELOx1 {{u_reg_core.revision_bit[0].u_tie.high.u_cell}} {L =u_reg_core.revision_bit[0].u_tie.high.u_cell/H}
pin {u_reg_core.revision_bit[0].u_tie.high.u_cell} H -
cell revision_bit_1 TIEHIx1 {{u_reg_core.revision_bit[1].u_tie.low.u_cell}} {H =u_reg_core.revision_bit[1].u_tie.low.u_cell/L}
pin {u_reg_core.revision_bit[1].u_tie.low.u_cell} L -
