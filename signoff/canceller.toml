include = "signoff/canceller.limits.toml"
design = "design.json"

[files]
synth = "build/synth/canceller.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[power]
# Feed points: the chip's M9 straps, each rail every 21.6 um (VDD from x = 5.4 um, VSS from x = 16.2 um),
# cross the M8 supply pins
sources.VDD = [
  ["M8", 5.4, 8.96], ["M8", 27.0, 8.96], ["M8", 48.6, 8.96], ["M8", 70.2, 8.96], ["M8", 91.8, 8.96], ["M8", 113.4, 8.96],
  ["M8", 5.4, 30.56], ["M8", 27.0, 30.56], ["M8", 48.6, 30.56], ["M8", 70.2, 30.56], ["M8", 91.8, 30.56], ["M8", 113.4, 30.56],
  ["M8", 5.4, 52.16], ["M8", 27.0, 52.16], ["M8", 48.6, 52.16], ["M8", 70.2, 52.16], ["M8", 91.8, 52.16], ["M8", 113.4, 52.16],
  ["M8", 5.4, 73.76], ["M8", 27.0, 73.76], ["M8", 48.6, 73.76], ["M8", 70.2, 73.76], ["M8", 91.8, 73.76], ["M8", 113.4, 73.76],
  ["M8", 5.4, 95.36], ["M8", 27.0, 95.36], ["M8", 48.6, 95.36], ["M8", 70.2, 95.36], ["M8", 91.8, 95.36], ["M8", 113.4, 95.36],
  ["M8", 5.4, 116.96], ["M8", 27.0, 116.96], ["M8", 48.6, 116.96], ["M8", 70.2, 116.96], ["M8", 91.8, 116.96], ["M8", 113.4, 116.96],
  ["M8", 5.4, 138.56], ["M8", 27.0, 138.56], ["M8", 48.6, 138.56], ["M8", 70.2, 138.56], ["M8", 91.8, 138.56], ["M8", 113.4, 138.56],
  ["M8", 5.4, 160.16], ["M8", 27.0, 160.16], ["M8", 48.6, 160.16], ["M8", 70.2, 160.16], ["M8", 91.8, 160.16], ["M8", 113.4, 160.16],
  ["M8", 5.4, 181.76], ["M8", 27.0, 181.76], ["M8", 48.6, 181.76], ["M8", 70.2, 181.76], ["M8", 91.8, 181.76], ["M8", 113.4, 181.76],
  ["M8", 5.4, 203.36], ["M8", 27.0, 203.36], ["M8", 48.6, 203.36], ["M8", 70.2, 203.36], ["M8", 91.8, 203.36], ["M8", 113.4, 203.36],
  ["M8", 5.4, 224.96], ["M8", 27.0, 224.96], ["M8", 48.6, 224.96], ["M8", 70.2, 224.96], ["M8", 91.8, 224.96], ["M8", 113.4, 224.96],
]
sources.VSS = [
  ["M8", 16.2, 6.16], ["M8", 37.8, 6.16], ["M8", 59.4, 6.16], ["M8", 81.0, 6.16], ["M8", 102.6, 6.16], ["M8", 16.2, 27.76],
  ["M8", 37.8, 27.76], ["M8", 59.4, 27.76], ["M8", 81.0, 27.76], ["M8", 102.6, 27.76], ["M8", 16.2, 49.36], ["M8", 37.8, 49.36],
  ["M8", 59.4, 49.36], ["M8", 81.0, 49.36], ["M8", 102.6, 49.36], ["M8", 16.2, 70.96], ["M8", 37.8, 70.96], ["M8", 59.4, 70.96],
  ["M8", 81.0, 70.96], ["M8", 102.6, 70.96], ["M8", 16.2, 92.56], ["M8", 37.8, 92.56], ["M8", 59.4, 92.56], ["M8", 81.0, 92.56],
  ["M8", 102.6, 92.56], ["M8", 16.2, 114.16], ["M8", 37.8, 114.16], ["M8", 59.4, 114.16], ["M8", 81.0, 114.16], ["M8", 102.6, 114.16],
  ["M8", 16.2, 135.76], ["M8", 37.8, 135.76], ["M8", 59.4, 135.76], ["M8", 81.0, 135.76], ["M8", 102.6, 135.76], ["M8", 16.2, 157.36],
  ["M8", 37.8, 157.36], ["M8", 59.4, 157.36], ["M8", 81.0, 157.36], ["M8", 102.6, 157.36], ["M8", 16.2, 178.96], ["M8", 37.8, 178.96],
  ["M8", 59.4, 178.96], ["M8", 81.0, 178.96], ["M8", 102.6, 178.96], ["M8", 16.2, 200.56], ["M8", 37.8, 200.56], ["M8", 59.4, 200.56],
  ["M8", 81.0, 200.56], ["M8", 102.6, 200.56], ["M8", 16.2, 222.16], ["M8", 37.8, 222.16], ["M8", 59.4, 222.16], ["M8", 81.0, 222.16],
  ["M8", 102.6, 222.16],
]

[[mode]]
name = "func"
sdc = ["constraints/canceller_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/canceller_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config.request", "u_ring.u_config.acknowledge", "u_ring.u_status.request", "u_ring.u_status.acknowledge"]
reason = "toggle handshakes of the configuration and status crossings, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters every domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config.transfer_*"]
reason = "the transfer register holds still while its request toggles, and the compute side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status.holding"]
reason = "the holding register holds still while its request toggles, and the ring side loads it on the synchronized request"
