# RESET PINS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_rst_rx.meta_reg", "u_rst_rx.stable_reg"]
reason = "rx reset pin, asserted asynchronously and released through the two-stage reset synchronizer u_rst_rx"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_rst_core.meta_reg", "u_rst_core.stable_reg"]
reason = "core reset pin, asserted asynchronously and released through the two-stage reset synchronizer u_rst_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_rst_cfg.meta_reg", "u_rst_cfg.stable_reg"]
reason = "cfg reset pin, asserted asynchronously and released through the two-stage reset synchronizer u_rst_cfg"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["u_rx_to_cfg.rx_released[0]_reg", "u_rx_to_cfg.rx_released[1]_reg", "u_rx_to_cfg.rx_released[2]_reg"]
reason = "rx reset pin into the cfg domain for the status crossing, asserted asynchronously, also while the cfg clock is stopped, and released through the three-stage chain u_rx_to_cfg.rx_released"

# RESET PINS IN TEST MODE
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rx_rst_n", "core_rst_n", "cfg_rst_n"]
to = ["u_rst_rx.meta_reg", "u_rst_rx.stable_reg", "u_rst_rx.stage[0]_reg", "u_rst_core.meta_reg", "u_rst_core.stable_reg", "u_rst_core.stage[0]_reg", "u_rst_cfg.meta_reg", "u_rst_cfg.stable_reg", "u_rst_cfg.stage[0]_reg", "u_rst_cfg.ready_reg", "u_regs.read_ready_reg", "u_regs.read_valid_reg", "u_regs.write_ready_reg", "u_regs.write_response_reg", "u_rx_to_cfg.rx_released[0]_reg", "u_rx_to_cfg.rx_released[1]_reg", "u_rx_to_cfg.rx_released[2]_reg"]
reason = "test_mode bypasses each reset synchronizer so that the tester controls the reset from its pin, which then reaches the first plain register and the asynchronous clears of the cfg ready register, the AXI4-Lite ready and valid and the status crossing's rx reset chain directly; the test program must change a reset pin only while no controller passes a clock"

# DIVIDER TOGGLE
# No synchronizer fits here, because this register makes the cfg clock itself.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_cfg_div.toggle_reg"]
reason = "the divider's toggle register is cleared only while both core_rst_n and cfg_rst_n are low and the cfg clock is stopped; a release inside its recovery window only starts the divided clock one core cycle later, and the clock gate's latch samples the toggle at the next core edge, so a metastable toggle has nearly a full core cycle to settle"

# FIFO POINTERS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray[*]_reg"]
to = ["u_fifo.g_pointer_sync[*].u_wr_gray.meta_reg"]
gated_by = ["u_fifo.rd_request_reg", "u_fifo.u_sync_wr_request.stable_reg"]
reason = "write pointer in Gray code, one sync_2ff per bit into core; the copy is cleared during the read side's hold"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray[*]_reg"]
to = ["u_fifo.g_pointer_sync[*].u_rd_gray.meta_reg"]
gated_by = ["u_fifo.wr_request_reg", "u_fifo.u_sync_rd_request.stable_reg", "fill_count[4]_reg"]
reason = "read pointer in Gray code, one sync_2ff per bit into rx; the copy is cleared during the write side's hold, which also covers the 16 cycles that fill_count counts after the rx reset"

# FIFO RESET HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_request_reg", "u_fifo.wr_request_ack_reg", "u_fifo.rd_request_reg", "u_fifo.rd_request_ack_reg"]
to = ["u_fifo.u_sync_wr_request.meta_reg", "u_fifo.u_sync_wr_echo.meta_reg", "u_fifo.u_sync_rd_request.meta_reg", "u_fifo.u_sync_rd_echo.meta_reg"]
reason = "reset request of each FIFO side and its echo, each a level held until answered, through sync_2ff"

# FIFO DATA
[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory[*][*]_reg"]
to = ["u_gearbox.residue[*]_reg", "u_gearbox.word[*]_reg"]
reason = "FIFO words written in rx and read in core only once the write pointer synchronized into core shows them written; the read address is the core side's own pointer"

# CONFIGURATION TO RX
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_to_rx.request_reg"]
to = ["u_cfg_to_rx.u_request_sync.meta_reg"]
gated_by = ["u_cfg_to_rx.u_cfg_reset_sync.stable_reg"]
reason = "request toggle into rx through sync_2ff, cleared while the synchronized cfg reset is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_to_rx.request_seen_reg"]
to = ["u_cfg_to_rx.u_acknowledge_sync.meta_reg"]
reason = "answer toggle back into cfg through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_cfg.ready_reg"]
to = ["u_cfg_to_rx.u_cfg_reset_sync.meta_reg"]
reason = "cfg ready, cleared from the cfg reset pin and set as the synchronous cfg reset falls, carried into rx as a level through sync_2ff, to hold and restart the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_to_rx.held[*]_reg"]
to = ["u_cfg_to_rx.rx_data[*]_reg"]
reason = "configuration set held in cfg and taken in rx only on a new synchronized request"

# RX STATUS TO CFG
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_to_cfg.request_reg"]
to = ["u_rx_to_cfg.u_request_sync.meta_reg"]
reason = "snapshot request toggle into rx through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_to_cfg.request_seen_reg"]
to = ["u_rx_to_cfg.u_answer_sync.meta_reg"]
reason = "snapshot answer toggle back into cfg through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_rx.stage[1]_reg"]
to = ["u_cfg_to_rx.u_rx_reset_sync.meta_reg"]
reason = "rx reset carried into cfg as a level through sync_2ff, so that no configuration is sent while rx is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_rx_to_cfg.held_status[*]_reg", "u_rx_to_cfg.held_events[*]_reg"]
to = ["u_rx_to_cfg.cfg_status[*]_reg", "u_rx_to_cfg.cfg_events[*]_reg"]
reason = "snapshot held in rx and taken in cfg only on a new synchronized answer"

# CLOCK CONTROLLERS
[[crossing]]
scheme = "static"
from = ["u_occ_rx.double_pulse_reg", "u_occ_core.double_pulse_reg", "u_occ_cfg.double_pulse_reg"]
to = ["u_occ_rx.pending[1]_reg", "u_occ_core.pending[1]_reg", "u_occ_cfg.pending[1]_reg"]
reason = "control bit on scan_clk, loaded only while scan_en is high; the fast domain takes it in the cycles after the fall of scan_en has crossed u_shift_sync, when it has been stable for at least one fast cycle, and in func it never changes"

[[crossing]]
scheme = "static"
modes = ["shift", "capture"]
from = ["u_occ_rx.u_shift_sync.stable_reg", "u_occ_core.u_shift_sync.stable_reg", "u_occ_cfg.u_shift_sync.stable_reg"]
to = ["u_occ_rx.u_scan_gate.u_icg.ENA", "u_occ_core.u_scan_gate.u_icg.ENA", "u_occ_cfg.u_scan_gate.u_icg.ENA"]
reason = "synchronized scan_en opens the scan_clk gate; it changes within three fast cycles of a change of scan_en, while the tester holds scan_clk low, so it is stable at every scan_clk edge"

# SCAN OUTPUTS IN FUNCTIONAL MODE
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["*"]
to = ["scan_out"]
reason = "with scan_en low each scan_out carries the last flip-flop of its chain on that chain's fast clock; the tester reads scan_out only in shift, where the chains run on scan_clk"

# FUNCTIONAL INPUTS IN CAPTURE
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rx_lane*", "rx_dsk", "s_axi_*"]
reason = "the inputs are timed against rx_clk and cfg_clk_out; their registers also carry the controllers' scan clocks in capture, which stay low through an at-speed capture, so those paths are only bounded by set_max_delay"

# FUNCTIONAL INPUTS IN SHIFT
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rx_lane*", "rx_dsk", "s_axi_*"]
reason = "the shift constraints leave scan_en free so that its own paths are timed, and the search takes it as 0; through shift the tester holds scan_en high, so the scan flops take SI and these inputs reach none of them; the AXI4-Lite ready and valid registers, which are not on a chain, take them on the cfg scan clock, and those paths are only bounded by set_max_delay, as in capture"
