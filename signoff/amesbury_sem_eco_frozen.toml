# Start of the functional ECO, and the cells that its patch removes (written by eco/frozen_toml.py
# from the patch report)
[frozen]
start = "build/amesbury_sem/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # result multiplexer: 30
  "u_lookup._3224_",
  "u_lookup._3423_",
  "u_lookup._3424_",
  "u_lookup._3425_",
  "u_lookup._3426_",
  "u_lookup._3427_",
  "u_lookup._3428_",
  "u_lookup._3429_",
  "u_lookup._3430_",
  "u_lookup._3431_",
  "u_lookup._3432_",
  "u_lookup._3433_",
  "u_lookup._3434_",
  "u_lookup._3435_",
  "u_lookup._3436_",
  "u_lookup._3437_",
  "u_lookup._3438_",
  "u_lookup._3439_",
  "u_lookup._3440_",
  "u_lookup._3441_",
  "u_lookup._3442_",
  "u_lookup._3443_",
  "u_lookup._3444_",
  "u_lookup._3445_",
  "u_lookup._3446_",
  "u_lookup._3447_",
  "u_lookup._3448_",
  "u_lookup._3449_",
  "u_lookup._3450_",
  "u_lookup._3451_",
  # select logic: 7
  "u_lookup._3129_",
  "u_lookup._3222_",
  "u_lookup._3223_",
  "u_lookup._3289_",
  "u_lookup._3419_",
  "u_lookup._3420_",
  "u_lookup._3422_",
  # buffers: 7
  "hold17188",
  "hold17415",
  "load_slew16815",
  "load_slew16844",
  "load_slew16880",
  "rebuffer9583",
  "rebuffer9584",
]
reason = "the patch removes 44 cells of the released top: result multiplexer (30): the old gates of the result word context bits 23:14, whose select now also takes an insert that finds its key; select logic (7): the old select terms of that multiplexer, which fed nothing else; buffers (7): repair and hold buffers on the old select and next-state nets, left without loads"
