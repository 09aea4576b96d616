# Concarneau-DOF sign-off settings shared by both speed grades and their metal-only ECOs

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

# Power at the workload. The bump feed points for the drop analysis belong to an outline and stand in a file of
# their own, which each layout's configuration includes.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asserted at its port and released through the two-flop synchronizer of its own domain"

# Configuration handshake and status
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.acknowledge", "u_cfg_sync.cfg_loaded", "u_frame_ctrl.busy", "u_frame_ctrl.st_done_toggle", "u_rst_apb.stage2"]
reason = "commit request and acknowledge, the loaded, busy and frame-done status of the core, and the APB reset that clears the core's frame-done report, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.committed"]
reason = "the committed set is stable from the rise of the request until the synchronized acknowledge, and the core captures it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_frame_ctrl.st_done_err"]
reason = "the error bits change only on the edge that toggles st_done_toggle, or clear with it in an APB reset, and then hold through any core reset until the next done, at least 128 core cycles later; the register file reads them only in the cycle after the synchronized toggle has changed, within three pclk cycles of the toggle"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = [
  "rd_rdata[0]", "rd_rdata[1]", "rd_rdata[2]", "rd_rdata[3]", "rd_rdata[4]", "rd_rdata[5]", "rd_rdata[16]", "rd_rdata[17]",
  "rd_rdata[18]", "rd_rdata[19]", "rd_rdata[20]", "rd_rdata[21]", "rd_rdata[32]", "rd_rdata[33]", "rd_rdata[34]", "rd_rdata[35]",
  "rd_rdata[36]", "rd_rdata[37]", "rd_rdata[48]", "rd_rdata[49]", "rd_rdata[50]", "rd_rdata[51]", "rd_rdata[52]", "rd_rdata[53]",
  "rd_rdata[64]", "rd_rdata[65]", "rd_rdata[66]", "rd_rdata[67]", "rd_rdata[68]", "rd_rdata[69]", "rd_rdata[80]", "rd_rdata[81]",
  "rd_rdata[82]", "rd_rdata[83]", "rd_rdata[84]", "rd_rdata[85]", "rd_rdata[96]", "rd_rdata[97]", "rd_rdata[98]", "rd_rdata[99]",
  "rd_rdata[100]", "rd_rdata[101]", "rd_rdata[112]", "rd_rdata[113]", "rd_rdata[114]", "rd_rdata[115]", "rd_rdata[116]", "rd_rdata[117]",
  "rd_rdata[128]", "rd_rdata[129]", "rd_rdata[130]", "rd_rdata[131]", "rd_rdata[132]", "rd_rdata[133]", "rd_rdata[144]", "rd_rdata[145]",
  "rd_rdata[146]", "rd_rdata[147]", "rd_rdata[148]", "rd_rdata[149]", "rd_rdata[160]", "rd_rdata[161]", "rd_rdata[162]", "rd_rdata[163]",
  "rd_rdata[164]", "rd_rdata[165]", "rd_rdata[176]", "rd_rdata[177]", "rd_rdata[178]", "rd_rdata[179]", "rd_rdata[180]", "rd_rdata[181]",
  "rd_rdata[192]", "rd_rdata[193]", "rd_rdata[194]", "rd_rdata[195]", "rd_rdata[196]", "rd_rdata[197]", "rd_rdata[208]", "rd_rdata[209]",
  "rd_rdata[210]", "rd_rdata[211]", "rd_rdata[212]", "rd_rdata[213]", "rd_rdata[224]", "rd_rdata[225]", "rd_rdata[226]", "rd_rdata[227]",
  "rd_rdata[228]", "rd_rdata[229]", "rd_rdata[240]", "rd_rdata[241]", "rd_rdata[242]", "rd_rdata[243]", "rd_rdata[244]", "rd_rdata[245]"
]
reason = "bits 5:0 of each 16-bit sample container of a read beat are ignored"

[[allow]]
what = "unread_input"
names = ["rd_rid[1]", "rd_rid[2]", "rd_rid[3]", "rd_rlast"]
reason = "only IDs 0 and 1 are issued, and the read master counts beats instead of using the last flag"

[[allow]]
what = "unread_input"
names = ["rd_rresp[0]", "wr_bresp[0]", "wr_bid"]
reason = "bit 1 of a response tells SLVERR and DECERR from OKAY, and write response IDs are not checked"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word wide, so the byte address bits are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan data where a chain passes from one clock tree to the other"

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["rd_arsize", "rd_arburst", "wr_awid", "wr_awlen", "wr_awsize", "wr_awburst", "wr_wstrb"]
reason = "every read burst is INCR of 32-byte beats, and every write burst is two full 32-byte beats of ID 0"

# Port budgets beyond the specification's
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
