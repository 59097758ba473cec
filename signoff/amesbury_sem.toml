# Amesbury-SEM top level
include = "signoff/amesbury_sem.limits.toml"
design = "designs/amesbury_sem.json"
patience = 3

[files]
synth = "build/amesbury_sem/synth/amesbury_sem.v"
def = "build/amesbury_sem/final.def"
gds = "build/amesbury_sem/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amesbury_sem.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amesbury_sem.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ctx_engine"
lef = "build/ctx_engine/ctx_engine.lef"
gds = "build/ctx_engine/final.gds"
lib = { slow = "build/ctx_engine/ctx_engine_slow.lib", fast = "build/ctx_engine/ctx_engine_fast.lib", typical = "build/ctx_engine/ctx_engine_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.crossing_request", "u_bridge.crossing_ack", "u_bridge.core_ready"]
reason = "request and acknowledge of the four-phase APB handshake, and the core's ready flag, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.crossing_write", "u_apb_regs.crossing_target", "u_apb_regs.crossing_address", "u_apb_regs.crossing_write_data"]
to = ["u_bridge.access_write", "u_bridge.access_port", "u_bridge.access_top", "u_bridge.access_address", "u_bridge.access_write_data"]
reason = "access held stable while the request is high; the core side loads it only in the cycle that the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.crossing_read_data", "u_bridge.crossing_error"]
to = ["u_apb_regs.apb_prdata", "u_apb_regs.apb_pslverr"]
reason = "read data and error held stable from before the acknowledge until the request falls; the APB side loads them only once the synchronized acknowledge is seen"

# Supply bumps: 16 um pads on a 50 um pitch for each rail, ground half a pitch off the supply; each pad feeds
# the M9 straps of its rail under it at four points (written by make amesbury_sem-bumps)
[power]
mode = "func"
sources.VDD = [
  ["M9", 22.750, 19.000],
  ["M9", 22.750, 23.000],
  ["M9", 22.750, 27.000],
  ["M9", 22.750, 31.000],
  ["M9", 72.750, 19.000],
  ["M9", 72.750, 23.000],
  ["M9", 72.750, 27.000],
  ["M9", 72.750, 31.000],
  ["M9", 122.750, 19.000],
  ["M9", 122.750, 23.000],
  ["M9", 122.750, 27.000],
  ["M9", 122.750, 31.000],
  ["M9", 172.750, 19.000],
  ["M9", 172.750, 23.000],
  ["M9", 172.750, 27.000],
  ["M9", 172.750, 31.000],
  ["M9", 222.750, 19.000],
  ["M9", 222.750, 23.000],
  ["M9", 222.750, 27.000],
  ["M9", 222.750, 31.000],
  ["M9", 272.750, 19.000],
  ["M9", 272.750, 23.000],
  ["M9", 272.750, 27.000],
  ["M9", 272.750, 31.000],
  ["M9", 322.750, 19.000],
  ["M9", 322.750, 23.000],
  ["M9", 322.750, 27.000],
  ["M9", 322.750, 31.000],
  ["M9", 372.750, 19.000],
  ["M9", 372.750, 23.000],
  ["M9", 372.750, 27.000],
  ["M9", 372.750, 31.000],
  ["M9", 422.750, 19.000],
  ["M9", 422.750, 23.000],
  ["M9", 422.750, 27.000],
  ["M9", 422.750, 31.000],
  ["M9", 472.750, 19.000],
  ["M9", 472.750, 23.000],
  ["M9", 472.750, 27.000],
  ["M9", 472.750, 31.000],
  ["M9", 522.750, 19.000],
  ["M9", 522.750, 23.000],
  ["M9", 522.750, 27.000],
  ["M9", 522.750, 31.000],
  ["M9", 572.750, 19.000],
  ["M9", 572.750, 23.000],
  ["M9", 572.750, 27.000],
  ["M9", 572.750, 31.000],
  ["M9", 622.750, 19.000],
  ["M9", 622.750, 23.000],
  ["M9", 622.750, 27.000],
  ["M9", 622.750, 31.000],
  ["M9", 672.750, 19.000],
  ["M9", 672.750, 23.000],
  ["M9", 672.750, 27.000],
  ["M9", 672.750, 31.000],
  ["M9", 22.750, 69.000],
  ["M9", 22.750, 73.000],
  ["M9", 22.750, 77.000],
  ["M9", 22.750, 81.000],
  ["M9", 72.750, 69.000],
  ["M9", 72.750, 73.000],
  ["M9", 72.750, 77.000],
  ["M9", 72.750, 81.000],
  ["M9", 122.750, 69.000],
  ["M9", 122.750, 73.000],
  ["M9", 122.750, 77.000],
  ["M9", 122.750, 81.000],
  ["M9", 172.750, 69.000],
  ["M9", 172.750, 73.000],
  ["M9", 172.750, 77.000],
  ["M9", 172.750, 81.000],
  ["M9", 222.750, 69.000],
  ["M9", 222.750, 73.000],
  ["M9", 222.750, 77.000],
  ["M9", 222.750, 81.000],
  ["M9", 272.750, 69.000],
  ["M9", 272.750, 73.000],
  ["M9", 272.750, 77.000],
  ["M9", 272.750, 81.000],
  ["M9", 322.750, 69.000],
  ["M9", 322.750, 73.000],
  ["M9", 322.750, 77.000],
  ["M9", 322.750, 81.000],
  ["M9", 372.750, 69.000],
  ["M9", 372.750, 73.000],
  ["M9", 372.750, 77.000],
  ["M9", 372.750, 81.000],
  ["M9", 422.750, 69.000],
  ["M9", 422.750, 73.000],
  ["M9", 422.750, 77.000],
  ["M9", 422.750, 81.000],
  ["M9", 472.750, 69.000],
  ["M9", 472.750, 73.000],
  ["M9", 472.750, 77.000],
  ["M9", 472.750, 81.000],
  ["M9", 522.750, 69.000],
  ["M9", 522.750, 73.000],
  ["M9", 522.750, 77.000],
  ["M9", 522.750, 81.000],
  ["M9", 572.750, 69.000],
  ["M9", 572.750, 73.000],
  ["M9", 572.750, 77.000],
  ["M9", 572.750, 81.000],
  ["M9", 622.750, 69.000],
  ["M9", 622.750, 73.000],
  ["M9", 622.750, 77.000],
  ["M9", 622.750, 81.000],
  ["M9", 672.750, 69.000],
  ["M9", 672.750, 73.000],
  ["M9", 672.750, 77.000],
  ["M9", 672.750, 81.000],
  ["M9", 22.750, 119.000],
  ["M9", 22.750, 123.000],
  ["M9", 22.750, 127.000],
  ["M9", 22.750, 131.000],
  ["M9", 72.750, 119.000],
  ["M9", 72.750, 123.000],
  ["M9", 72.750, 127.000],
  ["M9", 72.750, 131.000],
  ["M9", 122.750, 119.000],
  ["M9", 122.750, 123.000],
  ["M9", 122.750, 127.000],
  ["M9", 122.750, 131.000],
  ["M9", 172.750, 119.000],
  ["M9", 172.750, 123.000],
  ["M9", 172.750, 127.000],
  ["M9", 172.750, 131.000],
  ["M9", 222.750, 119.000],
  ["M9", 222.750, 123.000],
  ["M9", 222.750, 127.000],
  ["M9", 222.750, 131.000],
  ["M9", 272.750, 119.000],
  ["M9", 272.750, 123.000],
  ["M9", 272.750, 127.000],
  ["M9", 272.750, 131.000],
  ["M9", 322.750, 119.000],
  ["M9", 322.750, 123.000],
  ["M9", 322.750, 127.000],
  ["M9", 322.750, 131.000],
  ["M9", 372.750, 119.000],
  ["M9", 372.750, 123.000],
  ["M9", 372.750, 127.000],
  ["M9", 372.750, 131.000],
  ["M9", 422.750, 119.000],
  ["M9", 422.750, 123.000],
  ["M9", 422.750, 127.000],
  ["M9", 422.750, 131.000],
  ["M9", 472.750, 119.000],
  ["M9", 472.750, 123.000],
  ["M9", 472.750, 127.000],
  ["M9", 472.750, 131.000],
  ["M9", 522.750, 119.000],
  ["M9", 522.750, 123.000],
  ["M9", 522.750, 127.000],
  ["M9", 522.750, 131.000],
  ["M9", 572.750, 119.000],
  ["M9", 572.750, 123.000],
  ["M9", 572.750, 127.000],
  ["M9", 572.750, 131.000],
  ["M9", 622.750, 119.000],
  ["M9", 622.750, 123.000],
  ["M9", 622.750, 127.000],
  ["M9", 622.750, 131.000],
  ["M9", 672.750, 119.000],
  ["M9", 672.750, 123.000],
  ["M9", 672.750, 127.000],
  ["M9", 672.750, 131.000],
  ["M9", 22.750, 169.000],
  ["M9", 22.750, 173.000],
  ["M9", 22.750, 177.000],
  ["M9", 22.750, 181.000],
  ["M9", 72.750, 169.000],
  ["M9", 72.750, 173.000],
  ["M9", 72.750, 177.000],
  ["M9", 72.750, 181.000],
  ["M9", 122.750, 169.000],
  ["M9", 122.750, 173.000],
  ["M9", 122.750, 177.000],
  ["M9", 122.750, 181.000],
  ["M9", 172.750, 169.000],
  ["M9", 172.750, 173.000],
  ["M9", 172.750, 177.000],
  ["M9", 172.750, 181.000],
  ["M9", 222.750, 169.000],
  ["M9", 222.750, 173.000],
  ["M9", 222.750, 177.000],
  ["M9", 222.750, 181.000],
  ["M9", 272.750, 169.000],
  ["M9", 272.750, 173.000],
  ["M9", 272.750, 177.000],
  ["M9", 272.750, 181.000],
  ["M9", 322.750, 169.000],
  ["M9", 322.750, 173.000],
  ["M9", 322.750, 177.000],
  ["M9", 322.750, 181.000],
  ["M9", 372.750, 169.000],
  ["M9", 372.750, 173.000],
  ["M9", 372.750, 177.000],
  ["M9", 372.750, 181.000],
  ["M9", 422.750, 169.000],
  ["M9", 422.750, 173.000],
  ["M9", 422.750, 177.000],
  ["M9", 422.750, 181.000],
  ["M9", 472.750, 169.000],
  ["M9", 472.750, 173.000],
  ["M9", 472.750, 177.000],
  ["M9", 472.750, 181.000],
  ["M9", 522.750, 169.000],
  ["M9", 522.750, 173.000],
  ["M9", 522.750, 177.000],
  ["M9", 522.750, 181.000],
  ["M9", 572.750, 169.000],
  ["M9", 572.750, 173.000],
  ["M9", 572.750, 177.000],
  ["M9", 572.750, 181.000],
  ["M9", 622.750, 169.000],
  ["M9", 622.750, 173.000],
  ["M9", 622.750, 177.000],
  ["M9", 622.750, 181.000],
  ["M9", 672.750, 169.000],
  ["M9", 672.750, 173.000],
  ["M9", 672.750, 177.000],
  ["M9", 672.750, 181.000],
  ["M9", 22.750, 219.000],
  ["M9", 22.750, 223.000],
  ["M9", 22.750, 227.000],
  ["M9", 22.750, 231.000],
  ["M9", 72.750, 219.000],
  ["M9", 72.750, 223.000],
  ["M9", 72.750, 227.000],
  ["M9", 72.750, 231.000],
  ["M9", 122.750, 219.000],
  ["M9", 122.750, 223.000],
  ["M9", 122.750, 227.000],
  ["M9", 122.750, 231.000],
  ["M9", 172.750, 219.000],
  ["M9", 172.750, 223.000],
  ["M9", 172.750, 227.000],
  ["M9", 172.750, 231.000],
  ["M9", 222.750, 219.000],
  ["M9", 222.750, 223.000],
  ["M9", 222.750, 227.000],
  ["M9", 222.750, 231.000],
  ["M9", 272.750, 219.000],
  ["M9", 272.750, 223.000],
  ["M9", 272.750, 227.000],
  ["M9", 272.750, 231.000],
  ["M9", 322.750, 219.000],
  ["M9", 322.750, 223.000],
  ["M9", 322.750, 227.000],
  ["M9", 322.750, 231.000],
  ["M9", 372.750, 219.000],
  ["M9", 372.750, 223.000],
  ["M9", 372.750, 227.000],
  ["M9", 372.750, 231.000],
  ["M9", 422.750, 219.000],
  ["M9", 422.750, 223.000],
  ["M9", 422.750, 227.000],
  ["M9", 422.750, 231.000],
  ["M9", 472.750, 219.000],
  ["M9", 472.750, 223.000],
  ["M9", 472.750, 227.000],
  ["M9", 472.750, 231.000],
  ["M9", 522.750, 219.000],
  ["M9", 522.750, 223.000],
  ["M9", 522.750, 227.000],
  ["M9", 522.750, 231.000],
  ["M9", 572.750, 219.000],
  ["M9", 572.750, 223.000],
  ["M9", 572.750, 227.000],
  ["M9", 572.750, 231.000],
  ["M9", 622.750, 219.000],
  ["M9", 622.750, 223.000],
  ["M9", 622.750, 227.000],
  ["M9", 622.750, 231.000],
  ["M9", 672.750, 219.000],
  ["M9", 672.750, 223.000],
  ["M9", 672.750, 227.000],
  ["M9", 672.750, 231.000],
  ["M9", 22.750, 269.000],
  ["M9", 22.750, 273.000],
  ["M9", 22.750, 277.000],
  ["M9", 22.750, 281.000],
  ["M9", 72.750, 269.000],
  ["M9", 72.750, 273.000],
  ["M9", 72.750, 277.000],
  ["M9", 72.750, 281.000],
  ["M9", 122.750, 269.000],
  ["M9", 122.750, 273.000],
  ["M9", 122.750, 277.000],
  ["M9", 122.750, 281.000],
  ["M9", 172.750, 269.000],
  ["M9", 172.750, 273.000],
  ["M9", 172.750, 277.000],
  ["M9", 172.750, 281.000],
  ["M9", 222.750, 269.000],
  ["M9", 222.750, 273.000],
  ["M9", 222.750, 277.000],
  ["M9", 222.750, 281.000],
  ["M9", 272.750, 269.000],
  ["M9", 272.750, 273.000],
  ["M9", 272.750, 277.000],
  ["M9", 272.750, 281.000],
  ["M9", 322.750, 269.000],
  ["M9", 322.750, 273.000],
  ["M9", 322.750, 277.000],
  ["M9", 322.750, 281.000],
  ["M9", 372.750, 269.000],
  ["M9", 372.750, 273.000],
  ["M9", 372.750, 277.000],
  ["M9", 372.750, 281.000],
  ["M9", 422.750, 269.000],
  ["M9", 422.750, 273.000],
  ["M9", 422.750, 277.000],
  ["M9", 422.750, 281.000],
  ["M9", 472.750, 269.000],
  ["M9", 472.750, 273.000],
  ["M9", 472.750, 277.000],
  ["M9", 472.750, 281.000],
  ["M9", 522.750, 269.000],
  ["M9", 522.750, 273.000],
  ["M9", 522.750, 277.000],
  ["M9", 522.750, 281.000],
  ["M9", 572.750, 269.000],
  ["M9", 572.750, 273.000],
  ["M9", 572.750, 277.000],
  ["M9", 572.750, 281.000],
  ["M9", 622.750, 269.000],
  ["M9", 622.750, 273.000],
  ["M9", 622.750, 277.000],
  ["M9", 622.750, 281.000],
  ["M9", 672.750, 269.000],
  ["M9", 672.750, 273.000],
  ["M9", 672.750, 277.000],
  ["M9", 672.750, 281.000],
  ["M9", 22.750, 319.000],
  ["M9", 22.750, 323.000],
  ["M9", 22.750, 327.000],
  ["M9", 22.750, 331.000],
  ["M9", 72.750, 319.000],
  ["M9", 72.750, 323.000],
  ["M9", 72.750, 327.000],
  ["M9", 72.750, 331.000],
  ["M9", 122.750, 319.000],
  ["M9", 122.750, 323.000],
  ["M9", 122.750, 327.000],
  ["M9", 122.750, 331.000],
  ["M9", 172.750, 319.000],
  ["M9", 172.750, 323.000],
  ["M9", 172.750, 327.000],
  ["M9", 172.750, 331.000],
  ["M9", 222.750, 319.000],
  ["M9", 222.750, 323.000],
  ["M9", 222.750, 327.000],
  ["M9", 222.750, 331.000],
  ["M9", 272.750, 319.000],
  ["M9", 272.750, 323.000],
  ["M9", 272.750, 327.000],
  ["M9", 272.750, 331.000],
  ["M9", 322.750, 319.000],
  ["M9", 322.750, 323.000],
  ["M9", 322.750, 327.000],
  ["M9", 322.750, 331.000],
  ["M9", 372.750, 319.000],
  ["M9", 372.750, 323.000],
  ["M9", 372.750, 327.000],
  ["M9", 372.750, 331.000],
  ["M9", 422.750, 319.000],
  ["M9", 422.750, 323.000],
  ["M9", 422.750, 327.000],
  ["M9", 422.750, 331.000],
  ["M9", 472.750, 319.000],
  ["M9", 472.750, 323.000],
  ["M9", 472.750, 327.000],
  ["M9", 472.750, 331.000],
  ["M9", 522.750, 319.000],
  ["M9", 522.750, 323.000],
  ["M9", 522.750, 327.000],
  ["M9", 522.750, 331.000],
  ["M9", 572.750, 319.000],
  ["M9", 572.750, 323.000],
  ["M9", 572.750, 327.000],
  ["M9", 572.750, 331.000],
  ["M9", 622.750, 319.000],
  ["M9", 622.750, 323.000],
  ["M9", 622.750, 327.000],
  ["M9", 622.750, 331.000],
  ["M9", 672.750, 319.000],
  ["M9", 672.750, 323.000],
  ["M9", 672.750, 327.000],
  ["M9", 672.750, 331.000],
]
sources.VSS = [
  ["M9", 54.000, 44.000],
  ["M9", 54.000, 48.000],
  ["M9", 54.000, 52.000],
  ["M9", 54.000, 56.000],
  ["M9", 104.000, 44.000],
  ["M9", 104.000, 48.000],
  ["M9", 104.000, 52.000],
  ["M9", 104.000, 56.000],
  ["M9", 154.000, 44.000],
  ["M9", 154.000, 48.000],
  ["M9", 154.000, 52.000],
  ["M9", 154.000, 56.000],
  ["M9", 204.000, 44.000],
  ["M9", 204.000, 48.000],
  ["M9", 204.000, 52.000],
  ["M9", 204.000, 56.000],
  ["M9", 254.000, 44.000],
  ["M9", 254.000, 48.000],
  ["M9", 254.000, 52.000],
  ["M9", 254.000, 56.000],
  ["M9", 304.000, 44.000],
  ["M9", 304.000, 48.000],
  ["M9", 304.000, 52.000],
  ["M9", 304.000, 56.000],
  ["M9", 354.000, 44.000],
  ["M9", 354.000, 48.000],
  ["M9", 354.000, 52.000],
  ["M9", 354.000, 56.000],
  ["M9", 404.000, 44.000],
  ["M9", 404.000, 48.000],
  ["M9", 404.000, 52.000],
  ["M9", 404.000, 56.000],
  ["M9", 454.000, 44.000],
  ["M9", 454.000, 48.000],
  ["M9", 454.000, 52.000],
  ["M9", 454.000, 56.000],
  ["M9", 504.000, 44.000],
  ["M9", 504.000, 48.000],
  ["M9", 504.000, 52.000],
  ["M9", 504.000, 56.000],
  ["M9", 554.000, 44.000],
  ["M9", 554.000, 48.000],
  ["M9", 554.000, 52.000],
  ["M9", 554.000, 56.000],
  ["M9", 604.000, 44.000],
  ["M9", 604.000, 48.000],
  ["M9", 604.000, 52.000],
  ["M9", 604.000, 56.000],
  ["M9", 654.000, 44.000],
  ["M9", 654.000, 48.000],
  ["M9", 654.000, 52.000],
  ["M9", 654.000, 56.000],
  ["M9", 704.000, 44.000],
  ["M9", 704.000, 48.000],
  ["M9", 704.000, 52.000],
  ["M9", 704.000, 56.000],
  ["M9", 54.000, 94.000],
  ["M9", 54.000, 98.000],
  ["M9", 54.000, 102.000],
  ["M9", 54.000, 106.000],
  ["M9", 104.000, 94.000],
  ["M9", 104.000, 98.000],
  ["M9", 104.000, 102.000],
  ["M9", 104.000, 106.000],
  ["M9", 154.000, 94.000],
  ["M9", 154.000, 98.000],
  ["M9", 154.000, 102.000],
  ["M9", 154.000, 106.000],
  ["M9", 204.000, 94.000],
  ["M9", 204.000, 98.000],
  ["M9", 204.000, 102.000],
  ["M9", 204.000, 106.000],
  ["M9", 254.000, 94.000],
  ["M9", 254.000, 98.000],
  ["M9", 254.000, 102.000],
  ["M9", 254.000, 106.000],
  ["M9", 304.000, 94.000],
  ["M9", 304.000, 98.000],
  ["M9", 304.000, 102.000],
  ["M9", 304.000, 106.000],
  ["M9", 354.000, 94.000],
  ["M9", 354.000, 98.000],
  ["M9", 354.000, 102.000],
  ["M9", 354.000, 106.000],
  ["M9", 404.000, 94.000],
  ["M9", 404.000, 98.000],
  ["M9", 404.000, 102.000],
  ["M9", 404.000, 106.000],
  ["M9", 454.000, 94.000],
  ["M9", 454.000, 98.000],
  ["M9", 454.000, 102.000],
  ["M9", 454.000, 106.000],
  ["M9", 504.000, 94.000],
  ["M9", 504.000, 98.000],
  ["M9", 504.000, 102.000],
  ["M9", 504.000, 106.000],
  ["M9", 554.000, 94.000],
  ["M9", 554.000, 98.000],
  ["M9", 554.000, 102.000],
  ["M9", 554.000, 106.000],
  ["M9", 604.000, 94.000],
  ["M9", 604.000, 98.000],
  ["M9", 604.000, 102.000],
  ["M9", 604.000, 106.000],
  ["M9", 654.000, 94.000],
  ["M9", 654.000, 98.000],
  ["M9", 654.000, 102.000],
  ["M9", 654.000, 106.000],
  ["M9", 704.000, 94.000],
  ["M9", 704.000, 98.000],
  ["M9", 704.000, 102.000],
  ["M9", 704.000, 106.000],
  ["M9", 54.000, 144.000],
  ["M9", 54.000, 148.000],
  ["M9", 54.000, 152.000],
  ["M9", 54.000, 156.000],
  ["M9", 104.000, 144.000],
  ["M9", 104.000, 148.000],
  ["M9", 104.000, 152.000],
  ["M9", 104.000, 156.000],
  ["M9", 154.000, 144.000],
  ["M9", 154.000, 148.000],
  ["M9", 154.000, 152.000],
  ["M9", 154.000, 156.000],
  ["M9", 204.000, 144.000],
  ["M9", 204.000, 148.000],
  ["M9", 204.000, 152.000],
  ["M9", 204.000, 156.000],
  ["M9", 254.000, 144.000],
  ["M9", 254.000, 148.000],
  ["M9", 254.000, 152.000],
  ["M9", 254.000, 156.000],
  ["M9", 304.000, 144.000],
  ["M9", 304.000, 148.000],
  ["M9", 304.000, 152.000],
  ["M9", 304.000, 156.000],
  ["M9", 354.000, 144.000],
  ["M9", 354.000, 148.000],
  ["M9", 354.000, 152.000],
  ["M9", 354.000, 156.000],
  ["M9", 404.000, 144.000],
  ["M9", 404.000, 148.000],
  ["M9", 404.000, 152.000],
  ["M9", 404.000, 156.000],
  ["M9", 454.000, 144.000],
  ["M9", 454.000, 148.000],
  ["M9", 454.000, 152.000],
  ["M9", 454.000, 156.000],
  ["M9", 504.000, 144.000],
  ["M9", 504.000, 148.000],
  ["M9", 504.000, 152.000],
  ["M9", 504.000, 156.000],
  ["M9", 554.000, 144.000],
  ["M9", 554.000, 148.000],
  ["M9", 554.000, 152.000],
  ["M9", 554.000, 156.000],
  ["M9", 604.000, 144.000],
  ["M9", 604.000, 148.000],
  ["M9", 604.000, 152.000],
  ["M9", 604.000, 156.000],
  ["M9", 654.000, 144.000],
  ["M9", 654.000, 148.000],
  ["M9", 654.000, 152.000],
  ["M9", 654.000, 156.000],
  ["M9", 704.000, 144.000],
  ["M9", 704.000, 148.000],
  ["M9", 704.000, 152.000],
  ["M9", 704.000, 156.000],
  ["M9", 54.000, 194.000],
  ["M9", 54.000, 198.000],
  ["M9", 54.000, 202.000],
  ["M9", 54.000, 206.000],
  ["M9", 104.000, 194.000],
  ["M9", 104.000, 198.000],
  ["M9", 104.000, 202.000],
  ["M9", 104.000, 206.000],
  ["M9", 154.000, 194.000],
  ["M9", 154.000, 198.000],
  ["M9", 154.000, 202.000],
  ["M9", 154.000, 206.000],
  ["M9", 204.000, 194.000],
  ["M9", 204.000, 198.000],
  ["M9", 204.000, 202.000],
  ["M9", 204.000, 206.000],
  ["M9", 254.000, 194.000],
  ["M9", 254.000, 198.000],
  ["M9", 254.000, 202.000],
  ["M9", 254.000, 206.000],
  ["M9", 304.000, 194.000],
  ["M9", 304.000, 198.000],
  ["M9", 304.000, 202.000],
  ["M9", 304.000, 206.000],
  ["M9", 354.000, 194.000],
  ["M9", 354.000, 198.000],
  ["M9", 354.000, 202.000],
  ["M9", 354.000, 206.000],
  ["M9", 404.000, 194.000],
  ["M9", 404.000, 198.000],
  ["M9", 404.000, 202.000],
  ["M9", 404.000, 206.000],
  ["M9", 454.000, 194.000],
  ["M9", 454.000, 198.000],
  ["M9", 454.000, 202.000],
  ["M9", 454.000, 206.000],
  ["M9", 504.000, 194.000],
  ["M9", 504.000, 198.000],
  ["M9", 504.000, 202.000],
  ["M9", 504.000, 206.000],
  ["M9", 554.000, 194.000],
  ["M9", 554.000, 198.000],
  ["M9", 554.000, 202.000],
  ["M9", 554.000, 206.000],
  ["M9", 604.000, 194.000],
  ["M9", 604.000, 198.000],
  ["M9", 604.000, 202.000],
  ["M9", 604.000, 206.000],
  ["M9", 654.000, 194.000],
  ["M9", 654.000, 198.000],
  ["M9", 654.000, 202.000],
  ["M9", 654.000, 206.000],
  ["M9", 704.000, 194.000],
  ["M9", 704.000, 198.000],
  ["M9", 704.000, 202.000],
  ["M9", 704.000, 206.000],
  ["M9", 54.000, 244.000],
  ["M9", 54.000, 248.000],
  ["M9", 54.000, 252.000],
  ["M9", 54.000, 256.000],
  ["M9", 104.000, 244.000],
  ["M9", 104.000, 248.000],
  ["M9", 104.000, 252.000],
  ["M9", 104.000, 256.000],
  ["M9", 154.000, 244.000],
  ["M9", 154.000, 248.000],
  ["M9", 154.000, 252.000],
  ["M9", 154.000, 256.000],
  ["M9", 204.000, 244.000],
  ["M9", 204.000, 248.000],
  ["M9", 204.000, 252.000],
  ["M9", 204.000, 256.000],
  ["M9", 254.000, 244.000],
  ["M9", 254.000, 248.000],
  ["M9", 254.000, 252.000],
  ["M9", 254.000, 256.000],
  ["M9", 304.000, 244.000],
  ["M9", 304.000, 248.000],
  ["M9", 304.000, 252.000],
  ["M9", 304.000, 256.000],
  ["M9", 354.000, 244.000],
  ["M9", 354.000, 248.000],
  ["M9", 354.000, 252.000],
  ["M9", 354.000, 256.000],
  ["M9", 404.000, 244.000],
  ["M9", 404.000, 248.000],
  ["M9", 404.000, 252.000],
  ["M9", 404.000, 256.000],
  ["M9", 454.000, 244.000],
  ["M9", 454.000, 248.000],
  ["M9", 454.000, 252.000],
  ["M9", 454.000, 256.000],
  ["M9", 504.000, 244.000],
  ["M9", 504.000, 248.000],
  ["M9", 504.000, 252.000],
  ["M9", 504.000, 256.000],
  ["M9", 554.000, 244.000],
  ["M9", 554.000, 248.000],
  ["M9", 554.000, 252.000],
  ["M9", 554.000, 256.000],
  ["M9", 604.000, 244.000],
  ["M9", 604.000, 248.000],
  ["M9", 604.000, 252.000],
  ["M9", 604.000, 256.000],
  ["M9", 654.000, 244.000],
  ["M9", 654.000, 248.000],
  ["M9", 654.000, 252.000],
  ["M9", 654.000, 256.000],
  ["M9", 704.000, 244.000],
  ["M9", 704.000, 248.000],
  ["M9", 704.000, 252.000],
  ["M9", 704.000, 256.000],
  ["M9", 54.000, 294.000],
  ["M9", 54.000, 298.000],
  ["M9", 54.000, 302.000],
  ["M9", 54.000, 306.000],
  ["M9", 104.000, 294.000],
  ["M9", 104.000, 298.000],
  ["M9", 104.000, 302.000],
  ["M9", 104.000, 306.000],
  ["M9", 154.000, 294.000],
  ["M9", 154.000, 298.000],
  ["M9", 154.000, 302.000],
  ["M9", 154.000, 306.000],
  ["M9", 204.000, 294.000],
  ["M9", 204.000, 298.000],
  ["M9", 204.000, 302.000],
  ["M9", 204.000, 306.000],
  ["M9", 254.000, 294.000],
  ["M9", 254.000, 298.000],
  ["M9", 254.000, 302.000],
  ["M9", 254.000, 306.000],
  ["M9", 304.000, 294.000],
  ["M9", 304.000, 298.000],
  ["M9", 304.000, 302.000],
  ["M9", 304.000, 306.000],
  ["M9", 354.000, 294.000],
  ["M9", 354.000, 298.000],
  ["M9", 354.000, 302.000],
  ["M9", 354.000, 306.000],
  ["M9", 404.000, 294.000],
  ["M9", 404.000, 298.000],
  ["M9", 404.000, 302.000],
  ["M9", 404.000, 306.000],
  ["M9", 454.000, 294.000],
  ["M9", 454.000, 298.000],
  ["M9", 454.000, 302.000],
  ["M9", 454.000, 306.000],
  ["M9", 504.000, 294.000],
  ["M9", 504.000, 298.000],
  ["M9", 504.000, 302.000],
  ["M9", 504.000, 306.000],
  ["M9", 554.000, 294.000],
  ["M9", 554.000, 298.000],
  ["M9", 554.000, 302.000],
  ["M9", 554.000, 306.000],
  ["M9", 604.000, 294.000],
  ["M9", 604.000, 298.000],
  ["M9", 604.000, 302.000],
  ["M9", 604.000, 306.000],
  ["M9", 654.000, 294.000],
  ["M9", 654.000, 298.000],
  ["M9", 654.000, 302.000],
  ["M9", 654.000, 306.000],
  ["M9", 704.000, 294.000],
  ["M9", 704.000, 298.000],
  ["M9", 704.000, 302.000],
  ["M9", 704.000, 306.000],
  ["M9", 54.000, 344.000],
  ["M9", 54.000, 348.000],
  ["M9", 54.000, 352.000],
  ["M9", 54.000, 356.000],
  ["M9", 104.000, 344.000],
  ["M9", 104.000, 348.000],
  ["M9", 104.000, 352.000],
  ["M9", 104.000, 356.000],
  ["M9", 154.000, 344.000],
  ["M9", 154.000, 348.000],
  ["M9", 154.000, 352.000],
  ["M9", 154.000, 356.000],
  ["M9", 204.000, 344.000],
  ["M9", 204.000, 348.000],
  ["M9", 204.000, 352.000],
  ["M9", 204.000, 356.000],
  ["M9", 254.000, 344.000],
  ["M9", 254.000, 348.000],
  ["M9", 254.000, 352.000],
  ["M9", 254.000, 356.000],
  ["M9", 304.000, 344.000],
  ["M9", 304.000, 348.000],
  ["M9", 304.000, 352.000],
  ["M9", 304.000, 356.000],
  ["M9", 354.000, 344.000],
  ["M9", 354.000, 348.000],
  ["M9", 354.000, 352.000],
  ["M9", 354.000, 356.000],
  ["M9", 404.000, 344.000],
  ["M9", 404.000, 348.000],
  ["M9", 404.000, 352.000],
  ["M9", 404.000, 356.000],
  ["M9", 454.000, 344.000],
  ["M9", 454.000, 348.000],
  ["M9", 454.000, 352.000],
  ["M9", 454.000, 356.000],
  ["M9", 504.000, 344.000],
  ["M9", 504.000, 348.000],
  ["M9", 504.000, 352.000],
  ["M9", 504.000, 356.000],
  ["M9", 554.000, 344.000],
  ["M9", 554.000, 348.000],
  ["M9", 554.000, 352.000],
  ["M9", 554.000, 356.000],
  ["M9", 604.000, 344.000],
  ["M9", 604.000, 348.000],
  ["M9", 604.000, 352.000],
  ["M9", 604.000, 356.000],
  ["M9", 654.000, 344.000],
  ["M9", 654.000, 348.000],
  ["M9", 654.000, 352.000],
  ["M9", 654.000, 356.000],
  ["M9", 704.000, 344.000],
  ["M9", 704.000, 348.000],
  ["M9", 704.000, 352.000],
  ["M9", 704.000, 356.000],
]
