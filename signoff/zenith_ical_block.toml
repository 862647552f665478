# Zenith-ICAL sign-off settings of the block, shared by every configuration

# The flat block's longest checks (rtl equivalence, mutants, gate simulation)
# ran 16 to 23 minutes at -j 8 and finished within their time-outs at 3. The
# mutant proof step keeps its own 20 s CPU limit at any patience (the same
# limit stood at 3 and at 10), so a larger value would not decide the
# survivors; the project's own proofs do (make prove-mutants).
patience = 3

# Kit memories; the shipped register-file models have other ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Scan flops and chains come in after the floorplan.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Resets enter through two-flop synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through its own two-flop synchronizer"

# Port budgets in the mode that the specification leaves open. In shift the
# functional ports shift with the chains at the scan clock, so they take the
# scan ports' budget; in func the scan ports take the sample ports' budget
# and scan_out carries a false path, since only shift uses the chains.
[[timing.port]]
name = ["tx_data*", "obs_data*", "ring_in_*", "dac_*", "trim_*", "obs_select*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.270]

# Lockup latches where a chain changes clock tree.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, open while the launching clock is low"

# Bump map of the specification: each rail has a 16 um bump every 50 um in
# a checkerboard, modelled as feed points on its M8 and M9 straps under the
# pad. Written by flow/bump_map.tcl from the final layout.
[power]
sources.VDD = [
    ["M9", 10.440, 5.360],
    ["M8", 6.440, 9.360],
    ["M9", 10.440, 9.360],
    ["M9", 10.440, 13.360],
    ["M8", 14.440, 9.360],
    ["M9", 10.440, 17.360],
    ["M8", 18.440, 9.360],
    ["M8", 45.640, 9.360],
    ["M9", 53.640, 5.360],
    ["M8", 49.640, 9.360],
    ["M9", 53.640, 9.360],
    ["M9", 53.640, 13.360],
    ["M8", 57.640, 9.360],
    ["M9", 53.640, 17.360],
    ["M8", 61.640, 9.360],
    ["M8", 110.440, 9.360],
    ["M9", 118.440, 5.360],
    ["M8", 114.440, 9.360],
    ["M9", 118.440, 9.360],
    ["M9", 118.440, 13.360],
    ["M8", 122.440, 9.360],
    ["M9", 118.440, 17.360],
    ["M8", 126.440, 9.360],
    ["M8", 153.640, 9.360],
    ["M9", 161.640, 5.360],
    ["M8", 157.640, 9.360],
    ["M9", 161.640, 9.360],
    ["M9", 161.640, 13.360],
    ["M8", 165.640, 9.360],
    ["M9", 161.640, 17.360],
    ["M9", 32.040, 22.960],
    ["M8", 24.040, 30.960],
    ["M9", 32.040, 26.960],
    ["M8", 28.040, 30.960],
    ["M9", 32.040, 30.960],
    ["M9", 32.040, 34.960],
    ["M8", 36.040, 30.960],
    ["M9", 32.040, 38.960],
    ["M8", 40.040, 30.960],
    ["M9", 96.840, 22.960],
    ["M8", 88.840, 30.960],
    ["M9", 96.840, 26.960],
    ["M8", 92.840, 30.960],
    ["M9", 96.840, 30.960],
    ["M9", 96.840, 34.960],
    ["M8", 100.840, 30.960],
    ["M9", 96.840, 38.960],
    ["M8", 104.840, 30.960],
    ["M9", 140.040, 22.960],
    ["M8", 132.040, 30.960],
    ["M9", 140.040, 26.960],
    ["M8", 136.040, 30.960],
    ["M9", 140.040, 30.960],
    ["M9", 140.040, 34.960],
    ["M8", 144.040, 30.960],
    ["M9", 140.040, 38.960],
    ["M8", 148.040, 30.960],
    ["M9", 10.440, 44.560],
    ["M9", 10.440, 48.560],
    ["M8", 6.440, 52.560],
    ["M9", 10.440, 52.560],
    ["M9", 10.440, 56.560],
    ["M8", 14.440, 52.560],
    ["M9", 10.440, 60.560],
    ["M8", 18.440, 52.560],
    ["M9", 53.640, 44.560],
    ["M8", 45.640, 52.560],
    ["M9", 53.640, 48.560],
    ["M8", 49.640, 52.560],
    ["M9", 53.640, 52.560],
    ["M9", 53.640, 56.560],
    ["M8", 57.640, 52.560],
    ["M9", 53.640, 60.560],
    ["M8", 61.640, 52.560],
    ["M9", 118.440, 44.560],
    ["M8", 110.440, 52.560],
    ["M9", 118.440, 48.560],
    ["M8", 114.440, 52.560],
    ["M9", 118.440, 52.560],
    ["M9", 118.440, 56.560],
    ["M8", 122.440, 52.560],
    ["M9", 118.440, 60.560],
    ["M8", 126.440, 52.560],
    ["M9", 161.640, 44.560],
    ["M8", 153.640, 52.560],
    ["M9", 161.640, 48.560],
    ["M8", 157.640, 52.560],
    ["M9", 161.640, 52.560],
    ["M9", 161.640, 56.560],
    ["M8", 165.640, 52.560],
    ["M9", 161.640, 60.560],
    ["M9", 32.040, 66.160],
    ["M8", 24.040, 74.160],
    ["M9", 32.040, 70.160],
    ["M8", 28.040, 74.160],
    ["M9", 32.040, 74.160],
    ["M9", 32.040, 78.160],
    ["M8", 36.040, 74.160],
    ["M9", 32.040, 82.160],
    ["M8", 40.040, 74.160],
    ["M9", 96.840, 66.160],
    ["M8", 88.840, 74.160],
    ["M9", 96.840, 70.160],
    ["M8", 92.840, 74.160],
    ["M9", 96.840, 74.160],
    ["M9", 96.840, 78.160],
    ["M8", 100.840, 74.160],
    ["M9", 96.840, 82.160],
    ["M8", 104.840, 74.160],
    ["M9", 140.040, 66.160],
    ["M8", 132.040, 74.160],
    ["M9", 140.040, 70.160],
    ["M8", 136.040, 74.160],
    ["M9", 140.040, 74.160],
    ["M9", 140.040, 78.160],
    ["M8", 144.040, 74.160],
    ["M9", 140.040, 82.160],
    ["M8", 148.040, 74.160],
    ["M9", 10.440, 87.760],
    ["M9", 10.440, 91.760],
    ["M8", 6.440, 95.760],
    ["M9", 10.440, 95.760],
    ["M9", 10.440, 99.760],
    ["M8", 14.440, 95.760],
    ["M9", 10.440, 103.760],
    ["M8", 18.440, 95.760],
    ["M9", 53.640, 87.760],
    ["M8", 45.640, 95.760],
    ["M9", 53.640, 91.760],
    ["M8", 49.640, 95.760],
    ["M9", 53.640, 95.760],
    ["M9", 53.640, 99.760],
    ["M8", 57.640, 95.760],
    ["M9", 53.640, 103.760],
    ["M8", 61.640, 95.760],
    ["M9", 118.440, 87.760],
    ["M8", 110.440, 95.760],
    ["M9", 118.440, 91.760],
    ["M8", 114.440, 95.760],
    ["M9", 118.440, 95.760],
    ["M9", 118.440, 99.760],
    ["M8", 122.440, 95.760],
    ["M9", 118.440, 103.760],
    ["M8", 126.440, 95.760],
    ["M9", 161.640, 87.760],
    ["M8", 153.640, 95.760],
    ["M9", 161.640, 91.760],
    ["M8", 157.640, 95.760],
    ["M9", 161.640, 95.760],
    ["M9", 161.640, 99.760],
    ["M8", 165.640, 95.760],
    ["M9", 161.640, 103.760],
]
sources.VSS = [
    ["M8", 20.840, 6.160],
    ["M9", 28.840, 2.160],
    ["M8", 24.840, 6.160],
    ["M9", 28.840, 6.160],
    ["M9", 28.840, 10.160],
    ["M8", 32.840, 6.160],
    ["M9", 28.840, 14.160],
    ["M8", 36.840, 6.160],
    ["M8", 85.640, 6.160],
    ["M9", 93.640, 2.160],
    ["M8", 89.640, 6.160],
    ["M9", 93.640, 6.160],
    ["M9", 93.640, 10.160],
    ["M8", 97.640, 6.160],
    ["M9", 93.640, 14.160],
    ["M8", 101.640, 6.160],
    ["M8", 128.840, 6.160],
    ["M9", 136.840, 2.160],
    ["M8", 132.840, 6.160],
    ["M9", 136.840, 6.160],
    ["M9", 136.840, 10.160],
    ["M8", 140.840, 6.160],
    ["M9", 136.840, 14.160],
    ["M8", 144.840, 6.160],
    ["M9", 7.240, 19.760],
    ["M9", 7.240, 23.760],
    ["M9", 7.240, 27.760],
    ["M9", 7.240, 31.760],
    ["M8", 11.240, 27.760],
    ["M9", 7.240, 35.760],
    ["M8", 15.240, 27.760],
    ["M9", 72.040, 19.760],
    ["M8", 64.040, 27.760],
    ["M9", 72.040, 23.760],
    ["M8", 68.040, 27.760],
    ["M9", 72.040, 27.760],
    ["M9", 72.040, 31.760],
    ["M8", 76.040, 27.760],
    ["M9", 72.040, 35.760],
    ["M8", 80.040, 27.760],
    ["M9", 115.240, 19.760],
    ["M8", 107.240, 27.760],
    ["M9", 115.240, 23.760],
    ["M8", 111.240, 27.760],
    ["M9", 115.240, 27.760],
    ["M9", 115.240, 31.760],
    ["M8", 119.240, 27.760],
    ["M9", 115.240, 35.760],
    ["M8", 123.240, 27.760],
    ["M9", 158.440, 19.760],
    ["M8", 150.440, 27.760],
    ["M9", 158.440, 23.760],
    ["M8", 154.440, 27.760],
    ["M9", 158.440, 27.760],
    ["M9", 158.440, 31.760],
    ["M8", 162.440, 27.760],
    ["M9", 158.440, 35.760],
    ["M8", 166.440, 27.760],
    ["M9", 28.840, 41.360],
    ["M8", 20.840, 49.360],
    ["M9", 28.840, 45.360],
    ["M8", 24.840, 49.360],
    ["M9", 28.840, 49.360],
    ["M9", 28.840, 53.360],
    ["M8", 32.840, 49.360],
    ["M9", 28.840, 57.360],
    ["M8", 36.840, 49.360],
    ["M9", 93.640, 41.360],
    ["M8", 85.640, 49.360],
    ["M9", 93.640, 45.360],
    ["M8", 89.640, 49.360],
    ["M9", 93.640, 49.360],
    ["M9", 93.640, 53.360],
    ["M8", 97.640, 49.360],
    ["M9", 93.640, 57.360],
    ["M8", 101.640, 49.360],
    ["M9", 136.840, 41.360],
    ["M8", 128.840, 49.360],
    ["M9", 136.840, 45.360],
    ["M8", 132.840, 49.360],
    ["M9", 136.840, 49.360],
    ["M9", 136.840, 53.360],
    ["M8", 140.840, 49.360],
    ["M9", 136.840, 57.360],
    ["M8", 144.840, 49.360],
    ["M9", 7.240, 84.560],
    ["M9", 7.240, 88.560],
    ["M9", 7.240, 92.560],
    ["M9", 7.240, 96.560],
    ["M8", 11.240, 92.560],
    ["M9", 7.240, 100.560],
    ["M8", 15.240, 92.560],
    ["M9", 72.040, 84.560],
    ["M8", 64.040, 92.560],
    ["M9", 72.040, 88.560],
    ["M8", 68.040, 92.560],
    ["M9", 72.040, 92.560],
    ["M9", 72.040, 96.560],
    ["M8", 76.040, 92.560],
    ["M9", 72.040, 100.560],
    ["M8", 80.040, 92.560],
    ["M9", 115.240, 84.560],
    ["M8", 107.240, 92.560],
    ["M9", 115.240, 88.560],
    ["M8", 111.240, 92.560],
    ["M9", 115.240, 92.560],
    ["M9", 115.240, 96.560],
    ["M8", 119.240, 92.560],
    ["M9", 115.240, 100.560],
    ["M8", 123.240, 92.560],
    ["M9", 158.440, 84.560],
    ["M8", 150.440, 92.560],
    ["M9", 158.440, 88.560],
    ["M8", 154.440, 92.560],
    ["M9", 158.440, 92.560],
    ["M9", 158.440, 96.560],
    ["M8", 162.440, 92.560],
    ["M9", 158.440, 100.560],
    ["M8", 166.440, 92.560],
    ["M9", 28.840, 106.160],
    ["M8", 20.840, 114.160],
    ["M9", 28.840, 110.160],
    ["M8", 24.840, 114.160],
    ["M9", 28.840, 114.160],
    ["M8", 32.840, 114.160],
    ["M8", 36.840, 114.160],
    ["M9", 93.640, 106.160],
    ["M8", 85.640, 114.160],
    ["M9", 93.640, 110.160],
    ["M8", 89.640, 114.160],
    ["M9", 93.640, 114.160],
    ["M8", 97.640, 114.160],
    ["M8", 101.640, 114.160],
    ["M9", 136.840, 106.160],
    ["M8", 128.840, 114.160],
    ["M9", 136.840, 110.160],
    ["M8", 132.840, 114.160],
    ["M9", 136.840, 114.160],
    ["M8", 140.840, 114.160],
    ["M8", 144.840, 114.160],
]

# Ring handshake: request, acknowledge and the clk_tx family's reset state
# each cross through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.rst_div4_q", "u_config.ack_q", "u_ring.req_q"]
reason = "four-phase request and acknowledge of the ring handshake, and the reset state that the ring node reports in its status"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_rst_sync.sync_q"]
modes = ["func"]
reason = "the synchronized rst_n also asserts the clk_div4 reset at once, and reaches the ring node only through its reset-state synchronizer"

# Fields held by one side while the request or acknowledge is up, and
# captured by the other after its synchronizer.
[[crossing]]
scheme = "qualified"
from = ["u_ring.write_q", "u_ring.wdata_q", "u_ring.addr_q"]
to = ["u_config.write_q", "u_config.wdata_q", "u_config.addr_q"]
reason = "the ring node holds the access fields while its request is up; the clk_div4 side captures them after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.rdata_q", "u_config.status_q"]
to = ["u_ring.rdata_q", "u_ring.addr_error_q"]
reason = "the clk_div4 side holds read data and status while its acknowledge is up; the ring node captures them after the acknowledge synchronizer"
