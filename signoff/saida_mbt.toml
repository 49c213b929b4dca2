include = ["signoff/saida_mbt.limits.toml", "signoff/saida_mbt.bumps.toml"]
design = "designs/saida_mbt.json"
patience = 4

# the database that is signed off: the second ECO round's (eco2) by
# default, the first round's (eco) or the routed one (final)
[vars]
stage = "eco2"
# the build folders of the two levels, for runs kept beside the default ones
top = "build/saida_mbt"
slice = "build/saida_slice"

[files]
synth = "$top/synth/saida_mbt.v"
odb = "$top/$stage/saida_mbt.odb"
gds = "$top/$stage/saida_mbt.gds"

[[mode]]
name = "func"
sdc = ["constraints/saida_mbt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saida_mbt_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "saida_slice"
lef = "$slice/views/saida_slice.lef"
gds = "$slice/eco/saida_slice.gds"
lib = { slow = "$slice/views/saida_slice_SS.lib", typical = "$slice/views/saida_slice_TT.lib", fast = "$slice/views/saida_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after synthesis and stitches the top's own segments of each chain into it, one from scan_in to the lockup latch gate of slice 0, one from each slice's scan_out to the next slice's gate, and one from the last slice to scan_out; the lockup latches and their gates are in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches on core_clk at each slice's scan input, open while the clock is low, so that a slice's later clock cannot take the bit that the sender shifts next; scan_en gates their inputs to 0 in functional mode (Saida-MBT specification, Levels, modes and clocks)"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]", "m_axis_tkeep[4]", "m_axis_tkeep[5]", "m_axis_tkeep[6]", "m_axis_tkeep[7]", "m_axis_tkeep[8]", "m_axis_tkeep[9]", "m_axis_tkeep[10]", "m_axis_tkeep[11]", "m_axis_tkeep[12]", "m_axis_tkeep[13]", "m_axis_tkeep[14]", "m_axis_tkeep[15]", "m_axis_tlast", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the interface fixes them: slot 0 is valid on every beat (tkeep 0x0000FFFF or 0xFFFFFFFF), every beat is one packet (tlast high), and responses are OKAY or SLVERR only (bit 0 low) (Saida-MBT interface)"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register field reaches above bit 19; bits not named are ignored on write (Saida-MBT interface, Registers)"

# the asynchronous resets into their synchronizers and the ready/valid masks
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.u_core_sync.meta", "core_mask_n", "u_reset_ctrl.u_core_mask.meta"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through a two-stage synchronizer; the immediate assertion masks the ready and valid outputs and the export's count of the beats they show (Saida-MBT specification, Levels, modes and clocks)"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_ctrl.u_cfg_sync.meta", "cfg_mask_n", "u_reset_ctrl.u_cfg_mask.meta"]
modes = ["func"]
reason = "cfg_rst_n asserts asynchronously and is released through a two-stage synchronizer; the immediate assertion masks the ready and valid outputs and the held flags of the handshakes they show (Saida-MBT specification, Levels, modes and clocks)"
