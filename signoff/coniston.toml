include = "signoff/coniston.limits.toml"
design = "design.json"
# The block is flat with about 70,000 cells after the tree and repair, so each
# sign-off tool gets four times its default time-out.
patience = 4

[files]
synth = "build/coniston/results/asap7/coniston/base/1_2_yosys.v"
odb = "build/coniston/results/asap7/coniston/base/6_final.odb"
gds = "build/coniston/results/asap7/coniston/base/6_final.gds"

# POWER
# The NIC feeds each rail from bumps on a 50 um grid, VDD's offset from VSS's
# so that both land on M9 straps of their own net. Each bump's 16 um pad
# covers three points on each strap of its net beneath it.
[power]
sources.VDD = [
  ["M9", 25.205, 24.955], ["M9", 31.205, 24.955], ["M9", 37.205, 24.955], ["M9", 25.205, 31.205],
  ["M9", 31.205, 31.205], ["M9", 37.205, 31.205], ["M9", 25.205, 37.455], ["M9", 31.205, 37.455],
  ["M9", 37.205, 37.455], ["M9", 75.205, 24.955], ["M9", 81.205, 24.955], ["M9", 87.205, 24.955],
  ["M9", 75.205, 31.205], ["M9", 81.205, 31.205], ["M9", 87.205, 31.205], ["M9", 75.205, 37.455],
  ["M9", 81.205, 37.455], ["M9", 87.205, 37.455], ["M9", 125.205, 24.955], ["M9", 131.205, 24.955],
  ["M9", 137.205, 24.955], ["M9", 125.205, 31.205], ["M9", 131.205, 31.205], ["M9", 137.205, 31.205],
  ["M9", 125.205, 37.455], ["M9", 131.205, 37.455], ["M9", 137.205, 37.455], ["M9", 175.205, 24.955],
  ["M9", 181.205, 24.955], ["M9", 187.205, 24.955], ["M9", 175.205, 31.205], ["M9", 181.205, 31.205],
  ["M9", 187.205, 31.205], ["M9", 175.205, 37.455], ["M9", 181.205, 37.455], ["M9", 187.205, 37.455],
  ["M9", 225.205, 24.955], ["M9", 231.205, 24.955], ["M9", 237.205, 24.955], ["M9", 225.205, 31.205],
  ["M9", 231.205, 31.205], ["M9", 237.205, 31.205], ["M9", 225.205, 37.455], ["M9", 231.205, 37.455],
  ["M9", 237.205, 37.455], ["M9", 25.205, 74.955], ["M9", 31.205, 74.955], ["M9", 37.205, 74.955],
  ["M9", 25.205, 81.205], ["M9", 31.205, 81.205], ["M9", 37.205, 81.205], ["M9", 25.205, 87.455],
  ["M9", 31.205, 87.455], ["M9", 37.205, 87.455], ["M9", 75.205, 74.955], ["M9", 81.205, 74.955],
  ["M9", 87.205, 74.955], ["M9", 75.205, 81.205], ["M9", 81.205, 81.205], ["M9", 87.205, 81.205],
  ["M9", 75.205, 87.455], ["M9", 81.205, 87.455], ["M9", 87.205, 87.455], ["M9", 125.205, 74.955],
  ["M9", 131.205, 74.955], ["M9", 137.205, 74.955], ["M9", 125.205, 81.205], ["M9", 131.205, 81.205],
  ["M9", 137.205, 81.205], ["M9", 125.205, 87.455], ["M9", 131.205, 87.455], ["M9", 137.205, 87.455],
  ["M9", 175.205, 74.955], ["M9", 181.205, 74.955], ["M9", 187.205, 74.955], ["M9", 175.205, 81.205],
  ["M9", 181.205, 81.205], ["M9", 187.205, 81.205], ["M9", 175.205, 87.455], ["M9", 181.205, 87.455],
  ["M9", 187.205, 87.455], ["M9", 225.205, 74.955], ["M9", 231.205, 74.955], ["M9", 237.205, 74.955],
  ["M9", 225.205, 81.205], ["M9", 231.205, 81.205], ["M9", 237.205, 81.205], ["M9", 225.205, 87.455],
  ["M9", 231.205, 87.455], ["M9", 237.205, 87.455], ["M9", 25.205, 124.955], ["M9", 31.205, 124.955],
  ["M9", 37.205, 124.955], ["M9", 25.205, 131.205], ["M9", 31.205, 131.205], ["M9", 37.205, 131.205],
  ["M9", 25.205, 137.455], ["M9", 31.205, 137.455], ["M9", 37.205, 137.455], ["M9", 75.205, 124.955],
  ["M9", 81.205, 124.955], ["M9", 87.205, 124.955], ["M9", 75.205, 131.205], ["M9", 81.205, 131.205],
  ["M9", 87.205, 131.205], ["M9", 75.205, 137.455], ["M9", 81.205, 137.455], ["M9", 87.205, 137.455],
  ["M9", 125.205, 124.955], ["M9", 131.205, 124.955], ["M9", 137.205, 124.955], ["M9", 125.205, 131.205],
  ["M9", 131.205, 131.205], ["M9", 137.205, 131.205], ["M9", 125.205, 137.455], ["M9", 131.205, 137.455],
  ["M9", 137.205, 137.455],
]
sources.VSS = [
  ["M9", 3.080, 3.080], ["M9", 9.080, 3.080], ["M9", 3.080, 9.330], ["M9", 9.080, 9.330],
  ["M9", 47.080, 3.080], ["M9", 53.080, 3.080], ["M9", 59.080, 3.080], ["M9", 47.080, 9.330],
  ["M9", 53.080, 9.330], ["M9", 59.080, 9.330], ["M9", 97.080, 3.080], ["M9", 103.080, 3.080],
  ["M9", 109.080, 3.080], ["M9", 97.080, 9.330], ["M9", 103.080, 9.330], ["M9", 109.080, 9.330],
  ["M9", 147.080, 3.080], ["M9", 153.080, 3.080], ["M9", 159.080, 3.080], ["M9", 147.080, 9.330],
  ["M9", 153.080, 9.330], ["M9", 159.080, 9.330], ["M9", 197.080, 3.080], ["M9", 203.080, 3.080],
  ["M9", 209.080, 3.080], ["M9", 197.080, 9.330], ["M9", 203.080, 9.330], ["M9", 209.080, 9.330],
  ["M9", 247.080, 3.080], ["M9", 253.080, 3.080], ["M9", 259.080, 3.080], ["M9", 247.080, 9.330],
  ["M9", 253.080, 9.330], ["M9", 259.080, 9.330], ["M9", 3.080, 46.830], ["M9", 9.080, 46.830],
  ["M9", 3.080, 53.080], ["M9", 9.080, 53.080], ["M9", 3.080, 59.330], ["M9", 9.080, 59.330],
  ["M9", 47.080, 46.830], ["M9", 53.080, 46.830], ["M9", 59.080, 46.830], ["M9", 47.080, 53.080],
  ["M9", 53.080, 53.080], ["M9", 59.080, 53.080], ["M9", 47.080, 59.330], ["M9", 53.080, 59.330],
  ["M9", 59.080, 59.330], ["M9", 97.080, 46.830], ["M9", 103.080, 46.830], ["M9", 109.080, 46.830],
  ["M9", 97.080, 53.080], ["M9", 103.080, 53.080], ["M9", 109.080, 53.080], ["M9", 97.080, 59.330],
  ["M9", 103.080, 59.330], ["M9", 109.080, 59.330], ["M9", 147.080, 46.830], ["M9", 153.080, 46.830],
  ["M9", 159.080, 46.830], ["M9", 147.080, 53.080], ["M9", 153.080, 53.080], ["M9", 159.080, 53.080],
  ["M9", 147.080, 59.330], ["M9", 153.080, 59.330], ["M9", 159.080, 59.330], ["M9", 197.080, 46.830],
  ["M9", 203.080, 46.830], ["M9", 209.080, 46.830], ["M9", 197.080, 53.080], ["M9", 203.080, 53.080],
  ["M9", 209.080, 53.080], ["M9", 197.080, 59.330], ["M9", 203.080, 59.330], ["M9", 209.080, 59.330],
  ["M9", 247.080, 46.830], ["M9", 253.080, 46.830], ["M9", 259.080, 46.830], ["M9", 247.080, 53.080],
  ["M9", 253.080, 53.080], ["M9", 259.080, 53.080], ["M9", 247.080, 59.330], ["M9", 253.080, 59.330],
  ["M9", 259.080, 59.330], ["M9", 3.080, 96.830], ["M9", 9.080, 96.830], ["M9", 3.080, 103.080],
  ["M9", 9.080, 103.080], ["M9", 3.080, 109.330], ["M9", 9.080, 109.330], ["M9", 47.080, 96.830],
  ["M9", 53.080, 96.830], ["M9", 59.080, 96.830], ["M9", 47.080, 103.080], ["M9", 53.080, 103.080],
  ["M9", 59.080, 103.080], ["M9", 47.080, 109.330], ["M9", 53.080, 109.330], ["M9", 59.080, 109.330],
  ["M9", 97.080, 96.830], ["M9", 103.080, 96.830], ["M9", 109.080, 96.830], ["M9", 97.080, 103.080],
  ["M9", 103.080, 103.080], ["M9", 109.080, 103.080], ["M9", 97.080, 109.330], ["M9", 103.080, 109.330],
  ["M9", 109.080, 109.330], ["M9", 147.080, 96.830], ["M9", 153.080, 96.830], ["M9", 159.080, 96.830],
  ["M9", 147.080, 103.080], ["M9", 153.080, 103.080], ["M9", 147.080, 109.330], ["M9", 153.080, 109.330],
  ["M9", 3.080, 146.830], ["M9", 9.080, 146.830], ["M9", 3.080, 153.080], ["M9", 9.080, 153.080],
  ["M9", 3.080, 159.330], ["M9", 9.080, 159.330], ["M9", 47.080, 146.830], ["M9", 53.080, 146.830],
  ["M9", 59.080, 146.830], ["M9", 47.080, 153.080], ["M9", 53.080, 153.080], ["M9", 59.080, 153.080],
  ["M9", 47.080, 159.330], ["M9", 53.080, 159.330], ["M9", 59.080, 159.330], ["M9", 97.080, 146.830],
  ["M9", 103.080, 146.830], ["M9", 109.080, 146.830], ["M9", 97.080, 153.080], ["M9", 103.080, 153.080],
  ["M9", 109.080, 153.080], ["M9", 97.080, 159.330], ["M9", 103.080, 159.330], ["M9", 109.080, 159.330],
  ["M9", 147.080, 146.830], ["M9", 153.080, 146.830], ["M9", 147.080, 153.080], ["M9", 153.080, 153.080],
  ["M9", 147.080, 159.330], ["M9", 153.080, 159.330],
]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# REGISTER PORT CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request"]
reason = "csr_req, registered in reg_clk, enters a two-flop synchronizer in clk"

[[crossing]]
scheme = "qualified"
from = ["csr_write", "csr_addr", "csr_wdata"]
reason = "held by the four-phase protocol while csr_req is high, and captured in clk with an enable from the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_core"]
reason = "the core's acknowledge level enters a two-flop synchronizer in reg_clk"

[[crossing]]
scheme = "other"
from = ["u_csr.csr_rdata"]
to = ["csr_rdata"]
reason = "read data is held in the core from before the acknowledge is synchronized into reg_clk until the request falls, and the host samples it only while csr_ack is high"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through a two-flop synchronizer in each clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the reset pins straight to the registers, past the synchronizers, so the tester controls them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; in functional mode scan_en is low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch of scan chain 0, between the reg_clk flops at its head and the clk flops after them: it holds the last reg_clk flop's shift data for half a cycle, so that the step into the other clock tree meets hold in shift"
