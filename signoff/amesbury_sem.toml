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
  ["M9", 23.200, 19.000],
  ["M9", 23.200, 23.000],
  ["M9", 23.200, 27.000],
  ["M9", 23.200, 31.000],
  ["M9", 71.200, 19.000],
  ["M9", 71.200, 23.000],
  ["M9", 71.200, 27.000],
  ["M9", 71.200, 31.000],
  ["M9", 119.200, 19.000],
  ["M9", 119.200, 23.000],
  ["M9", 119.200, 27.000],
  ["M9", 119.200, 31.000],
  ["M9", 167.200, 19.000],
  ["M9", 167.200, 23.000],
  ["M9", 167.200, 27.000],
  ["M9", 167.200, 31.000],
  ["M9", 231.200, 19.000],
  ["M9", 231.200, 23.000],
  ["M9", 231.200, 27.000],
  ["M9", 231.200, 31.000],
  ["M9", 279.200, 19.000],
  ["M9", 279.200, 23.000],
  ["M9", 279.200, 27.000],
  ["M9", 279.200, 31.000],
  ["M9", 327.200, 19.000],
  ["M9", 327.200, 23.000],
  ["M9", 327.200, 27.000],
  ["M9", 327.200, 31.000],
  ["M9", 375.200, 19.000],
  ["M9", 375.200, 23.000],
  ["M9", 375.200, 27.000],
  ["M9", 375.200, 31.000],
  ["M9", 423.200, 19.000],
  ["M9", 423.200, 23.000],
  ["M9", 423.200, 27.000],
  ["M9", 423.200, 31.000],
  ["M9", 471.200, 19.000],
  ["M9", 471.200, 23.000],
  ["M9", 471.200, 27.000],
  ["M9", 471.200, 31.000],
  ["M9", 519.200, 19.000],
  ["M9", 519.200, 23.000],
  ["M9", 519.200, 27.000],
  ["M9", 519.200, 31.000],
  ["M9", 567.200, 19.000],
  ["M9", 567.200, 23.000],
  ["M9", 567.200, 27.000],
  ["M9", 567.200, 31.000],
  ["M9", 631.200, 19.000],
  ["M9", 631.200, 23.000],
  ["M9", 631.200, 27.000],
  ["M9", 631.200, 31.000],
  ["M9", 679.200, 19.000],
  ["M9", 679.200, 23.000],
  ["M9", 679.200, 27.000],
  ["M9", 679.200, 31.000],
  ["M9", 23.200, 69.000],
  ["M9", 23.200, 73.000],
  ["M9", 23.200, 77.000],
  ["M9", 23.200, 81.000],
  ["M9", 71.200, 69.000],
  ["M9", 71.200, 73.000],
  ["M9", 71.200, 77.000],
  ["M9", 71.200, 81.000],
  ["M9", 119.200, 69.000],
  ["M9", 119.200, 73.000],
  ["M9", 119.200, 77.000],
  ["M9", 119.200, 81.000],
  ["M9", 167.200, 69.000],
  ["M9", 167.200, 73.000],
  ["M9", 167.200, 77.000],
  ["M9", 167.200, 81.000],
  ["M9", 231.200, 69.000],
  ["M9", 231.200, 73.000],
  ["M9", 231.200, 77.000],
  ["M9", 231.200, 81.000],
  ["M9", 279.200, 69.000],
  ["M9", 279.200, 73.000],
  ["M9", 279.200, 77.000],
  ["M9", 279.200, 81.000],
  ["M9", 327.200, 69.000],
  ["M9", 327.200, 73.000],
  ["M9", 327.200, 77.000],
  ["M9", 327.200, 81.000],
  ["M9", 375.200, 69.000],
  ["M9", 375.200, 73.000],
  ["M9", 375.200, 77.000],
  ["M9", 375.200, 81.000],
  ["M9", 423.200, 69.000],
  ["M9", 423.200, 73.000],
  ["M9", 423.200, 77.000],
  ["M9", 423.200, 81.000],
  ["M9", 471.200, 69.000],
  ["M9", 471.200, 73.000],
  ["M9", 471.200, 77.000],
  ["M9", 471.200, 81.000],
  ["M9", 519.200, 69.000],
  ["M9", 519.200, 73.000],
  ["M9", 519.200, 77.000],
  ["M9", 519.200, 81.000],
  ["M9", 567.200, 69.000],
  ["M9", 567.200, 73.000],
  ["M9", 567.200, 77.000],
  ["M9", 567.200, 81.000],
  ["M9", 631.200, 69.000],
  ["M9", 631.200, 73.000],
  ["M9", 631.200, 77.000],
  ["M9", 631.200, 81.000],
  ["M9", 679.200, 69.000],
  ["M9", 679.200, 73.000],
  ["M9", 679.200, 77.000],
  ["M9", 679.200, 81.000],
  ["M9", 23.200, 119.000],
  ["M9", 23.200, 123.000],
  ["M9", 23.200, 127.000],
  ["M9", 23.200, 131.000],
  ["M9", 71.200, 119.000],
  ["M9", 71.200, 123.000],
  ["M9", 71.200, 127.000],
  ["M9", 71.200, 131.000],
  ["M9", 119.200, 119.000],
  ["M9", 119.200, 123.000],
  ["M9", 119.200, 127.000],
  ["M9", 119.200, 131.000],
  ["M9", 167.200, 119.000],
  ["M9", 167.200, 123.000],
  ["M9", 167.200, 127.000],
  ["M9", 167.200, 131.000],
  ["M9", 231.200, 119.000],
  ["M9", 231.200, 123.000],
  ["M9", 231.200, 127.000],
  ["M9", 231.200, 131.000],
  ["M9", 279.200, 119.000],
  ["M9", 279.200, 123.000],
  ["M9", 279.200, 127.000],
  ["M9", 279.200, 131.000],
  ["M9", 327.200, 119.000],
  ["M9", 327.200, 123.000],
  ["M9", 327.200, 127.000],
  ["M9", 327.200, 131.000],
  ["M9", 375.200, 119.000],
  ["M9", 375.200, 123.000],
  ["M9", 375.200, 127.000],
  ["M9", 375.200, 131.000],
  ["M9", 423.200, 119.000],
  ["M9", 423.200, 123.000],
  ["M9", 423.200, 127.000],
  ["M9", 423.200, 131.000],
  ["M9", 471.200, 119.000],
  ["M9", 471.200, 123.000],
  ["M9", 471.200, 127.000],
  ["M9", 471.200, 131.000],
  ["M9", 519.200, 119.000],
  ["M9", 519.200, 123.000],
  ["M9", 519.200, 127.000],
  ["M9", 519.200, 131.000],
  ["M9", 567.200, 119.000],
  ["M9", 567.200, 123.000],
  ["M9", 567.200, 127.000],
  ["M9", 567.200, 131.000],
  ["M9", 631.200, 119.000],
  ["M9", 631.200, 123.000],
  ["M9", 631.200, 127.000],
  ["M9", 631.200, 131.000],
  ["M9", 679.200, 119.000],
  ["M9", 679.200, 123.000],
  ["M9", 679.200, 127.000],
  ["M9", 679.200, 131.000],
  ["M9", 23.200, 169.000],
  ["M9", 23.200, 173.000],
  ["M9", 23.200, 177.000],
  ["M9", 23.200, 181.000],
  ["M9", 71.200, 169.000],
  ["M9", 71.200, 173.000],
  ["M9", 71.200, 177.000],
  ["M9", 71.200, 181.000],
  ["M9", 119.200, 169.000],
  ["M9", 119.200, 173.000],
  ["M9", 119.200, 177.000],
  ["M9", 119.200, 181.000],
  ["M9", 167.200, 169.000],
  ["M9", 167.200, 173.000],
  ["M9", 167.200, 177.000],
  ["M9", 167.200, 181.000],
  ["M9", 231.200, 169.000],
  ["M9", 231.200, 173.000],
  ["M9", 231.200, 177.000],
  ["M9", 231.200, 181.000],
  ["M9", 279.200, 169.000],
  ["M9", 279.200, 173.000],
  ["M9", 279.200, 177.000],
  ["M9", 279.200, 181.000],
  ["M9", 327.200, 169.000],
  ["M9", 327.200, 173.000],
  ["M9", 327.200, 177.000],
  ["M9", 327.200, 181.000],
  ["M9", 375.200, 169.000],
  ["M9", 375.200, 173.000],
  ["M9", 375.200, 177.000],
  ["M9", 375.200, 181.000],
  ["M9", 423.200, 169.000],
  ["M9", 423.200, 173.000],
  ["M9", 423.200, 177.000],
  ["M9", 423.200, 181.000],
  ["M9", 471.200, 169.000],
  ["M9", 471.200, 173.000],
  ["M9", 471.200, 177.000],
  ["M9", 471.200, 181.000],
  ["M9", 519.200, 169.000],
  ["M9", 519.200, 173.000],
  ["M9", 519.200, 177.000],
  ["M9", 519.200, 181.000],
  ["M9", 567.200, 169.000],
  ["M9", 567.200, 173.000],
  ["M9", 567.200, 177.000],
  ["M9", 567.200, 181.000],
  ["M9", 631.200, 169.000],
  ["M9", 631.200, 173.000],
  ["M9", 631.200, 177.000],
  ["M9", 631.200, 181.000],
  ["M9", 679.200, 169.000],
  ["M9", 679.200, 173.000],
  ["M9", 679.200, 177.000],
  ["M9", 679.200, 181.000],
  ["M9", 23.200, 219.000],
  ["M9", 23.200, 223.000],
  ["M9", 23.200, 227.000],
  ["M9", 23.200, 231.000],
  ["M9", 71.200, 219.000],
  ["M9", 71.200, 223.000],
  ["M9", 71.200, 227.000],
  ["M9", 71.200, 231.000],
  ["M9", 119.200, 219.000],
  ["M9", 119.200, 223.000],
  ["M9", 119.200, 227.000],
  ["M9", 119.200, 231.000],
  ["M9", 167.200, 219.000],
  ["M9", 167.200, 223.000],
  ["M9", 167.200, 227.000],
  ["M9", 167.200, 231.000],
  ["M9", 231.200, 219.000],
  ["M9", 231.200, 223.000],
  ["M9", 231.200, 227.000],
  ["M9", 231.200, 231.000],
  ["M9", 279.200, 219.000],
  ["M9", 279.200, 223.000],
  ["M9", 279.200, 227.000],
  ["M9", 279.200, 231.000],
  ["M9", 327.200, 219.000],
  ["M9", 327.200, 223.000],
  ["M9", 327.200, 227.000],
  ["M9", 327.200, 231.000],
  ["M9", 375.200, 219.000],
  ["M9", 375.200, 223.000],
  ["M9", 375.200, 227.000],
  ["M9", 375.200, 231.000],
  ["M9", 423.200, 219.000],
  ["M9", 423.200, 223.000],
  ["M9", 423.200, 227.000],
  ["M9", 423.200, 231.000],
  ["M9", 471.200, 219.000],
  ["M9", 471.200, 223.000],
  ["M9", 471.200, 227.000],
  ["M9", 471.200, 231.000],
  ["M9", 519.200, 219.000],
  ["M9", 519.200, 223.000],
  ["M9", 519.200, 227.000],
  ["M9", 519.200, 231.000],
  ["M9", 567.200, 219.000],
  ["M9", 567.200, 223.000],
  ["M9", 567.200, 227.000],
  ["M9", 567.200, 231.000],
  ["M9", 631.200, 219.000],
  ["M9", 631.200, 223.000],
  ["M9", 631.200, 227.000],
  ["M9", 631.200, 231.000],
  ["M9", 679.200, 219.000],
  ["M9", 679.200, 223.000],
  ["M9", 679.200, 227.000],
  ["M9", 679.200, 231.000],
  ["M9", 23.200, 269.000],
  ["M9", 23.200, 273.000],
  ["M9", 23.200, 277.000],
  ["M9", 23.200, 281.000],
  ["M9", 71.200, 269.000],
  ["M9", 71.200, 273.000],
  ["M9", 71.200, 277.000],
  ["M9", 71.200, 281.000],
  ["M9", 119.200, 269.000],
  ["M9", 119.200, 273.000],
  ["M9", 119.200, 277.000],
  ["M9", 119.200, 281.000],
  ["M9", 167.200, 269.000],
  ["M9", 167.200, 273.000],
  ["M9", 167.200, 277.000],
  ["M9", 167.200, 281.000],
  ["M9", 231.200, 269.000],
  ["M9", 231.200, 273.000],
  ["M9", 231.200, 277.000],
  ["M9", 231.200, 281.000],
  ["M9", 279.200, 269.000],
  ["M9", 279.200, 273.000],
  ["M9", 279.200, 277.000],
  ["M9", 279.200, 281.000],
  ["M9", 327.200, 269.000],
  ["M9", 327.200, 273.000],
  ["M9", 327.200, 277.000],
  ["M9", 327.200, 281.000],
  ["M9", 375.200, 269.000],
  ["M9", 375.200, 273.000],
  ["M9", 375.200, 277.000],
  ["M9", 375.200, 281.000],
  ["M9", 423.200, 269.000],
  ["M9", 423.200, 273.000],
  ["M9", 423.200, 277.000],
  ["M9", 423.200, 281.000],
  ["M9", 471.200, 269.000],
  ["M9", 471.200, 273.000],
  ["M9", 471.200, 277.000],
  ["M9", 471.200, 281.000],
  ["M9", 519.200, 269.000],
  ["M9", 519.200, 273.000],
  ["M9", 519.200, 277.000],
  ["M9", 519.200, 281.000],
  ["M9", 567.200, 269.000],
  ["M9", 567.200, 273.000],
  ["M9", 567.200, 277.000],
  ["M9", 567.200, 281.000],
  ["M9", 631.200, 269.000],
  ["M9", 631.200, 273.000],
  ["M9", 631.200, 277.000],
  ["M9", 631.200, 281.000],
  ["M9", 679.200, 269.000],
  ["M9", 679.200, 273.000],
  ["M9", 679.200, 277.000],
  ["M9", 679.200, 281.000],
  ["M9", 23.200, 319.000],
  ["M9", 23.200, 323.000],
  ["M9", 23.200, 327.000],
  ["M9", 23.200, 331.000],
  ["M9", 71.200, 319.000],
  ["M9", 71.200, 323.000],
  ["M9", 71.200, 327.000],
  ["M9", 71.200, 331.000],
  ["M9", 119.200, 319.000],
  ["M9", 119.200, 323.000],
  ["M9", 119.200, 327.000],
  ["M9", 119.200, 331.000],
  ["M9", 167.200, 319.000],
  ["M9", 167.200, 323.000],
  ["M9", 167.200, 327.000],
  ["M9", 167.200, 331.000],
  ["M9", 231.200, 319.000],
  ["M9", 231.200, 323.000],
  ["M9", 231.200, 327.000],
  ["M9", 231.200, 331.000],
  ["M9", 279.200, 319.000],
  ["M9", 279.200, 323.000],
  ["M9", 279.200, 327.000],
  ["M9", 279.200, 331.000],
  ["M9", 327.200, 319.000],
  ["M9", 327.200, 323.000],
  ["M9", 327.200, 327.000],
  ["M9", 327.200, 331.000],
  ["M9", 375.200, 319.000],
  ["M9", 375.200, 323.000],
  ["M9", 375.200, 327.000],
  ["M9", 375.200, 331.000],
  ["M9", 423.200, 319.000],
  ["M9", 423.200, 323.000],
  ["M9", 423.200, 327.000],
  ["M9", 423.200, 331.000],
  ["M9", 471.200, 319.000],
  ["M9", 471.200, 323.000],
  ["M9", 471.200, 327.000],
  ["M9", 471.200, 331.000],
  ["M9", 519.200, 319.000],
  ["M9", 519.200, 323.000],
  ["M9", 519.200, 327.000],
  ["M9", 519.200, 331.000],
  ["M9", 567.200, 319.000],
  ["M9", 567.200, 323.000],
  ["M9", 567.200, 327.000],
  ["M9", 567.200, 331.000],
  ["M9", 631.200, 319.000],
  ["M9", 631.200, 323.000],
  ["M9", 631.200, 327.000],
  ["M9", 631.200, 331.000],
  ["M9", 679.200, 319.000],
  ["M9", 679.200, 323.000],
  ["M9", 679.200, 327.000],
  ["M9", 679.200, 331.000],
]
sources.VSS = [
  ["M9", 52.000, 44.000],
  ["M9", 52.000, 48.000],
  ["M9", 52.000, 52.000],
  ["M9", 52.000, 56.000],
  ["M9", 100.000, 44.000],
  ["M9", 100.000, 48.000],
  ["M9", 100.000, 52.000],
  ["M9", 100.000, 56.000],
  ["M9", 148.000, 44.000],
  ["M9", 148.000, 48.000],
  ["M9", 148.000, 52.000],
  ["M9", 148.000, 56.000],
  ["M9", 196.000, 44.000],
  ["M9", 196.000, 48.000],
  ["M9", 196.000, 52.000],
  ["M9", 196.000, 56.000],
  ["M9", 244.000, 44.000],
  ["M9", 244.000, 48.000],
  ["M9", 244.000, 52.000],
  ["M9", 244.000, 56.000],
  ["M9", 308.000, 44.000],
  ["M9", 308.000, 48.000],
  ["M9", 308.000, 52.000],
  ["M9", 308.000, 56.000],
  ["M9", 292.000, 44.000],
  ["M9", 292.000, 48.000],
  ["M9", 292.000, 52.000],
  ["M9", 292.000, 56.000],
  ["M9", 356.000, 44.000],
  ["M9", 356.000, 48.000],
  ["M9", 356.000, 52.000],
  ["M9", 356.000, 56.000],
  ["M9", 404.000, 44.000],
  ["M9", 404.000, 48.000],
  ["M9", 404.000, 52.000],
  ["M9", 404.000, 56.000],
  ["M9", 452.000, 44.000],
  ["M9", 452.000, 48.000],
  ["M9", 452.000, 52.000],
  ["M9", 452.000, 56.000],
  ["M9", 500.000, 44.000],
  ["M9", 500.000, 48.000],
  ["M9", 500.000, 52.000],
  ["M9", 500.000, 56.000],
  ["M9", 548.000, 44.000],
  ["M9", 548.000, 48.000],
  ["M9", 548.000, 52.000],
  ["M9", 548.000, 56.000],
  ["M9", 596.000, 44.000],
  ["M9", 596.000, 48.000],
  ["M9", 596.000, 52.000],
  ["M9", 596.000, 56.000],
  ["M9", 644.000, 44.000],
  ["M9", 644.000, 48.000],
  ["M9", 644.000, 52.000],
  ["M9", 644.000, 56.000],
  ["M9", 708.000, 44.000],
  ["M9", 708.000, 48.000],
  ["M9", 708.000, 52.000],
  ["M9", 708.000, 56.000],
  ["M9", 692.000, 44.000],
  ["M9", 692.000, 48.000],
  ["M9", 692.000, 52.000],
  ["M9", 692.000, 56.000],
  ["M9", 52.000, 94.000],
  ["M9", 52.000, 98.000],
  ["M9", 52.000, 102.000],
  ["M9", 52.000, 106.000],
  ["M9", 100.000, 94.000],
  ["M9", 100.000, 98.000],
  ["M9", 100.000, 102.000],
  ["M9", 100.000, 106.000],
  ["M9", 148.000, 94.000],
  ["M9", 148.000, 98.000],
  ["M9", 148.000, 102.000],
  ["M9", 148.000, 106.000],
  ["M9", 196.000, 94.000],
  ["M9", 196.000, 98.000],
  ["M9", 196.000, 102.000],
  ["M9", 196.000, 106.000],
  ["M9", 244.000, 94.000],
  ["M9", 244.000, 98.000],
  ["M9", 244.000, 102.000],
  ["M9", 244.000, 106.000],
  ["M9", 308.000, 94.000],
  ["M9", 308.000, 98.000],
  ["M9", 308.000, 102.000],
  ["M9", 308.000, 106.000],
  ["M9", 292.000, 94.000],
  ["M9", 292.000, 98.000],
  ["M9", 292.000, 102.000],
  ["M9", 292.000, 106.000],
  ["M9", 356.000, 94.000],
  ["M9", 356.000, 98.000],
  ["M9", 356.000, 102.000],
  ["M9", 356.000, 106.000],
  ["M9", 404.000, 94.000],
  ["M9", 404.000, 98.000],
  ["M9", 404.000, 102.000],
  ["M9", 404.000, 106.000],
  ["M9", 452.000, 94.000],
  ["M9", 452.000, 98.000],
  ["M9", 452.000, 102.000],
  ["M9", 452.000, 106.000],
  ["M9", 500.000, 94.000],
  ["M9", 500.000, 98.000],
  ["M9", 500.000, 102.000],
  ["M9", 500.000, 106.000],
  ["M9", 548.000, 94.000],
  ["M9", 548.000, 98.000],
  ["M9", 548.000, 102.000],
  ["M9", 548.000, 106.000],
  ["M9", 596.000, 94.000],
  ["M9", 596.000, 98.000],
  ["M9", 596.000, 102.000],
  ["M9", 596.000, 106.000],
  ["M9", 644.000, 94.000],
  ["M9", 644.000, 98.000],
  ["M9", 644.000, 102.000],
  ["M9", 644.000, 106.000],
  ["M9", 708.000, 94.000],
  ["M9", 708.000, 98.000],
  ["M9", 708.000, 102.000],
  ["M9", 708.000, 106.000],
  ["M9", 692.000, 94.000],
  ["M9", 692.000, 98.000],
  ["M9", 692.000, 102.000],
  ["M9", 692.000, 106.000],
  ["M9", 52.000, 144.000],
  ["M9", 52.000, 148.000],
  ["M9", 52.000, 152.000],
  ["M9", 52.000, 156.000],
  ["M9", 100.000, 144.000],
  ["M9", 100.000, 148.000],
  ["M9", 100.000, 152.000],
  ["M9", 100.000, 156.000],
  ["M9", 148.000, 144.000],
  ["M9", 148.000, 148.000],
  ["M9", 148.000, 152.000],
  ["M9", 148.000, 156.000],
  ["M9", 196.000, 144.000],
  ["M9", 196.000, 148.000],
  ["M9", 196.000, 152.000],
  ["M9", 196.000, 156.000],
  ["M9", 244.000, 144.000],
  ["M9", 244.000, 148.000],
  ["M9", 244.000, 152.000],
  ["M9", 244.000, 156.000],
  ["M9", 308.000, 144.000],
  ["M9", 308.000, 148.000],
  ["M9", 308.000, 152.000],
  ["M9", 308.000, 156.000],
  ["M9", 292.000, 144.000],
  ["M9", 292.000, 148.000],
  ["M9", 292.000, 152.000],
  ["M9", 292.000, 156.000],
  ["M9", 356.000, 144.000],
  ["M9", 356.000, 148.000],
  ["M9", 356.000, 152.000],
  ["M9", 356.000, 156.000],
  ["M9", 404.000, 144.000],
  ["M9", 404.000, 148.000],
  ["M9", 404.000, 152.000],
  ["M9", 404.000, 156.000],
  ["M9", 452.000, 144.000],
  ["M9", 452.000, 148.000],
  ["M9", 452.000, 152.000],
  ["M9", 452.000, 156.000],
  ["M9", 500.000, 144.000],
  ["M9", 500.000, 148.000],
  ["M9", 500.000, 152.000],
  ["M9", 500.000, 156.000],
  ["M9", 548.000, 144.000],
  ["M9", 548.000, 148.000],
  ["M9", 548.000, 152.000],
  ["M9", 548.000, 156.000],
  ["M9", 596.000, 144.000],
  ["M9", 596.000, 148.000],
  ["M9", 596.000, 152.000],
  ["M9", 596.000, 156.000],
  ["M9", 644.000, 144.000],
  ["M9", 644.000, 148.000],
  ["M9", 644.000, 152.000],
  ["M9", 644.000, 156.000],
  ["M9", 708.000, 144.000],
  ["M9", 708.000, 148.000],
  ["M9", 708.000, 152.000],
  ["M9", 708.000, 156.000],
  ["M9", 692.000, 144.000],
  ["M9", 692.000, 148.000],
  ["M9", 692.000, 152.000],
  ["M9", 692.000, 156.000],
  ["M9", 52.000, 194.000],
  ["M9", 52.000, 198.000],
  ["M9", 52.000, 202.000],
  ["M9", 52.000, 206.000],
  ["M9", 100.000, 194.000],
  ["M9", 100.000, 198.000],
  ["M9", 100.000, 202.000],
  ["M9", 100.000, 206.000],
  ["M9", 148.000, 194.000],
  ["M9", 148.000, 198.000],
  ["M9", 148.000, 202.000],
  ["M9", 148.000, 206.000],
  ["M9", 196.000, 194.000],
  ["M9", 196.000, 198.000],
  ["M9", 196.000, 202.000],
  ["M9", 196.000, 206.000],
  ["M9", 244.000, 194.000],
  ["M9", 244.000, 198.000],
  ["M9", 244.000, 202.000],
  ["M9", 244.000, 206.000],
  ["M9", 308.000, 194.000],
  ["M9", 308.000, 198.000],
  ["M9", 308.000, 202.000],
  ["M9", 308.000, 206.000],
  ["M9", 292.000, 194.000],
  ["M9", 292.000, 198.000],
  ["M9", 292.000, 202.000],
  ["M9", 292.000, 206.000],
  ["M9", 356.000, 194.000],
  ["M9", 356.000, 198.000],
  ["M9", 356.000, 202.000],
  ["M9", 356.000, 206.000],
  ["M9", 404.000, 194.000],
  ["M9", 404.000, 198.000],
  ["M9", 404.000, 202.000],
  ["M9", 404.000, 206.000],
  ["M9", 452.000, 194.000],
  ["M9", 452.000, 198.000],
  ["M9", 452.000, 202.000],
  ["M9", 452.000, 206.000],
  ["M9", 500.000, 194.000],
  ["M9", 500.000, 198.000],
  ["M9", 500.000, 202.000],
  ["M9", 500.000, 206.000],
  ["M9", 548.000, 194.000],
  ["M9", 548.000, 198.000],
  ["M9", 548.000, 202.000],
  ["M9", 548.000, 206.000],
  ["M9", 596.000, 194.000],
  ["M9", 596.000, 198.000],
  ["M9", 596.000, 202.000],
  ["M9", 596.000, 206.000],
  ["M9", 644.000, 194.000],
  ["M9", 644.000, 198.000],
  ["M9", 644.000, 202.000],
  ["M9", 644.000, 206.000],
  ["M9", 708.000, 194.000],
  ["M9", 708.000, 198.000],
  ["M9", 708.000, 202.000],
  ["M9", 708.000, 206.000],
  ["M9", 692.000, 194.000],
  ["M9", 692.000, 198.000],
  ["M9", 692.000, 202.000],
  ["M9", 692.000, 206.000],
  ["M9", 52.000, 244.000],
  ["M9", 52.000, 248.000],
  ["M9", 52.000, 252.000],
  ["M9", 52.000, 256.000],
  ["M9", 100.000, 244.000],
  ["M9", 100.000, 248.000],
  ["M9", 100.000, 252.000],
  ["M9", 100.000, 256.000],
  ["M9", 148.000, 244.000],
  ["M9", 148.000, 248.000],
  ["M9", 148.000, 252.000],
  ["M9", 148.000, 256.000],
  ["M9", 196.000, 244.000],
  ["M9", 196.000, 248.000],
  ["M9", 196.000, 252.000],
  ["M9", 196.000, 256.000],
  ["M9", 244.000, 244.000],
  ["M9", 244.000, 248.000],
  ["M9", 244.000, 252.000],
  ["M9", 244.000, 256.000],
  ["M9", 308.000, 244.000],
  ["M9", 308.000, 248.000],
  ["M9", 308.000, 252.000],
  ["M9", 308.000, 256.000],
  ["M9", 292.000, 244.000],
  ["M9", 292.000, 248.000],
  ["M9", 292.000, 252.000],
  ["M9", 292.000, 256.000],
  ["M9", 356.000, 244.000],
  ["M9", 356.000, 248.000],
  ["M9", 356.000, 252.000],
  ["M9", 356.000, 256.000],
  ["M9", 404.000, 244.000],
  ["M9", 404.000, 248.000],
  ["M9", 404.000, 252.000],
  ["M9", 404.000, 256.000],
  ["M9", 452.000, 244.000],
  ["M9", 452.000, 248.000],
  ["M9", 452.000, 252.000],
  ["M9", 452.000, 256.000],
  ["M9", 500.000, 244.000],
  ["M9", 500.000, 248.000],
  ["M9", 500.000, 252.000],
  ["M9", 500.000, 256.000],
  ["M9", 548.000, 244.000],
  ["M9", 548.000, 248.000],
  ["M9", 548.000, 252.000],
  ["M9", 548.000, 256.000],
  ["M9", 596.000, 244.000],
  ["M9", 596.000, 248.000],
  ["M9", 596.000, 252.000],
  ["M9", 596.000, 256.000],
  ["M9", 644.000, 244.000],
  ["M9", 644.000, 248.000],
  ["M9", 644.000, 252.000],
  ["M9", 644.000, 256.000],
  ["M9", 708.000, 244.000],
  ["M9", 708.000, 248.000],
  ["M9", 708.000, 252.000],
  ["M9", 708.000, 256.000],
  ["M9", 692.000, 244.000],
  ["M9", 692.000, 248.000],
  ["M9", 692.000, 252.000],
  ["M9", 692.000, 256.000],
  ["M9", 52.000, 294.000],
  ["M9", 52.000, 298.000],
  ["M9", 52.000, 302.000],
  ["M9", 52.000, 306.000],
  ["M9", 100.000, 294.000],
  ["M9", 100.000, 298.000],
  ["M9", 100.000, 302.000],
  ["M9", 100.000, 306.000],
  ["M9", 148.000, 294.000],
  ["M9", 148.000, 298.000],
  ["M9", 148.000, 302.000],
  ["M9", 148.000, 306.000],
  ["M9", 196.000, 294.000],
  ["M9", 196.000, 298.000],
  ["M9", 196.000, 302.000],
  ["M9", 196.000, 306.000],
  ["M9", 244.000, 294.000],
  ["M9", 244.000, 298.000],
  ["M9", 244.000, 302.000],
  ["M9", 244.000, 306.000],
  ["M9", 308.000, 294.000],
  ["M9", 308.000, 298.000],
  ["M9", 308.000, 302.000],
  ["M9", 308.000, 306.000],
  ["M9", 292.000, 294.000],
  ["M9", 292.000, 298.000],
  ["M9", 292.000, 302.000],
  ["M9", 292.000, 306.000],
  ["M9", 356.000, 294.000],
  ["M9", 356.000, 298.000],
  ["M9", 356.000, 302.000],
  ["M9", 356.000, 306.000],
  ["M9", 404.000, 294.000],
  ["M9", 404.000, 298.000],
  ["M9", 404.000, 302.000],
  ["M9", 404.000, 306.000],
  ["M9", 452.000, 294.000],
  ["M9", 452.000, 298.000],
  ["M9", 452.000, 302.000],
  ["M9", 452.000, 306.000],
  ["M9", 500.000, 294.000],
  ["M9", 500.000, 298.000],
  ["M9", 500.000, 302.000],
  ["M9", 500.000, 306.000],
  ["M9", 548.000, 294.000],
  ["M9", 548.000, 298.000],
  ["M9", 548.000, 302.000],
  ["M9", 548.000, 306.000],
  ["M9", 596.000, 294.000],
  ["M9", 596.000, 298.000],
  ["M9", 596.000, 302.000],
  ["M9", 596.000, 306.000],
  ["M9", 644.000, 294.000],
  ["M9", 644.000, 298.000],
  ["M9", 644.000, 302.000],
  ["M9", 644.000, 306.000],
  ["M9", 708.000, 294.000],
  ["M9", 708.000, 298.000],
  ["M9", 708.000, 302.000],
  ["M9", 708.000, 306.000],
  ["M9", 692.000, 294.000],
  ["M9", 692.000, 298.000],
  ["M9", 692.000, 302.000],
  ["M9", 692.000, 306.000],
  ["M9", 52.000, 344.000],
  ["M9", 52.000, 348.000],
  ["M9", 52.000, 352.000],
  ["M9", 52.000, 356.000],
  ["M9", 100.000, 344.000],
  ["M9", 100.000, 348.000],
  ["M9", 100.000, 352.000],
  ["M9", 100.000, 356.000],
  ["M9", 148.000, 344.000],
  ["M9", 148.000, 348.000],
  ["M9", 148.000, 352.000],
  ["M9", 148.000, 356.000],
  ["M9", 196.000, 344.000],
  ["M9", 196.000, 348.000],
  ["M9", 196.000, 352.000],
  ["M9", 196.000, 356.000],
  ["M9", 244.000, 344.000],
  ["M9", 244.000, 348.000],
  ["M9", 244.000, 352.000],
  ["M9", 244.000, 356.000],
  ["M9", 308.000, 344.000],
  ["M9", 308.000, 348.000],
  ["M9", 308.000, 352.000],
  ["M9", 308.000, 356.000],
  ["M9", 292.000, 344.000],
  ["M9", 292.000, 348.000],
  ["M9", 292.000, 352.000],
  ["M9", 292.000, 356.000],
  ["M9", 356.000, 344.000],
  ["M9", 356.000, 348.000],
  ["M9", 356.000, 352.000],
  ["M9", 356.000, 356.000],
  ["M9", 404.000, 344.000],
  ["M9", 404.000, 348.000],
  ["M9", 404.000, 352.000],
  ["M9", 404.000, 356.000],
  ["M9", 452.000, 344.000],
  ["M9", 452.000, 348.000],
  ["M9", 452.000, 352.000],
  ["M9", 452.000, 356.000],
  ["M9", 500.000, 344.000],
  ["M9", 500.000, 348.000],
  ["M9", 500.000, 352.000],
  ["M9", 500.000, 356.000],
  ["M9", 548.000, 344.000],
  ["M9", 548.000, 348.000],
  ["M9", 548.000, 352.000],
  ["M9", 548.000, 356.000],
  ["M9", 596.000, 344.000],
  ["M9", 596.000, 348.000],
  ["M9", 596.000, 352.000],
  ["M9", 596.000, 356.000],
  ["M9", 644.000, 344.000],
  ["M9", 644.000, 348.000],
  ["M9", 644.000, 352.000],
  ["M9", 644.000, 356.000],
  ["M9", 708.000, 344.000],
  ["M9", 708.000, 348.000],
  ["M9", 708.000, 352.000],
  ["M9", 708.000, 356.000],
  ["M9", 692.000, 344.000],
  ["M9", 692.000, 348.000],
  ["M9", 692.000, 352.000],
  ["M9", 692.000, 356.000],
]
