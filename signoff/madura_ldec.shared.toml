[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# TEST-MODE PORT BUDGETS
# In shift and capture the functional ports keep their functional budgets,
# on the clock that runs their registers in that mode. The samples count
# from the mean clock arrival there, since only func times them at the pin.
[[timing.port]]
name = "rx_sample*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "rx_sof"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "pt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "out_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "req_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join a chain's cells on two clock trees, open while the tree of the cell before them is low, so that the insertion difference of the trees cannot race a shifted bit"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register of the map holds these bits: counters and histogram bins are 16 bits wide, DEC_CONFIG ends at bit 23 and STATE at bit 19, and ID 0x4C444543 has them at 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave tells a transfer by htrans[1] alone (NONSEQ and SEQ), and the writable fields of the map are bits 4:0, 11:8 and 23:16, so writes ignore the other data bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so scan_in and scan_out join the logic only in the layout"

# RESETS
[[crossing]]
scheme = "other"
from = ["dec_rst_n", "rx_rst_n"]
to = ["u_clk.u_occ_dec.trigger_previous", "u_clk.u_occ_dec.first_pulse", "u_clk.u_occ_dec.pulse_enable", "u_clk.u_occ_rx.trigger_previous", "u_clk.u_occ_rx.first_pulse", "u_clk.u_occ_rx.pulse_enable"]
modes = ["func"]
reason = "the OCC control registers are reset from the raw pin so that a reset stops the capture pulses at once; they leave reset with the trigger synchronizer low, so none of them takes a changing value"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_clk.u_rx_flag_sync.stage1", "u_clk.u_rx_flag_sync.stage2"]
modes = ["func"]
reason = "rx_rst_n sets the dec_clk rx reset flag at once, and the flag is released through two dec_clk flops"

[[crossing]]
scheme = "reset"
from = ["dec_rst_n", "rx_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset pin asserts at once and is released through a two-flop synchronizer of its own domain; rx_rst_n also sets the dec_clk rx reset flag through one"

[[crossing]]
scheme = "other"
from = ["dec_rst_n", "rx_rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in test modes the reset synchronizers pass the pins straight through, so that a shifted zero cannot reset a domain; the tester holds the resets steady"

# CAPTURE TRIGGERS
[[crossing]]
scheme = "synchroniser"
from = ["occ_trig_dec", "occ_trig_rx"]
reason = "the capture triggers come from the tester at any time and pass a two-flop synchronizer on the OCC's own clock"

# RXBUF WRITE POINTER
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.wr_ptr_gray"]
reason = "the Gray-coded RXBUF write pointer changes one bit per write and passes a two-flop synchronizer into dec_clk"

# APPLY AND SNAPSHOT HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apply.req", "u_regs.u_snapshot.req", "u_stats.u_apply.ack", "u_stats.u_snapshot.ack", "u_rx_handshake.u_apply.ack", "u_rx_handshake.u_snapshot.ack"]
reason = "four-phase handshakes with level request and acknowledge, each passing a two-flop synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apply_max_iter", "u_regs.apply_et_enable", "u_regs.apply_copy_limit", "u_regs.apply_age_limit", "u_regs.apply_fade_min"]
reason = "the configuration to apply is held in hclk registers without reset, which load only when an apply starts, so it stays as it is while the apply request is raised, across hresetn too, and each domain loads it when its synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_stats.snapshot_counters", "u_stats.snapshot_state", "u_rx_handshake.hist_held"]
reason = "the snapshot copies have no reset and load only when their domain takes a request, so they stay as they are while the acknowledge is raised, across a reset of their domain too, and the hclk side loads them when the synchronized acknowledges arrive"

[[crossing]]
scheme = "other"
from = ["u_regs.snapshot_clear"]
reason = "the clear bit has no reset and changes only when a snapshot starts, while no snapshot request is raised, and is sampled every cycle on the other side, so it is settled two cycles before the synchronized request that uses it"
