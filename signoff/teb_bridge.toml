include = "signoff/teb_bridge.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/11_final.def"
gds = "build/flow/11_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the project's own models; the kit gives their LEF and a typical Liberty view alone

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "mac_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released by a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_crossing.wr_gray_q", "u_tx_crossing.rd_gray_q", "u_rx_crossing.wr_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, each into a two-stage synchronizer. The RX FIFO never fills, so its read pointer does not cross."

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_crossing.hold_q", "u_tx_crossing.waiting_q", "u_tx_crossing.stopped_q", "u_rx_crossing.hold_q", "u_rx_crossing.waiting_q", "u_rx_crossing.stopped_q"]
reason = "reset and flush handshake levels between the FIFO sides, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_tx_crossing.entry_q", "u_rx_crossing.entry_q"]
reason = "FIFO words, written before the write pointer moves and read only behind the synchronized pointer"

# inputs that the design does not read

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32-bit words, and the interface ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["mac_rx_tkeep"]
reason = "a received frame's extent comes from its header's LENGTH in beats and its TLPs' own lengths, and bytes beyond LENGTH are padding"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after placement; scan_en low gives the functional mode"

# own checks

# The check runs on the placed DEF alone, since a copy of the project holds no other built file of its size.
[[fault]]
name = "pool_macro_turned"
build = "openroad -no_splash -no_init -exit scripts/floorplan_fault.tcl"
command = "openroad -no_splash -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL: lo halves west of hi halves"
needs = ["build/flow/6_place.def"]

# hand-off views, committed as copies of the ones that make views writes from the final database

[[rebuilt]]
committed = "views/teb_bridge.lef"
built = "build/flow/views/teb_bridge.lef"

[[rebuilt]]
committed = "views/teb_bridge_SS.lib"
built = "build/flow/views/teb_bridge_SS.lib"

[[rebuilt]]
committed = "views/teb_bridge_FF.lib"
built = "build/flow/views/teb_bridge_FF.lib"

[[rebuilt]]
committed = "views/teb_bridge_func.sdc"
built = "build/flow/views/teb_bridge_func.sdc"

[[rebuilt]]
committed = "views/teb_bridge_shift.sdc"
built = "build/flow/views/teb_bridge_shift.sdc"

# power, fed at the bumps
# The bumps of each rail lie on the chip's 50 um grid, VSS offset by 25 um from VDD, and each feeds the M9
# straps under a 20 um pad. The grid runs on past the block, so a pad that lies partly over the block, on
# its west and south edges too, feeds the straps under that part. scripts/bump_sources.tcl writes the
# points below from the floorplan.
[power]
sources.VDD = [
  ["M9", 32.000, 15.000], ["M9", 32.000, 19.000], ["M9", 32.000, 23.000], ["M9", 32.000, 27.000], ["M9", 32.000, 31.000], ["M9", 32.000, 35.000], ["M9", 25.600, 15.000], ["M9", 25.600, 19.000], ["M9", 25.600, 23.000], ["M9", 25.600, 27.000], ["M9", 25.600, 31.000], ["M9", 25.600, 35.000], ["M9", 19.200, 15.000], ["M9", 19.200, 19.000], ["M9", 19.200, 23.000], ["M9", 19.200, 27.000], ["M9", 19.200, 31.000], ["M9", 19.200, 35.000],
  ["M9", 32.000, 65.000], ["M9", 32.000, 69.000], ["M9", 32.000, 73.000], ["M9", 32.000, 77.000], ["M9", 32.000, 81.000], ["M9", 32.000, 85.000], ["M9", 25.600, 65.000], ["M9", 25.600, 69.000], ["M9", 25.600, 73.000], ["M9", 25.600, 77.000], ["M9", 25.600, 81.000], ["M9", 25.600, 85.000], ["M9", 19.200, 65.000], ["M9", 19.200, 69.000], ["M9", 19.200, 73.000], ["M9", 19.200, 77.000], ["M9", 19.200, 81.000], ["M9", 19.200, 85.000],
  ["M9", 32.000, 115.000], ["M9", 32.000, 119.000], ["M9", 32.000, 123.000], ["M9", 32.000, 127.000], ["M9", 32.000, 131.000], ["M9", 32.000, 135.000], ["M9", 25.600, 115.000], ["M9", 25.600, 119.000], ["M9", 25.600, 123.000], ["M9", 25.600, 127.000], ["M9", 25.600, 131.000], ["M9", 25.600, 135.000], ["M9", 19.200, 115.000], ["M9", 19.200, 119.000], ["M9", 19.200, 123.000], ["M9", 19.200, 127.000], ["M9", 19.200, 131.000], ["M9", 19.200, 135.000],
  ["M9", 32.000, 165.000], ["M9", 32.000, 169.000], ["M9", 32.000, 173.000], ["M9", 32.000, 177.000], ["M9", 32.000, 181.000], ["M9", 32.000, 185.000], ["M9", 25.600, 165.000], ["M9", 25.600, 169.000], ["M9", 25.600, 173.000], ["M9", 25.600, 177.000], ["M9", 25.600, 181.000], ["M9", 25.600, 185.000], ["M9", 19.200, 165.000], ["M9", 19.200, 169.000], ["M9", 19.200, 173.000], ["M9", 19.200, 177.000], ["M9", 19.200, 181.000], ["M9", 19.200, 185.000],
  ["M9", 32.000, 215.000], ["M9", 32.000, 219.000], ["M9", 25.600, 215.000], ["M9", 25.600, 219.000], ["M9", 19.200, 215.000], ["M9", 19.200, 219.000],
  ["M9", 83.200, 15.000], ["M9", 83.200, 19.000], ["M9", 83.200, 23.000], ["M9", 83.200, 27.000], ["M9", 83.200, 31.000], ["M9", 83.200, 35.000], ["M9", 76.800, 15.000], ["M9", 76.800, 19.000], ["M9", 76.800, 23.000], ["M9", 76.800, 27.000], ["M9", 76.800, 31.000], ["M9", 76.800, 35.000], ["M9", 70.400, 15.000], ["M9", 70.400, 19.000], ["M9", 70.400, 23.000], ["M9", 70.400, 27.000], ["M9", 70.400, 31.000], ["M9", 70.400, 35.000],
  ["M9", 83.200, 65.000], ["M9", 83.200, 69.000], ["M9", 83.200, 73.000], ["M9", 83.200, 77.000], ["M9", 83.200, 81.000], ["M9", 83.200, 85.000], ["M9", 76.800, 65.000], ["M9", 76.800, 69.000], ["M9", 76.800, 73.000], ["M9", 76.800, 77.000], ["M9", 76.800, 81.000], ["M9", 76.800, 85.000], ["M9", 70.400, 65.000], ["M9", 70.400, 69.000], ["M9", 70.400, 73.000], ["M9", 70.400, 77.000], ["M9", 70.400, 81.000], ["M9", 70.400, 85.000],
  ["M9", 83.200, 115.000], ["M9", 83.200, 119.000], ["M9", 83.200, 123.000], ["M9", 83.200, 127.000], ["M9", 83.200, 131.000], ["M9", 83.200, 135.000], ["M9", 76.800, 115.000], ["M9", 76.800, 119.000], ["M9", 76.800, 123.000], ["M9", 76.800, 127.000], ["M9", 76.800, 131.000], ["M9", 76.800, 135.000], ["M9", 70.400, 115.000], ["M9", 70.400, 119.000], ["M9", 70.400, 123.000], ["M9", 70.400, 127.000], ["M9", 70.400, 131.000], ["M9", 70.400, 135.000],
  ["M9", 83.200, 165.000], ["M9", 83.200, 169.000], ["M9", 83.200, 173.000], ["M9", 83.200, 177.000], ["M9", 83.200, 181.000], ["M9", 83.200, 185.000], ["M9", 76.800, 165.000], ["M9", 76.800, 169.000], ["M9", 76.800, 173.000], ["M9", 76.800, 177.000], ["M9", 76.800, 181.000], ["M9", 76.800, 185.000], ["M9", 70.400, 165.000], ["M9", 70.400, 169.000], ["M9", 70.400, 173.000], ["M9", 70.400, 177.000], ["M9", 70.400, 181.000], ["M9", 70.400, 185.000],
  ["M9", 83.200, 215.000], ["M9", 83.200, 219.000], ["M9", 76.800, 215.000], ["M9", 76.800, 219.000], ["M9", 70.400, 215.000], ["M9", 70.400, 219.000],
  ["M9", 134.400, 15.000], ["M9", 134.400, 19.000], ["M9", 134.400, 23.000], ["M9", 134.400, 27.000], ["M9", 134.400, 31.000], ["M9", 134.400, 35.000], ["M9", 128.000, 15.000], ["M9", 128.000, 19.000], ["M9", 128.000, 23.000], ["M9", 128.000, 27.000], ["M9", 128.000, 31.000], ["M9", 128.000, 35.000], ["M9", 121.600, 15.000], ["M9", 121.600, 19.000], ["M9", 121.600, 23.000], ["M9", 121.600, 27.000], ["M9", 121.600, 31.000], ["M9", 121.600, 35.000], ["M9", 115.200, 15.000], ["M9", 115.200, 19.000], ["M9", 115.200, 23.000], ["M9", 115.200, 27.000], ["M9", 115.200, 31.000], ["M9", 115.200, 35.000],
  ["M9", 134.400, 65.000], ["M9", 134.400, 69.000], ["M9", 134.400, 73.000], ["M9", 134.400, 77.000], ["M9", 134.400, 81.000], ["M9", 134.400, 85.000], ["M9", 128.000, 65.000], ["M9", 128.000, 69.000], ["M9", 128.000, 73.000], ["M9", 128.000, 77.000], ["M9", 128.000, 81.000], ["M9", 128.000, 85.000], ["M9", 121.600, 65.000], ["M9", 121.600, 69.000], ["M9", 121.600, 73.000], ["M9", 121.600, 77.000], ["M9", 121.600, 81.000], ["M9", 121.600, 85.000], ["M9", 115.200, 65.000], ["M9", 115.200, 69.000], ["M9", 115.200, 73.000], ["M9", 115.200, 77.000], ["M9", 115.200, 81.000], ["M9", 115.200, 85.000],
  ["M9", 134.400, 115.000], ["M9", 134.400, 119.000], ["M9", 134.400, 123.000], ["M9", 134.400, 127.000], ["M9", 134.400, 131.000], ["M9", 134.400, 135.000], ["M9", 128.000, 115.000], ["M9", 128.000, 119.000], ["M9", 128.000, 123.000], ["M9", 128.000, 127.000], ["M9", 128.000, 131.000], ["M9", 128.000, 135.000], ["M9", 121.600, 115.000], ["M9", 121.600, 119.000], ["M9", 121.600, 123.000], ["M9", 121.600, 127.000], ["M9", 121.600, 131.000], ["M9", 121.600, 135.000], ["M9", 115.200, 115.000], ["M9", 115.200, 119.000], ["M9", 115.200, 123.000], ["M9", 115.200, 127.000], ["M9", 115.200, 131.000], ["M9", 115.200, 135.000],
  ["M9", 134.400, 165.000], ["M9", 134.400, 169.000], ["M9", 134.400, 173.000], ["M9", 134.400, 177.000], ["M9", 134.400, 181.000], ["M9", 134.400, 185.000], ["M9", 128.000, 165.000], ["M9", 128.000, 169.000], ["M9", 128.000, 173.000], ["M9", 128.000, 177.000], ["M9", 128.000, 181.000], ["M9", 128.000, 185.000], ["M9", 121.600, 165.000], ["M9", 121.600, 169.000], ["M9", 121.600, 173.000], ["M9", 121.600, 177.000], ["M9", 121.600, 181.000], ["M9", 121.600, 185.000], ["M9", 115.200, 165.000], ["M9", 115.200, 169.000], ["M9", 115.200, 173.000], ["M9", 115.200, 177.000], ["M9", 115.200, 181.000], ["M9", 115.200, 185.000],
  ["M9", 134.400, 215.000], ["M9", 134.400, 219.000], ["M9", 128.000, 215.000], ["M9", 128.000, 219.000], ["M9", 121.600, 215.000], ["M9", 121.600, 219.000], ["M9", 115.200, 215.000], ["M9", 115.200, 219.000],
  ["M9", 179.200, 15.000], ["M9", 179.200, 19.000], ["M9", 179.200, 23.000], ["M9", 179.200, 27.000], ["M9", 179.200, 31.000], ["M9", 179.200, 35.000], ["M9", 172.800, 15.000], ["M9", 172.800, 19.000], ["M9", 172.800, 23.000], ["M9", 172.800, 27.000], ["M9", 172.800, 31.000], ["M9", 172.800, 35.000], ["M9", 166.400, 15.000], ["M9", 166.400, 19.000], ["M9", 166.400, 23.000], ["M9", 166.400, 27.000], ["M9", 166.400, 31.000], ["M9", 166.400, 35.000],
  ["M9", 179.200, 65.000], ["M9", 179.200, 69.000], ["M9", 179.200, 73.000], ["M9", 179.200, 77.000], ["M9", 179.200, 81.000], ["M9", 179.200, 85.000], ["M9", 172.800, 65.000], ["M9", 172.800, 69.000], ["M9", 172.800, 73.000], ["M9", 172.800, 77.000], ["M9", 172.800, 81.000], ["M9", 172.800, 85.000], ["M9", 166.400, 65.000], ["M9", 166.400, 69.000], ["M9", 166.400, 73.000], ["M9", 166.400, 77.000], ["M9", 166.400, 81.000], ["M9", 166.400, 85.000],
  ["M9", 179.200, 115.000], ["M9", 179.200, 119.000], ["M9", 172.800, 115.000], ["M9", 172.800, 119.000], ["M9", 166.400, 115.000], ["M9", 166.400, 119.000],
  ["M9", 230.400, 15.000], ["M9", 230.400, 19.000], ["M9", 230.400, 23.000], ["M9", 230.400, 27.000], ["M9", 230.400, 31.000], ["M9", 230.400, 35.000], ["M9", 224.000, 15.000], ["M9", 224.000, 19.000], ["M9", 224.000, 23.000], ["M9", 224.000, 27.000], ["M9", 224.000, 31.000], ["M9", 224.000, 35.000], ["M9", 217.600, 15.000], ["M9", 217.600, 19.000], ["M9", 217.600, 23.000], ["M9", 217.600, 27.000], ["M9", 217.600, 31.000], ["M9", 217.600, 35.000],
  ["M9", 230.400, 65.000], ["M9", 230.400, 69.000], ["M9", 230.400, 73.000], ["M9", 230.400, 77.000], ["M9", 230.400, 81.000], ["M9", 230.400, 85.000], ["M9", 224.000, 65.000], ["M9", 224.000, 69.000], ["M9", 224.000, 73.000], ["M9", 224.000, 77.000], ["M9", 224.000, 81.000], ["M9", 224.000, 85.000], ["M9", 217.600, 65.000], ["M9", 217.600, 69.000], ["M9", 217.600, 73.000], ["M9", 217.600, 77.000], ["M9", 217.600, 81.000], ["M9", 217.600, 85.000],
  ["M9", 230.400, 115.000], ["M9", 230.400, 119.000], ["M9", 224.000, 115.000], ["M9", 224.000, 119.000], ["M9", 217.600, 115.000], ["M9", 217.600, 119.000],
]
sources.VSS = [
  ["M9", 9.600, 2.000], ["M9", 9.600, 6.000], ["M9", 9.600, 10.000], ["M9", 3.200, 2.000], ["M9", 3.200, 6.000], ["M9", 3.200, 10.000],
  ["M9", 9.600, 40.000], ["M9", 9.600, 44.000], ["M9", 9.600, 48.000], ["M9", 9.600, 52.000], ["M9", 9.600, 56.000], ["M9", 9.600, 60.000], ["M9", 3.200, 40.000], ["M9", 3.200, 44.000], ["M9", 3.200, 48.000], ["M9", 3.200, 52.000], ["M9", 3.200, 56.000], ["M9", 3.200, 60.000],
  ["M9", 9.600, 90.000], ["M9", 9.600, 94.000], ["M9", 9.600, 98.000], ["M9", 9.600, 102.000], ["M9", 9.600, 106.000], ["M9", 9.600, 110.000], ["M9", 3.200, 90.000], ["M9", 3.200, 94.000], ["M9", 3.200, 98.000], ["M9", 3.200, 102.000], ["M9", 3.200, 106.000], ["M9", 3.200, 110.000],
  ["M9", 9.600, 140.000], ["M9", 9.600, 144.000], ["M9", 9.600, 148.000], ["M9", 9.600, 152.000], ["M9", 9.600, 156.000], ["M9", 9.600, 160.000], ["M9", 3.200, 140.000], ["M9", 3.200, 144.000], ["M9", 3.200, 148.000], ["M9", 3.200, 152.000], ["M9", 3.200, 156.000], ["M9", 3.200, 160.000],
  ["M9", 9.600, 190.000], ["M9", 9.600, 194.000], ["M9", 9.600, 198.000], ["M9", 9.600, 202.000], ["M9", 9.600, 206.000], ["M9", 9.600, 210.000], ["M9", 3.200, 190.000], ["M9", 3.200, 194.000], ["M9", 3.200, 198.000], ["M9", 3.200, 202.000], ["M9", 3.200, 206.000], ["M9", 3.200, 210.000],
  ["M9", 54.400, 2.000], ["M9", 54.400, 6.000], ["M9", 54.400, 10.000], ["M9", 48.000, 2.000], ["M9", 48.000, 6.000], ["M9", 48.000, 10.000], ["M9", 41.600, 2.000], ["M9", 41.600, 6.000], ["M9", 41.600, 10.000],
  ["M9", 54.400, 40.000], ["M9", 54.400, 44.000], ["M9", 54.400, 48.000], ["M9", 54.400, 52.000], ["M9", 54.400, 56.000], ["M9", 54.400, 60.000], ["M9", 48.000, 40.000], ["M9", 48.000, 44.000], ["M9", 48.000, 48.000], ["M9", 48.000, 52.000], ["M9", 48.000, 56.000], ["M9", 48.000, 60.000], ["M9", 41.600, 40.000], ["M9", 41.600, 44.000], ["M9", 41.600, 48.000], ["M9", 41.600, 52.000], ["M9", 41.600, 56.000], ["M9", 41.600, 60.000],
  ["M9", 54.400, 90.000], ["M9", 54.400, 94.000], ["M9", 54.400, 98.000], ["M9", 54.400, 102.000], ["M9", 54.400, 106.000], ["M9", 54.400, 110.000], ["M9", 48.000, 90.000], ["M9", 48.000, 94.000], ["M9", 48.000, 98.000], ["M9", 48.000, 102.000], ["M9", 48.000, 106.000], ["M9", 48.000, 110.000], ["M9", 41.600, 90.000], ["M9", 41.600, 94.000], ["M9", 41.600, 98.000], ["M9", 41.600, 102.000], ["M9", 41.600, 106.000], ["M9", 41.600, 110.000],
  ["M9", 54.400, 140.000], ["M9", 54.400, 144.000], ["M9", 54.400, 148.000], ["M9", 54.400, 152.000], ["M9", 54.400, 156.000], ["M9", 54.400, 160.000], ["M9", 48.000, 140.000], ["M9", 48.000, 144.000], ["M9", 48.000, 148.000], ["M9", 48.000, 152.000], ["M9", 48.000, 156.000], ["M9", 48.000, 160.000], ["M9", 41.600, 140.000], ["M9", 41.600, 144.000], ["M9", 41.600, 148.000], ["M9", 41.600, 152.000], ["M9", 41.600, 156.000], ["M9", 41.600, 160.000],
  ["M9", 54.400, 190.000], ["M9", 54.400, 194.000], ["M9", 54.400, 198.000], ["M9", 54.400, 202.000], ["M9", 54.400, 206.000], ["M9", 54.400, 210.000], ["M9", 48.000, 190.000], ["M9", 48.000, 194.000], ["M9", 48.000, 198.000], ["M9", 48.000, 202.000], ["M9", 48.000, 206.000], ["M9", 48.000, 210.000], ["M9", 41.600, 190.000], ["M9", 41.600, 194.000], ["M9", 41.600, 198.000], ["M9", 41.600, 202.000], ["M9", 41.600, 206.000], ["M9", 41.600, 210.000],
  ["M9", 105.600, 2.000], ["M9", 105.600, 6.000], ["M9", 105.600, 10.000], ["M9", 99.200, 2.000], ["M9", 99.200, 6.000], ["M9", 99.200, 10.000], ["M9", 92.800, 2.000], ["M9", 92.800, 6.000], ["M9", 92.800, 10.000],
  ["M9", 105.600, 40.000], ["M9", 105.600, 44.000], ["M9", 105.600, 48.000], ["M9", 105.600, 52.000], ["M9", 105.600, 56.000], ["M9", 105.600, 60.000], ["M9", 99.200, 40.000], ["M9", 99.200, 44.000], ["M9", 99.200, 48.000], ["M9", 99.200, 52.000], ["M9", 99.200, 56.000], ["M9", 99.200, 60.000], ["M9", 92.800, 40.000], ["M9", 92.800, 44.000], ["M9", 92.800, 48.000], ["M9", 92.800, 52.000], ["M9", 92.800, 56.000], ["M9", 92.800, 60.000],
  ["M9", 105.600, 90.000], ["M9", 105.600, 94.000], ["M9", 105.600, 98.000], ["M9", 105.600, 102.000], ["M9", 105.600, 106.000], ["M9", 105.600, 110.000], ["M9", 99.200, 90.000], ["M9", 99.200, 94.000], ["M9", 99.200, 98.000], ["M9", 99.200, 102.000], ["M9", 99.200, 106.000], ["M9", 99.200, 110.000], ["M9", 92.800, 90.000], ["M9", 92.800, 94.000], ["M9", 92.800, 98.000], ["M9", 92.800, 102.000], ["M9", 92.800, 106.000], ["M9", 92.800, 110.000],
  ["M9", 105.600, 140.000], ["M9", 105.600, 144.000], ["M9", 105.600, 148.000], ["M9", 105.600, 152.000], ["M9", 105.600, 156.000], ["M9", 105.600, 160.000], ["M9", 99.200, 140.000], ["M9", 99.200, 144.000], ["M9", 99.200, 148.000], ["M9", 99.200, 152.000], ["M9", 99.200, 156.000], ["M9", 99.200, 160.000], ["M9", 92.800, 140.000], ["M9", 92.800, 144.000], ["M9", 92.800, 148.000], ["M9", 92.800, 152.000], ["M9", 92.800, 156.000], ["M9", 92.800, 160.000],
  ["M9", 105.600, 190.000], ["M9", 105.600, 194.000], ["M9", 105.600, 198.000], ["M9", 105.600, 202.000], ["M9", 105.600, 206.000], ["M9", 105.600, 210.000], ["M9", 99.200, 190.000], ["M9", 99.200, 194.000], ["M9", 99.200, 198.000], ["M9", 99.200, 202.000], ["M9", 99.200, 206.000], ["M9", 99.200, 210.000], ["M9", 92.800, 190.000], ["M9", 92.800, 194.000], ["M9", 92.800, 198.000], ["M9", 92.800, 202.000], ["M9", 92.800, 206.000], ["M9", 92.800, 210.000],
  ["M9", 156.800, 2.000], ["M9", 156.800, 6.000], ["M9", 156.800, 10.000], ["M9", 150.400, 2.000], ["M9", 150.400, 6.000], ["M9", 150.400, 10.000], ["M9", 144.000, 2.000], ["M9", 144.000, 6.000], ["M9", 144.000, 10.000],
  ["M9", 156.800, 40.000], ["M9", 156.800, 44.000], ["M9", 156.800, 48.000], ["M9", 156.800, 52.000], ["M9", 156.800, 56.000], ["M9", 156.800, 60.000], ["M9", 150.400, 40.000], ["M9", 150.400, 44.000], ["M9", 150.400, 48.000], ["M9", 150.400, 52.000], ["M9", 150.400, 56.000], ["M9", 150.400, 60.000], ["M9", 144.000, 40.000], ["M9", 144.000, 44.000], ["M9", 144.000, 48.000], ["M9", 144.000, 52.000], ["M9", 144.000, 56.000], ["M9", 144.000, 60.000],
  ["M9", 156.800, 90.000], ["M9", 156.800, 94.000], ["M9", 156.800, 98.000], ["M9", 156.800, 102.000], ["M9", 156.800, 106.000], ["M9", 156.800, 110.000], ["M9", 150.400, 90.000], ["M9", 150.400, 94.000], ["M9", 150.400, 98.000], ["M9", 150.400, 102.000], ["M9", 150.400, 106.000], ["M9", 150.400, 110.000], ["M9", 144.000, 90.000], ["M9", 144.000, 94.000], ["M9", 144.000, 98.000], ["M9", 144.000, 102.000], ["M9", 144.000, 106.000], ["M9", 144.000, 110.000],
  ["M9", 208.000, 2.000], ["M9", 208.000, 6.000], ["M9", 208.000, 10.000], ["M9", 201.600, 2.000], ["M9", 201.600, 6.000], ["M9", 201.600, 10.000], ["M9", 195.200, 2.000], ["M9", 195.200, 6.000], ["M9", 195.200, 10.000],
  ["M9", 208.000, 40.000], ["M9", 208.000, 44.000], ["M9", 208.000, 48.000], ["M9", 208.000, 52.000], ["M9", 208.000, 56.000], ["M9", 208.000, 60.000], ["M9", 201.600, 40.000], ["M9", 201.600, 44.000], ["M9", 201.600, 48.000], ["M9", 201.600, 52.000], ["M9", 201.600, 56.000], ["M9", 201.600, 60.000], ["M9", 195.200, 40.000], ["M9", 195.200, 44.000], ["M9", 195.200, 48.000], ["M9", 195.200, 52.000], ["M9", 195.200, 56.000], ["M9", 195.200, 60.000],
  ["M9", 208.000, 90.000], ["M9", 208.000, 94.000], ["M9", 208.000, 98.000], ["M9", 208.000, 102.000], ["M9", 208.000, 106.000], ["M9", 208.000, 110.000], ["M9", 201.600, 90.000], ["M9", 201.600, 94.000], ["M9", 201.600, 98.000], ["M9", 201.600, 102.000], ["M9", 201.600, 106.000], ["M9", 201.600, 110.000], ["M9", 195.200, 90.000], ["M9", 195.200, 94.000], ["M9", 195.200, 98.000], ["M9", 195.200, 102.000], ["M9", 195.200, 106.000], ["M9", 195.200, 110.000],
]
