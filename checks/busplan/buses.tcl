# Top-level buses and their ends

# Record a bus. Each flow runs from its first ends to its second, named as port:NAME (top pins),
# pin:INSTANCE/NAME (partition pins) or reg:NAME (registers) with glob patterns. The forward flow carries the data
# and sets the latency, and the backward flow carries the ready signals.
set buses {}
proc bus {name flows {options {}}} {
  global buses
  lappend buses [list $name $flows $options]
}

# Capture bus
bus capture {
  forward {port:capture_in_*} {port:capture_out_*}
}

# Partition channels and port streams
foreach port {0 1 2 3} {
  bus request$port [subst {
    forward {pin:u_ctx$port/req_valid pin:u_ctx$port/req_data*} {reg:u_arbiter.ingress_*}
    backward {reg:u_station$port.*} {pin:u_ctx$port/req_ready}
  }]
  bus response$port [subst {
    forward {reg:u_router$port.*} {pin:u_ctx$port/rsp_valid pin:u_ctx$port/rsp_data*}
    backward {pin:u_ctx$port/rsp_ready} {reg:u_router$port.*}
  }]
  bus command$port [subst {
    forward {reg:u_cmd.*} {pin:u_ctx$port/cmd_valid pin:u_ctx$port/cmd_data*}
    backward {pin:u_ctx$port/cmd_ready} {reg:u_cmd.*}
  }]
  bus rx$port [subst {
    forward {port:rx${port}_*} {pin:u_ctx$port/rx_*}
    backward {pin:u_ctx$port/rx_tready} {port:rx${port}_tready}
  }]
  bus tx$port [subst {
    forward {pin:u_ctx$port/tx_*} {port:tx${port}_*}
    backward {port:tx${port}_tready} {pin:u_ctx$port/tx_tready}
  }]
  bus arm$port [subst {
    forward {reg:u_station$port.head_*} {reg:u_wheel$port.*}
    backward {reg:u_wheel$port.*} {reg:u_station$port.*}
  }]
}

# Lookup results to the routers
bus result {
  forward {reg:u_lookup.result_*} {reg:u_router*}
  backward {reg:u_router*.credit_return*} {reg:u_arbiter.*}
}

# Register port
bus apb {
  forward {port:apb_*} {reg:u_apb_regs.*}
  backward {reg:u_apb_regs.*} {port:apb_*}
}

# Scan chains, whose first and last flops take and give the chain data on their scan pins
bus scan {
  forward {port:scan_in*} {reg:*}
  backward {reg:*} {port:scan_out*}
} scan

# Resets through the synchronizers to the partitions and to the register port
bus reset_core {
  forward {port:rst_core_n} {pin:u_ctx*/rst_core_n}
}
bus reset_apb {
  forward {port:rst_apb_n} {reg:u_apb_regs.*}
}
