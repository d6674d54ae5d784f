[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "nlm_slice"
report = "build/signoff/nlm_slice/report.json"
lef = "build/nlm_slice/views/nlm_slice.lef"
gds = "build/nlm_slice/results/ihp-sg13g2/nlm_slice/base/6_final.gds"
lib = { slow = "build/nlm_slice/views/nlm_slice_slow.lib", typical = "build/nlm_slice/views/nlm_slice_typ.lib", fast = "build/nlm_slice/views/nlm_slice_fast.lib" }

# clock pins: the board's clock buffers drive them
[[timing.port]]
name = "clk_pix"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_ring"
driver = "sg13g2_buf_4"
load_ff = 10

# neighbour stages' clocks, virtual, with their 4.6 ns tree latency
[[timing.clock]]
name = "clk_demosaic"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_tonemap"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# test and reset pins
[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.5]
driver = "sg13g2_buf_4"
load_ff = 10

# scan pins in functional mode: chain 9 is on the ring clock
[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# functional pins in shift mode keep their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/nlm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/nlm_top/shift.sdc"]

# The stream carries 12-bit luma in 16-bit tdata (Tongatapu-NLM interface,
# Top-level ports): input bits 15:12 are ignored and output bits 15:12 are zero.
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]"]
reason = "16-bit tdata carries 12-bit luma; bits 12 to 15 of the input stream are padding"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]"]
reason = "16-bit tdata carries 12-bit luma; bits 12 to 15 of the output stream are driven low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched at placement"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ring_n"]
modes = ["func"]
reason = "outside reset pins, released through nlm_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.u_ring_port.request", "u_ring_ctrl.u_config.acknowledge"]
reason = "four-phase commit handshake between clk_ring and clk_pix"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_ring_port.setting_stage*", "u_ring_ctrl.u_config.status_hold*"]
reason = "ring settings are read at the load and the status copy at the acknowledge, both held still for the whole handshake"
